// CABAC decoder of progressive P slices, original view.
// A slice starts with its parameters: the contexts are initialised through ctx_select while the first bytes fill
// the bit window, then one bin is decoded per cycle. Two syntax steps, one for each value of the bin, prepare the
// next state and the record entries, and the candidate contexts of the bin after it are formed from both steps and
// registered one bin ahead. Each cycle reads the states of the registered candidates, in the flop file for the
// header contexts or in the residual window for the significance, last and level contexts, into registers, and
// the engine picks among them with the bin before. Records go to the syntax buffer and events to the vector
// reconstruction through one ordered queue. A damaged slice drops its open macroblock, closes the slice record and
// discards the rest of its bytes.
module cabac_dec
  import trx_pkg::*;
  import ctx_select_pkg::*;
  import cabac_dec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // slice stream from the parser
  input  logic        slice_valid,
  output logic        slice_ready,
  input  logic [1:0]  slice_kind,
  input  logic [63:0] slice_word,

  // initialisation memory through the init arbiter
  output logic        init_req,
  input  logic        init_grant,
  output logic        init_enable,
  output logic        init_write,
  output logic [8:0]  init_address,
  output logic [63:0] init_write_data,
  input  logic [63:0] init_read_data,

  // context memory
  output logic        ctx_write_enable,
  output logic [8:0]  ctx_write_address,
  output logic [15:0] ctx_write_data,
  output logic        ctx_read_enable,
  output logic [8:0]  ctx_read_address,
  input  logic [15:0] ctx_read_data,

  // neighbour memory
  output logic        nbr_enable,
  output logic        nbr_write,
  output logic [7:0]  nbr_address,
  output logic [63:0] nbr_write_data,
  input  logic [63:0] nbr_read_data,

  // syntax buffer
  output logic        append_valid,
  input  logic        append_ready,
  output logic [31:0] append_data,
  output logic        patch_valid,
  output logic [9:0]  patch_offset,
  output logic [31:0] patch_data,
  output logic        commit,
  output logic        discard,

  // events towards the vector reconstruction
  output logic        slice_start,
  output logic [63:0] params,
  output logic        mb_start,
  output logic [12:0] mb_addr,
  output logic        mb_skip,
  output logic        mb_type_valid,
  output logic [4:0]  mb_type,
  output logic        sub_mb_valid,
  output logic [7:0]  sub_mb_type,
  output logic        ref_valid,
  output logic [1:0]  ref_index,
  output logic [4:0]  ref_value,
  output logic        mvd_valid,
  output logic [3:0]  mvd_part,
  output logic [14:0] mvd_x,
  output logic [12:0] mvd_y,
  output logic        cbp_valid,
  output logic [5:0]  cbp,
  output logic        qp_valid,
  output logic [6:0]  qp_delta,
  output logic        coef_valid,
  output logic [15:0] coef_abs,
  output logic        mb_done,
  output logic        mb_abort,

  // vectors from the vector reconstruction
  input  logic        mv_valid,
  input  logic [3:0]  mv_part,
  input  logic [13:0] mv_x,
  input  logic [11:0] mv_y,
  input  logic        mv_pending,
  input  logic        ready_for_mb,

  // status
  output logic        slice_error,

  // three times the bins of the slice, for the output's cabac_zero_words
  output logic [25:0] bins_times_three,
  output logic        bins_final
);

  function automatic logic [SET_WORDS-1:0] word_select(input logic [4:0] word);
    logic [SET_WORDS-1:0] select;
    for (int w = 0; w < SET_WORDS; w++) begin
      select[w] = word == 5'(w);
    end
    return select;
  endfunction

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_INIT,
    PHASE_RUN,
    PHASE_PCM,
    PHASE_DAMAGE,
    PHASE_DRAIN
  } phase_t;

  phase_t      phase;
  logic        damage_open;
  logic [63:0] slice_params;
  logic        data_end;
  syntax_t     syntax;

  // bin in flight
  logic       cur_valid;
  logic       waiting;
  logic [1:0] cur_mode;
  logic [6:0] pick_state [2];
  logic [31:0] pick_row [2];
  logic       pick_bin;
  logic       pick_written;
  logic       pick_bin_copy;
  logic       pick_written_copy;
  logic       query_valid;
  logic [6:0] written_state;
  logic [31:0] written_row;
  logic       cur_bank;
  slot_t      cur_slot;
  slot_t      miss_slot;
  resident_t  miss_resident;
  logic       cur_resident;
  logic [4:0] cur_group;
  logic [1:0] cur_member;

  // slice stream
  logic take_params;
  logic take_end;
  logic byte_valid;
  logic byte_ready;
  logic out_space;
  logic out_empty;

  assign take_params = (phase == PHASE_IDLE) && slice_valid && (slice_kind == SLICE_PARAMS) && out_space;
  assign byte_valid = slice_valid && (slice_kind == SLICE_BYTE) && (phase != PHASE_IDLE) && (phase != PHASE_DRAIN)
                      && !data_end;
  assign take_end = slice_valid && (slice_kind == SLICE_END) && (phase != PHASE_IDLE);

  always_comb begin
    slice_ready = 1'b0;
    if (slice_valid) begin
      case (slice_kind)
        SLICE_PARAMS: slice_ready = take_params;
        SLICE_BYTE: slice_ready = (phase == PHASE_IDLE) || (phase == PHASE_DRAIN) || data_end || byte_ready;
        default: slice_ready = 1'b1;
      endcase
    end
  end

  // arithmetic engine
  logic       engine_clear;
  logic       engine_start;
  logic       stepping;
  logic       bits_ready;
  logic       start_ready;
  logic       bin;
  logic       bin_copy;
  logic [6:0] next_state;
  logic [31:0] next_row;
  logic       overrun;
  logic       align;
  logic       pcm_pop;
  logic       pcm_ready;
  logic [7:0] pcm_byte;

  assign engine_clear = take_params;

  // The step registers the states of both candidates and its bin, and the state of the bin in flight is picked
  // after the registers, in the engine, so that neither the bin nor the written state reaches the reads of the
  // candidates. The engine gives the bin twice, from two copies of the pick registers, and the copy serves the
  // registers of the candidates and the picks, which halves the fanout of each. The copies reset to other
  // values so that synthesis keeps them apart, and both are written before a bin uses them.
  logic [6:0]  engine_states [3];
  logic [31:0] engine_rows [3];

  assign engine_states[0] = pick_state[0];
  assign engine_states[1] = pick_state[1];
  assign engine_states[2] = written_state;
  assign engine_rows[0] = pick_row[0];
  assign engine_rows[1] = pick_row[1];
  assign engine_rows[2] = written_row;

  cabac_dec_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (engine_clear),
    .byte_valid  (byte_valid),
    .byte_ready  (byte_ready),
    .byte_data   (slice_word[7:0]),
    .byte_end    (data_end),
    .byte_end_next (take_end || (data_end && !take_params)),
    .start       (engine_start),
    .step        (stepping),
    .mode        (cur_mode),
    .states      (engine_states),
    .rows        (engine_rows),
    .pick_one    (pick_bin),
    .pick_written (pick_written),
    .pick_one_copy (pick_bin_copy),
    .pick_written_copy (pick_written_copy),
    .bits_ready  (bits_ready),
    .start_ready (start_ready),
    .bin         (bin),
    .bin_copy    (bin_copy),
    .next_state  (next_state),
    .next_row    (next_row),
    .overrun     (overrun),
    .align       (align),
    .pcm_pop     (pcm_pop),
    .pcm_ready   (pcm_ready),
    .pcm_byte    (pcm_byte)
  );

  // syntax steps for both bin values
  syntax_t     step_next [2];
  logic        step_push_0 [2];
  output_t     step_entry_0 [2];
  logic        step_push_1 [2];
  output_t     step_entry_1 [2];
  logic        step_damage [2];
  logic        step_end [2];
  logic [7:0]  step_write_value [2];

  for (genvar b = 0; b < 2; b++) begin : g_step
    cabac_dec_step u_step (
      .syntax             (syntax),
      .bin                (b[0]),
      .num_ref_minus1     (slice_params[PARAM_NUM_REF_LSB +: 5]),
      .transform_8x8_mode (slice_params[PARAM_T8X8_BIT]),
      .pic_size           (slice_params[PARAM_SIZE_LSB +: 13]),
      .next               (step_next[b]),
      .push_0             (step_push_0[b]),
      .entry_0            (step_entry_0[b]),
      .push_1             (step_push_1[b]),
      .entry_1            (step_entry_1[b]),
      .damage             (step_damage[b]),
      .slice_end          (step_end[b]),
      .write_value        (step_write_value[b])
    );
  end

  // context of the next bin for both bin values, and of the present state when that is not known
  logic       resolve;
  logic [2:0] query_inc_0;
  logic [3:0] cand_query_kind [2];
  logic [3:0] cand_query_index [2];
  logic [2:0] cand_query_cat [2];
  target_t    cand_target [2];
  logic [SET_WORDS-1:0] cand_word [2];
  logic [3:0] now_query_kind;
  logic [3:0] now_query_index;
  logic [2:0] now_query_cat;
  logic       now_valid;
  logic [1:0] now_mode;
  logic [8:0] now_ctx;
  resident_t  now_fixed;
  logic       now_in_set;
  slot_t      now_slot;

  // The candidates are registered one bin ahead: a step loads those of the successor state that its bin picks,
  // and any other cycle loads those of the present state. No step follows a change of the state made outside a
  // step at once, so the registers always match the state when a bin steps.
  logic [3:0] ahead_query_kind [2][2];
  logic [3:0] ahead_query_index [2][2];
  logic [2:0] ahead_query_cat [2][2];
  target_t    ahead_target [2][2];
  logic [3:0] here_query_kind [2];
  logic [3:0] here_query_index [2];
  logic [2:0] here_query_cat [2];
  target_t    here_target [2];

  for (genvar b = 0; b < 2; b++) begin : g_ahead
    cabac_dec_candidate u_candidate (
      .syntax             (step_next[b]),
      .transform_8x8_mode (slice_params[PARAM_T8X8_BIT]),
      .multiple_refs      (slice_params[PARAM_NUM_REF_LSB +: 5] != 5'd0),
      .query_kind         (ahead_query_kind[b]),
      .query_index        (ahead_query_index[b]),
      .query_cat          (ahead_query_cat[b]),
      .target             (ahead_target[b])
    );
  end

  cabac_dec_candidate u_candidate (
    .syntax             (syntax),
    .transform_8x8_mode (slice_params[PARAM_T8X8_BIT]),
    .multiple_refs      (slice_params[PARAM_NUM_REF_LSB +: 5] != 5'd0),
    .query_kind         (here_query_kind),
    .query_index        (here_query_index),
    .query_cat          (here_query_cat),
    .target             (here_target)
  );

  // The neighbour write of the state is registered in the same way, so that the increments do not wait for it.
  logic       ahead_write_valid [2];
  logic [3:0] ahead_write_kind [2];
  logic [3:0] ahead_write_index [2];
  logic [2:0] ahead_write_cat [2];
  logic       here_write_valid;
  logic [3:0] here_write_kind;
  logic [3:0] here_write_index;
  logic [2:0] here_write_cat;
  logic       cand_write_valid;
  logic [3:0] cand_write_kind;
  logic [3:0] cand_write_index;
  logic [2:0] cand_write_cat;

  for (genvar b = 0; b < 2; b++) begin : g_ahead_write
    cabac_dec_write u_write (
      .syntax      (step_next[b]),
      .write_valid (ahead_write_valid[b]),
      .write_kind  (ahead_write_kind[b]),
      .write_index (ahead_write_index[b]),
      .write_cat   (ahead_write_cat[b])
    );
  end

  cabac_dec_write u_write (
    .syntax      (syntax),
    .write_valid (here_write_valid),
    .write_kind  (here_write_kind),
    .write_index (here_write_index),
    .write_cat   (here_write_cat)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_write_valid <= 1'b0;
      cand_write_kind <= WRITE_SKIP;
      cand_write_index <= 4'd0;
      cand_write_cat <= 3'd0;
    end else if (stepping) begin
      cand_write_valid <= bin_copy ? ahead_write_valid[1] : ahead_write_valid[0];
      cand_write_kind <= bin_copy ? ahead_write_kind[1] : ahead_write_kind[0];
      cand_write_index <= bin_copy ? ahead_write_index[1] : ahead_write_index[0];
      cand_write_cat <= bin_copy ? ahead_write_cat[1] : ahead_write_cat[0];
    end else begin
      cand_write_valid <= here_write_valid;
      cand_write_kind <= here_write_kind;
      cand_write_index <= here_write_index;
      cand_write_cat <= here_write_cat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        cand_query_kind[c] <= QUERY_NONE;
        cand_query_index[c] <= 4'd0;
        cand_query_cat[c] <= 3'd0;
        cand_target[c] <= '0;
        cand_word[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (stepping) begin
          cand_query_kind[c] <= bin_copy ? ahead_query_kind[1][c] : ahead_query_kind[0][c];
          cand_query_index[c] <= bin_copy ? ahead_query_index[1][c] : ahead_query_index[0][c];
          cand_query_cat[c] <= bin_copy ? ahead_query_cat[1][c] : ahead_query_cat[0][c];
          cand_target[c] <= bin_copy ? ahead_target[1][c] : ahead_target[0][c];
          cand_word[c] <= bin_copy ? word_select(ahead_target[1][c].slot.word)
                          : word_select(ahead_target[0][c].slot.word);
        end else begin
          cand_query_kind[c] <= here_query_kind[c];
          cand_query_index[c] <= here_query_index[c];
          cand_query_cat[c] <= here_query_cat[c];
          cand_target[c] <= here_target[c];
          cand_word[c] <= word_select(here_target[c].slot.word);
        end
      end
    end
  end

  cabac_dec_context u_context (
    .syntax      (syntax),
    .query_kind  (now_query_kind),
    .query_index (now_query_index),
    .query_cat   (now_query_cat),
    .bin_valid   (now_valid),
    .bin_mode    (now_mode),
    .bin_ctx     (now_ctx),
    .bin_fixed   (now_fixed),
    .bin_in_set  (now_in_set),
    .bin_slot    (now_slot)
  );

  // neighbour context increments
  logic       mb_ready;
  logic [3:0] query_kind_0;
  logic [3:0] query_index_0;
  logic [2:0] query_cat_0;
  logic [2:0] query_inc_1;
  logic       select_start;
  logic       init_write_valid;
  logic [8:0] init_write_index;
  logic [6:0] init_write_state;
  logic       init_done;

  // Element writes are not qualified by the step: a write repeats with a meaningless value while its bin
  // waits and is then made again with the decoded bin, so that no stall signal reaches the increments.
  logic       write_valid;
  logic [7:0] write_value;

  assign write_valid = (phase == PHASE_RUN) && cand_write_valid;

  // A vector difference is written with the magnitude that bin 0 gives, which keeps the late bin away from
  // the adders of the increments. The value only differs when bin 1 continues the element, and its sign
  // bin writes it again.
  assign write_value = ((cand_write_kind == WRITE_MVD_X) || (cand_write_kind == WRITE_MVD_Y) || !bin)
                       ? step_write_value[0] : step_write_value[1];

  assign select_start = take_params;
  // A state whose context needs a neighbour increment resolves in two cycles: its query is registered first,
  // so that no path runs from the state through the query into the candidates of the next bin.
  logic       resolve_step;
  logic [3:0] resolve_kind;
  logic [3:0] resolve_index;
  logic [2:0] resolve_cat;
  logic       resolve_now;

  assign resolve = (phase == PHASE_RUN) && !cur_valid && !waiting;
  assign resolve_now = resolve && (resolve_step || (now_query_kind == QUERY_NONE));
  // Port 0 serves the candidates while a bin is in flight and the resolve step otherwise, so that the select
  // is a register. A stalled context does not use the port. The select is a copy of cur_valid, whose wide fanout
  // it keeps off the increments, and its reset value differs so that synthesis does not merge the two. Their
  // values first matter after the slice start, which writes both.
  assign query_kind_0 = query_valid ? cand_query_kind[0] : (resolve_step ? resolve_kind : QUERY_NONE);
  assign query_index_0 = query_valid ? cand_query_index[0] : resolve_index;
  assign query_cat_0 = query_valid ? cand_query_cat[0] : resolve_cat;

  ctx_select u_ctx_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_start      (select_start),
    .slice_params     (slice_word),
    .init_req         (init_req),
    .init_grant       (init_grant),
    .init_enable      (init_enable),
    .init_write       (init_write),
    .init_address     (init_address),
    .init_write_data  (init_write_data),
    .init_read_data   (init_read_data),
    .init_write_valid (init_write_valid),
    .init_write_index (init_write_index),
    .init_write_state (init_write_state),
    .init_done        (init_done),
    .nbr_enable       (nbr_enable),
    .nbr_write        (nbr_write),
    .nbr_address      (nbr_address),
    .nbr_write_data   (nbr_write_data),
    .nbr_read_data    (nbr_read_data),
    .mb_start         (stepping && syntax.elem_hot[ELEM_SKIP]),
    .mb_addr          (syntax.mb_addr),
    .mb_ready         (mb_ready),
    .mb_end           (stepping && syntax.elem_hot[ELEM_EOS]),
    .write_valid      (write_valid),
    .write_kind       (cand_write_kind),
    .write_index      (cand_write_index),
    .write_cat        (cand_write_cat),
    .write_value      (write_value),
    .write_bin        (bin),
    .query_kind_0     (query_kind_0),
    .query_index_0    (query_index_0),
    .query_cat_0      (query_cat_0),
    .query_inc_0      (query_inc_0),
    .query_kind_1     (cand_query_kind[1]),
    .query_index_1    (cand_query_index[1]),
    .query_cat_1      (cand_query_cat[1]),
    .query_inc_1      (query_inc_1)
  );

  // residual window, filled in the syntax order
  logic       want_valid [2];
  logic [2:0] want_cat [2];
  logic       keep_valid [2];
  logic [2:0] keep_cat [2];
  slot_t      lookup_slot [3];
  logic [SET_WORDS-1:0] lookup_word [3];
  logic       lookup_hit [3];
  logic [6:0] lookup_state [3];
  logic       lookup_bank [3];
  logic [6:0] window_state [3];
  logic [31:0] window_row [2];
  logic       win_pending;
  logic       win_pending_bank;
  slot_t      win_pending_slot;

  // As in the flop file, the window takes the state of a bin a cycle after the bin, and the lookups of that
  // cycle take it from the register. The banks hold distinct categories, so the place alone names the context.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pending <= 1'b0;
      win_pending_bank <= 1'b0;
      win_pending_slot <= '0;
    end else begin
      win_pending <= stepping && (cur_mode == MODE_CONTEXT) && !cur_resident;
      if (stepping) begin
        win_pending_bank <= cur_bank;
        win_pending_slot <= cur_slot;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      window_state[p] = lookup_state[p];
      if (win_pending && (lookup_slot[p] == win_pending_slot)) begin
        window_state[p] = written_state;
      end
    end
    for (int p = 0; p < 2; p++) begin
      window_row[p] = lps_row(lookup_state[p][5:0]);
      if (win_pending && (lookup_slot[p] == win_pending_slot)) begin
        window_row[p] = written_row;
      end
    end
  end

  cabac_dec_hint u_hint (
    .clk                (clk),
    .rst_n              (rst_n),
    .syntax             (syntax),
    .transform_8x8_mode (slice_params[PARAM_T8X8_BIT]),
    .want_valid         (want_valid),
    .want_cat           (want_cat),
    .keep_valid         (keep_valid),
    .keep_cat           (keep_cat)
  );

  assign lookup_slot[0] = cand_target[0].slot;
  assign lookup_slot[1] = cand_target[1].slot;
  assign lookup_slot[2] = miss_slot;
  assign lookup_word[0] = cand_word[0];
  assign lookup_word[1] = cand_word[1];
  assign lookup_word[2] = word_select(miss_slot.word);

  cabac_dec_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_start        (take_params),
    .init_write_valid  (init_write_valid),
    .init_write_index  (init_write_index),
    .init_write_state  (init_write_state),
    .init_done         (init_done),
    .init_t8x8         (slice_word[PARAM_T8X8_BIT]),
    .want_valid        (want_valid),
    .want_cat          (want_cat),
    .keep_valid        (keep_valid),
    .keep_cat          (keep_cat),
    .busy_valid        (cur_valid && (cur_mode == MODE_CONTEXT) && !cur_resident && (cur_slot.cat != 3'd3)),
    .busy_bank         (cur_bank),
    .update_valid      (win_pending),
    .update_bank       (win_pending_bank),
    .update_slot       (win_pending_slot),
    .update_state      (written_state),
    .lookup_slot       (lookup_slot),
    .lookup_word       (lookup_word),
    .lookup_hit        (lookup_hit),
    .lookup_state      (lookup_state),
    .lookup_bank       (lookup_bank),
    .ctx_write_enable  (ctx_write_enable),
    .ctx_write_address (ctx_write_address),
    .ctx_write_data    (ctx_write_data),
    .ctx_read_enable   (ctx_read_enable),
    .ctx_read_address  (ctx_read_address),
    .ctx_read_data     (ctx_read_data)
  );

  // Flop file of the header contexts: for a group that takes a neighbour increment, the increment selects the
  // member after the file read, so that the neighbour logic runs beside the read instead of ahead of it.
  logic [6:0]        resident_file [GROUPS][4];
  logic [GROUPS-1:0] resident_ready;
  resident_t         init_resident;
  logic [1:0]        cand_member [2];
  logic              cand_res_hit [2];
  logic [6:0]        cand_res_state [2];
  logic [31:0]       cand_res_row [2];
  logic [6:0]        miss_res_state;
  logic              miss_res_hit;
  logic              res_update;
  logic              res_pending;
  logic [4:0]        res_pending_group;
  logic [1:0]        res_pending_member;

  assign cand_member[0] = cand_target[0].by_inc ? query_inc_0[1:0] : cand_target[0].member;
  assign cand_member[1] = cand_target[1].by_inc ? query_inc_1[1:0] : cand_target[1].member;
  assign res_update = stepping && (cur_mode == MODE_CONTEXT) && cur_resident;
  assign init_resident = resident_of(init_write_index);

  // The candidates read with one-hot group selects, which keeps the decode and its fanout out of the read.
  // A stalled context has a read of its own.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [6:0] members [4];
      for (int m = 0; m < 4; m++) begin
        members[m] = 7'd0;
        for (int g = 0; g < GROUPS; g++) begin
          members[m] = members[m] | (resident_file[g][m] & {7{cand_target[b].group_hot[g]}});
        end
      end
      // The table rows are looked up for all four members, which keeps the increment off the lookup.
      cand_res_state[b] = members[cand_member[b]];
      cand_res_row[b] = 32'd0;
      for (int m = 0; m < 4; m++) begin
        if (cand_member[b] == 2'(m)) begin
          cand_res_row[b] = lps_row(members[m][5:0]);
        end
      end
      if (res_pending && cand_target[b].group_hot[res_pending_group] && (cand_member[b] == res_pending_member)) begin
        cand_res_state[b] = written_state;
        cand_res_row[b] = written_row;
      end
      cand_res_hit[b] = (cand_target[b].group_hot & resident_ready) != '0;
    end
    miss_res_state = resident_file[miss_resident.group][miss_resident.member];
    miss_res_hit = resident_ready[miss_resident.group];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resident_ready <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int m = 0; m < 4; m++) begin
          resident_file[g][m] <= 7'd0;
        end
      end
    end else begin
      if (take_params) begin
        resident_ready <= '0;
      end else if (init_write_valid && init_resident.valid) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int m = 0; m < 4; m++) begin
            if ((init_resident.group == 5'(g)) && (init_resident.member == 2'(m))) begin
              resident_file[g][m] <= init_write_state;
            end
          end
          if ((init_resident.group == 5'(g)) && (init_write_index == GROUP_LAST[g])) begin
            resident_ready[g] <= 1'b1;
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        for (int m = 0; m < 4; m++) begin
          if (res_pending && (res_pending_group == 5'(g)) && (res_pending_member == 2'(m))) begin
            resident_file[g][m] <= written_state;
          end
        end
      end
    end
  end

  // The file takes the state of a bin a cycle after the bin, from the register that holds it for the pick,
  // so that the late state does not fan out to the whole file. The reads of that cycle take the state from
  // the register as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_pending <= 1'b0;
      res_pending_group <= 5'd0;
      res_pending_member <= 2'd0;
    end else begin
      res_pending <= res_update;
      if (res_update) begin
        res_pending_group <= cur_group;
        res_pending_member <= cur_member;
      end
    end
  end

  // A stalled context is read into registers, its table row is looked up in the next cycle, and it is taken
  // in the cycle after, which keeps its lookup off the bin registers. Its read is ready only after the cycle
  // that names it.
  logic [1:0]  miss_ready;
  logic [6:0]  miss_state;
  logic [31:0] miss_row;
  logic        miss_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_ready <= 2'd0;
      miss_state <= 7'd0;
      miss_row <= 32'd0;
      miss_bank <= 1'b0;
    end else begin
      miss_ready[0] <= !stepping && !resolve && (miss_resident.valid ? miss_res_hit : lookup_hit[2]);
      miss_ready[1] <= !stepping && !resolve && miss_ready[0];
      miss_state <= miss_resident.valid ? miss_res_state : window_state[2];
      miss_row <= lps_row(miss_state[5:0]);
      miss_bank <= lookup_bank[2];
    end
  end

  // context of the bin in use, for the bin trace of the unit bench
  logic [8:0] trace_ctx;

  assign trace_ctx = cur_resident ? FIXED_CONTEXT[cur_group][cur_member]
                     : context_of(SET_BASE[cur_slot.cat] + {3'd0, cur_slot.word}, cur_slot.half);

  // record and event queue
  logic    push_0;
  output_t entry_0;
  logic    push_1;
  output_t entry_1;

  cabac_dec_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_0        (push_0),
    .entry_0       (entry_0),
    .push_1        (push_1),
    .entry_1       (entry_1),
    .space         (out_space),
    .empty         (out_empty),
    .slice_params  (slice_params),
    .append_valid  (append_valid),
    .append_ready  (append_ready),
    .append_data   (append_data),
    .patch_valid   (patch_valid),
    .patch_offset  (patch_offset),
    .patch_data    (patch_data),
    .commit        (commit),
    .discard       (discard),
    .slice_start   (slice_start),
    .params        (params),
    .mb_start      (mb_start),
    .mb_addr       (mb_addr),
    .mb_skip       (mb_skip),
    .mb_type_valid (mb_type_valid),
    .mb_type       (mb_type),
    .sub_mb_valid  (sub_mb_valid),
    .sub_mb_type   (sub_mb_type),
    .ref_valid     (ref_valid),
    .ref_index     (ref_index),
    .ref_value     (ref_value),
    .mvd_valid     (mvd_valid),
    .mvd_part      (mvd_part),
    .mvd_x         (mvd_x),
    .mvd_y         (mvd_y),
    .cbp_valid     (cbp_valid),
    .cbp           (cbp),
    .qp_valid      (qp_valid),
    .qp_delta      (qp_delta),
    .coef_valid    (coef_valid),
    .coef_abs      (coef_abs),
    .mb_done       (mb_done),
    .mb_abort      (mb_abort),
    .mv_valid      (mv_valid),
    .mv_part       (mv_part),
    .mv_x          (mv_x),
    .mv_y          (mv_y),
    .mv_pending    (mv_pending),
    .ready_for_mb  (ready_for_mb)
  );

  // I_PCM samples
  logic [8:0]  pcm_count;
  logic [23:0] pcm_word;
  logic        pcm_aligned;
  logic        pcm_restart;
  logic [31:0] pcm_head;

  assign pcm_restart = (phase == PHASE_PCM) && (pcm_count == 9'd384);
  assign align = (phase == PHASE_PCM) && !pcm_aligned;
  assign pcm_pop = (phase == PHASE_PCM) && pcm_aligned && !pcm_restart && pcm_ready && out_space;
  assign pcm_head = {REC_MB_HEAD, 1'b0, syntax.mb_type, syntax.t8x8, syntax.cbp, syntax.chroma_mode, syntax.mb_addr};

  // engine start at the slice start and after I_PCM
  logic first_start;
  logic pcm_start;

  assign first_start = (phase == PHASE_INIT) && start_ready && out_space;
  assign pcm_start = pcm_restart && start_ready && out_space;
  assign engine_start = first_start || pcm_start;

  // bin stepping
  logic       damage_now;
  target_t    step_target;
  logic       step_hit_sel;
  logic [1:0] step_member_sel;
  logic       step_bank_sel;
  logic       same_0;
  logic       same_1;
  logic       same_sel;

  assign stepping = (phase == PHASE_RUN) && cur_valid && bits_ready && out_space;

  // A bin steps whether or not the neighbour data are in place. A candidate that needs an increment before they
  // are is dropped, and the next bin then resolves its context once mb_ready is high, so that mb_ready stays off
  // the step enable with its wide fanout.
  logic step_usable;

  assign step_usable = step_target.known
                       && !((step_target.mode == MODE_CONTEXT) && step_target.fixed && step_target.by_inc && !mb_ready);

  // A candidate that names the context in use takes the state that the present bin writes back.
  logic written_0;
  logic written_1;

  assign same_0 = !cand_target[0].fixed && (cand_target[0].slot == cur_slot) && !cur_resident
                  && (cand_target[0].mode == MODE_CONTEXT) && (cur_mode == MODE_CONTEXT);
  assign same_1 = !cand_target[1].fixed && (cand_target[1].slot == cur_slot) && !cur_resident
                  && (cand_target[1].mode == MODE_CONTEXT) && (cur_mode == MODE_CONTEXT);
  assign written_0 = same_0 || (cand_target[0].fixed && cur_resident && (cur_mode == MODE_CONTEXT)
                                && (cand_target[0].group == cur_group) && (cand_member[0] == cur_member));
  assign written_1 = same_1 || (cand_target[1].fixed && cur_resident && (cur_mode == MODE_CONTEXT)
                                && (cand_target[1].group == cur_group) && (cand_member[1] == cur_member));
  assign same_sel = bin ? same_1 : same_0;
  assign step_target = bin ? cand_target[1] : cand_target[0];
  assign step_hit_sel = bin ? (cand_target[1].fixed ? cand_res_hit[1] : lookup_hit[1])
                        : (cand_target[0].fixed ? cand_res_hit[0] : lookup_hit[0]);
  assign step_bank_sel = bin ? lookup_bank[1] : lookup_bank[0];
  assign step_member_sel = bin ? cand_member[1] : cand_member[0];

  // The states of both candidates are registered. A candidate that misses leaves cur_valid low, so the state
  // it loads is never used.
  logic [6:0] state_pick [2];
  logic [31:0] row_pick [2];

  assign state_pick[0] = cand_target[0].fixed ? cand_res_state[0] : window_state[0];
  assign state_pick[1] = cand_target[1].fixed ? cand_res_state[1] : window_state[1];
  assign row_pick[0] = cand_target[0].fixed ? cand_res_row[0] : window_row[0];
  assign row_pick[1] = cand_target[1].fixed ? cand_res_row[1] : window_row[1];

  // The successor state is picked with gates rather than a multiplexer, which keeps synthesis from sharing
  // arithmetic of the two syntax steps behind the late bin.
  syntax_t step_pick;

  assign step_pick = (step_next[0] & {$bits(syntax_t){!bin}}) | (step_next[1] & {$bits(syntax_t){bin}});
  assign damage_now = (stepping && (overrun || (bin ? step_damage[1] : step_damage[0])))
                      || ((phase == PHASE_PCM) && overrun && (align || pcm_pop || pcm_start))
                      || (first_start && overrun);

  // Queue entries: a step's single entry always comes first, so that the queue can store both entries of the
  // cycle at fixed places ahead of the bin and only its pointers wait for the bin and the damage checks.
  logic    step_push [2][2];
  output_t step_entry [2][2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      step_push[b][0] = step_push_0[b] || step_push_1[b];
      step_entry[b][0] = step_push_0[b] ? step_entry_0[b] : step_entry_1[b];
      step_push[b][1] = step_push_0[b] && step_push_1[b];
      step_entry[b][1] = step_entry_1[b];
    end
  end

  always_comb begin
    push_0 = 1'b0;
    entry_0 = bin ? step_entry[1][0] : step_entry[0][0];
    push_1 = 1'b0;
    entry_1 = bin ? step_entry[1][1] : step_entry[0][1];
    if (take_params) begin
      push_0 = 1'b1;
      entry_0 = '0;
      entry_0.word_op = WORD_APPEND;
      entry_0.word = {REC_SLICE_LO, slice_word[27:0]};
      entry_0.commit = 1'b1;
      entry_0.event_kind = EVENT_SLICE;
      push_1 = 1'b1;
      entry_1 = '0;
      entry_1.word_op = WORD_APPEND;
      entry_1.word = {REC_SLICE_HI, slice_word[55:28]};
      entry_1.commit = 1'b1;
    end else if (first_start) begin
      push_0 = !overrun;
      entry_0 = '0;
      entry_0.word_op = WORD_APPEND;
      entry_0.word = {REC_MB_HEAD, 15'd0, slice_params[PARAM_FIRST_MB_LSB +: 13]};
      entry_0.event_kind = EVENT_MB_START;
      entry_0.event_data = {19'd0, slice_params[PARAM_FIRST_MB_LSB +: 13]};
    end else if (pcm_pop && (pcm_count[1:0] == 2'd3)) begin
      push_0 = 1'b1;
      entry_0 = '0;
      entry_0.word_op = WORD_APPEND;
      entry_0.word = {pcm_word, pcm_byte};
    end else if (pcm_start) begin
      push_0 = !overrun;
      entry_0 = '0;
      entry_0.word_op = WORD_HEAD;
      entry_0.word = pcm_head;
      entry_0.commit = 1'b1;
      entry_0.event_kind = EVENT_DONE;
    end else if (phase == PHASE_DAMAGE) begin
      push_0 = out_space;
      entry_0 = '0;
      entry_0.discard = 1'b1;
      entry_0.event_kind = damage_open ? EVENT_ABORT : EVENT_NONE;
      push_1 = out_space;
      entry_1 = '0;
      entry_1.word_op = WORD_APPEND;
      entry_1.word = {REC_SLICE_END, 27'd0, 1'b1};
      entry_1.commit = 1'b1;
    end else if (stepping && !damage_now) begin
      push_0 = bin ? step_push[1][0] : step_push[0][0];
      push_1 = bin ? step_push[1][1] : step_push[0][1];
    end
  end

  // Bins of the slice, counted in threes. The count is taken a cycle after the step, off the step's own paths,
  // and bins_final follows the idle phase a cycle late for the same reason. A bin that overruns the data is not
  // counted, because it is never decoded, and the count holds near its top value.
  logic bin_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_counted <= 1'b0;
      bins_times_three <= '0;
      bins_final  <= 1'b0;
    end else begin
      bin_counted <= stepping && !overrun;
      bins_final  <= (phase == PHASE_IDLE);
      if (take_params) begin
        bins_times_three <= '0;
      end else if (bin_counted && bins_times_three[25:2] != '1) begin
        bins_times_three <= bins_times_three + 26'd3;
      end
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      slice_params <= 64'd0;
      data_end <= 1'b0;
      syntax <= '0;
      syntax.elem_hot <= ELEMS'(1) << ELEM_IDLE;
      cur_valid <= 1'b0;
      query_valid <= 1'b1;
      waiting <= 1'b0;
      cur_mode <= MODE_CONTEXT;
      pick_state[0] <= 7'd0;
      pick_state[1] <= 7'd0;
      pick_row[0] <= 32'd0;
      pick_row[1] <= 32'd0;
      written_row <= 32'd0;
      pick_bin <= 1'b0;
      pick_bin_copy <= 1'b1;
      pick_written <= 1'b0;
      pick_written_copy <= 1'b1;
      written_state <= 7'd0;
      cur_member <= 2'd0;
      cur_bank <= 1'b0;
      cur_slot <= '0;
      miss_slot <= '0;
      miss_resident <= '0;
      cur_resident <= 1'b0;
      cur_group <= 5'd0;
      pcm_count <= 9'd0;
      pcm_word <= 24'd0;
      pcm_aligned <= 1'b0;
      slice_error <= 1'b0;
      damage_open <= 1'b0;
      resolve_step <= 1'b0;
      resolve_kind <= QUERY_NONE;
      resolve_index <= 4'd0;
      resolve_cat <= 3'd0;
    end else begin
      slice_error <= 1'b0;

      if (take_end) begin
        data_end <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (take_params) begin
            resolve_step <= 1'b0;
            slice_params <= slice_word;
            data_end <= 1'b0;
            cur_valid <= 1'b0;
            query_valid <= 1'b0;
            waiting <= 1'b0;
            phase <= PHASE_INIT;
          end
        end

        PHASE_INIT: begin
          if (first_start) begin
            damage_open <= 1'b0;
            if (overrun) begin
              phase <= PHASE_DAMAGE;
            end else begin
              syntax <= '0;
              syntax.elem <= ELEM_SKIP;
              syntax.elem_hot <= ELEMS'(1) << ELEM_SKIP;
              syntax.mb_open <= 1'b1;
              syntax.mb_addr <= slice_params[PARAM_FIRST_MB_LSB +: 13];
              phase <= PHASE_RUN;
            end
          end
        end

        PHASE_RUN: begin
          if (resolve) begin
            if (!resolve_now) begin
              resolve_step <= 1'b1;
              resolve_kind <= now_query_kind;
              resolve_index <= now_query_index;
              resolve_cat <= now_query_cat;
            end else if (now_valid && mb_ready) begin
              resolve_step <= 1'b0;
              cur_mode <= now_mode;
              if (now_mode != MODE_CONTEXT) begin
                cur_valid <= 1'b1;
                query_valid <= 1'b1;
              end else begin
                waiting <= 1'b1;
                miss_slot <= now_slot;
                miss_resident <= now_fixed;
                if (now_fixed.by_inc) begin
                  miss_resident.member <= query_inc_0[1:0];
                end
              end
            end
          end else if (waiting) begin
            if (miss_ready[1]) begin
              waiting <= 1'b0;
              cur_valid <= 1'b1;
              query_valid <= 1'b1;
              cur_mode <= MODE_CONTEXT;
              pick_state[0] <= miss_state;
              pick_row[0] <= miss_row;
              pick_bin <= 1'b0;
              pick_bin_copy <= 1'b0;
              pick_written <= 1'b0;
              pick_written_copy <= 1'b0;
              cur_resident <= miss_resident.valid;
              if (miss_resident.valid) begin
                cur_group <= miss_resident.group;
                cur_member <= miss_resident.member;
              end else begin
                cur_bank <= miss_bank;
                cur_slot <= miss_slot;
              end
            end
          end else if (stepping) begin
            syntax <= step_pick;
            miss_slot <= step_target.slot;
            miss_resident <= '0;
            damage_open <= syntax.mb_open;
            cur_slot <= step_target.slot;
            cur_mode <= step_target.mode;
            cur_valid <= 1'b1;
            query_valid <= 1'b1;
            pick_state[0] <= state_pick[0];
            pick_state[1] <= state_pick[1];
            pick_row[0] <= row_pick[0];
            pick_row[1] <= row_pick[1];
            pick_bin <= bin;
            pick_bin_copy <= bin_copy;
            pick_written <= bin ? written_1 : written_0;
            pick_written_copy <= bin_copy ? written_1 : written_0;
            written_state <= next_state;
            written_row <= next_row;
            if (!step_usable) begin
              cur_valid <= 1'b0;
              query_valid <= 1'b0;
            end else if (step_target.mode == MODE_CONTEXT) begin
              cur_resident <= step_target.fixed;
              cur_group <= step_target.group;
              cur_member <= step_member_sel;
              // A resident group that is not initialised yet is asked again through the resolve step, which
              // keeps the late increment away from the stall registers.
              if (!same_sel && step_hit_sel) begin
                cur_bank <= step_bank_sel;
              end
              if (!same_sel && !step_hit_sel) begin
                cur_valid <= 1'b0;
                query_valid <= 1'b0;
                if (!step_target.fixed) begin
                  waiting <= 1'b1;
                end
              end
            end
            if (damage_now) begin
              phase <= PHASE_DAMAGE;
            end else if (bin ? step_end[1] : step_end[0]) begin
              phase <= (data_end || take_end) ? PHASE_IDLE : PHASE_DRAIN;
            end else if (bin && syntax.elem_hot[ELEM_MB_TYPE_I] && (syntax.bin_index == 6'd1)) begin
              phase <= PHASE_PCM;
              pcm_count <= 9'd0;
              pcm_aligned <= 1'b0;
            end
          end
        end

        PHASE_PCM: begin
          damage_open <= syntax.mb_open;
          if (damage_now) begin
            phase <= PHASE_DAMAGE;
          end else if (align) begin
            pcm_aligned <= 1'b1;
          end else if (pcm_pop) begin
            pcm_count <= pcm_count + 9'd1;
            pcm_word <= {pcm_word[15:0], pcm_byte};
          end else if (pcm_start) begin
            syntax.elem <= ELEM_EOS;
            syntax.elem_hot <= ELEMS'(1) << ELEM_EOS;
            syntax.mb_open <= 1'b0;
            cur_valid <= 1'b0;
            query_valid <= 1'b0;
            phase <= PHASE_RUN;
          end
        end

        PHASE_DAMAGE: begin
          if (out_space) begin
            slice_error <= 1'b1;
            cur_valid <= 1'b0;
            query_valid <= 1'b0;
            waiting <= 1'b0;
            syntax.elem <= ELEM_IDLE;
            syntax.elem_hot <= ELEMS'(1) << ELEM_IDLE;
            phase <= (data_end || take_end) ? PHASE_IDLE : PHASE_DRAIN;
          end
        end

        default: begin
          if (take_end) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
