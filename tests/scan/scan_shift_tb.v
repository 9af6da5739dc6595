// Scan shift of the coot_trx netlist: one pattern through each of the four chains
`timescale 1ns/10ps

module scan_shift_tb;

  parameter LENGTH_0 = 1;
  parameter LENGTH_1 = 1;
  parameter LENGTH_2 = 1;
  parameter LENGTH_3 = 1;
  parameter PATTERN_BITS = 256;
  parameter PERIOD_NS = 40.0;

  localparam MAX_LENGTH = (LENGTH_0 > LENGTH_1 ? LENGTH_0 : LENGTH_1) > (LENGTH_2 > LENGTH_3 ? LENGTH_2 : LENGTH_3)
                        ? (LENGTH_0 > LENGTH_1 ? LENGTH_0 : LENGTH_1) : (LENGTH_2 > LENGTH_3 ? LENGTH_2 : LENGTH_3);
  localparam CYCLES = MAX_LENGTH + PATTERN_BITS;
  localparam SEARCH = 64;

  reg clock = 1'b1;
  reg [3:0] scan_in = 4'b0;
  wire [3:0] scan_out;
  wire [7:0] out_data;
  wire out_valid, out_start, in_ready, interrupt, ring_out;

  coot_trx dut (
    .core_clk (clock),
    .io_clk (clock),
    .ring_clk (clock),
    .reset_n (1'b1),
    .scan_en (1'b1),
    .test_mode (1'b1),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .in_data (8'd0),
    .in_valid (1'b0),
    .in_start (1'b0),
    .in_ready (in_ready),
    .out_data (out_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_ready (1'b0),
    .interrupt (interrupt),
    .ring_in (1'b0),
    .ring_sync (1'b0),
    .ring_out (ring_out)
  );

  // Shift clock, all three clock pads in phase
  always #(PERIOD_NS / 2) clock = ~clock;

  // Pattern bits: a 16-bit LFSR for each chain, seeded apart so that two
  // swapped chains differ
  reg [PATTERN_BITS-1:0] pattern [0:3];
  reg [CYCLES-1:0] seen [0:3];
  reg [CYCLES-1:0] unknown [0:3];
  integer chain, bit_index, cycle;
  reg [15:0] lfsr;

  initial begin
    for (chain = 0; chain < 4; chain = chain + 1) begin
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  function integer length_of(input integer index);
    case (index)
      0: length_of = LENGTH_0;
      1: length_of = LENGTH_1;
      2: length_of = LENGTH_2;
      default: length_of = LENGTH_3;
    endcase
  endfunction

  // Stimulus at the falling edge, samples just before the rising edge.
  // Bit i enters at rising edge i, and after rising edge t the chain's last
  // flop holds bit t - length + 1.
  integer errors, mismatches, unknowns, lag, lag_errors, found_lag;
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      if (cycle > 0) begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
          seen[chain][cycle - 1] = scan_out[chain] === 1'b1;
          unknown[chain][cycle - 1] = scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1;
        end
      end
      for (chain = 0; chain < 4; chain = chain + 1)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
    end
    @(negedge clock);
    for (chain = 0; chain < 4; chain = chain + 1) begin
      seen[chain][CYCLES - 1] = scan_out[chain] === 1'b1;
      unknown[chain][CYCLES - 1] = scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1;
    end

    errors = 0;
    for (chain = 0; chain < 4; chain = chain + 1) begin
      mismatches = 0;
      unknowns = 0;
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
        cycle = length_of(chain) - 1 + bit_index;
        if (unknown[chain][cycle])
          unknowns = unknowns + 1;
        else if (seen[chain][cycle] !== pattern[chain][bit_index])
          mismatches = mismatches + 1;
      end

      // On a miss, look for the length that the chain shows instead
      found_lag = -1;
      if (mismatches + unknowns > 0) begin
        for (lag = length_of(chain) - SEARCH; lag <= length_of(chain) + SEARCH; lag = lag + 1) begin
          if (found_lag < 0 && lag >= 1 && lag - 1 + PATTERN_BITS <= CYCLES) begin
            lag_errors = 0;
            for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1)
              if (unknown[chain][lag - 1 + bit_index] || seen[chain][lag - 1 + bit_index] !== pattern[chain][bit_index])
                lag_errors = lag_errors + 1;
            if (lag_errors == 0)
              found_lag = lag;
          end
        end
      end
      $display("chain %0d length %0d mismatches %0d unknown %0d shows %0d", chain, length_of(chain), mismatches,
               unknowns, mismatches + unknowns == 0 ? length_of(chain) : found_lag);
      errors = errors + mismatches + unknowns;
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
