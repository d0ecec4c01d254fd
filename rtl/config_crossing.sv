// Configuration transfer from the APB clock to the core clock.
module config_crossing (
  // APB side
  input  logic             pclk,
  input  logic             apb_rst_n,
  input  logic             send,
  input  logic [3:0]       enable_in,
  input  logic [11:0]      thr_pss_in,
  input  logic [7:0]       thr_sss_in,
  input  logic [7:0]       thr_crs_in,
  input  logic [10:0]      jitter_in,
  input  logic [7:0]       cell_select_in,
  input  logic [3:0][23:0] open_in,
  input  logic [3:0][23:0] period_in,
  input  logic [3:0][23:0] duration_in,
  input  logic [3:0]       open_seq_in,
  input  logic             defaults_in,
  output logic             in_flight,

  // core side
  input  logic             clk,
  input  logic             core_rst_n,
  output logic [3:0]       carrier_enable,
  output logic [11:0]      thr_pss,
  output logic [7:0]       thr_sss,
  output logic [7:0]       thr_crs,
  output logic [10:0]      jitter_tol,
  output logic [7:0]       cell_select,
  output logic [3:0][23:0] period,
  output logic [3:0][23:0] duration,
  output logic             config_capture,
  output logic [3:0]       open_load,
  output logic [3:0]       open_clear,
  output logic [3:0][23:0] open_value,
  output logic             core_configured
);

  // HELD BUS
  // Loaded only while no transfer is in flight and never reset, so the core always captures a settled bus.
  logic [3:0]       cfg_bus_enable;
  logic [11:0]      cfg_bus_thr_pss;
  logic [7:0]       cfg_bus_thr_sss;
  logic [7:0]       cfg_bus_thr_crs;
  logic [10:0]      cfg_bus_jitter;
  logic [7:0]       cfg_bus_cell_select;
  logic [3:0][23:0] cfg_bus_open;
  logic [3:0][23:0] cfg_bus_period;
  logic [3:0][23:0] cfg_bus_duration;
  logic [3:0]       cfg_bus_open_seq;
  logic             cfg_bus_defaults;

  logic cfg_req;        // toggles once per transfer
  logic cfg_ack_synced;
  logic cfg_req_synced;
  logic cfg_ack;

  always_ff @(posedge pclk) begin
    if (send) begin
      cfg_bus_enable <= enable_in;
      cfg_bus_thr_pss <= thr_pss_in;
      cfg_bus_thr_sss <= thr_sss_in;
      cfg_bus_thr_crs <= thr_crs_in;
      cfg_bus_jitter <= jitter_in;
      cfg_bus_cell_select <= cell_select_in;
      cfg_bus_open <= open_in;
      cfg_bus_period <= period_in;
      cfg_bus_duration <= duration_in;
      cfg_bus_open_seq <= open_seq_in;
      cfg_bus_defaults <= defaults_in;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      cfg_req <= 1'b0;
    else if (send)
      cfg_req <= !cfg_req;
  end

  // The acknowledge synchronizer is not reset, so it shows the core's real state right after presetn.
  sync_bit u_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(cfg_ack),
    .q(cfg_ack_synced)
  );

  assign in_flight = (cfg_req != cfg_ack_synced);

  // CORE CAPTURE
  logic       capture;
  logic       core_seq_valid;
  logic [3:0] core_open_seq;

  sync_bit u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(cfg_req),
    .q(cfg_req_synced)
  );

  // HOLD-OFF AFTER A CORE RESET
  // Both resets may start from any state, and until the APB side's own reset has taken effect, up to three pclk
  // edges after presetn falls, cfg_req and the bus may carry a power-up value or an unreset send. The core
  // therefore captures nothing for 48 clk cycles after its reset ends (43 ns), which covers that time and the
  // request's synchronizer even when both resets fall together at their minimum lengths.
  localparam int HOLD_CYCLES = 48;

  logic [5:0] hold_count;
  logic       capture_allowed;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      hold_count <= '0;
    else if (hold_count != 6'(HOLD_CYCLES))
      hold_count <= hold_count + 6'd1;
  end

  assign capture_allowed = core_rst_n && hold_count == 6'(HOLD_CYCLES);

  // The acknowledge follows the request even in core reset and in the hold-off, so a reset never fakes an
  // acknowledge edge for the APB side and a request that arrives then is dropped; the reload then follows
  // from core_configured = 0.
  always_ff @(posedge clk) begin
    cfg_ack <= cfg_req_synced;
  end

  assign capture = capture_allowed && (cfg_req_synced != cfg_ack);
  assign config_capture = capture;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      carrier_enable <= '0;
      thr_pss <= 12'd120;
      thr_sss <= 8'd77;
      thr_crs <= 8'd77;
      jitter_tol <= 11'd3;
      cell_select <= '0;
      open_value <= '0;
      period <= {4{24'd1228800}};
      duration <= {4{24'd184320}};
    end
    else if (capture) begin
      carrier_enable <= cfg_bus_enable;
      thr_pss <= cfg_bus_thr_pss;
      thr_sss <= cfg_bus_thr_sss;
      thr_crs <= cfg_bus_thr_crs;
      jitter_tol <= cfg_bus_jitter;
      cell_select <= cfg_bus_cell_select;
      open_value <= cfg_bus_open;
      period <= cfg_bus_period;
      duration <= cfg_bus_duration;
    end
  end

  // OPENING LOADS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_configured <= 1'b0;
      core_seq_valid <= 1'b0;
      core_open_seq <= '0;
      open_load <= '0;
      open_clear <= '0;
    end
    else if (capture) begin
      core_configured <= 1'b1;
      core_seq_valid <= 1'b1;
      core_open_seq <= cfg_bus_open_seq;
      open_load <= (core_seq_valid && !cfg_bus_defaults) ? (cfg_bus_open_seq ^ core_open_seq) : 4'b0000;
      open_clear <= {4{cfg_bus_defaults}};
    end
    else begin
      open_load <= '0;
      open_clear <= '0;
    end
  end

endmodule
