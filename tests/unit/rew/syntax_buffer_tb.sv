// Unit testbench of syntax_buffer: random records appended, patched, committed or discarded,
// read back in order against a reference queue, with free space and read count checked each cycle.
module syntax_buffer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        append_valid = 0;
  logic        append_ready;
  logic [31:0] append_data = 0;
  logic        patch_valid = 0;
  logic [9:0]  patch_offset = 0;
  logic [31:0] patch_data = 0;
  logic        commit = 0;
  logic        discard = 0;
  logic [10:0] read_count;
  logic        read_pop = 0;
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

  syntax_buffer dut (.*);

  int errors = 0;
  int cycle = 0;

  // two-port macros: the word addressed in cycle t is on read_data in cycle t+2, stable until the next read
  logic [31:0] array0 [512];
  logic [31:0] array1 [512];
  logic [31:0] macro_q0;
  logic [31:0] macro_q1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (syn0_write_enable) array0[syn0_write_address] <= syn0_write_data;
    if (syn1_write_enable) array1[syn1_write_address] <= syn1_write_data;
    if (syn0_read_enable) macro_q0 <= (syn0_write_enable && syn0_write_address == syn0_read_address) ? 'x : array0[syn0_read_address];
    if (syn1_read_enable) macro_q1 <= (syn1_write_enable && syn1_write_address == syn1_read_address) ? 'x : array1[syn1_read_address];
    syn0_read_data <= macro_q0;
    syn1_read_data <= macro_q1;
    if (rst_n && ((syn0_write_enable && syn0_read_enable && syn0_write_address == syn0_read_address) ||
                  (syn1_write_enable && syn1_read_enable && syn1_write_address == syn1_read_address))) begin
      $display("ERROR %0d: read and write of one word in one cycle", cycle);
      errors++;
    end
  end

  // reference state
  logic [31:0] committed [$];
  logic [31:0] committing [$];
  time         committing_time [$];
  logic [31:0] in_flight [$];
  logic [31:0] open_record [$];
  int          popped_total = 0;
  int          committed_total = 0;
  int          discarded_total = 0;
  int          full_cycles = 0;
  time         accept_time = 0;
  time         discard_time = 0;
  int          discard_words = 0;
  int          read_stall_mode = 0;
  bit          draining = 0;

  // writer: whole records, sometimes patched, mostly committed
  initial begin
    int length;
    int written;
    bit accepted;
    repeat (4) @(posedge clk);
    #1 rst_n = 1;
    for (int record = 0; record < 3000; record++) begin
      length = ($urandom_range(0, 9) == 0) ? $urandom_range(200, 520) : $urandom_range(1, 40);
      written = 0;
      while (written < length) begin
        // a patch now and then, inside the open record
        if (written > 0 && $urandom_range(0, 5) == 0) begin
          patch_valid = 1;
          patch_offset = 10'($urandom_range(0, written - 1));
          patch_data = $urandom;
        end
        append_valid = $urandom_range(0, 3) != 0;
        append_data = {4'(record), 28'($urandom)};
        @(negedge clk);
        accepted = append_valid && append_ready;
        @(posedge clk);
        if (patch_valid) open_record[patch_offset] = patch_data;
        if (accepted) accept_time = $time;
        if (accepted) begin
          open_record.push_back(append_data);
          written++;
        end
        #1;
        patch_valid = 0;
        append_valid = 0;
      end
      if ($urandom_range(0, 9) == 0) begin
        discard = 1;
        discard_words = open_record.size();
        @(posedge clk);
        discard_time = $time;
        open_record.delete();
        discarded_total++;
      end else begin
        commit = 1;
        @(posedge clk);
        foreach (open_record[i]) begin
          committing.push_back(open_record[i]);
          committing_time.push_back($time);
        end
        committed_total++;
        open_record.delete();
      end
      #1;
      commit = 0;
      discard = 0;
    end
    draining = 1;
    repeat (2000) @(posedge clk);
    if (committed.size() != 0 || committing.size() != 0 || in_flight.size() != 0) begin
      $display("ERROR %0d words never read", committed.size() + committing.size() + in_flight.size());
      errors++;
    end
    $display("checked %0d words of %0d committed records, %0d discarded, %0d cycles full", popped_total,
             committed_total, discarded_total, full_cycles);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

  // reader: bursts, pauses and long stalls so that the buffer fills
  always @(posedge clk) begin
    if (draining) read_stall_mode <= 1;
    else if (cycle % 5000 == 0) read_stall_mode <= $urandom_range(0, 2);
  end

  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      #1;
      read_pop = (read_count != 0) && (read_stall_mode == 0 ? $urandom_range(0, 1) == 0 :
                                       read_stall_mode == 1 ? 1'b1 : $urandom_range(0, 30) == 0);
    end
  end

  // Checks in the middle of each cycle, after the reference has taken the last edge. A request
  // acts on the pointers one cycle after the edge that takes it, and a commit shows in read_count
  // one cycle after that. Free space is judged on the pointers, so an append taken at the last
  // edge counts only from the next cycle, a discard frees its words one cycle late, and the
  // buffer reports full from 1,023 words.
  always @(negedge clk) begin
    while (committing.size() != 0 && committing_time[0] + 20 < $time) begin
      committed.push_back(committing.pop_front());
      void'(committing_time.pop_front());
    end
    if (rst_n) begin
      int used;
      int pointer_used;
      used = open_record.size() + committing.size() + committed.size();
      pointer_used = used - ((accept_time == $time - 5) ? 1 : 0) + ((discard_time == $time - 5) ? discard_words : 0);
      if (used > 1024) begin
        $display("ERROR %0d: %0d words in use", cycle, used);
        errors++;
      end
      if (read_count != 11'(committed.size())) begin
        $display("ERROR %0d: read_count %0d, expected %0d", cycle, read_count, committed.size());
        errors++;
      end
      if (append_ready != (!patch_valid && pointer_used < 1023)) begin
        $display("ERROR %0d: append_ready %0d with %0d words in use", cycle, append_ready, used);
        errors++;
      end
      if (pointer_used >= 1023) full_cycles++;
      if (read_valid) begin
        if (in_flight.size() == 0) begin
          $display("ERROR %0d: read_valid without a pop", cycle);
          errors++;
        end else begin
          logic [31:0] want;
          want = in_flight.pop_front();
          popped_total++;
          if (read_data !== want) begin
            $display("ERROR %0d: read %h, expected %h", cycle, read_data, want);
            errors++;
          end
        end
      end
      if (read_pop && read_count != 0) begin
        in_flight.push_back(committed.pop_front());
      end
    end
  end

endmodule
