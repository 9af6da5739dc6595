// Residual context window of the decoder: two banks that each hold the whole set of one ctxBlockCat, and the small
// chroma DC set, which stays for the whole slice. A context sits at a fixed place (word within the set, half of the
// word), so a lookup selects by that place and compares only the bank's category. The banks take their first sets
// from the initial states as these pass to the context memory, and later a bank is refilled one word a cycle, in
// set order, while its old set is written back through the other port.
module cabac_dec_window
  import trx_pkg::*;
  import ctx_select_pkg::*;
  import cabac_dec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // slice-start initialisation, written through to the context memory
  input  logic        init_start,
  input  logic        init_write_valid,
  input  logic [8:0]  init_write_index,
  input  logic [6:0]  init_write_state,
  input  logic        init_done,
  input  logic        init_t8x8,

  // sets wanted next, in order of need, and sets that must stay
  input  logic        want_valid [2],
  input  logic [2:0]  want_cat [2],
  input  logic        keep_valid [2],
  input  logic [2:0]  keep_cat [2],

  // context in use
  input  logic        busy_valid,
  input  logic        busy_bank,
  input  logic        update_valid,
  input  logic        update_bank,
  input  slot_t       update_slot,
  input  logic [6:0]  update_state,

  // lookups, ports 0 and 1 for the candidates of the next bin and port 2 for a stalled context, each with its
  // word as a one-hot select
  input  slot_t       lookup_slot [3],
  input  logic [SET_WORDS-1:0] lookup_word [3],
  output logic        lookup_hit [3],
  output logic [6:0]  lookup_state [3],
  output logic        lookup_bank [3],

  // context memory (sram_2p 512x16, port A writes, port B reads)
  output logic        ctx_write_enable,
  output logic [8:0]  ctx_write_address,
  output logic [15:0] ctx_write_data,
  output logic        ctx_read_enable,
  output logic [8:0]  ctx_read_address,
  input  logic [15:0] ctx_read_data
);

  logic [13:0]          data [2][SET_WORDS];
  logic [SET_WORDS-1:0] landed [2];
  logic [SET_WORDS-1:0] dirty [2];
  logic                 loaded [2];
  logic [2:0]           category [2];
  logic                 ready;
  logic [13:0]          chroma_dc [CHROMA_DC_WORDS];
  logic [CHROMA_DC_WORDS-1:0] dc_landed;

  // lookups
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic [1:0] match;
      logic [6:0] half_state [2];
      logic [13:0] dc_pair;
      for (int j = 0; j < 2; j++) begin
        logic [13:0] pair;
        pair = 14'd0;
        for (int w = 0; w < SET_WORDS; w++) begin
          pair = pair | (data[j][w] & {14{lookup_word[p][w]}});
        end
        match[j] = loaded[j] && (category[j] == lookup_slot[p].cat) && ((landed[j] & lookup_word[p]) != '0);
        half_state[j] = lookup_slot[p].half ? pair[13:7] : pair[6:0];
      end
      dc_pair = 14'd0;
      for (int w = 0; w < CHROMA_DC_WORDS; w++) begin
        dc_pair = dc_pair | (chroma_dc[w] & {14{lookup_word[p][w]}});
      end
      lookup_hit[p] = (match != 2'd0)
                      || ((lookup_slot[p].cat == 3'd3) && ((dc_landed & lookup_word[p][CHROMA_DC_WORDS-1:0]) != '0));
      lookup_bank[p] = match[1];
      lookup_state[p] = match[1] ? half_state[1] : half_state[0];
      if (lookup_slot[p].cat == 3'd3) begin
        lookup_state[p] = lookup_slot[p].half ? dc_pair[13:7] : dc_pair[6:0];
      end
    end
  end

  // initial states go to the context memory two to a word, paired in the order they arrive
  logic       init_second;
  logic [6:0] init_low;
  logic [7:0] init_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      init_second <= 1'b0;
      init_low <= 7'd0;
      init_word <= 8'd0;
    end else if (init_start) begin
      ready <= 1'b0;
      init_second <= 1'b0;
    end else begin
      if (init_done) begin
        ready <= 1'b1;
      end
      if (init_write_valid) begin
        init_second <= !init_second;
        if (!init_second) begin
          init_low <= init_write_state;
          init_word <= word_of(init_write_index);
        end
      end
    end
  end

  // words of the banks' sets that pass during the initialisation
  logic        init_pair;
  logic [13:0] init_pair_data;
  logic        init_in_set [2];
  logic [4:0]  init_offset [2];

  assign init_pair = init_write_valid && init_second;
  assign init_pair_data = {init_write_state, init_low};

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [7:0] offset;
      offset = init_word - SET_BASE[category[j]];
      init_in_set[j] = loaded[j] && (offset < {3'd0, SET_LENGTH[category[j]]});
      init_offset[j] = offset[4:0];
    end
  end

  // Choice of the next set to load and of its bank. A bank whose category the syntax state still names, or whose
  // context is in use, is never taken, so no lookup of this cycle can hit the bank that a walk starts on.
  logic       walking;
  logic       recent;
  logic       target_valid;
  logic [2:0] target;
  logic [1:0] present_0;
  logic [1:0] present_1;
  logic [1:0] free;
  logic       victim;
  logic       start;
  logic [1:0] fill_valid;
  logic       fill_bank [2];
  logic [4:0] fill_word [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      present_0[j] = loaded[j] && (category[j] == want_cat[0]);
      present_1[j] = loaded[j] && (category[j] == want_cat[1]);
    end
    target_valid = 1'b0;
    target = want_cat[0];
    if (want_valid[0] && (want_cat[0] != 3'd3) && (present_0 == 2'd0)) begin
      target_valid = 1'b1;
    end else if (want_valid[1] && (want_cat[1] != 3'd3) && (present_1 == 2'd0)) begin
      target_valid = 1'b1;
      target = want_cat[1];
    end
    for (int j = 0; j < 2; j++) begin
      free[j] = !(busy_valid && (busy_bank == j[0]))
                && !(loaded[j] && keep_valid[0] && (category[j] == keep_cat[0]))
                && !(loaded[j] && keep_valid[1] && (category[j] == keep_cat[1]))
                && !(want_valid[0] && present_0[j]);
    end
    if (free == 2'b11) begin
      victim = (loaded[0] && !loaded[1]) || (loaded[0] && loaded[1] && !recent);
    end else begin
      victim = free[1];
    end
  end

  assign start = ready && !walking && (fill_valid == 2'd0) && target_valid && (free != 2'd0) && !init_start;

  // Bank refill, with the write-back of the set it replaces. A new walk waits for the last words of the one before
  // to land, so that a bank taken again at once never receives words of its old set. The last word of a walk is
  // found from the walk's own registers, not registered at the start, because the start choice is already a long
  // path from the syntax state and the set lengths would add their compare and subtract to it.
  logic       walk_bank;
  logic [4:0] walk_word;
  logic [4:0] walk_last;
  logic [2:0] walk_new;
  logic [2:0] walk_old;
  logic       walk_back;
  logic       read_now;
  logic       write_now;

  assign read_now = walking && (walk_word < SET_LENGTH[walk_new]);
  assign write_now = walking && walk_back && (walk_word < SET_LENGTH[walk_old]) && dirty[walk_bank][walk_word];
  assign walk_last = ((walk_back && (SET_LENGTH[walk_old] > SET_LENGTH[walk_new]))
                      ? SET_LENGTH[walk_old] : SET_LENGTH[walk_new]) - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_bank <= 1'b0;
      walk_word <= 5'd0;
      walk_new <= 3'd0;
      walk_old <= 3'd0;
      walk_back <= 1'b0;
      fill_valid <= 2'd0;
      fill_bank[0] <= 1'b0;
      fill_bank[1] <= 1'b0;
      fill_word[0] <= 5'd0;
      fill_word[1] <= 5'd0;
    end else if (init_start) begin
      walking <= 1'b0;
      fill_valid <= 2'd0;
    end else begin
      if (start) begin
        walking <= 1'b1;
        walk_bank <= victim;
        walk_word <= 5'd0;
        walk_new <= target;
        walk_old <= category[victim];
        walk_back <= loaded[victim];
      end else if (walking) begin
        walk_word <= walk_word + 5'd1;
        walking <= walk_word != walk_last;
      end
      fill_valid <= {fill_valid[0], read_now};
      fill_bank[0] <= walk_bank;
      fill_word[0] <= walk_word;
      fill_bank[1] <= fill_bank[0];
      fill_word[1] <= fill_word[0];
    end
  end

  // Words arrive from the memory only once the initialisation is over, so both kinds share one data input.
  logic [13:0] arriving;

  assign arriving = init_pair ? init_pair_data : {ctx_read_data[14:8], ctx_read_data[6:0]};

  // bank contents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        loaded[j] <= 1'b0;
        category[j] <= 3'd0;
        landed[j] <= '0;
        dirty[j] <= '0;
        for (int w = 0; w < SET_WORDS; w++) begin
          data[j][w] <= 14'd0;
        end
      end
    end else if (init_start) begin
      loaded[0] <= 1'b1;
      loaded[1] <= 1'b1;
      category[0] <= 3'd2;
      category[1] <= init_t8x8 ? 3'd5 : 3'd4;
      for (int j = 0; j < 2; j++) begin
        landed[j] <= '0;
        dirty[j] <= '0;
      end
    end else begin
      if (update_valid && (update_slot.cat != 3'd3)) begin
        recent <= update_bank;
      end
      for (int j = 0; j < 2; j++) begin
        if (start && (victim == j[0])) begin
          loaded[j] <= 1'b1;
          category[j] <= target;
          landed[j] <= '0;
        end
        for (int w = 0; w < SET_WORDS; w++) begin
          if (write_now && (walk_bank == j[0]) && (walk_word == 5'(w))) begin
            dirty[j][w] <= 1'b0;
          end
          if ((fill_valid[1] && (fill_bank[1] == j[0]) && (fill_word[1] == 5'(w)))
              || (init_pair && init_in_set[j] && (init_offset[j] == 5'(w)))) begin
            data[j][w] <= arriving;
            landed[j][w] <= 1'b1;
          end
          if (update_valid && (update_slot.cat != 3'd3) && (update_bank == j[0]) && (update_slot.word == 5'(w))) begin
            dirty[j][w] <= 1'b1;
            if (update_slot.half) begin
              data[j][w][13:7] <= update_state;
            end else begin
              data[j][w][6:0] <= update_state;
            end
          end
        end
      end
    end
  end

  // The chroma DC set is never written back, because no other place reads it during the slice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_landed <= '0;
      for (int w = 0; w < CHROMA_DC_WORDS; w++) begin
        chroma_dc[w] <= 14'd0;
      end
    end else if (init_start) begin
      dc_landed <= '0;
    end else begin
      for (int w = 0; w < CHROMA_DC_WORDS; w++) begin
        if (init_pair && (init_word == SET_BASE[3] + 8'(w))) begin
          chroma_dc[w] <= init_pair_data;
          dc_landed[w] <= 1'b1;
        end
        if (update_valid && (update_slot.cat == 3'd3) && (update_slot.word == 5'(w))) begin
          if (update_slot.half) begin
            chroma_dc[w][13:7] <= update_state;
          end else begin
            chroma_dc[w][6:0] <= update_state;
          end
        end
      end
    end
  end

  // memory ports: the walk reads the new set and writes back the old one, never the same word
  always_comb begin
    ctx_read_enable = read_now;
    ctx_read_address = {1'b0, SET_BASE[walk_new] + {3'd0, walk_word}};
    ctx_write_enable = write_now;
    ctx_write_address = {1'b0, SET_BASE[walk_old] + {3'd0, walk_word}};
    ctx_write_data = {1'b0, data[walk_bank][walk_word][13:7], 1'b0, data[walk_bank][walk_word][6:0]};
    if (init_pair) begin
      ctx_write_enable = 1'b1;
      ctx_write_address = {1'b0, init_word};
      ctx_write_data = {1'b0, init_write_state, 1'b0, init_low};
    end
  end

endmodule
