// Neighbour-based context increments for one view, and slice-start context initialisation.
// The left macroblock is kept in flops and the above row in the view's 256x64 neighbour memory, two words a
// macroblock (word 0 alone is enough when the macroblock was skipped). The above words of the next macroblock are
// read while the current one is decoded. Increments are answered combinationally from registers, twice: once for
// each value of the flag that the engine writes in the same cycle (its bin may arrive late). The terms of every
// block and partition are formed from the registers beside the query, so that a query only selects among them.
//
// Protocol, all signals in the core_clk domain:
// - slice_start with slice_params starts a slice. The initialisation memory words of the 288 context halves that
//   progressive P slices use are read through the init arbiter (init_req held until the last read is issued), and
//   init_write_* carry their states, {valMPS, pStateIdx}, one a cycle at most, in the initialisation order of
//   ctx_select_pkg (a spare half of a memory word has an index of 460 or more). init_done pulses after
//   the last one.
// - mb_start opens a macroblock, which must be the slice's first or the one after the last (positions are counted
//   from first_mb, so mb_addr is not used). mb_end closes it and stores it as the next left neighbour and in the
//   above row. mb_ready is high when the neighbour data are in place, including the above word that QUERY_SKIP needs.
//   Queries are valid only while mb_ready is high, and between mb_end and the next mb_start only QUERY_SKIP may be
//   asked. For QUERY_MVD_* it stays low in the cycle after the edge words or their availability change.
// - write_valid with write_kind, write_index, write_value records a decoded element of the open macroblock at the
//   clock edge (kinds in ctx_select_pkg). For WRITE_SKIP, WRITE_CBP_LUMA and WRITE_CBF the value is write_bin.
//   write_valid, write_kind, write_index and write_cat must not depend on the bin of the same cycle, because the
//   increments of both query ports are derived from them; only write_value and write_bin may arrive late. A write
//   may repeat, the last one counting. A WRITE_TYPE also sets the CBP (that of an Intra 16x16 code, 0 otherwise).
//   write_index is the mbPartIdx (WRITE_REF, value 1 for ref_idx_l0 > 0), {mbPartIdx, subMbPartIdx} (WRITE_MVD_*,
//   value |mvd| saturated at 127), the 8x8 block (WRITE_CBP_LUMA) or the block as for queries, with write_cat
//   (WRITE_CBF). WRITE_TYPE takes the mb_type code of the MB_HEAD record, WRITE_SUB the four sub_mb_type fields as
//   in the SUB_MB record, WRITE_CBP_CHROMA the two chroma bits, WRITE_QP 1 for a non-zero mb_qp_delta. A skipped
//   macroblock needs WRITE_SKIP alone. WRITE_SUB comes before any WRITE_REF or WRITE_MVD_*. The 4x4 flags of a
//   macroblock with transform_size_8x8_flag follow from its CBP.
// - Each query port (kind, index, cat) asks for a ctxIdxInc. Port 0 assumes write_bin = 0 and port 1 assumes
//   write_bin = 1 for a flag written in the same cycle, so an engine can ask for the next context of both values
//   of its bin. query_index is the mbPartIdx (QUERY_REF), {mbPartIdx, subMbPartIdx} (QUERY_MVD_*), the 8x8 block
//   (QUERY_CBP_LUMA), the bin (QUERY_CBP_CHROMA, 0 or 1, giving 0..3 or 4..7) or, for QUERY_CBF, the 4x4 block
//   (ctxBlockCat 1, 2), iCbCr (3) or 4 * iCbCr + block (4). QUERY_SKIP answers for the macroblock that the next
//   mb_start opens (the slice's first one, or the one after the open macroblock).
module ctx_select
  import trx_pkg::*;
  import ctx_select_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // slice start
  input  logic        slice_start,
  input  logic [63:0] slice_params,

  // initialisation memory through the init arbiter (sram_1p 512x64)
  output logic        init_req,
  input  logic        init_grant,
  output logic        init_enable,
  output logic        init_write,
  output logic [8:0]  init_address,
  output logic [63:0] init_write_data,
  input  logic [63:0] init_read_data,

  // initial states towards the engine window
  output logic        init_write_valid,
  output logic [8:0]  init_write_index,
  output logic [6:0]  init_write_state,
  output logic        init_done,

  // neighbour memory (sram_1p 256x64)
  output logic        nbr_enable,
  output logic        nbr_write,
  output logic [7:0]  nbr_address,
  output logic [63:0] nbr_write_data,
  input  logic [63:0] nbr_read_data,

  // macroblock sequence
  input  logic        mb_start,
  input  logic [12:0] mb_addr,
  output logic        mb_ready,
  input  logic        mb_end,

  // decoded or encoded elements
  input  logic        write_valid,
  input  logic [3:0]  write_kind,
  input  logic [3:0]  write_index,
  input  logic [2:0]  write_cat,
  input  logic [7:0]  write_value,
  input  logic        write_bin,

  // context increments, one port for each value of write_bin
  input  logic [3:0]  query_kind_0,
  input  logic [3:0]  query_index_0,
  input  logic [2:0]  query_cat_0,
  output logic [2:0]  query_inc_0,
  input  logic [3:0]  query_kind_1,
  input  logic [3:0]  query_index_1,
  input  logic [2:0]  query_cat_1,
  output logic [2:0]  query_inc_1
);

  // neighbour word 0: [0] skip, [1] intra, [3:2] ref_idx_l0 > 0 of the edge 8x8 blocks,
  // [27:4] |mvd_x| of the edge 4x4 blocks, 6 bits each, [51:28] |mvd_y|
  // neighbour word 1: [1:0] CBP luma condition of the edge 8x8 blocks, [3:2] CBP chroma conditions
  // (bin 0, bin 1), [4] transform_size_8x8_flag, [5] intra chroma mode not DC, [9:6] coded_block_flag of
  // the edge luma 4x4 blocks, [10] luma DC, [12:11] chroma DC, [14:13] Cb AC edge, [16:15] Cr AC edge
  // Each field already holds the condition term of an available neighbour; a skipped macroblock stores
  // word 0 only, and its word 1 reads as SKIP_WORD_1.
  localparam int WORD0_BITS = 52;
  localparam int WORD1_BITS = 17;
  localparam logic [WORD1_BITS-1:0] SKIP_WORD_1 = 17'h00003;

  logic [6:0]  width;
  logic        narrow;

  // initial states
  ctx_select_init u_init (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (slice_start),
    .slice_qp         (slice_params[PARAM_QP_LSB +: 6]),
    .init_idc         (slice_params[PARAM_INIT_IDC_LSB +: 2]),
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
    .init_done        (init_done)
  );

  // open macroblock
  logic        started;
  logic        open;
  logic        cur_skip;
  logic [4:0]  cur_type;
  logic [7:0]  cur_sub;
  logic [3:0]  cur_ref;
  logic [5:0]  cur_mvd_x [16];
  logic [5:0]  cur_mvd_y [16];
  logic [5:0]  cur_cbp;
  logic        cur_t8x8;
  logic        cur_chroma_nz;
  logic        cur_qp_nz;
  logic [15:0] cur_cbf_luma;
  logic        cur_cbf_dc_luma;
  logic [1:0]  cur_cbf_dc_chroma;
  logic [7:0]  cur_cbf_ac;
  logic        prev_qp_nz;

  logic        cur_intra;
  logic        cur_pcm;
  logic        cur_i16;

  assign cur_intra = cur_type >= 5'd5;
  assign cur_pcm = cur_type == 5'd30;
  assign cur_i16 = (cur_type >= 5'd6) && (cur_type <= 5'd29);

  // position and availability
  logic [6:0]  col [3];
  logic [12:0] count_in_slice;
  logic [13:0] dividend;
  logic [7:0]  remainder;
  logic [7:0]  partial;
  logic [7:0]  reduced;
  logic [7:0]  partial_low;
  logic [3:0]  division_step;
  logic        dividing;
  // availability flags follow the column and count registers
  logic        avail_left;
  logic        avail_left_next;
  logic [2:0]  avail_above;

  assign partial = {remainder[6:0], dividend[13]};
  assign reduced = (partial >= {1'b0, width}) ? partial - {1'b0, width} : partial;
  assign partial_low = {reduced[6:0], dividend[12]};

  // edge words of the open macroblock
  function automatic logic [3:0] block_at(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  logic [WORD0_BITS-1:0] bottom_word0;
  logic [WORD1_BITS-1:0] bottom_word1;
  logic [WORD0_BITS-1:0] right_word0;
  logic [WORD1_BITS-1:0] right_word1;

  function automatic logic [WORD0_BITS-1:0] edge_word0(input logic bottom);
    logic [WORD0_BITS-1:0] w;
    logic                  inter;
    logic [3:0]            b;
    inter = !cur_skip && !cur_intra;
    w = '0;
    w[0] = cur_skip;
    w[1] = cur_intra;
    w[2] = inter && (bottom ? cur_ref[2] : cur_ref[1]);
    w[3] = inter && cur_ref[3];
    for (int i = 0; i < 4; i++) begin
      b = bottom ? {1'b1, i[1], 1'b1, i[0]} : {i[1], 1'b1, i[0], 1'b1};
      w[4 + 6*i +: 6] = inter ? cur_mvd_x[b] : 6'd0;
      w[28 + 6*i +: 6] = inter ? cur_mvd_y[b] : 6'd0;
    end
    return w;
  endfunction

  function automatic logic [WORD1_BITS-1:0] edge_word1(input logic bottom);
    logic [WORD1_BITS-1:0] w;
    logic [1:0]            b8;
    logic [3:0]            b;
    logic [1:0]            c;
    w = '0;
    for (int i = 0; i < 2; i++) begin
      b8 = bottom ? 2'(2 + i) : 2'(1 + 2*i);
      w[i] = cur_pcm ? 1'b0 : (cur_skip ? 1'b1 : !cur_cbp[b8]);
    end
    w[2] = cur_pcm || (!cur_skip && (cur_cbp[5:4] != 2'd0));
    w[3] = cur_pcm || (!cur_skip && (cur_cbp[5:4] == 2'd2));
    w[4] = !cur_skip && cur_t8x8;
    w[5] = cur_intra && !cur_pcm && cur_chroma_nz;
    for (int i = 0; i < 4; i++) begin
      b = bottom ? {1'b1, i[1], 1'b1, i[0]} : {i[1], 1'b1, i[0], 1'b1};
      w[6 + i] = cur_pcm || (!cur_skip && cur_cbp[b[3:2]] && (cur_t8x8 || cur_cbf_luma[b]));
    end
    w[10] = cur_pcm || (!cur_skip && cur_i16 && cur_cbf_dc_luma);
    for (int i = 0; i < 2; i++) begin
      w[11 + i] = cur_pcm || (!cur_skip && (cur_cbp[5:4] != 2'd0) && cur_cbf_dc_chroma[i]);
    end
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 2; i++) begin
        c = bottom ? 2'(2 + i) : 2'(1 + 2*i);
        w[13 + 2*k + i] = cur_pcm || (!cur_skip && (cur_cbp[5:4] == 2'd2) && cur_cbf_ac[4*k + c]);
      end
    end
    return w;
  endfunction

  assign bottom_word0 = edge_word0(1'b1);
  assign bottom_word1 = edge_word1(1'b1);
  assign right_word0 = edge_word0(1'b0);
  assign right_word1 = edge_word1(1'b0);

  // left neighbour
  logic [WORD0_BITS-1:0] left_word0;
  logic [WORD1_BITS-1:0] left_word1;

  // above neighbours: slot 0 for the open macroblock (or the next when none is open yet), then the two after
  logic [WORD0_BITS-1:0] above_word0 [3];
  logic [2:0]            above_valid;
  logic [WORD1_BITS-1:0] above_word1;
  logic                  above_word1_valid;
  logic                  above_word1_reading;
  logic [WORD1_BITS-1:0] above_word1_used;
  logic                  above_word1_ready;

  assign above_word1_ready = !avail_above[0] || above_word0[0][0] || above_word1_valid;
  assign above_word1_used = (!avail_above[0] || above_word0[0][0]) ? SKIP_WORD_1 : above_word1;

  // neighbour memory port: the above word 0 two macroblocks ahead is read in every mb_start cycle and the
  // closed macroblock's word 0 is written in every mb_end cycle, so that a run of skipped macroblocks keeps
  // the port busy without a stall; word 1 traffic takes the cycles in between.
  // In a picture one or two macroblocks wide the word two macroblocks ahead is not written yet at mb_start, so
  // there no word is read ahead. Instead the word that mb_end writes is read back in the next cycle, for the
  // macroblock below (slot 1 or 2 at mb_end). Nothing else can want the port in that cycle: the macroblock is
  // closed, so word 1 is not read, and mb_end arms the word 1 write a cycle late (word1_late). The read-back
  // therefore takes the port last, and neither mb_end nor read_back reaches the word 1 arbitration or the
  // write data select.
  logic [2:0]            read_pending;
  logic [1:0]            read_slot [3];
  logic [2:0]            read_word;
  logic                  shift;
  logic                  read_ahead;
  logic                  read_back;
  logic                  word1_late;
  logic                  write_word1_pending;
  logic [WORD1_BITS-1:0] write_word1_data;
  logic [6:0]            write_word1_col;
  logic                  free_cycle;
  logic                  write_word1;
  logic                  read_word1;

  logic        ahead_avail;

  assign shift = mb_start && started;
  assign ahead_avail = (count_in_slice + (started ? 13'd3 : 13'd2)) >= {6'd0, width};
  assign read_ahead = mb_start && ahead_avail && !narrow;
  assign free_cycle = !mb_start && !mb_end;
  assign write_word1 = free_cycle && write_word1_pending;
  assign read_word1 = free_cycle && !write_word1_pending && open && avail_above[0] && above_valid[0]
                      && !above_word0[0][0] && !above_word1_valid && !above_word1_reading && (read_word == 3'd0);

  logic [6:0] read_col;

  assign read_col = shift ? ((col[2] + 7'd1 == width) ? 7'd0 : col[2] + 7'd1) : col[2];

  // Write data is chosen by mb_end alone, because the memory ignores it in a read cycle.
  assign nbr_write_data = mb_end ? {12'd0, bottom_word0} : {47'd0, write_word1_data};

  always_comb begin
    nbr_enable = 1'b0;
    nbr_write = 1'b0;
    nbr_address = {col[0], 1'b0};
    if (mb_end) begin
      nbr_enable = 1'b1;
      nbr_write = 1'b1;
    end else if (read_ahead) begin
      nbr_enable = 1'b1;
      nbr_address = {read_col, 1'b0};
    end else if (write_word1) begin
      nbr_enable = 1'b1;
      nbr_write = 1'b1;
      nbr_address = {write_word1_col, 1'b1};
    end else if (read_word1) begin
      nbr_enable = 1'b1;
      nbr_address = {col[0], 1'b1};
    end else if (read_back) begin
      nbr_enable = 1'b1;
    end
  end

  // read pipeline: macro, wrapper register, landing register; the slot moves down at every shift
  logic [63:0] landing;

  always_ff @(posedge clk) begin
    landing <= nbr_read_data;
  end

  // Slot of a landing word 0, one-hot, after a shift in the same cycle. It is decoded a cycle ahead for both
  // outcomes of the shift, so that mb_start only picks one of two registers on its way to the slot flops.
  logic [1:0]  slot_next;
  logic [2:0]  land_hold;
  logic [2:0]  land_shift;
  logic [2:0]  land_slot;

  assign slot_next = (shift && read_slot[1] != 2'd0) ? read_slot[1] - 2'd1 : read_slot[1];
  assign land_slot = shift ? land_shift : land_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_hold <= 3'd0;
      land_shift <= 3'd0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        land_hold[s] <= !slice_start && read_pending[1] && !read_word[1] && slot_next == 2'(s);
        land_shift[s] <= !slice_start && read_pending[1] && !read_word[1] && slot_next == 2'(s + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 7'd1;
      narrow <= 1'b1;
      read_back <= 1'b0;
      word1_late <= 1'b0;
      started <= 1'b0;
      open <= 1'b0;
      dividing <= 1'b0;
      dividend <= 14'd0;
      remainder <= 8'd0;
      division_step <= 4'd0;
      count_in_slice <= 13'd0;
      avail_left <= 1'b0;
      avail_left_next <= 1'b0;
      avail_above <= 3'b110;
      prev_qp_nz <= 1'b0;
      left_word0 <= '0;
      left_word1 <= '0;
      above_valid <= 3'd0;
      above_word1 <= '0;
      above_word1_valid <= 1'b0;
      above_word1_reading <= 1'b0;
      write_word1_pending <= 1'b0;
      write_word1_data <= '0;
      write_word1_col <= 7'd0;
      read_pending <= 3'd0;
      read_word <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        col[s] <= 7'd0;
        above_word0[s] <= '0;
        read_slot[s] <= 2'd0;
      end
    end else if (slice_start) begin
      width <= slice_params[PARAM_WIDTH_LSB +: 7];
      narrow <= slice_params[PARAM_WIDTH_LSB +: 7] <= 7'd2;
      dividend <= {1'b0, slice_params[PARAM_FIRST_MB_LSB +: 13]};
      remainder <= 8'd0;
      division_step <= 4'd7;
      dividing <= 1'b1;
      started <= 1'b0;
      open <= 1'b0;
      count_in_slice <= 13'd0;
      avail_left <= 1'b0;
      for (int s = 0; s < 3; s++) begin
        avail_above[s] <= 13'(s) >= {6'd0, slice_params[PARAM_WIDTH_LSB +: 7]};
        above_valid[s] <= 13'(s) < {6'd0, slice_params[PARAM_WIDTH_LSB +: 7]};
      end
      prev_qp_nz <= 1'b0;
      above_word1_valid <= 1'b0;
      above_word1_reading <= 1'b0;
      write_word1_pending <= 1'b0;
      read_back <= 1'b0;
      word1_late <= 1'b0;
      read_pending <= 3'd0;
    end else begin
      // first column by long division, two bits of first_mb a cycle
      if (dividing) begin
        dividend <= {dividend[11:0], 2'b00};
        division_step <= division_step - 4'd1;
        remainder <= (partial_low >= {1'b0, width}) ? partial_low - {1'b0, width} : partial_low;
        if (division_step == 4'd0) begin
          dividing <= 1'b0;
          col[0] <= remainder[6:0];
          col[1] <= (remainder[6:0] + 7'd1 == width) ? 7'd0 : remainder[6:0] + 7'd1;
          avail_left <= (remainder[6:0] != 7'd0) && (count_in_slice != 13'd0);
          avail_left_next <= remainder[6:0] + 7'd1 != width;
          col[2] <= (remainder[6:0] + 7'd1 == width) ? 7'd1 % width
                    : ((remainder[6:0] + 7'd2 == width) ? 7'd0 : remainder[6:0] + 7'd2);
        end
      end

      // macroblock sequence
      if (mb_start) begin
        started <= 1'b1;
        open <= 1'b1;
      end
      if (shift) begin
        col[0] <= col[1];
        col[1] <= col[2];
        col[2] <= read_col;
        count_in_slice <= count_in_slice + 13'd1;
        avail_left <= (col[1] != 7'd0) && (count_in_slice + 13'd1 != 13'd0);
        avail_left_next <= col[2] != 7'd0;
        for (int s = 0; s < 3; s++) begin
          avail_above[s] <= (count_in_slice + 13'(s + 1)) >= {6'd0, width};
        end
        above_word0[0] <= above_word0[1];
        above_word0[1] <= above_word0[2];
        above_valid <= {!ahead_avail, above_valid[2:1]};
        above_word1_valid <= 1'b0;
        above_word1_reading <= 1'b0;
      end else if (mb_start) begin
        above_valid[2] <= !ahead_avail;
      end
      if (mb_end) begin
        open <= 1'b0;
        left_word0 <= right_word0;
        left_word1 <= cur_skip ? SKIP_WORD_1 : right_word1;
        prev_qp_nz <= cur_qp_nz;
        if (!cur_skip) begin
          write_word1_pending <= !narrow;
          write_word1_data <= bottom_word1;
          write_word1_col <= col[0];
        end else if (narrow) begin
          write_word1_pending <= 1'b0;
        end
      end else if (write_word1) begin
        write_word1_pending <= 1'b0;
      end else if (word1_late) begin
        write_word1_pending <= 1'b1;
      end

      // reads in flight
      read_back <= mb_end && narrow;
      word1_late <= mb_end && narrow && (!cur_skip || write_word1_pending);
      read_pending <= {read_pending[1:0], read_ahead || read_back || read_word1};
      read_word <= {read_word[1:0], read_word1};
      read_slot[0] <= read_word1 ? 2'd0 : (read_back ? {width[1], !width[1]} - {1'b0, shift} : 2'd2);
      read_slot[1] <= (shift && read_slot[0] != 2'd0) ? read_slot[0] - 2'd1 : read_slot[0];
      read_slot[2] <= slot_next;
      if (read_word1) begin
        above_word1_reading <= 1'b1;
      end
      if (read_pending[2] && read_word[2] && !shift && above_word1_reading) begin
        above_word1 <= landing[WORD1_BITS-1:0];
        above_word1_valid <= 1'b1;
        above_word1_reading <= 1'b0;
      end
      for (int s = 0; s < 3; s++) begin
        if (land_slot[s]) begin
          above_word0[s] <= landing[WORD0_BITS-1:0];
          above_valid[s] <= 1'b1;
        end
      end
    end
  end

  // open macroblock fields
  function automatic logic [3:0] part_b8(input logic [4:0] mb_type, input logic [1:0] part);
    logic [3:0] mask;
    case (mb_type)
      5'd1: mask = part[0] ? 4'b1100 : 4'b0011;
      5'd2: mask = part[0] ? 4'b1010 : 4'b0101;
      5'd3: mask = 4'b0001 << part;
      default: mask = 4'b1111;
    endcase
    return mask;
  endfunction

  function automatic logic [15:0] part_blocks(input logic [4:0] mb_type, input logic [7:0] sub,
                                              input logic [1:0] part, input logic [1:0] sub_part);
    logic [15:0] mask;
    logic [3:0]  b8_mask;
    logic [1:0]  sub_type;
    logic [3:0]  sub_mask;
    mask = '0;
    if (mb_type == 5'd3) begin
      sub_type = sub[2*part +: 2];
      case (sub_type)
        2'd0: sub_mask = 4'b1111;
        2'd1: sub_mask = sub_part[0] ? 4'b1100 : 4'b0011;
        2'd2: sub_mask = sub_part[0] ? 4'b1010 : 4'b0101;
        default: sub_mask = 4'b0001 << sub_part;
      endcase
      // a shift, because a variable-offset part-select write comes back from
      // Yosys in a form that Verilator simulates wrongly
      mask = 16'(sub_mask) << (4*part);
    end else begin
      b8_mask = part_b8(mb_type, part);
      for (int i = 0; i < 4; i++) begin
        mask[4*i +: 4] = b8_mask[i] ? 4'b1111 : 4'b0000;
      end
    end
    return mask;
  endfunction

  // CBP of an Intra 16x16 type, from its mb_type code
  function automatic logic [5:0] i16_cbp(input logic [4:0] code);
    logic [4:0] t;
    logic [5:0] cbp;
    t = code - 5'd6;
    cbp = 6'd0;
    if (t >= 5'd12) begin
      cbp[3:0] = 4'hF;
      t = t - 5'd12;
    end
    cbp[5:4] = (t >= 5'd8) ? 2'd2 : ((t >= 5'd4) ? 2'd1 : 2'd0);
    return cbp;
  endfunction

  logic [15:0] write_blocks;
  logic [3:0]  write_b8;
  logic [5:0]  write_mvd;

  assign write_b8 = part_b8(cur_type, write_index[1:0]);
  assign write_blocks = part_blocks(cur_type, cur_sub, write_index[3:2], write_index[1:0]);
  assign write_mvd = (write_value > 8'd33) ? 6'd33 : write_value[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_skip <= 1'b0;
      cur_type <= 5'd0;
      cur_sub <= 8'd0;
      cur_ref <= 4'd0;
      cur_cbp <= 6'd0;
      cur_t8x8 <= 1'b0;
      cur_chroma_nz <= 1'b0;
      cur_qp_nz <= 1'b0;
      cur_cbf_luma <= 16'd0;
      cur_cbf_dc_luma <= 1'b0;
      cur_cbf_dc_chroma <= 2'd0;
      cur_cbf_ac <= 8'd0;
      for (int b = 0; b < 16; b++) begin
        cur_mvd_x[b] <= 6'd0;
        cur_mvd_y[b] <= 6'd0;
      end
    end else begin
      if (mb_start) begin
        cur_skip <= 1'b0;
        cur_type <= 5'd0;
        cur_sub <= 8'd0;
        cur_ref <= 4'd0;
        cur_cbp <= 6'd0;
        cur_t8x8 <= 1'b0;
        cur_chroma_nz <= 1'b0;
        cur_qp_nz <= 1'b0;
        cur_cbf_luma <= 16'd0;
        cur_cbf_dc_luma <= 1'b0;
        cur_cbf_dc_chroma <= 2'd0;
        cur_cbf_ac <= 8'd0;
        for (int b = 0; b < 16; b++) begin
          cur_mvd_x[b] <= 6'd0;
          cur_mvd_y[b] <= 6'd0;
        end
      end
      if (write_valid) begin
        case (write_kind)
          WRITE_SKIP: cur_skip <= write_bin;
          WRITE_TYPE: begin
            cur_type <= write_value[4:0];
            cur_cbp <= ((write_value[4:0] >= 5'd6) && (write_value[4:0] <= 5'd29)) ? i16_cbp(write_value[4:0]) : 6'd0;
          end
          WRITE_SUB: cur_sub <= write_value;
          WRITE_REF: begin
            for (int i = 0; i < 4; i++) begin
              if (write_b8[i]) begin
                cur_ref[i] <= write_value[0];
              end
            end
          end
          WRITE_MVD_X: begin
            for (int b = 0; b < 16; b++) begin
              if (write_blocks[b]) begin
                cur_mvd_x[b] <= write_mvd;
              end
            end
          end
          WRITE_MVD_Y: begin
            for (int b = 0; b < 16; b++) begin
              if (write_blocks[b]) begin
                cur_mvd_y[b] <= write_mvd;
              end
            end
          end
          WRITE_CBP_LUMA: cur_cbp[write_index[1:0]] <= write_bin;
          WRITE_CBP_CHROMA: cur_cbp[5:4] <= write_value[1:0];
          WRITE_T8X8: cur_t8x8 <= write_value[0];
          WRITE_CHROMA_MODE: cur_chroma_nz <= write_value[1:0] != 2'd0;
          WRITE_QP: cur_qp_nz <= write_value[0];
          WRITE_CBF: begin
            case (write_cat)
              3'd0: cur_cbf_dc_luma <= write_bin;
              3'd3: cur_cbf_dc_chroma[write_index[0]] <= write_bin;
              3'd4: cur_cbf_ac[write_index[2:0]] <= write_bin;
              default: cur_cbf_luma[write_index] <= write_bin;
            endcase
          end
          default: ;
        endcase
      end
    end
  end

  // Increment terms of every block, from registers alone, so that a query only selects among them. The two
  // ports differ only in the bin that a flag written in this cycle takes.
  logic [1:0]  mvd_class [2][16];
  logic [5:0]  cbp_bits [2];
  logic [15:0] cbf_luma [2];
  logic [7:0]  cbf_ac [2];
  logic [3:0]  cbp_left [2];
  logic [3:0]  cbp_up [2];
  logic [15:0] cbf_left [2];
  logic [15:0] cbf_up [2];
  logic [7:0]  ac_left [2];
  logic [7:0]  ac_up [2];

  // Edge vector magnitudes follow their sources a cycle later, through registers that keep the availability
  // gating and its fanout out of the class adders. Vector queries are not ready in the cycle in which they
  // catch up.
  logic [5:0] edge_left [2][4];
  logic [5:0] edge_up [2][4];
  logic       edge_fresh;
  logic       landing_word0;

  assign landing_word0 = land_slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_fresh <= 1'b1;
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 4; i++) begin
          edge_left[c][i] <= 6'd0;
          edge_up[c][i] <= 6'd0;
        end
      end
    end else begin
      edge_fresh <= slice_start || dividing || shift || mb_end || landing_word0;
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 4; i++) begin
          edge_left[c][i] <= avail_left ? left_word0[4 + 24*c + 6*i +: 6] : 6'd0;
          edge_up[c][i] <= avail_above[0] ? above_word0[0][4 + 24*c + 6*i +: 6] : 6'd0;
        end
      end
    end
  end

  // vector difference classes of every 4x4 block
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 16; j++) begin
        logic [1:0] x;
        logic [1:0] y;
        logic [5:0] mvd_a;
        logic [5:0] mvd_b;
        logic [6:0] sum;
        x = {j[2], j[0]};
        y = {j[3], j[1]};
        if (x == 2'd0) begin
          mvd_a = edge_left[c][y];
        end else begin
          mvd_a = (c == 1) ? cur_mvd_y[block_at(x - 2'd1, y)] : cur_mvd_x[block_at(x - 2'd1, y)];
        end
        if (y == 2'd0) begin
          mvd_b = edge_up[c][x];
        end else begin
          mvd_b = (c == 1) ? cur_mvd_y[block_at(x, y - 2'd1)] : cur_mvd_x[block_at(x, y - 2'd1)];
        end
        sum = {1'b0, mvd_a} + {1'b0, mvd_b};
        mvd_class[c][j] = (sum < 7'd3) ? 2'd0 : ((sum > 7'd32) ? 2'd2 : 2'd1);
      end
    end
  end

  // the same classes by query index, through the partition shape
  logic [1:0] mvd_part_class [2][16];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        logic [3:0] index;
        logic [1:0] b8;
        logic [1:0] sub_type;
        logic       dx;
        logic       dy;
        index = 4'(i);
        b8 = (cur_type == 5'd3) ? index[3:2]
             : (cur_type == 5'd1) ? {index[2], 1'b0}
             : (cur_type == 5'd2) ? {1'b0, index[2]} : 2'd0;
        sub_type = (cur_type == 5'd3) ? cur_sub[2*(i/4) +: 2] : 2'd0;
        dx = ((sub_type == 2'd2) || (sub_type == 2'd3)) && index[0];
        dy = (sub_type == 2'd1) ? index[0] : ((sub_type == 2'd3) && index[1]);
        mvd_part_class[c][i] = mvd_class[c][{b8, dy, dx}];
      end
    end
  end

  // flags with the assumed bin of each port
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cbp_bits[p] = cur_cbp;
      cbf_luma[p] = cur_cbf_luma;
      cbf_ac[p] = cur_cbf_ac;
      for (int i = 0; i < 4; i++) begin
        if (write_valid && (write_kind == WRITE_CBP_LUMA) && (write_index[1:0] == 2'(i))) begin
          cbp_bits[p][i] = p[0];
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (write_valid && (write_kind == WRITE_CBF) && ((write_cat == 3'd1) || (write_cat == 3'd2))
            && (write_index == 4'(i))) begin
          cbf_luma[p][i] = p[0];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (write_valid && (write_kind == WRITE_CBF) && (write_cat == 3'd4) && (write_index[2:0] == 3'(i))) begin
          cbf_ac[p][i] = p[0];
        end
      end
    end
  end

  // CBP and coded_block_flag terms of the left (a) and upper (b) neighbours
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        cbp_left[p][i] = (i % 2 == 1) ? !cbp_bits[p][i - 1] : (avail_left && left_word1[i / 2]);
        cbp_up[p][i] = (i >= 2) ? !cbp_bits[p][i - 2] : (avail_above[0] && above_word1_used[i]);
      end
      for (int j = 0; j < 16; j++) begin
        logic [1:0] x;
        logic [1:0] y;
        logic [3:0] a;
        logic [3:0] b;
        x = {j[2], j[0]};
        y = {j[3], j[1]};
        a = block_at(x - 2'd1, y);
        b = block_at(x, y - 2'd1);
        if (x == 2'd0) begin
          cbf_left[p][j] = avail_left ? left_word1[6 + y] : cur_intra;
        end else begin
          cbf_left[p][j] = cbp_bits[p][a[3:2]] && cbf_luma[p][a];
        end
        if (y == 2'd0) begin
          cbf_up[p][j] = avail_above[0] ? above_word1_used[6 + x] : cur_intra;
        end else begin
          cbf_up[p][j] = cbp_bits[p][b[3:2]] && cbf_luma[p][b];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (i % 2 == 0) begin
          ac_left[p][i] = avail_left ? left_word1[13 + 2*(i/4) + (i/2)%2] : cur_intra;
        end else begin
          ac_left[p][i] = cbf_ac[p][i - 1];
        end
        if ((i / 2) % 2 == 0) begin
          ac_up[p][i] = avail_above[0] ? above_word1_used[13 + 2*(i/4) + i%2] : cur_intra;
        end else begin
          ac_up[p][i] = cbf_ac[p][i - 2];
        end
      end
    end
  end

  // context increments
  function automatic logic [2:0] increment(input logic [3:0] kind, input logic [3:0] index,
                                           input logic [2:0] cat, input logic port);
    logic [2:0]  result;
    logic        a;
    logic        b;
    logic [1:0]  b8;
    logic [WORD0_BITS-1:0] skip_left;
    logic [WORD0_BITS-1:0] skip_above;
    logic        skip_avail_left;
    logic        skip_avail_above;

    a = 1'b0;
    b = 1'b0;
    result = 3'd0;
    case (kind)
      QUERY_SKIP: begin
        skip_left = open ? {{(WORD0_BITS-1){1'b0}}, cur_skip} : left_word0;
        skip_above = started ? above_word0[1] : above_word0[0];
        skip_avail_left = started ? avail_left_next : 1'b0;
        skip_avail_above = started ? avail_above[1] : avail_above[0];
        a = skip_avail_left && !skip_left[0];
        b = skip_avail_above && !skip_above[0];
        result = {2'd0, a} + {2'd0, b};
      end
      QUERY_REF: begin
        b8 = (cur_type == 5'd3) ? index[1:0]
             : (cur_type == 5'd1) ? {index[0], 1'b0}
             : (cur_type == 5'd2) ? {1'b0, index[0]} : 2'd0;
        a = b8[0] ? cur_ref[b8 - 2'd1] : (avail_left && left_word0[2 + b8[1]]);
        b = b8[1] ? cur_ref[b8 - 2'd2] : (avail_above[0] && above_word0[0][2 + b8[0]]);
        result = {1'b0, b, a};
      end
      QUERY_MVD_X, QUERY_MVD_Y: begin
        result = {1'b0, mvd_part_class[kind == QUERY_MVD_Y][index]};
      end
      QUERY_CHROMA_MODE: begin
        a = avail_left && left_word1[5];
        b = avail_above[0] && above_word1_used[5];
        result = {2'd0, a} + {2'd0, b};
      end
      QUERY_CBP_LUMA: begin
        result = {1'b0, cbp_up[port][index[1:0]], cbp_left[port][index[1:0]]};
      end
      QUERY_CBP_CHROMA: begin
        a = avail_left && left_word1[2 + index[0]];
        b = avail_above[0] && above_word1_used[2 + index[0]];
        result = {index[0], b, a};
      end
      QUERY_QP: begin
        result = {2'd0, prev_qp_nz};
      end
      QUERY_T8X8: begin
        a = avail_left && left_word1[4];
        b = avail_above[0] && above_word1_used[4];
        result = {2'd0, a} + {2'd0, b};
      end
      QUERY_CBF: begin
        case (cat)
          3'd0: begin
            a = avail_left ? left_word1[10] : cur_intra;
            b = avail_above[0] ? above_word1_used[10] : cur_intra;
          end
          3'd3: begin
            a = avail_left ? left_word1[11 + index[0]] : cur_intra;
            b = avail_above[0] ? above_word1_used[11 + index[0]] : cur_intra;
          end
          3'd4: begin
            a = ac_left[port][index[2:0]];
            b = ac_up[port][index[2:0]];
          end
          default: begin
            a = cbf_left[port][index];
            b = cbf_up[port][index];
          end
        endcase
        result = {1'b0, b, a};
      end
      default: ;
    endcase
    return result;
  endfunction

  assign query_inc_0 = increment(query_kind_0, query_index_0, query_cat_0, 1'b0);
  assign query_inc_1 = increment(query_kind_1, query_index_1, query_cat_1, 1'b1);

  // readiness of the neighbour data that the two queries need
  function automatic logic query_ready(input logic [3:0] kind);
    logic ok;
    case (kind)
      QUERY_SKIP: ok = started ? above_valid[1] : above_valid[0];
      QUERY_REF, QUERY_QP: ok = above_valid[0];
      QUERY_MVD_X, QUERY_MVD_Y: ok = above_valid[0] && !edge_fresh;
      QUERY_NONE: ok = 1'b1;
      default: ok = above_valid[0] && above_word1_ready;
    endcase
    return ok;
  endfunction

  assign mb_ready = !dividing && query_ready(query_kind_0) && query_ready(query_kind_1);

endmodule
