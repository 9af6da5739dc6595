// Low stage of the CABAC encoding engine, one cycle behind the range stage.
// codILow is kept as a 10-bit window, and the bits that leave its top are gathered into bytes. A carry out of the
// window is added to the gathered bits, and the byte that completes goes to the byte queue with its carry in
// bit 8, so that outstanding bits are resolved a whole byte at a time in the packer (the result equals the
// standard's PutBit procedure). The first bit of an arithmetic segment is dropped as firstBitFlag requires.
module cabac_enc_low
  import cabac_enc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // from the range stage
  input  logic        low_valid,
  input  logic [2:0]  low_op,
  input  logic [8:0]  low_add,
  input  logic        low_double,
  input  logic [2:0]  low_shift,
  input  logic [7:0]  low_data,

  // towards the byte queue
  output logic        entry_valid,
  output logic [1:0]  entry_kind,
  output logic        entry_has_byte,
  output logic        entry_last,
  output logic [8:0]  entry_value
);

  logic [9:0]  low_q;
  logic [11:0] low_sum;
  logic [18:0] low_shifted;
  logic [9:0]  low_next;
  logic [7:0]  bits_next;
  logic [3:0]  count_next;

  logic        bits_valid_q;
  logic [2:0]  bits_op_q;
  logic [7:0]  bits_q;
  logic [3:0]  count_q;
  logic [7:0]  bits_data_q;

  // gathered bits: used_q holds the number of gathered bits plus one, so that 0 marks the dropped first bit
  logic [3:0]  used_q;
  logic [7:0]  gather_q;
  logic [15:0] gather_sum;
  logic [4:0]  used_sum_q;
  logic [3:0]  excess_q;
  logic [3:0]  used_next;
  logic [3:0]  used_now;
  logic [3:0]  count_now;
  logic [15:0] byte_out;
  logic [15:0] keep_mask;
  logic [8:0]  finish_value;
  logic        entry_valid_next;
  logic [1:0]  entry_kind_next;
  logic        entry_has_byte_next;
  logic        entry_last_next;
  logic [8:0]  entry_value_next;

  // low update
  assign low_sum     = (low_double ? {1'b0, low_q, 1'b0} : {2'b00, low_q}) + {3'b000, low_add};
  assign low_shifted = {7'd0, low_sum} << low_shift;

  always_comb begin
    low_next   = low_q;
    bits_next  = '0;
    count_next = '0;
    case (low_op)
      OP_DECISION, OP_TERM, OP_BYPASS: begin
        low_next   = low_shifted[9:0];
        bits_next  = low_shifted[17:10];
        count_next = {1'b0, low_shift} + {3'b000, low_double};
      end
      OP_FLUSH: begin
        low_next   = '0;
        bits_next  = {5'd0, low_q[9:8], 1'b1};
        count_next = 4'd3;
      end
      OP_INIT: low_next = '0;
      default: low_next = low_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q        <= '0;
      bits_valid_q <= 1'b0;
      bits_op_q    <= OP_INIT;
      bits_q       <= '0;
      count_q      <= '0;
      bits_data_q  <= '0;
    end else begin
      bits_valid_q <= low_valid;
      if (low_valid) begin
        low_q       <= low_next;
        bits_op_q   <= low_op;
        bits_q      <= bits_next;
        count_q     <= count_next;
        bits_data_q <= low_data;
      end
    end
  end

  // Byte gathering. The sum of the gathered and the new bit counts, and the excess over a byte and a carry bit,
  // are kept in registers of their own, computed a cycle ahead from the next counts, so that the byte shifter
  // starts from registers.
  assign gather_sum   = ({8'd0, gather_q} << count_q) + {8'd0, bits_q};
  assign byte_out     = gather_sum >> excess_q;
  assign keep_mask    = ~(16'hffff << excess_q);
  assign finish_value = (used_q == 4'd0) ? 9'd0 : ({1'b0, gather_q} << (4'd9 - used_q));

  always_comb begin
    case (bits_op_q)
      OP_DECISION, OP_TERM, OP_BYPASS, OP_FLUSH: used_next = (used_sum_q >= 5'd9) ? excess_q + 4'd1 : used_sum_q[3:0];
      OP_FINISH: used_next = 4'd1;
      OP_INIT: used_next = '0;
      default: used_next = used_q;
    endcase
  end

  assign used_now  = bits_valid_q ? used_next : used_q;
  assign count_now = low_valid ? count_next : count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q     <= '0;
      used_sum_q <= '0;
      excess_q   <= 4'd7;
      gather_q   <= '0;
    end else begin
      used_q     <= used_now;
      used_sum_q <= {1'b0, used_now} + {1'b0, count_now};
      excess_q   <= used_now + count_now - 4'd9;
      if (bits_valid_q) begin
        case (bits_op_q)
          OP_DECISION, OP_TERM, OP_BYPASS, OP_FLUSH: begin
            if (used_sum_q >= 5'd9)
              gather_q <= gather_sum[7:0] & keep_mask[7:0];
            else
              gather_q <= gather_sum[7:0];
          end
          OP_FINISH, OP_INIT: gather_q <= '0;
          default: gather_q <= gather_q;
        endcase
      end
    end
  end

  always_comb begin
    entry_valid_next    = 1'b0;
    entry_kind_next     = ENTRY_BYTE;
    entry_has_byte_next = 1'b1;
    entry_last_next     = 1'b0;
    entry_value_next    = byte_out[8:0];
    if (bits_valid_q) begin
      case (bits_op_q)
        OP_DECISION, OP_TERM, OP_BYPASS, OP_FLUSH: entry_valid_next = used_sum_q >= 5'd9;
        OP_FINISH: begin
          entry_valid_next    = 1'b1;
          entry_kind_next     = ENTRY_FINISH;
          entry_has_byte_next = used_q > 4'd1;
          entry_last_next     = bits_data_q[0];
          entry_value_next    = finish_value;
        end
        OP_RAW: begin
          entry_valid_next = 1'b1;
          entry_kind_next  = ENTRY_RAW;
          entry_value_next = {1'b0, bits_data_q};
        end
        default: entry_valid_next = 1'b0;
      endcase
    end
  end


  // The byte queue is written from a register, which keeps the two shifters of the gathering out of its write path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= 1'b0;
      entry_kind     <= ENTRY_BYTE;
      entry_has_byte <= 1'b0;
      entry_last     <= 1'b0;
      entry_value    <= '0;
    end else begin
      entry_valid    <= entry_valid_next;
      entry_kind     <= entry_kind_next;
      entry_has_byte <= entry_has_byte_next;
      entry_last     <= entry_last_next;
      entry_value    <= entry_value_next;
    end
  end

endmodule
