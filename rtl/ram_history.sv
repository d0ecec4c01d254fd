// History memory bank: one 256 x 64 single-port macro.
module ram_history (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clk;

  // The macro draws its clock energy on every edge, so it is clocked only in cycles that
  // access it.
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_mode(test_mode),
    .gated_clk(bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk(bank_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
