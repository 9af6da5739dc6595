// Range stage of the CABAC encoding engine (the standard's section 9.3.4.2).
// One operation enters a cycle with the context state that the bin queue fetched for it. The stage updates
// codIRange and the context state, writes the state back from a register, and hands the low stage the value to
// add and the renormalisation shift. A bin whose context was updated by the bin just before it takes the new
// state from this stage, because that write-back is still a cycle away.
module cabac_enc_range
  import cabac_enc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // operation from the binariser
  input  logic                  issue_valid,
  input  logic [2:0]            issue_op,
  input  logic                  issue_bin,
  input  logic [8:0]            issue_ctx,
  input  logic [7:0]            issue_data,
  input  logic [6:0]            issue_state,

  // state write-back
  output logic                  range_decision,
  output logic [8:0]            range_ctx,
  output logic                  state_write_valid,
  output logic [8:0]            state_write_ctx,
  output logic [6:0]            state_write_state,

  // towards the low stage
  output logic                  low_valid,
  output logic [2:0]            low_op,
  output logic [8:0]            low_add,
  output logic                  low_double,
  output logic [2:0]            low_shift,
  output logic [7:0]            low_data
);

  logic                  valid_q;
  logic [2:0]            op_q;
  logic                  bin_q;
  logic [8:0]            ctx_q;
  logic [7:0]            data_q;
  logic [6:0]            state_q;
  logic [31:0]           row_q;
  logic                  forward_q;
  logic [6:0]            last_state_q;
  logic [31:0]           last_row_q;
  logic [8:0]            range_q;

  logic                  decision_q;
  logic [6:0]            state_now;
  logic [31:0]           lps_choice;
  logic [7:0]            range_lps;
  logic [2:0]            lps_shift;
  logic [8:0]            range_mps;
  logic                  is_lps;
  logic [5:0]            next_index;
  logic                  next_mps;
  logic [8:0]            range_term;
  logic [8:0]            range_next;
  logic [8:0]            add_next;
  logic                  double_next;
  logic [2:0]            shift_next;

  // rangeTabLPS of the standard's Table 9-44, one row of four quarters
  function automatic logic [31:0] lps_row(input logic [5:0] index);
    logic [31:0] row;
    case (index)
      6'd0:  row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1:  row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2:  row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3:  row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4:  row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5:  row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6:  row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7:  row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8:  row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9:  row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: row = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: row = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: row = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: row = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: row = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: row = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: row = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: row = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: row = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: row = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: row = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: row = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: row = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: row = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: row = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: row = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: row = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: row = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: row = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: row = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: row = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: row = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: row = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: row = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: row = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: row = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: row = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: row = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: row = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: row = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: row = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: row = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: row = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: row = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: row = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: row = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: row = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: row = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: row = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: row = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: row = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: row = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: row = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: row = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: row = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: row = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: row = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: row = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: row = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: row = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: row = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: row = {8'd9, 8'd8, 8'd7, 8'd6};
      default: row = {8'd2, 8'd2, 8'd2, 8'd2};
    endcase
    return row;
  endfunction

  // transIdxLPS of the standard's Table 9-45
  function automatic logic [5:0] lps_transition(input logic [5:0] index);
    case (index)
      6'd0, 6'd1: return 6'd0;
      6'd2: return 6'd1;
      6'd3, 6'd4: return 6'd2;
      6'd5, 6'd6: return 6'd4;
      6'd7: return 6'd5;
      6'd8: return 6'd6;
      6'd9: return 6'd7;
      6'd10: return 6'd8;
      6'd11, 6'd12: return 6'd9;
      6'd13, 6'd14: return 6'd11;
      6'd15: return 6'd12;
      6'd16, 6'd17: return 6'd13;
      6'd18, 6'd19: return 6'd15;
      6'd20, 6'd21: return 6'd16;
      6'd22, 6'd23: return 6'd18;
      6'd24, 6'd25: return 6'd19;
      6'd26, 6'd27: return 6'd21;
      6'd28, 6'd29: return 6'd22;
      6'd30: return 6'd23;
      6'd31, 6'd32: return 6'd24;
      6'd33: return 6'd25;
      6'd34, 6'd35: return 6'd26;
      6'd36, 6'd37: return 6'd27;
      6'd38: return 6'd28;
      6'd39, 6'd40: return 6'd29;
      6'd41, 6'd42, 6'd43: return 6'd30;
      6'd44: return 6'd31;
      6'd45, 6'd46: return 6'd32;
      6'd47, 6'd48, 6'd49: return 6'd33;
      6'd50, 6'd51: return 6'd34;
      6'd52, 6'd53, 6'd54: return 6'd35;
      6'd55, 6'd56, 6'd57: return 6'd36;
      6'd58, 6'd59, 6'd60: return 6'd37;
      6'd61, 6'd62: return 6'd38;
      default: return 6'd63;
    endcase
  endfunction

  // renormalisation shift of an LPS range
  function automatic logic [2:0] lps_renorm(input logic [7:0] value);
    if (value[7])
      return 3'd1;
    else if (value[6])
      return 3'd2;
    else if (value[5])
      return 3'd3;
    else if (value[4])
      return 3'd4;
    else if (value[3])
      return 3'd5;
    else if (value[2])
      return 3'd6;
    else
      return 3'd7;
  endfunction

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      decision_q <= 1'b0;
      op_q       <= OP_INIT;
      bin_q      <= 1'b0;
      ctx_q      <= '0;
      data_q     <= '0;
      state_q    <= '0;
      row_q      <= '0;
      forward_q  <= 1'b0;
    end else begin
      valid_q    <= issue_valid;
      decision_q <= issue_valid && issue_op == OP_DECISION;
      op_q       <= issue_op;
      bin_q      <= issue_bin;
      ctx_q      <= issue_ctx;
      data_q     <= issue_data;
      state_q    <= issue_state;
      row_q      <= lps_row(issue_state[5:0]);
      forward_q  <= decision_q && issue_ctx == ctx_q;
    end
  end

  // Arithmetic step. The rangeTabLPS row of the issued state and that of the state just written are both read
  // into registers a cycle ahead, so that the table stays out of the loop through codIRange.
  assign state_now    = forward_q ? last_state_q : state_q;
  assign lps_choice   = forward_q ? last_row_q : row_q;
  assign range_lps    = lps_choice[range_q[7:6]*8 +: 8];
  assign lps_shift    = lps_renorm(range_lps);
  assign range_mps    = range_q - {1'b0, range_lps};
  assign is_lps       = bin_q != state_now[6];
  assign range_term   = range_q - 9'd2;

  always_comb begin
    if (!is_lps) begin
      next_index = (state_now[5:0] >= 6'd62) ? state_now[5:0] : state_now[5:0] + 6'd1;
      next_mps   = state_now[6];
    end else begin
      next_index = lps_transition(state_now[5:0]);
      next_mps   = (state_now[5:0] == 6'd0) ? !state_now[6] : state_now[6];
    end
  end

  always_comb begin
    range_next  = range_q;
    add_next    = '0;
    double_next = 1'b0;
    shift_next  = '0;
    case (op_q)
      OP_DECISION: begin
        if (is_lps) begin
          add_next   = range_mps;
          shift_next = lps_shift;
          range_next = {1'b0, range_lps} << lps_shift;
        end else begin
          shift_next = {2'b00, !range_mps[8]};
          range_next = range_mps[8] ? range_mps : {range_mps[7:0], 1'b0};
        end
      end
      OP_BYPASS: begin
        add_next    = bin_q ? range_q : 9'd0;
        double_next = 1'b1;
      end
      OP_TERM: begin
        if (bin_q) begin
          add_next   = range_term;
          shift_next = 3'd7;
          range_next = 9'd256;
        end else begin
          shift_next = {2'b00, !range_term[8]};
          range_next = range_term[8] ? range_term : {range_term[7:0], 1'b0};
        end
      end
      OP_INIT: range_next = 9'd510;
      default: range_next = range_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_q           <= 9'd510;
      last_state_q      <= '0;
      last_row_q        <= '0;
      state_write_valid <= 1'b0;
      state_write_ctx   <= '0;
    end else begin
      state_write_valid <= decision_q;
      if (valid_q)
        range_q <= range_next;
      if (decision_q) begin
        last_state_q    <= {next_mps, next_index};
        last_row_q      <= lps_row(next_index);
        state_write_ctx <= ctx_q;
      end
    end
  end

  assign range_decision    = decision_q;
  assign range_ctx         = ctx_q;
  assign state_write_state = last_state_q;

  // towards the low stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid  <= 1'b0;
      low_op     <= OP_INIT;
      low_add    <= '0;
      low_double <= 1'b0;
      low_shift  <= '0;
      low_data   <= '0;
    end else begin
      low_valid <= valid_q;
      if (valid_q) begin
        low_op     <= op_q;
        low_add    <= add_next;
        low_double <= double_next;
        low_shift  <= shift_next;
        low_data   <= (op_q == OP_FINISH) ? {7'd0, bin_q} : data_q;
      end
    end
  end

endmodule
