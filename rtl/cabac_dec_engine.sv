// Arithmetic decoding engine with its byte queue and bit window.
// The window holds up to 16 bits ahead of codIOffset, MSB first, and takes one byte from a two-entry queue
// whenever it has room. A bin step subtracts, compares and renormalizes in one cycle, shifting up to six new
// bits out of the window into codIOffset. Bypass bins take one bit. start loads codIOffset from nine bits,
// align drops the bits up to the next byte boundary and pcm_pop takes one byte for I_PCM samples.
module cabac_dec_engine
  import cabac_dec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  // slice data bytes
  input  logic       byte_valid,
  output logic       byte_ready,
  input  logic [7:0] byte_data,
  input  logic       byte_end,

  // bins
  input  logic       start,
  input  logic       step,
  input  logic [1:0] mode,
  input  logic [6:0] state,
  output logic       bits_ready,
  output logic       start_ready,
  output logic       bin,
  output logic [6:0] next_state,
  output logic       overrun,

  // I_PCM samples
  input  logic       align,
  input  logic       pcm_pop,
  output logic       pcm_ready,
  output logic [7:0] pcm_byte
);

  logic [7:0]  queue_data [2];
  logic [1:0]  queue_count;
  logic        queue_read;
  logic [15:0] window;
  logic [4:0]  count;
  logic [8:0]  range;
  logic [8:0]  offset;

  // window refill from the queue head
  logic [15:0] window_filled;
  logic [4:0]  count_filled;
  logic        data_ended;

  assign queue_read = (queue_count != 2'd0) && (count <= 5'd8);
  assign window_filled = queue_read ? (window | ({8'd0, queue_data[0]} << (5'd8 - count))) : window;
  assign count_filled = queue_read ? (count + 5'd8) : count;
  assign data_ended = byte_end && (queue_count == 2'd0);
  assign byte_ready = (queue_count != 2'd2) || queue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_data[0] <= 8'd0;
      queue_data[1] <= 8'd0;
    end else if (clear) begin
      queue_count <= 2'd0;
    end else begin
      case ({byte_valid && byte_ready, queue_read})
        2'b10: begin
          queue_data[queue_count[0]] <= byte_data;
          queue_count <= queue_count + 2'd1;
        end
        2'b01: begin
          queue_data[0] <= queue_data[1];
          queue_count <= queue_count - 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue_data[0] <= byte_data;
          end else begin
            queue_data[0] <= queue_data[1];
            queue_data[1] <= byte_data;
          end
        end
        default: ;
      endcase
    end
  end

  // range subdivision
  logic [5:0]  state_index;
  logic        mps;
  logic [1:0]  quarter;
  logic [7:0]  range_lps;
  logic [2:0]  lps_shift;
  logic [8:0]  range_mps;
  logic [8:0]  range_term;
  logic [9:0]  margin;
  logic        lps;
  logic        term_one;
  logic [9:0]  bypass_offset;
  logic        bypass_one;

  assign state_index = state[5:0];
  assign mps = state[6];
  assign quarter = range[7:6];
  assign range_lps = RANGE_LPS[state_index][8*quarter +: 8];
  assign lps_shift = LPS_SHIFT[state_index][3*quarter +: 3];
  assign range_mps = range - {1'b0, range_lps};
  assign range_term = range - 9'd2;
  // offset >= range - rLPS is compared as rLPS >= range - offset, so that the subtraction runs beside the table
  // lookup. A damaged stream can leave codIOffset above codIRange, which the sign of the margin covers.
  assign margin = {1'b0, range} - {1'b0, offset};
  assign lps = margin[9] || ({2'd0, range_lps} >= margin);
  assign term_one = offset >= range_term;
  assign bypass_offset = {offset, window_filled[15]};
  assign bypass_one = bypass_offset >= {1'b0, range};

  // bin, renormalization and state update
  logic [8:0]  offset_kept;
  logic [8:0]  range_next;
  logic [3:0]  shift;

  always_comb begin
    bin = 1'b0;
    offset_kept = offset;
    range_next = range;
    shift = 4'd0;
    next_state = state;
    case (mode)
      MODE_CONTEXT: begin
        if (lps) begin
          bin = !mps;
          offset_kept = offset - range_mps;
          range_next = {1'b0, range_lps} << lps_shift;
          shift = {1'b0, lps_shift};
          next_state[5:0] = TRANS_LPS[state_index];
          next_state[6] = (state_index == 6'd0) ? !mps : mps;
        end else begin
          bin = mps;
          range_next = range_mps[8] ? range_mps : {range_mps[7:0], 1'b0};
          shift = {3'd0, !range_mps[8]};
          next_state[5:0] = (state_index >= 6'd62) ? state_index : state_index + 6'd1;
        end
      end
      MODE_TERMINATE: begin
        bin = term_one;
        range_next = range_term;
        if (!term_one) begin
          range_next = range_term[8] ? range_term : {range_term[7:0], 1'b0};
          shift = {3'd0, !range_term[8]};
        end
      end
      default: begin
        bin = bypass_one;
        shift = 4'd1;
      end
    endcase
  end

  // codIOffset with the new bits
  logic [8:0]  offset_next;
  logic [14:0] offset_joined;
  logic [9:0]  bypass_next;

  assign offset_joined = {offset_kept, window_filled[15:10]};
  assign bypass_next = bypass_one ? (bypass_offset - {1'b0, range}) : bypass_offset;

  always_comb begin
    offset_next = offset_joined[14:6];
    case (shift)
      4'd1: offset_next = offset_joined[13:5];
      4'd2: offset_next = offset_joined[12:4];
      4'd3: offset_next = offset_joined[11:3];
      4'd4: offset_next = offset_joined[10:2];
      4'd5: offset_next = offset_joined[9:1];
      4'd6: offset_next = offset_joined[8:0];
      default: ;
    endcase
    if (mode == MODE_BYPASS) begin
      offset_next = bypass_next[8:0];
    end
  end

  // bit availability
  logic [3:0] take;

  // A queued byte always fits when the window holds eight bits or fewer, so the readiness of a step follows from
  // the registers without the refill sum, which keeps it short on the way to the step enable.
  assign bits_ready = (count >= 5'd6) || (queue_count != 2'd0) || data_ended;
  assign pcm_ready = (count >= 5'd8) || (queue_count != 2'd0) || data_ended;
  assign start_ready = (count >= 5'd9) || ((queue_count != 2'd0) && (count != 5'd0)) || data_ended;
  assign pcm_byte = window_filled[15:8];

  always_comb begin
    take = 4'd0;
    if (start) begin
      take = 4'd9;
    end else if (step) begin
      take = shift;
    end else if (align) begin
      take = {1'b0, count[2:0]};
    end else if (pcm_pop) begin
      take = 4'd8;
    end
  end

  // read past the end, with the compares made before the bin is known
  logic short_lps;
  logic short_mps;
  logic short_one;
  logic short_step;

  assign short_lps = {2'd0, lps_shift} > count_filled;
  assign short_mps = !range_mps[8] && (count_filled == 5'd0);
  assign short_one = count_filled == 5'd0;

  always_comb begin
    case (mode)
      MODE_CONTEXT: short_step = lps ? short_lps : short_mps;
      MODE_TERMINATE: short_step = !term_one && !range_term[8] && short_one;
      default: short_step = short_one;
    endcase
  end

  assign overrun = data_ended && (start ? (count_filled < 5'd9)
                                  : (step ? short_step
                                     : (align ? ({2'd0, count[2:0]} > count_filled)
                                        : (pcm_pop && (count_filled < 5'd8)))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 16'd0;
      count <= 5'd0;
      range <= 9'd510;
      offset <= 9'd0;
    end else if (clear) begin
      window <= 16'd0;
      count <= 5'd0;
      range <= 9'd510;
      offset <= 9'd0;
    end else begin
      window <= window_filled << take;
      count <= ({1'b0, take} > count_filled) ? 5'd0 : count_filled - {1'b0, take};
      if (start) begin
        range <= 9'd510;
        offset <= window_filled[15:7];
      end else if (step) begin
        range <= range_next;
        offset <= offset_next;
      end
    end
  end

endmodule
