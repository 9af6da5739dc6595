// Output byte FIFO from core_clk to io_clk, byte and packet start flag.
// A push is taken into a register first and enters the FIFO from there, so the
// sequencer's logic ends at that register rather than at the storage. full
// covers the register and shows while the write side is in reset, as before.
module out_fifo (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       push,
  input  logic [7:0] push_data,
  input  logic       push_start,
  output logic       full,

  input  logic       io_clk,
  input  logic       io_rst_n,
  input  logic       pop,
  output logic       valid,
  output logic [7:0] data,
  output logic       start
);

  logic       held_valid;
  logic [8:0] held_data;
  logic       alive;
  logic       fifo_full;

  assign full = ~alive | (held_valid & fifo_full);

  // push register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alive      <= 1'b0;
      held_valid <= 1'b0;
      held_data  <= 9'd0;
    end else begin
      alive <= 1'b1;
      if (push & ~full) begin
        held_valid <= 1'b1;
        held_data  <= {push_start, push_data};
      end else if (~fifo_full) begin
        held_valid <= 1'b0;
      end
    end
  end

  async_fifo #(.WIDTH(9), .DEPTH(16)) u_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_valid (held_valid),
    .write_data  (held_data),
    .write_full  (fifo_full),
    .write_level (),
    .read_clk    (io_clk),
    .read_rst_n  (io_rst_n),
    .read_pop    (pop),
    .read_valid  (valid),
    .read_data   ({start, data})
  );

endmodule
