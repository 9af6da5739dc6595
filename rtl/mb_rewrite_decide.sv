// Skip decision and output QP delta of each macroblock record of the original view. The events
// arrive registered, so a coefficient is added in the cycle it arrives and the end of the
// macroblock counts in its own cycle. The decision is registered (push) and enters the queue in
// the next cycle. SKIP_THRESHOLD is sampled at the slice start.
module mb_rewrite_decide (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slice_start,
  input  logic [5:0]  slice_qp,
  input  logic [15:0] skip_threshold,

  input  logic        mb_start,
  input  logic        mb_skip,
  input  logic        mb_type_valid,
  input  logic [4:0]  mb_type,
  input  logic        ref_valid,
  input  logic [1:0]  ref_index,
  input  logic [4:0]  ref_value,
  input  logic        cbp_valid,
  input  logic [5:0]  cbp,
  input  logic        qp_valid,
  input  logic [6:0]  qp_delta,
  input  logic        coef_valid,
  input  logic [15:0] coef_abs,
  input  logic        mb_done,
  input  logic        mb_abort,

  input  logic        vector_valid,
  input  logic        vector_match,
  input  logic        vector_pending,

  output logic        open,
  output logic        deciding,
  output logic        push,
  output logic        push_skip,
  output logic        push_qp_present,
  output logic [6:0]  push_qp_delta,
  output logic        made_skip
);

  logic        done_seen;
  logic        skip_in;
  logic [4:0]  type_r;
  logic [4:0]  first_ref;
  logic [5:0]  cbp_r;
  logic        qp_seen;
  logic [6:0]  qp_delta_r;
  logic [15:0] threshold;
  logic [15:0] residual;
  logic [16:0] residual_sum;
  logic [15:0] residual_next;
  logic [15:0] threshold_next;
  logic        below;
  logic        done;
  logic        vector_seen;
  logic        vector_equal;
  logic [5:0]  qp_in;
  logic [5:0]  qp_pred;
  logic [7:0]  qp_sum;
  logic [5:0]  qp_next;
  logic [6:0]  qp_difference;
  logic        candidate;
  logic        decide;
  logic        made;
  logic        skip_out;
  logic        intra_16x16;
  logic        qp_present;

  // residual measure, saturating
  assign residual_sum = {1'b0, residual} + {1'b0, coef_abs};

  // The threshold compare is registered on the next measure, so the decision reads a flop.
  always_comb begin
    if (mb_start) begin
      residual_next = 16'd0;
    end else if (coef_valid) begin
      residual_next = residual_sum[16] ? 16'hFFFF : residual_sum[15:0];
    end else begin
      residual_next = residual;
    end
    threshold_next = slice_start ? skip_threshold : threshold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'd0;
      below <= 1'b0;
    end else begin
      threshold <= threshold_next;
      below <= residual_next < threshold_next;
    end
  end

  // Record state. Events come one a cycle, and none but the start comes with a decision, so the
  // fields follow their events alone and only the record state waits for the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      done_seen <= 1'b0;
      skip_in <= 1'b0;
    end else if (slice_start || mb_abort) begin
      open <= 1'b0;
      done_seen <= 1'b0;
    end else if (mb_start) begin
      open <= 1'b1;
      done_seen <= mb_skip;
      skip_in <= mb_skip;
    end else if (decide) begin
      open <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      if (mb_skip || mb_done) begin
        done_seen <= 1'b1;
      end
      if (mb_skip) begin
        skip_in <= 1'b1;
      end
    end
  end

  // macroblock fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      type_r <= 5'd31;
      first_ref <= 5'd0;
      cbp_r <= 6'd0;
      qp_seen <= 1'b0;
      qp_delta_r <= 7'd0;
      residual <= 16'd0;
      vector_seen <= 1'b0;
      vector_equal <= 1'b0;
    end else if (mb_start) begin
      type_r <= 5'd31;
      first_ref <= 5'd0;
      cbp_r <= 6'd0;
      qp_seen <= 1'b0;
      qp_delta_r <= 7'd0;
      residual <= 16'd0;
      vector_seen <= 1'b0;
      vector_equal <= 1'b0;
    end else begin
      if (mb_type_valid) begin
        type_r <= mb_type;
      end
      if (ref_valid && ref_index == 2'd0) begin
        first_ref <= ref_value;
      end
      if (cbp_valid) begin
        cbp_r <= cbp;
      end
      if (qp_valid) begin
        qp_seen <= 1'b1;
        qp_delta_r <= qp_delta;
      end
      residual <= residual_next;
      if (vector_valid && !vector_seen) begin
        vector_seen <= 1'b1;
        vector_equal <= vector_match;
      end
    end
  end

  // decision once the last bin and every vector are in
  assign done = done_seen || mb_done;
  assign decide = open && done && !coef_valid && (skip_in || !vector_pending);
  assign deciding = decide;
  assign candidate = !skip_in && type_r == 5'd0 && first_ref == 5'd0 && vector_seen && vector_equal &&
                     below;
  assign made = decide && candidate;
  assign skip_out = skip_in || candidate;

  // counter pulse, registered because it crosses to the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      made_skip <= 1'b0;
    end else begin
      made_skip <= made;
    end
  end
  assign intra_16x16 = type_r >= 5'd6 && type_r <= 5'd29;
  assign qp_present = !skip_out && (cbp_r != 6'd0 || intra_16x16);

  // QP of the input, then the delta against the output's predicted QP, both wrapped
  assign qp_sum = {2'b0, qp_in} + {qp_delta_r[6], qp_delta_r};
  always_comb begin
    if (!qp_seen) begin
      qp_next = qp_in;
    end else if (qp_sum[7]) begin
      qp_next = 6'(qp_sum + 8'd52);
    end else if (qp_sum >= 8'd52) begin
      qp_next = 6'(qp_sum - 8'd52);
    end else begin
      qp_next = qp_sum[5:0];
    end
  end

  always_comb begin
    logic signed [7:0] raw;
    raw = $signed({2'b0, qp_next}) - $signed({2'b0, qp_pred});
    if (raw < -8'sd26) begin
      qp_difference = 7'(raw + 8'sd52);
    end else if (raw > 8'sd25) begin
      qp_difference = 7'(raw - 8'sd52);
    end else begin
      qp_difference = 7'(raw);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qp_in <= 6'd0;
      qp_pred <= 6'd0;
    end else if (slice_start) begin
      qp_in <= slice_qp;
      qp_pred <= slice_qp;
    end else if (decide) begin
      qp_in <= qp_next;
      if (qp_present) begin
        qp_pred <= qp_next;
      end
    end
  end

  // decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_skip <= 1'b0;
      push_qp_present <= 1'b0;
      push_qp_delta <= 7'd0;
    end else begin
      push <= decide;
      push_skip <= skip_out;
      push_qp_present <= qp_present;
      push_qp_delta <= qp_present ? qp_difference : 7'd0;
    end
  end

endmodule
