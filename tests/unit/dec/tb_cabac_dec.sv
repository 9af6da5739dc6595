// Unit bench of cabac_dec: slice tokens in, bin trace and committed records out
module tb_cabac_dec;
  import cabac_dec_pkg::*;

  parameter int STALL = 0;
  string FOLDER;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4250ps clk = !clk;

  // slice stream
  logic        slice_valid;
  logic        slice_ready;
  logic [1:0]  slice_kind;
  logic [63:0] slice_word;
  logic [65:0] tokens [1 << 20];
  int          token_count;
  int          token_index;
  int          seed;

  // memories
  logic        init_req;
  logic        init_enable;
  logic        init_write;
  logic [8:0]  init_address;
  logic [63:0] init_write_data;
  logic [63:0] init_read_data;
  logic [63:0] init_memory [512];
  logic [63:0] init_stage;
  logic        ctx_write_enable;
  logic [8:0]  ctx_write_address;
  logic [15:0] ctx_write_data;
  logic        ctx_read_enable;
  logic [8:0]  ctx_read_address;
  logic [15:0] ctx_read_data;
  logic [15:0] ctx_memory [512];
  logic [15:0] ctx_stage;
  logic        nbr_enable;
  logic        nbr_write;
  logic [7:0]  nbr_address;
  logic [63:0] nbr_write_data;
  logic [63:0] nbr_read_data;
  logic [63:0] nbr_memory [256];
  logic [63:0] nbr_stage;

  always_ff @(posedge clk) begin
    if (init_enable && !init_write) begin
      init_stage <= init_memory[init_address];
    end
    init_read_data <= init_stage;
    if (ctx_write_enable) begin
      ctx_memory[ctx_write_address] <= ctx_write_data;
    end
    if (ctx_read_enable) begin
      ctx_stage <= ctx_memory[ctx_read_address];
      if (ctx_write_enable && (ctx_write_address == ctx_read_address)) begin
        $display("ERROR read and write of context word %0d in one cycle", ctx_read_address);
        ctx_stage <= 'x;
      end
    end
    ctx_read_data <= ctx_stage;
    if (nbr_enable && nbr_write) begin
      nbr_memory[nbr_address] <= nbr_write_data;
    end
    if (nbr_enable && !nbr_write) begin
      nbr_stage <= nbr_memory[nbr_address];
    end
    nbr_read_data <= nbr_stage;
  end

  // syntax buffer and vector reconstruction stand-ins
  logic        append_valid;
  logic        append_ready;
  logic [31:0] append_data;
  logic        patch_valid;
  logic [9:0]  patch_offset;
  logic [31:0] patch_data;
  logic        commit;
  logic        discard;
  logic        mvd_valid;
  logic [3:0]  mvd_part;
  logic [14:0] mvd_x;
  logic [12:0] mvd_y;
  logic        mv_valid;
  logic [3:0]  mv_part;
  logic [13:0] mv_x;
  logic [11:0] mv_y;
  logic        mv_pending;
  logic        slice_error;

  // +stall=N holds append_ready low in about one cycle of N, and stretches the vector reply
  int stall_every;

  always_ff @(posedge clk) begin
    append_ready <= (stall_every == 0) || (($urandom % stall_every) != 0);
  end

  // vectors come back after a fixed latency, in a pipeline (3 cycles, or 6 with +stall)
  logic        line_valid [6];
  logic [29:0] line_data  [6];
  int          latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= mvd_valid;
      line_data[0] <= {mvd_part, mvd_x[13:0], mvd_y[11:0]};
      for (int i = 1; i < 6; i++) begin
        line_valid[i] <= line_valid[i - 1];
        line_data[i] <= line_data[i - 1];
      end
    end
  end

  always_comb begin
    mv_valid = line_valid[latency - 1];
    {mv_part, mv_x, mv_y} = line_data[latency - 1];
    mv_pending = mvd_valid;
    for (int i = 0; i < 6; i++) begin
      if (line_valid[i] && (i < latency)) begin
        mv_pending = 1'b1;
      end
    end
  end


  cabac_dec dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .slice_valid       (slice_valid),
    .slice_ready       (slice_ready),
    .slice_kind        (slice_kind),
    .slice_word        (slice_word),
    .init_req          (init_req),
    .init_grant        (init_req),
    .init_enable       (init_enable),
    .init_write        (init_write),
    .init_address      (init_address),
    .init_write_data   (init_write_data),
    .init_read_data    (init_read_data),
    .ctx_write_enable  (ctx_write_enable),
    .ctx_write_address (ctx_write_address),
    .ctx_write_data    (ctx_write_data),
    .ctx_read_enable   (ctx_read_enable),
    .ctx_read_address  (ctx_read_address),
    .ctx_read_data     (ctx_read_data),
    .nbr_enable        (nbr_enable),
    .nbr_write         (nbr_write),
    .nbr_address       (nbr_address),
    .nbr_write_data    (nbr_write_data),
    .nbr_read_data     (nbr_read_data),
    .append_valid      (append_valid),
    .append_ready      (append_ready),
    .append_data       (append_data),
    .patch_valid       (patch_valid),
    .patch_offset      (patch_offset),
    .patch_data        (patch_data),
    .commit            (commit),
    .discard           (discard),
    .slice_start       (),
    .params            (),
    .mb_start          (),
    .mb_addr           (),
    .mb_skip           (),
    .mb_type_valid     (),
    .mb_type           (),
    .sub_mb_valid      (),
    .sub_mb_type       (),
    .ref_valid         (),
    .ref_index         (),
    .ref_value         (),
    .mvd_valid         (mvd_valid),
    .mvd_part          (mvd_part),
    .mvd_x             (mvd_x),
    .mvd_y             (mvd_y),
    .cbp_valid         (),
    .cbp               (),
    .qp_valid          (),
    .qp_delta          (),
    .coef_valid        (),
    .coef_abs          (),
    .mb_done           (),
    .mb_abort          (),
    .mv_valid          (mv_valid),
    .mv_part           (mv_part),
    .mv_x              (mv_x),
    .mv_y              (mv_y),
    .mv_pending        (mv_pending),
    .ready_for_mb      (1'b1),
    .slice_error       (slice_error)
  );

  // token driver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_index <= 0;
    end else if (slice_valid && slice_ready) begin
      token_index <= token_index + 1;
    end
  end

  always_comb begin
    slice_valid = (token_index < token_count);
    slice_kind = tokens[token_index][65:64];
    slice_word = tokens[token_index][63:0];
  end

  // open record and committed words
  logic [31:0] open_words [1024];
  int          open_count;
  int          records_file;
  int          bins_file;
  int          slice_number;
  longint      cycles;
  longint      bin_count;
  longint      errors;
  longint      stall_count [32];
  longint      resolve_count [32];
  element_t    element;
  longint      victim_wait;
  longint      fetch_count;
  longint      set_wait [8];
  longint      set_absent [8];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (patch_valid) begin
        open_words[patch_offset] = patch_data;
      end
      if (append_valid && append_ready && !patch_valid) begin
        open_words[open_count] = append_data;
        open_count = open_count + 1;
      end
      if (commit) begin
        for (int i = 0; i < open_count; i++) begin
          $fwrite(records_file, "%08x\n", open_words[i]);
        end
        open_count = 0;
      end
      if (discard) begin
        open_count = 0;
      end
    end
  end

  // bin trace
  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (dut.u_ctx_select.read_back && (dut.u_ctx_select.mb_end || dut.u_ctx_select.read_ahead
                                         || dut.u_ctx_select.write_word1 || dut.u_ctx_select.read_word1)) begin
        $display("ERROR neighbour read-back and another access in one cycle");
      end
      if (slice_valid && slice_ready && (slice_kind == 2'd0)) begin
        slice_number <= slice_number + 1;
      end
      if (slice_error) begin
        errors <= errors + 1;
      end
      if (dut.u_window.target_valid && (dut.u_window.free == 2'd0)) begin
        victim_wait <= victim_wait + 1;
      end
      if (dut.u_window.read_now) begin
        fetch_count <= fetch_count + 1;
      end
      if (dut.phase == 3'd2 && !dut.stepping) begin
        if (dut.waiting) begin
          stall_count[dut.syntax.elem] <= stall_count[dut.syntax.elem] + 1;
          if (!dut.miss_resident.valid) begin
            set_wait[dut.miss_slot.cat] <= set_wait[dut.miss_slot.cat] + 1;
            if (!(dut.u_window.loaded[0] && (dut.u_window.category[0] == dut.miss_slot.cat))
                && !(dut.u_window.loaded[1] && (dut.u_window.category[1] == dut.miss_slot.cat))) begin
              set_absent[dut.miss_slot.cat] <= set_absent[dut.miss_slot.cat] + 1;
            end
          end
        end else if (dut.resolve) begin
          stall_count[29] <= stall_count[29] + 1;
          resolve_count[dut.syntax.elem] <= resolve_count[dut.syntax.elem] + 1;
        end else begin
          stall_count[30] <= stall_count[30] + 1;
        end
      end else if (dut.phase != 3'd2) begin
        stall_count[31] <= stall_count[31] + 1;
      end
      if (dut.stepping && !dut.overrun) begin
        bin_count <= bin_count + 1;
        case (dut.cur_mode)
          MODE_BYPASS: $fwrite(bins_file, "%0d byp %0d %03x %03x\n", slice_number - 1, dut.bin,
                               dut.u_engine.range, dut.u_engine.offset);
          MODE_TERMINATE: $fwrite(bins_file, "%0d trm %0d %03x %03x\n", slice_number - 1, dut.bin,
                                  dut.u_engine.range, dut.u_engine.offset);
          default: $fwrite(bins_file, "%0d %0d %0d %03x %03x\n", slice_number - 1,
                           dut.trace_ctx, dut.bin,
                           dut.u_engine.range, dut.u_engine.offset);
        endcase
      end
    end
  end

  initial begin
    if (!$value$plusargs("FOLDER=%s", FOLDER)) begin
      FOLDER = ".";
    end
    $readmemh({FOLDER, "/init.hex"}, init_memory);
    $readmemh({FOLDER, "/tokens.hex"}, tokens);
    if (!$value$plusargs("stall=%d", stall_every)) begin
      stall_every = 0;
    end
    latency = (stall_every == 0) ? 3 : 6;
    if (!$value$plusargs("tokens=%d", token_count)) begin
      token_count = 0;
    end
    records_file = $fopen({FOLDER, "/rtl.records"}, "w");
    bins_file = $fopen({FOLDER, "/rtl.bins"}, "w");
    open_count = 0;
    slice_number = 0;
    cycles = 0;
    bin_count = 0;
    errors = 0;
    victim_wait = 0;
    fetch_count = 0;
    for (int c = 0; c < 8; c++) begin
      set_wait[c] = 0;
      set_absent[c] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      stall_count[e] = 0;
      resolve_count[e] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    wait (token_index == token_count);
    repeat (50) @(posedge clk);
    while (dut.phase != 0 || !dut.out_empty) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("RESULT cycles %0d bins %0d slice_errors %0d", cycles, bin_count, errors);
    $display("WINDOW fetches %0d victim_waits %0d", fetch_count, victim_wait);
    for (int c = 0; c < 6; c++) begin
      $display("WAIT set %0d cycles %0d absent %0d", c, set_wait[c], set_absent[c]);
    end
    for (int e = 0; e < 32; e++) begin
      if (stall_count[e] != 0) begin
        element = element_t'(e);
        $display("STALL %0s cycles %0d", (e == 31) ? "outside-run" : ((e == 30) ? "other" : ((e == 29) ? "resolve"
                 : element.name())), stall_count[e]);
      end
    end
    for (int e = 0; e < 29; e++) begin
      if (resolve_count[e] != 0) begin
        element = element_t'(e);
        $display("RESOLVE %0s cycles %0d", element.name(), resolve_count[e]);
      end
    end
    $fclose(records_file);
    $fclose(bins_file);
    $finish;
  end

  initial begin
    #2s;
    $display("TIMEOUT token %0d of %0d phase %0d", token_index, token_count, dut.phase);
    $fclose(records_file);
    $fclose(bins_file);
    $finish;
  end

endmodule
