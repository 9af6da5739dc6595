// Unit testbench of mb_rewrite: replays generated decoder and encoder event streams and checks
// every returned vector and MVD, every decision, the made-skip count and the decision latency.
module mb_rewrite_tb;

  localparam int LATENCY_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  string  dec_file;
  string  enc_file;
  int     threshold;
  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT connections
  logic [15:0] skip_threshold;
  logic        skip_made;
  logic        dec_slice_start = 0;
  logic [63:0] dec_slice_params = 0;
  logic        dec_mb_start = 0;
  logic [12:0] dec_mb_addr = 0;
  logic        dec_mb_skip = 0;
  logic        dec_mb_type_valid = 0;
  logic [4:0]  dec_mb_type = 0;
  logic        dec_sub_mb_valid = 0;
  logic [7:0]  dec_sub_mb_type = 0;
  logic        dec_ref_valid = 0;
  logic [1:0]  dec_ref_index = 0;
  logic [4:0]  dec_ref_value = 0;
  logic        dec_mvd_valid = 0;
  logic [3:0]  dec_mvd_part = 0;
  logic [14:0] dec_mvd_x = 0;
  logic [12:0] dec_mvd_y = 0;
  logic        dec_cbp_valid = 0;
  logic [5:0]  dec_cbp = 0;
  logic        dec_qp_valid = 0;
  logic [6:0]  dec_qp_delta = 0;
  logic        dec_coef_valid = 0;
  logic [15:0] dec_coef_abs = 0;
  logic        dec_mb_done = 0;
  logic        dec_mb_abort = 0;
  logic        dec_mv_valid;
  logic [3:0]  dec_mv_part;
  logic [13:0] dec_mv_x;
  logic [11:0] dec_mv_y;
  logic        dec_mv_pending;
  logic        dec_ready_for_mb;
  logic        decision_valid;
  logic        decision_ready = 0;
  logic        decision_skip;
  logic        decision_qp_present;
  logic [6:0]  decision_qp_delta;
  logic        enc_slice_start = 0;
  logic [63:0] enc_slice_params = 0;
  logic        enc_mb_start = 0;
  logic [12:0] enc_mb_addr = 0;
  logic        enc_ready_for_mb;
  logic        enc_mb_info_valid = 0;
  logic        enc_skip_out = 0;
  logic [4:0]  enc_mb_type = 0;
  logic [7:0]  enc_sub_mb_type = 0;
  logic [19:0] enc_refs = 0;
  logic        enc_mv_valid = 0;
  logic [3:0]  enc_mv_part = 0;
  logic [13:0] enc_mv_x = 0;
  logic [11:0] enc_mv_y = 0;
  logic        enc_mvd_valid;
  logic [3:0]  enc_mvd_part;
  logic [14:0] enc_mvd_x;
  logic [12:0] enc_mvd_y;
  logic        enc_mb_done = 0;
  logic        mv_orig_enable;
  logic        mv_orig_write;
  logic [8:0]  mv_orig_address;
  logic [31:0] mv_orig_write_data;
  logic [31:0] mv_orig_read_data;
  logic        mv_rew_enable;
  logic        mv_rew_write;
  logic [8:0]  mv_rew_address;
  logic [31:0] mv_rew_write_data;
  logic [31:0] mv_rew_read_data;

  mb_rewrite dut (.*);

  // above-row memories: the word addressed in cycle t is on read_data in cycle t+2
  logic [31:0] orig_array [512];
  logic [31:0] rew_array [512];
  logic [31:0] orig_macro_q;
  logic [31:0] rew_macro_q;

  always @(posedge clk) begin
    if (mv_orig_enable) begin
      if (mv_orig_write) begin
        orig_array[mv_orig_address] <= mv_orig_write_data;
        orig_macro_q <= 'x;
      end else begin
        orig_macro_q <= orig_array[mv_orig_address];
      end
    end
    mv_orig_read_data <= orig_macro_q;
    if (mv_rew_enable) begin
      if (mv_rew_write) begin
        rew_array[mv_rew_address] <= mv_rew_write_data;
        rew_macro_q <= 'x;
      end else begin
        rew_macro_q <= rew_array[mv_rew_address];
      end
    end
    mv_rew_read_data <= rew_macro_q;
  end

  // scoreboards
  int     expected_mv [$];
  int     expected_mvd [$];
  int     expected_decision [$];
  longint end_cycles [$];
  int     made_expected = 0;
  int     made_seen = 0;
  int     decisions_checked = 0;
  int     vectors_checked = 0;
  int     mvds_checked = 0;
  int     worst_latency = 0;
  bit     dec_finished = 0;
  bit     enc_finished = 0;
  bit     last_end_skip = 0;
  int     slice_index = 0;
  longint slice_cycle = 0;
  int     slice_mbs = 0;

  task automatic step();
    @(posedge clk);
    #1;
    dec_slice_start = 0;
    dec_mb_start = 0;
    dec_mb_skip = 0;
    dec_mb_type_valid = 0;
    dec_sub_mb_valid = 0;
    dec_ref_valid = 0;
    dec_mvd_valid = 0;
    dec_cbp_valid = 0;
    dec_qp_valid = 0;
    dec_coef_valid = 0;
    dec_mb_done = 0;
    dec_mb_abort = 0;
  endtask

  task automatic enc_step();
    @(posedge clk);
    #1;
    enc_slice_start = 0;
    enc_mb_start = 0;
    enc_mb_info_valid = 0;
    enc_mv_valid = 0;
    enc_mb_done = 0;
  endtask

  // decoder side
  initial begin
    int    fd;
    string line;
    int    a, b, c, d, e;
    int    n;
    if (!$value$plusargs("dec=%s", dec_file)) dec_file = "dec.txt";
    if (!$value$plusargs("threshold=%d", threshold)) threshold = 12;
    skip_threshold = 16'(threshold);
    fd = $fopen(dec_file, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", dec_file);
      $finish;
    end
    repeat (5) @(posedge clk);
    #1 rst_n = 1;
    step();
    while ($fgets(line, fd)) begin
      a = 0; b = 0; c = 0; d = 0; e = 0;
      if (line.len() > 2) n = $sscanf(line.substr(2, line.len() - 1), "%d %d %d %d %d", a, b, c, d, e);
      case (line.substr(0, 0))
        "S": begin
          if (slice_index > 0) $display("slice %0d: %0d macroblocks in %0d cycles", slice_index, slice_mbs, cycle - slice_cycle);
          while (dec_mv_pending) step();
          slice_index++;
          slice_mbs = 0;
          slice_cycle = cycle;
          dec_slice_start = 1;
          dec_slice_params = {31'd0, 7'(b), 5'd0, 13'(a), 2'd0, 6'(c)};
          step();
        end
        "M": begin
          while (!dec_ready_for_mb) step();
          dec_mb_start = 1;
          dec_mb_addr = 13'(a);
          slice_mbs++;
          step();
        end
        "W": begin
          while (!dec_ready_for_mb) step();
          dec_mb_start = 1;
          dec_mb_addr = 13'(a);
          slice_mbs++;
          dec_mb_skip = 1;
          end_cycles.push_back(cycle);
          last_end_skip = 1;
          step();
        end
        "K": begin
          dec_mb_skip = 1;
          end_cycles.push_back(cycle);
          last_end_skip = 1;
          step();
        end
        "T": begin
          dec_mb_type_valid = 1;
          dec_mb_type = 5'(a);
          step();
        end
        "U": begin
          dec_sub_mb_valid = 1;
          dec_sub_mb_type = 8'(a);
          step();
        end
        "R": begin
          dec_ref_valid = 1;
          dec_ref_index = 2'(a);
          dec_ref_value = 5'(b);
          step();
        end
        "V": begin
          dec_mvd_valid = 1;
          dec_mvd_part = 4'(a);
          dec_mvd_x = 15'(b);
          dec_mvd_y = 13'(c);
          expected_mv.push_back((a << 26) | (d << 12) | e);
          step();
        end
        "C": begin
          dec_cbp_valid = 1;
          dec_cbp = 6'(a);
          step();
        end
        "Q": begin
          dec_qp_valid = 1;
          dec_qp_delta = 7'(a);
          step();
        end
        "E": begin
          dec_coef_valid = 1;
          dec_coef_abs = 16'(a);
          step();
        end
        "D": begin
          dec_mb_done = 1;
          end_cycles.push_back(cycle);
          last_end_skip = 0;
          step();
        end
        "A": begin
          dec_mb_abort = 1;
          step();
        end
        "G": begin
          repeat (a) step();
        end
        "X": begin
          expected_decision.push_back((a << 8) | (b << 7) | c);
          if (a == 1 && !last_end_skip) made_expected++;
        end
        default: begin
        end
      endcase
    end
    $display("slice %0d: %0d macroblocks in %0d cycles", slice_index, slice_mbs, cycle - slice_cycle);
    dec_finished = 1;
  end

  // encoder side, started late so that it trails the decoder
  initial begin
    int    fd;
    string line;
    int    a, b, c, d, e;
    int    n;
    if (!$value$plusargs("enc=%s", enc_file)) enc_file = "enc.txt";
    fd = $fopen(enc_file, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", enc_file);
      $finish;
    end
    repeat (700) @(posedge clk);
    enc_step();
    while ($fgets(line, fd)) begin
      a = 0; b = 0; c = 0; d = 0; e = 0;
      if (line.len() > 2) n = $sscanf(line.substr(2, line.len() - 1), "%d %d %d %d %d", a, b, c, d, e);
      case (line.substr(0, 0))
        "S": begin
          while (expected_mvd.size() != 0) enc_step();
          enc_slice_start = 1;
          enc_slice_params = {31'd0, 7'(b), 5'd0, 13'(a), 8'd0};
          enc_step();
        end
        "M": begin
          while (!enc_ready_for_mb) enc_step();
          enc_mb_start = 1;
          enc_mb_addr = 13'(a);
          enc_step();
        end
        "J": begin
          while (!enc_ready_for_mb) enc_step();
          enc_mb_start = 1;
          enc_mb_addr = 13'(a);
          enc_mb_info_valid = 1;
          enc_skip_out = b[0];
          enc_mb_type = 5'(c);
          enc_sub_mb_type = 8'(d);
          enc_refs = 20'(e);
          enc_step();
        end
        "I": begin
          enc_mb_info_valid = 1;
          enc_skip_out = a[0];
          enc_mb_type = 5'(b);
          enc_sub_mb_type = 8'(c);
          enc_refs = 20'(d);
          enc_step();
        end
        "V": begin
          enc_mv_valid = 1;
          enc_mv_part = 4'(a);
          enc_mv_x = 14'(b);
          enc_mv_y = 12'(c);
          expected_mvd.push_back((a << 28) | (d << 13) | e);
          enc_step();
        end
        "N": begin
          enc_mb_done = 1;
          enc_step();
        end
        "G": begin
          repeat (a) enc_step();
        end
        default: begin
        end
      endcase
    end
    enc_finished = 1;
  end

  // checks
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && rst_n) begin
      $display("%0d: st%b mb%b sk%b ty%b v%b d%b | rdy%b req%b stg%b open%b pf%b wb%b fl%b pend%b push%b mvv%b %0d,%0d",
               cycle, dec_slice_start, dec_mb_start, dec_mb_skip, dec_mb_type_valid, dec_mvd_valid, dec_mb_done,
               dut.u_orig.ready, dut.u_orig.request_valid, dut.u_orig.stage_valid, dut.u_orig.mb_open,
               dut.u_orig.prefetch_active, dut.u_orig.writeback_active, dut.u_orig.reads_in_flight,
               dut.orig_pending, dut.push, dec_mv_valid, $signed(dec_mv_x), $signed(dec_mv_y));
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dec_mv_valid) begin
        if (expected_mv.size() == 0) begin
          $display("ERROR %0d: unexpected mv part %0d", cycle, dec_mv_part);
          errors++;
        end else begin
          int want;
          want = expected_mv.pop_front();
          vectors_checked++;
          if ({dec_mv_part, dec_mv_x, dec_mv_y} != 30'(want)) begin
            $display("ERROR %0d: mv part %0d (%0d,%0d) expected part %0d (%0d,%0d)", cycle, dec_mv_part,
                     $signed(dec_mv_x), $signed(dec_mv_y), want >> 26, $signed(14'(want >> 12)), $signed(12'(want)));
            errors++;
          end
        end
      end

      if (enc_mvd_valid) begin
        if (expected_mvd.size() == 0) begin
          $display("ERROR %0d: unexpected mvd part %0d", cycle, enc_mvd_part);
          errors++;
        end else begin
          int want;
          want = expected_mvd.pop_front();
          mvds_checked++;
          if ({enc_mvd_part, enc_mvd_x, enc_mvd_y} != 32'(want)) begin
            $display("ERROR %0d: mvd part %0d (%0d,%0d) expected part %0d (%0d,%0d)", cycle, enc_mvd_part,
                     $signed(enc_mvd_x), $signed(enc_mvd_y), want >> 28, $signed(15'(want >> 13)), $signed(13'(want)));
            errors++;
          end
        end
      end

      if (decision_valid && decision_ready) begin
        if (expected_decision.size() == 0) begin
          $display("ERROR %0d: unexpected decision", cycle);
          errors++;
        end else begin
          int want;
          want = expected_decision.pop_front();
          decisions_checked++;
          if ({decision_skip, decision_qp_present, decision_qp_delta} != 9'(want)) begin
            $display("ERROR %0d: decision %0d: skip %0d qp %0d delta %0d, expected skip %0d qp %0d delta %0d", cycle,
                     decisions_checked, decision_skip, decision_qp_present, $signed(decision_qp_delta),
                     want >> 8, (want >> 7) & 1, $signed(7'(want)));
            errors++;
          end
        end
      end

      // decision latency from the last bin of each macroblock
      if (dut.push) begin
        if (end_cycles.size() == 0) begin
          $display("ERROR %0d: decision without a macroblock end", cycle);
          errors++;
        end else begin
          longint latency;
          latency = cycle - end_cycles.pop_front();
          if (latency > worst_latency) worst_latency = int'(latency);
          assert (latency <= LATENCY_LIMIT)
          else begin
            $display("ERROR %0d: decision latency %0d cycles", cycle, latency);
            errors++;
          end
        end
        if (dut.queue_count == 5'(dut.QUEUE_DEPTH) && !(decision_valid && decision_ready)) begin
          $display("ERROR %0d: decision queue overflow", cycle);
          errors++;
        end
      end
      // pending is a flop that must equal the OR of the partition valids of its view
      if (dut.u_orig.pending != (dut.u_orig.request_valid || dut.u_orig.stage_valid || dut.u_orig.result_valid) ||
          dut.u_rew.pending != (dut.u_rew.request_valid || dut.u_rew.stage_valid || dut.u_rew.result_valid)) begin
        $display("ERROR %0d: pending differs from the partition valids", cycle);
        errors++;
      end
      // each ready leaves a cycle late and must never offer what the unit cannot take
      if (dec_ready_for_mb && !(dut.u_orig.ready && !dut.event_slice_start && !dut.event_mb_start &&
                                (!dut.decision_open || dut.deciding))) begin
        $display("ERROR %0d: ready_for_mb offered while the original view is busy", cycle);
        errors++;
      end
      if (enc_ready_for_mb && !(dut.u_rew.ready && !dut.notice_slice_start && !dut.notice_mb_start)) begin
        $display("ERROR %0d: enc_ready_for_mb offered while the rewritten view is busy", cycle);
        errors++;
      end
      // the lone-A flag of each view is worked out ahead from the shape and must match its neighbours
      if (dut.u_orig.select_fire && dut.u_orig.lone_a != (dut.u_orig.fetch_a[32] && !dut.u_orig.fetch_b[32] &&
                                                          !dut.u_orig.fetch_c[32] && !dut.u_orig.fetch_d[32])) begin
        $display("ERROR %0d: original view lone A flag %0d differs from its neighbours", cycle, dut.u_orig.lone_a);
        errors++;
      end
      if (dut.u_rew.select_fire && dut.u_rew.lone_a != (dut.u_rew.fetch_a[32] && !dut.u_rew.fetch_b[32] &&
                                                        !dut.u_rew.fetch_c[32] && !dut.u_rew.fetch_d[32])) begin
        $display("ERROR %0d: rewritten view lone A flag %0d differs from its neighbours", cycle, dut.u_rew.lone_a);
        errors++;
      end
      // the views take their neighbour availability from a flop that settles one cycle after the start
      if ((dut.u_orig.started && dut.u_orig.select_fire) || (dut.u_rew.started && dut.u_rew.select_fire)) begin
        $display("ERROR %0d: partition selected in the cycle after a macroblock start", cycle);
        errors++;
      end
      if (dec_mb_abort) begin
        void'(end_cycles.size());
      end
      if (skip_made) made_seen++;
    end
  end

  // the encoder stalls for a while first, so that the queue fills and holds the decoder
  int hold_cycles;
  initial if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 1500;

  always @(posedge clk) begin
    decision_ready <= (cycle > hold_cycles) && ($urandom_range(0, 9) < 7);
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle == 3000000) begin
      $display("ERROR time-out: decoder side %0s, encoder side %0s", dec_finished ? "done" : "stuck",
               enc_finished ? "done" : "stuck");
      $display("FAIL");
      $finish;
    end
  end

  initial begin
    wait (dec_finished && enc_finished);
    repeat (200) @(posedge clk);
    if (expected_mv.size() != 0 || expected_mvd.size() != 0 || expected_decision.size() != 0) begin
      $display("ERROR left over: %0d vectors, %0d mvds, %0d decisions", expected_mv.size(), expected_mvd.size(),
               expected_decision.size());
      errors++;
    end
    if (made_seen != made_expected) begin
      $display("ERROR made-skip pulses %0d, expected %0d", made_seen, made_expected);
      errors++;
    end
    $display("checked %0d vectors, %0d mvds, %0d decisions, %0d made skip, worst decision latency %0d cycles",
             vectors_checked, mvds_checked, decisions_checked, made_seen, worst_latency);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
