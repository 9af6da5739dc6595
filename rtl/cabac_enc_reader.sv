// Syntax buffer reader of the CABAC encoder
module cabac_enc_reader #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // syntax buffer read port
  input  logic [10:0] read_count,
  output logic        read_pop,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  // head word towards the encoder
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [15:0] head_kinds,
  input  logic        head_take,
  output logic        drained
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Words move down the queue so that the head is always the first register, which keeps a read multiplexer
  // out of the paths that decode the head word.
  logic [31:0]           words_q [DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic [1:0]            in_flight_q;
  logic                  take;
  logic [COUNT_BITS-1:0] fill;
  logic [15:0]           kinds_q;
  logic [15:0]           kinds_kept;
  logic [15:0]           kinds_moved;
  logic                  valid_q;

  // Words are popped only when their slot is free, counting the two that can still be on their way.
  assign read_pop   = read_count != '0 && ({1'b0, count_q} + (COUNT_BITS + 1)'(in_flight_q)) < (COUNT_BITS + 1)'(DEPTH);
  assign head_data  = words_q[0];
  assign head_kinds = kinds_q;
  assign head_valid = valid_q;
  assign take       = head_take && head_valid;
  assign drained    = read_count == '0 && in_flight_q == '0 && count_q == '0;
  assign fill       = count_q - COUNT_BITS'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q     <= '0;
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + 2'(read_pop) - 2'(read_valid);
      count_q     <= fill + COUNT_BITS'(read_valid);
    end
  end

  // Each slot has its next word ready for both cases, so that the take, which comes late, only picks one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take)
        words_q[i] <= (read_valid && count_q == COUNT_BITS'(i + 1)) ? read_data : ((i < DEPTH - 1) ? words_q[(i + 1) % DEPTH] : words_q[i]);
      else if (read_valid && count_q == COUNT_BITS'(i))
        words_q[i] <= read_data;
    end
  end

  // The head's valid flag and its record kind ([31:28], decoded to one flag a kind) have registers of their own,
  // because the take depends on them. Both candidates are ready ahead, so that the late take only picks one.
  assign kinds_kept  = 16'd1 << ((read_valid && count_q == '0) ? read_data[31:28] : words_q[0][31:28]);
  assign kinds_moved = 16'd1 << ((read_valid && count_q == COUNT_BITS'(1)) ? read_data[31:28] : words_q[1][31:28]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kinds_q <= '0;
      valid_q <= 1'b0;
    end else begin
      kinds_q <= take ? kinds_moved : kinds_kept;
      valid_q <= take ? (count_q != COUNT_BITS'(1) || read_valid) : (count_q != '0 || read_valid);
    end
  end

endmodule
