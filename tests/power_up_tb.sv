`timescale 1ps/10fs

module power_up_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 3;          // two synchronizer stages and the register behind them
  localparam int STATUS_READS = 30;
  localparam int AFTER_CYCLES = 10;       // pclk cycles watched after the last STATUS read
  localparam logic [11:0] STATUS = 12'h030;
  localparam logic [13:0] STATUS_DEFAULTS = 14'h1F00;   // configured, every carrier disabled and needing an opening
  localparam logic [23:0] PERIOD_RESET = 24'd1228800;
  localparam logic [23:0] DURATION_RESET = 24'd184320;

  // a configuration that no send after presetn carries
  localparam logic [23:0] STALE_OPEN [4] = '{24'd1000, 24'd2000, 24'd16776000, 24'd0};
  localparam logic [23:0] STALE_PERIOD = 24'd30720;
  localparam logic [23:0] STALE_DURATION = 24'd15360;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [15:0] scan_out;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  string       start_state = "unknown";
  int          errors = 0;
  bit          done = 1'b0;

  // rx_time sits inside the stale openings' windows, so a stale opening that got loaded would
  // open a window at once.
  drsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx0_valid(1'b0),
    .rx0_data('0),
    .rx1_valid(1'b0),
    .rx1_data('0),
    .rx2_valid(1'b0),
    .rx2_data('0),
    .rx3_valid(1'b0),
    .rx3_data('0),
    .rx_time(24'd2500),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #452.11 clk = ~clk;
  always #5000 pclk = ~pclk;

  function automatic void report(input string message);
    errors++;
    if (errors <= 20)
      $error("power_up: %s", message);
  endfunction

  // START STATES
  // Each is forced for 1 ps at time 0, before the first clock edge, and then left to the design.
  // held_request: an acknowledged transfer left the request at 1 and a configuration on the
  // held bus, so the APB reset that clears the request makes an edge toward the core.
  task automatic held_request();
    force dut.u_apb_regs.u_config_crossing.cfg_req = 1'b1;
    force dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_first = 1'b1;
    force dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_second = 1'b1;
    force dut.u_apb_regs.u_config_crossing.u_req_sync.sync_first = 1'b1;
    force dut.u_apb_regs.u_config_crossing.u_req_sync.sync_second = 1'b1;
    force dut.u_apb_regs.u_config_crossing.cfg_ack = 1'b1;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_enable = 4'hF;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_thr_pss = 12'd48;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_thr_sss = 8'd150;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_thr_crs = 8'd150;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_jitter = 11'd7;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_cell_select = 8'h41;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_open = {STALE_OPEN[3], STALE_OPEN[2], STALE_OPEN[1], STALE_OPEN[0]};
    force dut.u_apb_regs.u_config_crossing.cfg_bus_period = {4{STALE_PERIOD}};
    force dut.u_apb_regs.u_config_crossing.cfg_bus_duration = {4{STALE_DURATION}};
    force dut.u_apb_regs.u_config_crossing.cfg_bus_open_seq = 4'hF;
    force dut.u_apb_regs.u_config_crossing.cfg_bus_defaults = 1'b0;
    #1;
    release dut.u_apb_regs.u_config_crossing.cfg_req;
    release dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_first;
    release dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_second;
    release dut.u_apb_regs.u_config_crossing.u_req_sync.sync_first;
    release dut.u_apb_regs.u_config_crossing.u_req_sync.sync_second;
    release dut.u_apb_regs.u_config_crossing.cfg_ack;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_enable;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_thr_pss;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_thr_sss;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_thr_crs;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_jitter;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_cell_select;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_open;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_period;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_duration;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_open_seq;
    release dut.u_apb_regs.u_config_crossing.cfg_bus_defaults;
  endtask

  // early_send: the APB reset synchronizer starts released and the registers hold an unsent
  // configuration, so the APB side sends at its first two pclk edges, before its reset takes
  // effect. The acknowledge synchronizer is set so that neither send waits.
  task automatic early_send();
    force dut.u_apb_reset.u_sync.sync_first = 1'b1;
    force dut.u_apb_reset.u_sync.sync_second = 1'b1;
    force dut.u_apb_regs.reg_enable = 4'hF;
    force dut.u_apb_regs.reg_thr_pss = 12'd48;
    force dut.u_apb_regs.reg_thr_sss = 8'd150;
    force dut.u_apb_regs.reg_thr_crs = 8'd150;
    force dut.u_apb_regs.reg_jitter = 11'd7;
    force dut.u_apb_regs.reg_cell_select = 8'h41;
    force dut.u_apb_regs.reg_open = {STALE_OPEN[3], STALE_OPEN[2], STALE_OPEN[1], STALE_OPEN[0]};
    force dut.u_apb_regs.reg_period = {4{STALE_PERIOD}};
    force dut.u_apb_regs.reg_duration = {4{STALE_DURATION}};
    force dut.u_apb_regs.open_seq = 4'h0;
    force dut.u_apb_regs.open_written = 4'hF;
    force dut.u_apb_regs.config_dirty = 1'b1;
    force dut.u_apb_regs.defaults_pending = 1'b0;
    force dut.u_apb_regs.u_status_crossing.snap_core_configured = 1'b0;
    force dut.u_apb_regs.u_config_crossing.cfg_req = 1'b0;
    force dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_first = 1'b1;
    force dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_second = 1'b0;
    #1;
    release dut.u_apb_reset.u_sync.sync_first;
    release dut.u_apb_reset.u_sync.sync_second;
    release dut.u_apb_regs.reg_enable;
    release dut.u_apb_regs.reg_thr_pss;
    release dut.u_apb_regs.reg_thr_sss;
    release dut.u_apb_regs.reg_thr_crs;
    release dut.u_apb_regs.reg_jitter;
    release dut.u_apb_regs.reg_cell_select;
    release dut.u_apb_regs.reg_open;
    release dut.u_apb_regs.reg_period;
    release dut.u_apb_regs.reg_duration;
    release dut.u_apb_regs.open_seq;
    release dut.u_apb_regs.open_written;
    release dut.u_apb_regs.config_dirty;
    release dut.u_apb_regs.defaults_pending;
    release dut.u_apb_regs.u_status_crossing.snap_core_configured;
    release dut.u_apb_regs.u_config_crossing.cfg_req;
    release dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_first;
    release dut.u_apb_regs.u_config_crossing.u_ack_sync.sync_second;
  endtask

  // RESETS
  // Both fall together at time 0. rst_n is low for exactly eight rising clk edges and presetn
  // for four rising pclk edges. The random start state is the simulator's, drawn from the seed.
  initial begin
    $timeformat(-12, 0, "", 0);
    void'($value$plusargs("start=%s", start_state));
    rst_n = 1'b0;
    presetn = 1'b0;
    case (start_state)
      "unknown", "random": ;
      "held_request": held_request();
      "early_send": early_send();
      default: $fatal(1, "power_up: unknown start state %s", start_state);
    endcase
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // APB SIDE
  // The APB reset takes effect at the first pclk edge that sees the internal reset low. The
  // first send after that edge is the first that the core may capture.
  bit  apb_reset_seen = 1'b0;
  bit  sent = 1'b0;
  time send_time;

  always @(posedge pclk) begin
    if (dut.apb_rst_n === 1'b0)
      apb_reset_seen <= 1'b1;
    if (apb_reset_seen && !sent && dut.apb_rst_n === 1'b1 && dut.u_apb_regs.config_send === 1'b1) begin
      sent <= 1'b1;
      send_time = $time;
    end
  end

  // CORE SIDE
  // From the first clk edge that sees the core's internal reset low, every edge must show the
  // crossing's outputs at their reset values, which are also the defaults that follow presetn,
  // and the window timer with every carrier unarmed and no window, counted or open. Before the
  // first send after the APB reset the core must capture nothing. Each check counts its
  // failing edges and keeps the first and last.
  typedef enum int {ENABLE, SETTINGS, OPEN_LOAD, CAPTURE, CONFIGURED, ARMED, WINDOW, WIN_NUM, CHECKS} check_t;
  localparam string CHECK_TEXT [CHECKS] = '{
    "carrier_enable is not 0",
    "thresholds, jitter, cell select, period, duration or opening value differ from the defaults",
    "open_load is not 0",
    "the core captured a configuration before the first send after the APB reset",
    "core_configured is 1 before the first send after the APB reset",
    "a carrier is armed",
    "a window is open or valid (window_in, cur_valid)",
    "win_num is not 0"
  };
  bit          core_reset_seen = 1'b0;
  int          fail_edges [CHECKS];
  time         fail_first [CHECKS];
  time         fail_last [CHECKS];
  string       fail_value [CHECKS];
  int          edges_checked = 0;

  function automatic void core_check(input check_t check, input bit failed, input string value);
    if (!failed)
      return;
    if (fail_edges[check] == 0) begin
      fail_first[check] = $time;
      fail_value[check] = value;
    end
    fail_edges[check]++;
    fail_last[check] = $time;
  endfunction

  always @(negedge clk) begin
    if (core_reset_seen && !done) begin
      edges_checked++;
      core_check(ENABLE, dut.carrier_enable !== 4'h0, $sformatf("%b", dut.carrier_enable));
      core_check(SETTINGS, dut.thr_pss !== 12'd120 || dut.thr_sss !== 8'd77 || dut.thr_crs !== 8'd77 ||
                 dut.jitter_tol !== 11'd3 || dut.cell_select !== 8'd0 || dut.period !== {4{PERIOD_RESET}} ||
                 dut.duration !== {4{DURATION_RESET}} || dut.open_value !== '0,
                 $sformatf("thr_pss %0d, thr_sss %0d, thr_crs %0d, jitter %0d", dut.thr_pss, dut.thr_sss, dut.thr_crs,
                           dut.jitter_tol));
      core_check(OPEN_LOAD, dut.open_load !== 4'h0, $sformatf("%b", dut.open_load));
      core_check(CAPTURE, !sent && dut.config_capture !== 1'b0, $sformatf("%b", dut.config_capture));
      core_check(CONFIGURED, !sent && dut.u_apb_regs.core_configured !== 1'b0,
                 $sformatf("%b", dut.u_apb_regs.core_configured));
      core_check(ARMED, dut.armed !== 4'h0, $sformatf("%b", dut.armed));
      core_check(WINDOW, dut.window_in !== 4'h0 || dut.u_dmtc_timer.cur_valid !== 4'h0,
                 $sformatf("window_in %b, cur_valid %b", dut.window_in, dut.u_dmtc_timer.cur_valid));
      core_check(WIN_NUM, dut.win_num !== '0, $sformatf("%h", dut.win_num));
    end
    if (dut.core_rst_n === 1'b0)
      core_reset_seen = 1'b1;
  end

  // STATUS
  // No access until STATUS reads the core configured and nothing pending, and that read must
  // show every carrier unarmed, needing an opening and without a window. apb_pready is 1 from
  // the third pclk edge after presetn rises, so a read has no wait state, and its data is taken
  // in the access phase.
  task automatic read_status(output logic [31:0] value);
    apb_psel = 1'b1;
    apb_paddr = STATUS;
    @(negedge pclk);
    value = apb_prdata;
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int          count;
    repeat (APB_RESET_CYCLES + SYNC_EDGES) @(negedge pclk);
    for (count = 1; count <= STATUS_READS; count++) begin
      read_status(value);
      if (value[13:12] === 2'b01)
        break;
    end
    if (count > STATUS_READS)
      report($sformatf("%s: STATUS reads %h after %0d reads, never configured with nothing pending", start_state,
                       value[13:0], STATUS_READS));
    else if (value[13:0] !== STATUS_DEFAULTS)
      report($sformatf("%s: STATUS reads %h after the resets, expected %h", start_state, value[13:0],
                       STATUS_DEFAULTS));
    repeat (AFTER_CYCLES) @(negedge pclk);
    done = 1'b1;

    // RESULT
    if (!core_reset_seen)
      report($sformatf("%s: the core's reset never took effect", start_state));
    if (!sent)
      report($sformatf("%s: no send after the APB reset", start_state));
    for (int check = 0; check < CHECKS; check++)
      if (fail_edges[check] != 0)
        report($sformatf("%s: %s from %0t to %0t ps (clk edges %0d, first %s)", start_state, CHECK_TEXT[check],
                         fail_first[check], fail_last[check], fail_edges[check], fail_value[check]));
    if (errors != 0)
      $fatal(1, "power_up: %s: %0d failures", start_state, errors);
    $display("power_up: %s: PASS, %0d clk edges from the core's reset checked, first send after the APB reset at %0t ps",
             start_state, edges_checked, send_time);
    $finish;
  end

endmodule
