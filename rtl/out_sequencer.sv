// Output sequencer: merges side-queue items with the encoder's slice bytes in
// stream order and inserts an emulation prevention byte (0x03) before any
// encoder byte of 0x00 to 0x03 that follows two output zeros. During a
// transrated slice it keeps 3 x bins - 32 x bytes of the slice data that it
// sends, and after the last byte it subtracts the input's figure, which
// follows the slice marker in the side queue, and appends cabac_zero_words
// (00 00 03) until the difference is no longer positive. While the
// stream is held for a reset, and then until a header that the parser marked
// fresh, every byte is taken and dropped, so output resumes at a packet start.
module out_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stream_hold,

  input  logic       side_valid,
  input  logic [1:0] side_kind,
  input  logic [7:0] side_byte,
  input  logic       side_fresh,
  output logic       side_pop,

  input  logic       enc_valid,
  input  logic [7:0] enc_byte,
  input  logic       enc_last,
  input  logic [25:0] enc_bins_times_three,
  output logic       enc_ready,

  output logic       fifo_push,
  output logic [7:0] fifo_data,
  output logic       fifo_start,
  input  logic       fifo_full,

  output logic       slice_left
);

  import trx_pkg::*;

  logic       discard;
  logic       in_slice;
  logic [1:0] zero_run;
  logic       held_valid;
  logic [7:0] held_byte;
  logic       held_last;
  logic       sink_ready;
  logic       dropping;
  logic       emit;
  logic [7:0] emit_byte;
  logic       emit_start;
  logic       emit_prevention;
  logic       take_item;
  logic       take_held;
  logic       item_header;
  logic       item_raw;
  logic       item_slice;

  // cabac_zero_words
  logic        closing;
  logic [1:0]  close_step;
  logic [31:0] figure;
  logic [2:0]  figure_count;
  logic        figure_item;
  logic        take_figure;
  logic        item_stray;
  logic [15:0] excess_low;
  logic [15:0] excess_high;
  logic        excess_carry;
  logic [16:0] excess_low_sum;
  logic [31:0] excess_operand;
  logic        excess_change;
  logic        padding;
  logic [1:0]  pad_byte;

  localparam logic [1:0] CLOSE_FIGURE = 2'd0;
  localparam logic [1:0] CLOSE_EXCESS = 2'd1;
  localparam logic [1:0] CLOSE_SETTLE = 2'd2;
  localparam logic [1:0] CLOSE_PAD    = 2'd3;

  assign item_header = side_valid & ~in_slice & (side_kind == SIDE_HEADER);
  assign item_raw    = side_valid & ~in_slice & (side_kind == SIDE_RAW);
  assign item_slice  = side_valid & ~in_slice & (side_kind == SIDE_SLICE);

  // The figure follows the slice marker. A slice cut by a stream reset may
  // lack it, or leave a part of it behind the slice, and that part is dropped.
  assign figure_item     = side_valid & (side_kind == SIDE_FIGURE);
  assign take_figure     = figure_item & in_slice & (figure_count != 3'd4);
  assign item_stray      = figure_item & ~in_slice;
  assign padding         = closing & (close_step == CLOSE_PAD) & ((pad_byte != 2'd0) | ~excess_high[15]);

  // One adder serves every change of the output figure. The slice data
  // loses 32 for each byte sent and gains three times the encoder's bins
  // with the last byte, which is never taken in a cycle that sends a byte.
  // The input's figure is then added inverted, which leaves the excess less
  // 1, so that the sign alone tells whether another zero word is needed.
  // The adder is split in halves, and the carry of the low half reaches the
  // high half a cycle later. The sign is therefore read only a cycle after
  // the last change: the settle step before the first word, and the first
  // byte of each word, which takes its 96 off.
  always_comb begin
    excess_change  = 1'b0;
    excess_operand = ~figure;
    if (enc_valid & enc_ready & enc_last) begin
      excess_change  = 1'b1;
      excess_operand = {6'd0, enc_bins_times_three};
    end else if (!closing) begin
      excess_change  = in_slice & emit & sink_ready;
      excess_operand = -32'd32;
    end else if (close_step == CLOSE_EXCESS) begin
      excess_change  = 1'b1;
    end else if (close_step == CLOSE_PAD) begin
      excess_change  = padding & sink_ready & (pad_byte == 2'd0);
      excess_operand = -32'd96;
    end
  end

  assign excess_low_sum = {1'b0, excess_low} + {1'b0, excess_change ? excess_operand[15:0] : 16'd0};

  // dropped bytes need no room in the FIFO
  assign dropping   = stream_hold | (discard & ~(item_header & side_fresh));
  assign sink_ready = dropping | ~fifo_full;

  // emulation prevention before a small byte after two zeros
  always_comb begin
    emit_prevention = 1'b0;
    emit_byte       = side_byte;
    emit_start      = 1'b0;
    emit            = 1'b0;
    take_item       = 1'b0;
    take_held       = 1'b0;
    if (in_slice) begin
      if (padding) begin
        emit      = 1'b1;
        emit_byte = (pad_byte == 2'd2) ? 8'h03 : 8'h00;
      end else if (held_valid) begin
        emit = 1'b1;
        if (zero_run == 2'd2 && held_byte <= 8'h03) begin
          emit_prevention = 1'b1;
          emit_byte       = 8'h03;
        end else begin
          emit_byte = held_byte;
          take_held = sink_ready;
        end
      end
    end else if (item_raw) begin
      emit      = 1'b1;
      take_item = sink_ready;
    end else if (item_header) begin
      emit       = 1'b1;
      emit_start = 1'b1;
      take_item  = sink_ready;
    end else if (item_slice) begin
      take_item = 1'b1;
    end
  end

  assign side_pop   = take_item | take_figure | item_stray;
  assign enc_ready  = in_slice & ~held_valid & ~closing;
  assign fifo_push  = emit & ~dropping & ~fifo_full;
  assign fifo_data  = emit_byte;
  assign fifo_start = emit_start;
  assign slice_left = take_held & held_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard    <= 1'b0;
      in_slice   <= 1'b0;
      zero_run   <= 2'd0;
      held_valid <= 1'b0;
      held_byte  <= 8'h00;
      held_last  <= 1'b0;
      closing      <= 1'b0;
      close_step   <= CLOSE_FIGURE;
      figure       <= '0;
      figure_count <= 3'd0;
      excess_low   <= '0;
      excess_high  <= '0;
      excess_carry <= 1'b0;
      pad_byte     <= 2'd0;
    end else begin
      // discard until a fresh header
      if (stream_hold) begin
        discard <= 1'b1;
      end else if (item_header & side_fresh) begin
        discard <= 1'b0;
      end

      // encoder byte holding register
      if (enc_valid & enc_ready) begin
        held_valid <= 1'b1;
        held_byte  <= enc_byte;
        held_last  <= enc_last;
      end else if (take_held) begin
        held_valid <= 1'b0;
      end

      // slice marker, slice data, then the zero words
      if (item_slice) begin
        in_slice     <= 1'b1;
        figure_count <= 3'd0;
      end else if (take_held & held_last) begin
        closing    <= 1'b1;
        close_step <= CLOSE_FIGURE;
        pad_byte   <= 2'd0;
      end

      if (item_slice) begin
        excess_low   <= '0;
        excess_high  <= '0;
        excess_carry <= 1'b0;
      end else begin
        excess_low   <= excess_low_sum[15:0];
        excess_high  <= excess_high + (excess_change ? excess_operand[31:16] : 16'd0) + {15'd0, excess_carry};
        excess_carry <= excess_low_sum[16];
      end
      if (take_figure) begin
        figure       <= {figure[23:0], side_byte};
        figure_count <= figure_count + 1'b1;
      end

      // less the input's figure, then the zero words
      if (closing) begin
        case (close_step)
          CLOSE_FIGURE: begin
            if (figure_count == 3'd4) begin
              close_step <= CLOSE_EXCESS;
            end else if (dropping | (side_valid & ~figure_item)) begin
              closing  <= 1'b0;
              in_slice <= 1'b0;
            end
          end
          CLOSE_EXCESS: begin
            close_step <= CLOSE_SETTLE;
          end
          CLOSE_SETTLE: begin
            close_step <= CLOSE_PAD;
          end
          default: begin
            if (!padding) begin
              closing  <= 1'b0;
              in_slice <= 1'b0;
            end else if (sink_ready) begin
              pad_byte <= (pad_byte == 2'd2) ? 2'd0 : pad_byte + 1'b1;
            end
          end
        endcase
      end

      // zero run of the bytes sent
      if (emit & sink_ready) begin
        if (emit_start | emit_prevention | (emit_byte != 8'h00)) begin
          zero_run <= 2'd0;
        end else if (zero_run != 2'd2) begin
          zero_run <= zero_run + 1'b1;
        end
      end
    end
  end

endmodule
