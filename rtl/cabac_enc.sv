// CABAC encoder of the rewritten view.
// The reader pops macroblock records from the syntax buffer, and the syntax state machine binarises them into up
// to two engine operations a cycle. The operations wait in a bin queue, which reads the context state of each
// regular bin from u_ctx_enc four cycles before the range stage takes it. The engine codes one operation a cycle
// in three stages: range and context state, low register, then carry resolution and the byte port. Context
// increments and the initial states come from the ctx_select instance of the rewritten view.
module cabac_enc
  import trx_pkg::*;
  import cabac_enc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // syntax buffer read port
  input  logic [10:0] read_count,
  output logic        read_pop,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  // decision queue of mb_rewrite
  input  logic        decision_valid,
  output logic        decision_ready,
  input  logic        decision_skip,
  input  logic        decision_qp_present,
  input  logic [6:0]  decision_qp_delta,

  // rewritten view in mb_rewrite
  output logic        enc_slice_start,
  output logic [63:0] enc_slice_params,
  output logic        enc_mb_start,
  output logic [12:0] enc_mb_addr,
  input  logic        enc_ready_for_mb,
  output logic        enc_mb_info_valid,
  output logic        enc_skip_out,
  output logic [4:0]  enc_mb_type,
  output logic [7:0]  enc_sub_mb_type,
  output logic [19:0] enc_refs,
  output logic        enc_mv_valid,
  output logic [3:0]  enc_mv_part,
  output logic [13:0] enc_mv_x,
  output logic [11:0] enc_mv_y,
  input  logic        mvd_valid,
  input  logic [3:0]  mvd_part,
  input  logic [14:0] mvd_x,
  input  logic [12:0] mvd_y,
  output logic        enc_mb_done,

  // initialisation memory through the init arbiter (u_ctx_init)
  output logic        init_req,
  input  logic        init_grant,
  output logic        init_enable,
  output logic        init_write,
  output logic [8:0]  init_address,
  output logic [63:0] init_write_data,
  input  logic [63:0] init_read_data,

  // neighbour memory of the rewritten view (u_nbr_rew)
  output logic        nbr_enable,
  output logic        nbr_write,
  output logic [7:0]  nbr_address,
  output logic [63:0] nbr_write_data,
  input  logic [63:0] nbr_read_data,

  // context memory of the encoder (u_ctx_enc)
  output logic        ctx_write_enable,
  output logic [8:0]  ctx_write_address,
  output logic [15:0] ctx_write_data,
  output logic        ctx_read_enable,
  output logic [8:0]  ctx_read_address,
  input  logic [15:0] ctx_read_data,

  // towards the output sequencer
  output logic        enc_valid,
  input  logic        enc_ready,
  output logic [7:0]  enc_byte,
  output logic        enc_last,
  output logic [25:0] enc_bins_times_three
);

  // reader
  logic                  head_valid;
  logic [31:0]           head_data;
  logic [15:0]           head_kinds;
  logic                  head_take;
  logic                  syntax_take;
  logic                  block_take;
  logic                  drained;
  logic                  slice_tail;

  // block loader
  logic                  block_enable;
  logic                  block_full;
  logic                  block_empty;
  logic [2:0]            block_cat;
  logic [3:0]            block_index;
  logic                  block_coded;
  logic [6:0]            block_count;
  logic [5:0]            block_last;
  logic [63:0]           block_map;
  logic                  block_release;
  logic                  level_valid;
  logic [16:0]           level_value;
  logic                  level_pop;

  // ctx_select
  logic                  select_slice_start;
  logic                  select_mb_start;
  logic [12:0]           select_mb_addr;
  logic                  select_mb_ready;
  logic                  select_mb_end;
  logic                  write_valid;
  logic [3:0]            write_kind;
  logic [3:0]            write_index;
  logic [2:0]            write_cat;
  logic [7:0]            write_value;
  logic                  write_bin;
  logic [3:0]            query_kind;
  logic [3:0]            query_index;
  logic [2:0]            query_cat;
  logic [2:0]            query_inc_0;
  logic [2:0]            query_inc_1;
  logic                  init_write_valid;
  logic [8:0]            init_write_index;
  logic [6:0]            init_write_state;
  logic                  init_done;

  // bin queue
  logic                  push_room;
  logic                  queue_empty;
  logic                  push_valid;
  logic                  push_second;
  logic [2:0]            push_op;
  logic                  push_bin;
  logic [8:0]            push_ctx;
  logic [7:0]            push_data;
  logic [2:0]            second_op;
  logic                  second_bin;
  logic [8:0]            second_ctx;

  // engine
  logic                  issue_room;
  logic                  issue_valid;
  logic [2:0]            issue_op;
  logic                  issue_bin;
  logic [8:0]            issue_ctx;
  logic [7:0]            issue_data;
  logic [6:0]            issue_state;
  logic                  range_decision;
  logic [8:0]            range_ctx;
  logic                  state_write_valid;
  logic [8:0]            state_write_ctx;
  logic [6:0]            state_write_state;
  logic                  low_valid;
  logic [2:0]            low_op;
  logic [8:0]            low_add;
  logic                  low_double;
  logic [2:0]            low_shift;
  logic [7:0]            low_data;
  logic                  entry_valid;
  logic [1:0]            entry_kind;
  logic                  entry_has_byte;
  logic                  entry_last;
  logic [8:0]            entry_value;

  assign head_take = syntax_take || block_take;

  cabac_enc_reader u_reader (
    .clk,
    .rst_n,
    .read_count,
    .read_pop,
    .read_valid,
    .read_data,
    .head_valid,
    .head_data,
    .head_kinds,
    .head_take,
    .drained
  );

  cabac_enc_block u_block (
    .clk,
    .rst_n,
    .scan_en,
    .enable        (block_enable),
    .head_valid,
    .head_data,
    .head_kinds,
    .head_take     (block_take),
    .block_full,
    .block_empty,
    .block_cat,
    .block_index,
    .block_coded,
    .block_count,
    .block_last,
    .block_map,
    .block_release,
    .level_valid,
    .level_value,
    .level_pop
  );

  cabac_enc_syntax u_syntax (
    .clk,
    .rst_n,
    .head_valid,
    .head_data,
    .head_kinds,
    .head_take     (syntax_take),
    .drained,
    .slice_tail,
    .block_enable,
    .block_full,
    .block_empty,
    .block_cat,
    .block_index,
    .block_coded,
    .block_count,
    .block_last,
    .block_map,
    .block_release,
    .level_valid,
    .level_value,
    .level_pop,
    .decision_valid,
    .decision_ready,
    .decision_skip,
    .decision_qp_delta,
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
    .mvd_x,
    .mvd_y,
    .enc_mb_done,
    .select_slice_start,
    .select_mb_start,
    .select_mb_addr,
    .select_mb_ready,
    .select_mb_end,
    .write_valid,
    .write_kind,
    .write_index,
    .write_cat,
    .write_value,
    .write_bin,
    .query_kind,
    .query_index,
    .query_cat,
    .query_inc_0,
    .query_inc_1,
    .push_room,
    .queue_empty,
    .push_valid,
    .push_second,
    .push_op,
    .push_bin,
    .push_ctx,
    .push_data,
    .second_op,
    .second_bin,
    .second_ctx
  );

  cabac_enc_issue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk,
    .rst_n,
    .push_valid,
    .push_second,
    .push_op,
    .push_bin,
    .push_ctx,
    .push_data,
    .second_op,
    .second_bin,
    .second_ctx,
    .push_room,
    .empty         (queue_empty),
    .init_start    (select_slice_start),
    .init_write_valid,
    .init_write_index,
    .init_write_state,
    .init_done,
    .range_decision,
    .range_ctx,
    .state_write_valid,
    .state_write_ctx,
    .state_write_state,
    .ctx_write_enable,
    .ctx_write_address,
    .ctx_write_data,
    .ctx_read_enable,
    .ctx_read_address,
    .ctx_read_data,
    .issue_room,
    .issue_valid,
    .issue_op,
    .issue_bin,
    .issue_ctx,
    .issue_data,
    .issue_state
  );

  // Both query ports ask the same question, and the known bin picks the answer.
  ctx_select u_select (
    .clk,
    .rst_n,
    .slice_start      (select_slice_start),
    .slice_params     (enc_slice_params),
    .init_req,
    .init_grant,
    .init_enable,
    .init_write,
    .init_address,
    .init_write_data,
    .init_read_data,
    .init_write_valid,
    .init_write_index,
    .init_write_state,
    .init_done,
    .nbr_enable,
    .nbr_write,
    .nbr_address,
    .nbr_write_data,
    .nbr_read_data,
    .mb_start         (select_mb_start),
    .mb_addr          (select_mb_addr),
    .mb_ready         (select_mb_ready),
    .mb_end           (select_mb_end),
    .write_valid,
    .write_kind,
    .write_index,
    .write_cat,
    .write_value,
    .write_bin,
    .query_kind_0     (query_kind),
    .query_index_0    (query_index),
    .query_cat_0      (query_cat),
    .query_inc_0,
    .query_kind_1     (query_kind),
    .query_index_1    (query_index),
    .query_cat_1      (query_cat),
    .query_inc_1
  );

  // Bins of the slice in threes, for the sequencer's cabac_zero_words, held until the last byte is taken. The
  // next slice does not start its engine before that, so that none of its bins reach the count early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_bins_times_three <= '0;
      slice_tail           <= 1'b0;
    end else if (enc_valid && enc_ready && enc_last) begin
      enc_bins_times_three <= '0;
      slice_tail           <= 1'b0;
    end else begin
      if (issue_valid && (issue_op == OP_DECISION || issue_op == OP_BYPASS || issue_op == OP_TERM) &&
          enc_bins_times_three[25:2] != '1) begin
        enc_bins_times_three <= enc_bins_times_three + 26'd3;
      end
      if (issue_valid && issue_op == OP_FINISH && issue_bin) begin
        slice_tail <= 1'b1;
      end
    end
  end

  cabac_enc_range u_range (
    .clk,
    .rst_n,
    .issue_valid,
    .issue_op,
    .issue_bin,
    .issue_ctx,
    .issue_data,
    .issue_state,
    .range_decision,
    .range_ctx,
    .state_write_valid,
    .state_write_ctx,
    .state_write_state,
    .low_valid,
    .low_op,
    .low_add,
    .low_double,
    .low_shift,
    .low_data
  );

  cabac_enc_low u_low (
    .clk,
    .rst_n,
    .low_valid,
    .low_op,
    .low_add,
    .low_double,
    .low_shift,
    .low_data,
    .entry_valid,
    .entry_kind,
    .entry_has_byte,
    .entry_last,
    .entry_value
  );

  cabac_enc_packer u_packer (
    .clk,
    .rst_n,
    .entry_valid,
    .entry_kind,
    .entry_has_byte,
    .entry_last,
    .entry_value,
    .issue_room,
    .enc_valid,
    .enc_ready,
    .enc_byte,
    .enc_last
  );

endmodule
