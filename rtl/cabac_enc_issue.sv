// Bin queue and context fetch of the CABAC encoder.
// The binariser pushes up to two engine operations a cycle into a small queue. Every operation then passes four
// stages on its way to the range stage (read address, macro, wrapper register, landing register), and a regular
// bin reads its context state from u_ctx_enc, where each context has a word of its own at its index. Because the
// read is issued four cycles ahead, the landing stage replaces the state read by one that the range stage wrote
// back since: the write-back on the port and the three before it, compared a cycle ahead, while the bin just
// before is forwarded inside the range stage. An operation that finds no room in the byte queue is dropped with
// every one behind it, and they are read again from their slots, which are freed only once the range stage has
// taken them.
module cabac_enc_issue
  import cabac_enc_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // operations from the binariser
  input  logic        push_valid,
  input  logic        push_second,
  input  logic [2:0]  push_op,
  input  logic        push_bin,
  input  logic [8:0]  push_ctx,
  input  logic [7:0]  push_data,
  input  logic [2:0]  second_op,
  input  logic        second_bin,
  input  logic [8:0]  second_ctx,
  output logic        push_room,
  output logic        empty,

  // initial states from ctx_select
  input  logic        init_start,
  input  logic        init_write_valid,
  input  logic [8:0]  init_write_index,
  input  logic [6:0]  init_write_state,
  input  logic        init_done,

  // regular bin in the range stage and its state write-back
  input  logic        range_decision,
  input  logic [8:0]  range_ctx,
  input  logic        state_write_valid,
  input  logic [8:0]  state_write_ctx,
  input  logic [6:0]  state_write_state,

  // context memory (sram_2p 512x16, port A writes, port B reads)
  output logic        ctx_write_enable,
  output logic [8:0]  ctx_write_address,
  output logic [15:0] ctx_write_data,
  output logic        ctx_read_enable,
  output logic [8:0]  ctx_read_address,
  input  logic [15:0] ctx_read_data,

  // towards the range stage
  input  logic        issue_room,
  output logic        issue_valid,
  output logic [2:0]  issue_op,
  output logic        issue_bin,
  output logic [8:0]  issue_ctx,
  output logic [7:0]  issue_data,
  output logic [6:0]  issue_state
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int HISTORY = 3;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer, input logic [1:0] count);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(count);
    return (sum >= (POINTER_BITS + 1)'(DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(DEPTH)) : sum[POINTER_BITS-1:0];
  endfunction

  logic [20:0]             slots_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] retire_pointer_q;
  logic [POINTER_BITS:0]   held_q;
  logic [POINTER_BITS:0]   held_next;
  logic [POINTER_BITS:0]   unread_q;
  logic [1:0]              pushed;

  logic                    ready_q;
  logic [3:0]              stage_q;
  logic                    read_q;
  logic [8:0]              read_address_q;
  logic [8:0]              macro_ctx_q;
  logic [8:0]              wrapper_ctx_q;
  logic [6:0]              landing_q;
  logic                    load;
  logic                    bypass;
  logic [20:0]             load_entry;
  logic                    load_decision;
  logic                    retire;
  logic                    flush;
  logic [20:0]             retire_entry;

  logic [HISTORY-1:0]      history_valid_q;
  logic [8:0]              history_ctx_q   [HISTORY];
  logic [6:0]              history_state_q [HISTORY];
  logic [HISTORY-1:0]      history_valid_next;
  logic [8:0]              history_ctx_next [HISTORY];
  logic                    write_match_q;
  logic [HISTORY-1:0]      history_match_q;

  // queue writes
  assign pushed = push_valid ? (push_second ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (push_valid)
      slots_q[write_pointer_q] <= {push_op, push_bin, push_ctx, push_data};
    if (push_valid && push_second)
      slots_q[step(write_pointer_q, 2'd1)] <= {second_op, second_bin, second_ctx, 8'd0};
  end

  // A slot is held until the range stage has taken its operation, and room is left for the two that may be on
  // their way in the push register and two more. The flag is registered because it gates every step of the
  // binariser.
  assign held_next = held_q + (POINTER_BITS + 1)'(pushed) - (POINTER_BITS + 1)'(retire);
  assign empty     = held_q == '0 && !push_valid;

  // Loads into the address stage. An operation that reaches an empty queue is taken straight from the push
  // register. Nothing is loaded until the initial states of the slice are all written, which keeps the
  // operation's kind out of the load decision.
  assign bypass        = unread_q == '0;
  assign load_entry    = bypass ? {push_op, push_bin, push_ctx, push_data} : slots_q[read_pointer_q];
  assign load_decision = load_entry[20:18] == OP_DECISION;
  assign retire        = stage_q[3] && issue_room;
  assign flush         = stage_q[3] && !issue_room;
  assign load          = !flush && (!bypass || push_valid) && ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      retire_pointer_q <= '0;
      held_q           <= '0;
      push_room        <= 1'b0;
      unread_q         <= '0;
      ready_q          <= 1'b0;
      stage_q          <= '0;
      read_q           <= 1'b0;
      read_address_q   <= '0;
      macro_ctx_q      <= '0;
      wrapper_ctx_q    <= '0;
    end else begin
      write_pointer_q <= step(write_pointer_q, pushed);
      held_q          <= held_next;
      push_room       <= held_next <= (POINTER_BITS + 1)'(DEPTH - 4);
      if (retire)
        retire_pointer_q <= step(retire_pointer_q, 2'd1);

      // a flush reads the dropped operations again from the oldest one on
      if (flush) begin
        read_pointer_q <= retire_pointer_q;
        unread_q       <= held_next;
      end else begin
        if (load)
          read_pointer_q <= step(read_pointer_q, 2'd1);
        unread_q <= unread_q + (POINTER_BITS + 1)'(pushed) - (POINTER_BITS + 1)'(load);
      end

      if (init_start)
        ready_q <= 1'b0;
      else if (init_done)
        ready_q <= 1'b1;

      stage_q <= flush ? 4'd0 : {stage_q[2:0], load};
      read_q  <= load && load_decision;
      if (load)
        read_address_q <= load_entry[16:8];
      macro_ctx_q   <= read_address_q;
      wrapper_ctx_q <= macro_ctx_q;
    end
  end

  // Context memory. The range stage never writes back during the initialisation, which waits for an empty
  // queue. A read of the word that is written in the same cycle is left out, because the macro gives undefined
  // data for it, and the landing stage takes the written state from the write-back history instead.
  assign ctx_write_enable  = init_write_valid || state_write_valid;
  assign ctx_write_address = init_write_valid ? init_write_index : state_write_ctx;
  assign ctx_write_data    = {9'd0, init_write_valid ? init_write_state : state_write_state};
  assign ctx_read_enable   = read_q && !(ctx_write_enable && ctx_write_address == read_address_q);
  assign ctx_read_address  = read_address_q;

  always_ff @(posedge clk) begin
    landing_q <= ctx_read_data[6:0];
  end

  // write-back history, emptied at the slice start so that no state of the slice before is forwarded
  always_comb begin
    history_valid_next = history_valid_q;
    for (int h = 0; h < HISTORY; h++) begin
      history_ctx_next[h] = history_ctx_q[h];
    end
    if (init_start) begin
      history_valid_next = '0;
    end else if (state_write_valid) begin
      history_valid_next  = {history_valid_q[HISTORY-2:0], 1'b1};
      history_ctx_next[0] = state_write_ctx;
      for (int h = 1; h < HISTORY; h++) begin
        history_ctx_next[h] = history_ctx_q[h-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid_q <= '0;
      for (int h = 0; h < HISTORY; h++) begin
        history_ctx_q[h]   <= '0;
        history_state_q[h] <= '0;
      end
    end else begin
      history_valid_q <= history_valid_next;
      for (int h = 0; h < HISTORY; h++) begin
        history_ctx_q[h] <= history_ctx_next[h];
      end
      if (state_write_valid) begin
        history_state_q[0] <= state_write_state;
        for (int h = 1; h < HISTORY; h++) begin
          history_state_q[h] <= history_state_q[h-1];
        end
      end
    end
  end

  // Landing stage. A read issued in cycle t misses the writes of cycles t to t+4. The write of t+3 is on the port
  // while the bin lands, those of t to t+2 are in the history, and that of t+4 comes from the bin in the range
  // stage, which forwards it itself. The comparisons are made in the wrapper stage against the port and the
  // history as they will be in the next cycle, and the newest match wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_match_q   <= 1'b0;
      history_match_q <= '0;
    end else begin
      write_match_q <= range_decision && range_ctx == wrapper_ctx_q;
      for (int h = 0; h < HISTORY; h++) begin
        history_match_q[h] <= history_valid_next[h] && history_ctx_next[h] == wrapper_ctx_q;
      end
    end
  end

  always_comb begin
    issue_state = landing_q;
    for (int h = HISTORY - 1; h >= 0; h--) begin
      if (history_match_q[h])
        issue_state = history_state_q[h];
    end
    if (write_match_q)
      issue_state = state_write_state;
  end

  assign retire_entry = slots_q[retire_pointer_q];

  assign issue_valid = retire;
  assign issue_op    = retire_entry[20:18];
  assign issue_bin   = retire_entry[17];
  assign issue_ctx   = retire_entry[16:8];
  assign issue_data  = retire_entry[7:0];

endmodule
