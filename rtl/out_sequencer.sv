// Output sequencer: merges side-queue items with the encoder's slice bytes in
// stream order and inserts an emulation prevention byte (0x03) before any
// encoder byte of 0x00 to 0x03 that follows two output zeros. While the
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

  assign item_header = side_valid & ~in_slice & (side_kind == SIDE_HEADER);
  assign item_raw    = side_valid & ~in_slice & (side_kind == SIDE_RAW);
  assign item_slice  = side_valid & ~in_slice & (side_kind == SIDE_SLICE);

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
      if (held_valid) begin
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

  assign side_pop   = take_item;
  assign enc_ready  = in_slice & ~held_valid;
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

      // slice marker
      if (item_slice) begin
        in_slice <= 1'b1;
      end else if (take_held & held_last) begin
        in_slice <= 1'b0;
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
