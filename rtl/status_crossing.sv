// Status and counter snapshots from the core clock to the APB clock.
module status_crossing (
  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [31:0] corr_count,
  input  logic [15:0] skip_count,
  input  logic [15:0] cand_count,
  input  logic [15:0] cand_drop,
  input  logic [15:0] job_late,
  input  logic [15:0] confirm_count,
  input  logic [15:0] rpt_drop,
  input  logic [3:0]  armed,
  input  logic [3:0]  window_in,
  input  logic [3:0]  need_open,
  input  logic        core_configured,
  input  logic [63:0] cell_snapshot,
  input  logic        cell_snapshot_valid,

  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  output logic [31:0] snap_corr_count,
  output logic [15:0] snap_skip_count,
  output logic [15:0] snap_cand_count,
  output logic [15:0] snap_cand_drop,
  output logic [15:0] snap_job_late,
  output logic [15:0] snap_confirm_count,
  output logic [15:0] snap_rpt_drop,
  output logic [3:0]  snap_armed,
  output logic [3:0]  snap_window_in,
  output logic [3:0]  snap_need_open,
  output logic        snap_core_configured,
  output logic [63:0] snap_cell_word,
  output logic        snap_cell_valid,
  output logic        snapshot_new,    // snap_* changed in the previous edge
  output logic [15:0] snapshot_count
);

  // HELD BUS
  // Loaded only after the previous snapshot was acknowledged and never reset.
  logic [31:0] status_bus_corr_count;
  logic [15:0] status_bus_skip_count;
  logic [15:0] status_bus_cand_count;
  logic [15:0] status_bus_cand_drop;
  logic [15:0] status_bus_job_late;
  logic [15:0] status_bus_confirm_count;
  logic [15:0] status_bus_rpt_drop;
  logic [3:0]  status_bus_armed;
  logic [3:0]  status_bus_window_in;
  logic [3:0]  status_bus_need_open;
  logic        status_bus_core_configured;
  logic [63:0] status_bus_cell_word;
  logic        status_bus_cell_valid;

  logic status_req;
  logic status_ack_synced;
  logic status_req_synced;
  logic status_ack;
  logic send;
  logic capture;

  // The acknowledge synchronizer is not reset, so the core never reloads the bus while the APB side may
  // still capture the request edge that the core reset caused.
  sync_bit u_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_ack),
    .q(status_ack_synced)
  );

  // QUIET TIME AFTER A CORE RESET
  // The reset forces status_req low while an earlier request edge may still sit in either synchronizer, and the
  // loop would then carry three toggles for good. The core sends nothing until those edges have left it: four
  // pclk edges on the APB side and three clk edges back, about 34 ns, which 48 clk cycles after the reset cover
  // even at the reset's minimum length.
  localparam int QUIET_CYCLES = 48;

  logic [5:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      quiet_count <= '0;
    else if (quiet_count != 6'(QUIET_CYCLES))
      quiet_count <= quiet_count + 6'd1;
  end

  assign send = core_rst_n && quiet_count == 6'(QUIET_CYCLES) && (status_req == status_ack_synced);

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      status_req <= 1'b0;
    else if (send)
      status_req <= !status_req;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      status_bus_corr_count <= corr_count;
      status_bus_skip_count <= skip_count;
      status_bus_cand_count <= cand_count;
      status_bus_cand_drop <= cand_drop;
      status_bus_job_late <= job_late;
      status_bus_confirm_count <= confirm_count;
      status_bus_rpt_drop <= rpt_drop;
      status_bus_armed <= armed;
      status_bus_window_in <= window_in;
      status_bus_need_open <= need_open;
      status_bus_core_configured <= core_configured;
      status_bus_cell_word <= cell_snapshot;
      status_bus_cell_valid <= cell_snapshot_valid;
    end
  end

  // APB CAPTURE
  sync_bit u_req_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(status_req),
    .q(status_req_synced)
  );

  always_ff @(posedge pclk) begin
    status_ack <= status_req_synced;
  end

  assign capture = apb_rst_n && (status_req_synced != status_ack);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      snap_corr_count <= '0;
      snap_skip_count <= '0;
      snap_cand_count <= '0;
      snap_cand_drop <= '0;
      snap_job_late <= '0;
      snap_confirm_count <= '0;
      snap_rpt_drop <= '0;
      snap_armed <= '0;
      snap_window_in <= '0;
      snap_need_open <= '0;
      snap_core_configured <= 1'b0;
      snap_cell_word <= '0;
      snap_cell_valid <= 1'b0;
    end
    else if (capture) begin
      snap_corr_count <= status_bus_corr_count;
      snap_skip_count <= status_bus_skip_count;
      snap_cand_count <= status_bus_cand_count;
      snap_cand_drop <= status_bus_cand_drop;
      snap_job_late <= status_bus_job_late;
      snap_confirm_count <= status_bus_confirm_count;
      snap_rpt_drop <= status_bus_rpt_drop;
      snap_armed <= status_bus_armed;
      snap_window_in <= status_bus_window_in;
      snap_need_open <= status_bus_need_open;
      snap_core_configured <= status_bus_core_configured;
      snap_cell_word <= status_bus_cell_word;
      snap_cell_valid <= status_bus_cell_valid;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      snapshot_new <= 1'b0;
      snapshot_count <= '0;
    end
    else begin
      snapshot_new <= capture;
      if (capture)
        snapshot_count <= snapshot_count + 16'd1;
    end
  end

endmodule
