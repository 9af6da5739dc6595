// Syntax state machine and binariser of the CABAC encoder.
// It walks the records of the syntax buffer in the order of the standard's slice data syntax and pushes engine
// operations into the bin queue: a regular bin with its context, a bypass or terminating bin, or a flush, finish,
// raw byte or initialisation step. A significant scan position pushes its last flag with it, and level prefix
// bins go two at a time, so that the queue fills ahead of the engine. Context increments that depend on
// neighbours come from ctx_select, which it keeps up to date with the rewritten view. Motion vectors of the record
// go to mb_rewrite ahead of their bins, and the re-predicted differences return through a small queue.
module cabac_enc_syntax
  import trx_pkg::*;
  import cabac_enc_pkg::*;
  import ctx_select_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // records
  input  logic                  head_valid,
  input  logic [31:0]           head_data,
  input  logic [15:0]           head_kinds,
  output logic                  head_take,
  input  logic                  drained,
  input  logic                  slice_tail,

  // residual block loader
  output logic                  block_enable,
  input  logic                  block_full,
  input  logic                  block_empty,
  input  logic [2:0]            block_cat,
  input  logic [3:0]            block_index,
  input  logic                  block_coded,
  input  logic [6:0]            block_count,
  input  logic [5:0]            block_last,
  input  logic [63:0]           block_map,
  output logic                  block_release,
  input  logic                  level_valid,
  input  logic [16:0]           level_value,
  output logic                  level_pop,

  // decision queue
  input  logic                  decision_valid,
  output logic                  decision_ready,
  input  logic                  decision_skip,
  input  logic [6:0]            decision_qp_delta,

  // rewritten view in mb_rewrite
  output logic                  enc_slice_start,
  output logic [63:0]           enc_slice_params,
  output logic                  enc_mb_start,
  output logic [12:0]           enc_mb_addr,
  input  logic                  enc_ready_for_mb,
  output logic                  enc_mb_info_valid,
  output logic                  enc_skip_out,
  output logic [4:0]            enc_mb_type,
  output logic [7:0]            enc_sub_mb_type,
  output logic [19:0]           enc_refs,
  output logic                  enc_mv_valid,
  output logic [3:0]            enc_mv_part,
  output logic [13:0]           enc_mv_x,
  output logic [11:0]           enc_mv_y,
  input  logic                  mvd_valid,
  input  logic [14:0]           mvd_x,
  input  logic [12:0]           mvd_y,
  output logic                  enc_mb_done,

  // ctx_select of the rewritten view
  output logic                  select_slice_start,
  output logic                  select_mb_start,
  output logic [12:0]           select_mb_addr,
  input  logic                  select_mb_ready,
  output logic                  select_mb_end,
  output logic                  write_valid,
  output logic [3:0]            write_kind,
  output logic [3:0]            write_index,
  output logic [2:0]            write_cat,
  output logic [7:0]            write_value,
  output logic                  write_bin,
  output logic [3:0]            query_kind,
  output logic [3:0]            query_index,
  output logic [2:0]            query_cat,
  input  logic [2:0]            query_inc_0,
  input  logic [2:0]            query_inc_1,

  // bin queue
  input  logic                  push_room,
  input  logic                  queue_empty,
  output logic                  push_valid,
  output logic                  push_second,
  output logic [2:0]            push_op,
  output logic                  push_bin,
  output logic [8:0]            push_ctx,
  output logic [7:0]            push_data,
  output logic [2:0]            second_op,
  output logic                  second_bin,
  output logic [8:0]            second_ctx
);

  localparam int MVD_DEPTH = 4;

  typedef enum logic [5:0] {
    S_IDLE,
    S_SLICE_INIT,
    S_SKIP,
    S_DROP,
    S_TYPE,
    S_PCM_FLUSH,
    S_PCM_FINISH,
    S_PCM_RAW,
    S_PCM_INIT,
    S_SUB,
    S_REF,
    S_MVD_PREFIX,
    S_MVD_SIGN,
    S_INTRA_T8,
    S_INTRA_MODE,
    S_CHROMA,
    S_CBP_LUMA,
    S_CBP_CHROMA,
    S_T8,
    S_QP_WORD,
    S_QP,
    S_BLOCK,
    S_SIG,
    S_LEVEL_PREFIX,
    S_LEVEL_SIGN,
    S_SUFFIX_UNARY,
    S_SUFFIX_BITS,
    S_MB_END,
    S_EOS_TERM,
    S_EOS_FLUSH,
    S_EOS_FINISH
  } state_t;

  state_t       state_q;

  // slice
  logic [55:0]  params_q;
  logic         any_mb_q;
  logic         term_pending_q;
  logic         filler_q;

  // macroblock
  logic [12:0]  mb_addr_q;
  logic         skip_q;
  logic [4:0]   type_q;
  logic         t8x8_q;
  logic [5:0]   cbp_q;
  logic [1:0]   chroma_mode_q;
  logic [6:0]   qp_delta_q;
  logic [7:0]   sub_q;
  logic [19:0]  refs_q;
  logic         body_q;
  logic         parse_sub_q;
  logic         parse_ref_q;
  logic [1:0]   rewrite_phase_q;
  logic         rewrite_done;
  logic [3:0]   skips_waiting_q;
  logic [3:0]   skips_next;
  logic         skips_room_q;
  logic [12:0]  skip_addr_q;
  logic [1:0]   skip_phase_q;
  logic         skip_notice;
  logic         skip_start;
  logic         coded_start;
  logic         notices_idle;
  logic         open_ready;
  logic         decision_held_q;
  logic         held_skip_q;
  logic [6:0]   held_qp_delta_q;
  logic         open_mb;
  logic         open_filler;
  logic         mb_finish;
  logic         block_start;
  logic         level_phase;
  logic         parse_take;

  // element counters
  logic [5:0]   bin_q;
  logic [1:0]   part_q;
  logic [1:0]   sub_part_q;
  logic [3:0]   field_q;
  logic [8:0]   pcm_q;
  logic [31:0]  word_q;
  logic         word_loaded_q;
  logic         word_load;
  logic         word_done;
  logic         component_q;
  logic [5:0]   position_q;
  logic [63:0]  sig_map_q;
  logic         sig_shift;
  logic [2:0]   cat_q;
  logic [6:0]   levels_left_q;
  logic [2:0]   eq1_q;
  logic [2:0]   gt1_q;

  // Exp-Golomb suffix
  logic [16:0]  suffix_value_q;
  logic [4:0]   suffix_k_q;
  logic [16:0]  suffix_mask;
  logic         suffix_level_q;

  // vector sender and returned differences
  logic         send_active_q;
  logic [1:0]   send_part_q;
  logic [1:0]   send_sub_q;
  logic [2:0]   credit_q;
  logic         in_flight_q;
  logic [29:0]  mvd_queue_q [MVD_DEPTH];
  logic [2:0]   mvd_count_q;
  logic [2:0]   mvd_fill;
  logic         mvd_pop;
  logic         mvd_pop_q;
  logic         send_fire;

  logic [5:0]   last_q;

  // bin request of the current state
  logic         want;
  logic         fire;
  logic         slice_start_q;
  logic         uses_query;
  logic         ask_ahead;
  logic [2:0]   op;
  logic         bin;
  logic [8:0]   ctx;
  logic [7:0]   data;
  logic         second;
  logic         sub_bin;
  logic         ref_bin;
  logic         mvd_bin;
  logic         intra_bin;
  logic         chroma_bin;
  logic         cbp_chroma_bin;
  logic         qp_bin;
  logic         sig_bin;
  logic         last_bin;
  logic         level_bin;
  logic         level_bin_next;
  logic         unary_bin;
  state_t       level_next;
  logic [2:0]   s_op;
  logic         s_bin;
  logic [8:0]   s_ctx;
  logic [2:0]   query_inc;
  logic         query_asked_q;
  logic         slot_query;
  logic         slot_asked_q;
  logic         slot_seen_q;
  logic         skip_query;
  logic         skip_asked_q;
  logic         skip_seen_q;
  logic         answer_ready;
  logic         mb_start_now;
  logic         query_seen_q;
  logic [3:0]   query_kind_next;
  logic [3:0]   query_index_next;
  logic [2:0]   query_cat_next;
  logic [2:0]   query_inc_0_q;
  logic [2:0]   query_inc_1_q;
  logic         query_bin_q;
  logic         write_valid_next;
  logic [3:0]   write_kind_next;
  logic [3:0]   write_index_next;
  logic [2:0]   write_cat_next;
  logic [7:0]   write_value_next;
  logic         write_bin_next;

  // decoded fields
  logic [3:0]   head_kind;
  logic         is_inter;
  logic         is_8x8;
  logic         is_inxn;
  logic         is_i16;
  logic         is_pcm;
  logic [4:0]   i16_index;
  logic [1:0]   i16_pred;
  logic [1:0]   i16_chroma;
  logic [4:0]   i16_group;
  logic [6:0]   qp_magnitude;
  logic         i16_luma;
  logic         no_sub_below_8x8;
  logic         inter_t8_present;
  logic         qp_present;
  logic [1:0]   parts_last;
  logic [1:0]   sub_type_now;
  logic [1:0]   sub_parts_last;
  logic [1:0]   send_sub_type;
  logic [1:0]   send_sub_last;
  logic [4:0]   ref_now;
  logic [29:0]  mvd_head;
  logic         mvd_sign;
  logic [14:0]  mvd_x_abs;
  logic [12:0]  mvd_y_abs;
  logic [14:0]  mvd_abs;
  logic [15:0]  level_minus1;
  logic [5:0]   qp_mapped;
  logic [3:0]   intra_field;
  logic [5:0]   sig_last_position;
  logic [3:0]   sig_inc_8x8;
  logic [3:0]   last_inc_8x8;
  logic [8:0]   sig_base;
  logic [8:0]   last_base;
  logic [8:0]   level_base;
  logic [2:0]   level_inc_first;
  logic [3:0]   level_inc_rest;
  logic [16:0]  suffix_step;
  logic         record_start;
  logic         record_over;

  // slice parameters
  logic [12:0]  first_mb;
  logic [4:0]   num_ref_minus1;
  logic         t8x8_mode;

  assign first_mb       = params_q[PARAM_FIRST_MB_LSB +: 13];
  assign num_ref_minus1 = params_q[PARAM_NUM_REF_LSB +: 5];
  assign t8x8_mode      = params_q[PARAM_T8X8_BIT];

  // significance context increments of 8x8 blocks, the standard's Table 9-43 (frame coded)
  function automatic logic [3:0] sig_8x8(input logic [5:0] position);
    case (position)
      6'd0: return 4'd0;
      6'd1: return 4'd1;
      6'd2: return 4'd2;
      6'd3, 6'd9, 6'd10, 6'd20, 6'd21: return 4'd3;
      6'd4, 6'd7, 6'd8, 6'd11, 6'd12, 6'd13, 6'd16, 6'd17, 6'd18, 6'd19: return 4'd4;
      6'd5, 6'd6, 6'd14, 6'd15: return 4'd5;
      6'd22, 6'd33, 6'd38, 6'd46, 6'd51: return 4'd6;
      6'd23, 6'd24, 6'd25, 6'd31, 6'd32, 6'd39: return 4'd7;
      6'd26, 6'd30, 6'd40, 6'd45: return 4'd8;
      6'd27, 6'd29, 6'd41, 6'd44, 6'd52, 6'd55: return 4'd9;
      6'd28, 6'd43, 6'd54, 6'd61: return 4'd10;
      6'd34, 6'd37, 6'd47, 6'd50, 6'd56, 6'd59: return 4'd11;
      6'd35, 6'd48, 6'd57, 6'd62: return 4'd12;
      6'd36, 6'd49, 6'd58: return 4'd13;
      default: return 4'd14;
    endcase
  endfunction

  function automatic logic [3:0] last_8x8(input logic [5:0] position);
    if (position == 6'd0)
      return 4'd0;
    else if (position < 6'd16)
      return 4'd1;
    else if (position < 6'd32)
      return 4'd2;
    else if (position < 6'd40)
      return 4'd3;
    else if (position < 6'd48)
      return 4'd4;
    else if (position < 6'd52)
      return 4'd5;
    else if (position < 6'd56)
      return 4'd6;
    else if (position < 6'd60)
      return 4'd7;
    else
      return 4'd8;
  endfunction

  function automatic logic [1:0] sub_last(input logic [1:0] sub_type);
    case (sub_type)
      2'd0: return 2'd0;
      2'd1, 2'd2: return 2'd1;
      default: return 2'd3;
    endcase
  endfunction

  // macroblock classes
  assign head_kind        = head_data[31:28];
  assign is_inter         = type_q < 5'd5;
  assign is_8x8           = type_q == MB_P_8X8 || type_q == 5'd4;
  assign is_inxn          = type_q == MB_I_NXN;
  assign is_pcm           = type_q == MB_I_PCM;
  assign is_i16           = !is_inter && !is_inxn && !is_pcm;
  assign i16_index        = type_q - 5'd6;
  assign i16_pred         = i16_index[1:0];
  assign i16_group        = i16_luma ? i16_index - 5'd12 : i16_index;
  assign i16_chroma       = i16_group[3:2];
  assign i16_luma         = i16_index >= 5'd12;
  assign no_sub_below_8x8 = !is_8x8 || sub_q == 8'd0;
  assign inter_t8_present = is_inter && t8x8_mode && cbp_q[3:0] != 4'd0 && no_sub_below_8x8;
  assign qp_present       = cbp_q != 6'd0 || is_i16;
  assign parts_last       = is_8x8 ? 2'd3 : (type_q == MB_P_L0_16X16 ? 2'd0 : 2'd1);
  assign sub_type_now     = sub_q[2*part_q +: 2];
  assign sub_parts_last   = is_8x8 ? sub_last(sub_type_now) : 2'd0;
  assign send_sub_type    = sub_q[2*send_part_q +: 2];
  assign send_sub_last    = is_8x8 ? sub_last(send_sub_type) : 2'd0;
  assign ref_now          = refs_q[5*part_q +: 5];
  assign record_start     = head_kinds[REC_MB_HEAD] || head_kinds[REC_SLICE_LO] || head_kinds[REC_SLICE_END];
  assign record_over      = (head_valid && record_start) || drained;

  // values being binarised
  assign mvd_head     = mvd_queue_q[0];
  assign mvd_abs      = component_q ? {2'd0, mvd_head[12:0]} : mvd_head[28:14];
  assign mvd_sign     = component_q ? mvd_head[13] : mvd_head[29];
  assign mvd_x_abs    = mvd_x[14] ? -mvd_x : mvd_x;
  assign mvd_y_abs    = mvd_y[12] ? -mvd_y : mvd_y;
  assign level_minus1 = level_value[15:0];
  assign qp_magnitude = qp_delta_q[6] ? -qp_delta_q : qp_delta_q;
  assign qp_mapped    = qp_delta_q[6] ? {qp_magnitude[4:0], 1'b0} : (qp_delta_q == 7'd0 ? 6'd0 : {qp_magnitude[4:0], 1'b0} - 6'd1);
  assign intra_field  = word_q[4*field_q[1:0] +: 4];
  assign suffix_step  = 17'd1 << suffix_k_q;
  assign suffix_mask  = 17'h1ffff << suffix_k_q;

  // bin values, one per element, so that each state's transitions see only its own comparison
  assign sub_bin        = (bin_q[1:0] == 2'd0) ? sub_type_now == 2'd0 : ((bin_q[1:0] == 2'd1) ? sub_type_now[1] : sub_type_now == 2'd2);
  assign ref_bin        = bin_q < {1'b0, ref_now};
  assign mvd_bin        = {9'd0, bin_q} < mvd_abs;
  assign intra_bin      = intra_field[3];
  assign chroma_bin     = bin_q[1:0] < chroma_mode_q;
  assign cbp_chroma_bin = bin_q[0] ? cbp_q[5] : cbp_q[5:4] != 2'd0;
  assign qp_bin         = bin_q < qp_mapped;
  assign sig_bin        = sig_map_q[0];
  assign last_bin       = position_q == last_q;
  assign level_bin      = {10'd0, bin_q} < level_minus1;
  assign level_bin_next = {10'd0, bin_q} + 16'd1 < level_minus1;
  assign unary_bin      = (suffix_value_q & suffix_mask) != '0;  // value >= 2^k, without a carry chain

  // residual contexts
  assign sig_last_position = (cat_q == 3'd5) ? 6'd63 :
                             (cat_q == 3'd3) ? 6'd3 :
                             (cat_q == 3'd1 || cat_q == 3'd4) ? 6'd14 : 6'd15;
  assign sig_inc_8x8       = sig_8x8(position_q);
  assign last_inc_8x8      = last_8x8(position_q);

  always_comb begin
    case (cat_q)
      3'd0: begin sig_base = 9'd105; last_base = 9'd166; level_base = 9'd227; end
      3'd1: begin sig_base = 9'd120; last_base = 9'd181; level_base = 9'd237; end
      3'd2: begin sig_base = 9'd134; last_base = 9'd195; level_base = 9'd247; end
      3'd3: begin sig_base = 9'd149; last_base = 9'd210; level_base = 9'd257; end
      3'd4: begin sig_base = 9'd152; last_base = 9'd213; level_base = 9'd266; end
      default: begin sig_base = 9'd402; last_base = 9'd417; level_base = 9'd426; end
    endcase
  end

  assign level_inc_first = (gt1_q != 3'd0) ? 3'd0 : ((eq1_q >= 3'd3) ? 3'd4 : eq1_q + 3'd1);
  assign level_inc_rest  = 4'd5 + {1'b0, (cat_q == 3'd3) ? ((gt1_q > 3'd3) ? 3'd3 : gt1_q) : ((gt1_q > 3'd4) ? 3'd4 : gt1_q)};

  // Queries and their answers both pass through registers, because the increment logic of ctx_select takes
  // most of a cycle. A bin that needs an increment waits until the answer to its own query is registered, two
  // cycles after the query first appears. The query inputs change only when a bin leaves or when a state
  // without a query is left, so a query that stayed while no bin left is still the current one. Writes in
  // between belong to the same element, which never changes its own increment, and the port answer is picked
  // by the flag that the write port showed in the answer cycle. A released block can hand over to a loaded one in
// the next cycle, so an answer that was asked for the released block is dropped.
  assign query_inc = query_bin_q ? query_inc_1_q : query_inc_0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_kind    <= QUERY_SKIP;
      query_index   <= '0;
      query_cat     <= '0;
      query_asked_q <= 1'b0;
      query_seen_q  <= 1'b0;
      slot_asked_q  <= 1'b0;
      slot_seen_q   <= 1'b0;
      skip_asked_q  <= 1'b0;
      skip_seen_q   <= 1'b0;
      query_inc_0_q <= '0;
      query_inc_1_q <= '0;
      query_bin_q   <= 1'b0;
    end else begin
      query_kind    <= query_kind_next;
      query_index   <= query_index_next;
      query_cat     <= query_cat_next;
      query_asked_q <= (uses_query && !fire) || ask_ahead;
      query_seen_q  <= query_asked_q && select_mb_ready && !fire;
      slot_asked_q  <= slot_query && !block_release;
      slot_seen_q   <= slot_asked_q && slot_query && select_mb_ready && !block_release;
      skip_asked_q  <= skip_query && !mb_start_now;
      skip_seen_q   <= skip_asked_q && skip_query && select_mb_ready && !mb_start_now;
      query_inc_0_q <= query_inc_0;
      query_inc_1_q <= query_inc_1;
      query_bin_q   <= write_bin;
    end
  end

  // The element writes, mb_start and mb_end leave through registers as well. An element is written from its first cycle
  // on, and a bin that needs an increment leaves no earlier than its second cycle, so the next element's query
  // always sees the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_kind  <= WRITE_SKIP;
      write_index <= '0;
      write_cat   <= '0;
      write_value <= '0;
      write_bin   <= 1'b0;
      select_mb_start <= 1'b0;
      select_mb_end <= 1'b0;
    end else begin
      select_mb_start <= mb_start_now;
      select_mb_end <= mb_finish;
      write_valid <= write_valid_next;
      write_kind  <= write_kind_next;
      write_index <= write_index_next;
      write_cat   <= write_cat_next;
      write_value <= write_value_next;
      write_bin   <= write_bin_next;
    end
  end

  // bin request

  always_comb begin
    want        = 1'b0;
    op          = OP_DECISION;
    bin         = 1'b0;
    ctx         = '0;
    data        = '0;
    uses_query  = 1'b0;
    ask_ahead   = 1'b0;
    query_kind_next  = QUERY_SKIP;
    query_index_next = '0;
    query_cat_next   = '0;
    write_kind_next  = WRITE_SKIP;
    write_index_next = '0;
    write_cat_next   = '0;
    write_value_next = '0;
    write_bin_next   = 1'b0;
    second           = 1'b0;
    s_op             = OP_DECISION;
    s_bin            = 1'b0;
    s_ctx            = '0;
    case (state_q)
      S_SLICE_INIT: begin
        want = queue_empty && notices_idle && !slice_tail;
        op   = OP_INIT;
      end
      // the end_of_slice_flag of the macroblock before goes ahead of mb_skip_flag
      S_SKIP: begin
        want        = 1'b1;
        uses_query  = 1'b1;
        query_kind_next  = QUERY_SKIP;
        op          = term_pending_q ? OP_TERM : OP_DECISION;
        bin         = term_pending_q ? 1'b0 : skip_q;
        ctx         = 9'd11 + {6'd0, query_inc};
        second      = term_pending_q;
        s_bin       = skip_q;
        s_ctx       = 9'd11 + {6'd0, query_inc};
        write_kind_next  = WRITE_SKIP;
        write_bin_next   = skip_q;
      end
      S_TYPE: begin
        want        = 1'b1;
        write_kind_next  = WRITE_TYPE;
        write_value_next = {3'd0, type_q};
        if (is_inter) begin
          case (bin_q[1:0])
            2'd0: begin ctx = 9'd14; bin = 1'b0; end
            2'd1: begin ctx = 9'd15; bin = type_q == MB_P_L0_16X8 || type_q == MB_P_L0_8X16; end
            default: begin
              ctx = (type_q == MB_P_L0_16X8 || type_q == MB_P_L0_8X16) ? 9'd17 : 9'd16;
              bin = type_q == MB_P_L0_16X8 || is_8x8;
            end
          endcase
        end else begin
          case (bin_q[2:0])
            3'd0: begin ctx = 9'd14; bin = 1'b1; end
            3'd1: begin ctx = 9'd17; bin = !is_inxn; end
            3'd2: begin op = OP_TERM; bin = is_pcm; end
            3'd3: begin ctx = 9'd18; bin = i16_luma; end
            3'd4: begin ctx = 9'd19; bin = i16_chroma != 2'd0; end
            3'd5: begin
              if (i16_chroma != 2'd0) begin
                ctx = 9'd19;
                bin = i16_chroma == 2'd2;
              end else begin
                ctx = 9'd20;
                bin = i16_pred[1];
              end
            end
            3'd6: begin
              ctx = 9'd20;
              bin = (i16_chroma != 2'd0) ? i16_pred[1] : i16_pred[0];
            end
            default: begin ctx = 9'd20; bin = i16_pred[0]; end
          endcase
        end
      end
      S_PCM_FLUSH: begin
        want = 1'b1;
        op   = OP_FLUSH;
      end
      S_PCM_FINISH: begin
        want = 1'b1;
        op   = OP_FINISH;
      end
      S_PCM_RAW: begin
        want = word_loaded_q;
        op   = OP_RAW;
        data = word_q[8*(3 - int'(pcm_q[1:0])) +: 8];
      end
      S_PCM_INIT: begin
        want = 1'b1;
        op   = OP_INIT;
      end
      S_SUB: begin
        want        = !parse_sub_q;
        write_kind_next  = WRITE_SUB;
        write_value_next = sub_q;
        bin         = sub_bin;
        case (bin_q[1:0])
          2'd0: ctx = 9'd21;
          2'd1: ctx = 9'd22;
          default: ctx = 9'd23;
        endcase
      end
      S_REF: begin
        want        = !parse_ref_q;
        uses_query  = bin_q == 6'd0;
        query_kind_next  = QUERY_REF;
        query_index_next = {2'd0, part_q};
        bin         = ref_bin;
        ctx         = (bin_q == 6'd0) ? 9'd54 + {6'd0, query_inc} : (bin_q == 6'd1 ? 9'd58 : 9'd59);
        write_kind_next  = WRITE_REF;
        write_index_next = {2'd0, part_q};
        write_value_next = {7'd0, ref_now != 5'd0};
      end
      S_MVD_PREFIX: begin
        want        = mvd_count_q != 3'd0 && !mvd_pop_q;
        uses_query  = bin_q == 6'd0;
        query_kind_next  = component_q ? QUERY_MVD_Y : QUERY_MVD_X;
        query_index_next = {part_q, sub_part_q};
        bin         = mvd_bin;
        ctx         = (component_q ? 9'd47 : 9'd40)
                      + (bin_q == 6'd0 ? {6'd0, query_inc} : (bin_q >= 6'd4 ? 9'd6 : {3'd0, bin_q} + 9'd2));
        write_kind_next  = component_q ? WRITE_MVD_Y : WRITE_MVD_X;
        write_index_next = {part_q, sub_part_q};
        write_value_next = (mvd_abs > 15'd127) ? 8'd127 : mvd_abs[7:0];
      end
      S_MVD_SIGN: begin
        want = 1'b1;
        op   = OP_BYPASS;
        bin  = mvd_sign;
      end
      S_INTRA_T8, S_T8: begin
        want        = 1'b1;
        uses_query  = 1'b1;
        query_kind_next  = QUERY_T8X8;
        bin         = t8x8_q;
        ctx         = 9'd399 + {6'd0, query_inc};
        write_kind_next  = WRITE_T8X8;
        write_value_next = {7'd0, t8x8_q};
      end
      S_INTRA_MODE: begin
        want = word_loaded_q;
        if (bin_q == 6'd0) begin
          ctx = 9'd68;
          bin = intra_bin;
        end else begin
          ctx = 9'd69;
          bin = intra_field[bin_q[1:0] - 2'd1];
        end
      end
      S_CHROMA: begin
        want        = 1'b1;
        uses_query  = bin_q == 6'd0;
        query_kind_next  = QUERY_CHROMA_MODE;
        bin         = chroma_bin;
        ctx         = (bin_q == 6'd0) ? 9'd64 + {6'd0, query_inc} : 9'd67;
        write_kind_next  = WRITE_CHROMA_MODE;
        write_value_next = {6'd0, chroma_mode_q};
      end
      // Both neighbours of the last 8x8 block lie inside the macroblock, so its bin needs no query, and the
      // first query of the chroma CBP, which depends on the neighbour macroblocks only, is asked in its place.
      S_CBP_LUMA: begin
        want        = 1'b1;
        uses_query  = bin_q[1:0] != 2'd3;
        query_kind_next  = QUERY_CBP_LUMA;
        query_index_next = {2'd0, bin_q[1:0]};
        bin         = cbp_q[{1'b0, bin_q[1:0]}];
        ctx         = 9'd73 + ((bin_q[1:0] == 2'd3) ? {7'd0, !cbp_q[1], !cbp_q[2]} : {6'd0, query_inc});
        if (bin_q[1:0] == 2'd3) begin
          ask_ahead        = 1'b1;
          query_kind_next  = QUERY_CBP_CHROMA;
          query_index_next = '0;
        end
        write_kind_next  = WRITE_CBP_LUMA;
        write_index_next = {2'd0, bin_q[1:0]};
        write_bin_next   = cbp_q[{1'b0, bin_q[1:0]}];
      end
      S_CBP_CHROMA: begin
        want        = 1'b1;
        uses_query  = 1'b1;
        query_kind_next  = QUERY_CBP_CHROMA;
        query_index_next = {3'd0, bin_q[0]};
        bin         = cbp_chroma_bin;
        ctx         = 9'd77 + {6'd0, query_inc};
        write_kind_next  = WRITE_CBP_CHROMA;
        write_value_next = {6'd0, cbp_q[5:4]};
      end
      // The increment of mb_qp_delta depends on the macroblock before only, so it is asked while the word loads.
      S_QP_WORD: begin
        uses_query  = 1'b1;
        query_kind_next  = QUERY_QP;
      end
      S_QP: begin
        want        = 1'b1;
        uses_query  = bin_q == 6'd0;
        query_kind_next  = QUERY_QP;
        bin         = qp_bin;
        ctx         = (bin_q == 6'd0) ? 9'd60 + {6'd0, query_inc} : (bin_q == 6'd1 ? 9'd62 : 9'd63);
        write_kind_next  = WRITE_QP;
        write_value_next = {7'd0, qp_delta_q != 7'd0};
      end
      S_BLOCK: begin
        want        = block_full && block_cat != 3'd5;
        uses_query  = want;
        query_kind_next  = QUERY_CBF;
        query_index_next = block_index;
        query_cat_next   = block_cat;
        bin         = block_coded;
        ctx         = 9'd85 + {4'd0, block_cat, 2'd0} + {6'd0, query_inc};
        write_kind_next  = WRITE_CBF;
        write_index_next = block_index;
        write_cat_next   = block_cat;
        write_bin_next   = block_coded;
      end
      // a significant position codes its last_significant_coeff_flag in the same cycle
      S_SIG: begin
        want   = position_q != sig_last_position;
        bin    = sig_bin;
        second = sig_bin;
        s_bin  = last_bin;
        if (cat_q == 3'd5) begin
          ctx   = sig_base + {5'd0, sig_inc_8x8};
          s_ctx = last_base + {5'd0, last_inc_8x8};
        end else if (cat_q == 3'd3) begin
          ctx   = sig_base + ((position_q > 6'd2) ? 9'd2 : {3'd0, position_q});
          s_ctx = last_base + ((position_q > 6'd2) ? 9'd2 : {3'd0, position_q});
        end else begin
          ctx   = sig_base + {3'd0, position_q};
          s_ctx = last_base + {3'd0, position_q};
        end
      end

      // prefix bins go two at a time, and the sign follows the last prefix bin when there is room
      S_LEVEL_PREFIX: begin
        want   = level_valid;
        bin    = level_bin;
        ctx    = level_base + ((bin_q == 6'd0) ? {6'd0, level_inc_first} : {5'd0, level_inc_rest});
        second = !level_bin || bin_q != 6'd13;
        s_op   = level_bin ? OP_DECISION : OP_BYPASS;
        s_bin  = level_bin ? level_bin_next : level_value[16];
        s_ctx  = level_base + {5'd0, level_inc_rest};
      end
      S_LEVEL_SIGN: begin
        want = 1'b1;
        op   = OP_BYPASS;
        bin  = level_value[16];
      end
      S_SUFFIX_UNARY: begin
        want = 1'b1;
        op   = OP_BYPASS;
        bin  = unary_bin;
      end
      S_SUFFIX_BITS: begin
        want = 1'b1;
        op   = OP_BYPASS;
        bin  = suffix_value_q[suffix_k_q - 5'd1];
      end
      S_EOS_TERM: begin
        want = 1'b1;
        op   = OP_TERM;
        bin  = 1'b1;
      end
      S_EOS_FLUSH: begin
        want = 1'b1;
        op   = OP_FLUSH;
      end
      S_EOS_FINISH: begin
        want = 1'b1;
        op   = OP_FINISH;
        bin  = 1'b1;
      end
      default: want = 1'b0;
    endcase

    // A state without a query of its own asks ahead for the coded_block_flag of the loaded block or for the
    // mb_skip_flag of the next macroblock, so that their bins find the answer waiting.
    slot_query = 1'b0;
    skip_query = state_q == S_SKIP;
    if (!uses_query && !ask_ahead && state_q != S_SLICE_INIT) begin
      if ((state_q == S_SIG || level_phase || state_q == S_BLOCK) && block_full && block_cat != 3'd5) begin
        slot_query       = 1'b1;
        query_kind_next  = QUERY_CBF;
        query_index_next = block_index;
        query_cat_next   = block_cat;
      end else begin
        skip_query       = 1'b1;
        query_kind_next  = QUERY_SKIP;
        query_index_next = '0;
        query_cat_next   = '0;
      end
    end
    if (state_q == S_BLOCK)
      slot_query = want;
  end

  // A bin leaves only with room for two in the bin queue, and a query only once the neighbours are in place.
  assign answer_ready = (state_q == S_SKIP) ? skip_seen_q : (state_q == S_BLOCK) ? slot_seen_q : query_seen_q;
  assign fire         = want && push_room && (!uses_query || answer_ready);

  // Bins reach the queue through a register, which keeps fire out of the queue's write enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid  <= 1'b0;
      push_op     <= OP_INIT;
      push_bin    <= 1'b0;
      push_ctx    <= '0;
      push_data   <= '0;
      push_second <= 1'b0;
      second_op   <= OP_DECISION;
      second_bin  <= 1'b0;
      second_ctx  <= '0;
    end else begin
      push_valid  <= fire;
      push_op     <= op;
      push_bin    <= bin;
      push_ctx    <= ctx;
      push_data   <= data;
      push_second <= second;
      second_op   <= s_op;
      second_bin  <= s_bin;
      second_ctx  <= s_ctx;
    end
  end

  // Element writes towards ctx_select. A write may repeat while its bin waits, which is harmless because it
  // stores the same value, and it must not wait for the bin to leave because the increments depend on it.
  always_comb begin
    write_valid_next = 1'b0;
    if (want) begin
      case (state_q)
        S_SKIP, S_INTRA_T8, S_T8, S_CBP_LUMA, S_BLOCK: write_valid_next = 1'b1;
        S_TYPE, S_SUB, S_REF, S_MVD_PREFIX, S_CHROMA, S_CBP_CHROMA, S_QP: write_valid_next = bin_q == 6'd0 && (state_q != S_SUB || part_q == 2'd0);
        default: write_valid_next = 1'b0;
      endcase
    end
  end

  // record words taken by the state machine
  always_comb begin
    head_take = 1'b0;
    case (state_q)
      S_IDLE: head_take = (head_valid && !head_kinds[REC_MB_HEAD]) || open_mb;
      S_DROP: head_take = head_valid && !record_start;
      S_PCM_RAW, S_INTRA_MODE: head_take = word_load;
      S_QP_WORD: head_take = head_valid && head_kinds[REC_QP];
      S_BLOCK: head_take = block_empty && head_valid && !record_start
                           && !head_kinds[REC_BLOCK] && !head_kinds[REC_COEF];
      default: head_take = 1'b0;
    endcase
    if (send_fire || parse_take)
      head_take = 1'b1;
  end

  // macroblock opening: the record head, its decision and the previous end_of_slice_flag go together
  assign open_ready     = state_q == S_IDLE && head_valid && head_kinds[REC_MB_HEAD]
                          && skips_room_q;
  assign open_mb        = open_ready && decision_held_q;
  assign open_filler    = state_q == S_IDLE && head_valid && head_kinds[REC_SLICE_END] && !any_mb_q
                          && skips_room_q;
  assign rewrite_done   = rewrite_phase_q == 2'd3;
  assign mb_finish      = state_q == S_DROP && record_over
                          || rewrite_done && (state_q == S_BLOCK && block_empty && record_over || state_q == S_MB_END);
  // the fire of S_BLOCK, written out from registers so that the block loader does not wait for the general fire
  assign block_start    = state_q == S_BLOCK && block_full && (block_cat == 3'd5 || push_room && slot_seen_q);
  assign level_phase    = state_q == S_LEVEL_PREFIX || state_q == S_LEVEL_SIGN
                          || state_q == S_SUFFIX_UNARY || state_q == S_SUFFIX_BITS;
  assign parse_take     = head_valid && (parse_sub_q ? head_kinds[REC_SUB_MB] : parse_ref_q && head_kinds[REC_REF]);

  // The head of the decision queue is taken into a register, so that decision_ready comes from a flop and the
  // opening condition does not wait for decision_valid. A macroblock takes more than two cycles, so the register
  // costs no throughput.
  assign decision_ready = !decision_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_held_q <= 1'b0;
      held_skip_q     <= 1'b0;
      held_qp_delta_q <= '0;
    end else if (!decision_held_q) begin
      decision_held_q <= decision_valid;
      held_skip_q     <= decision_skip;
      held_qp_delta_q <= decision_qp_delta;
    end else if (open_mb) begin
      decision_held_q <= 1'b0;
    end
  end

  // The slice start reaches ctx_select, the bin queue and mb_rewrite from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slice_start_q <= 1'b0;
    else
      slice_start_q <= state_q == S_SLICE_INIT && fire;
  end

  // one-cycle notices
  assign enc_slice_start    = slice_start_q;
  assign enc_slice_params   = {8'd0, params_q};
  assign select_slice_start = enc_slice_start;
  assign enc_mb_start       = skip_start || coded_start;
  assign enc_mb_addr        = skip_notice ? skip_addr_q : mb_addr_q;
  assign mb_start_now       = state_q == S_SKIP && fire;
  assign select_mb_addr     = mb_addr_q;
  assign enc_mb_info_valid  = skip_phase_q == 2'd2 || rewrite_phase_q == 2'd2;
  assign enc_skip_out       = skip_notice;
  assign enc_mb_type        = skip_notice ? MB_P_L0_16X16 : type_q;
  assign enc_sub_mb_type    = skip_notice ? 8'd0 : sub_q;
  assign enc_refs           = skip_notice ? 20'd0 : refs_q;
  assign enc_mb_done        = skip_phase_q == 2'd2 || (mb_finish && !skip_q);

  // Notices of skipped macroblocks to mb_rewrite wait in a count, so that the binariser goes on to the next
  // macroblock at once. Skipped macroblocks of one slice have consecutive addresses, and a coded macroblock
  // is announced only after every skipped one before it.
  assign skip_notice  = skip_phase_q != 2'd0;
  assign skip_start   = skip_phase_q == 2'd1 && enc_ready_for_mb;
  assign coded_start  = !skip_notice && skips_waiting_q == 4'd0 && rewrite_phase_q == 2'd1 && !parse_sub_q && !parse_ref_q
                        && enc_ready_for_mb;
  assign skips_next   = skips_waiting_q + 4'(state_q == S_IDLE && (open_mb && (held_skip_q || head_data[27]) || open_filler))
                        - 4'(skip_phase_q == 2'd0 && skips_waiting_q != 4'd0);
  assign notices_idle = !skip_notice && skips_waiting_q == 4'd0 && rewrite_phase_q == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skips_waiting_q <= 4'd0;
      skips_room_q    <= 1'b1;
      skip_addr_q     <= '0;
      skip_phase_q    <= 2'd0;
    end else begin
      skips_waiting_q <= skips_next;
      skips_room_q    <= skips_next != 4'd15;
      if (state_q == S_IDLE && skips_waiting_q == 4'd0 && !skip_notice) begin
        skip_addr_q <= open_filler ? first_mb : head_data[12:0];
      end else if (skip_phase_q == 2'd2) begin
        skip_addr_q <= skip_addr_q + 13'd1;
      end
      case (skip_phase_q)
        2'd0: if (skips_waiting_q != 4'd0) skip_phase_q <= 2'd1;
        2'd1: if (enc_ready_for_mb) skip_phase_q <= 2'd2;
        default: skip_phase_q <= 2'd0;
      endcase
    end
  end
  assign block_enable       = body_q;
  assign block_release      = block_start;
  assign level_pop          = push_room && (state_q == S_LEVEL_SIGN || state_q == S_LEVEL_PREFIX && level_valid && !level_bin);
  assign level_next         = (levels_left_q == 7'd1) ? S_BLOCK : S_LEVEL_PREFIX;

  // The map and last position of the block being coded are copied while its start waits, and the map moves down
  // one place a position. The shift condition is the fire of S_SIG written out, which keeps the wide shift off the
  // general fire.
  assign sig_shift = state_q == S_SIG && push_room && position_q != sig_last_position && !(sig_bin && last_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_map_q     <= '0;
      last_q        <= '0;
    end else begin
      if (state_q == S_BLOCK) begin
        sig_map_q <= block_map;
        last_q    <= block_last;
      end else if (sig_shift) begin
        sig_map_q <= {1'b0, sig_map_q[63:1]};
      end
    end
  end

  // INTRA and I_PCM words are taken into a register and coded from there
  assign word_load = (state_q == S_PCM_RAW || state_q == S_INTRA_MODE) && !word_loaded_q && head_valid;
  assign word_done = fire && (state_q == S_PCM_RAW && pcm_q[1:0] == 2'd3
                              || state_q == S_INTRA_MODE && field_q[1:0] == 2'd3 && (bin_q == 6'd3 || (bin_q == 6'd0 && intra_bin)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q        <= '0;
      word_loaded_q <= 1'b0;
    end else if (word_load) begin
      word_q        <= head_data;
      word_loaded_q <= 1'b1;
    end else if (word_done) begin
      word_loaded_q <= 1'b0;
    end
  end

  // main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= S_IDLE;
      params_q       <= '0;
      any_mb_q       <= 1'b0;
      term_pending_q <= 1'b0;
      filler_q    <= 1'b0;
      mb_addr_q      <= '0;
      skip_q         <= 1'b0;
      type_q         <= '0;
      t8x8_q         <= 1'b0;
      cbp_q          <= '0;
      chroma_mode_q  <= '0;
      qp_delta_q     <= '0;
      sub_q          <= '0;
      refs_q         <= '0;
      body_q         <= 1'b0;
      parse_sub_q    <= 1'b0;
      parse_ref_q    <= 1'b0;
      rewrite_phase_q <= 2'd0;
      bin_q          <= '0;
      part_q         <= '0;
      sub_part_q     <= '0;
      field_q        <= '0;
      pcm_q          <= '0;
      component_q    <= 1'b0;
      position_q     <= '0;
      cat_q          <= '0;
      levels_left_q  <= '0;
      eq1_q          <= '0;
      gt1_q          <= '0;
      suffix_value_q <= '0;
      suffix_k_q     <= '0;
      suffix_level_q <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          // The fields of a waiting MB_HEAD are taken in every cycle, the last time when it opens, so that the
          // opening condition drives only the control registers.
          if (head_valid && head_kinds[REC_MB_HEAD]) begin
            mb_addr_q       <= head_data[12:0];
            skip_q          <= held_skip_q || head_data[27];
            type_q          <= head_data[26:22];
            t8x8_q          <= head_data[21];
            cbp_q           <= head_data[20:15];
            chroma_mode_q   <= head_data[14:13];
            qp_delta_q      <= held_qp_delta_q;
            sub_q           <= '0;
            refs_q          <= '0;
          end
          if (open_mb) begin
            term_pending_q  <= any_mb_q;
            parse_sub_q     <= !(held_skip_q || head_data[27]) && (head_data[26:22] == MB_P_8X8 || head_data[26:22] == 5'd4);
            parse_ref_q     <= !(held_skip_q || head_data[27]) && head_data[26:22] < 5'd5;
            body_q          <= !(held_skip_q || head_data[27]) && head_data[26:22] != MB_I_PCM;
            rewrite_phase_q <= (held_skip_q || head_data[27]) ? 2'd0 : 2'd1;
            state_q         <= S_SKIP;
          end else if (open_filler) begin
            mb_addr_q       <= first_mb;
            skip_q          <= 1'b1;
            type_q          <= MB_P_L0_16X16;
            cbp_q           <= '0;
            sub_q           <= '0;
            refs_q          <= '0;
            filler_q        <= 1'b1;
            term_pending_q  <= 1'b0;
            state_q         <= S_SKIP;
          end else if (head_valid) begin
            case (head_kind)
              REC_SLICE_HI: state_q <= S_SLICE_INIT;
              REC_SLICE_END: state_q <= S_EOS_TERM;
              default: state_q <= S_IDLE;
            endcase
          end
          // The parameter words are taken without the opening conditions, which exclude them anyway, so that the
          // wide enables do not wait for the decision queue.
          if (head_valid && head_kinds[REC_SLICE_LO])
            params_q[27:0] <= head_data[27:0];
          if (head_valid && head_kinds[REC_SLICE_HI])
            params_q[55:28] <= head_data[27:0];
          bin_q       <= '0;
          part_q      <= '0;
          sub_part_q  <= '0;
          field_q     <= '0;
          pcm_q       <= '0;
          component_q <= 1'b0;
        end

        S_SLICE_INIT: begin
          if (fire) begin
            any_mb_q <= 1'b0;
            state_q  <= S_IDLE;
          end
        end

        S_SKIP: begin
          if (fire)
            state_q <= skip_q ? S_DROP : S_TYPE;
        end

        S_DROP: begin
          if (mb_finish) begin
            filler_q <= 1'b0;
            state_q     <= filler_q ? S_EOS_TERM : S_IDLE;
          end
        end

        S_TYPE: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (is_inter && bin_q == 6'd2) begin
              bin_q   <= '0;
              state_q <= is_8x8 ? S_SUB : (num_ref_minus1 != 5'd0 ? S_REF : S_MVD_PREFIX);
            end else if (!is_inter && bin_q == 6'd1 && is_inxn) begin
              bin_q   <= '0;
              state_q <= t8x8_mode ? S_INTRA_T8 : S_INTRA_MODE;
            end else if (!is_inter && bin_q == 6'd2 && is_pcm) begin
              state_q <= S_PCM_FLUSH;
            end else if (!is_inter && !is_inxn && !is_pcm
                         && bin_q == ((i16_chroma != 2'd0) ? 6'd7 : 6'd6)) begin
              bin_q   <= '0;
              state_q <= S_CHROMA;
            end
          end
        end

        S_PCM_FLUSH: begin
          if (fire)
            state_q <= S_PCM_FINISH;
        end

        S_PCM_FINISH: begin
          if (fire)
            state_q <= S_PCM_RAW;
        end

        S_PCM_RAW: begin
          if (fire) begin
            pcm_q <= pcm_q + 9'd1;
            if (pcm_q == 9'd383)
              state_q <= S_PCM_INIT;
          end
        end

        S_PCM_INIT: begin
          if (fire)
            state_q <= S_MB_END;
        end

        S_SUB: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (bin_q == 6'd0 && sub_bin || bin_q == 6'd1 && !sub_bin || bin_q == 6'd2) begin
              bin_q  <= '0;
              part_q <= part_q + 2'd1;
              if (part_q == 2'd3)
                state_q <= (num_ref_minus1 != 5'd0) ? S_REF : S_MVD_PREFIX;
            end
          end
        end

        S_REF: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (!ref_bin) begin
              bin_q  <= '0;
              part_q <= part_q + 2'd1;
              if (part_q == parts_last) begin
                part_q  <= '0;
                state_q <= S_MVD_PREFIX;
              end
            end
          end
        end

        // The suffix value is loaded in every prefix cycle, not only when the prefix runs out, which keeps the
        // bin compare out of its enable. Nothing reads it before the suffix states.
        S_MVD_PREFIX: begin
          suffix_value_q <= {2'd0, mvd_abs} - 17'd9;
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (mvd_bin && bin_q == 6'd8) begin
              bin_q          <= '0;
              suffix_k_q     <= 5'd3;
              suffix_level_q <= 1'b0;
              state_q        <= S_SUFFIX_UNARY;
            end else if (!mvd_bin) begin
              bin_q <= '0;
              if (mvd_abs != 15'd0)
                state_q <= S_MVD_SIGN;
              else
                component_q <= !component_q;
            end
          end
          if (fire && !mvd_bin && mvd_abs == 15'd0 && component_q)
            state_q <= next_after_mvd(part_q, sub_part_q, parts_last, sub_parts_last);
        end

        S_MVD_SIGN: begin
          if (fire) begin
            component_q <= !component_q;
            state_q     <= component_q ? next_after_mvd(part_q, sub_part_q, parts_last, sub_parts_last)
                                       : S_MVD_PREFIX;
          end
        end

        S_INTRA_T8: begin
          if (fire)
            state_q <= S_INTRA_MODE;
        end

        S_INTRA_MODE: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (bin_q == 6'd3 || (bin_q == 6'd0 && intra_bin)) begin
              bin_q   <= '0;
              field_q <= field_q + 4'd1;
              if (field_q == (t8x8_q ? 4'd3 : 4'd15))
                state_q <= S_CHROMA;
            end
          end
        end

        S_CHROMA: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (!chroma_bin || bin_q == 6'd2) begin
              bin_q   <= '0;
              state_q <= is_i16 ? S_QP_WORD : S_CBP_LUMA;
            end
          end
        end

        S_CBP_LUMA: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (bin_q == 6'd3) begin
              bin_q   <= '0;
              state_q <= S_CBP_CHROMA;
            end
          end
        end

        S_CBP_CHROMA: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (!cbp_chroma_bin || bin_q == 6'd1) begin
              bin_q <= '0;
              if (inter_t8_present)
                state_q <= S_T8;
              else
                state_q <= qp_present ? S_QP_WORD : S_BLOCK;
            end
          end
        end

        S_T8: begin
          if (fire)
            state_q <= qp_present ? S_QP_WORD : S_BLOCK;
        end

        S_QP_WORD: begin
          if (head_valid || drained)
            state_q <= S_QP;
        end

        S_QP: begin
          if (fire) begin
            bin_q <= bin_q + 6'd1;
            if (!qp_bin) begin
              bin_q   <= '0;
              state_q <= S_BLOCK;
            end
          end
        end

        S_BLOCK: begin
          if (block_start) begin
            position_q    <= '0;
            bin_q         <= '0;
            eq1_q         <= '0;
            gt1_q         <= '0;
            levels_left_q <= block_count;
            cat_q         <= block_cat;
            if (block_cat == 3'd5 || block_coded)
              state_q <= S_SIG;
          end else if (mb_finish)
            state_q <= S_IDLE;
        end

        // The residual states ask no query, so their fire is written out as push_room and the state's own want,
        // which keeps their registers off the general fire and its buffer tree.
        S_SIG: begin
          if (push_room && position_q != sig_last_position) begin
            if (sig_bin && last_bin)
              state_q <= S_LEVEL_PREFIX;
            else begin
              position_q <= position_q + 6'd1;
              if (position_q + 6'd1 == sig_last_position)
                state_q <= S_LEVEL_PREFIX;
            end
          end
        end

        S_LEVEL_PREFIX: begin
          suffix_value_q <= {1'b0, level_minus1} - 17'd14;
          if (push_room && level_valid) begin
            bin_q <= bin_q + 6'd2;
            if (level_bin && (bin_q == 6'd13 || bin_q == 6'd12 && level_bin_next)) begin
              bin_q          <= '0;
              suffix_k_q     <= '0;
              suffix_level_q <= 1'b1;
              state_q        <= S_SUFFIX_UNARY;
            end else if (!level_bin) begin
              bin_q <= '0;
              state_q <= level_next;
            end else if (!level_bin_next) begin
              bin_q   <= '0;
              state_q <= S_LEVEL_SIGN;
            end
          end
        end

        S_LEVEL_SIGN: begin
          if (push_room)
            state_q <= level_next;
        end

        S_SUFFIX_UNARY: begin
          if (push_room) begin
            if (unary_bin) begin
              suffix_value_q <= suffix_value_q - suffix_step;
              suffix_k_q     <= suffix_k_q + 5'd1;
            end else if (suffix_k_q != 5'd0)
              state_q <= S_SUFFIX_BITS;
            else
              state_q <= suffix_level_q ? S_LEVEL_SIGN : S_MVD_SIGN;
          end
        end

        S_SUFFIX_BITS: begin
          if (push_room) begin
            suffix_k_q <= suffix_k_q - 5'd1;
            if (suffix_k_q == 5'd1)
              state_q <= suffix_level_q ? S_LEVEL_SIGN : S_MVD_SIGN;
          end
        end

        S_MB_END: begin
          if (mb_finish)
            state_q <= S_IDLE;
        end

        S_EOS_TERM: begin
          if (fire)
            state_q <= S_EOS_FLUSH;
        end

        S_EOS_FLUSH: begin
          if (fire)
            state_q <= S_EOS_FINISH;
        end

        S_EOS_FINISH: begin
          if (fire) begin
            any_mb_q <= 1'b0;
            state_q  <= S_IDLE;
          end
        end

        default: state_q <= S_IDLE;
      endcase

      // level counts, once the sign of a level is coded
      if (level_pop) begin
        if (level_minus1 == 16'd0) begin
          if (eq1_q != 3'd7)
            eq1_q <= eq1_q + 3'd1;
        end else if (gt1_q != 3'd7)
          gt1_q <= gt1_q + 3'd1;
        levels_left_q <= levels_left_q - 7'd1;
      end

      // macroblock end
      if (mb_finish) begin
        body_q   <= 1'b0;
        any_mb_q <= 1'b1;
      end

      // SUB_MB and REF words, read while the first bins are coded
      if (parse_sub_q && head_valid) begin
        if (head_kinds[REC_SUB_MB])
          sub_q <= head_data[7:0];
        parse_sub_q <= 1'b0;
      end else if (parse_ref_q && head_valid) begin
        if (head_kinds[REC_REF])
          refs_q <= head_data[19:0];
        parse_ref_q <= 1'b0;
      end

      // macroblock notices to mb_rewrite
      if (coded_start)
        rewrite_phase_q <= 2'd2;
      else if (rewrite_phase_q == 2'd2)
        rewrite_phase_q <= 2'd3;
      else if (mb_finish)
        rewrite_phase_q <= 2'd0;

      // partition walk of the vector differences
      if (mvd_pop) begin
        if (sub_part_q != sub_parts_last)
          sub_part_q <= sub_part_q + 2'd1;
        else begin
          sub_part_q <= '0;
          part_q     <= part_q + 2'd1;
        end
      end
    end
  end

  function automatic state_t next_after_mvd(input logic [1:0] part, input logic [1:0] sub_part,
                                            input logic [1:0] last_part, input logic [1:0] last_sub);
    if (part == last_part && sub_part == last_sub)
      return S_CBP_LUMA;
    else
      return S_MVD_PREFIX;
  endfunction

  assign mvd_pop = fire && component_q && (state_q == S_MVD_SIGN || (state_q == S_MVD_PREFIX && mvd_abs == 15'd0));

  // vectors to mb_rewrite, ahead of their differences
  assign send_fire    = send_active_q && !in_flight_q && credit_q != 3'(MVD_DEPTH) && head_valid && head_kinds[REC_MV];
  assign enc_mv_valid = send_fire;
  assign enc_mv_part  = {send_part_q, send_sub_q};
  assign enc_mv_x     = head_data[27:14];
  assign enc_mv_y     = head_data[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_active_q <= 1'b0;
      send_part_q   <= '0;
      send_sub_q    <= '0;
      credit_q      <= '0;
      mvd_pop_q     <= 1'b0;
      in_flight_q   <= 1'b0;
      mvd_count_q   <= '0;
    end else begin
      if (rewrite_phase_q == 2'd2) begin
        send_active_q <= !skip_q && is_inter;
        send_part_q   <= '0;
        send_sub_q    <= '0;
      end else if (send_fire) begin
        if (send_sub_q != send_sub_last)
          send_sub_q <= send_sub_q + 2'd1;
        else begin
          send_sub_q  <= '0;
          send_part_q <= send_part_q + 2'd1;
          if (send_part_q == parts_last)
            send_active_q <= 1'b0;
        end
      end
      credit_q <= credit_q + 3'(send_fire) - 3'(mvd_pop_q);
      if (send_fire)
        in_flight_q <= 1'b1;
      else if (mvd_valid)
        in_flight_q <= 1'b0;
      mvd_count_q <= mvd_fill + 3'(mvd_valid);
      mvd_pop_q   <= mvd_pop;
    end
  end

  // The returned differences move down the queue, so that the binariser reads its head from a register. A
  // difference leaves the queue one cycle after its last bin, so the next vector element waits for the shift.
  assign mvd_fill = mvd_count_q - 3'(mvd_pop_q);

  always_ff @(posedge clk) begin
    for (int i = 0; i < MVD_DEPTH; i++) begin
      if (mvd_valid && mvd_fill == 3'(i))
        mvd_queue_q[i] <= {mvd_x[14], mvd_x_abs, mvd_y[12], mvd_y_abs};
      else if (mvd_pop_q && i < MVD_DEPTH - 1)
        mvd_queue_q[i] <= mvd_queue_q[i + 1];
    end
  end

endmodule
