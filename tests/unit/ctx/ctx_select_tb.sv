// Unit bench of ctx_select: mb_ready of each query kind, asked on either port
`timescale 1ns / 1ps

module ctx_select_tb;
  import trx_pkg::*;
  import ctx_select_pkg::*;

  localparam int KINDS = 10;
  localparam logic [3:0] KIND [KINDS] = '{QUERY_SKIP, QUERY_REF, QUERY_MVD_X, QUERY_MVD_Y, QUERY_CHROMA_MODE,
                                          QUERY_CBP_LUMA, QUERY_CBP_CHROMA, QUERY_QP, QUERY_T8X8, QUERY_CBF};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic        slice_start = 1'b0;
  logic [63:0] slice_params = '0;
  logic        init_req;
  logic        init_enable;
  logic        init_write;
  logic [8:0]  init_address;
  logic [63:0] init_write_data;
  logic        init_write_valid;
  logic [8:0]  init_write_index;
  logic [6:0]  init_write_state;
  logic        init_done;
  logic        nbr_enable;
  logic        nbr_write;
  logic [7:0]  nbr_address;
  logic [63:0] nbr_write_data;
  logic [63:0] nbr_read_data = '0;
  logic        mb_start = 1'b0;
  logic        mb_ready;
  logic        mb_end = 1'b0;
  logic        write_valid = 1'b0;
  logic [3:0]  write_kind = WRITE_SKIP;
  logic [3:0]  write_index = '0;
  logic [2:0]  write_cat = '0;
  logic [7:0]  write_value = '0;
  logic        write_bin = 1'b0;
  logic [3:0]  query_kind_0 = QUERY_NONE;
  logic [3:0]  query_kind_1 = QUERY_NONE;
  logic [2:0]  query_inc_0;
  logic [2:0]  query_inc_1;

  ctx_select dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_start      (slice_start),
    .slice_params     (slice_params),
    .init_req         (init_req),
    .init_grant       (1'b1),
    .init_enable      (init_enable),
    .init_write       (init_write),
    .init_address     (init_address),
    .init_write_data  (init_write_data),
    .init_read_data   (64'd0),
    .init_write_valid (init_write_valid),
    .init_write_index (init_write_index),
    .init_write_state (init_write_state),
    .init_done        (init_done),
    .nbr_enable       (nbr_enable),
    .nbr_write        (nbr_write),
    .nbr_address      (nbr_address),
    .nbr_write_data   (nbr_write_data),
    .nbr_read_data    (nbr_read_data),
    .mb_start         (mb_start),
    .mb_addr          (13'd0),
    .mb_ready         (mb_ready),
    .mb_end           (mb_end),
    .write_valid      (write_valid),
    .write_kind       (write_kind),
    .write_index      (write_index),
    .write_cat        (write_cat),
    .write_value      (write_value),
    .write_bin        (write_bin),
    .query_kind_0     (query_kind_0),
    .query_index_0    (4'd0),
    .query_cat_0      (3'd1),
    .query_inc_0      (query_inc_0),
    .query_kind_1     (query_kind_1),
    .query_index_1    (4'd0),
    .query_cat_1      (3'd1),
    .query_inc_1      (query_inc_1)
  );

  // neighbour memory as sram_1p gives it: read data two cycles after the address
  logic [63:0] nbr_memory [256];
  logic [63:0] nbr_macro_out;
  logic        nbr_read_pending = 1'b0;

  initial for (int i = 0; i < 256; i++) nbr_memory[i] = '0;

  always @(posedge clk) begin
    nbr_read_pending <= nbr_enable && !nbr_write;
    if (nbr_enable && nbr_write) nbr_memory[nbr_address] <= nbr_write_data;
    if (nbr_enable && !nbr_write) nbr_macro_out <= nbr_memory[nbr_address];
    if (nbr_read_pending) nbr_read_data <= nbr_macro_out;
  end

  // Sweep in the middle of every cycle. mb_ready depends on the query kinds only through
  // logic without state, so each kind is tried on each port alone and in every pair, and
  // the driver's kinds are put back before the next edge.
  logic [3:0] drive_kind_0 = QUERY_NONE;
  logic [3:0] drive_kind_1 = QUERY_NONE;
  int errors = 0;
  int cycles_swept = 0;
  int kinds_waiting = 0;
  int mvd_waiting_after_start = 0;
  bit after_start = 1'b0;

  task automatic report(input string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t ns: %s", $time, message);
  endtask

  always @(negedge clk) begin
    logic ready_0 [KINDS];
    logic ready_1 [KINDS];
    logic ready_none;
    if (rst_n) begin
      query_kind_0 = QUERY_NONE;
      query_kind_1 = QUERY_NONE;
      #0.01 ready_none = mb_ready;
      for (int k = 0; k < KINDS; k++) begin
        query_kind_0 = KIND[k];
        query_kind_1 = QUERY_NONE;
        #0.01 ready_0[k] = mb_ready;
        query_kind_0 = QUERY_NONE;
        query_kind_1 = KIND[k];
        #0.01 ready_1[k] = mb_ready;
        if (ready_0[k] !== ready_1[k]) begin
          report($sformatf("query kind %0d: mb_ready %b on port 0 and %b on port 1", KIND[k], ready_0[k], ready_1[k]));
        end
        if (ready_none && !ready_0[k]) kinds_waiting++;
        if (after_start && ready_none && !ready_0[k] && (KIND[k] == QUERY_MVD_X)) mvd_waiting_after_start++;
      end
      for (int a = 0; a < KINDS; a++) begin
        for (int b = 0; b < KINDS; b++) begin
          query_kind_0 = KIND[a];
          query_kind_1 = KIND[b];
          #0.01;
          if (mb_ready !== (ready_0[a] && ready_1[b])) begin
            report($sformatf("query kinds %0d and %0d: mb_ready %b, alone %b and %b", KIND[a], KIND[b], mb_ready,
                             ready_0[a], ready_1[b]));
          end
        end
      end
      query_kind_0 = drive_kind_0;
      query_kind_1 = drive_kind_1;
      cycles_swept++;
    end
  end

  // macroblock driver
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
    mb_start = 1'b0;
    mb_end = 1'b0;
    write_valid = 1'b0;
    after_start = 1'b0;
  endtask

  task automatic write(input logic [3:0] kind, input logic [3:0] index, input logic [7:0] value, input logic bin);
    write_valid = 1'b1;
    write_kind = kind;
    write_index = index;
    write_value = value;
    write_bin = bin;
  endtask

  // A skipped macroblock takes two cycles, as in the decoder at its fastest. Others write a
  // P_L0_16x16 type, a vector difference and a CBP, which fill both neighbour words.
  task automatic macroblock(input bit skipped, input int length);
    drive_kind_0 = QUERY_SKIP;
    while (!mb_ready) step();
    drive_kind_0 = QUERY_NONE;
    mb_start = 1'b1;
    write(WRITE_SKIP, 4'd0, 8'd0, skipped);
    step();
    after_start = 1'b1;
    if (!skipped) begin
      write(WRITE_TYPE, 4'd0, 8'd0, 1'b0);
      step();
      write(WRITE_MVD_X, 4'd0, 8'(draw(40)), 1'b0);
      step();
      write(WRITE_CBP_LUMA, 4'(draw(4)), 8'd0, 1'(draw(2)));
      for (int i = 0; i < length; i++) step();
    end
    mb_end = 1'b1;
    step();
  endtask

  task automatic run_slice(input int width, input int first_mb, input int count, input int skip_percent);
    slice_params = '0;
    slice_params[PARAM_QP_LSB +: 6] = 6'd26;
    slice_params[PARAM_FIRST_MB_LSB +: 13] = 13'(first_mb);
    slice_params[PARAM_WIDTH_LSB +: 7] = 7'(width);
    slice_params[PARAM_SIZE_LSB +: 13] = 13'(width * 68);
    slice_start = 1'b1;
    step();
    slice_start = 1'b0;
    for (int n = 0; n < count; n++) begin
      macroblock(draw(100) < skip_percent, draw(4));
      repeat (draw(3)) step();
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    step();
    run_slice(3, 0, 30, 50);
    run_slice(3, 7, 20, 80);
    run_slice(5, 2, 40, 30);
    run_slice(120, 118, 250, 60);
    run_slice(4, 0, 40, 0);
    repeat (4) step();
    $display("RESULT %s: %0d cycles swept, %0d waiting query kinds, %0d vector queries held after mb_start, %0d errors",
             (errors == 0 && kinds_waiting > 0 && mvd_waiting_after_start > 0) ? "PASS" : "FAIL",
             cycles_swept, kinds_waiting, mvd_waiting_after_start, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("RESULT FAIL: watchdog");
    $finish;
  end

endmodule
