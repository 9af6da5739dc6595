// One step of the P-slice syntax for an assumed bin value.
// The decoder instantiates this twice, with the bin tied to 0 and to 1, so that the next state and the record
// and event entries are ready before the bin itself is known. The value of the neighbour write follows the
// assumed bin, and its descriptor comes from cabac_dec_write.
module cabac_dec_step
  import trx_pkg::*;
  import ctx_select_pkg::*;
  import cabac_dec_pkg::*;
(
  input  syntax_t     syntax,
  input  logic        bin,
  input  logic [4:0]  num_ref_minus1,
  input  logic        transform_8x8_mode,
  input  logic [12:0] pic_size,

  output syntax_t     next,
  output logic        push_0,
  output output_t     entry_0,
  output logic        push_1,
  output output_t     entry_1,
  output logic        damage,
  output logic        slice_end,

  // value of the neighbour write of the state
  output logic [7:0]  write_value
);

  // first luma 8x8 block with its CBP bit from group on, as a slot, or else the chroma DC block or none
  function automatic logic [4:0] luma_from(input logic [2:0] group, input logic [5:0] cbp);
    logic [4:0] found;
    found = (cbp[5:4] != 2'd0) ? 5'd17 : NO_SLOT;
    for (int g = 3; g >= 0; g--) begin
      if (cbp[g] && (3'(g) >= group)) begin
        found = 5'd1 + 5'(4 * g);
      end
    end
    return found;
  endfunction

  // Residual block that follows a block of the macroblock. Within a coded 8x8 block of 4x4 transforms the
  // next block is always present, so only the 8x8 blocks need a search.
  function automatic logic [4:0] block_after(input logic [4:0] slot, input logic [5:0] cbp, input logic t8x8);
    logic [4:0] found;
    logic [3:0] luma;
    luma = 4'(slot - 5'd1);
    if (slot == 5'd0) begin
      found = luma_from(3'd0, cbp);
    end else if (slot <= 5'd16) begin
      found = (!t8x8 && (luma[1:0] != 2'd3)) ? slot + 5'd1 : luma_from({1'b0, luma[3:2]} + 3'd1, cbp);
    end else if (slot == 5'd17) begin
      found = 5'd18;
    end else if (slot == 5'd18) begin
      found = (cbp[5:4] == 2'd2) ? 5'd19 : NO_SLOT;
    end else if (slot < 5'd26) begin
      found = slot + 5'd1;
    end else begin
      found = NO_SLOT;
    end
    return found;
  endfunction

  // The first residual block is named as the next one before mb_qp_delta, so that the context of its first bin
  // is known when mb_qp_delta ends.
  function automatic logic [11:0] first_block(input logic [5:0] cbp, input logic t8x8, input logic [4:0] mb_type);
    logic [4:0] slot;
    logic [2:0] cat;
    slot = is_i16(mb_type) ? 5'd0 : luma_from(3'd0, cbp);
    cat = cat_of(slot, mb_type, t8x8);
    return {slot, cat, query_index_of(slot, cat)};
  endfunction

  function automatic logic [2:0] part_count(input logic [4:0] mb_type);
    logic [2:0] count;
    case (mb_type)
      5'd0: count = 3'd1;
      5'd3: count = 3'd4;
      default: count = 3'd2;
    endcase
    return count;
  endfunction

  function automatic logic [2:0] sub_count(input logic [1:0] sub_type);
    logic [2:0] count;
    case (sub_type)
      2'd0: count = 3'd1;
      2'd3: count = 3'd4;
      default: count = 3'd2;
    endcase
    return count;
  endfunction

  function automatic logic [5:0] highest(input logic [63:0] mask);
    logic [5:0] position;
    position = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        position = 6'(i);
      end
    end
    return position;
  endfunction

  function automatic logic [31:0] head_word(input syntax_t s, input logic skip);
    return {REC_MB_HEAD, skip, s.mb_type, s.t8x8, s.cbp, s.chroma_mode, s.mb_addr};
  endfunction

  // record entries
  function automatic output_t entry(input logic [1:0] word_op, input logic [31:0] word, input logic commit,
                                    input logic [3:0] event_kind, input logic [31:0] event_data);
    output_t e;
    e.word_op = word_op;
    e.word = word;
    e.commit = commit;
    e.discard = 1'b0;
    e.event_kind = event_kind;
    e.event_data = event_data;
    return e;
  endfunction

  // derived fields of the current state
  logic [2:0]  cat;
  logic [5:0]  limit;
  logic [4:0]  block;
  logic        i16;
  logic        inxn;
  logic [1:0]  sub_now;

  assign cat = syntax.cat;
  assign limit = coef_limit(cat);
  assign block = block_index(syntax.slot, cat);
  assign i16 = is_i16(syntax.mb_type);
  assign inxn = syntax.mb_type == MB_I_NXN;
  assign sub_now = syntax.sub_type[2*syntax.part +: 2];

  // Sums of the Exp-Golomb suffixes, formed side by side from the registers so that the selects of the step
  // do not run ahead of one shared adder. The weight one place down comes from the same shift, one bit wider.
  logic [17:0] weight;
  logic [16:0] sum_up;
  logic [16:0] sum_down;
  logic [16:0] sum_mvd;
  logic [16:0] sum_level;
  logic [16:0] sum_short;

  assign weight = 18'd1 << syntax.golomb_k;
  assign sum_up = syntax.value + weight[16:0];
  assign sum_down = syntax.value + (bin ? weight[17:1] : 17'd0);
  assign sum_mvd = syntax.value + {16'd0, bin} + 17'd9;
  assign sum_level = syntax.value + {16'd0, bin} + 17'd15;
  assign sum_short = syntax.value + 17'd15;

  // state transition for the assumed bin
  logic [5:0]  count_next;
  logic [4:0]  type_code;
  logic [1:0]  chroma;
  logic [7:0]  sub_next;
  logic [19:0] refs_next;
  logic [16:0] magnitude;
  logic [15:0] mvd_value;
  logic [6:0]  mapped;
  logic [6:0]  delta;
  logic [3:0]  field;
  logic [63:0] mask_next;
  logic [5:0]  position;
  logic [16:0] level;
  logic [4:0]  slot_next;
  logic        next_part;
  logic        zero_magnitude;
  logic        more_parts;
  logic [1:0]  coef_move;
  logic [1:0]  slot_move;

  // how a step moves the coefficient position and the residual block list
  localparam logic [1:0] MOVE_KEEP    = 2'd0;
  localparam logic [1:0] MOVE_ADVANCE = 2'd1;
  localparam logic [1:0] MOVE_RESET   = 2'd2;
  localparam logic [1:0] MOVE_BLOCK   = 2'd1;
  localparam logic [1:0] MOVE_FIRST   = 2'd2;

  always_comb begin
    next = syntax;
    push_0 = 1'b0;
    entry_0 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_NONE, 32'd0);
    push_1 = 1'b0;
    entry_1 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_NONE, 32'd0);
    damage = 1'b0;
    slice_end = 1'b0;
    write_value = {7'd0, bin};
    count_next = syntax.bin_index + 6'd1;
    type_code = 5'd0;
    chroma = 2'd0;
    sub_next = syntax.sub_type;
    refs_next = syntax.refs;
    magnitude = syntax.value;
    mvd_value = 16'd0;
    mapped = 7'd0;
    delta = 7'd0;
    field = 4'd0;
    mask_next = syntax.sig_mask;
    position = 6'd0;
    level = 17'd0;
    slot_next = NO_SLOT;
    next_part = 1'b0;
    zero_magnitude = 1'b0;
    more_parts = 1'b0;
    coef_move = MOVE_KEEP;
    slot_move = MOVE_KEEP;

    unique case (1'b1)

      // mb_skip_flag
      syntax.elem_hot[ELEM_SKIP]: begin
        if (bin) begin
          push_0 = 1'b1;
          entry_0 = entry(WORD_HEAD, head_word(syntax, 1'b1), 1'b1, EVENT_SKIP, 32'd0);
          next.mb_open = 1'b0;
          next.elem = ELEM_EOS;
        end else begin
          next.elem = ELEM_MB_TYPE;
          next.bin_index = 6'd0;
          next.value = 17'd0;
        end
      end

      // end_of_slice_flag
      syntax.elem_hot[ELEM_EOS]: begin
        if (bin) begin
          push_0 = 1'b1;
          entry_0 = entry(WORD_APPEND, {REC_SLICE_END, 28'd0}, 1'b1, EVENT_NONE, 32'd0);
          slice_end = 1'b1;
          next.elem = ELEM_IDLE;
        end else begin
          // A macroblock past the picture damages the slice. The state moves on as for any other, because the
          // damage leaves it unused, and so the address compare stays off the candidates of the next bin.
          damage = syntax.mb_addr + 13'd1 >= pic_size;
          next = '0;
          coef_move = MOVE_RESET;
          next.elem = ELEM_SKIP;
          next.mb_open = 1'b1;
          next.mb_addr = syntax.mb_addr + 13'd1;
          push_0 = 1'b1;
          entry_0 = entry(WORD_APPEND, {REC_MB_HEAD, 15'd0, syntax.mb_addr + 13'd1}, 1'b0, EVENT_MB_START,
                          {19'd0, syntax.mb_addr + 13'd1});
        end
      end

      // mb_type prefix of a P slice
      syntax.elem_hot[ELEM_MB_TYPE]: begin
        next.bin_index = count_next;
        if (syntax.bin_index == 6'd0) begin
          if (bin) begin
            next.elem = ELEM_MB_TYPE_I;
            next.bin_index = 6'd0;
          end
        end else if (syntax.bin_index == 6'd1) begin
          next.value[0] = bin;
        end else begin
          type_code = syntax.value[0] ? (bin ? MB_P_L0_16X8 : MB_P_L0_8X16) : (bin ? MB_P_8X8 : MB_P_L0_16X16);
          write_value = {3'd0, type_code};
          next.mb_type = type_code;
          push_0 = 1'b1;
          entry_0 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_TYPE, {27'd0, type_code});
          next.bin_index = 6'd0;
          next.part = 2'd0;
          next.sub_part = 2'd0;
          if (type_code == MB_P_8X8) begin
            next.elem = ELEM_SUB;
          end else if (num_ref_minus1 != 5'd0) begin
            next.elem = ELEM_REF;
          end else begin
            entry_0.word_op = WORD_APPEND;
            entry_0.word = {REC_REF, 28'd0};
            next.elem = ELEM_MVD;
            next.comp_y = 1'b0;
          end
        end
      end

      // mb_type suffix of an intra macroblock in a P slice
      syntax.elem_hot[ELEM_MB_TYPE_I]: begin
        next.bin_index = count_next;
        write_value = {3'd0, syntax.mb_type};
        case (syntax.bin_index)
          6'd0: begin
            if (!bin) begin
              next.mb_type = MB_I_NXN;
              write_value = {3'd0, MB_I_NXN};
              push_0 = 1'b1;
              entry_0 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_TYPE, {27'd0, MB_I_NXN});
              next.bin_index = 6'd0;
              next.intra_count = 4'd0;
              next.elem = transform_8x8_mode ? ELEM_T8X8 : ELEM_PREV_MODE;
            end
          end
          6'd1: begin
            if (bin) begin
              next.mb_type = MB_I_PCM;
              write_value = {3'd0, MB_I_PCM};
              push_0 = 1'b1;
              entry_0 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_TYPE, {27'd0, MB_I_PCM});
              next.elem = ELEM_PCM;
            end
          end
          6'd2: next.value[0] = bin;
          6'd3: next.value[1] = bin;
          6'd4: begin
            if (syntax.value[1]) begin
              next.value[2] = bin;
            end else begin
              next.value[3] = bin;
            end
          end
          default: begin
            if (syntax.value[1] && (syntax.bin_index == 6'd5)) begin
              next.value[3] = bin;
            end else begin
              chroma = syntax.value[1] ? (syntax.value[2] ? 2'd2 : 2'd1) : 2'd0;
              type_code = 5'd6 + {3'd0, syntax.value[3], bin} + {1'b0, chroma, 2'd0}
                          + (syntax.value[0] ? 5'd12 : 5'd0);
              next.mb_type = type_code;
              next.cbp = {chroma, syntax.value[0] ? 4'hF : 4'h0};
              write_value = {3'd0, type_code};
              push_0 = 1'b1;
              entry_0 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_TYPE, {27'd0, type_code});
              next.bin_index = 6'd0;
              next.elem = ELEM_CHROMA_MODE;
            end
          end
        endcase
      end

      // sub_mb_type of the four 8x8 blocks
      syntax.elem_hot[ELEM_SUB]: begin
        next.bin_index = count_next;
        next_part = 1'b0;
        // constant selects only, because a variable-offset part-select write
        // comes back from Yosys in a form that Verilator simulates wrongly
        case (syntax.bin_index)
          6'd0: begin
            if (bin) begin
              for (int p = 0; p < 4; p++) begin
                if (syntax.part == 2'(p)) begin
                  sub_next[2*p +: 2] = 2'd0;
                end
              end
              next_part = 1'b1;
            end
          end
          6'd1: begin
            if (!bin) begin
              for (int p = 0; p < 4; p++) begin
                if (syntax.part == 2'(p)) begin
                  sub_next[2*p +: 2] = 2'd1;
                end
              end
              next_part = 1'b1;
            end
          end
          default: begin
            for (int p = 0; p < 4; p++) begin
              if (syntax.part == 2'(p)) begin
                sub_next[2*p +: 2] = bin ? 2'd2 : 2'd3;
              end
            end
            next_part = 1'b1;
          end
        endcase
        next.sub_type = sub_next;
        write_value = sub_next;
        if (next_part) begin
          next.bin_index = 6'd0;
          next.part = syntax.part + 2'd1;
          if (syntax.part == 2'd3) begin
            push_0 = 1'b1;
            entry_0 = entry(WORD_APPEND, {REC_SUB_MB, 20'd0, sub_next}, 1'b0, EVENT_SUB, {24'd0, sub_next});
            next.part = 2'd0;
            next.sub_part = 2'd0;
            next.comp_y = 1'b0;
            next.elem = (num_ref_minus1 != 5'd0) ? ELEM_REF : ELEM_MVD;
            push_1 = num_ref_minus1 == 5'd0;
            entry_1 = entry(WORD_APPEND, {REC_REF, 28'd0}, 1'b0, EVENT_NONE, 32'd0);
          end
        end
      end

      // ref_idx_l0, unary
      syntax.elem_hot[ELEM_REF]: begin
        write_value = {7'd0, bin || (syntax.bin_index != 6'd0)};
        if (bin) begin
          next.bin_index = count_next;
          if (count_next > {1'b0, num_ref_minus1}) begin
            damage = 1'b1;
          end
        end else begin
          for (int p = 0; p < 4; p++) begin
            if (syntax.part == 2'(p)) begin
              refs_next[5*p +: 5] = syntax.bin_index[4:0];
            end
          end
          next.refs = refs_next;
          next.bin_index = 6'd0;
          push_0 = 1'b1;
          entry_0 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_REF, {25'd0, syntax.part, syntax.bin_index[4:0]});
          if ({1'b0, syntax.part} + 3'd1 == part_count(syntax.mb_type)) begin
            entry_0.word_op = WORD_APPEND;
            entry_0.word = {REC_REF, 8'd0, refs_next};
            next.part = 2'd0;
            next.sub_part = 2'd0;
            next.comp_y = 1'b0;
            next.elem = ELEM_MVD;
          end else begin
            next.part = syntax.part + 2'd1;
          end
        end
      end

      // mvd_l0 prefix, TU with cMax 9
      syntax.elem_hot[ELEM_MVD], syntax.elem_hot[ELEM_MVD_SUFFIX], syntax.elem_hot[ELEM_MVD_SIGN]: begin
        magnitude = syntax.value;
        more_parts = 1'b0;
        next_part = 1'b0;
        if (syntax.elem_hot[ELEM_MVD]) begin
          if (bin) begin
            next.bin_index = count_next;
            if (count_next == 6'd9) begin
              next.elem = ELEM_MVD_SUFFIX;
              next.bin_index = 6'd0;
              next.suffix_bits = 1'b0;
              next.golomb_k = 5'd3;
              next.value = 17'd0;
            end
          end else if (syntax.bin_index == 6'd0) begin
            magnitude = 17'd0;
            zero_magnitude = 1'b1;
            next_part = 1'b1;
          end else begin
            next.elem = ELEM_MVD_SIGN;
            next.value = {11'd0, syntax.bin_index};
          end
        end else if (syntax.elem_hot[ELEM_MVD_SUFFIX]) begin
          if (!syntax.suffix_bits) begin
            if (bin) begin
              next.value = sum_up;
              next.golomb_k = syntax.golomb_k + 5'd1;
              next.bin_index = count_next;
              if (syntax.bin_index == 6'd16) begin
                damage = 1'b1;
              end
            end else begin
              next.suffix_bits = 1'b1;
            end
          end else begin
            next.value = sum_down;
            next.golomb_k = syntax.golomb_k - 5'd1;
            if (syntax.golomb_k == 5'd1) begin
              next.elem = ELEM_MVD_SIGN;
              next.value = sum_mvd;
            end
          end
        end else begin
          next_part = 1'b1;
        end
        write_value = zero_magnitude ? 8'd0 : {1'b0, (syntax.value[16:7] != 10'd0) ? 7'd127 : syntax.value[6:0]};
        if (next_part) begin
          mvd_value = (syntax.elem_hot[ELEM_MVD_SIGN] && bin) ? 16'(-magnitude) : magnitude[15:0];
          next.bin_index = 6'd0;
          next.elem = ELEM_MVD;
          if (!syntax.comp_y) begin
            next.mvd_x = mvd_value[14:0];
            next.comp_y = 1'b1;
          end else begin
            push_0 = 1'b1;
            entry_0 = entry(WORD_APPEND, {REC_MV, 28'd0}, 1'b0, EVENT_MVD,
                            {syntax.mv_count, syntax.mvd_x, mvd_value[12:0]});
            next.mv_count = syntax.mv_count + 4'd1;
            next.comp_y = 1'b0;
            if (syntax.mb_type == MB_P_8X8) begin
              if ({1'b0, syntax.sub_part} + 3'd1 < sub_count(sub_now)) begin
                next.sub_part = syntax.sub_part + 2'd1;
                more_parts = 1'b1;
              end else if (syntax.part != 2'd3) begin
                next.part = syntax.part + 2'd1;
                next.sub_part = 2'd0;
                more_parts = 1'b1;
              end
            end else if ({1'b0, syntax.part} + 3'd1 < part_count(syntax.mb_type)) begin
              next.part = syntax.part + 2'd1;
              more_parts = 1'b1;
            end
            if (!more_parts) begin
              next.elem = ELEM_CBP_LUMA;
            end
          end
        end
      end

      // transform_size_8x8_flag
      syntax.elem_hot[ELEM_T8X8]: begin
        next.t8x8 = bin;
        next.bin_index = 6'd0;
        {next.next_slot, next.next_cat, next.next_query} = first_block(syntax.cbp, bin, syntax.mb_type);
        slot_move = MOVE_FIRST;
        if (inxn) begin
          next.intra_count = 4'd0;
          next.elem = ELEM_PREV_MODE;
        end else begin
          next.elem = ELEM_QP;
        end
      end

      // prev_intra_pred_mode_flag and rem_intra_pred_mode
      syntax.elem_hot[ELEM_PREV_MODE], syntax.elem_hot[ELEM_REM_MODE]: begin
        next_part = 1'b0;
        if (syntax.elem_hot[ELEM_PREV_MODE]) begin
          if (bin) begin
            field = 4'b1000;
            next_part = 1'b1;
          end else begin
            next.elem = ELEM_REM_MODE;
            next.bin_index = 6'd0;
            next.value = 17'd0;
          end
        end else begin
          next.value[syntax.bin_index[1:0]] = bin;
          next.bin_index = count_next;
          if (syntax.bin_index == 6'd2) begin
            field = {1'b0, bin, syntax.value[1:0]};
            next_part = 1'b1;
          end
        end
        if (next_part) begin
          next.intra_count = syntax.intra_count + 4'd1;
          next.intra_fields = {field, syntax.intra_fields[11:4]};
          next.elem = ELEM_PREV_MODE;
          if (syntax.intra_count[1:0] == 2'd3) begin
            push_0 = 1'b1;
            entry_0 = entry(WORD_APPEND, {REC_INTRA, 12'd0, field, syntax.intra_fields}, 1'b0, EVENT_NONE, 32'd0);
          end
          if ((syntax.intra_count == 4'd15) || (syntax.t8x8 && (syntax.intra_count == 4'd3))) begin
            next.elem = ELEM_CHROMA_MODE;
            next.bin_index = 6'd0;
          end
        end
      end

      // intra_chroma_pred_mode, TU with cMax 3
      syntax.elem_hot[ELEM_CHROMA_MODE]: begin
        next.bin_index = count_next;
        write_value = {6'd0, syntax.bin_index[1:0] | {1'b0, bin}};
        if (!bin || (syntax.bin_index == 6'd2)) begin
          chroma = bin ? 2'd3 : syntax.bin_index[1:0];
          write_value = {6'd0, chroma};
          next.chroma_mode = chroma;
          next.bin_index = 6'd0;
          next.elem = i16 ? ELEM_QP : ELEM_CBP_LUMA;
          {next.next_slot, next.next_cat, next.next_query} = first_block(syntax.cbp, 1'b0, syntax.mb_type);
          slot_move = MOVE_FIRST;
        end
      end

      // coded_block_pattern, FL prefix for luma then TU for chroma
      syntax.elem_hot[ELEM_CBP_LUMA]: begin
        next.cbp[syntax.bin_index[1:0]] = bin;
        next.bin_index = count_next;
        if (syntax.bin_index == 6'd3) begin
          next.elem = ELEM_CBP_CHROMA;
          next.bin_index = 6'd0;
        end
      end

      syntax.elem_hot[ELEM_CBP_CHROMA]: begin
        next.bin_index = count_next;
        write_value = {7'd0, bin};
        if ((syntax.bin_index == 6'd1) || !bin) begin
          chroma = (syntax.bin_index == 6'd1) ? (bin ? 2'd2 : 2'd1) : 2'd0;
          write_value = {6'd0, chroma};
          next.cbp[5:4] = chroma;
          next.bin_index = 6'd0;
          {next.next_slot, next.next_cat, next.next_query} = first_block({chroma, syntax.cbp[3:0]}, syntax.t8x8,
                                                                         syntax.mb_type);
          slot_move = MOVE_FIRST;
          push_0 = 1'b1;
          entry_0 = entry(WORD_NONE, 32'd0, 1'b0, EVENT_CBP, {26'd0, chroma, syntax.cbp[3:0]});
          if ((syntax.cbp[3:0] != 4'd0) && transform_8x8_mode && !inxn
              && ((syntax.mb_type != MB_P_8X8) || (syntax.sub_type == 8'd0))) begin
            next.elem = ELEM_T8X8;
          end else if ({chroma, syntax.cbp[3:0]} != 6'd0) begin
            next.elem = ELEM_QP;
          end else begin
            push_1 = 1'b1;
            entry_1 = entry(WORD_HEAD, head_word(next, 1'b0), 1'b1, EVENT_DONE, 32'd0);
            next.mb_open = 1'b0;
            next.elem = ELEM_EOS;
          end
        end
      end

      // mb_qp_delta, unary of the mapped value
      // The mapped value 51 is +26, the one gap in the legal values 0 to 52, so it is damage at its closing zero.
      syntax.elem_hot[ELEM_QP]: begin
        write_value = {7'd0, bin || (syntax.bin_index != 6'd0)};
        if (bin) begin
          next.bin_index = count_next;
          if (count_next > 6'd52) begin
            damage = 1'b1;
          end
        end else begin
          damage = syntax.bin_index == 6'd51;
          mapped = {1'b0, syntax.bin_index};
          delta = mapped[0] ? 7'((mapped + 7'd1) >> 1) : 7'(-(mapped >> 1));
          push_0 = 1'b1;
          entry_0 = entry(WORD_APPEND, {REC_QP, 21'd0, delta}, 1'b0, EVENT_QP, {25'd0, delta});
          next_part = 1'b1;
        end
      end

      // coded_block_flag
      syntax.elem_hot[ELEM_CBF]: begin
        if (bin) begin
          next.elem = ELEM_SIG;
          next.coef = 6'd0;
          next.sig_mask = 64'd0;
          next.sig_count = 7'd0;
          next.one_left = 1'b0;
          coef_move = MOVE_RESET;
        end else begin
          push_0 = 1'b1;
          entry_0 = entry(WORD_APPEND, {REC_BLOCK, cat, block, 1'b0, 19'd0}, 1'b0, EVENT_NONE, 32'd0);
          next_part = 1'b1;
        end
      end

      // significance map
      syntax.elem_hot[ELEM_SIG], syntax.elem_hot[ELEM_LAST]: begin
        position = 6'd0;
        next_part = 1'b0;
        if (syntax.elem_hot[ELEM_SIG] && bin) begin
          next.sig_mask[syntax.coef] = 1'b1;
          next.sig_count = syntax.sig_count + 7'd1;
          next.one_left = syntax.sig_count == 7'd0;
          next.elem = ELEM_LAST;
        end else if (syntax.elem_hot[ELEM_LAST] && bin) begin
          position = syntax.coef;
          next_part = 1'b1;
        end else if (syntax.at_limit) begin
          next.sig_mask[limit] = 1'b1;
          next.sig_count = syntax.sig_count + 7'd1;
          next.one_left = syntax.sig_count == 7'd0;
          position = limit;
          next_part = 1'b1;
        end else begin
          next.coef = syntax.coef + 6'd1;
          coef_move = MOVE_ADVANCE;
          next.elem = ELEM_SIG;
        end
        if (next_part) begin
          push_0 = 1'b1;
          entry_0 = entry(WORD_APPEND, {REC_BLOCK, cat, block, 1'b1, 12'd0, next.sig_count}, 1'b0, EVENT_NONE,
                          32'd0);
          next.level_pos = position;
          next.first_level = 1'b1;
          next.eq1 = 3'd0;
          next.gt1 = 3'd0;
          next.bin_index = 6'd0;
          next.elem = ELEM_ABS;
          next_part = 1'b0;
        end
      end

      // coeff_abs_level_minus1 prefix, TU with cMax 14
      syntax.elem_hot[ELEM_ABS]: begin
        if (bin) begin
          next.bin_index = count_next;
          if (count_next == 6'd14) begin
            next.elem = ELEM_ABS_SUFFIX;
            next.bin_index = 6'd0;
            next.suffix_bits = 1'b0;
            next.golomb_k = 5'd0;
            next.value = 17'd0;
          end
        end else begin
          next.elem = ELEM_SIGN;
          next.value = {11'd0, count_next};
          next.value_one = syntax.bin_index == 6'd0;
        end
      end

      // coeff_abs_level_minus1 suffix, Exp-Golomb of order 0
      syntax.elem_hot[ELEM_ABS_SUFFIX]: begin
        if (!syntax.suffix_bits) begin
          if (bin) begin
            next.value = sum_up;
            next.golomb_k = syntax.golomb_k + 5'd1;
            next.bin_index = count_next;
            if (syntax.bin_index == 6'd16) begin
              damage = 1'b1;
            end
          end else if (syntax.golomb_k == 5'd0) begin
            next.elem = ELEM_SIGN;
            next.value = sum_short;
            next.value_one = 1'b0;
          end else begin
            next.suffix_bits = 1'b1;
          end
        end else begin
          next.value = sum_down;
          next.golomb_k = syntax.golomb_k - 5'd1;
          if (syntax.golomb_k == 5'd1) begin
            next.elem = ELEM_SIGN;
            next.value = sum_level;
            next.value_one = 1'b0;
          end
        end
      end

      // coeff_sign_flag
      syntax.elem_hot[ELEM_SIGN]: begin
        level = bin ? 17'(-syntax.value) : syntax.value;
        push_0 = 1'b1;
        entry_0 = entry(WORD_APPEND, {REC_COEF, syntax.level_pos, syntax.first_level, 4'd0, level}, 1'b0,
                        EVENT_COEF, {16'd0, (syntax.value > 17'd65535) ? 16'hFFFF : syntax.value[15:0]});
        if (syntax.value == 17'd1) begin
          next.eq1 = (syntax.eq1 == 3'd7) ? 3'd7 : syntax.eq1 + 3'd1;
        end else begin
          next.gt1 = (syntax.gt1 == 3'd7) ? 3'd7 : syntax.gt1 + 3'd1;
        end
        mask_next[syntax.level_pos] = 1'b0;
        next.sig_mask = mask_next;
        next.sig_count = syntax.sig_count - 7'd1;
        next.one_left = syntax.sig_count == 7'd2;
        next.first_level = 1'b0;
        next.bin_index = 6'd0;
        next.elem = ELEM_ABS;
        next.level_pos = highest(mask_next);
        if (syntax.sig_count == 7'd1) begin
          next_part = 1'b1;
        end
      end

      default: ;
    endcase

    // next residual block, or the end of the macroblock
    if (next_part && (syntax.elem_hot[ELEM_CBF] || syntax.elem_hot[ELEM_SIGN] || syntax.elem_hot[ELEM_QP])) begin
      slot_next = syntax.next_slot;
      next.slot = slot_next;
      next.cat = syntax.next_cat;
      next.next_slot = syntax.after_slot;
      next.next_cat = syntax.after_cat;
      next.next_query = syntax.after_query;
      slot_move = MOVE_BLOCK;
      next.coef = 6'd0;
      coef_move = MOVE_RESET;
      next.sig_mask = 64'd0;
      next.sig_count = 7'd0;
      next.one_left = 1'b0;
      next.bin_index = 6'd0;
      if (slot_next == NO_SLOT) begin
        push_1 = 1'b1;
        entry_1 = entry(WORD_HEAD, head_word(syntax, 1'b0), 1'b1, EVENT_DONE, 32'd0);
        next.mb_open = 1'b0;
        next.elem = ELEM_EOS;
      end else begin
        next.elem = (syntax.next_cat == 3'd5) ? ELEM_SIG : ELEM_CBF;
      end
    end

    // Places of the significance contexts of the next state and of the state after it, ready for the
    // candidates of its bin. The fields that the candidates read come from registers or from the category
    // alone, because the candidates of the successor state are formed from this step in the same cycle.
    case (coef_move)
      MOVE_ADVANCE: begin
        next.sig_ahead = syntax.sig_after;
        next.last_here = syntax.last_after;
        next.at_limit = syntax.at_limit_after;
        next.sig_after = sig_slot(syntax.cat, syntax.coef + 6'd3);
        next.last_after = last_slot(syntax.cat, syntax.coef + 6'd2);
        next.at_limit_after = syntax.coef + 6'd3 == limit;
      end
      MOVE_RESET: begin
        next.sig_ahead = sig_slot(next.cat, 6'd1);
        next.last_here = last_slot(next.cat, 6'd0);
        next.at_limit = coef_limit(next.cat) == 6'd1;
        next.sig_after = sig_slot(next.cat, 6'd2);
        next.last_after = last_slot(next.cat, 6'd1);
        next.at_limit_after = coef_limit(next.cat) == 6'd2;
      end
      default: ;
    endcase

    // the residual block after the next one
    case (slot_move)
      MOVE_BLOCK: begin
        next.after_slot = block_after(syntax.after_slot, syntax.cbp, syntax.t8x8);
        next.after_cat = cat_of(next.after_slot, syntax.mb_type, syntax.t8x8);
        next.after_query = query_index_of(next.after_slot, next.after_cat);
      end
      MOVE_FIRST: begin
        next.after_slot = block_after(next.next_slot, next.cbp, next.t8x8);
        next.after_cat = cat_of(next.after_slot, next.mb_type, next.t8x8);
        next.after_query = query_index_of(next.after_slot, next.after_cat);
      end
      default: ;
    endcase

    // last motion partition, likewise, and the element as a one-hot select, which spares the decode of the
    // element and its fanout in the next cycle
    next.last_part = is_last_part(next.mb_type, next.sub_type, next.part, next.sub_part);
    next.elem_hot = ELEMS'(1) << next.elem;
  end

endmodule
