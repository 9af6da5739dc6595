// Four-state run of a coot_trx netlist from reset: no output or core handshake may be unknown
`timescale 1ns/10ps

module four_state_tb;

  parameter real CORE_PERIOD_NS = 8.5;
  parameter real IO_PERIOD_NS = 37.037;
  parameter real RING_PERIOD_NS = 100.0;
  parameter real RESET_NS = 1000.0;
  parameter real CHECK_FROM_NS = 200.0;
  parameter real PACKET_NS = 4000.0;
  parameter real END_NS = 20000.0;

  reg core_clk = 1'b0;
  reg io_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg reset_n = 1'b0;
  reg [7:0] in_data = 8'h00;
  reg in_valid = 1'b0;
  reg in_start = 1'b0;
  reg ring_sync = 1'b0;
  wire in_ready;
  wire [7:0] out_data;
  wire out_valid;
  wire out_start;
  wire interrupt;
  wire ring_out;
  wire [3:0] scan_out;

  coot_trx dut (
    .core_clk (core_clk),
    .io_clk   (io_clk),
    .ring_clk (ring_clk),
    .reset_n  (reset_n),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_start (in_start),
    .in_ready (in_ready),
    .out_data (out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_ready(1'b1),
    .interrupt(interrupt),
    .ring_in  (1'b0),
    .ring_sync(ring_sync),
    .ring_out (ring_out),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (4'd0),
    .scan_out (scan_out)
  );

  // Core nets named *_valid or *_ready in this netlist, listed by the driver
  `include "probes.vh"

  localparam OUTPUTS = 17;
  wire [OUTPUTS-1:0] outputs = {in_ready, out_data, out_valid, out_start, interrupt, ring_out, scan_out};

  function [8*16-1:0] output_name(input integer index);
    case (index)
      16: output_name = "in_ready";
      15, 14, 13, 12, 11, 10, 9, 8: output_name = "out_data";
      7: output_name = "out_valid";
      6: output_name = "out_start";
      5: output_name = "interrupt";
      4: output_name = "ring_out";
      default: output_name = "scan_out";
    endcase
  endfunction

  function integer output_bit(input integer index);
    output_bit = index >= 8 && index <= 15 ? index - 8 : (index <= 3 ? index : -1);
  endfunction

  // Clocks at their periods, asynchronous to each other
  initial begin
    #1.3;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #5.1;
    forever #(IO_PERIOD_NS / 2.0) io_clk = ~io_clk;
  end

  initial begin
    #11.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Ring: idle frames, ring_sync every 48 cycles
  integer ring_position = 0;
  always @(posedge ring_clk) begin
    #5.0;
    ring_position = ring_position == 47 ? 0 : ring_position + 1;
    ring_sync = ring_position == 0;
  end

  // One end-of-stream packet, which the chip echoes
  reg packet_sent = 1'b0;
  reg echo_seen = 1'b0;
  always @(posedge io_clk) begin
    if (in_valid && in_ready === 1'b1)
      packet_sent = 1'b1;
    if (out_valid === 1'b1 && out_start === 1'b1 && out_data === 8'h80)
      echo_seen = 1'b1;
    #2.0;
    in_valid = $realtime >= PACKET_NS && !packet_sent;
    in_start = in_valid;
    in_data = in_valid ? 8'h80 : 8'h00;
  end

  // Unknown or floating values, sampled once a core cycle
  integer output_unknown [0:OUTPUTS-1];
  real output_first [0:OUTPUTS-1];
  integer probe_unknown [0:PROBES-1];
  real probe_first [0:PROBES-1];
  integer index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      output_unknown[index] = 0;
      output_first[index] = -1.0;
    end
    for (index = 0; index < PROBES; index = index + 1) begin
      probe_unknown[index] = 0;
      probe_first[index] = -1.0;
    end
  end

  always @(negedge core_clk) begin
    if ($realtime >= CHECK_FROM_NS) begin
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
          if (output_unknown[index] == 0)
            output_first[index] = $realtime;
          output_unknown[index] = output_unknown[index] + 1;
        end
      for (index = 0; index < PROBES; index = index + 1)
        if (probe[index] !== 1'b0 && probe[index] !== 1'b1) begin
          if (probe_unknown[index] == 0)
            probe_first[index] = $realtime;
          probe_unknown[index] = probe_unknown[index] + 1;
        end
    end
  end

  integer failures;
  initial begin
    #(RESET_NS);
    reset_n = 1'b1;
    #(END_NS - RESET_NS);
    failures = 0;
    for (index = OUTPUTS - 1; index >= 0; index = index - 1) begin
      if (output_unknown[index] != 0) begin
        failures = failures + 1;
        if (output_bit(index) >= 0)
          $display("unknown %0s[%0d] samples %0d first %0.1f ns", output_name(index), output_bit(index),
                   output_unknown[index], output_first[index]);
        else
          $display("unknown %0s samples %0d first %0.1f ns", output_name(index), output_unknown[index],
                   output_first[index]);
      end
    end
    for (index = 0; index < PROBES; index = index + 1)
      if (probe_unknown[index] != 0) begin
        failures = failures + 1;
        $display("unknown %0s samples %0d first %0.1f ns", probe_name(index), probe_unknown[index],
                 probe_first[index]);
      end
    $display("checked %0d outputs and %0d core handshakes from %0.0f ns to %0.0f ns, reset released at %0.0f ns",
             OUTPUTS, PROBES, CHECK_FROM_NS, END_NS, RESET_NS);
    $display("packet accepted %0d, echo seen %0d", packet_sent, echo_seen);
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
