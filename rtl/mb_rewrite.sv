// Macroblock rewrite: original-view vectors, skip decision, output QP deltas and rewritten-view MVDs.
//
// The original view rebuilds each L0 vector from the decoder's MVD and hands it back for the MV slot
// of the record. From the same predictor it learns whether a P_L0_16x16 macroblock with ref_idx 0 sits
// on its P_Skip vector, adds the residual measure and the QP, and queues one decision a record for the
// encoder. The rewritten view follows the encoder, which may lag by more than a row, and re-predicts
// each MVD from the record's vectors and its own neighbours. Every event of the decoder and every
// notice of the encoder is registered on entry, because both units sit apart from this one on the
// die and the encoder's macroblock start follows our own ready in the same cycle. So mv_pending also
// covers a vector difference held there, and each ready falls while a held slice or macroblock start
// has not yet reached its view.
module mb_rewrite #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] skip_threshold,
  output logic        skip_made,

  // original view, from the decoder
  input  logic        dec_slice_start,
  input  logic [63:0] dec_slice_params,
  input  logic        dec_mb_start,
  input  logic [12:0] dec_mb_addr,
  input  logic        dec_mb_skip,
  input  logic        dec_mb_type_valid,
  input  logic [4:0]  dec_mb_type,
  input  logic        dec_sub_mb_valid,
  input  logic [7:0]  dec_sub_mb_type,
  input  logic        dec_ref_valid,
  input  logic [1:0]  dec_ref_index,
  input  logic [4:0]  dec_ref_value,
  input  logic        dec_mvd_valid,
  input  logic [3:0]  dec_mvd_part,
  input  logic [14:0] dec_mvd_x,
  input  logic [12:0] dec_mvd_y,
  input  logic        dec_cbp_valid,
  input  logic [5:0]  dec_cbp,
  input  logic        dec_qp_valid,
  input  logic [6:0]  dec_qp_delta,
  input  logic        dec_coef_valid,
  input  logic [15:0] dec_coef_abs,
  input  logic        dec_mb_done,
  input  logic        dec_mb_abort,
  output logic        dec_mv_valid,
  output logic [3:0]  dec_mv_part,
  output logic [13:0] dec_mv_x,
  output logic [11:0] dec_mv_y,
  output logic        dec_mv_pending,
  output logic        dec_ready_for_mb,

  // decision queue
  output logic        decision_valid,
  input  logic        decision_ready,
  output logic        decision_skip,
  output logic        decision_qp_present,
  output logic [6:0]  decision_qp_delta,

  // rewritten view, from the encoder
  input  logic        enc_slice_start,
  input  logic [63:0] enc_slice_params,
  input  logic        enc_mb_start,
  input  logic [12:0] enc_mb_addr,
  output logic        enc_ready_for_mb,
  input  logic        enc_mb_info_valid,
  input  logic        enc_skip_out,
  input  logic [4:0]  enc_mb_type,
  input  logic [7:0]  enc_sub_mb_type,
  input  logic [19:0] enc_refs,
  input  logic        enc_mv_valid,
  input  logic [3:0]  enc_mv_part,
  input  logic [13:0] enc_mv_x,
  input  logic [11:0] enc_mv_y,
  output logic        enc_mvd_valid,
  output logic [3:0]  enc_mvd_part,
  output logic [14:0] enc_mvd_x,
  output logic [12:0] enc_mvd_y,
  input  logic        enc_mb_done,

  // above-row vector memories
  output logic        mv_orig_enable,
  output logic        mv_orig_write,
  output logic [8:0]  mv_orig_address,
  output logic [31:0] mv_orig_write_data,
  input  logic [31:0] mv_orig_read_data,
  output logic        mv_rew_enable,
  output logic        mv_rew_write,
  output logic [8:0]  mv_rew_address,
  output logic [31:0] mv_rew_write_data,
  input  logic [31:0] mv_rew_read_data
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH) + 1;

  // decoder events, registered
  logic                  event_slice_start;
  logic [63:0]           event_params;
  logic                  event_mb_start;
  logic                  event_mb_skip;
  logic                  event_type_valid;
  logic [4:0]            event_type;
  logic                  event_sub_valid;
  logic [7:0]            event_sub_type;
  logic                  event_ref_valid;
  logic [1:0]            event_ref_index;
  logic [4:0]            event_ref_value;
  logic                  event_mvd_valid;
  logic [3:0]            event_mvd_part;
  logic [14:0]           event_mvd_x;
  logic [12:0]           event_mvd_y;
  logic                  event_cbp_valid;
  logic [5:0]            event_cbp;
  logic                  event_qp_valid;
  logic [6:0]            event_qp_delta;
  logic                  event_coef_valid;
  logic [15:0]           event_coef_abs;
  logic                  event_mb_done;
  logic                  event_mb_abort;

  // encoder notices, registered
  logic                  notice_slice_start;
  logic [63:0]           notice_params;
  logic                  notice_mb_start;
  logic                  notice_info_valid;
  logic                  notice_skip_out;
  logic [4:0]            notice_mb_type;
  logic [7:0]            notice_sub_type;
  logic [19:0]           notice_refs;
  logic                  notice_mv_valid;
  logic [3:0]            notice_mv_part;
  logic [13:0]           notice_mv_x;
  logic [11:0]           notice_mv_y;
  logic                  rew_ready;
  logic                  dec_idle;
  logic                  enc_idle;
  logic                  orig_restart;
  logic                  orig_start_n;
  logic                  orig_read_start;
  logic                  rew_restart;
  logic                  rew_start_n;
  logic                  rew_read_start;
  logic                  dec_ready_late;
  logic                  enc_ready_late;

  logic [3:0]            orig_shape;
  logic [3:0]            orig_shape_next;
  logic [7:0]            orig_sub_next;
  logic [7:0]            orig_sub_type;
  logic [19:0]           orig_refs;
  logic                  orig_ready;
  logic                  orig_result_valid;
  logic [14:0]           orig_result_x;
  logic [12:0]           orig_result_y;
  logic                  orig_skip_match;
  logic                  orig_pending;
  logic                  decision_open;
  logic                  deciding;
  logic                  push;
  logic                  push_skip;
  logic                  push_qp_present;
  logic [6:0]            push_qp_delta;
  logic [COUNT_BITS-1:0] queue_count;
  logic [3:0]            rew_shape;
  logic [3:0]            rew_shape_next;
  logic [7:0]            rew_sub_next;
  logic [7:0]            rew_sub_type;
  logic [19:0]           rew_refs;
  logic                  rew_skip;
  logic [14:0]           rew_result_x;
  logic [12:0]           rew_result_y;
  logic                  rew_skip_match;
  logic                  rew_pending;

  // The macroblock address follows from first_mb and the count of macroblocks, and the encoder's
  // end of macroblock adds nothing that the view does not already know, so these inputs stay open.
  logic                  unused;
  assign unused = ^{dec_mb_addr, enc_mb_addr, enc_mb_done, event_params[63:33], event_params[25:21],
                    event_params[7:6], notice_params[63:33], notice_params[25:21], notice_params[7:0],
                    orig_result_x[14], orig_result_y[12], rew_skip_match, rew_pending};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_slice_start <= 1'b0;
      event_params <= 64'd0;
      event_mb_start <= 1'b0;
      event_mb_skip <= 1'b0;
      event_type_valid <= 1'b0;
      event_type <= 5'd0;
      event_sub_valid <= 1'b0;
      event_sub_type <= 8'd0;
      event_ref_valid <= 1'b0;
      event_ref_index <= 2'd0;
      event_ref_value <= 5'd0;
      event_mvd_valid <= 1'b0;
      event_mvd_part <= 4'd0;
      event_mvd_x <= 15'd0;
      event_mvd_y <= 13'd0;
      event_cbp_valid <= 1'b0;
      event_cbp <= 6'd0;
      event_qp_valid <= 1'b0;
      event_qp_delta <= 7'd0;
      event_coef_valid <= 1'b0;
      event_coef_abs <= 16'd0;
      event_mb_done <= 1'b0;
      event_mb_abort <= 1'b0;
    end else begin
      event_slice_start <= dec_slice_start;
      if (dec_slice_start) begin
        event_params <= dec_slice_params;
      end
      event_mb_start <= dec_mb_start;
      event_mb_skip <= dec_mb_skip;
      event_type_valid <= dec_mb_type_valid;
      event_type <= dec_mb_type;
      event_sub_valid <= dec_sub_mb_valid;
      event_sub_type <= dec_sub_mb_type;
      event_ref_valid <= dec_ref_valid;
      event_ref_index <= dec_ref_index;
      event_ref_value <= dec_ref_value;
      event_mvd_valid <= dec_mvd_valid;
      event_mvd_part <= dec_mvd_part;
      event_mvd_x <= dec_mvd_x;
      event_mvd_y <= dec_mvd_y;
      event_cbp_valid <= dec_cbp_valid;
      event_cbp <= dec_cbp;
      event_qp_valid <= dec_qp_valid;
      event_qp_delta <= dec_qp_delta;
      event_coef_valid <= dec_coef_valid;
      event_coef_abs <= dec_coef_abs;
      event_mb_done <= dec_mb_done;
      event_mb_abort <= dec_mb_abort;
    end
  end

  // The views take mb_type as a one-hot partition shape {P_8x8 or intra, 8x16, 16x8, 16x16},
  // decoded here on entry because the shape leads their select logic.
  function automatic logic [3:0] shape_of(logic [4:0] kind);
    shape_of = {kind > 5'd2, kind == 5'd2, kind == 5'd1, kind == 5'd0};
  endfunction

  // The views work out the partition shape a cycle ahead from the next fields and counters. The
  // starts that clear them are registered once more for that alone (restart, start_n), apart from
  // the event and notice registers that reach the whole of each view, and start_n is inverted so
  // that synthesis cannot merge it with them. The read at a macroblock start has a copy of its own
  // as well (read_start). It resets to 1 to stay apart from the event register. That is harmless,
  // because the start read also needs a width above two, which only a slice start sets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orig_restart <= 1'b0;
      orig_start_n <= 1'b1;
      orig_read_start <= 1'b1;
      rew_restart <= 1'b0;
      rew_start_n <= 1'b1;
      rew_read_start <= 1'b1;
    end else begin
      orig_restart <= dec_slice_start || dec_mb_start;
      orig_start_n <= !dec_mb_start;
      orig_read_start <= dec_mb_start;
      rew_restart <= enc_slice_start || enc_mb_start;
      rew_start_n <= !enc_mb_start;
      rew_read_start <= enc_mb_start;
    end
  end

  // Original view: macroblock fields. A skipped macroblock keeps the cleared fields, which
  // describe one 16x16 partition with ref_idx 0.
  always_comb begin
    if (!orig_start_n) begin
      orig_shape_next = 4'b0001;
      orig_sub_next = 8'd0;
    end else begin
      orig_shape_next = event_type_valid ? shape_of(event_type) : orig_shape;
      orig_sub_next = event_sub_valid ? event_sub_type : orig_sub_type;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orig_shape <= 4'b0001;
      orig_sub_type <= 8'd0;
    end else begin
      orig_shape <= orig_shape_next;
      orig_sub_type <= orig_sub_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orig_refs <= 20'd0;
    end else if (event_mb_start) begin
      orig_refs <= 20'd0;
    end else begin
      // constant selects only, because a variable-offset part-select write
      // comes back from Yosys in a form that Verilator simulates wrongly
      if (event_ref_valid) begin
        for (int p = 0; p < 4; p++) begin
          if (event_ref_index == 2'(p)) begin
            orig_refs[5*p +: 5] <= event_ref_value;
          end
        end
      end
    end
  end

  mb_rewrite_view #(
    .REWRITTEN(1'b0)
  ) u_orig (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_start      (event_slice_start),
    .first_mb         (event_params[20:8]),
    .width            (event_params[32:26]),
    .ready            (orig_ready),
    .mb_start         (event_mb_start),
    .restart          (orig_restart),
    .read_start       (orig_read_start),
    .intra            (event_type_valid && event_type >= 5'd5),
    .skip             (event_mb_skip),
    .mb_shape         (orig_shape),
    .sub_mb_type      (orig_sub_type),
    .mb_shape_next    (orig_shape_next),
    .sub_mb_type_next (orig_sub_next),
    .refs             (orig_refs),
    .part_valid       (event_mvd_valid),
    .part_index       (event_mvd_part),
    .part_x           (event_mvd_x),
    .part_y           (event_mvd_y),
    .result_valid     (orig_result_valid),
    .result_index     (dec_mv_part),
    .result_x         (orig_result_x),
    .result_y         (orig_result_y),
    .skip_match       (orig_skip_match),
    .pending          (orig_pending),
    .memory_enable    (mv_orig_enable),
    .memory_write     (mv_orig_write),
    .memory_address   (mv_orig_address),
    .memory_write_data(mv_orig_write_data),
    .memory_read_data (mv_orig_read_data)
  );

  assign dec_mv_valid = orig_result_valid;
  assign dec_mv_x = orig_result_x[13:0];
  assign dec_mv_y = orig_result_y[11:0];
  assign dec_mv_pending = orig_pending || event_mvd_valid;

  // skip decision and QP
  mb_rewrite_decide u_decide (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_start    (event_slice_start),
    .slice_qp       (event_params[5:0]),
    .skip_threshold (skip_threshold),
    .mb_start       (event_mb_start),
    .mb_skip        (event_mb_skip),
    .mb_type_valid  (event_type_valid),
    .mb_type        (event_type),
    .ref_valid      (event_ref_valid),
    .ref_index      (event_ref_index),
    .ref_value      (event_ref_value),
    .cbp_valid      (event_cbp_valid),
    .cbp            (event_cbp),
    .qp_valid       (event_qp_valid),
    .qp_delta       (event_qp_delta),
    .coef_valid     (event_coef_valid),
    .coef_abs       (event_coef_abs),
    .mb_done        (event_mb_done),
    .mb_abort       (event_mb_abort),
    .vector_valid   (orig_result_valid),
    .vector_match   (orig_skip_match),
    .vector_pending (orig_pending),
    .open           (decision_open),
    .deciding       (deciding),
    .push           (push),
    .push_skip      (push_skip),
    .push_qp_present(push_qp_present),
    .push_qp_delta  (push_qp_delta),
    .made_skip      (skip_made)
  );

  mb_rewrite_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(9)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (push),
    .push_data({push_skip, push_qp_present, push_qp_delta}),
    .pop_valid(decision_valid),
    .pop_ready(decision_ready),
    .pop_data ({decision_skip, decision_qp_present, decision_qp_delta}),
    .count    (queue_count)
  );

  // A macroblock may start once the open one's decision is taken, and when the decision in the
  // register, the open one and the new one all fit in the queue. Both readies leave from flops one
  // cycle late. Neither can fall but by a start, and a start that enters the event or notice
  // register clears them in the same edge, so each ready is a flop of its own and no gate of ours
  // sits on the decoder's or the encoder's path. The held starts are seen through flops of their
  // own (dec_idle, enc_idle), which synthesis cannot merge with the event and notice registers
  // that reach the whole of each view.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_idle <= 1'b1;
      enc_idle <= 1'b1;
      dec_ready_late <= 1'b0;
      enc_ready_late <= 1'b0;
    end else begin
      dec_idle <= !dec_slice_start && !dec_mb_start;
      enc_idle <= !enc_slice_start && !enc_mb_start;
      dec_ready_late <= orig_ready && dec_idle && (!decision_open || deciding) &&
                        (queue_count + COUNT_BITS'(push) + COUNT_BITS'(decision_open) < COUNT_BITS'(QUEUE_DEPTH)) &&
                        !dec_slice_start && !dec_mb_start;
      enc_ready_late <= rew_ready && enc_idle && !enc_slice_start && !enc_mb_start;
    end
  end

  assign dec_ready_for_mb = dec_ready_late;
  assign enc_ready_for_mb = enc_ready_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_slice_start <= 1'b0;
      notice_params <= 64'd0;
      notice_mb_start <= 1'b0;
      notice_info_valid <= 1'b0;
      notice_skip_out <= 1'b0;
      notice_mb_type <= 5'd0;
      notice_sub_type <= 8'd0;
      notice_refs <= 20'd0;
      notice_mv_valid <= 1'b0;
      notice_mv_part <= 4'd0;
      notice_mv_x <= 14'd0;
      notice_mv_y <= 12'd0;
    end else begin
      notice_slice_start <= enc_slice_start;
      if (enc_slice_start) begin
        notice_params <= enc_slice_params;
      end
      notice_mb_start <= enc_mb_start;
      notice_info_valid <= enc_mb_info_valid;
      notice_skip_out <= enc_skip_out;
      notice_mb_type <= enc_mb_type;
      notice_sub_type <= enc_sub_mb_type;
      notice_refs <= enc_refs;
      notice_mv_valid <= enc_mv_valid;
      notice_mv_part <= enc_mv_part;
      notice_mv_x <= enc_mv_x;
      notice_mv_y <= enc_mv_y;
    end
  end

  // Rewritten view: macroblock fields from the record, cleared at the start like the original
  // view's so that a skip finds the 16x16 shape at once.
  always_comb begin
    if (notice_info_valid) begin
      rew_shape_next = notice_skip_out ? 4'b0001 : shape_of(notice_mb_type);
      rew_sub_next = notice_sub_type;
    end else if (!rew_start_n) begin
      rew_shape_next = 4'b0001;
      rew_sub_next = 8'd0;
    end else begin
      rew_shape_next = rew_shape;
      rew_sub_next = rew_sub_type;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rew_shape <= 4'b0001;
      rew_sub_type <= 8'd0;
      rew_refs <= 20'd0;
      rew_skip <= 1'b0;
    end else begin
      rew_shape <= rew_shape_next;
      rew_sub_type <= rew_sub_next;
      if (notice_info_valid) begin
        rew_refs <= notice_skip_out ? 20'd0 : notice_refs;
        rew_skip <= notice_skip_out;
      end else if (notice_mb_start) begin
        rew_refs <= 20'd0;
        rew_skip <= 1'b0;
      end
    end
  end

  mb_rewrite_view #(
    .REWRITTEN(1'b1)
  ) u_rew (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_start      (notice_slice_start),
    .first_mb         (notice_params[20:8]),
    .width            (notice_params[32:26]),
    .ready            (rew_ready),
    .mb_start         (notice_mb_start),
    .restart          (rew_restart),
    .read_start       (rew_read_start),
    .intra            (notice_info_valid && !notice_skip_out && notice_mb_type >= 5'd5),
    .skip             (notice_info_valid && notice_skip_out),
    .mb_shape         (rew_shape),
    .sub_mb_type      (rew_sub_type),
    .mb_shape_next    (rew_shape_next),
    .sub_mb_type_next (rew_sub_next),
    .refs             (rew_refs),
    .part_valid       (notice_mv_valid && !rew_skip),
    .part_index       (notice_mv_part),
    .part_x           ({notice_mv_x[13], notice_mv_x}),
    .part_y           ({notice_mv_y[11], notice_mv_y}),
    .result_valid     (enc_mvd_valid),
    .result_index     (enc_mvd_part),
    .result_x         (rew_result_x),
    .result_y         (rew_result_y),
    .skip_match       (rew_skip_match),
    .pending          (rew_pending),
    .memory_enable    (mv_rew_enable),
    .memory_write     (mv_rew_write),
    .memory_address   (mv_rew_address),
    .memory_write_data(mv_rew_write_data),
    .memory_read_data (mv_rew_read_data)
  );

  assign enc_mvd_x = rew_result_x;
  assign enc_mvd_y = rew_result_y;

endmodule
