`timescale 1ns / 1ps

// Self-checking top-level testbench of coot_trx, driven as the head-end FPGA drives the chip
module coot_trx_tb;

  // clocks and board timing
  localparam real IO_PERIOD_NS = 37.037;
  localparam real RING_PERIOD_NS = 100.0;
  localparam real IO_DRIVE_NS = 2.0;
  localparam real RING_DRIVE_NS = 5.0;

  // registers
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_INT_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_PICTURES = 8'h14;
  localparam logic [7:0] ADDRESS_SLICES = 8'h18;
  localparam logic [7:0] ADDRESS_SKIPPED = 8'h1C;
  localparam logic [31:0] CHIP_ID = 32'h434F_5431;
  localparam logic [31:0] CONTROL_RESET_VALUE = 32'h0000_0002;
  localparam logic [31:0] CONTROL_BITS = 32'h0000_0303;
  localparam logic [31:0] THRESHOLD_BITS = 32'h0000_FFFF;
  localparam logic [31:0] INT_ENABLE_BITS = 32'h0000_001E;
  localparam int CORE_RESET = 8;
  localparam int STREAM_RESET = 9;
  localparam int INIT_LOADED = 0;
  localparam int SLICE_ERROR = 1;
  localparam int REF_MISMATCH = 2;
  localparam int INIT_SHORT = 3;
  localparam int PARSE_ERROR = 4;

  // packets
  localparam logic [1:0] KIND_PICTURE = 2'b00;
  localparam logic [1:0] KIND_LOAD = 2'b01;
  localparam int LOAD_BYTES = 3680;
  localparam logic [11:0] END_OF_STREAM = 12'h180;
  localparam logic [11:0] END_OF_FILE = 12'hFFF;
  localparam logic [11:0] UNWRITTEN = 12'hEEE;

  // vector memories
  localparam int INPUT_DEPTH = 1 << 21;
  localparam int OUTPUT_DEPTH = 1 << 21;
  localparam int REGISTER_DEPTH = 256;
  localparam int MID_DEPTH = 64;
  localparam int PREFIX_DEPTH = 8192;
  localparam int PICTURE_DEPTH = 4096;

  // limits
  localparam int ERROR_LIMIT = 12;
  localparam real STALL_LIMIT_NS = 0.5e6;
  localparam int PORT_RESET_CYCLES = 16;
  localparam int INTERRUPT_CYCLES = 4;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reset_n = 1'b0;
  logic [7:0] in_data = 8'h00;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  wire in_ready;
  wire [7:0] out_data;
  wire out_valid;
  wire out_start;
  logic out_ready = 1'b0;
  wire interrupt;
  logic ring_in = 1'b0;
  logic ring_sync = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  coot_trx dut (
    .in_data(in_data),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_ready(in_ready),
    .io_clk(io_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_ready(out_ready),
    .interrupt(interrupt),
    .core_clk(core_clk),
    .reset_n(reset_n),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_sync(ring_sync),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  real core_period_ns = 8.5;
  int unsigned seed = 1;
  bit input_gaps = 1'b0;
  bit output_gaps = 1'b0;
  int gap_percent = 30;
  int starve_percent = 0;
  longint offer_cycles = 0;
  longint starved_cycles = 0;
  bit measure_rate = 1'b0;
  bit check_rate = 1'b0;
  bit expect_slice_error = 1'b0;
  int error_count = 0;

  // clocks, asynchronous to each other; core_clk can be stopped low
  bit core_clock_held = 1'b0;

  initial begin
    #1.3;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk || !core_clock_held) core_clk = ~core_clk;
    end
  end

  initial begin
    #5.1;
    forever #(IO_PERIOD_NS / 2.0) io_clk = ~io_clk;
  end

  initial begin
    #11.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint core_cycles = 0;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // pseudo-random numbers, one generator per stream
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // errors and the end of a run
  task automatic report_error(input string message);
    error_count++;
    $display("error at %0t ps: %s", $time, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  int hop_errors = 0;

  task automatic finish_run();
    if (hop_errors > 1) $display("%0d served requests came back with a wrong hop count", hop_errors);
    if (starve_percent > 0) $display("input starved in %0d of %0d cycles with a P slice byte to offer", starved_cycles, offer_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // vector files
  logic [11:0] input_memory [INPUT_DEPTH];
  logic [11:0] output_memory [OUTPUT_DEPTH];
  logic [39:0] register_memory [REGISTER_DEPTH];
  logic [31:0] bins_memory [2];
  logic [55:0] mid_memory [MID_DEPTH];
  logic [31:0] status_memory [5];
  logic [63:0] picture_memory [PICTURE_DEPTH];
  int picture_lines = 0;
  int input_length = 0;
  int output_length = 0;
  int register_length = 0;
  int mid_length = 0;
  longint bins_expected = 0;
  bit exact_registers = 1'b0;

  function automatic int stream_length(input string which);
    logic [11:0] item;
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      item = which == "in" ? input_memory[i] : output_memory[i];
      if (item == END_OF_FILE) return i;
      if (item == UNWRITTEN || item[11:9] != 3'b000) return -1;
    end
    return -1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tb/vectors/", name};
    for (int i = 0; i < INPUT_DEPTH; i++) input_memory[i] = UNWRITTEN;
    for (int i = 0; i < OUTPUT_DEPTH; i++) output_memory[i] = UNWRITTEN;
    for (int i = 0; i < REGISTER_DEPTH; i++) register_memory[i] = '0;
    bins_memory[0] = 32'hEEEE_EEEE;
    bins_memory[1] = 32'hEEEE_EEEE;
    $readmemh({base, ".in.hex"}, input_memory);
    $readmemh({base, ".out.hex"}, output_memory);
    $readmemh({base, ".regs.hex"}, register_memory);
    $readmemh({base, ".bins.hex"}, bins_memory);

    input_length = stream_length("in");
    output_length = stream_length("out");
    register_length = -1;
    for (int i = 0; i < REGISTER_DEPTH; i++) begin
      if (register_memory[i] == 40'hFF_FFFF_FFFF) begin
        register_length = i;
        break;
      end
    end
    if (input_length <= 0 || output_length < 0 || register_length < 0 || bins_memory[1] != 32'hFFFF_FFFF) begin
      $display("BENCH FAIL %s: vector files of case %s are missing or not terminated (in %0d, out %0d, regs %0d)",
               test_name, name, input_length, output_length, register_length);
      $finish;
    end
    bins_expected = longint'(bins_memory[0]);

    // mid-traffic writes and end registers hold only when the run sends the case as it is
    mid_length = 0;
    if (exact_registers) begin
      for (int i = 0; i < MID_DEPTH; i++) mid_memory[i] = 56'hEE_EEEE_EEEE_EEEE;
      for (int i = 0; i < 5; i++) status_memory[i] = 32'hEEEE_EEEE;
      for (int i = 0; i < PICTURE_DEPTH; i++) picture_memory[i] = 64'hEEEE_EEEE_EEEE_EEEE;
      $readmemh({base, ".midregs.hex"}, mid_memory);
      $readmemh({base, ".status.hex"}, status_memory);
      $readmemh({base, ".pictures.hex"}, picture_memory);
      picture_lines = -1;
      for (int i = 0; i < PICTURE_DEPTH; i++) begin
        if (picture_memory[i] == 64'hFFFF_FFFF_FFFF_FFFF) begin
          picture_lines = i;
          break;
        end
      end
      if (picture_lines < 0) begin
        $display("BENCH FAIL %s: file pictures.hex of case %s is missing or not terminated", test_name, name);
        $finish;
      end
      mid_length = -1;
      for (int i = 0; i < MID_DEPTH; i++) begin
        if (mid_memory[i] == 56'hFF_FFFF_FFFF_FFFF) begin
          mid_length = i;
          break;
        end
      end
      if (mid_length < 0 || status_memory[4] != 32'hFFFF_FFFF) begin
        $display("BENCH FAIL %s: files midregs.hex or status.hex of case %s are missing or not terminated", test_name, name);
        $finish;
      end
      for (int i = 0; i < mid_length; i++) begin
        if (!(mid_memory[i][39:32] inside {ADDRESS_CONTROL, ADDRESS_STATUS}) || int'(mid_memory[i][55:40]) >= input_length
            || (i > 0 && mid_memory[i][55:40] < mid_memory[i - 1][55:40])) begin
          $display("BENCH FAIL %s: mid-traffic entry %014h of case %s is not a CONTROL write or STATUS check inside the input, in order",
                   test_name, mid_memory[i], name);
          $finish;
        end
      end
    end
    $display("case %s: %0d input bytes, %0d output bytes, %0d register writes, %0d mid-traffic writes, %0d bins, %0d pictures to check",
             name, input_length, output_length, register_length, mid_length, bins_expected, picture_lines);
  endtask

  // what the input makes the chip report, from the packet rules alone
  int case_pictures = 0;
  int case_slice_units = 0;
  bit case_init_loaded = 1'b0;
  bit case_init_short = 1'b0;
  bit case_ref_mismatch = 1'b0;
  logic [31:0] case_threshold = 32'h0;
  logic [31:0] case_control = CONTROL_RESET_VALUE;
  logic [31:0] case_int_enable = 32'h0;
  bit case_writes_int_enable = 1'b0;
  int first_p_slice = -1;
  int first_picture_after_load = -1;
  bit p_slice_byte [INPUT_DEPTH];
  int case_p_slice_bytes = 0;

  // slice_type from the two Exp-Golomb codes after the NAL header, emulation prevention removed
  function automatic int slice_type_at(input int header);
    logic [127:0] bits;
    int count;
    int zeros;
    int position;
    int leading;
    int value;
    logic [7:0] data;
    bits = '0;
    count = 0;
    zeros = 0;
    for (int i = header + 1; i < input_length && count < 16; i++) begin
      if (input_memory[i][8]) break;
      data = input_memory[i][7:0];
      if (zeros >= 2 && data == 8'h03) begin
        zeros = 0;
      end else begin
        bits[127 - 8 * count -: 8] = data;
        count++;
        zeros = data == 8'h00 ? zeros + 1 : 0;
      end
    end
    position = 0;
    value = 0;
    for (int code = 0; code < 2; code++) begin
      leading = 0;
      while (position < 127 && bits[127 - position] == 1'b0) begin
        leading++;
        position++;
      end
      position++;
      value = 0;
      for (int k = 0; k < leading && position < 128; k++) begin
        value = (value << 1) | int'(bits[127 - position]);
        position++;
      end
      value = value + (1 << leading) - 1;
    end
    return value;
  endfunction

  task automatic scan_case();
    int packet_bytes;
    logic [1:0] packet_kind;
    bit non_reference;
    int zeros;
    bit after_start_code;
    bit in_p_slice;
    logic [7:0] value;
    case_pictures = 0;
    case_slice_units = 0;
    case_init_loaded = 1'b0;
    case_init_short = 1'b0;
    case_ref_mismatch = 1'b0;
    packet_kind = 2'b11;
    packet_bytes = 0;
    non_reference = 1'b0;
    zeros = 0;
    after_start_code = 1'b0;
    in_p_slice = 1'b0;
    case_p_slice_bytes = 0;
    first_p_slice = -1;
    first_picture_after_load = -1;
    for (int i = 0; i <= input_length; i++) begin
      if (i == input_length || input_memory[i][8]) begin
        if (packet_kind == KIND_LOAD && packet_bytes < LOAD_BYTES) case_init_short = 1'b1;
        if (i == input_length) break;
        if (input_memory[i][7:6] == KIND_PICTURE && case_init_loaded && first_picture_after_load < 0) first_picture_after_load = i;
        packet_kind = input_memory[i][7:6];
        non_reference = input_memory[i][5];
        packet_bytes = 0;
        zeros = 0;
        after_start_code = 1'b0;
        in_p_slice = 1'b0;
        p_slice_byte[i] = 1'b0;
        if (packet_kind == KIND_PICTURE) case_pictures++;
        if (packet_kind == KIND_LOAD) case_init_loaded = 1'b0;
      end else begin
        value = input_memory[i][7:0];
        packet_bytes++;
        if (packet_kind == KIND_LOAD && packet_bytes == LOAD_BYTES) case_init_loaded = 1'b1;
        if (packet_kind == KIND_PICTURE) begin
          if (after_start_code) in_p_slice = 1'b0;
          if (after_start_code && (value[4:0] == 5'd1 || value[4:0] == 5'd5)) begin
            case_slice_units++;
            if ((value[6:5] != 2'b00) == non_reference) case_ref_mismatch = 1'b1;
            in_p_slice = slice_type_at(i) % 5 == 0;
            if (first_p_slice < 0 && in_p_slice) first_p_slice = i - 3;
          end
          after_start_code = zeros >= 2 && value == 8'h01;
          zeros = value == 8'h00 ? zeros + 1 : 0;
        end
        p_slice_byte[i] = in_p_slice;
        if (in_p_slice) case_p_slice_bytes++;
      end
    end
    case_threshold = 32'h0;
    case_control = CONTROL_RESET_VALUE;
    case_int_enable = 32'h0;
    case_writes_int_enable = 1'b0;
    for (int i = 0; i < register_length; i++) begin
      case (register_memory[i][39:32])
        ADDRESS_THRESHOLD: case_threshold = register_memory[i][31:0] & THRESHOLD_BITS;
        ADDRESS_CONTROL: case_control = register_memory[i][31:0] & CONTROL_BITS;
        ADDRESS_INT_ENABLE: begin
          case_int_enable = register_memory[i][31:0] & INT_ENABLE_BITS;
          case_writes_int_enable = 1'b1;
        end
        default: ;
      endcase
    end
    $display("case %s: %0d picture packets, %0d slice NAL units (%0d bytes in P slices), INIT_LOADED %0d, INIT_SHORT %0d, REF_MISMATCH %0d expected",
             case_name, case_pictures, case_slice_units, case_p_slice_bytes, case_init_loaded, case_init_short, case_ref_mismatch);
  endtask

  // repeat the case in memory, then add a complete load packet and an end of stream
  task automatic extend_case(input int repeats);
    int base_in;
    int base_out;
    base_in = input_length;
    base_out = output_length;
    for (int r = 1; r < repeats; r++) begin
      for (int i = 0; i < base_in; i++) input_memory[r * base_in + i] = input_memory[i];
      for (int i = 0; i < base_out; i++) output_memory[r * base_out + i] = output_memory[i];
    end
    input_length = repeats * base_in;
    output_length = repeats * base_out;
    input_memory[input_length] = 12'h140;
    for (int i = 1; i <= LOAD_BYTES; i++) input_memory[input_length + i] = 12'((i * 37) & 8'hFF);
    input_length += LOAD_BYTES + 1;
    input_memory[input_length] = END_OF_STREAM;
    input_length++;
    output_memory[output_length] = END_OF_STREAM;
    output_length++;
  endtask

  // the reset runs reset inside the first P slice, and end the case after the picture that follows it
  bit case_cut = 1'b0;
  int reset_output_point = 0;
  int p_output_start = -1;
  int p_output_end = -1;

  task automatic cut_case_for_reset();
    int pictures;
    int packets;
    int p_picture;
    int input_cut;
    int output_start;
    int output_end;
    int output_cut;
    p_picture = -1;
    pictures = 0;
    input_cut = -1;
    for (int i = 0; i < input_length; i++) begin
      if (input_memory[i][8] && input_memory[i][7:6] == KIND_PICTURE) begin
        pictures++;
        if (p_picture > 0 && pictures == p_picture + 2) begin
          input_cut = i;
          break;
        end
      end
      if (i == first_p_slice) p_picture = pictures;
    end
    packets = 0;
    output_start = -1;
    output_end = -1;
    output_cut = -1;
    for (int i = 0; i < output_length; i++) begin
      if (output_memory[i][8]) begin
        packets++;
        if (packets == p_picture) output_start = i;
        if (packets == p_picture + 1) output_end = i;
        if (packets == p_picture + 2) begin
          output_cut = i;
          break;
        end
      end
    end

    // every picture of the case must leave as one packet with its own header
    p_output_start = output_start;
    p_output_end = output_end;
    if (output_start < 0 || output_end < 0) begin
      reset_output_point = output_length / 3;
    end else begin
      reset_output_point = output_start + (output_end - output_start) / 4;
    end
    if (input_cut < 0 || output_cut < 0 || output_memory[output_cut] != input_memory[input_cut]) begin
      $display("case %s kept whole, reset after output byte %0d", case_name, reset_output_point);
      return;
    end
    input_memory[input_cut] = END_OF_STREAM;
    input_length = input_cut + 1;
    output_memory[output_cut] = END_OF_STREAM;
    output_length = output_cut + 1;
    case_cut = 1'b1;
    $display("case %s cut after picture %0d: %0d input bytes, %0d output bytes, reset after output byte %0d",
             case_name, p_picture + 1, input_length, output_length, reset_output_point);
  endtask

  // input stream source: a short prefix, then the case
  logic [11:0] input_prefix [PREFIX_DEPTH];
  int input_prefix_length = 0;
  bit input_enable = 1'b0;
  bit input_restart = 1'b0;
  int input_total = 0;
  int input_limit = 0;
  int input_sent = 0;
  int unsigned input_random = 32'h1234_5678;
  longint first_input_cycle = -1;
  longint first_slice_cycle = -1;
  longint first_picture_cycle = -1;
  real first_ready_time = -1.0;
  int pictures_accepted = 0;

  int input_skip = 0;

  function automatic logic [11:0] input_item(input int index);
    if (index < input_prefix_length) return input_prefix[index];
    return input_memory[index - input_prefix_length + input_skip];
  endfunction

  task automatic start_input(input int prefix_length, input bit with_case);
    input_prefix_length = prefix_length;
    input_skip = 0;
    input_total = prefix_length + (with_case ? input_length : 0);
    input_limit = input_total;
    input_sent = 0;
    first_ready_time = -1.0;
    input_restart = 1'b1;
    input_enable = 1'b1;
  endtask

  // the case after a prefix that is already in, from its start or from the packet after its load
  task automatic continue_input(input bit skip_load);
    input_skip = 0;
    if (skip_load && input_memory[0] == 12'h140 && input_memory[LOAD_BYTES + 1][8]) input_skip = LOAD_BYTES + 1;
    input_total = input_prefix_length + input_length - input_skip;
    input_limit = input_total;
  endtask

  // Starvation holds in_valid low in a share of the cycles that have a byte of a P slice of the case
  // to offer, so that the decoder's bit window runs dry and the engine waits at bins where a fed input
  // never stops it. The rest of the input is not starved, which keeps the run short. It draws from a
  // generator of its own, so a run without it keeps its gap sequence.
  int unsigned starve_random = 32'h6A09_E667;

  function automatic bit starvable(input int index);
    if (index < input_prefix_length) return 1'b0;
    return p_slice_byte[index - input_prefix_length + input_skip];
  endfunction

  // inputs change 2 ns after the edge, which is the board's hold time
  initial begin
    logic [11:0] item;
    bit holding;
    bit starved;
    forever begin
      @(posedge io_clk);
      holding = in_valid;
      if (in_ready === 1'b1 && !input_restart && first_ready_time < 0.0) first_ready_time = $realtime;
      if (in_valid && in_ready && !input_restart) begin
        if (first_input_cycle < 0) first_input_cycle = core_cycles;
        if (in_start && in_data[7:6] == KIND_PICTURE) pictures_accepted++;
        if (input_sent - input_prefix_length == first_p_slice && first_slice_cycle < 0) first_slice_cycle = core_cycles;
        if (input_sent - input_prefix_length == first_picture_after_load && first_picture_cycle < 0) first_picture_cycle = core_cycles;
        input_sent++;
        holding = 1'b0;
      end
      #(IO_DRIVE_NS);
      input_restart = 1'b0;

      // starvation
      starved = 1'b0;
      if (input_enable && input_sent < input_limit && starve_percent > 0 && starvable(input_sent)) begin
        offer_cycles++;
        starved = next_random(starve_random) % 100 < starve_percent;
        if (starved) starved_cycles++;
      end

      // the FPGA may also take back a byte that was not accepted
      if (holding && input_gaps && next_random(input_random) % 100 < gap_percent / 3) holding = 1'b0;
      if (starved) begin
        in_valid = 1'b0;
        in_start = 1'b0;
        in_data = 8'h00;
      end else if (input_enable && input_sent < input_limit && (holding || !input_gaps || next_random(input_random) % 100 >= gap_percent)) begin
        item = input_item(input_sent);
        in_valid = 1'b1;
        in_start = item[8];
        in_data = item[7:0];
      end else begin
        in_valid = 1'b0;
        in_start = 1'b0;
        in_data = 8'h00;
      end
    end
  end

  // output stream sink and checker
  logic [11:0] output_prefix [PREFIX_DEPTH];
  int output_prefix_length = 0;
  int output_total = 0;
  int output_received = 0;
  int unsigned output_random = 32'h9E37_79B9;
  longint last_output_cycle = -1;
  bit withdraw_allowed = 1'b0;

  // NumBytesInVclNALunits of each output packet, counted from what the chip sends
  localparam int OUTPUT_PACKETS = 16384;
  int vcl_bytes [OUTPUT_PACKETS];
  int output_packet = -1;
  int output_zeros = 0;
  bit output_nal_header = 1'b0;
  bit output_in_vcl = 1'b0;

  task automatic count_vcl_byte(input bit start, input logic [7:0] data);
    if (start) begin
      output_packet++;
      if (output_packet < OUTPUT_PACKETS) vcl_bytes[output_packet] = 0;
      output_zeros = 0;
      output_nal_header = 1'b0;
      output_in_vcl = 1'b0;
      return;
    end
    if (output_packet < 0 || output_packet >= OUTPUT_PACKETS) return;

    // zeros count only once a non-zero byte of the same NAL unit follows
    if (output_nal_header) begin
      output_nal_header = 1'b0;
      output_in_vcl = data[4:0] >= 5'd1 && data[4:0] <= 5'd5;
      if (output_in_vcl) vcl_bytes[output_packet]++;
    end else if (data == 8'h00) begin
      output_zeros++;
    end else if (data == 8'h01 && output_zeros >= 2) begin
      output_nal_header = 1'b1;
      output_in_vcl = 1'b0;
      output_zeros = 0;
    end else begin
      if (output_in_vcl) vcl_bytes[output_packet] += output_zeros + 1;
      output_zeros = 0;
    end
  endtask

  function automatic logic [11:0] expected_item(input int index);
    if (index < output_prefix_length) return output_prefix[index];
    return output_memory[index - output_prefix_length];
  endfunction

  // the output expected from here: that of the input prefix, if asked for, then the case
  task automatic expect_output(input bit with_prefix);
    if (!with_prefix) output_prefix_length = 0;
    output_total = output_prefix_length + output_length;
    output_received = 0;
    output_packet = -1;
  endtask

  initial begin
    logic [11:0] expected;
    logic [8:0] offered;
    bit offer_open;
    offer_open = 1'b0;
    offered = '0;
    forever begin
      @(posedge io_clk);

      // an offered byte stays until it moves, unless a reset takes it back
      if (offer_open && !withdraw_allowed && reset_n && {out_valid, out_start, out_data} !== {1'b1, offered}) begin
        report_error($sformatf("output byte %02h (start %0d) changed or withdrawn before it moved", offered[7:0], offered[8]));
      end
      offer_open = out_valid === 1'b1 && out_ready !== 1'b1;
      offered = {out_start, out_data};

      if (reset_n && out_valid && out_ready) begin
        if (output_received >= output_total) begin
          report_error($sformatf("output byte %0d (start %0d, data %02h) beyond the %0d expected",
                                 output_received, out_start, out_data, output_total));
        end else begin
          expected = expected_item(output_received);
          if ({out_start, out_data} !== expected[8:0]) begin
            report_error($sformatf("output byte %0d: start %0d data %02h, expected start %0d data %02h",
                                   output_received, out_start, out_data, expected[8], expected[7:0]));
          end
        end
        count_vcl_byte(out_start, out_data);
        output_received++;
        last_output_cycle = core_cycles;
      end
      #(IO_DRIVE_NS);
      out_ready = !output_gaps || next_random(output_random) % 100 >= gap_percent;
    end
  end

  // stream ports held quiet while the logic behind them is in reset
  bit quiet_check = 1'b0;
  bit quiet_pad = 1'b0;
  int quiet_cycles = 0;

  task automatic check_pad_reset_outputs();
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || out_start !== 1'b0 || out_data !== 8'h00 || interrupt !== 1'b0 || ring_out !== 1'b0) begin
      report_error($sformatf("outputs during reset_n: in_ready %b out_valid %b out_start %b out_data %02h interrupt %b ring_out %b",
                             in_ready, out_valid, out_start, out_data, interrupt, ring_out));
    end
  endtask

  initial begin
    forever begin
      @(posedge io_clk);
      if (quiet_check) begin
        quiet_cycles++;
        if (in_ready !== 1'b0) report_error("in_ready not low while the input port is in reset");
        if (out_valid !== 1'b0) report_error("out_valid not low while the output port is in reset");
        if (quiet_pad) check_pad_reset_outputs();
      end
    end
  end

  // interrupt monitor
  bit interrupt_forbidden = 1'b0;
  int interrupt_rises = 0;
  logic interrupt_before = 1'b0;

  initial begin
    forever begin
      @(posedge io_clk);
      if (reset_n && interrupt === 1'b1 && interrupt_before !== 1'b1) interrupt_rises++;
      if (interrupt_forbidden && interrupt !== 1'b0) report_error("interrupt raised although no enabled status bit can be set");
      interrupt_before = interrupt;
    end
  end

  // register ring head-end: continuous 48-bit frames, this chip at hop 0
  localparam int RING_QUEUE = 4;
  logic [47:0] ring_queue [RING_QUEUE];
  int ring_posted = 0;
  int ring_launched = 0;
  int ring_delivered = 0;
  int quiet_release_ticket = -1;
  int ring_acks_seen = 0;
  real ring_ack_time [RING_QUEUE];
  int ring_replied = 0;
  logic [47:0] ring_reply [RING_QUEUE];
  bit ring_reply_lenient [RING_QUEUE];
  bit ring_reply_in_reset [RING_QUEUE];
  logic [47:0] ring_frame_now = '0;
  logic [47:0] ring_frame_last = '0;
  logic [47:0] ring_return = '0;
  int ring_position = 47;
  bit ring_now_request = 1'b0;
  bit ring_last_request = 1'b0;
  bit ring_now_lenient = 1'b1;
  bit ring_last_lenient = 1'b1;
  int ring_now_live_edges = 0;
  int ring_last_live_edges = 0;
  int ring_edges_since_reset = 0;
  int unsigned ring_random = 32'h2545_F491;
  event ring_request_launched;
  int ring_idle_checked = 0;
  bit ring_pauses = 1'b0;
  bit ring_pausing = 1'b0;
  bit ring_after_pause = 1'b0;
  int ring_pause_index = 0;
  int ring_pause_length = 0;
  int ring_pause_count = 0;

  // idle frames carry changing bits with valid low, which every node passes unchanged
  function automatic logic [47:0] idle_frame();
    logic [47:0] frame;
    frame[47:32] = 16'(next_random(ring_random));
    frame[31:0] = next_random(ring_random);
    frame[43] = 1'b0;
    return frame;
  endfunction

  task automatic ring_finish_slot();
    if (ring_last_request) begin
      ring_reply[ring_replied % RING_QUEUE] = ring_return;
      ring_reply_lenient[ring_replied % RING_QUEUE] = ring_last_lenient;
      ring_reply_in_reset[ring_replied % RING_QUEUE] = ring_last_live_edges == 0;
      ring_replied++;
    end else if (!ring_last_lenient) begin
      ring_idle_checked++;
      if (ring_return !== ring_frame_last) begin
        report_error($sformatf("ring frame with valid low came back as %012h, sent %012h", ring_return, ring_frame_last));
      end
    end
  endtask

  // a frame is judged leniently when reset_n touched its slot or the slot after it
  initial begin
    forever begin
      @(posedge ring_clk);
      if (reset_n) begin
        ring_edges_since_reset++;
        ring_now_live_edges++;
      end else begin
        // judged once the reset has acted for an edge, since every flop starts at random
        if (ring_edges_since_reset < 0 && ring_out !== 1'b0) report_error("ring_out not low during reset_n");
        ring_edges_since_reset = (ring_edges_since_reset > 0) ? 0 : ring_edges_since_reset - 1;
      end
      if (!reset_n || ring_edges_since_reset < 4) begin
        ring_now_lenient = 1'b1;
        ring_last_lenient = 1'b1;
      end

      // in a pause bit 47 of the returning frame is out for one cycle, then ring_out stays low
      if (ring_pausing) begin
        ring_pause_index++;
        if (ring_pause_index == 1) begin
          ring_return[47] = ring_out;
        end else if (reset_n && ring_edges_since_reset >= 4 && ring_out !== 1'b0) begin
          report_error($sformatf("ring_out is %b in cycle %0d of a ring_sync pause", ring_out, ring_pause_index));
        end
      end else if (ring_position == 0 && ring_after_pause) begin
        if (reset_n && ring_edges_since_reset >= 4 && ring_out !== 1'b0) report_error("ring_out not low at the ring_sync that ends a pause");
        ring_after_pause = 1'b0;
      end else begin
        ring_return[47 - ring_position] = ring_out;
      end
      if (!ring_pausing && ring_position == 6 && ring_last_request) begin
        ring_ack_time[ring_acks_seen % RING_QUEUE] = $realtime;
        ring_acks_seen++;
      end
      if (!ring_pausing && ring_position == 47) begin
        if (ring_now_request) begin
          if (ring_delivered == quiet_release_ticket) quiet_check = 1'b0;
          ring_delivered++;
        end
        ring_finish_slot();
        ring_frame_last = ring_frame_now;
        ring_last_request = ring_now_request;
        ring_last_lenient = ring_now_lenient;
        ring_last_live_edges = ring_now_live_edges;
      end
      #(RING_DRIVE_NS);

      // a pause of 18 to 33 cycles after one frame in four, with noise on ring_in
      if (ring_pausing && ring_pause_index < ring_pause_length) begin
        ring_in = 1'(next_random(ring_random));
        continue;
      end
      if (!ring_pausing && ring_position == 47 && ring_pauses && next_random(ring_random) % 4 == 0) begin
        ring_pausing = 1'b1;
        ring_pause_index = 0;
        ring_pause_length = 18 + int'(next_random(ring_random) % 16);
        ring_pause_count++;
        ring_sync = 1'b0;
        ring_in = 1'(next_random(ring_random));
        continue;
      end
      if (ring_pausing) begin
        ring_pausing = 1'b0;
        ring_after_pause = 1'b1;
      end
      ring_position = ring_position == 47 ? 0 : ring_position + 1;
      if (ring_position == 0) begin
        ring_now_lenient = 1'b0;
        ring_now_live_edges = 0;
        if (ring_launched < ring_posted) begin
          ring_frame_now = ring_queue[ring_launched % RING_QUEUE];
          ring_now_request = 1'b1;
          ring_launched++;
        end else begin
          ring_frame_now = idle_frame();
          ring_now_request = 1'b0;
        end
      end
      ring_sync = ring_position == 0;
      ring_in = ring_frame_now[47 - ring_position];
      if (ring_position == 0 && ring_now_request) ->ring_request_launched;
    end
  end

  // requests go out in consecutive slots; each comes back in the slot after its own
  task automatic ring_post(input logic [47:0] frame, output int ticket);
    while (ring_posted - ring_replied >= RING_QUEUE) @(posedge ring_clk);
    ticket = ring_posted;
    ring_queue[ring_posted % RING_QUEUE] = frame;
    ring_posted++;
  endtask

  task automatic ring_collect(input int ticket, output logic [47:0] reply, output bit lenient, output bit in_reset);
    while (ring_replied <= ticket) @(posedge ring_clk);
    reply = ring_reply[ticket % RING_QUEUE];
    lenient = ring_reply_lenient[ticket % RING_QUEUE];
    in_reset = ring_reply_in_reset[ticket % RING_QUEUE];
  endtask

  // returns the time at which the acknowledge bit of a request left ring_out, one ring_clk period before the head-end sampled it
  task automatic ring_wait_acknowledge(input int ticket, output real launch_time);
    while (ring_acks_seen <= ticket) @(posedge ring_clk);
    launch_time = ring_ack_time[ticket % RING_QUEUE] - RING_PERIOD_NS;
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  function automatic logic [47:0] request_frame(input bit write, input logic [7:0] address, input logic [31:0] data);
    return {4'd0, 1'b1, write, 1'b0, 1'b0, address, data};
  endfunction

  // a served request comes back with hop 15, acknowledge 1 and, for a read, the value; one that reset_n touched may be lost
  task automatic judge_reply(input logic [47:0] sent, input logic [47:0] reply, input bit lenient, input bit in_reset,
                             output bit acknowledged);
    acknowledged = reply[41] === 1'b1;
    if (in_reset) begin
      if (reply !== 48'h0) report_error($sformatf("ring request %012h sent during reset_n came back as %012h", sent, reply));
      acknowledged = 1'b0;
    end else if (lenient && !acknowledged) begin
      acknowledged = 1'b0;
    end else if (reply[43:42] !== sent[43:42] || reply[40:32] !== sent[40:32]) begin
      report_error($sformatf("ring request %012h came back as %012h", sent, reply));
    end else if (!acknowledged) begin
      report_error($sformatf("ring request %012h not acknowledged: came back as %012h", sent, reply));
    end else if (sent[42] && reply[31:0] !== sent[31:0]) begin
      report_error($sformatf("ring write %012h came back with other data: %012h", sent, reply));
    end

    // a wrong hop count is reported once, so that the run goes on to show other faults
    if (!in_reset && reply[41] === 1'b1 && reply[47:44] !== 4'hF) begin
      if (hop_errors == 0) report_error($sformatf("served request %012h came back with hop count %0d, not 15: %012h", sent, reply[47:44], reply));
      hop_errors++;
    end
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit acknowledged);
    logic [47:0] sent;
    logic [47:0] reply;
    bit lenient;
    bit in_reset;
    int ticket;
    sent = request_frame(write, address, write ? data : next_random(ring_random));
    ring_post(sent, ticket);
    ring_collect(ticket, reply, lenient, in_reset);
    judge_reply(sent, reply, lenient, in_reset, acknowledged);
    read_data = reply[31:0];
  endtask

  // a request lost to a reset edge is sent again
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    for (int attempt = 0; attempt < 3; attempt++) begin
      register_access(1'b0, address, 32'h0, data, acknowledged);
      if (acknowledged) return;
    end
    report_error($sformatf("register %02h: read never acknowledged", address));
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    for (int attempt = 0; attempt < 3; attempt++) begin
      register_access(1'b1, address, data, ignored, acknowledged);
      if (acknowledged) return;
    end
    report_error($sformatf("register %02h: write never acknowledged", address));
  endtask

  // up to four requests in consecutive slots, collected in order
  task automatic register_burst(input int count, input bit write, input logic [7:0] addresses [RING_QUEUE],
                                input logic [31:0] data [RING_QUEUE], output logic [31:0] values [RING_QUEUE]);
    logic [47:0] sent [RING_QUEUE];
    int tickets [RING_QUEUE];
    logic [47:0] reply;
    bit lenient;
    bit in_reset;
    bit acknowledged;
    for (int i = 0; i < count; i++) begin
      sent[i] = request_frame(write, addresses[i], write ? data[i] : next_random(ring_random));
      ring_post(sent[i], tickets[i]);
    end
    for (int i = 0; i < count; i++) begin
      ring_collect(tickets[i], reply, lenient, in_reset);
      judge_reply(sent[i], reply, lenient, in_reset, acknowledged);
      if (!acknowledged) report_error($sformatf("register %02h: request lost", addresses[i]));
      values[i] = reply[31:0];
    end
  endtask

  // unlisted bits read 0
  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) report_error($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  // interrupt follows STATUS and INT_ENABLE within 4 io_clk cycles
  task automatic check_interrupt_matches();
    logic [7:0] addresses [RING_QUEUE];
    logic [31:0] values [RING_QUEUE];
    logic [31:0] status;
    logic [31:0] enable;
    bit expected;
    addresses[0] = ADDRESS_STATUS;
    addresses[1] = ADDRESS_INT_ENABLE;
    register_burst(2, 1'b0, addresses, values, values);
    status = values[0];
    enable = values[1];
    expected = |(status[4:1] & enable[4:1]);
    if (interrupt !== expected) begin
      report_error($sformatf("interrupt is %b with STATUS %08h and INT_ENABLE %08h", interrupt, status, enable));
    end
  endtask

  // a write whose effect on interrupt is checked 4 io_clk cycles after its acknowledge left ring_out
  task automatic write_and_check_interrupt(input logic [7:0] address, input logic [31:0] data, input bit expected);
    logic [47:0] sent;
    logic [47:0] reply;
    bit lenient;
    bit in_reset;
    bit acknowledged;
    int ticket;
    real launch_time;
    sent = request_frame(1'b1, address, data);
    ring_post(sent, ticket);
    ring_wait_acknowledge(ticket, launch_time);
    wait_until(launch_time + (INTERRUPT_CYCLES + 1) * IO_PERIOD_NS);
    if (interrupt !== expected) report_error($sformatf("interrupt is %b, 4 io_clk cycles after writing %08h to %02h", interrupt, data, address));
    ring_collect(ticket, reply, lenient, in_reset);
    judge_reply(sent, reply, lenient, in_reset, acknowledged);
  endtask

  // chip reset at the pad, then the ID through the ring
  task automatic power_on_reset();
    reset_n = 1'b0;
    repeat (2) @(posedge io_clk);
    quiet_pad = 1'b1;
    quiet_check = 1'b1;
    #1213.7;
    quiet_check = 1'b0;
    quiet_pad = 1'b0;
    reset_n = 1'b1;
    check_register(ADDRESS_ID, CHIP_ID);
  endtask

  task automatic check_reset_values();
    check_register(ADDRESS_ID, CHIP_ID);
    check_register(ADDRESS_CONTROL, CONTROL_RESET_VALUE);
    check_register(ADDRESS_THRESHOLD, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0);
    check_register(ADDRESS_INT_ENABLE, 32'h0);
    check_register(ADDRESS_PICTURES, 32'h0);
    check_register(ADDRESS_SLICES, 32'h0);
    check_register(ADDRESS_SKIPPED, 32'h0);
  endtask

  // the case's register writes, four to a burst; the ring run reads them back
  task automatic program_registers(input logic [31:0] extra_enable);
    logic [7:0] addresses [RING_QUEUE];
    logic [31:0] data [RING_QUEUE];
    logic [31:0] values [RING_QUEUE];
    int count;
    count = 0;
    for (int i = 0; i <= register_length; i++) begin
      if (i < register_length) begin
        addresses[count] = register_memory[i][39:32];
        data[count] = register_memory[i][31:0];
        count++;
      end else if (!case_writes_int_enable && extra_enable != 0) begin
        addresses[count] = ADDRESS_INT_ENABLE;
        data[count] = extra_enable;
        count++;
      end
      if (count == RING_QUEUE || (i == register_length && count > 0)) begin
        register_burst(count, 1'b1, addresses, data, values);
        count = 0;
      end
    end
    if (test_name == "ring") begin
      for (int i = 0; i < register_length; i++) begin
        case (register_memory[i][39:32])
          ADDRESS_CONTROL: check_register(ADDRESS_CONTROL, register_memory[i][31:0] & CONTROL_BITS);
          ADDRESS_THRESHOLD: check_register(ADDRESS_THRESHOLD, register_memory[i][31:0] & THRESHOLD_BITS);
          ADDRESS_INT_ENABLE: check_register(ADDRESS_INT_ENABLE, register_memory[i][31:0] & INT_ENABLE_BITS);
          default: ;
        endcase
      end
    end
  endtask

  // wait for the whole expected output, then make sure nothing follows
  task automatic wait_traffic_done();
    while (input_sent < input_total || output_received < output_total) @(posedge io_clk);
    repeat (300) @(posedge io_clk);
    if (output_received != output_total) begin
      report_error($sformatf("%0d output bytes, expected %0d", output_received, output_total));
    end
  endtask

  // the chip has finished with everything it holds when the output stops moving
  task automatic wait_output_still();
    int received;
    do begin
      received = output_received;
      #30000.0;
    end while (output_received != received);
  endtask

  // watchdog: every run must keep moving and end in its time
  real run_limit_ns = 2.0e6;

  initial begin
    int progress_before;
    int progress_now;
    real still_ns;
    still_ns = 0.0;
    progress_before = -1;
    forever begin
      #10000.0;
      progress_now = input_sent + output_received + ring_replied + quiet_cycles;
      if (progress_now == progress_before) still_ns += 10000.0;
      else still_ns = 0.0;
      progress_before = progress_now;
      if (still_ns >= STALL_LIMIT_NS || $realtime >= run_limit_ns) begin
        $display("BENCH FAIL %s: watchdog at %0t ps, input %0d of %0d, output %0d of %0d, ring replies %0d of %0d",
                 test_name, $time, input_sent, input_total, output_received, output_total, ring_replied, ring_posted);
        $finish;
      end
    end
  end

  // end-of-run registers
  task automatic check_end_registers(input int pictures_low, input int pictures_high, input bit exact_status);
    logic [7:0] addresses [RING_QUEUE];
    logic [31:0] values [RING_QUEUE];
    logic [31:0] status;
    logic [31:0] pictures;
    logic [31:0] slices;
    logic [31:0] skipped;
    addresses[0] = ADDRESS_STATUS;
    addresses[1] = ADDRESS_PICTURES;
    addresses[2] = ADDRESS_SLICES;
    addresses[3] = ADDRESS_SKIPPED;
    register_burst(4, 1'b0, addresses, values, values);
    status = values[0];
    pictures = values[1];
    slices = values[2];
    skipped = values[3];
    $display("registers: STATUS %08h PICTURES %0d SLICES %0d SKIPPED %0d", status, pictures, slices, skipped);
    if (status[31:5] !== 27'h0) report_error($sformatf("STATUS %08h has bits outside [4:0]", status));
    if (status[INIT_LOADED] !== case_init_loaded) report_error($sformatf("STATUS.INIT_LOADED is %b", status[INIT_LOADED]));
    if (exact_status) begin
      if (status[INIT_SHORT] !== case_init_short) report_error($sformatf("STATUS.INIT_SHORT is %b", status[INIT_SHORT]));
      if (status[REF_MISMATCH] !== case_ref_mismatch) report_error($sformatf("STATUS.REF_MISMATCH is %b", status[REF_MISMATCH]));
      if (status[SLICE_ERROR] !== expect_slice_error) report_error($sformatf("STATUS.SLICE_ERROR is %b", status[SLICE_ERROR]));
    end
    if (int'(pictures) < pictures_low || int'(pictures) > pictures_high) begin
      report_error($sformatf("PICTURES is %0d, expected %0d to %0d", pictures, pictures_low, pictures_high));
    end
    if (pictures_low == pictures_high && !case_cut) begin
      if ((slices == 0) != (bins_expected == 0)) report_error($sformatf("SLICES is %0d with %0d bins in the case", slices, bins_expected));
      if (slices > case_slice_units) report_error($sformatf("SLICES is %0d, above the %0d slice NAL units", slices, case_slice_units));
    end
    if (case_threshold == 0 && skipped != 0) report_error($sformatf("SKIPPED is %0d with SKIP_THRESHOLD 0", skipped));
    if (exact_registers) begin
      for (int i = 0; i < 4; i++) begin
        if (values[i] !== status_memory[i]) begin
          report_error($sformatf("register %02h reads %08h at the end, the case expects %08h", addresses[i], values[i], status_memory[i]));
        end
      end
    end
    check_interrupt_matches();
  endtask

  // throughput over the core clock, from a start cycle to the last byte out
  function automatic real rate_from(input longint start_cycle);
    if (start_cycle < 0 || last_output_cycle <= start_cycle) return 0.0;
    return real'(bins_expected) / real'(last_output_cycle - start_cycle);
  endfunction

  // the workload window opens with the first picture byte after the load; alternate opens at its first P slice
  task automatic report_rate();
    real rate;
    if (test_name == "workload") begin
      if (first_picture_cycle < 0) report_error("no picture packet after the initialization load to start the rate window");
      rate = rate_from(first_picture_cycle);
      $display("FIGURE cycles %0d", last_output_cycle - first_picture_cycle);
      $display("FIGURE bins_per_cycle %0.4f", rate);
    end else begin
      if (first_p_slice < 0 || first_slice_cycle < 0) report_error("no P slice found to start the rate window");
      rate = rate_from(first_slice_cycle);
      $display("FIGURE cycles %0d", last_output_cycle - first_input_cycle);
      $display("FIGURE %s_bins_per_cycle %0.4f", test_name, rate);
    end
    if (check_rate && starve_percent > 0) $display("rate not checked: the input is starved");
    else if (check_rate && rate < 0.85) report_error($sformatf("%0.4f bins per cycle in the rate window, below the 0.85 target", rate));
  endtask

  // the load is set-up: the input stops after it until INIT_LOADED reads 1
  task automatic finish_load_first();
    logic [31:0] status;
    if (first_picture_after_load < 0) begin
      report_error("the case has no picture packet after a complete initialization load");
      return;
    end
    input_limit = first_picture_after_load;
    while (input_sent < input_limit) @(posedge io_clk);
    for (int attempt = 0; attempt < 100; attempt++) begin
      register_read(ADDRESS_STATUS, status);
      if (status[INIT_LOADED]) break;
    end
    if (!status[INIT_LOADED]) report_error("STATUS.INIT_LOADED still clear 100 reads after the load packet");
    input_limit = input_total;
  endtask

  // CONTROL writes and STATUS checks at given input byte counts. The chip may take either value
  // for a header that is still queued, so each waits until the chip has finished with what it
  // holds. A STATUS check reads the register and writes the value back, which clears its bits.
  task automatic mid_traffic_writes();
    int index;
    logic [31:0] status;
    for (int i = 0; i < mid_length; i++) begin
      index = int'(mid_memory[i][55:40]);
      input_limit = index;
      while (input_sent < input_limit) @(posedge io_clk);
      wait_output_still();
      if (mid_memory[i][39:32] == ADDRESS_STATUS) begin
        register_read(ADDRESS_STATUS, status);
        $display("STATUS %08h read after input byte %0d, output byte %0d", status, index, output_received);
        if (status !== mid_memory[i][31:0]) begin
          report_error($sformatf("STATUS reads %08h after input byte %0d, the case expects %08h", status, index, mid_memory[i][31:0]));
        end
        register_write(ADDRESS_STATUS, status);
      end else begin
        register_write(mid_memory[i][39:32], mid_memory[i][31:0]);
        $display("CONTROL %08h written after input byte %0d, output byte %0d", mid_memory[i][31:0], index, output_received);
      end
    end
    input_limit = input_total;
  endtask

  // Every output picture keeps the bin limit of ITU-T H.264 section 7.4.2.10, with the bytes of
  // its VCL NAL units counted here and its bins found by the model's decode of the expected output.
  task automatic check_bin_limit();
    int number;
    longint bin_count;
    longint allowance;
    longint limit;
    longint worst;
    worst = -1;
    for (int i = 0; i < picture_lines; i++) begin
      number = int'(picture_memory[i][63:48]);
      bin_count = longint'(picture_memory[i][47:24]);
      allowance = longint'(picture_memory[i][23:0]);
      if (number > output_packet || number >= OUTPUT_PACKETS) begin
        report_error($sformatf("output picture %0d of the bin check never left", number));
        continue;
      end
      limit = (32 * longint'(vcl_bytes[number]) + 3 * allowance) / 3;
      if (bin_count > limit) begin
        report_error($sformatf("output picture %0d: %0d bins in %0d bytes of VCL NAL units, above the limit of %0d (H.264 7.4.2.10)",
                               number, bin_count, vcl_bytes[number], limit));
      end
      if (worst < 0 || limit - bin_count < worst) worst = limit - bin_count;
    end
    $display("bin limit checked on %0d output pictures, smallest margin %0d bins", picture_lines, worst);
  endtask

  // one case from reset to its last byte
  task automatic run_case();
    logic [31:0] enable;
    logic [31:0] status;
    power_on_reset();
    enable = 32'h0;
    enable[SLICE_ERROR] = 1'b1;
    enable[INIT_SHORT] = 1'b1;
    program_registers(enable);
    interrupt_forbidden = !case_writes_int_enable && !expect_slice_error && !case_init_short;
    expect_output(1'b0);
    start_input(0, 1'b1);
    if (test_name == "workload") finish_load_first();
    mid_traffic_writes();
    wait_traffic_done();
    interrupt_forbidden = 1'b0;
    check_bin_limit();
    if (measure_rate) report_rate();
    check_end_registers(case_pictures, case_pictures, 1'b1);
    if (expect_slice_error) begin
      if (interrupt_rises == 0 && (case_writes_int_enable ? case_int_enable[SLICE_ERROR] : 1'b1)) report_error("no interrupt for the damaged slices");
      enable = case_writes_int_enable ? case_int_enable : enable;
      status = status_memory[0];

      // each set bit cleared alone, SLICE_ERROR first, with interrupt following what is left
      for (int bit_index = SLICE_ERROR; bit_index <= PARSE_ERROR; bit_index++) begin
        if (!status[bit_index]) continue;
        status[bit_index] = 1'b0;
        write_and_check_interrupt(ADDRESS_STATUS, 32'h1 << bit_index, |(status[4:1] & enable[4:1]));
        check_register(ADDRESS_STATUS, status);
      end
    end
  endtask

  // traffic until the first transrated slice is leaving
  task automatic start_traffic_for_reset();
    expect_output(1'b0);
    start_input(0, 1'b1);
    while (output_received < reset_output_point && input_sent < input_total) @(posedge io_clk);
    if (input_sent >= input_total) report_error("the input ended before the reset: the case is too short for this run");
    $display("reset at input byte %0d of %0d, output byte %0d of %0d", input_sent, input_total, output_received, output_total);
  endtask

  // bytes without in_start are taken and dropped, then an end of stream starts the output again.
  // With a picture, the slices of the first P picture follow without their parameter sets, and
  // pass through unchanged because CORE_RESET has cleared the sets.
  int prefix_pictures = 0;

  task automatic offer_after_reset(input bit with_picture);
    int length;
    int header;
    input_prefix[0] = 12'h000;
    input_prefix[1] = 12'h001;
    input_prefix[2] = 12'h0C5;
    length = 3;
    output_prefix_length = 0;
    prefix_pictures = 0;
    if (with_picture && first_p_slice > 0) begin
      header = first_p_slice;
      while (header > 0 && !input_memory[header][8]) header--;
      input_prefix[length++] = input_memory[header];
      output_prefix[output_prefix_length++] = input_memory[header];
      for (int i = first_p_slice; i < input_length && !input_memory[i][8] && length < PREFIX_DEPTH - 1; i++) begin
        input_prefix[length++] = input_memory[i];
        output_prefix[output_prefix_length++] = input_memory[i];
      end
      if (length >= PREFIX_DEPTH - 1) report_error("the P picture does not fit the input prefix");
      prefix_pictures = 1;
    end else if (with_picture) begin
      report_error("no P slice in the case for the picture after the release");
    end
    input_prefix[length++] = END_OF_STREAM;
    output_prefix[output_prefix_length++] = END_OF_STREAM;
    start_input(length, 1'b0);
  endtask

  // reset_n alone in mid-traffic; a ring request and an input byte wait at the first edge after it
  task automatic run_reset_pad();
    logic [47:0] sent;
    logic [47:0] reply;
    bit lenient;
    bit in_reset;
    bit acknowledged;
    int ticket;
    real release_time;
    power_on_reset();
    program_registers(32'h0);
    start_traffic_for_reset();

    @(posedge io_clk);
    #7.9;
    withdraw_allowed = 1'b1;
    reset_n = 1'b0;
    #1.0;
    check_pad_reset_outputs();
    offer_after_reset(1'b0);
    expect_output(1'b1);
    @(posedge io_clk);
    quiet_pad = 1'b1;
    quiet_check = 1'b1;

    sent = request_frame(1'b0, ADDRESS_ID, 32'h5A5A_0F0F);
    ring_post(sent, ticket);
    ring_collect(ticket, reply, lenient, in_reset);
    if (!in_reset) report_error("the ring request meant for reset_n low was not sent inside it");
    judge_reply(sent, reply, lenient, in_reset, acknowledged);

    // the node may miss this frame while its reset synchronizer releases
    sent = request_frame(1'b0, ADDRESS_ID, 32'hA5A5_F0F0);
    ring_post(sent, ticket);
    @(ring_request_launched);
    #10.0;
    quiet_check = 1'b0;
    quiet_pad = 1'b0;
    reset_n = 1'b1;
    release_time = $realtime;
    ring_collect(ticket, reply, lenient, in_reset);
    judge_reply(sent, reply, 1'b1, 1'b0, acknowledged);
    if (acknowledged && reply[31:0] !== CHIP_ID) report_error($sformatf("first ID read after reset_n returned %08h", reply[31:0]));
    $display("first ring request after reset_n: %s", acknowledged ? "served" : "lost");
    if (first_ready_time < 0.0 || first_ready_time > release_time + (PORT_RESET_CYCLES + 1) * IO_PERIOD_NS) begin
      report_error("in_ready did not rise within 16 io_clk cycles of the release of reset_n");
    end
    withdraw_allowed = 1'b0;

    check_register(ADDRESS_ID, CHIP_ID);
    check_register(ADDRESS_CONTROL, CONTROL_RESET_VALUE);
    check_register(ADDRESS_THRESHOLD, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0);
    check_register(ADDRESS_INT_ENABLE, 32'h0);
    check_register(ADDRESS_PICTURES, 32'h0);
    program_registers(32'h0);
    while (input_sent < input_prefix_length) @(posedge io_clk);
    interrupt_forbidden = !case_writes_int_enable;
    continue_input(1'b0);
    wait_traffic_done();
    interrupt_forbidden = 1'b0;
    check_end_registers(case_pictures, case_pictures, 1'b1);
  endtask

  // CORE_RESET or STREAM_RESET alone in mid-traffic, released by one write with a read in the next slot
  task automatic run_soft_reset(input int bit_index);
    logic [31:0] control;
    logic [31:0] value;
    logic [47:0] frame;
    logic [47:0] follow_frame;
    logic [47:0] reply;
    bit lenient;
    bit in_reset;
    bit acknowledged;
    int ticket;
    int follow_ticket;
    int pictures_before;
    real release_time;
    logic [31:0] slices_during;
    logic [31:0] slices_after;
    power_on_reset();
    program_registers(32'h0);
    interrupt_forbidden = !case_writes_int_enable;
    start_traffic_for_reset();

    // entry: ports quiet within 16 io_clk cycles of the acknowledge
    register_read(ADDRESS_CONTROL, control);
    frame = request_frame(1'b1, ADDRESS_CONTROL, control | (32'h1 << bit_index));
    withdraw_allowed = 1'b1;
    ring_post(frame, ticket);
    ring_wait_acknowledge(ticket, release_time);
    wait_until(release_time + (PORT_RESET_CYCLES + 0.5) * IO_PERIOD_NS);
    pictures_before = pictures_accepted;
    offer_after_reset(bit_index == CORE_RESET);
    expect_output(1'b1);
    quiet_check = 1'b1;
    ring_collect(ticket, reply, lenient, in_reset);
    judge_reply(frame, reply, lenient, in_reset, acknowledged);

    // the ring works while the port is held
    check_register(ADDRESS_CONTROL, control | (32'h1 << bit_index));
    check_register(ADDRESS_ID, CHIP_ID);
    check_register(ADDRESS_THRESHOLD, case_threshold);
    register_read(ADDRESS_PICTURES, value);
    $display("PICTURES %0d during the reset", value);
    register_read(ADDRESS_SLICES, slices_during);
    if (quiet_cycles < 100) report_error("reset held too briefly");

    // release, and a read in the very next slot; the ports stay quiet until the node has the whole frame
    frame = request_frame(1'b1, ADDRESS_CONTROL, control);
    follow_frame = request_frame(1'b0, ADDRESS_CONTROL, 32'h0F0F_5A5A);
    ring_post(frame, ticket);
    quiet_release_ticket = ticket;
    ring_post(follow_frame, follow_ticket);
    ring_wait_acknowledge(ticket, release_time);
    ring_collect(ticket, reply, lenient, in_reset);
    judge_reply(frame, reply, lenient, in_reset, acknowledged);
    ring_collect(follow_ticket, reply, lenient, in_reset);
    judge_reply(follow_frame, reply, lenient, in_reset, acknowledged);
    if (reply[31:0] !== control) report_error($sformatf("CONTROL reads %08h in the slot after the release", reply[31:0]));
    if (first_ready_time < 0.0 || first_ready_time > release_time + (PORT_RESET_CYCLES + 1) * IO_PERIOD_NS) begin
      report_error("in_ready did not rise within 16 io_clk cycles of the acknowledge of the release");
    end
    withdraw_allowed = 1'b0;

    // the initialization table and INIT_LOADED outlast the soft resets, so the load is not sent again
    while (input_sent < input_prefix_length) @(posedge io_clk);
    continue_input(1'b1);
    wait_traffic_done();
    interrupt_forbidden = 1'b0;
    check_end_registers(case_pictures + prefix_pictures, case_pictures + prefix_pictures + pictures_before, bit_index == CORE_RESET);

    // without a new load, the slices after the release are still transrated
    register_read(ADDRESS_SLICES, slices_after);
    if (case_control[1] && bins_expected > 0 && slices_after == slices_during) begin
      report_error($sformatf("no slice transrated after the release (SLICES %0d)", slices_after));
    end

    // packets cut inside a slice header, whose fields end in the third byte after the NAL header
    // byte in this case, and inside a PPS
    if (bit_index == STREAM_RESET) begin
      cut_by_stream_reset(1'b0, 2, control);
      cut_by_stream_reset(1'b1, 1, control);
    end

    // in test mode the soft reset bit holds nothing, so an end of stream still goes through
    test_mode = 1'b1;
    register_write(ADDRESS_CONTROL, control | (32'h1 << bit_index));
    repeat (PORT_RESET_CYCLES + 1) @(posedge io_clk);
    if (in_ready !== 1'b1) report_error("in_ready low after a soft reset bit was set in test mode");
    input_prefix[0] = END_OF_STREAM;
    output_prefix[0] = END_OF_STREAM;
    output_prefix_length = 1;
    start_input(1, 1'b0);
    expect_output(1'b1);
    output_total = 1;
    repeat (300) @(posedge io_clk);
    if (input_sent != 1 || output_received != 1) begin
      report_error($sformatf("in test mode with CONTROL bit %0d set, %0d of 1 end-of-stream bytes went in and %0d came back",
                             bit_index, input_sent, output_received));
    end
    register_write(ADDRESS_CONTROL, control);
    test_mode = 1'b0;
    check_register(ADDRESS_CONTROL, control);

    // and after test mode the chip goes on as before
    start_input(1, 1'b0);
    expect_output(1'b1);
    output_total = 1;
    wait_traffic_done();

    // a load cut by the reset: CORE_RESET abandons it, and with STREAM_RESET it ends short at the next header
    if (input_memory[0] !== 12'h140) report_error("the case does not begin with a load packet");
    for (int i = 0; i < 600; i++) input_prefix[i] = input_memory[i];
    start_input(600, 1'b0);
    expect_output(1'b1);
    output_total = 0;
    while (input_sent < 600) @(posedge io_clk);
    register_write(ADDRESS_CONTROL, control | (32'h1 << bit_index));
    repeat (PORT_RESET_CYCLES + 1) @(posedge io_clk);
    register_write(ADDRESS_CONTROL, control);
    input_prefix[0] = END_OF_STREAM;
    output_prefix[0] = END_OF_STREAM;
    output_prefix_length = 1;
    start_input(1, 1'b0);
    expect_output(1'b1);
    output_total = 1;
    wait_traffic_done();
    register_read(ADDRESS_STATUS, value);
    if (value[INIT_LOADED] !== 1'b0 || value[INIT_SHORT] !== (bit_index == STREAM_RESET)) begin
      report_error($sformatf("STATUS %08h after a load cut by CONTROL bit %0d", value, bit_index));
    end

    // a short load sets INIT_SHORT, whose interrupt stays up through the soft reset
    register_write(ADDRESS_STATUS, 32'h0000_001E);
    input_prefix[0] = 12'h140;
    for (int i = 1; i <= 10; i++) input_prefix[i] = 12'(i);
    input_prefix[11] = END_OF_STREAM;
    start_input(12, 1'b0);
    expect_output(1'b1);
    output_total = 1;
    wait_traffic_done();
    write_and_check_interrupt(ADDRESS_INT_ENABLE, 32'h1 << INIT_SHORT, 1'b1);
    register_write(ADDRESS_CONTROL, control | (32'h1 << bit_index));
    repeat (PORT_RESET_CYCLES + 1) @(posedge io_clk);
    if (interrupt !== 1'b1 || in_ready !== 1'b0) report_error($sformatf("interrupt %b and in_ready %b in the soft reset", interrupt, in_ready));
    check_register(ADDRESS_STATUS, 32'h1 << INIT_SHORT);
    write_and_check_interrupt(ADDRESS_CONTROL, control, 1'b1);
    write_and_check_interrupt(ADDRESS_STATUS, 32'h1 << INIT_SHORT, 1'b0);
  endtask

  // Index of the NAL header byte of the first NAL unit of the given type in the packet from
  // header, or of a unit of another type than SPS and PPS when kind is 0; -1 when none.
  function automatic int nal_in_packet(input int header, input int kind);
    int zeros;
    zeros = 0;
    for (int i = header + 1; i + 1 < input_length && !input_memory[i][8]; i++) begin
      if (zeros >= 2 && input_memory[i][7:0] == 8'h01 && !input_memory[i + 1][8]) begin
        if (kind == 0 ? !(input_memory[i + 1][4:0] inside {5'd7, 5'd8}) : input_memory[i + 1][4:0] == 5'(kind)) return i + 1;
      end
      zeros = input_memory[i][7:0] == 8'h00 ? zeros + 1 : 0;
    end
    return -1;
  endfunction

  // A packet cut by STREAM_RESET inside a slice header (after the SPS and PPS of the case) or
  // inside a PPS ends at the next header byte, so the cut NAL unit ends inside its header and
  // sets PARSE_ERROR. In the first form the next picture carries the sets and the first P
  // picture of the case, whose slices leave as in the case. In the second the cut PPS leaves its
  // id empty, so the same slices pass through unchanged.
  task automatic cut_by_stream_reset(input bit in_pps, input int cut_bytes, input logic [31:0] control);
    int sets_first;
    int sets_end;
    int cut_header;
    int p_header;
    int p_end;
    int length;
    logic [31:0] status;
    sets_first = first_picture_after_load + 1;
    sets_end = nal_in_packet(first_picture_after_load, 0) - 3;
    cut_header = in_pps ? nal_in_packet(first_picture_after_load, 8) : first_p_slice + 3;
    p_header = first_p_slice;
    while (p_header > 0 && !input_memory[p_header][8]) p_header--;
    p_end = p_header + 1;
    while (p_end < input_length && !input_memory[p_end][8]) p_end++;
    if (first_picture_after_load < 0 || sets_end < sets_first || cut_header < 0 || p_output_start < 0 || p_output_end < 0) begin
      report_error("the case has no parameter sets and P picture for the cut packets");
      return;
    end

    // the error bits cleared, so that PARSE_ERROR shows this cut alone
    register_read(ADDRESS_STATUS, status);
    register_write(ADDRESS_STATUS, status);

    // the cut packet, held after its last byte
    length = 0;
    input_prefix[length++] = 12'h100;
    if (!in_pps) begin
      for (int i = sets_first; i < sets_end; i++) input_prefix[length++] = input_memory[i];
    end
    input_prefix[length++] = 12'h000;
    input_prefix[length++] = 12'h000;
    input_prefix[length++] = 12'h001;
    for (int i = cut_header; i <= cut_header + cut_bytes; i++) input_prefix[length++] = input_memory[i];
    for (int i = 0; i < length; i++) output_prefix[i] = input_prefix[i];
    output_prefix_length = length;
    start_input(length, 1'b0);
    expect_output(1'b1);
    output_total = length;
    while (input_sent < length) @(posedge io_clk);
    repeat (300) @(posedge io_clk);

    withdraw_allowed = 1'b1;
    register_write(ADDRESS_CONTROL, control | (32'h1 << STREAM_RESET));
    repeat (20) @(posedge io_clk);
    register_write(ADDRESS_CONTROL, control);

    // the next picture and an end of stream
    length = 0;
    output_prefix_length = 0;
    input_prefix[length++] = 12'h100;
    output_prefix[output_prefix_length++] = 12'h100;
    if (!in_pps) begin
      for (int i = sets_first; i < sets_end; i++) begin
        input_prefix[length++] = input_memory[i];
        output_prefix[output_prefix_length++] = input_memory[i];
      end
    end
    for (int i = p_header + 1; i < p_end; i++) input_prefix[length++] = input_memory[i];
    if (in_pps) begin
      for (int i = p_header + 1; i < p_end; i++) output_prefix[output_prefix_length++] = input_memory[i];
    end else begin
      for (int i = p_output_start + 1; i < p_output_end; i++) output_prefix[output_prefix_length++] = output_memory[i];
    end
    input_prefix[length++] = END_OF_STREAM;
    output_prefix[output_prefix_length++] = END_OF_STREAM;
    start_input(length, 1'b0);
    expect_output(1'b1);
    output_total = output_prefix_length;
    wait_traffic_done();
    withdraw_allowed = 1'b0;

    register_read(ADDRESS_STATUS, status);
    $display("%s cut %0d bytes after its NAL header byte by STREAM_RESET: STATUS %08h after the end of stream",
             in_pps ? "PPS" : "slice header", cut_bytes, status);
    if (!status[PARSE_ERROR]) report_error($sformatf("PARSE_ERROR clear after a %s cut by STREAM_RESET", in_pps ? "PPS" : "slice header"));
  endtask

  // register access against traffic
  int ring_repeats = 1;

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] pictures_earlier;
    logic [47:0] sent;
    logic [47:0] reply;
    logic [47:0] follow;
    bit lenient;
    bit in_reset;
    bit acknowledged;
    int ticket;
    int follow_ticket;
    power_on_reset();
    ring_pauses = 1'b1;
    check_reset_values();
    program_registers(32'h0);
    expect_output(1'b0);
    start_input(0, 1'b1);

    // writes, read back in the next slot, while bytes flow
    pictures_earlier = 0;
    for (int i = 0; i < 3; i++) begin
      sent = request_frame(1'b1, ADDRESS_THRESHOLD, 32'hFFFF_0000 | (32'h1357 << i));
      follow = request_frame(1'b0, ADDRESS_THRESHOLD, 32'h0);
      ring_post(sent, ticket);
      ring_post(follow, follow_ticket);
      ring_collect(ticket, reply, lenient, in_reset);
      judge_reply(sent, reply, lenient, in_reset, acknowledged);
      ring_collect(follow_ticket, reply, lenient, in_reset);
      judge_reply(follow, reply, lenient, in_reset, acknowledged);
      if (reply[31:0] !== ((32'h1357 << i) & THRESHOLD_BITS)) report_error($sformatf("SKIP_THRESHOLD reads %08h in the slot after its write", reply[31:0]));
      register_write(ADDRESS_CONTROL, case_control ^ 32'hFFFF_FCFE);
      check_register(ADDRESS_CONTROL, (case_control ^ 32'h2) & CONTROL_BITS & ~(32'h3 << CORE_RESET));
      register_write(ADDRESS_CONTROL, case_control);
      check_register(ADDRESS_CONTROL, case_control);
      check_register(ADDRESS_ID, CHIP_ID);
      register_read(ADDRESS_PICTURES, value);
      if (value < pictures_earlier) report_error($sformatf("PICTURES went back from %0d to %0d", pictures_earlier, value));
      pictures_earlier = value;
    end
    register_write(ADDRESS_THRESHOLD, case_threshold);
    check_register(ADDRESS_THRESHOLD, case_threshold);

    // address bits [1:0] are ignored
    check_register(8'h03, CHIP_ID);
    register_write(8'h0A, 32'h0000_2468);
    check_register(ADDRESS_THRESHOLD, 32'h0000_2468);
    register_write(ADDRESS_THRESHOLD, case_threshold);

    // read-only registers and unused addresses
    register_write(ADDRESS_ID, 32'h0);
    register_write(ADDRESS_PICTURES, 32'hFFFF_0000);
    register_write(ADDRESS_SLICES, 32'hFFFF_0000);
    register_write(ADDRESS_SKIPPED, 32'hFFFF_0000);
    check_register(ADDRESS_ID, CHIP_ID);
    check_register(ADDRESS_SLICES, 32'h0);
    check_register(ADDRESS_SKIPPED, 32'h0);
    register_write(8'h20, 32'hFFFF_FFFF);
    register_write(8'h80, 32'hFFFF_FFFF);
    register_write(8'hFC, 32'hFFFF_FFFF);
    check_register(8'h20, 32'h0);
    check_register(8'h24, 32'h0);
    check_register(8'hFC, 32'h0);
    check_register(ADDRESS_CONTROL, case_control);
    check_register(ADDRESS_THRESHOLD, case_threshold);
    check_register(ADDRESS_INT_ENABLE, 32'h0);

    // frames for other nodes: valid ones lose one hop, the rest pass as they came
    sent = {4'd1, 1'b1, 1'b1, 1'b0, 1'b0, ADDRESS_THRESHOLD, 32'h0000_5555};
    ring_post(sent, ticket);
    ring_collect(ticket, reply, lenient, in_reset);
    if (reply !== {4'd0, sent[43:0]}) report_error($sformatf("frame for hop 1 %012h came back as %012h", sent, reply));
    sent = {4'd9, 1'b1, 1'b0, 1'b1, 1'b1, ADDRESS_ID, 32'h1234_5678};
    ring_post(sent, ticket);
    ring_collect(ticket, reply, lenient, in_reset);
    if (reply !== {4'd8, sent[43:0]}) report_error($sformatf("frame for hop 9 %012h came back as %012h", sent, reply));
    sent = {4'd0, 1'b0, 1'b1, 1'b0, 1'b0, ADDRESS_CONTROL, 32'h0000_0300};
    ring_post(sent, ticket);
    ring_collect(ticket, reply, lenient, in_reset);
    if (reply !== sent) report_error($sformatf("frame with valid low %012h came back as %012h", sent, reply));
    sent = {4'd0, 1'b1, 1'b0, 1'b0, 1'b1, ADDRESS_ID, 32'h0000_0000};
    ring_post(sent, ticket);
    ring_collect(ticket, reply, lenient, in_reset);
    if (reply !== {4'hF, 4'b1011, ADDRESS_ID, CHIP_ID}) report_error($sformatf("read with the reserved bit set %012h came back as %012h", sent, reply));
    check_register(ADDRESS_THRESHOLD, case_threshold);
    check_register(ADDRESS_CONTROL, case_control);

    // interrupt against INIT_SHORT, once the first short load has been seen
    while (output_received < output_length / ring_repeats) @(posedge io_clk);
    write_and_check_interrupt(ADDRESS_INT_ENABLE, 32'h1 << INIT_SHORT, 1'b1);
    write_and_check_interrupt(ADDRESS_INT_ENABLE, 32'h0000_0001, 1'b0);
    write_and_check_interrupt(ADDRESS_INT_ENABLE, 32'hFFFF_FFFF, 1'b1);
    check_register(ADDRESS_INT_ENABLE, INT_ENABLE_BITS);

    wait_traffic_done();
    check_end_registers(case_pictures, case_pictures, 1'b1);

    // write-1-to-clear; INIT_LOADED is read-only
    write_and_check_interrupt(ADDRESS_STATUS, 32'h0000_0017, 1'b1);
    check_register(ADDRESS_STATUS, 32'h0000_0009);
    write_and_check_interrupt(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0);
    check_register(ADDRESS_STATUS, 32'h0000_0001);
    check_register(ADDRESS_PICTURES, case_pictures);
    $display("%0d ring_sync pauses", ring_pause_count);
    if (ring_pause_count < 10) report_error($sformatf("only %0d ring_sync pauses in the run", ring_pause_count));
    check_core_clock_stop();
  endtask

  // With core_clk stopped the register file cannot answer. A read is served when the clock
  // returns after the node has the whole frame but before the acknowledge bit leaves, and one
  // still waiting when that bit leaves comes back unserved, with its data unchanged.
  task automatic check_core_clock_stop();
    logic [47:0] sent;
    logic [47:0] reply;
    bit lenient;
    bit in_reset;
    int ticket;
    ring_pauses = 1'b0;
    while (ring_pausing) @(posedge ring_clk);
    core_clock_held = 1'b1;
    #(4.0 * core_period_ns);

    sent = request_frame(1'b0, ADDRESS_ID, 32'h0BAD_F00D);
    ring_post(sent, ticket);
    @(ring_request_launched);
    repeat (48) @(posedge ring_clk);
    #20.0;
    core_clock_held = 1'b0;
    ring_collect(ticket, reply, lenient, in_reset);
    if (reply !== {4'hF, 4'b1010, ADDRESS_ID, CHIP_ID}) begin
      report_error($sformatf("read answered after its frame was in came back as %012h", reply));
    end

    core_clock_held = 1'b1;
    #(4.0 * core_period_ns);
    sent = request_frame(1'b0, ADDRESS_STATUS, 32'h1357_9BDF);
    ring_post(sent, ticket);
    ring_collect(ticket, reply, lenient, in_reset);
    core_clock_held = 1'b0;
    if (reply !== {4'hF, 4'b1000, ADDRESS_STATUS, 32'h1357_9BDF}) begin
      report_error($sformatf("read with core_clk stopped came back as %012h", reply));
    end
    check_register(ADDRESS_ID, CHIP_ID);
    check_register(ADDRESS_INT_ENABLE, INT_ENABLE_BITS);
  endtask

  // run selection
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": begin
        case_name = "workload";
        measure_rate = 1'b1;
        check_rate = 1'b1;
      end
      "alternate": begin
        case_name = "alternate";
        measure_rate = 1'b1;
        check_rate = 1'b1;
      end
      "mixed": begin
        case_name = "mixed";
      end
      "drop": begin
        case_name = "drop";
        input_gaps = 1'b1;
      end
      "damaged": begin
        case_name = "damaged";
        expect_slice_error = 1'b1;
      end
      "qp_rule": begin
        case_name = "qp_rule";
        input_gaps = 1'b1;
        output_gaps = 1'b1;
      end
      "pcm": begin
        case_name = "pcm";
        output_gaps = 1'b1;
        gap_percent = 60;
      end
      "passthrough": begin
        case_name = "passthrough";
      end
      "reset_pad", "reset_core", "reset_stream": begin
        case_name = "qp_rule";
        input_gaps = 1'b1;
        output_gaps = 1'b1;
      end
      "ring": begin
        case_name = "handmade_nonslice";
        input_gaps = 1'b1;
        output_gaps = 1'b1;
        gap_percent = 70;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) begin
      input_random = input_random ^ seed;
      output_random = output_random ^ (seed * 7);
    end

    // the low byte of the starvation seed stays 8'h67, so the generator never starts at zero
    void'($value$plusargs("starve=%d", starve_percent));
    if (starve_percent < 0 || starve_percent > 99) begin
      $display("BENCH FAIL %s: +starve=%0d is outside 0 to 99", test_name, starve_percent);
      $finish;
    end
    starve_random = starve_random ^ (seed << 8);
    $display("test %s, case %s, core_clk %0.3f ns, input starved %0d%%", test_name, case_name, core_period_ns, starve_percent);

    // the reset runs cut the case and send part of it twice, and the ring run repeats its case and
    // adds a load, so their end registers are bounded from the traffic instead of read from the case
    exact_registers = !(test_name inside {"reset_pad", "reset_core", "reset_stream", "ring"});
    load_case(case_name);
    if (test_name == "ring") begin
      ring_repeats = 12;
      extend_case(ring_repeats);
    end
    scan_case();
    if (test_name == "reset_pad" || test_name == "reset_core" || test_name == "reset_stream") begin
      cut_case_for_reset();
      scan_case();
    end
    run_limit_ns = 2.0e6 + 3.0 * real'(input_length + output_length) * IO_PERIOD_NS + 4.0 * real'(bins_expected) * core_period_ns
                   + 0.2e6 * real'(mid_length) + 3.0 * real'(case_p_slice_bytes) * IO_PERIOD_NS * real'(starve_percent) / real'(100 - starve_percent);

    case (test_name)
      "reset_pad": run_reset_pad();
      "reset_core": run_soft_reset(CORE_RESET);
      "reset_stream": run_soft_reset(STREAM_RESET);
      "ring": run_ring();
      default: run_case();
    endcase
    finish_run();
  end

endmodule
