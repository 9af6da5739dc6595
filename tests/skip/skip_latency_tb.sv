// Skip-decision latency of the coot_trx RTL over one case of the bench vectors
`timescale 1ns / 1ps

module skip_latency_tb;
  import cabac_dec_pkg::*;

  localparam real CORE_PERIOD_NS = 8.5;
  localparam real IO_PERIOD_NS = 37.037;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real IO_DRIVE_NS = 2.0;
  localparam real RING_DRIVE_NS = 5.0;
  localparam int INPUT_DEPTH = 1 << 20;
  localparam int REGISTER_DEPTH = 256;
  localparam int PENDING_DEPTH = 64;
  localparam int MID_DEPTH = 64;
  localparam real TIME_LIMIT_NS = 50.0e6;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reset_n = 1'b0;
  logic [7:0] in_data = 8'h00;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic ring_in = 1'b0;
  logic ring_sync = 1'b0;
  wire in_ready;
  wire [7:0] out_data;
  wire out_valid;
  wire out_start;
  wire interrupt;
  wire ring_out;
  wire [3:0] scan_out;

  coot_trx dut (
    .core_clk (core_clk),
    .io_clk   (io_clk),
    .ring_clk (ring_clk),
    .reset_n  (reset_n),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_start (in_start),
    .in_ready (in_ready),
    .out_data (out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_ready(1'b1),
    .interrupt(interrupt),
    .ring_in  (ring_in),
    .ring_sync(ring_sync),
    .ring_out (ring_out),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (4'd0),
    .scan_out (scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    #1.3;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #5.1;
    forever #(IO_PERIOD_NS / 2.0) io_clk = ~io_clk;
  end

  initial begin
    #11.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Events. The last bin of a macroblock is the cycle in which the decoder's
  // syntax step puts the macroblock's done or skip event into its record and
  // event queue (cabac_dec push_0 or push_1). The decision is mb_rewrite's
  // push into the decision queue that the encoder reads (u_decide push). The
  // decoder's mb_done and mb_skip, which leave that queue later, give a
  // second figure, and a third leaves out contention: cycles in which the
  // macroblock start at the head of the decoder's queue waits for mb_rewrite
  // (ready_for_mb low), or the syntax buffer is full.
  wire bin_done_0 = dut.u_core.u_cabac_dec.push_0 &&
                    (dut.u_core.u_cabac_dec.entry_0.event_kind == EVENT_DONE ||
                     dut.u_core.u_cabac_dec.entry_0.event_kind == EVENT_SKIP);
  wire bin_done_1 = dut.u_core.u_cabac_dec.push_1 &&
                    (dut.u_core.u_cabac_dec.entry_1.event_kind == EVENT_DONE ||
                     dut.u_core.u_cabac_dec.entry_1.event_kind == EVENT_SKIP);
  wire bin_leaves = dut.u_core.u_cabac_dec.u_output.word_done &&
                    (dut.u_core.u_cabac_dec.u_output.first.event_kind == EVENT_DONE ||
                     dut.u_core.u_cabac_dec.u_output.first.event_kind == EVENT_SKIP);
  wire port_done = dut.u_core.dec_mb_done || dut.u_core.dec_mb_skip;
  wire decision = dut.u_core.u_mb_rewrite.push;
  wire contention = (dut.u_core.u_cabac_dec.u_output.word_pending &&
                     dut.u_core.u_cabac_dec.u_output.first.event_kind == EVENT_MB_START &&
                     !dut.u_core.dec_ready_for_mb) ||
                    (dut.u_core.u_cabac_dec.append_valid && dut.u_core.u_syntax_buffer.full);

  // Pending last bins, oldest first
  longint bin_cycle [PENDING_DEPTH];
  longint bin_stalls [PENDING_DEPTH];
  longint port_cycle [PENDING_DEPTH];
  int bin_head = 0;
  int bin_tail = 0;
  int bins_left = 0;
  int port_head = 0;
  int port_tail = 0;

  longint cycle = 0;
  longint stalls = 0;
  longint latency;
  longint free_latency;
  longint port_latency;
  longint worst = -1;
  longint worst_free = -1;
  longint worst_port = -1;
  int worst_slice = 0;
  logic [12:0] worst_mb = '0;
  int worst_free_slice = 0;
  logic [12:0] worst_free_mb = '0;
  longint histogram [0:31];
  int slice_count = 0;
  logic [12:0] current_mb = '0;
  int decisions = 0;
  int contended = 0;
  int skips_made = 0;
  int unpaired = 0;

  // Diagnostics: +report_above=N lists slower macroblocks, +trace_from and +trace_to list the events
  int report_above = 1 << 30;
  longint trace_from = 0;
  longint trace_to = -1;

  initial begin
    for (int i = 0; i < 32; i++) histogram[i] = 0;
  end

  // Sampled at the falling edge, where registered pulses and the decision are settled
  always @(negedge core_clk) begin
    cycle++;
    if (cycle >= trace_from && cycle <= trace_to && (bin_done_0 || bin_done_1 || port_done || decision ||
        dut.u_core.dec_mb_start || dut.u_core.dec_mb_abort))
      $display("SKIP trace cycle %0d: last bin %b%b, mb_done %b, mb_skip %b, decision %b, mb_start %b (%0d), abort %b",
               cycle, bin_done_0, bin_done_1, dut.u_core.dec_mb_done, dut.u_core.dec_mb_skip, decision,
               dut.u_core.dec_mb_start, dut.u_core.dec_mb_addr, dut.u_core.dec_mb_abort);
    if (reset_n) begin
      if (decision) begin
        if (bin_head == bin_tail || port_head == port_tail) begin
          unpaired++;
        end else begin
          latency = cycle - bin_cycle[bin_head % PENDING_DEPTH];
          free_latency = latency - (stalls - bin_stalls[bin_head % PENDING_DEPTH]);
          port_latency = cycle - port_cycle[port_head % PENDING_DEPTH];
          bin_head++;
          port_head++;
          decisions++;
          histogram[latency > 31 ? 31 : latency]++;
          if (free_latency != latency) contended++;
          if (latency > report_above)
            $display("SKIP slice %0d macroblock %0d: %0d cycles from the last bin (cycle %0d), %0d without contention, %0d from mb_done",
                     slice_count, current_mb, latency, cycle, free_latency, port_latency);
          if (latency > worst) begin
            worst = latency;
            worst_slice = slice_count;
            worst_mb = current_mb;
          end
          if (free_latency > worst_free) begin
            worst_free = free_latency;
            worst_free_slice = slice_count;
            worst_free_mb = current_mb;
          end
          if (port_latency > worst_port) worst_port = port_latency;
        end
      end
      if (dut.u_core.skip_made) skips_made++;
      if (dut.u_core.dec_mb_start) current_mb = dut.u_core.dec_mb_addr;
      if (dut.u_core.dec_slice_start) slice_count++;

      // An abandoned macroblock leaves no decision
      if (dut.u_core.dec_mb_abort) begin
        bin_head = bin_tail;
        bins_left = bin_tail;
        port_head = port_tail;
      end
      if (bin_done_0) begin
        bin_cycle[bin_tail % PENDING_DEPTH] = cycle;
        bin_stalls[bin_tail % PENDING_DEPTH] = stalls;
        bin_tail++;
      end
      if (bin_done_1) begin
        bin_cycle[bin_tail % PENDING_DEPTH] = cycle;
        bin_stalls[bin_tail % PENDING_DEPTH] = stalls;
        bin_tail++;
      end
      if (port_done) begin
        port_cycle[port_tail % PENDING_DEPTH] = cycle;
        port_tail++;
      end

      // Contention counts only while a last bin waits in the decoder's queue
      if (bin_leaves) bins_left++;
      if (contention && bin_tail > bins_left) stalls++;
    end
  end

  // Vectors
  string case_name = "workload";
  string vector_folder = "tb/vectors";
  logic [11:0] input_memory [INPUT_DEPTH];
  logic [11:0] output_memory [INPUT_DEPTH];
  logic [39:0] register_memory [REGISTER_DEPTH];
  logic [55:0] mid_memory [MID_DEPTH];
  logic [31:0] status_memory [8];
  int input_length = 0;
  int output_length = 0;
  int register_count = 0;
  int mid_count = 0;

  task automatic load_vectors();
    string base = {vector_folder, "/", case_name};
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      input_memory[i] = 12'hEEE;
      output_memory[i] = 12'hEEE;
    end
    for (int i = 0; i < REGISTER_DEPTH; i++) register_memory[i] = 40'hEE_EEEE_EEEE;
    $readmemh({base, ".in.hex"}, input_memory);
    $readmemh({base, ".out.hex"}, output_memory);
    $readmemh({base, ".regs.hex"}, register_memory);
    for (int i = 0; i < MID_DEPTH; i++) mid_memory[i] = 56'hEE_EEEE_EEEE_EEEE;
    $readmemh({base, ".midregs.hex"}, mid_memory);
    for (int i = 0; i < 8; i++) status_memory[i] = 32'hEEEE_EEEE;
    $readmemh({base, ".status.hex"}, status_memory);
    while (input_length < INPUT_DEPTH && input_memory[input_length] != 12'hFFF) input_length++;
    while (output_length < INPUT_DEPTH && output_memory[output_length] != 12'hFFF) output_length++;
    while (register_count < REGISTER_DEPTH && register_memory[register_count] != 40'hFF_FFFF_FFFF) register_count++;
    if (input_length == INPUT_DEPTH || output_length == INPUT_DEPTH || register_count == REGISTER_DEPTH ||
        input_memory[input_length] != 12'hFFF) begin
      $display("SKIP FAIL vectors of case %s missing or not terminated", case_name);
      $finish;
    end
    while (mid_count < MID_DEPTH && mid_memory[mid_count] != 56'hFF_FFFF_FFFF_FFFF) mid_count++;
    if (mid_count == MID_DEPTH) begin
      $display("SKIP FAIL midregs.hex of case %s missing or not terminated", case_name);
      $finish;
    end
    for (int i = 0; i < mid_count; i++) begin
      if (int'(mid_memory[i][55:40]) >= input_length || (i > 0 && mid_memory[i][55:40] < mid_memory[i - 1][55:40])) begin
        $display("SKIP FAIL mid-input write %014h of case %s is not inside the input, in order", mid_memory[i], case_name);
        $finish;
      end
    end
  endtask

  // Register ring head-end: back-to-back frames, this chip at hop 0.
  // A reply leaves ring_out during the slot after its request.
  logic [47:0] ring_frame = '0;
  logic [47:0] ring_reply = '0;
  logic [47:0] ring_returned = '0;
  logic ring_request = 1'b0;
  logic ring_reply_request = 1'b0;
  int ring_position = 47;
  int ring_posted = 0;
  int ring_acknowledged = 0;
  int ring_refused = 0;
  logic [39:0] ring_next = '0;
  bit ring_have_next = 1'b0;

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_reply[47 - ring_position] = ring_out;
      if (ring_position == 47) begin
        ring_returned = ring_reply;
        if (ring_reply_request) begin
          if (ring_returned[41] === 1'b1) ring_acknowledged++;
          else ring_refused++;
        end
        ring_reply_request = ring_request;
      end
      #(RING_DRIVE_NS);
      ring_position = ring_position == 47 ? 0 : ring_position + 1;
      if (ring_position == 0) begin
        ring_request = ring_have_next;
        ring_frame = ring_have_next ? {4'd0, 1'b1, 1'b1, 1'b0, 1'b0, ring_next} : 48'd0;
        if (ring_have_next) ring_posted++;
        ring_have_next = 1'b0;
      end
      ring_sync = ring_position == 0;
      ring_in = ring_frame[47 - ring_position];
    end
  end

  task automatic ring_write(input logic [39:0] request);
    int target;
    target = ring_posted + 1;
    ring_next = request;
    ring_have_next = 1'b1;
    while (ring_acknowledged + ring_refused < target) @(posedge ring_clk);
    if (ring_acknowledged < target) begin
      $display("SKIP FAIL ring write %010h not acknowledged", request);
      $finish;
    end
  endtask

  // Input stream, driven 2 ns after the io_clk edge
  int input_sent = 0;
  int input_limit = 0;
  bit input_enable = 1'b0;

  initial begin
    forever begin
      @(posedge io_clk);
      if (in_valid && in_ready) input_sent++;
      #(IO_DRIVE_NS);
      if (input_enable && input_sent < input_limit) begin
        in_valid = 1'b1;
        in_start = input_memory[input_sent][8];
        in_data = input_memory[input_sent][7:0];
      end else begin
        in_valid = 1'b0;
        in_start = 1'b0;
        in_data = 8'h00;
      end
    end
  end

  int output_received = 0;

  always @(posedge io_clk) begin
    if (reset_n && out_valid) output_received++;
  end

  // CONTROL writes during the input, as the top-level bench makes them: the input stops at the
  // write's byte index and the write waits until the output has been still for 30 us.
  task automatic mid_input_writes();
    int received;
    for (int i = 0; i < mid_count; i++) begin
      input_limit = int'(mid_memory[i][55:40]);
      while (input_sent < input_limit) @(posedge io_clk);
      do begin
        received = output_received;
        #30000.0;
      end while (output_received != received);
      ring_write(mid_memory[i][39:0]);
    end
    input_limit = input_length;
  endtask

  initial begin
    int limit;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("report_above=%d", report_above));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    load_vectors();

    #(3 * RING_PERIOD_NS);
    reset_n = 1'b1;
    repeat (2 * 48) @(posedge ring_clk);
    for (int i = 0; i < register_count; i++) ring_write(register_memory[i]);
    input_enable = 1'b1;
    mid_input_writes();

    while (output_received < output_length && $realtime < TIME_LIMIT_NS) @(posedge io_clk);
    repeat (64) @(posedge core_clk);

    $display("SKIP case %s: %0d input bytes of %0d, %0d output bytes of %0d, %0d slices, %0d decisions, %0d made skip, threshold %0d",
             case_name, input_sent, input_length, output_received, output_length, slice_count, decisions, skips_made,
             dut.u_core.skip_threshold);
    for (int i = 0; i < 32; i++)
      if (histogram[i] != 0) $display("SKIP latency %0d: %0d macroblocks", i, histogram[i]);
    $display("SKIP worst %0d cycles at slice %0d macroblock %0d (%0d cycles from the decoder's mb_done or mb_skip)",
             worst, worst_slice, worst_mb, worst_port);
    $display("SKIP contention %0d macroblocks, worst %0d cycles without it at slice %0d macroblock %0d",
             contended, worst_free, worst_free_slice, worst_free_mb);
    $display("SKIP open %0d unpaired %0d", bin_tail - bin_head, unpaired);
    // The model's SKIPPED count shows that the threshold was written and the slices transrated
    if (output_received != output_length || input_sent != input_length) $display("SKIP FAIL stream did not complete");
    else if (status_memory[4] != 32'hFFFF_FFFF || skips_made != status_memory[3])
      $display("SKIP FAIL %0d macroblocks made skip, the model's SKIPPED is %0d", skips_made, status_memory[3]);
    else $display("SKIP DONE");
    $finish;
  end

endmodule
