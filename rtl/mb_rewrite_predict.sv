// Median prediction of one partition's L0 vector (H.264, section 8.4.1.3) and the zero rule of the
// P_Skip vector (section 8.4.1.1).
//
// Each neighbour is {available, inter, ref_idx, mv_x, mv_y}. A and B come with a flag that they
// are inter with ref_idx 0 and a zero vector, and a further flag tells that A alone is available.
// D stands in for C where C is not available, and its match and comparisons are worked out beside
// C's. In the select cycle the rule, the zero rule and the median order are registered with the
// three candidate vectors, in which a missing or intra neighbour is already zero and a lone A
// already stands in for B and C. In the next cycle the caller's sum and difference are formed for
// every candidate while the order picks one candidate for each component, so the pick selects a
// finished result. The order is taken from comparisons of the raw vectors, with the zero rule
// applied to their results.
module mb_rewrite_predict (
  input  logic        clk,
  input  logic [32:0] neighbour_a,
  input  logic [32:0] neighbour_b,
  input  logic [32:0] neighbour_c,
  input  logic [32:0] neighbour_d,
  input  logic        still_a,
  input  logic        still_b,
  input  logic        copy_a,
  input  logic [4:0]  ref_index,
  input  logic        shape_16x8,
  input  logic        shape_8x16,
  input  logic        second_part,
  input  logic [14:0] offset_x,
  input  logic [12:0] offset_y,
  output logic [25:0] prediction,
  output logic [25:0] sum,
  output logic [14:0] difference_x,
  output logic [12:0] difference_y,
  output logic        skip_zero
);

  localparam logic [1:0] TAKE_A = 2'd0;
  localparam logic [1:0] TAKE_B = 2'd1;
  localparam logic [1:0] TAKE_C = 2'd2;
  localparam logic [1:0] TAKE_MEDIAN = 2'd3;

  // rule on load
  logic        a_available;
  logic        b_available;
  logic        c_present;
  logic        a_inter;
  logic        b_inter;
  logic        c_inter;
  logic        c_own_inter;
  logic        d_inter;
  logic [25:0] c_raw;
  logic        a_match;
  logic        b_own_match;
  logic        c_own_match;
  logic        d_match;
  logic        b_match;
  logic        c_match;
  logic [1:0]  take;
  logic [5:0]  order;

  // registered
  logic [25:0] candidate [3];
  logic [5:0]  order_r;
  logic [1:0]  take_r;

  // pick
  logic [1:0]  pick_x;
  logic [1:0]  pick_y;
  logic [13:0] sum_x [3];
  logic [11:0] sum_y [3];
  logic [14:0] difference_x_of [3];
  logic [12:0] difference_y_of [3];

  // unavailable and intra neighbours count as refIdx -1 with a zero vector
  assign a_available = neighbour_a[32];
  assign b_available = neighbour_b[32];
  assign c_present = neighbour_c[32];
  assign a_inter = a_available & neighbour_a[31];
  assign b_inter = b_available & neighbour_b[31];
  assign c_own_inter = c_present & neighbour_c[31];
  assign d_inter = neighbour_d[32] & neighbour_d[31];
  assign c_inter = c_present ? c_own_inter : d_inter;
  assign c_raw = c_present ? neighbour_c[25:0] : neighbour_d[25:0];

  // A stands in for B and C when only A is there (copy_a, worked out by the caller from the shape).
  // All three candidates are then A, so the rule and the order need not know of the copy.

  assign a_match = a_inter & (neighbour_a[30:26] == ref_index);
  assign b_own_match = b_inter & (neighbour_b[30:26] == ref_index);
  assign c_own_match = c_own_inter & (neighbour_c[30:26] == ref_index);
  assign d_match = d_inter & (neighbour_d[30:26] == ref_index);
  assign b_match = b_own_match;
  assign c_match = c_present ? c_own_match : d_match;

  // directional rules first, then a single matching reference, then the median
  always_comb begin
    if (shape_16x8 & ~second_part & b_match) begin
      take = TAKE_B;
    end else if (shape_16x8 & second_part & a_match) begin
      take = TAKE_A;
    end else if (shape_8x16 & ~second_part & a_match) begin
      take = TAKE_A;
    end else if (shape_8x16 & second_part & c_match) begin
      take = TAKE_C;
    end else if (a_match & ~b_match & ~c_match) begin
      take = TAKE_A;
    end else if (~a_match & b_match & ~c_match) begin
      take = TAKE_B;
    end else if (~a_match & ~b_match & c_match) begin
      take = TAKE_C;
    end else begin
      take = TAKE_MEDIAN;
    end
  end

  // Median order, x then y: a<b, a<c, b<c. A neighbour without a vector compares as zero.
  function automatic logic less(logic left_used, logic left_negative, logic right_used, logic right_positive,
                                logic raw_less);
    if (left_used && right_used) begin
      less = raw_less;
    end else if (left_used) begin
      less = left_negative;
    end else if (right_used) begin
      less = right_positive;
    end else begin
      less = 1'b0;
    end
  endfunction

  always_comb begin
    logic [5:0] raw;
    logic [1:0] negative_x;
    logic [1:0] negative_y;
    logic [1:0] positive_x;
    logic [1:0] positive_y;
    raw[0] = $signed(neighbour_a[25:12]) < $signed(neighbour_b[25:12]);
    raw[1] = c_present ? $signed(neighbour_a[25:12]) < $signed(neighbour_c[25:12]) :
                         $signed(neighbour_a[25:12]) < $signed(neighbour_d[25:12]);
    raw[2] = c_present ? $signed(neighbour_b[25:12]) < $signed(neighbour_c[25:12]) :
                         $signed(neighbour_b[25:12]) < $signed(neighbour_d[25:12]);
    raw[3] = $signed(neighbour_a[11:0]) < $signed(neighbour_b[11:0]);
    raw[4] = c_present ? $signed(neighbour_a[11:0]) < $signed(neighbour_c[11:0]) :
                         $signed(neighbour_a[11:0]) < $signed(neighbour_d[11:0]);
    raw[5] = c_present ? $signed(neighbour_b[11:0]) < $signed(neighbour_c[11:0]) :
                         $signed(neighbour_b[11:0]) < $signed(neighbour_d[11:0]);
    negative_x = {neighbour_b[25], neighbour_a[25]};
    negative_y = {neighbour_b[11], neighbour_a[11]};
    positive_x = {!c_raw[25] && c_raw[25:12] != 14'd0, !neighbour_b[25] && neighbour_b[25:12] != 14'd0};
    positive_y = {!c_raw[11] && c_raw[11:0] != 12'd0, !neighbour_b[11] && neighbour_b[11:0] != 12'd0};
    order[0] = less(a_inter, negative_x[0], b_inter, positive_x[0], raw[0]);
    order[1] = less(a_inter, negative_x[0], c_inter, positive_x[1], raw[1]);
    order[2] = less(b_inter, negative_x[1], c_inter, positive_x[1], raw[2]);
    order[3] = less(a_inter, negative_y[0], b_inter, positive_y[0], raw[3]);
    order[4] = less(a_inter, negative_y[0], c_inter, positive_y[1], raw[4]);
    order[5] = less(b_inter, negative_y[1], c_inter, positive_y[1], raw[5]);
  end

  // Taken every cycle, because the results are only read in the cycle after the select.
  always_ff @(posedge clk) begin
    candidate[0] <= a_inter ? neighbour_a[25:0] : 26'd0;
    if (copy_a) begin
      candidate[1] <= a_inter ? neighbour_a[25:0] : 26'd0;
      candidate[2] <= a_inter ? neighbour_a[25:0] : 26'd0;
    end else begin
      candidate[1] <= b_inter ? neighbour_b[25:0] : 26'd0;
      candidate[2] <= c_inter ? c_raw : 26'd0;
    end
    order_r <= order;
    take_r <= take;
    // P_Skip takes a zero vector at a slice or picture edge or next to a still reference-0 neighbour
    skip_zero <= ~a_available | ~b_available | still_a | still_b;
  end

  // candidate of each component
  always_comb begin
    if (take_r != TAKE_MEDIAN) begin
      pick_x = take_r;
    end else if (order_r[0] != order_r[1]) begin
      pick_x = TAKE_A;
    end else if (order_r[0] == order_r[2]) begin
      pick_x = TAKE_B;
    end else begin
      pick_x = TAKE_C;
    end
    if (take_r != TAKE_MEDIAN) begin
      pick_y = take_r;
    end else if (order_r[3] != order_r[4]) begin
      pick_y = TAKE_A;
    end else if (order_r[3] == order_r[5]) begin
      pick_y = TAKE_B;
    end else begin
      pick_y = TAKE_C;
    end
  end

  // sums and differences of every candidate, then the pick
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      sum_x[i] = candidate[i][25:12] + offset_x[13:0];
      sum_y[i] = candidate[i][11:0] + offset_y[11:0];
      difference_x_of[i] = offset_x - {candidate[i][25], candidate[i][25:12]};
      difference_y_of[i] = offset_y - {candidate[i][11], candidate[i][11:0]};
    end
  end

  assign prediction = {candidate[pick_x][25:12], candidate[pick_y][11:0]};
  assign sum = {sum_x[pick_x], sum_y[pick_y]};
  assign difference_x = difference_x_of[pick_x];
  assign difference_y = difference_y_of[pick_y];

endmodule
