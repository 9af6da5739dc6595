// Core of the chip: every unit, the nine SRAMs, and the clock and reset
// distribution. reset_n resets everything, and the soft resets of the register
// file hold the core datapath (CORE_RESET) or the stream ports (STREAM_RESET).
// Each side of a stream FIFO is held only while the other side's pointer can no
// longer move against it: the core read side of the input FIFO enters reset at
// once and leaves after the io side, the core write side of the output FIFO
// follows the io side.
module trx_core (
  input  logic       core_clk,
  input  logic       io_clk,
  input  logic       ring_clk,
  input  logic       reset_n,

  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic [7:0] in_data,
  input  logic       in_valid,
  input  logic       in_start,
  output logic       in_ready,

  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_start,
  input  logic       out_ready,
  output logic       interrupt,

  input  logic       ring_in,
  input  logic       ring_sync,
  output logic       ring_out
);

  // resets
  logic core_rst_n;
  logic datapath_rst_n;
  logic in_read_rst_n;
  logic out_write_rst_n;
  logic io_rst_n;
  logic stream_rst_n;
  logic ring_rst_n;
  logic core_reset;
  logic stream_reset;
  logic stream_hold;
  logic io_hold_request;
  logic io_hold;
  logic io_busy;

  // stream path
  logic [4:0]  in_level;
  logic        in_push;
  logic [7:0]  in_push_data;
  logic        in_push_start;
  logic        in_fifo_valid;
  logic [7:0]  in_fifo_data;
  logic        in_fifo_start;
  logic        in_fifo_pop;
  logic        side_push;
  logic [10:0] side_push_data;
  logic        side_full;
  logic        side_valid;
  logic [10:0] side_data;
  logic        side_pop;
  logic        out_push;
  logic [7:0]  out_push_data;
  logic        out_push_start;
  logic        out_full;
  logic        out_fifo_valid;
  logic [7:0]  out_fifo_data;
  logic        out_fifo_start;
  logic        out_fifo_pop;
  logic        slice_left;
  logic [25:0] decoder_bins_times_three;
  logic        decoder_bins_final;

  // parser to decoder
  logic        slice_valid;
  logic        slice_ready;
  logic [1:0]  slice_kind;
  logic [63:0] slice_word;

  // registers
  logic        ring_request;
  logic        ring_request_write;
  logic [7:0]  ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_acknowledge;
  logic [31:0] ring_reply_data;
  logic        drop_nonref;
  logic        transrate;
  logic [15:0] skip_threshold;
  logic        init_loaded;
  logic        load_begin;
  logic        load_complete;
  logic        slice_error;
  logic        ref_mismatch;
  logic        init_short;
  logic        parse_error;
  logic        picture_received;
  logic        slice_transrated;
  logic        skip_made;
  logic        interrupt_core;
  logic        interrupt_io;

  // initialization memory
  logic        init_decoder_request;
  logic        init_decoder_grant;
  logic        init_decoder_enable;
  logic [8:0]  init_decoder_address;
  logic        init_encoder_request;
  logic        init_encoder_grant;
  logic        init_encoder_enable;
  logic [8:0]  init_encoder_address;
  logic        init_loader_request;
  logic        init_loader_grant;
  logic        init_loader_enable;
  logic        init_loader_write;
  logic [8:0]  init_loader_address;
  logic [63:0] init_loader_write_data;
  logic        init_enable;
  logic        init_write;
  logic [8:0]  init_address;
  logic [63:0] init_write_data;
  logic [63:0] init_read_data;

  // context memories
  logic        ctx_dec_write_enable;
  logic [8:0]  ctx_dec_write_address;
  logic [15:0] ctx_dec_write_data;
  logic        ctx_dec_read_enable;
  logic [8:0]  ctx_dec_read_address;
  logic [15:0] ctx_dec_read_data;
  logic        ctx_enc_write_enable;
  logic [8:0]  ctx_enc_write_address;
  logic [15:0] ctx_enc_write_data;
  logic        ctx_enc_read_enable;
  logic [8:0]  ctx_enc_read_address;
  logic [15:0] ctx_enc_read_data;

  // above-row memories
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
  logic        nbr_orig_enable;
  logic        nbr_orig_write;
  logic [7:0]  nbr_orig_address;
  logic [63:0] nbr_orig_write_data;
  logic [63:0] nbr_orig_read_data;
  logic        nbr_rew_enable;
  logic        nbr_rew_write;
  logic [7:0]  nbr_rew_address;
  logic [63:0] nbr_rew_write_data;
  logic [63:0] nbr_rew_read_data;

  // syntax buffer
  logic        append_valid;
  logic        append_ready;
  logic [31:0] append_data;
  logic        patch_valid;
  logic [9:0]  patch_offset;
  logic [31:0] patch_data;
  logic        record_commit;
  logic        record_discard;
  logic [10:0] read_count;
  logic        read_pop;
  logic        read_valid;
  logic [31:0] read_data;
  logic        syn0_write_enable;
  logic [8:0]  syn0_write_address;
  logic [31:0] syn0_write_data;
  logic        syn0_read_enable;
  logic [8:0]  syn0_read_address;
  logic [31:0] syn0_read_data;
  logic        syn1_write_enable;
  logic [8:0]  syn1_write_address;
  logic [31:0] syn1_write_data;
  logic        syn1_read_enable;
  logic [8:0]  syn1_read_address;
  logic [31:0] syn1_read_data;

  // decoder to mb_rewrite
  logic        dec_slice_start;
  logic [63:0] dec_slice_params;
  logic        dec_mb_start;
  logic [12:0] dec_mb_addr;
  logic        dec_mb_skip;
  logic        dec_mb_type_valid;
  logic [4:0]  dec_mb_type;
  logic        dec_sub_mb_valid;
  logic [7:0]  dec_sub_mb_type;
  logic        dec_ref_valid;
  logic [1:0]  dec_ref_index;
  logic [4:0]  dec_ref_value;
  logic        dec_mvd_valid;
  logic [3:0]  dec_mvd_part;
  logic [14:0] dec_mvd_x;
  logic [12:0] dec_mvd_y;
  logic        dec_cbp_valid;
  logic [5:0]  dec_cbp;
  logic        dec_qp_valid;
  logic [6:0]  dec_qp_delta;
  logic        dec_coef_valid;
  logic [15:0] dec_coef_abs;
  logic        dec_mb_done;
  logic        dec_mb_abort;
  logic        dec_mv_valid;
  logic [3:0]  dec_mv_part;
  logic [13:0] dec_mv_x;
  logic [11:0] dec_mv_y;
  logic        dec_mv_pending;
  logic        dec_ready_for_mb;
  logic        enc_ready_for_mb;

  // mb_rewrite to encoder
  logic        decision_valid;
  logic        decision_ready;
  logic        decision_skip;
  logic        decision_qp_present;
  logic [6:0]  decision_qp_delta;
  logic        enc_slice_start;
  logic [63:0] enc_slice_params;
  logic        enc_mb_start;
  logic [12:0] enc_mb_addr;
  logic        enc_mb_info_valid;
  logic        enc_skip_out;
  logic [4:0]  enc_mb_type;
  logic [7:0]  enc_sub_mb_type;
  logic [19:0] enc_refs;
  logic        enc_mv_valid;
  logic [3:0]  enc_mv_part;
  logic [13:0] enc_mv_x;
  logic [11:0] enc_mv_y;
  logic        enc_mvd_valid;
  logic [3:0]  enc_mvd_part;
  logic [14:0] enc_mvd_x;
  logic [12:0] enc_mvd_y;
  logic        enc_mb_done;

  // encoder to sequencer
  logic        enc_valid;
  logic        enc_ready;
  logic [7:0]  enc_byte;
  logic        enc_last;
  logic [25:0] enc_bins_times_three;

  // scan chains are stitched after placement
  assign scan_out = 4'b0000;

  //--------------------------------------------------------------------------
  // reset distribution

  reset_sync u_reset_core (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reset_datapath (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .hold      (core_reset),
    .test_mode (test_mode),
    .rst_n     (datapath_rst_n)
  );

  reset_sync u_reset_io (
    .clk       (io_clk),
    .reset_n   (reset_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n     (io_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (ring_clk),
    .reset_n   (reset_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // the io stream side is held while either soft reset is on
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      io_hold_request <= 1'b1;
    end else begin
      io_hold_request <= core_reset | stream_reset;
    end
  end

  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_io_hold (
    .clk   (io_clk),
    .rst_n (io_rst_n),
    .d     (io_hold_request),
    .q     (io_hold)
  );

  reset_sync u_reset_stream (
    .clk       (io_clk),
    .reset_n   (reset_n),
    .hold      (io_hold),
    .test_mode (test_mode),
    .rst_n     (stream_rst_n)
  );

  // the core sees the io stream side in reset
  sync_2ff #(.RESET_VALUE(1'b1)) u_sync_io_busy (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (~stream_rst_n),
    .q     (io_busy)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_hold <= 1'b1;
    end else begin
      stream_hold <= (stream_reset & ~test_mode) | io_busy;
    end
  end

  reset_sync u_reset_in_read (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .hold      (core_reset | stream_hold),
    .test_mode (test_mode),
    .rst_n     (in_read_rst_n)
  );

  reset_sync u_reset_out_write (
    .clk       (core_clk),
    .reset_n   (reset_n),
    .hold      (io_busy),
    .test_mode (test_mode),
    .rst_n     (out_write_rst_n)
  );

  //--------------------------------------------------------------------------
  // input stream

  in_port u_in_port (
    .clk        (io_clk),
    .rst_n      (stream_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_ready   (in_ready),
    .fifo_level (in_level),
    .push       (in_push),
    .push_data  (in_push_data),
    .push_start (in_push_start)
  );

  in_fifo u_in_fifo (
    .io_clk     (io_clk),
    .io_rst_n   (stream_rst_n),
    .push       (in_push),
    .push_data  (in_push_data),
    .push_start (in_push_start),
    .level      (in_level),
    .core_clk   (core_clk),
    .core_rst_n (in_read_rst_n),
    .pop        (in_fifo_pop),
    .valid      (in_fifo_valid),
    .data       (in_fifo_data),
    .start      (in_fifo_start)
  );

  nal_parser u_nal_parser (
    .clk              (core_clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .stream_flush     (stream_hold),
    .drop_nonref      (drop_nonref),
    .transrate_enable (transrate),
    .in_valid         (in_fifo_valid),
    .in_data          (in_fifo_data),
    .in_start         (in_fifo_start),
    .in_pop           (in_fifo_pop),
    .side_push        (side_push),
    .side_data        (side_push_data),
    .side_full        (side_full),
    .slice_valid      (slice_valid),
    .slice_ready      (slice_ready),
    .slice_kind       (slice_kind),
    .slice_word       (slice_word),
    .load_request     (init_loader_request),
    .load_grant       (init_loader_grant),
    .load_enable      (init_loader_enable),
    .load_write       (init_loader_write),
    .load_address     (init_loader_address),
    .load_write_data  (init_loader_write_data),
    .slice_left       (slice_left),
    .decoder_bins_times_three (decoder_bins_times_three),
    .decoder_bins_final (decoder_bins_final),
    .init_loaded      (init_loaded),
    .load_begin       (load_begin),
    .load_complete    (load_complete),
    .picture_received (picture_received),
    .slice_transrated (slice_transrated),
    .ref_mismatch     (ref_mismatch),
    .init_short       (init_short),
    .parse_error      (parse_error)
  );

  side_fifo u_side_fifo (
    .clk       (core_clk),
    .rst_n     (datapath_rst_n),
    .scan_en   (scan_en),
    .push      (side_push),
    .push_data (side_push_data),
    .full      (side_full),
    .pop       (side_pop),
    .valid     (side_valid),
    .data      (side_data)
  );

  //--------------------------------------------------------------------------
  // initialization memory

  init_arbiter u_init_arbiter (
    .clk               (core_clk),
    .rst_n             (datapath_rst_n),
    .decoder_request   (init_decoder_request),
    .decoder_grant     (init_decoder_grant),
    .decoder_enable    (init_decoder_enable),
    .decoder_address   (init_decoder_address),
    .encoder_request   (init_encoder_request),
    .encoder_grant     (init_encoder_grant),
    .encoder_enable    (init_encoder_enable),
    .encoder_address   (init_encoder_address),
    .loader_request    (init_loader_request),
    .loader_grant      (init_loader_grant),
    .loader_enable     (init_loader_enable),
    .loader_write      (init_loader_write),
    .loader_address    (init_loader_address),
    .loader_write_data (init_loader_write_data),
    .memory_enable     (init_enable),
    .memory_write      (init_write),
    .memory_address    (init_address),
    .memory_write_data (init_write_data)
  );

  sram_1p #(.WORDS(512), .BITS(64)) u_ctx_init (
    .clk        (core_clk),
    .rst_n      (datapath_rst_n),
    .enable     (init_enable),
    .write      (init_write),
    .address    (init_address),
    .write_data (init_write_data),
    .read_data  (init_read_data)
  );

  //--------------------------------------------------------------------------
  // decoder

  cabac_dec u_cabac_dec (
    .clk               (core_clk),
    .rst_n             (datapath_rst_n),
    .slice_valid       (slice_valid),
    .slice_ready       (slice_ready),
    .slice_kind        (slice_kind),
    .slice_word        (slice_word),
    .init_req          (init_decoder_request),
    .init_grant        (init_decoder_grant),
    .init_enable       (init_decoder_enable),
    .init_write        (),
    .init_address      (init_decoder_address),
    .init_write_data   (),
    .init_read_data    (init_read_data),
    .ctx_write_enable  (ctx_dec_write_enable),
    .ctx_write_address (ctx_dec_write_address),
    .ctx_write_data    (ctx_dec_write_data),
    .ctx_read_enable   (ctx_dec_read_enable),
    .ctx_read_address  (ctx_dec_read_address),
    .ctx_read_data     (ctx_dec_read_data),
    .nbr_enable        (nbr_orig_enable),
    .nbr_write         (nbr_orig_write),
    .nbr_address       (nbr_orig_address),
    .nbr_write_data    (nbr_orig_write_data),
    .nbr_read_data     (nbr_orig_read_data),
    .append_valid      (append_valid),
    .append_ready      (append_ready),
    .append_data       (append_data),
    .patch_valid       (patch_valid),
    .patch_offset      (patch_offset),
    .patch_data        (patch_data),
    .commit            (record_commit),
    .discard           (record_discard),
    .slice_start       (dec_slice_start),
    .params            (dec_slice_params),
    .mb_start          (dec_mb_start),
    .mb_addr           (dec_mb_addr),
    .mb_skip           (dec_mb_skip),
    .mb_type_valid     (dec_mb_type_valid),
    .mb_type           (dec_mb_type),
    .sub_mb_valid      (dec_sub_mb_valid),
    .sub_mb_type       (dec_sub_mb_type),
    .ref_valid         (dec_ref_valid),
    .ref_index         (dec_ref_index),
    .ref_value         (dec_ref_value),
    .mvd_valid         (dec_mvd_valid),
    .mvd_part          (dec_mvd_part),
    .mvd_x             (dec_mvd_x),
    .mvd_y             (dec_mvd_y),
    .cbp_valid         (dec_cbp_valid),
    .cbp               (dec_cbp),
    .qp_valid          (dec_qp_valid),
    .qp_delta          (dec_qp_delta),
    .coef_valid        (dec_coef_valid),
    .coef_abs          (dec_coef_abs),
    .mb_done           (dec_mb_done),
    .mb_abort          (dec_mb_abort),
    .mv_valid          (dec_mv_valid),
    .mv_part           (dec_mv_part),
    .mv_x              (dec_mv_x),
    .mv_y              (dec_mv_y),
    .mv_pending        (dec_mv_pending),
    .ready_for_mb      (dec_ready_for_mb),
    .slice_error       (slice_error),
    .bins_times_three  (decoder_bins_times_three),
    .bins_final        (decoder_bins_final)
  );

  sram_2p #(.WORDS(512), .BITS(16)) u_ctx_dec (
    .clk           (core_clk),
    .rst_n         (datapath_rst_n),
    .write_enable  (ctx_dec_write_enable),
    .write_address (ctx_dec_write_address),
    .write_data    (ctx_dec_write_data),
    .read_enable   (ctx_dec_read_enable),
    .read_address  (ctx_dec_read_address),
    .read_data     (ctx_dec_read_data)
  );

  sram_1p #(.WORDS(256), .BITS(64)) u_nbr_orig (
    .clk        (core_clk),
    .rst_n      (datapath_rst_n),
    .enable     (nbr_orig_enable),
    .write      (nbr_orig_write),
    .address    (nbr_orig_address),
    .write_data (nbr_orig_write_data),
    .read_data  (nbr_orig_read_data)
  );

  //--------------------------------------------------------------------------
  // macroblock rewrite and syntax buffer

  mb_rewrite u_mb_rewrite (
    .clk                 (core_clk),
    .rst_n               (datapath_rst_n),
    .skip_threshold      (skip_threshold),
    .skip_made           (skip_made),
    .dec_slice_start     (dec_slice_start),
    .dec_slice_params    (dec_slice_params),
    .dec_mb_start        (dec_mb_start),
    .dec_mb_addr         (dec_mb_addr),
    .dec_mb_skip         (dec_mb_skip),
    .dec_mb_type_valid   (dec_mb_type_valid),
    .dec_mb_type         (dec_mb_type),
    .dec_sub_mb_valid    (dec_sub_mb_valid),
    .dec_sub_mb_type     (dec_sub_mb_type),
    .dec_ref_valid       (dec_ref_valid),
    .dec_ref_index       (dec_ref_index),
    .dec_ref_value       (dec_ref_value),
    .dec_mvd_valid       (dec_mvd_valid),
    .dec_mvd_part        (dec_mvd_part),
    .dec_mvd_x           (dec_mvd_x),
    .dec_mvd_y           (dec_mvd_y),
    .dec_cbp_valid       (dec_cbp_valid),
    .dec_cbp             (dec_cbp),
    .dec_qp_valid        (dec_qp_valid),
    .dec_qp_delta        (dec_qp_delta),
    .dec_coef_valid      (dec_coef_valid),
    .dec_coef_abs        (dec_coef_abs),
    .dec_mb_done         (dec_mb_done),
    .dec_mb_abort        (dec_mb_abort),
    .dec_mv_valid        (dec_mv_valid),
    .dec_mv_part         (dec_mv_part),
    .dec_mv_x            (dec_mv_x),
    .dec_mv_y            (dec_mv_y),
    .dec_mv_pending      (dec_mv_pending),
    .dec_ready_for_mb    (dec_ready_for_mb),
    .decision_valid      (decision_valid),
    .decision_ready      (decision_ready),
    .decision_skip       (decision_skip),
    .decision_qp_present (decision_qp_present),
    .decision_qp_delta   (decision_qp_delta),
    .enc_slice_start     (enc_slice_start),
    .enc_slice_params    (enc_slice_params),
    .enc_mb_start        (enc_mb_start),
    .enc_mb_addr         (enc_mb_addr),
    .enc_ready_for_mb    (enc_ready_for_mb),
    .enc_mb_info_valid   (enc_mb_info_valid),
    .enc_skip_out        (enc_skip_out),
    .enc_mb_type         (enc_mb_type),
    .enc_sub_mb_type     (enc_sub_mb_type),
    .enc_refs            (enc_refs),
    .enc_mv_valid        (enc_mv_valid),
    .enc_mv_part         (enc_mv_part),
    .enc_mv_x            (enc_mv_x),
    .enc_mv_y            (enc_mv_y),
    .enc_mvd_valid       (enc_mvd_valid),
    .enc_mvd_part        (enc_mvd_part),
    .enc_mvd_x           (enc_mvd_x),
    .enc_mvd_y           (enc_mvd_y),
    .enc_mb_done         (enc_mb_done),
    .mv_orig_enable      (mv_orig_enable),
    .mv_orig_write       (mv_orig_write),
    .mv_orig_address     (mv_orig_address),
    .mv_orig_write_data  (mv_orig_write_data),
    .mv_orig_read_data   (mv_orig_read_data),
    .mv_rew_enable       (mv_rew_enable),
    .mv_rew_write        (mv_rew_write),
    .mv_rew_address      (mv_rew_address),
    .mv_rew_write_data   (mv_rew_write_data),
    .mv_rew_read_data    (mv_rew_read_data)
  );

  sram_1p #(.WORDS(512), .BITS(32)) u_mv_orig (
    .clk        (core_clk),
    .rst_n      (datapath_rst_n),
    .enable     (mv_orig_enable),
    .write      (mv_orig_write),
    .address    (mv_orig_address),
    .write_data (mv_orig_write_data),
    .read_data  (mv_orig_read_data)
  );

  sram_1p #(.WORDS(512), .BITS(32)) u_mv_rew (
    .clk        (core_clk),
    .rst_n      (datapath_rst_n),
    .enable     (mv_rew_enable),
    .write      (mv_rew_write),
    .address    (mv_rew_address),
    .write_data (mv_rew_write_data),
    .read_data  (mv_rew_read_data)
  );

  syntax_buffer u_syntax_buffer (
    .clk                (core_clk),
    .rst_n              (datapath_rst_n),
    .append_valid       (append_valid),
    .append_ready       (append_ready),
    .append_data        (append_data),
    .patch_valid        (patch_valid),
    .patch_offset       (patch_offset),
    .patch_data         (patch_data),
    .commit             (record_commit),
    .discard            (record_discard),
    .read_count         (read_count),
    .read_pop           (read_pop),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .syn0_write_enable  (syn0_write_enable),
    .syn0_write_address (syn0_write_address),
    .syn0_write_data    (syn0_write_data),
    .syn0_read_enable   (syn0_read_enable),
    .syn0_read_address  (syn0_read_address),
    .syn0_read_data     (syn0_read_data),
    .syn1_write_enable  (syn1_write_enable),
    .syn1_write_address (syn1_write_address),
    .syn1_write_data    (syn1_write_data),
    .syn1_read_enable   (syn1_read_enable),
    .syn1_read_address  (syn1_read_address),
    .syn1_read_data     (syn1_read_data)
  );

  sram_2p #(.WORDS(512), .BITS(32)) u_syn_0 (
    .clk           (core_clk),
    .rst_n         (datapath_rst_n),
    .write_enable  (syn0_write_enable),
    .write_address (syn0_write_address),
    .write_data    (syn0_write_data),
    .read_enable   (syn0_read_enable),
    .read_address  (syn0_read_address),
    .read_data     (syn0_read_data)
  );

  sram_2p #(.WORDS(512), .BITS(32)) u_syn_1 (
    .clk           (core_clk),
    .rst_n         (datapath_rst_n),
    .write_enable  (syn1_write_enable),
    .write_address (syn1_write_address),
    .write_data    (syn1_write_data),
    .read_enable   (syn1_read_enable),
    .read_address  (syn1_read_address),
    .read_data     (syn1_read_data)
  );

  //--------------------------------------------------------------------------
  // encoder

  cabac_enc u_cabac_enc (
    .clk                 (core_clk),
    .rst_n               (datapath_rst_n),
    .scan_en             (scan_en),
    .enc_ready_for_mb    (enc_ready_for_mb),
    .read_count          (read_count),
    .read_pop            (read_pop),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .decision_valid      (decision_valid),
    .decision_ready      (decision_ready),
    .decision_skip       (decision_skip),
    .decision_qp_present (decision_qp_present),
    .decision_qp_delta   (decision_qp_delta),
    .enc_slice_start     (enc_slice_start),
    .enc_slice_params    (enc_slice_params),
    .enc_mb_start        (enc_mb_start),
    .enc_mb_addr         (enc_mb_addr),
    .enc_mb_info_valid   (enc_mb_info_valid),
    .enc_skip_out        (enc_skip_out),
    .enc_mb_type         (enc_mb_type),
    .enc_sub_mb_type     (enc_sub_mb_type),
    .enc_refs            (enc_refs),
    .enc_mv_valid        (enc_mv_valid),
    .enc_mv_part         (enc_mv_part),
    .enc_mv_x            (enc_mv_x),
    .enc_mv_y            (enc_mv_y),
    .mvd_valid           (enc_mvd_valid),
    .mvd_part            (enc_mvd_part),
    .mvd_x               (enc_mvd_x),
    .mvd_y               (enc_mvd_y),
    .enc_mb_done         (enc_mb_done),
    .init_req            (init_encoder_request),
    .init_grant          (init_encoder_grant),
    .init_enable         (init_encoder_enable),
    .init_write          (),
    .init_address        (init_encoder_address),
    .init_write_data     (),
    .init_read_data      (init_read_data),
    .nbr_enable          (nbr_rew_enable),
    .nbr_write           (nbr_rew_write),
    .nbr_address         (nbr_rew_address),
    .nbr_write_data      (nbr_rew_write_data),
    .nbr_read_data       (nbr_rew_read_data),
    .ctx_write_enable    (ctx_enc_write_enable),
    .ctx_write_address   (ctx_enc_write_address),
    .ctx_write_data      (ctx_enc_write_data),
    .ctx_read_enable     (ctx_enc_read_enable),
    .ctx_read_address    (ctx_enc_read_address),
    .ctx_read_data       (ctx_enc_read_data),
    .enc_valid           (enc_valid),
    .enc_ready           (enc_ready),
    .enc_byte            (enc_byte),
    .enc_last            (enc_last),
    .enc_bins_times_three (enc_bins_times_three)
  );

  sram_2p #(.WORDS(512), .BITS(16)) u_ctx_enc (
    .clk           (core_clk),
    .rst_n         (datapath_rst_n),
    .write_enable  (ctx_enc_write_enable),
    .write_address (ctx_enc_write_address),
    .write_data    (ctx_enc_write_data),
    .read_enable   (ctx_enc_read_enable),
    .read_address  (ctx_enc_read_address),
    .read_data     (ctx_enc_read_data)
  );

  sram_1p #(.WORDS(256), .BITS(64)) u_nbr_rew (
    .clk        (core_clk),
    .rst_n      (datapath_rst_n),
    .enable     (nbr_rew_enable),
    .write      (nbr_rew_write),
    .address    (nbr_rew_address),
    .write_data (nbr_rew_write_data),
    .read_data  (nbr_rew_read_data)
  );

  //--------------------------------------------------------------------------
  // output stream

  out_sequencer u_out_sequencer (
    .clk         (core_clk),
    .rst_n       (datapath_rst_n),
    .stream_hold (stream_hold),
    .side_valid  (side_valid),
    .side_kind   (side_data[9:8]),
    .side_byte   (side_data[7:0]),
    .side_fresh  (side_data[10]),
    .side_pop    (side_pop),
    .enc_valid   (enc_valid),
    .enc_byte    (enc_byte),
    .enc_last    (enc_last),
    .enc_bins_times_three (enc_bins_times_three),
    .enc_ready   (enc_ready),
    .fifo_push   (out_push),
    .fifo_data   (out_push_data),
    .fifo_start  (out_push_start),
    .fifo_full   (out_full),
    .slice_left  (slice_left)
  );

  out_fifo u_out_fifo (
    .core_clk   (core_clk),
    .core_rst_n (out_write_rst_n),
    .push       (out_push),
    .push_data  (out_push_data),
    .push_start (out_push_start),
    .full       (out_full),
    .io_clk     (io_clk),
    .io_rst_n   (stream_rst_n),
    .pop        (out_fifo_pop),
    .valid      (out_fifo_valid),
    .data       (out_fifo_data),
    .start      (out_fifo_start)
  );

  out_port u_out_port (
    .clk        (io_clk),
    .rst_n      (stream_rst_n),
    .fifo_valid (out_fifo_valid),
    .fifo_data  (out_fifo_data),
    .fifo_start (out_fifo_start),
    .pop        (out_fifo_pop),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_ready  (out_ready)
  );

  //--------------------------------------------------------------------------
  // register ring and register file

  ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .ring_in         (ring_in),
    .ring_sync       (ring_sync),
    .ring_out        (ring_out),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .reply_data      (ring_reply_data)
  );

  reg_file u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_address    (ring_request_address),
    .request_data       (ring_request_data),
    .acknowledge        (ring_acknowledge),
    .reply_data         (ring_reply_data),
    .drop_nonref        (drop_nonref),
    .transrate          (transrate),
    .core_reset         (core_reset),
    .stream_reset       (stream_reset),
    .skip_threshold     (skip_threshold),
    .init_loaded        (init_loaded),
    .load_begin         (load_begin),
    .load_complete      (load_complete),
    .slice_error        (slice_error),
    .ref_mismatch       (ref_mismatch),
    .init_short         (init_short),
    .parse_error        (parse_error),
    .picture_received   (picture_received),
    .slice_transrated   (slice_transrated),
    .macroblock_skipped (skip_made),
    .interrupt          (interrupt_core)
  );

  // interrupt, synchronized and driven from an io_clk register
  sync_2ff u_sync_interrupt (
    .clk   (io_clk),
    .rst_n (io_rst_n),
    .d     (interrupt_core),
    .q     (interrupt_io)
  );

  always_ff @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= interrupt_io;
    end
  end

endmodule
