// Cell-state register file of one carrier.
module ram_cell_state (
  input  logic        test_mode,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic write_clk;
  logic read_clk;

  // Both clocks run only in cycles that write or read, because the macro draws its clock
  // energy on every edge.
  clock_gate u_write_gate (
    .clk(wclk),
    .enable(wen_in),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  clock_gate u_read_gate (
    .clk(rclk),
    .enable(ren_in),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk(write_clk),
    .wen_in(wen_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in),
    .rclk(read_clk),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .rdata_out(rdata_out)
  );

endmodule
