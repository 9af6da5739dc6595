// L0 vectors of one view, rebuilt from MVDs (original view) or turned into MVDs (rewritten view).
//
// The current macroblock's sixteen 4x4 vectors, the left macroblock's right column and the above
// words of this and the next macroblock sit in flops, and the above row of the picture in the
// single-port memory, 4 words a macroblock. A partition takes a select cycle and a predict cycle,
// and its four neighbour words are picked in the cycle before the select.
// While a macroblock runs, the next one's above words are prefetched, and once its vectors are
// final its bottom row is written back. A partition's request waits in one register until its
// select cycle, so the next partition must not arrive in the cycle right after it. The memory port
// is registered twice, the second time beside the macro, so a read returns in the third cycle
// after its issue. Reads and writes keep their order through both registers, so a read that
// follows a write of the same word sees the new word without a bypass. read_start is a copy of
// mb_start that reaches only the memory schedule.
module mb_rewrite_view #(
  parameter bit REWRITTEN = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slice_start,
  input  logic [12:0] first_mb,
  input  logic [6:0]  width,

  output logic        ready,
  input  logic        mb_start,
  input  logic        restart,
  input  logic        read_start,
  input  logic        intra,
  input  logic        skip,
  input  logic [3:0]  mb_shape,
  input  logic [7:0]  sub_mb_type,
  input  logic [3:0]  mb_shape_next,
  input  logic [7:0]  sub_mb_type_next,
  input  logic [19:0] refs,

  input  logic        part_valid,
  input  logic [3:0]  part_index,
  input  logic [14:0] part_x,
  input  logic [12:0] part_y,
  output logic        result_valid,
  output logic [3:0]  result_index,
  output logic [14:0] result_x,
  output logic [12:0] result_y,
  output logic        skip_match,
  output logic        pending,

  output logic        memory_enable,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data
);

  // slice position
  logic        in_slice;
  logic        dividing;
  logic [3:0]  divide_step;
  logic [12:0] dividend;
  logic [6:0]  remainder;
  logic [7:0]  trial;
  logic [6:0]  width_r;
  logic        small_width;
  logic [6:0]  column;
  logic [6:0]  next_column;
  logic [6:0]  following_column;
  logic [6:0]  following_column_of_next;
  logic [7:0]  count;
  logic        first_pending;

  // neighbour words
  logic [31:0] left [4];
  logic [31:0] above [4];
  logic [31:0] above_right;
  logic [31:0] above_left;
  logic [31:0] next_above [4];
  logic [31:0] next_above_right;
  logic        next_available_a;
  logic        next_available_b;
  logic        next_available_c;
  logic        next_available_d;

  // current macroblock
  logic [25:0] vectors [16];
  logic [15:0] decoded;
  logic [15:0] decoded_next;
  logic        mb_open;
  logic        mb_intra;
  logic        mb_intra_next;
  logic        finish;
  logic        left_take;
  logic        left_clear;
  logic        left_take_n;
  logic        left_clear_n;
  logic [1:0]  part_count;
  logic [1:0]  sub_count;
  logic [1:0]  part_count_next;
  logic [1:0]  sub_count_next;

  // memory schedule
  logic        prefetch_active;
  logic [2:0]  prefetch_step;
  logic        prefetch_go;
  logic        writeback_active;
  logic [1:0]  writeback_step;
  logic [3:0]  writeback_lane;
  logic [25:0] writeback_vector;
  logic        read_issue;
  logic        early_read;
  logic [2:0]  first_step;
  logic        write_issue;
  logic [2:0]  read_tag;
  logic [3:0]  tag_1;
  logic [3:0]  tag_2;
  logic [3:0]  tag_3;
  logic [3:0]  tag_4;
  logic        reads_in_flight;
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [31:0] port_write_data;

  // partition pipeline
  logic        request_valid;
  logic        request_skip;
  logic [3:0]  request_index;
  logic [14:0] request_x;
  logic [12:0] request_y;
  logic        select_fire;
  logic        block_right;
  logic        block_lower;
  logic        last_sub;
  logic        last_part;
  logic [1:0]  next_x;
  logic [1:0]  next_y;
  logic [2:0]  next_w;
  logic [2:0]  next_h;
  logic        next_last_sub;
  logic        next_last_part;
  logic [1:0]  shape_x;
  logic [1:0]  shape_y;
  logic [2:0]  shape_w;
  logic [2:0]  shape_h;
  logic        shape_last_sub;
  logic        shape_last_part;
  logic        shape_16x8;
  logic        shape_8x16;
  logic        request_new;
  logic        started;
  logic [15:0] block_mask;
  logic [4:0]  part_ref;
  logic [32:0] fetch_a;
  logic [32:0] fetch_b;
  logic [32:0] fetch_c;
  logic [32:0] fetch_d;
  logic [29:0] position_a;
  logic [29:0] position_b;
  logic [29:0] position_c;
  logic [29:0] position_d;
  logic [32:0] neighbour_word [30];
  logic [32:0] picked_a;
  logic [32:0] picked_b;
  logic [32:0] picked_c;
  logic [32:0] picked_d;
  logic        written_a;
  logic        written_b;
  logic        written_c;
  logic        written_d;
  logic [32:0] held_a;
  logic [32:0] held_b;
  logic [32:0] held_c;
  logic [32:0] held_d;
  logic        bypass_a;
  logic        bypass_b;
  logic        bypass_c;
  logic        bypass_d;
  logic [25:0] stage_stored;
  logic        still_a;
  logic        still_b;
  logic        lone_a;
  logic        stage_valid;
  logic        stage_skip;
  logic        stage_last;
  logic [3:0]  stage_index;
  logic [14:0] stage_x;
  logic [12:0] stage_y;
  logic [15:0] stage_mask;
  logic [15:0] stage_written;
  logic [25:0] prediction;
  logic [25:0] sum;
  logic [14:0] difference_x;
  logic [12:0] difference_y;
  logic        skip_zero;
  logic [25:0] stored;

  function automatic logic [4:0] grid(logic [2:0] column_index, logic [2:0] row_index);
    grid = 5'(row_index) * 5'd6 + 5'(column_index);
  endfunction

  // ref_idx of the partition that covers 8x8 quadrant (right, lower)
  function automatic logic [4:0] ref_of_block(logic [3:0] shape, logic [19:0] ref_list, logic right, logic lower);
    if (shape[0]) begin
      ref_of_block = ref_list[4:0];
    end else if (shape[1]) begin
      ref_of_block = lower ? ref_list[9:5] : ref_list[4:0];
    end else if (shape[2]) begin
      ref_of_block = right ? ref_list[9:5] : ref_list[4:0];
    end else begin
      ref_of_block = ref_list[5 * {lower, right} +: 5];
    end
  endfunction

  // slice start: column of first_mb by restoring division
  assign trial = {remainder, dividend[12]};
  assign small_width = width_r <= 7'd2;
  assign following_column = (next_column == width_r - 7'd1) ? 7'd0 : next_column + 7'd1;
  assign following_column_of_next = next_column + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slice <= 1'b0;
      dividing <= 1'b0;
      divide_step <= 4'd0;
      dividend <= 13'd0;
      remainder <= 7'd0;
      width_r <= 7'd1;
    end else if (slice_start) begin
      in_slice <= 1'b1;
      dividing <= 1'b1;
      divide_step <= 4'd12;
      dividend <= first_mb;
      remainder <= 7'd0;
      width_r <= width;
    end else if (dividing) begin
      dividend <= {dividend[11:0], 1'b0};
      remainder <= (trial >= {1'b0, width_r}) ? 7'(trial - {1'b0, width_r}) : trial[6:0];
      divide_step <= divide_step - 4'd1;
      if (divide_step == 4'd0) begin
        dividing <= 1'b0;
      end
    end
  end

  // Neighbour availability inside one slice group. It is registered with the neighbour words, so it
  // settles in the cycle after the macroblock start, and no partition is selected before the
  // second cycle after it.
  assign next_available_a = (column != 7'd0) && (count >= 8'd1);
  assign next_available_b = count >= {1'b0, width_r};
  assign next_available_c = (column != width_r - 7'd1) && ({1'b0, count} + 9'd1 >= {2'b0, width_r});
  assign next_available_d = (column != 7'd0) && (count >= {1'b0, width_r} + 8'd1);

  // memory schedule
  // With one or two macroblocks a row the next prefetch reads words that this macroblock
  // writes, so there the writeback goes first.
  assign prefetch_go = prefetch_active && !(small_width && (mb_open || writeback_active));
  assign early_read = read_start && !small_width;
  assign first_step = (following_column == 7'd0) ? 3'd0 : 3'd1;
  assign read_issue = prefetch_go || early_read;
  assign write_issue = writeback_active && !read_issue;
  assign read_tag = early_read ? first_step : prefetch_step;
  assign reads_in_flight = tag_1[3] | tag_2[3] | tag_3[3] | tag_4[3];

  assign ready = in_slice && !dividing && !prefetch_active && !reads_in_flight &&
                 !writeback_active && !mb_open && !request_valid && !stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= 9'd0;
      port_write_data <= 32'd0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 9'd0;
      memory_write_data <= 32'd0;
      tag_1 <= 4'd0;
      tag_2 <= 4'd0;
      tag_3 <= 4'd0;
      tag_4 <= 4'd0;
    end else begin
      port_enable <= read_issue || write_issue;
      port_write <= write_issue;
      if (early_read) begin
        port_address <= {following_column, first_step[1:0]};
      end else if (read_issue) begin
        port_address <= (prefetch_step == 3'd4) ? {following_column_of_next, 2'b00} : {next_column, prefetch_step[1:0]};
      end else if (write_issue) begin
        port_address <= {column, writeback_step};
      end

      // The write word follows the writeback step alone, because it only counts with a write.
      if (writeback_active) begin
        port_write_data <= mb_intra ? 32'd0 :
                           {1'b1, ref_of_block(mb_shape, refs, writeback_lane[2] || writeback_lane[3], 1'b1),
                            writeback_vector};
      end

      // beside the macro
      memory_enable <= port_enable;
      memory_write <= port_write;
      memory_address <= port_address;
      memory_write_data <= port_write_data;

      tag_1 <= (read_issue && !slice_start) ? {1'b1, read_tag} : 4'd0;
      tag_2 <= slice_start ? 4'd0 : tag_1;
      tag_3 <= slice_start ? 4'd0 : tag_2;
      tag_4 <= slice_start ? 4'd0 : tag_3;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_4[3]) begin
      if (tag_4[2]) begin
        next_above_right <= memory_read_data;
      end else begin
        next_above[tag_4[1:0]] <= memory_read_data;
      end
    end
  end

  // The bottom row is picked by a one-hot copy of the writeback step (writeback_lane), which
  // moves with it.
  always_comb begin
    writeback_vector = 26'd0;
    for (int k = 0; k < 4; k++) begin
      writeback_vector = writeback_vector | (writeback_lane[k] ? vectors[12 + k] : 26'd0);
    end
  end

  // prefetch and writeback steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_step <= 3'd0;
      writeback_active <= 1'b0;
      writeback_step <= 2'd0;
      writeback_lane <= 4'b0001;
    end else if (slice_start) begin
      prefetch_active <= 1'b0;
      writeback_active <= 1'b0;
    end else begin
      if (dividing && divide_step == 4'd0) begin
        prefetch_active <= 1'b1;
        prefetch_step <= 3'd0;
      end else if (mb_start) begin
        prefetch_active <= 1'b1;
        prefetch_step <= early_read ? first_step + 3'd1 : first_step;
      end else if (read_issue) begin
        if (prefetch_step == 3'd4 || (prefetch_step == 3'd3 && next_column == width_r - 7'd1)) begin
          prefetch_active <= 1'b0;
        end
        prefetch_step <= prefetch_step + 3'd1;
      end

      if (finish) begin
        writeback_active <= 1'b1;
        writeback_step <= 2'd0;
        writeback_lane <= 4'b0001;
      end else if (write_issue) begin
        writeback_step <= writeback_step + 2'd1;
        writeback_lane <= {writeback_lane[2:0], writeback_lane[3]};
        if (writeback_step == 2'd3) begin
          writeback_active <= 1'b0;
        end
      end
    end
  end

  // macroblock start: move the prefetched words in and the last right column to the left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 7'd0;
      next_column <= 7'd0;
      count <= 8'd0;
      first_pending <= 1'b0;
      mb_open <= 1'b0;
    end else if (slice_start) begin
      first_pending <= 1'b1;
      mb_open <= 1'b0;
    end else if (dividing && divide_step == 4'd0) begin
      next_column <= trial >= {1'b0, width_r} ? 7'(trial - {1'b0, width_r}) : trial[6:0];
    end else if (mb_start) begin
      column <= next_column;
      next_column <= following_column;
      count <= first_pending ? 8'd0 : (count == 8'd255 ? count : count + 8'd1);
      first_pending <= 1'b0;
      mb_open <= !intra;
    end else if (finish) begin
      mb_open <= 1'b0;
    end
  end

  always_comb begin
    if (slice_start) begin
      mb_intra_next = 1'b0;
    end else if (dividing && divide_step == 4'd0) begin
      mb_intra_next = mb_intra;
    end else if (mb_start) begin
      mb_intra_next = intra;
    end else begin
      mb_intra_next = mb_intra || intra;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_intra <= 1'b0;
    end else begin
      mb_intra <= mb_intra_next;
    end
  end

  // The right column becomes the next macroblock's left column in the cycle after the finish,
  // when its vectors are final and its fields still hold, so that no start has to reach it.
  // Whether the words are taken or cleared for an intra macroblock is settled a cycle ahead in
  // flops of their own, so that every select hangs on one flop and one gate. Words 2 and 3 take
  // inverted copies, which synthesis cannot merge with the others, so each select net reaches
  // 64 flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_take <= 1'b0;
      left_clear <= 1'b0;
      left_take_n <= 1'b1;
      left_clear_n <= 1'b1;
    end else begin
      left_take <= finish && !mb_intra_next;
      left_clear <= finish && mb_intra_next;
      left_take_n <= !(finish && !mb_intra_next);
      left_clear_n <= !(finish && mb_intra_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (left_take) begin
        left[i] <= {1'b1, ref_of_block(mb_shape, refs, 1'b1, 1'b0), vectors[4 * i + 3]};
      end else if (left_clear) begin
        left[i] <= 32'd0;
      end
    end
    for (int i = 2; i < 4; i++) begin
      if (!left_take_n) begin
        left[i] <= {1'b1, ref_of_block(mb_shape, refs, 1'b1, 1'b1), vectors[4 * i + 3]};
      end else if (!left_clear_n) begin
        left[i] <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mb_start) begin
      above[0] <= (next_column == 7'd0 || first_pending) ? next_above[0] : above_right;
      above[1] <= next_above[1];
      above[2] <= next_above[2];
      above[3] <= next_above[3];
      above_right <= next_above_right;
      above_left <= above[3];
    end
  end

  // partition request, one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_skip <= 1'b0;
      request_index <= 4'd0;
      request_x <= 15'd0;
      request_y <= 13'd0;
    end else if (slice_start) begin
      request_valid <= 1'b0;
    end else if (part_valid || skip) begin
      request_valid <= 1'b1;
      request_skip <= skip;
      request_index <= part_index;
      request_x <= skip ? 15'd0 : part_x;
      request_y <= skip ? 13'd0 : part_y;
    end else if (select_fire) begin
      request_valid <= 1'b0;
    end
  end

  // A skip always takes the 16x16 shape, so it only waits when the shape registers have not yet
  // seen the cleared fields of a macroblock started in the cycle before.
  assign select_fire = request_valid && !stage_valid && (request_skip ? !(request_new && started) : !request_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_new <= 1'b0;
      started <= 1'b0;
    end else begin
      request_new <= part_valid || skip;
      started <= mb_start;
    end
  end

  // Partition shape in 4x4 blocks. It is worked out from the next counters and macroblock fields
  // and registered (shape_*), so it always matches the counters and fields of its own cycle, and
  // registered once more (block_*, last_*) for the select cycle. A request waits one cycle after it
  // arrives, so the shape always reflects its own fields.
  always_comb begin
    logic [1:0] quadrant;
    logic [1:0] sub_type;
    quadrant = part_count_next;
    sub_type = sub_mb_type_next[2 * quadrant +: 2];
    next_x = 2'd0;
    next_y = 2'd0;
    next_w = 3'd4;
    next_h = 3'd4;
    next_last_sub = 1'b1;
    next_last_part = 1'b1;
    if (mb_shape_next[0]) begin
      next_last_part = 1'b1;
    end else if (mb_shape_next[1]) begin
      next_y = {part_count_next[0], 1'b0};
      next_h = 3'd2;
      next_last_part = part_count_next[0];
    end else if (mb_shape_next[2]) begin
      next_x = {part_count_next[0], 1'b0};
      next_w = 3'd2;
      next_last_part = part_count_next[0];
    end else begin
      next_x = {quadrant[0], 1'b0};
      next_y = {quadrant[1], 1'b0};
      next_w = 3'd2;
      next_h = 3'd2;
      case (sub_type)
        2'd0: begin
          next_last_sub = 1'b1;
        end
        2'd1: begin
          next_y[0] = sub_count_next[0];
          next_h = 3'd1;
          next_last_sub = sub_count_next[0];
        end
        2'd2: begin
          next_x[0] = sub_count_next[0];
          next_w = 3'd1;
          next_last_sub = sub_count_next[0];
        end
        default: begin
          next_x[0] = sub_count_next[0];
          next_y[0] = sub_count_next[1];
          next_w = 3'd1;
          next_h = 3'd1;
          next_last_sub = sub_count_next == 2'd3;
        end
      endcase
      next_last_part = (quadrant == 2'd3) && next_last_sub;
    end
  end

  // The reset values are the shape of the cleared fields and counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_x <= 2'd0;
      shape_y <= 2'd0;
      shape_w <= 3'd4;
      shape_h <= 3'd4;
      shape_last_sub <= 1'b1;
      shape_last_part <= 1'b1;
    end else begin
      shape_x <= next_x;
      shape_y <= next_y;
      shape_w <= next_w;
      shape_h <= next_h;
      shape_last_sub <= next_last_sub;
      shape_last_part <= next_last_part;
    end
  end

  always_ff @(posedge clk) begin
    block_right <= shape_x[1];
    block_lower <= shape_y[1];
    last_sub <= shape_last_sub;
    last_part <= shape_last_part;
    shape_16x8 <= mb_shape[1];
    shape_8x16 <= mb_shape[2];
    for (int i = 0; i < 16; i++) begin
      block_mask[i] <= ({1'b0, 2'(i % 4)} >= {1'b0, shape_x}) && ({1'b0, 2'(i % 4)} < {1'b0, shape_x} + shape_w) &&
                       ({1'b0, 2'(i / 4)} >= {1'b0, shape_y}) && ({1'b0, 2'(i / 4)} < {1'b0, shape_y} + shape_h);
    end

    // A lone A stands in for B and C. Only a partition in the top block row can miss B, and then A,
    // B, C and D all follow from the availability of the neighbouring macroblocks.
    lone_a <= (shape_y == 2'd0) && (shape_x == 2'd0 ? next_available_a : 1'b1) && !next_available_b &&
              !({1'b0, shape_x} + shape_w == 3'd4 ? next_available_c : next_available_b) &&
              !(shape_x == 2'd0 ? next_available_d : next_available_b);
  end

  assign part_ref = ref_of_block(mb_shape, refs, block_right, block_lower);

  // neighbour at block column and row, both offset by one so that the left column and the
  // above row are 0, as the next cycle will find it
  function automatic logic [32:0] fetch(logic [2:0] column_index, logic [2:0] row_index);
    logic [1:0] x;
    logic [1:0] y;
    x = 2'(column_index - 3'd1);
    y = 2'(row_index - 3'd1);
    if (row_index == 3'd0) begin
      if (column_index == 3'd0) begin
        fetch = {next_available_d, above_left};
      end else if (column_index == 3'd5) begin
        fetch = {next_available_c, above_right};
      end else begin
        fetch = {next_available_b, above[x]};
      end
    end else if (column_index == 3'd0) begin
      fetch = {next_available_a, left[y]};
    end else if (column_index == 3'd5) begin
      fetch = 33'd0;
    end else begin
      fetch = {decoded_next[{y, x}], 1'b1, ref_of_block(mb_shape, refs, x[1], y[1]), vectors[{y, x}]};
    end
  endfunction

  // A, B, C and D are picked from the grid one cycle ahead, with the shape that the select cycle
  // will use, and held in flops, so the select cycle starts from the four words. Each is picked by
  // its one-hot position from the part of the grid it can reach. The fields, the left column and
  // the above words hold between the two cycles wherever a partition is selected: none is selected
  // before the second cycle after a macroblock start, a request other than a skip waits a cycle,
  // and a skip reads only the left and above words. The vector that the stage writes in the same
  // cycle is not in the grid yet, so a neighbour inside that partition is marked (bypass_*) and
  // takes the stored vector from stage_stored instead.
  // neighbour positions, one-hot over the grid of fetch (six columns, five rows), registered
  // beside the shape
  always_ff @(posedge clk) begin
    for (int i = 0; i < 30; i++) begin
      position_a[i] <= 5'(i) == grid({1'b0, next_x}, {1'b0, next_y} + 3'd1);
      position_b[i] <= 5'(i) == grid({1'b0, next_x} + 3'd1, {1'b0, next_y});
      position_c[i] <= 5'(i) == grid({1'b0, next_x} + next_w + 3'd1, {1'b0, next_y});
      position_d[i] <= 5'(i) == grid({1'b0, next_x}, {1'b0, next_y});
    end
  end

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      neighbour_word[i] = fetch(3'(i % 6), 3'(i / 6));
    end
    picked_a = 33'd0;
    picked_b = 33'd0;
    picked_c = 33'd0;
    picked_d = 33'd0;
    written_a = 1'b0;
    written_b = 1'b0;
    written_c = 1'b0;
    written_d = 1'b0;
    for (int i = 0; i < 30; i++) begin
      if (i / 6 >= 1 && i % 6 <= 3) begin
        picked_a = picked_a | (position_a[i] ? neighbour_word[i] : 33'd0);
      end
      if (i / 6 <= 3 && i % 6 >= 1 && i % 6 <= 4) begin
        picked_b = picked_b | (position_b[i] ? neighbour_word[i] : 33'd0);
      end
      if (i / 6 <= 3 && i % 6 >= 2) begin
        picked_c = picked_c | (position_c[i] ? neighbour_word[i] : 33'd0);
      end
      if (i / 6 <= 3 && i % 6 <= 3) begin
        picked_d = picked_d | (position_d[i] ? neighbour_word[i] : 33'd0);
      end
      if (i / 6 >= 1 && i / 6 <= 4 && i % 6 >= 1 && i % 6 <= 4) begin
        written_a = written_a | (position_a[i] && stage_mask[(i / 6 - 1) * 4 + (i % 6 - 1)]);
        written_b = written_b | (position_b[i] && stage_mask[(i / 6 - 1) * 4 + (i % 6 - 1)]);
        written_c = written_c | (position_c[i] && stage_mask[(i / 6 - 1) * 4 + (i % 6 - 1)]);
        written_d = written_d | (position_d[i] && stage_mask[(i / 6 - 1) * 4 + (i % 6 - 1)]);
      end
    end
  end

  always_ff @(posedge clk) begin
    held_a <= picked_a;
    held_b <= picked_b;
    held_c <= picked_c;
    held_d <= picked_d;
    bypass_a <= stage_valid && written_a;
    bypass_b <= stage_valid && written_b;
    bypass_c <= stage_valid && written_c;
    bypass_d <= stage_valid && written_d;
    stage_stored <= stored;
  end

  // The zero rule of P_Skip looks for a still neighbour (inter, ref_idx 0, zero vector).
  assign fetch_a = {held_a[32:26], bypass_a ? stage_stored : held_a[25:0]};
  assign fetch_b = {held_b[32:26], bypass_b ? stage_stored : held_b[25:0]};
  assign fetch_c = {held_c[32:26], bypass_c ? stage_stored : held_c[25:0]};
  assign fetch_d = {held_d[32:26], bypass_d ? stage_stored : held_d[25:0]};
  assign still_a = fetch_a[32] && fetch_a[31] && fetch_a[30:0] == 31'd0;
  assign still_b = fetch_b[32] && fetch_b[31] && fetch_b[30:0] == 31'd0;

  // select stage
  // restart is a copy of (slice_start || mb_start) that reaches only this lookahead.
  always_comb begin
    part_count_next = part_count;
    sub_count_next = sub_count;
    if (restart) begin
      part_count_next = 2'd0;
      sub_count_next = 2'd0;
    end else if (select_fire) begin
      if (last_sub) begin
        part_count_next = part_count + 2'd1;
        sub_count_next = 2'd0;
      end else begin
        sub_count_next = sub_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      part_count <= 2'd0;
      sub_count <= 2'd0;
    end else begin
      stage_valid <= !(slice_start || mb_start) && select_fire;
      part_count <= part_count_next;
      sub_count <= sub_count_next;
    end
  end

  // The stage words are only read in the cycle after a select, so they follow the request always.
  always_ff @(posedge clk) begin
    stage_skip <= request_skip;
    stage_last <= last_part;
    stage_index <= request_index;
    stage_x <= request_x;
    stage_y <= request_y;
    stage_mask <= block_mask;
  end

  // prediction and store stage
  mb_rewrite_predict u_predict (
    .clk         (clk),
    .neighbour_a (fetch_a),
    .neighbour_b (fetch_b),
    .neighbour_c (fetch_c),
    .neighbour_d (fetch_d),
    .still_a     (still_a),
    .still_b     (still_b),
    .copy_a      (lone_a),
    .ref_index   (part_ref),
    .shape_16x8  (shape_16x8),
    .shape_8x16  (shape_8x16),
    .second_part (part_count[0]),
    .offset_x    (stage_x),
    .offset_y    (stage_y),
    .prediction  (prediction),
    .sum         (sum),
    .difference_x(difference_x),
    .difference_y(difference_y),
    .skip_zero   (skip_zero)
  );

  // A skip request carries a zero offset, so its sum is the prediction.
  always_comb begin
    if (stage_skip) begin
      stored = skip_zero ? 26'd0 : (REWRITTEN ? prediction : sum);
    end else if (REWRITTEN) begin
      stored = {stage_x[13:0], stage_y[11:0]};
    end else begin
      stored = sum;
    end
  end

  assign finish = (stage_valid && stage_last) || intra;

  // The blocks that the stage writes are registered apart from stage_valid and stage_mask, whose AND
  // also enables the vector flops, so the neighbour pick does not wait for that enable tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_written <= 16'd0;
    end else begin
      stage_written <= (!(slice_start || mb_start) && select_fire) ? block_mask : 16'd0;
    end
  end

  always_comb begin
    if (mb_start) begin
      decoded_next = 16'd0;
    end else begin
      decoded_next = decoded | stage_written;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 16'd0;
    end else begin
      decoded <= decoded_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      for (int i = 0; i < 16; i++) begin
        if (stage_mask[i]) begin
          vectors[i] <= stored;
        end
      end
    end
  end

  // Result to the decoder or encoder. The original view is on its P_Skip vector when the vector
  // is zero under the zero rule, and otherwise when the MVD is zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      skip_match <= 1'b0;
    end else begin
      result_valid <= stage_valid && !stage_skip && !slice_start;
      if (stage_valid) begin
        skip_match <= skip_zero ? (sum == 26'd0) : ({stage_x[13:0], stage_y[11:0]} == 26'd0);
      end
    end
  end

  // The result words are only read with result_valid, so they go without reset and stay off the
  // datapath reset net.
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      result_index <= stage_index;
      result_x <= REWRITTEN ? difference_x : {stored[25], stored[25:12]};
      result_y <= REWRITTEN ? difference_y : {stored[11], stored[11:0]};
    end
  end

  // pending is the OR of the request, stage and result valids, kept as a flop of their next values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (!slice_start && (part_valid || skip || (request_valid && !select_fire))) ||
                 (!slice_start && !mb_start && select_fire) ||
                 (stage_valid && !stage_skip && !slice_start);
    end
  end

endmodule
