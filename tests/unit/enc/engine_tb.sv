// Engine bench: range, low and packer stages against the standard's encoding procedure
module engine_tb;
  import cabac_enc_pkg::*;

  logic clk;
  initial clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  logic [6:0]  states [460];
  logic [27:0] ops [200000];
  logic [8:0]  expected [200000];

  logic        issue_valid;
  logic [2:0]  issue_op;
  logic        issue_bin;
  logic [8:0]  issue_ctx;
  logic [7:0]  issue_data;
  logic [6:0]  issue_state;
  logic        range_decision;
  logic [8:0]  range_ctx;
  logic        state_write_valid;
  logic [8:0]  state_write_ctx;
  logic [6:0]  state_write_state;
  logic        low_valid;
  logic [2:0]  low_op;
  logic [8:0]  low_add;
  logic        low_double;
  logic [2:0]  low_shift;
  logic [7:0]  low_data;
  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic        entry_has_byte;
  logic        entry_last;
  logic [8:0]  entry_value;
  logic        issue_room;
  logic        enc_valid;
  logic        enc_ready;
  logic [7:0]  enc_byte;
  logic        enc_last;

  cabac_enc_range u_range (
    .clk, .rst_n, .issue_valid, .issue_op, .issue_bin, .issue_ctx, .issue_data, .issue_state,
    .range_decision, .range_ctx, .state_write_valid, .state_write_ctx, .state_write_state,
    .low_valid, .low_op, .low_add, .low_double, .low_shift, .low_data);

  cabac_enc_low u_low (
    .clk, .rst_n, .low_valid, .low_op, .low_add, .low_double, .low_shift, .low_data,
    .entry_valid, .entry_kind, .entry_has_byte, .entry_last, .entry_value);

  cabac_enc_packer u_packer (
    .clk, .rst_n, .entry_valid, .entry_kind, .entry_has_byte, .entry_last, .entry_value,
    .issue_room, .enc_valid, .enc_ready, .enc_byte, .enc_last);

  int op_index;
  int out_index;
  int errors;
  int stall_percent;
  int ready_percent;
  string prefix;

  assign issue_op    = ops[op_index][26:24];
  assign issue_bin   = ops[op_index][20];
  assign issue_ctx   = ops[op_index][16:8];
  assign issue_data  = ops[op_index][7:0];
  assign issue_state = (state_write_valid && state_write_ctx == issue_ctx) ? state_write_state : states[issue_ctx];

  always_comb begin
    issue_valid = rst_n && issue_room && ops[op_index][27:24] != 4'hf && ($urandom_range(99) >= stall_percent);
  end

  // context memory stand-in, with the write-back of the cycle forwarded
  always_ff @(posedge clk)
    if (state_write_valid)
      states[state_write_ctx] <= state_write_state;

  always_ff @(posedge clk)
    if (issue_valid)
      op_index <= op_index + 1;

  always_ff @(posedge clk) begin
    enc_ready <= $urandom_range(99) < ready_percent;
    if (enc_valid && enc_ready) begin
      if ({enc_last, enc_byte} !== expected[out_index]) begin
        if (errors < 10)
          $display("MISMATCH byte %0d: got %03x expected %03x", out_index, {enc_last, enc_byte}, expected[out_index]);
        errors <= errors + 1;
      end
      out_index <= out_index + 1;
    end
  end

  initial begin
    if (!$value$plusargs("prefix=%s", prefix))
      $fatal(1, "no +prefix");
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    $readmemh({prefix, ".states.hex"}, states);
    $readmemh({prefix, ".ops.hex"}, ops);
    $readmemh({prefix, ".bytes.hex"}, expected);
    op_index = 0;
    out_index = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (ops[op_index][27:24] == 4'hf);
    repeat (2000) @(posedge clk);
    if (expected[out_index] !== 9'h1ff) begin
      $display("MISMATCH: %0d bytes out, expected more", out_index);
      errors = errors + 1;
    end
    $display("RESULT %s ops %0d bytes %0d errors %0d", errors == 0 ? "PASS" : "FAIL", op_index, out_index, errors);
    $finish;
  end
endmodule
