// Reset synchronizer whose assertion and release both take two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  sync_bit u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n_in),
    .q(rst_n_synced)
  );

  // Scan shift drives the internal reset straight from the port.
  assign rst_n_out = test_mode ? rst_n_in : rst_n_synced;

endmodule
