// Residual block loader of the CABAC encoder.
// The COEF words of a block arrive in the order their levels are coded (reverse scan), but the significance map
// is coded first in scan order, so every COEF word of a block is read before its first bin. The loader marks the
// positions in a map and queues the levels. There are two maps, which the binariser copies when it starts a
// block, so that up to two blocks load while one is coded.
module cabac_enc_block
  import trx_pkg::*;
#(
  parameter int LEVEL_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  // head word of the reader
  input  logic        head_valid,
  input  logic [31:0] head_data,
  input  logic [15:0] head_kinds,
  output logic        head_take,

  // loaded block towards the binariser
  output logic        block_full,
  output logic        block_empty,
  output logic [2:0]  block_cat,
  output logic [3:0]  block_index,
  output logic        block_coded,
  output logic [6:0]  block_count,
  output logic [5:0]  block_last,
  output logic [63:0] block_map,
  input  logic        block_release,

  // queued levels, sign and magnitude less one
  output logic        level_valid,
  output logic [16:0] level_value,
  input  logic        level_pop
);

  localparam int POINTER_BITS = $clog2(LEVEL_DEPTH);

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_LOADING,
    SLOT_FULL
  } slot_t;

  // block fields of a slot: ctxBlockCat, block index, coded_block_flag, COEF count, last position
  typedef struct packed {
    logic [2:0] cat;
    logic [3:0] index;
    logic       coded;
    logic [6:0] total;
    logic [5:0] last;
  } info_t;

  slot_t                   slot_q     [2];
  info_t                   info_q     [2];
  info_t                   info_next  [2];
  info_t                   code_info_q;
  logic [63:0]             map_q      [2];
  logic                    load_side_q;
  logic                    code_side_q;
  slot_t                   slot_filled [2];
  slot_t                   slot_next  [2];
  logic                    released;
  logic                    load_emptied;
  logic                    load_side_next;
  logic                    code_side_next;
  logic                    load_empty_q;
  logic                    load_loading_q;
  logic                    code_full_q;
  logic                    both_empty_q;
  logic                    finish_load;
  logic [6:0]              left_q;
  logic [16:0]             levels_q [LEVEL_DEPTH];
  logic [POINTER_BITS:0]   write_pointer_q;
  logic [POINTER_BITS:0]   read_pointer_q;
  logic [POINTER_BITS:0]   stored_q;
  logic                    level_room_q;
  logic                    take_block;
  logic                    take_coef;
  logic                    head_load;
  logic [5:0]              position;
  logic [16:0]             magnitude;
  logic                    level_in_valid_q;
  logic [16:0]             level_in_q;

  assign position    = head_data[27:22];
  assign magnitude   = head_data[16] ? -head_data[16:0] : head_data[16:0];
  assign take_block  = enable && load_empty_q && head_valid && head_kinds[REC_BLOCK];
  assign take_coef   = enable && load_loading_q && head_valid && head_kinds[REC_COEF] && level_room_q;
  assign head_take   = take_block || take_coef;
  assign block_full  = code_full_q;
  assign block_empty = both_empty_q;
  assign head_load   = stored_q != '0 && (!level_valid || level_pop);

  assign block_cat   = code_info_q.cat;
  assign block_index = code_info_q.index;
  assign block_coded = code_info_q.coded;
  assign block_count = code_info_q.total;
  assign block_last  = code_info_q.last;
  assign block_map   = map_q[code_side_q];

  // Two block slots: one is loaded while the binariser codes the other, and they swap in turn. The state of the
  // slot on each side and the fields of the slot being coded are also kept in registers of their own, which
  // keeps the side multiplexers out of the take and full paths and out of the binariser's bin requests.
  assign finish_load  = take_block && head_data[6:0] == '0 || take_coef && left_q == 7'd1;
  assign released     = block_release && block_full;
  assign load_emptied = released && code_side_q == load_side_next;

  always_comb begin
    slot_filled[0] = slot_q[0];
    slot_filled[1] = slot_q[1];
    info_next[0]   = info_q[0];
    info_next[1]   = info_q[1];
    load_side_next = load_side_q;
    for (int i = 0; i < 2; i++) begin
      if (take_block && load_side_q == 1'(i)) begin
        slot_filled[i]     = SLOT_LOADING;
        info_next[i].cat   = head_data[27:25];
        info_next[i].index = head_data[23:20];
        info_next[i].coded = head_data[19];
        info_next[i].total = head_data[6:0];
        info_next[i].last  = '0;
      end
      // the first COEF word holds the last position
      if (take_coef && load_side_q == 1'(i) && left_q == info_q[i].total)
        info_next[i].last = position;
      if (finish_load && load_side_q == 1'(i))
        slot_filled[i] = SLOT_FULL;
    end
    if (finish_load)
      load_side_next = !load_side_q;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_next[i] = (released && code_side_q == 1'(i)) ? SLOT_EMPTY : slot_filled[i];
    end
    code_side_next = released ? !code_side_q : code_side_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_side_q    <= 1'b0;
      code_side_q    <= 1'b0;
      load_empty_q   <= 1'b1;
      load_loading_q <= 1'b0;
      code_full_q    <= 1'b0;
      both_empty_q   <= 1'b1;
      code_info_q    <= '0;
      left_q         <= '0;
      for (int i = 0; i < 2; i++) begin
        slot_q[i] <= SLOT_EMPTY;
        info_q[i] <= '0;
        map_q[i]  <= '0;
      end
    end else begin
      slot_q[0]      <= slot_next[0];
      slot_q[1]      <= slot_next[1];
      info_q[0]      <= info_next[0];
      info_q[1]      <= info_next[1];
      code_info_q    <= released ? info_next[!code_side_q] : info_next[code_side_q];
      load_side_q    <= load_side_next;
      code_side_q    <= code_side_next;
      load_empty_q   <= slot_filled[load_side_next] == SLOT_EMPTY || load_emptied;
      load_loading_q <= slot_filled[load_side_next] == SLOT_LOADING && !load_emptied;
      code_full_q    <= released ? slot_filled[!code_side_q] == SLOT_FULL : slot_filled[code_side_q] == SLOT_FULL;
      both_empty_q   <= (released || slot_filled[code_side_q] == SLOT_EMPTY) && slot_filled[!code_side_q] == SLOT_EMPTY;

      if (take_block)
        left_q <= head_data[6:0];
      else if (take_coef)
        left_q <= left_q - 1'b1;

      for (int i = 0; i < 2; i++) begin
        if (take_block && load_side_q == 1'(i))
          map_q[i] <= '0;
        if (take_coef && load_side_q == 1'(i)) begin
          for (int p = 0; p < 64; p++) begin
            if (position == 6'(p))
              map_q[i][p] <= 1'b1;
          end
        end
      end
    end
  end

  // Level queue. A level is written a cycle after its COEF word is taken, from a register, which keeps the
  // sixty-four entries off the reader's word. The head level waits in its own register, so that the binariser
  // compares a register and not the output of the queue's read multiplexer. The levels stored are counted in a
  // register of their own, because the read pointer drives the read multiplexer and arrives late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_in_valid_q <= 1'b0;
      level_in_q       <= '0;
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      stored_q         <= '0;
      level_valid      <= 1'b0;
      level_value      <= '0;
      level_room_q     <= 1'b1;
    end else begin
      level_in_valid_q <= take_coef;
      if (take_coef)
        level_in_q <= {head_data[16], magnitude[15:0] - 16'd1};
      if (level_in_valid_q)
        write_pointer_q <= write_pointer_q + 1'b1;
      stored_q <= stored_q + (POINTER_BITS + 1)'(level_in_valid_q) - (POINTER_BITS + 1)'(head_load);

      // room for one more level, counted without a pop of this cycle, which keeps the pop out of the reader's paths
      level_room_q <= write_pointer_q - read_pointer_q + (POINTER_BITS + 1)'(level_in_valid_q)
                      + (POINTER_BITS + 1)'(take_coef) != (POINTER_BITS + 1)'(LEVEL_DEPTH);
      if (head_load) begin
        read_pointer_q <= read_pointer_q + 1'b1;
        level_value    <= levels_q[read_pointer_q[POINTER_BITS-1:0]];
        level_valid    <= 1'b1;
      end else if (level_pop)
        level_valid <= 1'b0;
    end
  end

  // level storage, one gated clock per entry so that a write clocks only its own entry
  for (genvar i = 0; i < LEVEL_DEPTH; i++) begin : g_level
    logic entry_clk;
    logic [16:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (level_in_valid_q && write_pointer_q[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= level_in_q;
    end

    assign levels_q[i] = stored;
  end

endmodule
