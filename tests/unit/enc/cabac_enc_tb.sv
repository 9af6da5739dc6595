// Unit bench of cabac_enc: model records and decisions in, slice data bytes compared with the model
module cabac_enc_tb;

  localparam int MAX_WORDS = 1 << 20;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = !clk;

  // bench files
  logic [31:0] words [MAX_WORDS];
  logic [11:0] lengths [MAX_WORDS];
  logic [8:0]  decisions [MAX_WORDS];
  logic [8:0]  expected [MAX_WORDS];
  logic [63:0] init_words [512];
  int          word_total;
  int          record_total;
  int          decision_total;
  int          byte_total;
  int          slice_total;
  string       folder;
  int          commit_delay;
  int          ready_percent;
  int          decision_percent;

  // syntax buffer stand-in: whole records are committed after a random delay
  int          committed;
  int          popped;
  int          record_index;
  int          wait_count;
  logic [10:0] read_count;
  logic        read_pop;
  logic        read_valid;
  logic [31:0] read_data;
  logic        pop_1;
  logic [31:0] data_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 0;
      record_index <= 0;
      wait_count <= 0;
    end else if (record_index < record_total && committed - popped < 900) begin
      if (wait_count == 0) begin
        committed <= committed + int'(lengths[record_index]);
        record_index <= record_index + 1;
        wait_count <= (commit_delay == 0) ? 0 : $urandom_range(commit_delay);
      end else
        wait_count <= wait_count - 1;
    end
  end

  assign read_count = 11'(committed - popped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 0;
      pop_1 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (read_pop) begin
        if (read_count == 0)
          $fatal(1, "pop from an empty syntax buffer");
        popped <= popped + 1;
      end
      pop_1 <= read_pop;
      data_1 <= words[popped];
      read_valid <= pop_1;
      read_data <= data_1;
    end
  end

  // decision queue stand-in
  int          decision_index;
  logic        decision_valid;
  logic        decision_ready;
  logic        decision_gate;

  always_ff @(posedge clk)
    decision_gate <= $urandom_range(99) < decision_percent;

  assign decision_valid = decision_gate && decision_index < decision_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decision_index <= 0;
    else if (decision_valid && decision_ready)
      decision_index <= decision_index + 1;
  end

  // unit under test
  logic        enc_slice_start;
  logic [63:0] enc_slice_params;
  logic        enc_mb_start;
  logic [12:0] enc_mb_addr;
  logic        enc_ready_for_mb;
  logic        enc_mb_info_valid;
  logic        enc_skip_out;
  logic [4:0]  enc_mb_type;
  logic [7:0]  enc_sub_mb_type;
  logic [19:0] enc_refs;
  logic        enc_mv_valid;
  logic [3:0]  enc_mv_part;
  logic [13:0] enc_mv_x;
  logic [11:0] enc_mv_y;
  logic        mvd_valid;
  logic [3:0]  mvd_part;
  logic [14:0] mvd_x;
  logic [12:0] mvd_y;
  logic        enc_mb_done;
  logic        init_req;
  logic        init_enable;
  logic        init_write;
  logic [8:0]  init_address;
  logic [63:0] init_write_data;
  logic [63:0] init_read_data;
  logic        nbr_enable;
  logic        nbr_write;
  logic [7:0]  nbr_address;
  logic [63:0] nbr_write_data;
  logic [63:0] nbr_read_data;
  logic        ctx_write_enable;
  logic [8:0]  ctx_write_address;
  logic [15:0] ctx_write_data;
  logic        ctx_read_enable;
  logic [8:0]  ctx_read_address;
  logic [15:0] ctx_read_data;
  logic        enc_valid;
  logic        enc_ready;
  logic [7:0]  enc_byte;
  logic        enc_last;

  cabac_enc u_dut (
    .clk,
    .rst_n,
    .scan_en             (1'b0),
    .read_count,
    .read_pop,
    .read_valid,
    .read_data,
    .decision_valid,
    .decision_ready,
    .decision_skip       (decisions[decision_index][8]),
    .decision_qp_present (decisions[decision_index][7]),
    .decision_qp_delta   (decisions[decision_index][6:0]),
    .enc_slice_start,
    .enc_slice_params,
    .enc_mb_start,
    .enc_mb_addr,
    .enc_ready_for_mb,
    .enc_mb_info_valid,
    .enc_skip_out,
    .enc_mb_type,
    .enc_sub_mb_type,
    .enc_refs,
    .enc_mv_valid,
    .enc_mv_part,
    .enc_mv_x,
    .enc_mv_y,
    .mvd_valid,
    .mvd_part,
    .mvd_x,
    .mvd_y,
    .enc_mb_done,
    .init_req,
    .init_grant          (init_req),
    .init_enable,
    .init_write,
    .init_address,
    .init_write_data,
    .init_read_data,
    .nbr_enable,
    .nbr_write,
    .nbr_address,
    .nbr_write_data,
    .nbr_read_data,
    .ctx_write_enable,
    .ctx_write_address,
    .ctx_write_data,
    .ctx_read_enable,
    .ctx_read_address,
    .ctx_read_data,
    .enc_valid,
    .enc_ready,
    .enc_byte,
    .enc_last
  );

  // rewritten view of mb_rewrite; its original view stays idle
  logic        mv_rew_enable;
  logic        mv_rew_write;
  logic [8:0]  mv_rew_address;
  logic [31:0] mv_rew_write_data;
  logic [31:0] mv_rew_read_data;

  mb_rewrite u_rewrite (
    .clk,
    .rst_n,
    .skip_threshold      (16'd0),
    .skip_made           (),
    .dec_slice_start     (1'b0),
    .dec_slice_params    (64'd0),
    .dec_mb_start        (1'b0),
    .dec_mb_addr         (13'd0),
    .dec_mb_skip         (1'b0),
    .dec_mb_type_valid   (1'b0),
    .dec_mb_type         (5'd0),
    .dec_sub_mb_valid    (1'b0),
    .dec_sub_mb_type     (8'd0),
    .dec_ref_valid       (1'b0),
    .dec_ref_index       (2'd0),
    .dec_ref_value       (5'd0),
    .dec_mvd_valid       (1'b0),
    .dec_mvd_part        (4'd0),
    .dec_mvd_x           (15'd0),
    .dec_mvd_y           (13'd0),
    .dec_cbp_valid       (1'b0),
    .dec_cbp             (6'd0),
    .dec_qp_valid        (1'b0),
    .dec_qp_delta        (7'd0),
    .dec_coef_valid      (1'b0),
    .dec_coef_abs        (16'd0),
    .dec_mb_done         (1'b0),
    .dec_mb_abort        (1'b0),
    .dec_mv_valid        (),
    .dec_mv_part         (),
    .dec_mv_x            (),
    .dec_mv_y            (),
    .dec_mv_pending      (),
    .dec_ready_for_mb    (),
    .decision_valid      (),
    .decision_ready      (1'b0),
    .decision_skip       (),
    .decision_qp_present (),
    .decision_qp_delta   (),
    .enc_slice_start,
    .enc_slice_params,
    .enc_mb_start,
    .enc_mb_addr,
    .enc_ready_for_mb,
    .enc_mb_info_valid,
    .enc_skip_out,
    .enc_mb_type,
    .enc_sub_mb_type,
    .enc_refs,
    .enc_mv_valid,
    .enc_mv_part,
    .enc_mv_x,
    .enc_mv_y,
    .enc_mvd_valid       (mvd_valid),
    .enc_mvd_part        (mvd_part),
    .enc_mvd_x           (mvd_x),
    .enc_mvd_y           (mvd_y),
    .enc_mb_done,
    .mv_orig_enable      (),
    .mv_orig_write       (),
    .mv_orig_address     (),
    .mv_orig_write_data  (),
    .mv_orig_read_data   (32'd0),
    .mv_rew_enable,
    .mv_rew_write,
    .mv_rew_address,
    .mv_rew_write_data,
    .mv_rew_read_data
  );

  // memories with the wrappers' two-cycle read
  logic [63:0] init_memory [512];
  logic [63:0] init_stage;
  logic [63:0] nbr_memory [256];
  logic [63:0] nbr_stage;
  logic [15:0] ctx_memory [512];
  logic [15:0] ctx_stage;
  logic [31:0] mv_memory [512];
  logic [31:0] mv_stage;

  always_ff @(posedge clk) begin
    if (init_enable && init_write)
      init_memory[init_address] <= init_write_data;
    if (init_enable && !init_write)
      init_stage <= init_memory[init_address];
    init_read_data <= init_stage;

    if (nbr_enable && nbr_write)
      nbr_memory[nbr_address] <= nbr_write_data;
    if (nbr_enable && !nbr_write)
      nbr_stage <= nbr_memory[nbr_address];
    nbr_read_data <= nbr_stage;

    if (u_dut.u_select.read_back && (u_dut.u_select.mb_end || u_dut.u_select.read_ahead || u_dut.u_select.write_word1
                                     || u_dut.u_select.read_word1))
      $fatal(1, "neighbour read-back and another access in one cycle");

    if (ctx_write_enable)
      ctx_memory[ctx_write_address] <= ctx_write_data;
    if (ctx_read_enable) begin
      if (ctx_write_enable && ctx_write_address == ctx_read_address)
        $fatal(1, "read and write of context %0d in one cycle", ctx_read_address);
    if (u_dut.init_write_valid && u_dut.state_write_valid)
      $fatal(1, "initial state %0d and write-back of context %0d in one cycle", u_dut.init_write_index,
             u_dut.state_write_ctx);
      ctx_stage <= ctx_memory[ctx_read_address];
    end
    ctx_read_data <= ctx_stage;

    if (mv_rew_enable && mv_rew_write)
      mv_memory[mv_rew_address] <= mv_rew_write_data;
    if (mv_rew_enable && !mv_rew_write)
      mv_stage <= mv_memory[mv_rew_address];
    mv_rew_read_data <= mv_stage;
  end

  // output check
  int out_index;
  int errors;
  int slices_done;
  int slices_matched;
  int slice_errors;
  int bytes_matched;
  int cycles;
  int bin_total;
  int first_cycle;
  int init_cycles;
  int trace;
  int drop_rewrite;
  int drop_record;
  int skip_select;
  int idle_by_state [64];
  int fetch_by_state [64];
  int room_by_state [64];
  int query_by_state [64];
  int forward_count [5];
  int flush_count;

  always_ff @(posedge clk) begin
    enc_ready <= $urandom_range(99) < ready_percent;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 0;
      errors <= 0;
      slices_done <= 0;
      slices_matched <= 0;
      slice_errors <= 0;
      bytes_matched <= 0;
      cycles <= 0;
      bin_total <= 0;
      first_cycle <= -1;
      forward_count <= '{default: 0};
      flush_count <= 0;
      init_cycles <= 0;
    end else begin
      cycles <= cycles + 1;
      if (first_cycle < 0 && read_pop)
        first_cycle <= cycles;
      if (u_dut.u_syntax.state_q == 6'd3 && !u_dut.u_syntax.rewrite_done)
        drop_rewrite <= drop_rewrite + 1;
      else if (u_dut.u_syntax.state_q == 6'd3 && !u_dut.u_syntax.mb_finish)
        drop_record <= drop_record + 1;
      if (first_cycle >= 0 && !u_dut.u_issue.ready_q)
        init_cycles <= init_cycles + 1;
      if (first_cycle >= 0 && !u_dut.issue_valid) begin
        // a cycle without a bin: the landing stage waits for room, the fetch stages are refilling, or the bin
        // queue is empty
        if (u_dut.u_issue.stage_q[3] && !u_dut.issue_room)
          room_by_state[u_dut.u_syntax.state_q] <= room_by_state[u_dut.u_syntax.state_q] + 1;
        else if (u_dut.u_issue.stage_q != 4'd0 || u_dut.u_issue.unread_q != 0)
          fetch_by_state[u_dut.u_syntax.state_q] <= fetch_by_state[u_dut.u_syntax.state_q] + 1;
        else if (!u_dut.u_syntax.want)
          idle_by_state[u_dut.u_syntax.state_q] <= idle_by_state[u_dut.u_syntax.state_q] + 1;
        else
          query_by_state[u_dut.u_syntax.state_q] <= query_by_state[u_dut.u_syntax.state_q] + 1;
      end
      if ($test$plusargs("cycles") && cycles > 20000 && cycles < 20150)
        $display("c%0d st %0d pos %0d ctx %0d want %0d read %0d stages %b issue %0d",
          cycles, u_dut.u_syntax.state_q, u_dut.u_syntax.position_q, u_dut.u_syntax.ctx, u_dut.u_syntax.want,
          u_dut.ctx_read_address, u_dut.u_issue.stage_q, u_dut.issue_valid);
      if ($test$plusargs("flushes") && u_dut.u_issue.flush)
        $display("FLUSH c%0d ctx %0d queued %0d", cycles, u_dut.issue_ctx, u_dut.u_issue.held_q);
      if (trace != 0 && enc_mb_info_valid)
        $fwrite(trace, "# info addr %0d skip %0d type %0d sub %02x refs %05x\n", enc_mb_addr, enc_skip_out, enc_mb_type, enc_sub_mb_type, enc_refs);
      if (trace != 0 && enc_mv_valid)
        $fwrite(trace, "# mv part %0d x %0d y %0d\n", enc_mv_part, $signed(enc_mv_x), $signed(enc_mv_y));
      if (trace != 0 && mvd_valid)
        $fwrite(trace, "# mvd part %0d x %0d y %0d\n", mvd_part, $signed(mvd_x), $signed(mvd_y));
      if (trace != 0 && u_dut.select_mb_start)
        $fwrite(trace, "# mb %0d skip %0d type %0d\n", u_dut.select_mb_addr, u_dut.u_syntax.skip_q, u_dut.u_syntax.type_q);
      // where the state of each regular bin came from: the range stage, the write port, the history, the memory
      if (u_dut.issue_valid && u_dut.issue_op == 3'd0) begin
        if (u_dut.u_range.decision_q && u_dut.u_range.ctx_q == u_dut.issue_ctx)
          forward_count[0] <= forward_count[0] + 1;
        else if (u_dut.u_issue.write_match_q)
          forward_count[1] <= forward_count[1] + 1;
        else if (u_dut.u_issue.history_match_q != 0)
          forward_count[2] <= forward_count[2] + 1;
        else
          forward_count[3] <= forward_count[3] + 1;
      end
      if (u_dut.u_issue.flush)
        flush_count <= flush_count + 1;
      if (u_dut.issue_valid && u_dut.issue_op <= 3'd2) begin
        bin_total <= bin_total + 1;
        if (trace != 0) begin
          if (u_dut.issue_op == 3'd0)
            $fwrite(trace, "%0d %0d\n", u_dut.issue_ctx, u_dut.issue_bin);
          else
            $fwrite(trace, "%s %0d\n", u_dut.issue_op == 3'd1 ? "byp" : "trm", u_dut.issue_bin);
        end
      end
      if (enc_valid && enc_ready) begin
        if ({enc_last, enc_byte} !== expected[out_index]) begin
          if (errors < 12)
            $display("MISMATCH slice %0d byte %0d: got %03x expected %03x", slices_done, out_index,
                     {enc_last, enc_byte}, expected[out_index]);
          errors <= errors + 1;
          if (slice_errors == 0)
            slice_errors <= 1;
        end else
          bytes_matched <= bytes_matched + 1;
        out_index <= out_index + 1;
        if (enc_last || expected[out_index][8]) begin
          slices_done <= slices_done + 1;
          if (slice_errors == 0 && {enc_last, enc_byte} === expected[out_index])
            slices_matched <= slices_matched + 1;
          slice_errors <= 0;
        end
      end
    end
  end

  initial begin
    int counts;
    int limit;
    if (!$value$plusargs("case=%s", folder))
      $fatal(1, "no +case");
    if (!$value$plusargs("commit_delay=%d", commit_delay))
      commit_delay = 0;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("decisions=%d", decision_percent))
      decision_percent = 100;
    if (!$value$plusargs("limit=%d", limit))
      limit = 20000000;
    counts = $fopen({folder, "/counts.txt"}, "r");
    if (counts == 0)
      $fatal(1, "no counts.txt in %s", folder);
    if ($fscanf(counts, "%d %d %d %d %d", slice_total, word_total, decision_total, byte_total, record_total) != 5)
      $fatal(1, "bad counts.txt");
    $fclose(counts);
    $readmemh({folder, "/records.hex"}, words);
    $readmemh({folder, "/lengths.hex"}, lengths);
    $readmemh({folder, "/decisions.hex"}, decisions);
    $readmemh({folder, "/bytes.hex"}, expected);
    $readmemh({folder, "/init.hex"}, init_memory);
    trace = 0;
    if ($test$plusargs("trace"))
      trace = $fopen({folder, "/rtl.bins"}, "w");
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (out_index < byte_total && cycles < limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    if (out_index != byte_total || enc_valid) begin
      $display("MISMATCH: %0d of %0d bytes out after %0d cycles", out_index, byte_total, cycles);
      errors = errors + 1;
    end
    $display("RESULT %s case %s slices %0d/%0d matched, bytes %0d/%0d matched, bin_total %0d, cycles %0d from first pop, %0d of them in context initialisation",
             errors == 0 ? "PASS" : "FAIL", folder, slices_matched, slice_total, bytes_matched, byte_total,
             bin_total, cycles - first_cycle, init_cycles);
    $display("STATES from the range stage %0d, the write port %0d, the history %0d, the memory %0d; %0d flushes",
             forward_count[0], forward_count[1], forward_count[2], forward_count[3], flush_count);
    if ($test$plusargs("stalls"))
      $display("STALL skipped macroblock end: waiting for mb_rewrite %0d, for the next record %0d", drop_rewrite, drop_record);
    if ($test$plusargs("stalls"))
      for (int i = 0; i < 64; i++)
        if (idle_by_state[i] + fetch_by_state[i] + room_by_state[i] + query_by_state[i] != 0)
          $display("STALL state %0d idle %0d fetch %0d room %0d answer %0d", i, idle_by_state[i], fetch_by_state[i],
                   room_by_state[i], query_by_state[i]);
    $finish;
  end

endmodule
