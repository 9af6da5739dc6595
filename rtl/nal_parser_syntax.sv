// Syntax reader for sequence and picture parameter sets and slice headers. It
// takes one RBSP byte at a time and reads one bit a cycle into the field named
// by its state (fixed length, ue or se Exp-Golomb). The value of a finished
// field and its sums are registered first, and the state acts on them in the
// cycle after. A slice header ends in a decision: transrate with the slice
// parameter word, or pass through (with parse_error when the syntax is broken).
// The requests of the parser (start, byte, NAL end) are registered on entry, so
// no request follows in the next cycle. byte_ready and finished are flops that
// rise one cycle after the state that raises them.
module nal_parser_syntax (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [4:0]  nal_type,
  input  logic [1:0]  nal_ref_idc,
  input  logic [1:0]  program_index,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_ready,
  input  logic        nal_end,

  output logic        finished,
  output logic        transrate,
  output logic [63:0] params,
  output logic        parse_error
);

  // field kinds
  localparam logic [1:0] KIND_U  = 2'd0;
  localparam logic [1:0] KIND_UE = 2'd1;
  localparam logic [1:0] KIND_SE = 2'd2;

  // states
  typedef enum logic [6:0] {
    IDLE, DONE, ABORT, FAIL,
    SPS_PROFILE, SPS_CONSTRAINT, SPS_LEVEL, SPS_ID, SPS_CHROMA, SPS_SEPARATE,
    SPS_DEPTH_LUMA, SPS_DEPTH_CHROMA, SPS_BYPASS, SPS_MATRIX, SPS_LIST_FLAG,
    SPS_DELTA_SCALE, SPS_LOG2_FRAME, SPS_POC_TYPE, SPS_LOG2_POC, SPS_POC_ZERO,
    SPS_OFFSET_NONREF, SPS_OFFSET_FIELD, SPS_CYCLE, SPS_OFFSET_REF, SPS_MAX_REF,
    SPS_GAPS, SPS_WIDTH, SPS_HEIGHT, SPS_FRAME_MBS, SPS_COMMIT,
    PPS_ID, PPS_SPS_ID, PPS_ENTROPY, PPS_BOTTOM, PPS_GROUPS, PPS_REF_L0,
    PPS_REF_L1, PPS_WEIGHTED, PPS_BIPRED, PPS_QP, PPS_QS, PPS_CHROMA_OFFSET,
    PPS_DEBLOCK, PPS_CONSTRAINED, PPS_REDUNDANT, PPS_T8X8, PPS_TAIL,
    SH_FIRST_MB, SH_TYPE, SH_PPS_ID, SH_LOOKUP_PPS, SH_LOOKUP_SPS, SH_FRAME_NUM,
    SH_IDR_ID, SH_POC_LSB, SH_POC_BOTTOM, SH_POC_DELTA0, SH_POC_DELTA1,
    SH_REDUNDANT, SH_OVERRIDE, SH_NUM_REF, SH_RPLM_FLAG, SH_RPLM_IDC,
    SH_RPLM_VALUE, SH_LUMA_DENOM, SH_CHROMA_DENOM, SH_LUMA_FLAG, SH_LUMA_WEIGHT,
    SH_LUMA_OFFSET, SH_CHROMA_FLAG, SH_CHROMA_VALUE, SH_NO_OUTPUT, SH_LONG_TERM,
    SH_ADAPTIVE, SH_MMCO, SH_MMCO_FIRST, SH_MMCO_SECOND, SH_CABAC_IDC,
    SH_QP_DELTA, SH_DEBLOCK_IDC, SH_ALPHA, SH_BETA, SH_ALIGN, SH_DECIDE
  } state_t;

  state_t      state;
  state_t      next_state;

  // requests of the parser, registered
  logic        start_held;
  logic [4:0]  nal_type_held;
  logic        reference_held;
  logic [1:0]  program_held;
  logic        byte_held;
  logic [7:0]  byte_data_held;
  logic        nal_end_held;
  logic        final_state;
  logic        ready_now;
  logic        ready_late;

  // bit reader
  logic [7:0]  bits;
  logic [3:0]  bits_left;
  logic        field_active;
  logic        field_done;
  logic [1:0]  field_kind;
  logic [4:0]  field_length;
  logic [1:0]  state_kind;
  logic [4:0]  state_length;
  state_t      state_previous;
  logic [16:0] accumulator;
  logic        big;
  logic [5:0]  leading_zeros;
  logic        suffix;
  logic [5:0]  remaining;
  logic [4:0]  count;
  logic        bit_in;
  logic        reading;
  logic        tail_state;
  logic [16:0] value;
  logic        value_big;
  logic signed [17:0] value_signed;
  logic        long_code;

  // finished field, registered
  logic        field_complete;
  logic [16:0] field_value;
  logic        field_big;
  logic signed [17:0] field_signed;
  logic [8:0]  scale_sum;
  logic signed [18:0] qp_total;

  // NAL context
  logic [1:0]  nal_program;
  logic        idr;
  logic        reference;

  // SPS fields being read
  logic        sps_slot;
  logic        sps_slot_ok;
  logic        high_profile;
  logic [1:0]  chroma_format;
  logic        format_ok;
  logic [3:0]  list_index;
  logic [6:0]  list_position;
  logic [7:0]  last_scale;
  logic [4:0]  log2_frame;
  logic [1:0]  poc_type;
  logic [4:0]  log2_poc;
  logic        poc_zero;
  logic [7:0]  loop_count;
  logic [6:0]  width;
  logic [6:0]  height;
  logic        size_ok;

  // PPS fields being read
  logic [1:0]  pps_slot;
  logic        pps_slot_ok;
  logic        pps_sps;
  logic        pps_sps_ok;
  logic        entropy;
  logic        bottom;
  logic        groups_ok;
  logic [4:0]  ref_default;
  logic        weighted;
  logic [5:0]  init_qp;
  logic        deblock;
  logic        redundant;
  logic        t8x8_candidate;
  logic        tail_one;

  // slice header fields
  logic [12:0] first_mb;
  logic [34:0] active_sps;
  logic [18:0] active_pps;
  logic [4:0]  num_ref;
  logic [4:0]  ref_index;
  logic [1:0]  chroma_count;
  logic [2:0]  mmco;
  logic [1:0]  init_idc;
  logic [5:0]  slice_qp;

  // store ports
  logic        sps_write;
  logic [34:0] sps_record;
  logic        pps_write;
  logic [18:0] pps_record;
  logic [18:0] lookup_pps;
  logic [34:0] lookup_sps;
  logic [8:0]  next_scale;
  logic signed [18:0] qp_sum;

  // SPS record: [0] valid, [1] suitable, [6:2] log2_max_frame_num,
  // [8:7] pic_order_cnt_type, [13:9] log2_max_pic_order_cnt_lsb,
  // [14] delta_pic_order_always_zero_flag, [21:15] width, [34:22] size in MBs
  // PPS record: [0] valid, [1] suitable, [2] SPS id, [3] bottom field POC
  // present, [8:4] num_ref_idx_l0_default_active_minus1, [9] weighted_pred_flag,
  // [15:10] pic_init_qp, [16] deblocking control present,
  // [17] redundant_pic_cnt present, [18] transform_8x8_mode_flag
  nal_parser_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sps_write       (sps_write),
    .sps_program     (nal_program),
    .sps_slot        (sps_slot),
    .sps_record      (sps_record),
    .pps_write       (pps_write),
    .pps_program     (nal_program),
    .pps_slot        (pps_slot),
    .pps_record      (pps_record),
    .lookup_program  (nal_program),
    .lookup_pps_slot (pps_slot),
    .lookup_sps_slot (active_pps[2]),
    .lookup_pps      (lookup_pps),
    .lookup_sps      (lookup_sps)
  );

  // Field of each state, registered. A new state reads no bit until its field shows here.
  always_comb begin
    state_kind   = KIND_UE;
    state_length = 5'd1;
    case (state)
      SPS_PROFILE, SPS_CONSTRAINT, SPS_LEVEL: begin
        state_kind   = KIND_U;
        state_length = 5'd8;
      end
      SPS_SEPARATE, SPS_BYPASS, SPS_MATRIX, SPS_LIST_FLAG, SPS_POC_ZERO,
      SPS_GAPS, SPS_FRAME_MBS, PPS_ENTROPY, PPS_BOTTOM, PPS_WEIGHTED,
      PPS_DEBLOCK, PPS_CONSTRAINED, PPS_REDUNDANT, PPS_T8X8, SH_OVERRIDE,
      SH_RPLM_FLAG, SH_LUMA_FLAG, SH_CHROMA_FLAG, SH_NO_OUTPUT, SH_LONG_TERM,
      SH_ADAPTIVE: begin
        state_kind   = KIND_U;
        state_length = 5'd1;
      end
      PPS_BIPRED: begin
        state_kind   = KIND_U;
        state_length = 5'd2;
      end
      SH_FRAME_NUM: begin
        state_kind   = KIND_U;
        state_length = active_sps[6:2];
      end
      SH_POC_LSB: begin
        state_kind   = KIND_U;
        state_length = active_sps[13:9];
      end
      SPS_DELTA_SCALE, SPS_OFFSET_NONREF, SPS_OFFSET_FIELD, SPS_OFFSET_REF,
      PPS_QP, PPS_QS, PPS_CHROMA_OFFSET, SH_POC_BOTTOM, SH_POC_DELTA0,
      SH_POC_DELTA1, SH_LUMA_WEIGHT, SH_LUMA_OFFSET, SH_CHROMA_VALUE,
      SH_QP_DELTA, SH_ALPHA, SH_BETA: begin
        state_kind = KIND_SE;
      end
      default: begin
        state_kind = KIND_UE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_kind     <= KIND_UE;
      field_length   <= 5'd1;
      state_previous <= IDLE;
    end else begin
      field_kind     <= state_kind;
      field_length   <= state_length;
      state_previous <= state;
    end
  end

  assign bit_in     = bits[7];
  assign reading    = field_active & ~field_done & ~field_complete & ~long_code & (bits_left != 4'd0) &
                      (state == state_previous);
  assign tail_state = (state == PPS_TAIL);
  assign ready_now  = (bits_left == 4'd0) & ((field_active & ~field_done & ~field_complete) | tail_state) &
                      ~start_held & ~byte_held & ~nal_end_held;
  assign byte_ready = ready_late;
  assign finished   = final_state;

  // value of the finished field
  assign value        = (field_kind == KIND_UE) ? accumulator - 1'b1 : accumulator;
  assign value_big    = big;
  assign value_signed = accumulator[0] ? -$signed({2'b00, accumulator[16:1]}) :
                                         $signed({2'b00, accumulator[16:1]});
  assign next_scale   = {1'b0, last_scale} + value_signed[8:0];
  assign qp_sum       = $signed({13'd0, active_pps[15:10]}) + value_signed;

  // parser requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held     <= 1'b0;
      nal_type_held  <= 5'd0;
      reference_held <= 1'b0;
      program_held   <= 2'd0;
      byte_held      <= 1'b0;
      byte_data_held <= 8'h00;
      nal_end_held   <= 1'b0;
    end else begin
      start_held   <= start;
      byte_held    <= byte_valid & byte_ready;
      nal_end_held <= nal_end;
      if (start) begin
        nal_type_held  <= nal_type;
        reference_held <= (nal_ref_idc != 2'd0);
        program_held   <= program_index;
      end
      if (byte_valid & byte_ready) begin
        byte_data_held <= byte_data;
      end
    end
  end

  // End of the NAL unit's syntax and room for a byte, both flops for the parser's routing, and
  // both cleared by a request in the cycle it is made. ready_now falls on its own only when a code
  // runs too long, and a byte taken in the cycle after that only goes on with a unit that then
  // passes through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_state <= 1'b0;
      ready_late  <= 1'b0;
    end else begin
      final_state <= ((state == DONE) | (state == ABORT) | (state == FAIL)) & ~start_held & ~start;
      ready_late  <= ready_now & ~start & ~(byte_valid & byte_ready) & ~nal_end;
    end
  end

  // finished field and its sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_complete <= 1'b0;
      field_value    <= '0;
      field_big      <= 1'b0;
      field_signed   <= '0;
      scale_sum      <= '0;
      qp_total       <= '0;
    end else begin
      field_complete <= field_done;
      if (field_done) begin
        field_value  <= value;
        field_big    <= value_big;
        field_signed <= value_signed;
        scale_sum    <= next_scale;
        qp_total     <= qp_sum;
      end
    end
  end

  // bit reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits          <= 8'h00;
      bits_left     <= 4'd0;
      accumulator   <= '0;
      big           <= 1'b0;
      leading_zeros <= '0;
      suffix        <= 1'b0;
      remaining     <= '0;
      count         <= '0;
      field_done    <= 1'b0;
      long_code     <= 1'b0;
      tail_one      <= 1'b0;
    end else begin
      field_done <= 1'b0;
      long_code  <= 1'b0;

      if (start_held) begin
        bits_left <= 4'd0;
        tail_one  <= 1'b0;
      end else if (byte_held) begin
        bits      <= byte_data_held;
        bits_left <= 4'd8;
      end else if (tail_state & (bits_left != 4'd0)) begin
        tail_one  <= tail_one | (bits != 8'h00);
        bits_left <= 4'd0;
      end else if (state == SH_ALIGN) begin
        bits_left <= 4'd0;
      end else if (reading) begin
        bits      <= {bits[6:0], 1'b0};
        bits_left <= bits_left - 1'b1;
      end

      if (!field_active || field_done || start_held) begin
        accumulator   <= '0;
        big           <= 1'b0;
        leading_zeros <= '0;
        suffix        <= 1'b0;
        count         <= '0;
      end else if (reading) begin
        if (field_kind == KIND_U) begin
          accumulator <= {accumulator[15:0], bit_in};
          count       <= count + 1'b1;
          field_done  <= (count + 1'b1 == field_length);
        end else if (!suffix) begin
          if (!bit_in) begin
            leading_zeros <= leading_zeros + 1'b1;
            long_code     <= (leading_zeros == 6'd31);
          end else begin
            accumulator <= 17'd1;
            suffix      <= (leading_zeros != 6'd0);
            remaining   <= leading_zeros;
            field_done  <= (leading_zeros == 6'd0);
          end
        end else begin
          accumulator <= {accumulator[15:0], bit_in};
          big         <= big | accumulator[16];
          remaining   <= remaining - 1'b1;
          field_done  <= (remaining == 6'd1);
        end
      end
    end
  end

  // syntax state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      field_active   <= 1'b0;
      nal_program    <= 2'd0;
      idr            <= 1'b0;
      reference      <= 1'b0;
      sps_slot       <= 1'b0;
      sps_slot_ok    <= 1'b0;
      high_profile   <= 1'b0;
      chroma_format  <= 2'd1;
      format_ok      <= 1'b1;
      list_index     <= '0;
      list_position  <= '0;
      last_scale     <= 8'd8;
      log2_frame     <= 5'd4;
      poc_type       <= 2'd0;
      log2_poc       <= 5'd4;
      poc_zero       <= 1'b0;
      loop_count     <= '0;
      width          <= '0;
      height         <= '0;
      size_ok        <= 1'b0;
      pps_slot       <= 2'd0;
      pps_slot_ok    <= 1'b0;
      pps_sps        <= 1'b0;
      pps_sps_ok     <= 1'b0;
      entropy        <= 1'b0;
      bottom         <= 1'b0;
      groups_ok      <= 1'b0;
      ref_default    <= '0;
      weighted       <= 1'b0;
      init_qp        <= '0;
      deblock        <= 1'b0;
      redundant      <= 1'b0;
      t8x8_candidate <= 1'b0;
      first_mb       <= '0;
      active_sps     <= '0;
      active_pps     <= '0;
      num_ref        <= '0;
      ref_index      <= '0;
      chroma_count   <= '0;
      mmco           <= '0;
      init_idc       <= '0;
      slice_qp       <= '0;
      sps_write      <= 1'b0;
      sps_record     <= '0;
      pps_write      <= 1'b0;
      pps_record     <= '0;
      parse_error    <= 1'b0;
      transrate      <= 1'b0;
    end else begin
      sps_write   <= 1'b0;
      pps_write   <= 1'b0;
      parse_error <= 1'b0;

      if (start_held) begin
        // new NAL unit
        nal_program  <= program_held;
        idr          <= (nal_type_held == 5'd5);
        reference    <= reference_held;
        sps_slot_ok  <= 1'b0;
        pps_slot_ok  <= 1'b0;
        high_profile <= 1'b0;
        chroma_format <= 2'd1;
        format_ok    <= 1'b1;
        field_active <= 1'b1;
        transrate    <= 1'b0;
        case (nal_type_held)
          5'd7:    state <= SPS_PROFILE;
          5'd8:    state <= PPS_ID;
          default: state <= SH_FIRST_MB;
        endcase
      end else if (nal_end_held & ~finished) begin
        // NAL unit over before its syntax
        field_active <= 1'b0;
        state        <= DONE;
        if (state == PPS_TAIL) begin
          pps_write  <= pps_slot_ok;
          pps_record <= {t8x8_candidate & tail_one, redundant, deblock, init_qp,
                         weighted, ref_default, bottom, pps_sps,
                         entropy & groups_ok & pps_sps_ok, 1'b1};
        end else begin
          parse_error <= (state != IDLE);
          sps_write   <= sps_slot_ok;
          sps_record  <= '0;
          pps_write   <= pps_slot_ok;
          pps_record  <= '0;
        end
      end else if (long_code) begin
        // Exp-Golomb code longer than 32 bits
        field_active <= 1'b0;
        parse_error  <= 1'b1;
        state        <= FAIL;
      end else if (field_complete) begin
        field_active <= 1'b1;
        state        <= next_state;
        case (state)
          // sequence parameter set
          SPS_PROFILE: begin
            case (field_value[7:0])
              8'd100, 8'd110, 8'd122, 8'd244, 8'd44, 8'd83, 8'd86, 8'd118,
              8'd128, 8'd138, 8'd139, 8'd134, 8'd135: high_profile <= 1'b1;
              default: high_profile <= 1'b0;
            endcase
          end
          SPS_ID: begin
            sps_slot    <= field_value[0];
            sps_slot_ok <= (field_value < 17'd2) & ~field_big;
          end
          SPS_CHROMA: begin
            chroma_format <= field_value[1:0];
            format_ok     <= format_ok & (field_value == 17'd1);
          end
          SPS_DEPTH_LUMA, SPS_DEPTH_CHROMA: begin
            format_ok <= format_ok & (field_value == 17'd0) & ~field_big;
          end
          SPS_MATRIX: begin
            list_index <= '0;
          end
          SPS_LIST_FLAG: begin
            list_position <= '0;
            last_scale    <= 8'd8;
            if (!field_value[0]) begin
              list_index <= list_index + 1'b1;
            end
          end
          SPS_DELTA_SCALE: begin
            list_position <= list_position + 1'b1;
            if (scale_sum[7:0] != 8'd0) begin
              last_scale <= scale_sum[7:0];
            end
            if (next_state != SPS_DELTA_SCALE) begin
              list_index <= list_index + 1'b1;
            end
          end
          SPS_LOG2_FRAME: begin
            log2_frame <= field_value[4:0] + 5'd4;
          end
          SPS_POC_TYPE: begin
            poc_type <= field_value[1:0];
            poc_zero <= 1'b0;
          end
          SPS_LOG2_POC: begin
            log2_poc <= field_value[4:0] + 5'd4;
          end
          SPS_POC_ZERO: begin
            poc_zero <= field_value[0];
          end
          SPS_CYCLE: begin
            loop_count <= field_value[7:0];
          end
          SPS_OFFSET_REF: begin
            loop_count <= loop_count - 1'b1;
          end
          SPS_WIDTH: begin
            width   <= field_value[6:0] + 1'b1;
            size_ok <= (field_value < 17'd120) & ~field_big;
          end
          SPS_HEIGHT: begin
            height  <= field_value[6:0] + 1'b1;
            size_ok <= size_ok & (field_value < 17'd68) & ~field_big;
          end
          SPS_FRAME_MBS: begin
            format_ok    <= format_ok & field_value[0];
            field_active <= 1'b0;
          end

          // picture parameter set
          PPS_ID: begin
            pps_slot    <= field_value[1:0];
            pps_slot_ok <= (field_value < 17'd4) & ~field_big;
          end
          PPS_SPS_ID: begin
            pps_sps    <= field_value[0];
            pps_sps_ok <= (field_value < 17'd2) & ~field_big;
          end
          PPS_ENTROPY: begin
            entropy <= field_value[0];
          end
          PPS_BOTTOM: begin
            bottom <= field_value[0];
          end
          PPS_GROUPS: begin
            groups_ok <= (field_value == 17'd0) & ~field_big;
            if (field_value[16:3] == 14'd0 && field_value[2:0] != 3'd0 && !field_big) begin
              // later fields depend on the slice group map, which we never need
              field_active <= 1'b0;
              pps_write    <= pps_slot_ok;
              pps_record   <= {18'd0, 1'b1};
            end
          end
          PPS_REF_L0: begin
            ref_default <= field_value[4:0];
          end
          PPS_WEIGHTED: begin
            weighted <= field_value[0];
          end
          PPS_QP: begin
            init_qp <= 6'(26 + field_signed);
          end
          PPS_DEBLOCK: begin
            deblock <= field_value[0];
          end
          PPS_REDUNDANT: begin
            redundant <= field_value[0];
          end
          PPS_T8X8: begin
            t8x8_candidate <= field_value[0];
            field_active   <= 1'b0;
          end

          // slice header
          SH_FIRST_MB: begin
            first_mb <= field_value[12:0];
          end
          SH_PPS_ID: begin
            pps_slot     <= field_value[1:0];
            field_active <= 1'b0;
          end
          SH_OVERRIDE: begin
            num_ref <= active_pps[8:4];
          end
          SH_NUM_REF: begin
            num_ref <= field_value[4:0];
          end
          SH_CHROMA_DENOM: begin
            ref_index <= '0;
          end
          SH_CHROMA_FLAG: begin
            chroma_count <= '0;
            if (!field_value[0]) begin
              ref_index <= ref_index + 1'b1;
            end
          end
          SH_CHROMA_VALUE: begin
            chroma_count <= chroma_count + 1'b1;
            if (chroma_count == 2'd3) begin
              ref_index <= ref_index + 1'b1;
            end
          end
          SH_MMCO: begin
            mmco <= field_value[2:0];
          end
          SH_CABAC_IDC: begin
            init_idc <= field_value[1:0];
          end
          SH_QP_DELTA: begin
            slice_qp <= qp_total[5:0];
          end
          default: begin
          end
        endcase
        if (next_state == ABORT || next_state == FAIL || next_state == SH_ALIGN) begin
          field_active <= 1'b0;
        end
        if (next_state == FAIL) begin
          parse_error <= 1'b1;
        end
      end else begin
        // steps without a field
        case (state)
          SPS_COMMIT: begin
            state      <= DONE;
            sps_write  <= sps_slot_ok;
            sps_record <= {13'(width) * 13'(height), width, poc_zero, log2_poc,
                           poc_type, log2_frame, format_ok & size_ok, 1'b1};
          end
          SH_LOOKUP_PPS: begin
            active_pps <= lookup_pps;
            state      <= SH_LOOKUP_SPS;
          end
          SH_LOOKUP_SPS: begin
            active_sps <= lookup_sps;
            if (active_pps[1:0] == 2'b11 && lookup_sps[1:0] == 2'b11) begin
              state        <= SH_FRAME_NUM;
              field_active <= 1'b1;
            end else begin
              state <= ABORT;
            end
          end
          SH_ALIGN: begin
            state <= SH_DECIDE;
            if (bits_left != 4'd0 && (bits | (8'hFF >> bits_left)) != 8'hFF) begin
              state       <= FAIL;
              parse_error <= 1'b1;
            end
          end
          SH_DECIDE: begin
            if (first_mb < active_sps[34:22] && num_ref <= 5'd15) begin
              state     <= DONE;
              transrate <= 1'b1;
            end else begin
              state       <= FAIL;
              parse_error <= 1'b1;
            end
          end
          FAIL: begin
            // a set that fails empties its id, once
            sps_write   <= sps_slot_ok;
            sps_record  <= '0;
            sps_slot_ok <= 1'b0;
            pps_write   <= pps_slot_ok;
            pps_record  <= '0;
            pps_slot_ok <= 1'b0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // next state after a field
  always_comb begin
    next_state = state;
    case (state)
      SPS_PROFILE:       next_state = SPS_CONSTRAINT;
      SPS_CONSTRAINT:    next_state = SPS_LEVEL;
      SPS_LEVEL:         next_state = SPS_ID;
      SPS_ID: begin
        if (field_big || field_value > 17'd31)  next_state = FAIL;
        else if (high_profile)            next_state = SPS_CHROMA;
        else                              next_state = SPS_LOG2_FRAME;
      end
      SPS_CHROMA: begin
        if (field_big || field_value > 17'd3)   next_state = FAIL;
        else if (field_value == 17'd3)          next_state = SPS_SEPARATE;
        else                              next_state = SPS_DEPTH_LUMA;
      end
      SPS_SEPARATE:      next_state = SPS_DEPTH_LUMA;
      SPS_DEPTH_LUMA: begin
        if (field_big || field_value > 17'd6) next_state = FAIL;
        else next_state = SPS_DEPTH_CHROMA;
      end
      SPS_DEPTH_CHROMA: begin
        if (field_big || field_value > 17'd6) next_state = FAIL;
        else next_state = SPS_BYPASS;
      end
      SPS_BYPASS:        next_state = SPS_MATRIX;
      SPS_MATRIX: begin
        if (field_value[0]) next_state = SPS_LIST_FLAG;
        else next_state = SPS_LOG2_FRAME;
      end
      SPS_LIST_FLAG: begin
        if (field_value[0])                                             next_state = SPS_DELTA_SCALE;
        else if (list_index + 1'b1 == ((chroma_format == 2'd3) ? 4'd12 : 4'd8)) next_state = SPS_LOG2_FRAME;
        else                                                            next_state = SPS_LIST_FLAG;
      end
      SPS_DELTA_SCALE: begin
        if (field_big || field_signed < -18'sd128 || field_signed > 18'sd127) next_state = FAIL;
        else if (scale_sum[7:0] != 8'd0 &&
                 list_position + 1'b1 != ((list_index < 4'd6) ? 7'd16 : 7'd64)) next_state = SPS_DELTA_SCALE;
        else if (list_index + 1'b1 == ((chroma_format == 2'd3) ? 4'd12 : 4'd8)) next_state = SPS_LOG2_FRAME;
        else                                                            next_state = SPS_LIST_FLAG;
      end
      SPS_LOG2_FRAME: begin
        if (field_big || field_value > 17'd12) next_state = FAIL;
        else next_state = SPS_POC_TYPE;
      end
      SPS_POC_TYPE: begin
        if (field_value == 17'd0)               next_state = SPS_LOG2_POC;
        else if (field_value == 17'd1)          next_state = SPS_POC_ZERO;
        else if (field_value == 17'd2)          next_state = SPS_MAX_REF;
        else                              next_state = FAIL;
      end
      SPS_LOG2_POC: begin
        if (field_big || field_value > 17'd12) next_state = FAIL;
        else next_state = SPS_MAX_REF;
      end
      SPS_POC_ZERO:      next_state = SPS_OFFSET_NONREF;
      SPS_OFFSET_NONREF: next_state = SPS_OFFSET_FIELD;
      SPS_OFFSET_FIELD:  next_state = SPS_CYCLE;
      SPS_CYCLE: begin
        if (field_big || field_value > 17'd255) next_state = FAIL;
        else if (field_value == 17'd0)          next_state = SPS_MAX_REF;
        else                              next_state = SPS_OFFSET_REF;
      end
      SPS_OFFSET_REF: begin
        if (loop_count == 8'd1) next_state = SPS_MAX_REF;
        else next_state = SPS_OFFSET_REF;
      end
      SPS_MAX_REF:       next_state = SPS_GAPS;
      SPS_GAPS:          next_state = SPS_WIDTH;
      SPS_WIDTH:         next_state = SPS_HEIGHT;
      SPS_HEIGHT:        next_state = SPS_FRAME_MBS;
      SPS_FRAME_MBS:     next_state = SPS_COMMIT;

      PPS_ID: begin

        if (field_big || field_value > 17'd255) next_state = FAIL;

        else next_state = PPS_SPS_ID;

      end
      PPS_SPS_ID: begin
        if (field_big || field_value > 17'd31) next_state = FAIL;
        else next_state = PPS_ENTROPY;
      end
      PPS_ENTROPY:       next_state = PPS_BOTTOM;
      PPS_BOTTOM:        next_state = PPS_GROUPS;
      PPS_GROUPS: begin
        if (field_big || field_value > 17'd7) next_state = FAIL;
        else if (field_value == 17'd0)        next_state = PPS_REF_L0;
        else                                  next_state = DONE;
      end
      PPS_REF_L0: begin
        if (field_big || field_value > 17'd31) next_state = FAIL;
        else next_state = PPS_REF_L1;
      end
      PPS_REF_L1: begin
        if (field_big || field_value > 17'd31) next_state = FAIL;
        else next_state = PPS_WEIGHTED;
      end
      PPS_WEIGHTED:      next_state = PPS_BIPRED;
      PPS_BIPRED:        next_state = PPS_QP;
      PPS_QP: begin
        if (field_big || field_signed < -18'sd26 || field_signed > 18'sd25) next_state = FAIL;
        else next_state = PPS_QS;
      end
      PPS_QS:            next_state = PPS_CHROMA_OFFSET;
      PPS_CHROMA_OFFSET: next_state = PPS_DEBLOCK;
      PPS_DEBLOCK:       next_state = PPS_CONSTRAINED;
      PPS_CONSTRAINED:   next_state = PPS_REDUNDANT;
      PPS_REDUNDANT:     next_state = PPS_T8X8;
      PPS_T8X8:          next_state = PPS_TAIL;

      SH_FIRST_MB: begin

        if (field_big) next_state = FAIL;

        else next_state = SH_TYPE;

      end
      SH_TYPE: begin
        if (field_big || field_value > 17'd9)       next_state = FAIL;
        else if (field_value == 17'd0 || field_value == 17'd5) next_state = SH_PPS_ID;
        else                                  next_state = ABORT;
      end
      SH_PPS_ID: begin
        if (field_big || field_value > 17'd255)     next_state = FAIL;
        else if (field_value > 17'd3)               next_state = ABORT;
        else                                  next_state = SH_LOOKUP_PPS;
      end
      SH_FRAME_NUM: begin
        if (idr)                                      next_state = SH_IDR_ID;
        else if (active_sps[8:7] == 2'd0)             next_state = SH_POC_LSB;
        else if (active_sps[8:7] == 2'd1 && !active_sps[14]) next_state = SH_POC_DELTA0;
        else if (active_pps[17])                      next_state = SH_REDUNDANT;
        else                                          next_state = SH_OVERRIDE;
      end
      SH_IDR_ID: begin
        if (active_sps[8:7] == 2'd0)                  next_state = SH_POC_LSB;
        else if (active_sps[8:7] == 2'd1 && !active_sps[14]) next_state = SH_POC_DELTA0;
        else if (active_pps[17])                      next_state = SH_REDUNDANT;
        else                                          next_state = SH_OVERRIDE;
      end
      SH_POC_LSB: begin
        if (active_pps[3])                            next_state = SH_POC_BOTTOM;
        else if (active_pps[17])                      next_state = SH_REDUNDANT;
        else                                          next_state = SH_OVERRIDE;
      end
      SH_POC_DELTA0: begin
        if (active_pps[3])                            next_state = SH_POC_DELTA1;
        else if (active_pps[17])                      next_state = SH_REDUNDANT;
        else                                          next_state = SH_OVERRIDE;
      end
      SH_POC_BOTTOM, SH_POC_DELTA1: begin
        if (active_pps[17])                           next_state = SH_REDUNDANT;
        else                                          next_state = SH_OVERRIDE;
      end
      SH_REDUNDANT:      next_state = SH_OVERRIDE;
      SH_OVERRIDE: begin
        if (field_value[0]) next_state = SH_NUM_REF;
        else next_state = SH_RPLM_FLAG;
      end
      SH_NUM_REF: begin
        if (field_big || field_value > 17'd31) next_state = FAIL;
        else next_state = SH_RPLM_FLAG;
      end
      SH_RPLM_FLAG: begin
        if (field_value[0])                           next_state = SH_RPLM_IDC;
        else if (active_pps[9])                       next_state = SH_LUMA_DENOM;
        else if (reference && idr)                    next_state = SH_NO_OUTPUT;
        else if (reference)                           next_state = SH_ADAPTIVE;
        else                                          next_state = SH_CABAC_IDC;
      end
      SH_RPLM_IDC: begin
        if (field_big || field_value > 17'd3)               next_state = FAIL;
        else if (field_value != 17'd3)                      next_state = SH_RPLM_VALUE;
        else if (active_pps[9])                       next_state = SH_LUMA_DENOM;
        else if (reference && idr)                    next_state = SH_NO_OUTPUT;
        else if (reference)                           next_state = SH_ADAPTIVE;
        else                                          next_state = SH_CABAC_IDC;
      end
      SH_RPLM_VALUE:     next_state = SH_RPLM_IDC;
      SH_LUMA_DENOM:     next_state = SH_CHROMA_DENOM;
      SH_CHROMA_DENOM:   next_state = SH_LUMA_FLAG;
      SH_LUMA_FLAG: begin
        if (field_value[0]) next_state = SH_LUMA_WEIGHT;
        else next_state = SH_CHROMA_FLAG;
      end
      SH_LUMA_WEIGHT:    next_state = SH_LUMA_OFFSET;
      SH_LUMA_OFFSET:    next_state = SH_CHROMA_FLAG;
      SH_CHROMA_FLAG, SH_CHROMA_VALUE: begin
        if (state == SH_CHROMA_FLAG && field_value[0])  next_state = SH_CHROMA_VALUE;
        else if (state == SH_CHROMA_VALUE && chroma_count != 2'd3) next_state = SH_CHROMA_VALUE;
        else if (ref_index != num_ref)                next_state = SH_LUMA_FLAG;
        else if (reference && idr)                    next_state = SH_NO_OUTPUT;
        else if (reference)                           next_state = SH_ADAPTIVE;
        else                                          next_state = SH_CABAC_IDC;
      end
      SH_NO_OUTPUT:      next_state = SH_LONG_TERM;
      SH_LONG_TERM:      next_state = SH_CABAC_IDC;
      SH_ADAPTIVE: begin
        if (field_value[0]) next_state = SH_MMCO;
        else next_state = SH_CABAC_IDC;
      end
      SH_MMCO: begin
        if (field_big || field_value > 17'd6)               next_state = FAIL;
        else if (field_value == 17'd0)                      next_state = SH_CABAC_IDC;
        else if (field_value == 17'd5)                      next_state = SH_MMCO;
        else                                          next_state = SH_MMCO_FIRST;
      end
      SH_MMCO_FIRST: begin
        if (mmco == 3'd3) next_state = SH_MMCO_SECOND;
        else next_state = SH_MMCO;
      end
      SH_MMCO_SECOND:    next_state = SH_MMCO;
      SH_CABAC_IDC: begin
        if (field_big || field_value > 17'd2) next_state = FAIL;
        else next_state = SH_QP_DELTA;
      end
      SH_QP_DELTA: begin
        if (field_big || qp_total < 0 || qp_total > 19'sd51) next_state = FAIL;
        else if (active_pps[16])                      next_state = SH_DEBLOCK_IDC;
        else                                          next_state = SH_ALIGN;
      end
      SH_DEBLOCK_IDC: begin
        if (field_big || field_value > 17'd2)               next_state = FAIL;
        else if (field_value == 17'd1)                      next_state = SH_ALIGN;
        else                                          next_state = SH_ALPHA;
      end
      SH_ALPHA:          next_state = SH_BETA;
      SH_BETA:           next_state = SH_ALIGN;
      default:           next_state = state;
    endcase
  end

  // slice parameter word
  assign params = {17'd0, active_pps[18], active_sps[34:22], active_sps[21:15],
                   num_ref, first_mb, init_idc, slice_qp};

endmodule
