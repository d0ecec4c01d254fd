`timescale 1ns/1ps

module drsd_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CAPS          = 12'h004;
  localparam logic [11:0] REG_REVISION      = 12'h00C;
  localparam logic [11:0] REG_CTRL          = 12'h010;
  localparam logic [11:0] REG_PSS_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_SSS_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_CRS_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_JITTER        = 12'h020;
  localparam logic [11:0] REG_CELL_SELECT   = 12'h024;
  localparam logic [11:0] REG_STATUS        = 12'h030;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h034;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h038;
  localparam logic [11:0] REG_DMTC_OPEN     = 12'h040;
  localparam logic [11:0] REG_DMTC_PERIOD   = 12'h044;
  localparam logic [11:0] REG_DMTC_DURATION = 12'h048;
  localparam logic [11:0] REG_CORR_COUNT    = 12'h080;
  localparam logic [11:0] REG_SKIP_COUNT    = 12'h084;
  localparam logic [11:0] REG_CAND_COUNT    = 12'h088;
  localparam logic [11:0] REG_CAND_DROP     = 12'h08C;
  localparam logic [11:0] REG_JOB_LATE      = 12'h090;
  localparam logic [11:0] REG_CONFIRM_COUNT = 12'h094;
  localparam logic [11:0] REG_RPT_DROP      = 12'h098;
  localparam logic [11:0] REG_SNAPSHOT      = 12'h09C;
  localparam logic [11:0] REG_CELL_WORD_LO  = 12'h0A0;
  localparam logic [11:0] REG_CELL_WORD_HI  = 12'h0A4;
  localparam logic [11:0] REG_CELL_VALID    = 12'h0A8;

  localparam logic [31:0] ID_VALUE       = 32'h4452_5344;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0020;   // RTL revision [7:4], metal revision [3:0]
  localparam logic        CSI_PRESENT    = 1'b0;            // CAPS bit 8
  localparam logic [31:0] PERIOD_RESET   = 32'd1228800;
  localparam logic [31:0] DURATION_RESET = 32'd184320;

  // STATUS fields
  localparam logic [31:0] STATUS_ARMED      = 32'h0000_000F;
  localparam logic [31:0] STATUS_WINDOW     = 32'h0000_00F0;
  localparam logic [31:0] STATUS_NEED_OPEN  = 32'h0000_0F00;
  localparam logic [31:0] STATUS_CONFIGURED = 32'h0000_1000;
  localparam logic [31:0] STATUS_PENDING    = 32'h0000_2000;

  // SIZES AND LIMITS
  localparam int RX_DEPTH        = 65536;
  localparam int APB_DEPTH       = 1024;
  localparam int EXPECTED_DEPTH  = 4096;
  localparam int CELL_ENTRIES    = 32;
  localparam int APB_WAIT_LIMIT  = 16;       // pclk cycles
  localparam int QUIET_CYCLES    = 16384;    // clk cycles without any counter or report change
  localparam int DRAIN_LIMIT     = 4000000;  // clk cycles
  localparam int REPORT_CAPACITY = 17;       // 16 FIFO words and the output register
  localparam int MAX_ERRORS      = 40;
  localparam real MIN_CORRELATIONS_PER_US = 23.04;

  typedef struct packed {
    logic [31:0] corr;
    logic [15:0] skip;
    logic [15:0] cand;
    logic [15:0] cand_drop;
    logic [15:0] job_late;
    logic [15:0] confirm;
    logic [15:0] rpt_drop;
  } counters_t;

  typedef enum int {KEEP_TYPE, TRACKED_TYPE} transform_t;

  // CLOCKS
  real clk_period_ns;
  real pclk_period_ns;
  logic clk;
  logic pclk;
  longint unsigned clk_cycles;

  initial begin
    clk = 1'b0;
    clk_cycles = 0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.90422;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock starts at an odd offset so that its edges drift across the core clock cycle.
  initial begin
    pclk = 1'b0;
    pclk_period_ns = 10.0;
    #3.141;
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // DUT PORTS
  logic        rst_n;
  logic        rx0_valid;
  logic [63:0] rx0_data;
  logic        rx1_valid;
  logic [63:0] rx1_data;
  logic        rx2_valid;
  logic [63:0] rx2_data;
  logic        rx3_valid;
  logic [63:0] rx3_data;
  logic [23:0] rx_time;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Every input the sequences set reaches the DUT through a copy made shortly after the falling edge of its clock.
  // The simulator does not wake logic fed by a variable that a class method wrote, and a process in the module does.
  logic dut_rst_n;
  logic dut_rx0_valid;
  logic [63:0] dut_rx0_data;
  logic dut_rx1_valid;
  logic [63:0] dut_rx1_data;
  logic dut_rx2_valid;
  logic [63:0] dut_rx2_data;
  logic dut_rx3_valid;
  logic [63:0] dut_rx3_data;
  logic [23:0] dut_rx_time;
  logic dut_presetn;
  logic dut_apb_psel;
  logic dut_apb_penable;
  logic dut_apb_pwrite;
  logic [11:0] dut_apb_paddr;
  logic [31:0] dut_apb_pwdata;

  drsd dut (
    .clk         (clk),
    .rst_n       (dut_rst_n),
    .rx0_valid   (dut_rx0_valid),
    .rx0_data    (dut_rx0_data),
    .rx1_valid   (dut_rx1_valid),
    .rx1_data    (dut_rx1_data),
    .rx2_valid   (dut_rx2_valid),
    .rx2_data    (dut_rx2_data),
    .rx3_valid   (dut_rx3_valid),
    .rx3_data    (dut_rx3_data),
    .rx_time     (dut_rx_time),
    .rpt_valid   (rpt_valid),
    .rpt_data    (rpt_data),
    .rpt_ready   (rpt_ready),
    .pclk        (pclk),
    .presetn     (dut_presetn),
    .apb_psel    (dut_apb_psel),
    .apb_penable (dut_apb_penable),
    .apb_pwrite  (dut_apb_pwrite),
    .apb_paddr   (dut_apb_paddr),
    .apb_pwdata  (dut_apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // INPUT COPIES
  initial begin
    dut_rst_n = '0;
    dut_rx0_valid = '0;
    dut_rx0_data = '0;
    dut_rx1_valid = '0;
    dut_rx1_data = '0;
    dut_rx2_valid = '0;
    dut_rx2_data = '0;
    dut_rx3_valid = '0;
    dut_rx3_data = '0;
    dut_rx_time = '0;
    dut_presetn = '0;
    dut_apb_psel = '0;
    dut_apb_penable = '0;
    dut_apb_pwrite = '0;
    dut_apb_paddr = '0;
    dut_apb_pwdata = '0;
  end

  always @(negedge clk) begin
    #(clk_period_ns / 8.0);
    dut_rst_n = rst_n;
    dut_rx0_valid = rx0_valid;
    dut_rx0_data = rx0_data;
    dut_rx1_valid = rx1_valid;
    dut_rx1_data = rx1_data;
    dut_rx2_valid = rx2_valid;
    dut_rx2_data = rx2_data;
    dut_rx3_valid = rx3_valid;
    dut_rx3_data = rx3_data;
    dut_rx_time = rx_time;
  end

  always @(negedge pclk) begin
    #0.5;
    dut_presetn = presetn;
    dut_apb_psel = apb_psel;
    dut_apb_penable = apb_penable;
    dut_apb_pwrite = apb_pwrite;
    dut_apb_paddr = apb_paddr;
    dut_apb_pwdata = apb_pwdata;
  end

  // BENCH STATE
  string        test_name;
  string        cases_dir;
  int           error_count;
  int           lanes;               // from CAPS, so the netlist runs need no package
  longint       watchdog_cycles;

  logic [31:0]  params [0:11];
  logic [43:0]  apb_words [0:APB_DEPTH-1];
  logic [75:0]  timed_words [0:APB_DEPTH-1];    // sample period, address, data
  logic [259:0] rx_words [0:RX_DEPTH-1];
  logic [63:0]  expected_words [0:EXPECTED_DEPTH-1];
  logic [31:0]  expected_counts [0:2];
  logic [64:0]  expected_cells [0:4*CELL_ENTRIES-1];
  int           sample_count;
  int           sample_spacing;
  int           apb_count;
  int           expected_count;
  int           compare_mode;
  int           timed_count;
  bit           have_expected_counts;
  bit           have_expected_total;
  bit           have_expected_cells;
  bit           skips_allowed;
  logic [3:0]   open_mask;
  logic [23:0]  open_value [0:3];

  logic [31:0]  shadow [logic [11:0]];
  int           config_writes;

  int           sample_next;
  bit           rx_time_free;

  int           ready_mode;          // 0 always ready, 1 random, 2 held low
  bit           monitor_enable;
  logic [63:0]  got_words [$];
  real          got_times [$];

  int           core_low_count;
  int           core_high_count;
  int           apb_low_count;
  int           apb_high_count;
  bit           core_reset_seen;
  bit           apb_reset_seen;
  int           apb_high_before;
  bit           report_held_at_reset;

  // INPUT DEFAULTS
  initial begin
    error_count = 0;
    lanes = 0;
    watchdog_cycles = 3000000;
    rst_n = 1'b0;
    presetn = 1'b0;
    rx0_valid = 1'b0;
    rx1_valid = 1'b0;
    rx2_valid = 1'b0;
    rx3_valid = 1'b0;
    rx0_data = '0;
    rx1_data = '0;
    rx2_data = '0;
    rx3_data = '0;
    rx_time = '0;
    rpt_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sample_next = 0;
    rx_time_free = 1'b0;
    ready_mode = 0;
    monitor_enable = 1'b0;
    config_writes = 0;
    open_mask = '0;
    have_expected_counts = 1'b0;
    core_low_count = 0;
    core_high_count = 0;
    apb_low_count = 0;
    apb_high_count = 0;
    core_reset_seen = 1'b0;
    apb_reset_seen = 1'b0;
    apb_high_before = 0;
    report_held_at_reset = 1'b0;
  end

  // RESET TRACKING
  always @(posedge clk) begin
    if (!dut_rst_n) begin
      core_low_count <= core_low_count + 1;
      core_high_count <= 0;
      if (core_low_count == 0)
        report_held_at_reset <= core_reset_seen && core_high_count >= 8 && rpt_valid === 1'b1 && !rpt_ready;
      if (core_low_count >= 7)
        core_reset_seen <= 1'b1;
    end else begin
      core_low_count <= 0;
      if (core_high_count < 1000)
        core_high_count <= core_high_count + 1;
    end
  end

  always @(posedge pclk) begin
    if (!dut_presetn) begin
      apb_low_count <= apb_low_count + 1;
      apb_high_count <= 0;
      if (apb_low_count == 0)
        apb_high_before <= apb_high_count;
      if (apb_low_count >= 3)
        apb_reset_seen <= 1'b1;
    end else begin
      apb_low_count <= 0;
      if (apb_high_count < 1000)
        apb_high_count <= apb_high_count + 1;
    end
  end

  // PORT ASSERTIONS
  // The reset synchronizer takes two edges and the flop one more, so a port is judged from the fourth edge of a reset.
  wire core_settled = core_reset_seen && dut_rst_n && (core_high_count >= 4);
  wire apb_settled = apb_reset_seen && dut_presetn && (apb_high_count >= 4);

  assert property (@(posedge clk) disable iff (!core_settled)
                   (rpt_valid && !rpt_ready) |=> (rpt_valid && $stable(rpt_data)))
    else fail("rpt_valid fell or rpt_data changed while rpt_ready was low");

  assert property (@(posedge clk) (core_low_count >= 3) |-> !rpt_valid)
    else fail("rpt_valid high while rst_n is held low");

  assert property (@(posedge pclk) (apb_low_count >= 3) |-> !apb_pready)
    else fail("apb_pready high while presetn is held low");

  // SYNCHRONIZER DELAY
  // Each reset passes two synchronizer stages, so the first two edges after a port change still see the old
  // state, and apb_pready and rpt_valid are flip-flops behind it.
  assert property (@(posedge pclk) (apb_reset_seen && dut_presetn && apb_high_count >= 1 && apb_high_count <= 2)
                   |-> !apb_pready)
    else fail("apb_pready rose before the synchronizer released the APB reset");

  assert property (@(posedge pclk) (apb_reset_seen && !dut_presetn && apb_low_count >= 1 && apb_low_count <= 2 &&
                                    apb_high_before >= 8) |-> apb_pready)
    else fail("apb_pready fell before the synchronizer asserted the APB reset");

  assert property (@(posedge clk) (!dut_rst_n && core_low_count == 1 && report_held_at_reset) |-> rpt_valid)
    else fail("rpt_valid fell in the first cycle of rst_n low, before the synchronizer asserted the core reset");

  assert property (@(posedge clk) disable iff (!core_settled) !$isunknown(rpt_valid))
    else fail("rpt_valid unknown after reset");

  assert property (@(posedge pclk) disable iff (!apb_settled) !$isunknown({irq, apb_pready}))
    else fail("irq or apb_pready unknown after reset");

  assert property (@(posedge pclk) disable iff (!apb_settled)
                   (dut_apb_psel && dut_apb_penable && apb_pready) |-> !$isunknown({apb_prdata, apb_pslverr}))
    else fail("apb_prdata or apb_pslverr unknown in an access phase");

  // ERROR REPORTING
  function automatic string time_text();
    return $sformatf("%0.3f ns, clk cycle %0d", $realtime, clk_cycles);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR [%s] %s", time_text(), message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void fatal_fail(input string message);
    $display("ERROR [%s] %s", time_text(), message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "run stopped");
  endfunction

  function automatic void note(input string message);
    $display("NOTE  [%s] %s", time_text(), message);
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (type %0d carrier %0d pci %0d sf %0d offset %0d time %06h value %0d)",
                     word, word[63:61], word[60:59], word[58:50], word[49], word[48:38], word[37:14], word[13:0]);
  endfunction

  // WATCHDOG
  initial begin
    forever begin
      repeat (4096) @(posedge clk);
      if (clk_cycles > watchdog_cycles)
        fatal_fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
    end
  end

  // A free-running timestamp serves the runs that watch the window timer without samples.
  always @(negedge clk)
    if (rx_time_free)
      rx_time = rx_time + 24'd1;

  // REPORT MONITOR
  always @(negedge clk) begin
    case (ready_mode)
      0: rpt_ready = 1'b1;
      1: rpt_ready = ($urandom_range(0, 99) < 45);
      default: rpt_ready = 1'b0;
    endcase
    if (monitor_enable && rpt_valid === 1'b1 && rpt_ready) begin
      got_words.push_back(rpt_data);
      got_times.push_back($realtime);
    end
  end

  // SEQUENCES
  // The sequences live in a class because the simulator copies every module task into each caller.
  class bench_sequences;

    // WAITS
    task automatic wait_clk(input int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_pclk(input int cycles);
      repeat (cycles) @(negedge pclk);
    endtask

    // REGISTER TABLE
    function automatic logic [31:0] rw_mask(input logic [11:0] addr);
      case (addr)
        REG_CTRL:          return 32'h0000_000F;
        REG_PSS_THRESHOLD: return 32'h0000_0FFF;
        REG_SSS_THRESHOLD: return 32'h0000_00FF;
        REG_CRS_THRESHOLD: return 32'h0000_00FF;
        REG_JITTER:        return 32'h0000_07FF;
        REG_CELL_SELECT:   return 32'h0000_033F;
        REG_IRQ_ENABLE:    return 32'h0000_001F;
        default: begin
          if (addr >= 12'h040 && addr <= 12'h07C && addr[1:0] == 2'b00 && addr[3:0] <= 4'h8)
            return 32'h00FF_FFFF;
          return 32'h0;
        end
      endcase
    endfunction

    function automatic logic [31:0] reset_value(input logic [11:0] addr);
      case (addr)
        REG_PSS_THRESHOLD: return 32'd120;
        REG_SSS_THRESHOLD: return 32'd77;
        REG_CRS_THRESHOLD: return 32'd77;
        REG_JITTER:        return 32'd3;
        default: begin
          if (addr >= 12'h040 && addr <= 12'h07C && addr[3:0] == 4'h4)
            return PERIOD_RESET;
          if (addr >= 12'h040 && addr <= 12'h07C && addr[3:0] == 4'h8)
            return DURATION_RESET;
          return 32'h0;
        end
      endcase
    endfunction

    function automatic bit is_readonly(input logic [11:0] addr);
      return addr == REG_ID || addr == REG_CAPS || addr == REG_REVISION || addr == REG_STATUS ||
             (addr >= REG_CORR_COUNT && addr <= REG_CELL_VALID && addr[1:0] == 2'b00);
    endfunction

    function automatic bit is_reserved(input logic [11:0] addr);
      return addr >= 12'h400 && addr <= 12'h7FC;
    endfunction

    function automatic void shadow_reset();
      logic [11:0] addr;
      shadow.delete();
      for (int a = 0; a < 4096; a += 4) begin
        addr = a[11:0];
        if (rw_mask(addr) != 0)
          shadow[addr] = reset_value(addr);
      end
      config_writes = 0;
    endfunction

    // APB MASTER
    // Inputs change and outputs are sampled on the falling edge, so the transfer sits between rising edges.
    // A back-to-back transfer starts its setup phase in the cycle right after the previous access phase.
    task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic slverr, input bit back_to_back);
      int waits;
      if (!back_to_back)
        @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1) begin
        waits++;
        if (waits > APB_WAIT_LIMIT)
          fatal_fail($sformatf("APB %s of %03h: no apb_pready within %0d cycles", write ? "write" : "read",
                               addr, APB_WAIT_LIMIT));
        @(negedge pclk);
      end
      if (waits > 0 && apb_high_count > 8)
        fail($sformatf("APB %s of %03h took %0d wait states outside reset", write ? "write" : "read", addr, waits));
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
      logic slverr;
      apb_transfer(1'b0, addr, 32'h0, data, slverr, 1'b0);
      if (slverr !== 1'b0)
        fail($sformatf("APB read of %03h answered PSLVERR", addr));
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
      logic slverr;
      logic [31:0] unused;
      apb_transfer(1'b1, addr, data, unused, slverr, 1'b0);
      if (slverr !== 1'b0)
        fail($sformatf("APB write of %08h to %03h answered PSLVERR", data, addr));
      if (rw_mask(addr) != 0) begin
        shadow[addr] = data & rw_mask(addr);
        if (addr != REG_IRQ_ENABLE)
          config_writes++;
      end
    endtask

    task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                              input string label);
      logic [31:0] data;
      apb_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %03h read %08h, expected %08h (mask %08h)", label, addr, data, expected, mask));
    endtask

    task automatic check_shadow(input string label);
      foreach (shadow[addr])
        apb_expect(addr, shadow[addr], 32'hFFFF_FFFF, label);
    endtask

    task automatic read_counters(output counters_t values);
      logic [31:0] data;
      apb_read(REG_CORR_COUNT, data);
      values.corr = data;
      apb_read(REG_SKIP_COUNT, data);
      values.skip = data[15:0];
      apb_read(REG_CAND_COUNT, data);
      values.cand = data[15:0];
      apb_read(REG_CAND_DROP, data);
      values.cand_drop = data[15:0];
      apb_read(REG_JOB_LATE, data);
      values.job_late = data[15:0];
      apb_read(REG_CONFIRM_COUNT, data);
      values.confirm = data[15:0];
      apb_read(REG_RPT_DROP, data);
      values.rpt_drop = data[15:0];
    endtask

    function automatic string counters_text(input counters_t values);
      return $sformatf("CORR_COUNT %0d SKIP_COUNT %0d CAND_COUNT %0d CAND_DROP %0d JOB_LATE %0d CONFIRM_COUNT %0d RPT_DROP %0d",
                       values.corr, values.skip, values.cand, values.cand_drop, values.job_late, values.confirm,
                       values.rpt_drop);
    endfunction

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string label,
                               output logic [31:0] status);
      for (int i = 0; i < limit; i++) begin
        apb_read(REG_STATUS, status);
        if ((status & mask) == value)
          return;
        wait_pclk(3);
      end
      fatal_fail($sformatf("%s: STATUS read %08h, never showed %08h under mask %08h", label, status, value, mask));
    endtask

    // Snapshots arrive every few pclk cycles, so a few of them span well over the stated 100 ns lag.
    task automatic wait_snapshots(input int count);
      logic [31:0] first;
      logic [31:0] now;
      apb_read(REG_SNAPSHOT, first);
      for (int i = 0; i < 200; i++) begin
        wait_pclk(2);
        apb_read(REG_SNAPSHOT, now);
        if (int'(16'(now[15:0] - first[15:0])) >= count)
          return;
      end
      fatal_fail($sformatf("SNAPSHOT_COUNT stuck at %0d", now[15:0]));
    endtask

    task automatic wait_config_done(input string label);
      logic [31:0] status;
      wait_status(STATUS_PENDING | STATUS_CONFIGURED, STATUS_CONFIGURED, 200, label, status);
    endtask

    task automatic adjust_write_parity(input bit odd, input string label);
      if ((config_writes % 2) != int'(odd)) begin
        apb_write(REG_JITTER, shadow[REG_JITTER]);
        wait_config_done(label);
      end
      note($sformatf("%s: %0d configuration writes since presetn", label, config_writes));
    endtask

    // RESETS
    task automatic core_reset_pulse(input int cycles);
      @(negedge clk);
      rst_n = 1'b0;
      wait_clk(cycles);
      rst_n = 1'b1;
    endtask

    task automatic apb_reset_pulse(input int cycles);
      @(negedge pclk);
      presetn = 1'b0;
      wait_pclk(cycles);
      presetn = 1'b1;
      shadow_reset();
    endtask

    task automatic initial_reset(input bit minimum);
      logic [31:0] data;
      fork
        begin
          wait_clk(2);
          rst_n = 1'b0;
          wait_clk(minimum ? 8 : 16);
          rst_n = 1'b1;
        end
        begin
          wait_pclk(1);
          presetn = 1'b0;
          wait_pclk(minimum ? 4 : 6);
          presetn = 1'b1;
        end
      join
      shadow_reset();
      wait_pclk(4);
      monitor_enable = 1'b1;
      wait_config_done("initial reset");
      apb_read(REG_CAPS, data);
      lanes = int'(data[3:0]);
      if (lanes < 3 || lanes > 6 || data[31:4] !== {23'h0, CSI_PRESENT, 4'd4})
        fail($sformatf("CAPS %08h, expected 4 carriers, 3 to 6 lanes and CSI-RSRP bit %0d", data, CSI_PRESENT));
    endtask

    // CASE FILES
    task automatic load_case(input string name);
      string folder;
      logic [259:0] rx_mark;
      logic [63:0] report_mark;
      logic [43:0] apb_mark;
      logic [75:0] timed_mark;
      logic [64:0] cell_mark;
      string counts_text;
      folder = {cases_dir, "/", name, "/"};
      for (int i = 0; i < 8; i++)
        params[i] = 32'hFFFF_FFFF;
      for (int i = 8; i < 12; i++)
        params[i] = 32'h0;
      $readmemh({folder, "params.hex"}, params);
      if (params[0] === 32'hFFFF_FFFF || params[6] === 32'hFFFF_FFFF)
        fatal_fail({"case ", name, ": params.hex missing or short"});
      sample_count = int'(params[0]);
      sample_spacing = int'(params[1]);
      apb_count = int'(params[3]);
      expected_count = int'(params[4]);
      compare_mode = int'(params[6]);
      if (sample_count < 1 || sample_count > RX_DEPTH)
        fatal_fail($sformatf("case %s: %0d sample periods, bench holds 1 to %0d", name, sample_count, RX_DEPTH));
      if (sample_spacing < 8)
        fatal_fail($sformatf("case %s: sample spacing %0d below 8", name, sample_spacing));
      if (apb_count > APB_DEPTH - 1 || expected_count > EXPECTED_DEPTH - 1)
        fatal_fail($sformatf("case %s: %0d APB writes or %0d reports exceed the bench", name, apb_count, expected_count));
      if (compare_mode > 2)
        fatal_fail($sformatf("case %s: compare mode %0d unknown", name, compare_mode));
      if (params[5] > params[0])
        fatal_fail($sformatf("case %s: APB period %0d after the last sample", name, params[5]));
      timed_count = int'(params[8]);
      if (timed_count > APB_DEPTH - 1)
        fatal_fail($sformatf("case %s: %0d timed writes exceed the bench", name, timed_count));

      // Marks around the last line catch a file shorter or longer than params.hex says.
      rx_mark = {4'hA, {16{16'h5A3C}}};
      rx_words[sample_count - 1] = rx_mark;
      if (sample_count < RX_DEPTH)
        rx_words[sample_count] = rx_mark;
      $readmemh({folder, "rx.hex"}, rx_words);
      if (rx_words[sample_count - 1] === rx_mark || (sample_count < RX_DEPTH && rx_words[sample_count] !== rx_mark))
        fatal_fail($sformatf("case %s: rx.hex does not hold exactly %0d lines", name, sample_count));

      apb_mark = 44'hFFF_DEAD_BEEF;
      apb_words[apb_count] = apb_mark;
      if (apb_count > 0) begin
        apb_words[apb_count - 1] = apb_mark;
        $readmemh({folder, "apb.hex"}, apb_words);
        if (apb_words[apb_count - 1] === apb_mark || apb_words[apb_count] !== apb_mark)
          fatal_fail($sformatf("case %s: apb.hex does not hold exactly %0d lines", name, apb_count));
      end

      timed_mark = {32'hFFFF_FFFF, apb_mark};
      timed_words[timed_count] = timed_mark;
      if (timed_count > 0) begin
        timed_words[timed_count - 1] = timed_mark;
        $readmemh({folder, "apb_timed.hex"}, timed_words);
        if (timed_words[timed_count - 1] === timed_mark || timed_words[timed_count] !== timed_mark)
          fatal_fail($sformatf("case %s: apb_timed.hex does not hold exactly %0d lines", name, timed_count));
        for (int i = 0; i < timed_count; i++)
          if (int'(timed_words[i][75:44]) >= sample_count || (i > 0 && timed_words[i][75:44] < timed_words[i - 1][75:44]))
            fatal_fail($sformatf("case %s: timed write %0d at period %0d out of order or after the last sample", name,
                                 i, timed_words[i][75:44]));
      end

      report_mark = 64'hFFFF_FFFF_FFFF_FFFF;
      expected_words[expected_count] = report_mark;
      if (expected_count > 0) begin
        expected_words[expected_count - 1] = report_mark;
        $readmemh({folder, "expected.hex"}, expected_words);
        if (expected_words[expected_count - 1] === report_mark || expected_words[expected_count] !== report_mark)
          fatal_fail($sformatf("case %s: expected.hex does not hold exactly %0d lines", name, expected_count));
      end

      for (int i = 0; i < 3; i++)
        expected_counts[i] = 32'hFFFF_FFFF;
      $readmemh({folder, "expected_counts.hex"}, expected_counts);
      have_expected_counts = expected_counts[0] <= 32'hFFFF && expected_counts[1] <= 32'hFFFF;
      have_expected_total = expected_counts[2] <= 32'hFFFF;
      skips_allowed = (name == "workload" || name == "overload");

      open_mask = '0;
      for (int i = 0; i < apb_count; i++)
        for (int c = 0; c < 4; c++)
          if (apb_words[i][43:32] == REG_DMTC_OPEN + 12'(16 * c)) begin
            open_mask[c] = 1'b1;
            open_value[c] = apb_words[i][23:0];
          end

      // One table of 32 entries per carrier in use, in carrier order
      cell_mark = {1'b1, 64'hDEAD_BEEF_5A5A_A5A5};
      expected_cells[0] = cell_mark;
      expected_cells[$countones(open_mask) * CELL_ENTRIES - 1] = cell_mark;
      $readmemh({folder, "cell_table.hex"}, expected_cells);
      have_expected_cells = open_mask != '0 && expected_cells[0] !== cell_mark &&
                            expected_cells[$countones(open_mask) * CELL_ENTRIES - 1] !== cell_mark;

      watchdog_cycles = 3000000 + 8 * longint'(sample_count) * longint'(sample_spacing);
      counts_text = "";
      if (have_expected_counts)
        counts_text = $sformatf(", model counts %0d candidates and %0d confirmed", expected_counts[0], expected_counts[1]);
      note($sformatf("case %s: %0d periods at %0d cycles, %0d APB writes, %0d reports, compare mode %0d, window at period %0d%s",
                     name, sample_count, sample_spacing, apb_count, expected_count, compare_mode, params[7], counts_text));
    endtask

    // The timestamp goes back to that of sample 0 before a case is programmed or replayed, as a front end would run.
    task automatic rewind_time();
      @(negedge clk);
      rx_time = params[2][23:0];
    endtask

    task automatic apply_apb_file();
      for (int i = 0; i < apb_count; i++)
        apb_write(apb_words[i][43:32], apb_words[i][31:0]);
    endtask

    // Carriers the case leaves unused are armed far ahead, so opening-needed shows only what a reset does.
    task automatic arm_unused_carriers();
      for (int c = 0; c < 4; c++)
        if (!open_mask[c])
          apb_write(REG_DMTC_OPEN + 12'(16 * c), 32'(params[2][23:0] + 24'h7F_FFF0));
    endtask

    task automatic reopen_windows();
      for (int c = 0; c < 4; c++)
        if (open_mask[c])
          apb_write(REG_DMTC_OPEN + 12'(16 * c), 32'(open_value[c]));
    endtask

    task automatic wait_armed(input string label);
      logic [31:0] status;
      wait_status(STATUS_PENDING | STATUS_CONFIGURED | 32'(open_mask), STATUS_CONFIGURED | 32'(open_mask), 200,
                  {label, ": waiting for the carriers to be armed"}, status);
    endtask

    // SAMPLE DRIVER
    task automatic drive_period(input int t, input logic [259:0] word, input int spacing);
      @(negedge clk);
      rx_time = params[2][23:0] + 24'(16 * t);
      rx0_data = word[63:0];
      rx1_data = word[127:64];
      rx2_data = word[191:128];
      rx3_data = word[255:192];
      rx0_valid = word[256];
      rx1_valid = word[257];
      rx2_valid = word[258];
      rx3_valid = word[259];
      sample_next = t + 1;
      @(negedge clk);
      rx0_valid = 1'b0;
      rx1_valid = 1'b0;
      rx2_valid = 1'b0;
      rx3_valid = 1'b0;
      wait_clk(spacing - 2);
    endtask

    task automatic drive_samples(input int first, input int last);
      for (int t = first; t < last; t++)
        drive_period(t, rx_words[t], sample_spacing);
    endtask

    // DRAIN
    task automatic drain_pipeline(input string label);
      counters_t last;
      counters_t now;
      int last_reports;
      longint quiet_start;
      longint drain_start;
      read_counters(last);
      last_reports = got_words.size();
      drain_start = longint'(clk_cycles);
      quiet_start = drain_start;
      forever begin
        wait_pclk(20);
        read_counters(now);
        if (now != last || got_words.size() != last_reports) begin
          last = now;
          last_reports = got_words.size();
          quiet_start = longint'(clk_cycles);
        end else if (longint'(clk_cycles) - quiet_start >= longint'(QUIET_CYCLES)) begin
          break;
        end
        if (longint'(clk_cycles) - drain_start > longint'(DRAIN_LIMIT))
          fatal_fail({label, ": pipeline never went quiet"});
      end
      note($sformatf("%s: drained after %0d cycles, %0d reports, %s", label,
                     longint'(clk_cycles) - drain_start, got_words.size(), counters_text(now)));
    endtask

    // REPORT COMPARISON
    function automatic logic [63:0] expected_word(input int index, input transform_t transform);
      logic [63:0] word;
      word = expected_words[index];
      if (transform == TRACKED_TYPE && (word[63:61] == 3'd1 || word[63:61] == 3'd2))
        word[63:61] = 3'd2;
      return word;
    endfunction

    task automatic compare_reports(input string label, input transform_t transform);
      bit matched [];
      int found;
      matched = new[expected_count];
      for (int i = 0; i < expected_count; i++)
        matched[i] = 1'b0;

      if (compare_mode == 2) begin
        for (int i = 0; i < got_words.size() || i < expected_count; i++) begin
          if (i >= expected_count)
            fail($sformatf("%s: report %0d unexpected at %0.1f ns: got %s", label, i, got_times[i], describe(got_words[i])));
          else if (i >= got_words.size())
            fail($sformatf("%s: report %0d missing: expected %s", label, i, describe(expected_word(i, transform))));
          else if (got_words[i] !== expected_word(i, transform))
            fail($sformatf("%s: report %0d out of order or wrong at %0.1f ns:\n    expected %s\n    got      %s", label, i,
                           got_times[i], describe(expected_word(i, transform)), describe(got_words[i])));
        end
      end else begin
        foreach (got_words[g]) begin
          found = -1;
          for (int i = 0; i < expected_count && found < 0; i++)
            if (!matched[i] && got_words[g] === expected_word(i, transform))
              found = i;
          if (found >= 0) begin
            matched[found] = 1'b1;
          end else begin
            found = -1;
            for (int i = 0; i < expected_count && found < 0; i++)
              if (got_words[g] === expected_word(i, transform))
                found = i;
            if (found >= 0)
              fail($sformatf("%s: report arrived twice at %0.1f ns: %s", label, got_times[g], describe(got_words[g])));
            else
              fail($sformatf("%s: unexpected report at %0.1f ns: %s", label, got_times[g], describe(got_words[g])));
          end
        end
        if (compare_mode == 0)
          for (int i = 0; i < expected_count; i++)
            if (!matched[i])
              fail($sformatf("%s: expected report missing: %s", label, describe(expected_word(i, transform))));
      end
      note($sformatf("%s: %0d reports received, %0d expected, compare mode %0d", label, got_words.size(), expected_count,
                     compare_mode));
    endtask

    // COUNTER CHECKS
    task automatic check_counters(input string label, input counters_t counts_start, input counters_t counts_end,
                                  input int reports, input bit drops_allowed);
      logic [15:0] confirmed;
      logic [15:0] dropped;
      logic [15:0] accepted;
      logic [15:0] refused;
      logic [15:0] skipped;
      confirmed = counts_end.confirm - counts_start.confirm;
      dropped = counts_end.rpt_drop - counts_start.rpt_drop;
      accepted = counts_end.cand - counts_start.cand;
      refused = counts_end.cand_drop - counts_start.cand_drop;
      skipped = counts_end.skip - counts_start.skip;
      if (!skips_allowed && skipped != 0)
        fail($sformatf("%s: SKIP_COUNT rose by %0d, the case leaves the array enough time", label, skipped));
      // A candidate that confirms nothing leaves no report, so a late drop must be seen in the counter.
      if (!skips_allowed && counts_end.job_late != counts_start.job_late)
        fail($sformatf("%s: JOB_LATE rose by %0d, the case leaves the verifier enough time", label,
                       16'(counts_end.job_late - counts_start.job_late)));

      // Candidates found do not depend on the verifier, so accepted and dropped ones add up to the model's count.
      if (have_expected_total && 16'(accepted + refused) != expected_counts[2][15:0])
        fail($sformatf("%s: CAND_COUNT rose by %0d and CAND_DROP by %0d, the model finds %0d candidates", label,
                       accepted, refused, expected_counts[2]));
      if (int'(confirmed) != reports + int'(dropped))
        fail($sformatf("%s: CONFIRM_COUNT rose by %0d, but %0d reports arrived and RPT_DROP rose by %0d", label,
                       confirmed, reports, dropped));
      if (!drops_allowed && dropped != 0)
        fail($sformatf("%s: RPT_DROP rose by %0d", label, dropped));
      if (have_expected_counts) begin
        if (accepted != expected_counts[0][15:0])
          fail($sformatf("%s: CAND_COUNT rose by %0d, model says %0d", label, accepted, expected_counts[0]));
        if (confirmed != expected_counts[1][15:0])
          fail($sformatf("%s: CONFIRM_COUNT rose by %0d, model says %0d", label, confirmed, expected_counts[1]));
      end
    endtask

    // POSITION ACCOUNTING
    // Each position from the window start is either correlated, which adds 3 L to CORR_COUNT over the three
    // passes of its set, or skipped, which adds 1 to SKIP_COUNT. positions.hex holds the least and the most
    // positions that the specification's schedule lets the array have passed over by the end of the case,
    // summed over the carriers (position_range in model/gen_cases.py).
    task automatic check_positions(input string name, input counters_t counts_start, input counters_t counts_end);
      logic [31:0] bounds [0:1];
      logic [31:0] correlated;
      logic [15:0] skipped;
      longint covered;
      bounds[0] = 32'hFFFF_FFFF;
      bounds[1] = 32'hFFFF_FFFF;
      $readmemh({cases_dir, "/", name, "/positions.hex"}, bounds);
      if (bounds[0] === 32'hFFFF_FFFF || bounds[1] === 32'hFFFF_FFFF || bounds[0] > bounds[1])
        fatal_fail($sformatf("case %s: positions.hex missing or short, or its range %0d to %0d empty", name,
                             bounds[0], bounds[1]));
      correlated = counts_end.corr - counts_start.corr;
      skipped = counts_end.skip - counts_start.skip;
      if (correlated % 3 != 0)
        fail($sformatf("%s: CORR_COUNT rose by %0d, not a whole number of three-pass sets", name, correlated));
      covered = longint'(correlated / 3) + longint'(skipped);
      note($sformatf("%s: %0d positions correlated and %0d skipped, %0d in all, the schedule allows %0d to %0d",
                     name, correlated / 3, skipped, covered, bounds[0], bounds[1]));
      if (covered < longint'(bounds[0]) || covered > longint'(bounds[1]))
        fail($sformatf("%s: CORR_COUNT / 3 + SKIP_COUNT rose by %0d (%0d correlated, %0d skipped), the schedule allows %0d to %0d",
                       name, covered, correlated / 3, skipped, bounds[0], bounds[1]));
    endtask

    // Without a reset in between, each of the four event bits shows whether its counter ever moved.
    task automatic check_irq_bits(input string label, input counters_t values);
      logic [31:0] irq_status;
      logic [3:0] expected;
      expected = {values.job_late != 0, values.cand_drop != 0, values.skip != 0, values.rpt_drop != 0};
      apb_read(REG_IRQ_STATUS, irq_status);
      if (irq_status[3:0] !== expected)
        fail($sformatf("%s: IRQ_STATUS[3:0] %04b, counters say %04b (%s)", label, irq_status[3:0], expected,
                       counters_text(values)));
    endtask

    task automatic check_irq_pin(input logic expected, input string label);
      wait_pclk(3);
      if (irq !== expected)
        fail($sformatf("%s: irq %b, expected %b", label, irq, expected));
    endtask

    // CELL TABLE
    // Each entry is selected, and its word is read once the selection has reached the core and a fresh snapshot
    // has been taken, as software does.
    task automatic check_cell_table(input string label);
      logic [31:0] word_low;
      logic [31:0] word_high;
      logic [31:0] valid;
      logic [64:0] expected;
      int table_index;
      int mismatches;
      if (!have_expected_cells)
        fatal_fail({label, ": cell_table.hex missing or short"});
      table_index = 0;
      mismatches = 0;
      for (int c = 0; c < 4; c++) begin
        if (!open_mask[c])
          continue;
        for (int i = 0; i < CELL_ENTRIES; i++) begin
          expected = expected_cells[table_index * CELL_ENTRIES + i];
          apb_write(REG_CELL_SELECT, {22'd0, 2'(c), 2'b00, 6'(i)});
          wait_config_done({label, ", cell select"});
          wait_pclk(20);
          apb_read(REG_CELL_WORD_LO, word_low);
          apb_read(REG_CELL_WORD_HI, word_high);
          apb_read(REG_CELL_VALID, valid);
          if (valid !== {31'd0, expected[64]} || (expected[64] && {word_high, word_low} !== expected[63:0])) begin
            mismatches++;
            fail($sformatf("%s: carrier %0d entry %0d reads valid %0d word %08h%08h, expected valid %0d word %016h",
                           label, c, i, valid, word_high, word_low, expected[64], expected[63:0]));
          end
        end
        table_index++;
      end
      apb_write(REG_CELL_SELECT, 32'h0);
      note($sformatf("%s: cell table read back, %0d entries differ", label, mismatches));
    endtask

    // Each timed write goes out once the sample of its period has been driven. The caller restarts the period
    // count before it starts the samples.
    task automatic apply_timed_writes();
      for (int i = 0; i < timed_count; i++) begin
        wait (sample_next > int'(timed_words[i][75:44]));
        apb_write(timed_words[i][43:32], timed_words[i][31:0]);
      end
    endtask

    // CASE PHASE
    task automatic case_phase(input string label, input transform_t transform, output counters_t counts_end);
      counters_t counts_start;
      read_counters(counts_start);
      got_words.delete();
      got_times.delete();
      sample_next = 0;
      fork
        drive_samples(0, sample_count);
        apply_timed_writes();
      join
      drain_pipeline(label);
      read_counters(counts_end);
      compare_reports(label, transform);
      check_counters(label, counts_start, counts_end, got_words.size(), 1'b0);
    endtask

    // First pass of a case from a fresh start, with the configuration at period params[5].
    task automatic first_phase(input string label, output counters_t counts_end);
      counters_t counts_start;
      read_counters(counts_start);
      got_words.delete();
      got_times.delete();
      sample_next = 0;
      if (params[5] == 0) begin
        rewind_time();
        apply_apb_file();
        wait_armed(label);
        fork
          drive_samples(0, sample_count);
          apply_timed_writes();
        join
      end else begin
        fork
          begin
            drive_samples(0, int'(params[5]));
            fork
              drive_samples(int'(params[5]), sample_count);
              apply_apb_file();
            join
          end
          apply_timed_writes();
        join
      end
      drain_pipeline(label);
      read_counters(counts_end);
      compare_reports(label, KEEP_TYPE);
      check_counters(label, counts_start, counts_end, got_words.size(), 1'b0);
    endtask

    // RUN: CASE
    task automatic run_case(input string name);
      counters_t counts_end;
      load_case(name);
      initial_reset(1'b0);
      first_phase(name, counts_end);
      check_irq_bits(name, counts_end);
      if (compare_mode != 1)
        check_cell_table(name);
      if (name == "overload") begin
        if (counts_end.job_late == 0)
          fail("overload: JOB_LATE stayed 0");
        if (counts_end.cand_drop == 0)
          fail("overload: CAND_DROP stayed 0");
      end
    endtask

    // RUN: WORKLOAD
    task automatic run_workload();
      counters_t counts_end;
      counters_t counts_start;
      logic [31:0] start_count;
      logic [31:0] end_count;
      longint start_cycle;
      longint end_cycle;
      int start_period;
      int end_period;
      real rate;
      logic [31:0] irq_status;

      load_case("workload");
      initial_reset(1'b0);
      read_counters(counts_start);
      got_words.delete();
      got_times.delete();
      rewind_time();
      apply_apb_file();
      wait_armed("workload");

      // Steady stretch from a quarter to seven eighths of the samples
      start_period = sample_count / 4;
      end_period = sample_count * 7 / 8;
      fork
        drive_samples(0, sample_count);
        begin
          wait (sample_next >= start_period);
          apb_read(REG_CORR_COUNT, start_count);
          start_cycle = longint'(clk_cycles);
          wait (sample_next >= end_period);
          apb_read(REG_CORR_COUNT, end_count);
          end_cycle = longint'(clk_cycles);
        end
      join

      rate = real'(end_count - start_count) / (real'(end_cycle - start_cycle) * clk_period_ns / 1000.0);
      note($sformatf("workload: CORR_COUNT %0d at cycle %0d, %0d at cycle %0d", start_count, start_cycle, end_count,
                     end_cycle));
      $display("FIGURE correlations_per_us %0.3f", rate);
      if (rate < MIN_CORRELATIONS_PER_US)
        fail($sformatf("workload: %0.3f correlations per us, below %0.2f", rate, MIN_CORRELATIONS_PER_US));
      if (end_count - start_count == 0)
        fail("workload: CORR_COUNT did not move");

      drain_pipeline("workload");
      read_counters(counts_end);
      compare_reports("workload", KEEP_TYPE);
      check_counters("workload", counts_start, counts_end, got_words.size(), 1'b0);
      check_positions("workload", counts_start, counts_end);
      check_irq_bits("workload", counts_end);
      if (counts_end.skip == 0)
        fail("workload: SKIP_COUNT stayed 0 under overrun");

      // Overrun interrupt
      apb_read(REG_IRQ_STATUS, irq_status);
      if (irq_status[1] !== 1'b1)
        fail($sformatf("workload: IRQ_STATUS %08h without bit 1", irq_status));
      check_irq_pin(1'b0, "workload, IRQ_ENABLE 0");
      apb_write(REG_IRQ_ENABLE, 32'h2);
      check_irq_pin(1'b1, "workload, IRQ_ENABLE bit 1");
      apb_write(REG_IRQ_STATUS, 32'h2);
      apb_expect(REG_IRQ_STATUS, 32'h0, 32'h2, "workload, bit 1 after write 1 to clear");
      check_irq_pin(1'b0, "workload, after clearing bit 1");
    endtask

    // RUN: APB
    task automatic run_apb();
      logic [31:0] data;
      logic [31:0] data2;
      logic [31:0] status;
      logic slverr;
      logic [11:0] addr;
      logic [11:0] unmapped [$];
      logic [11:0] readonly [$];
      logic [11:0] reserved [$];
      logic [23:0] now;

      initial_reset(1'b0);
      rx_time_free = 1'b1;

      // Reset values
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      apb_expect(REG_CAPS, {23'h0, CSI_PRESENT, 4'd4, 4'(lanes)}, 32'hFFFF_FFFF, "CAPS");
      apb_expect(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
      check_shadow("reset value");
      for (addr = REG_CORR_COUNT; addr <= REG_RPT_DROP; addr += 4)
        apb_expect(addr, 32'h0, 32'hFFFF_FFFF, "counter after reset");
      apb_expect(REG_CELL_VALID, 32'h0, 32'hFFFF_FFFF, "CELL_VALID after reset");
      wait_status(32'hFFFF_FFFF, STATUS_CONFIGURED | STATUS_NEED_OPEN, 50, "STATUS after reset", status);
      wait_snapshots(2);
      apb_expect(REG_IRQ_STATUS, 32'h10, 32'hFFFF_FFFF, "IRQ_STATUS after reset (opening needed)");
      if (irq !== 1'b0)
        fail("irq high with IRQ_ENABLE 0");
      apb_read(REG_SNAPSHOT, data);
      wait_pclk(20);
      apb_read(REG_SNAPSHOT, data2);
      if (data2[15:0] == data[15:0])
        fail($sformatf("SNAPSHOT_COUNT stays at %0d", data[15:0]));

      // Read-write registers
      foreach (shadow[a]) begin
        if (a >= REG_DMTC_OPEN && a <= 12'h07C && a[3:0] == 4'h0)
          continue;
        apb_write(a, 32'hFFFF_FFFF);
        apb_expect(a, rw_mask(a), 32'hFFFF_FFFF, "all ones written");
        apb_write(a, 32'h5A5A_A5A5);
        apb_expect(a, 32'h5A5A_A5A5 & rw_mask(a), 32'hFFFF_FFFF, "pattern written");
        apb_write(a, reset_value(a));
      end
      apb_write(REG_IRQ_ENABLE, 32'h0);
      check_shadow("values restored");

      // Back-to-back transfers
      apb_transfer(1'b1, REG_JITTER, 32'h0000_0123, data, slverr, 1'b0);
      apb_transfer(1'b0, REG_JITTER, 32'h0, data, slverr, 1'b1);
      if (data !== 32'h123 || slverr !== 1'b0)
        fail($sformatf("read right after write of JITTER gave %08h, PSLVERR %b", data, slverr));
      apb_transfer(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
      apb_transfer(1'b0, REG_CAPS, 32'h0, data2, slverr, 1'b1);
      if (data !== ID_VALUE || data2[7:4] !== 4'd4)
        fail($sformatf("back-to-back reads of ID and CAPS gave %08h %08h", data, data2));
      apb_write(REG_JITTER, 32'd3);

      // Errors on unmapped addresses
      unmapped = '{12'h008, 12'h00E, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h0AC,
                   12'h0B0, 12'h0FC, 12'h100, 12'h200, 12'h3FC, 12'h800, 12'h810, 12'h814, 12'hC10, 12'hFFC,
                   12'h011, 12'h012, 12'h013};
      foreach (unmapped[i]) begin
        apb_transfer(1'b0, unmapped[i], 32'h0, data, slverr, 1'b0);
        if (slverr !== 1'b1 || data !== 32'h0)
          fail($sformatf("read of unmapped %03h gave %08h, PSLVERR %b", unmapped[i], data, slverr));
        apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, data, slverr, 1'b0);
        if (slverr !== 1'b1)
          fail($sformatf("write to unmapped %03h gave no PSLVERR", unmapped[i]));
      end
      check_shadow("after writes to unmapped addresses");

      // Errors on writes to read-only registers
      readonly = '{REG_ID, REG_CAPS, REG_REVISION, REG_STATUS, REG_CORR_COUNT, REG_SKIP_COUNT, REG_CAND_COUNT,
                   REG_CAND_DROP, REG_JOB_LATE, REG_CONFIRM_COUNT, REG_RPT_DROP, REG_SNAPSHOT, REG_CELL_WORD_LO,
                   REG_CELL_WORD_HI, REG_CELL_VALID};
      foreach (readonly[i]) begin
        apb_transfer(1'b1, readonly[i], 32'hFFFF_FFFF, data, slverr, 1'b0);
        if (slverr !== 1'b1)
          fail($sformatf("write to read-only %03h gave no PSLVERR", readonly[i]));
      end
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
      apb_expect(REG_CAPS, {23'h0, CSI_PRESENT, 4'd4, 4'(lanes)}, 32'hFFFF_FFFF, "CAPS after write");
      apb_expect(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after write");
      for (addr = REG_CORR_COUNT; addr <= REG_RPT_DROP; addr += 4)
        apb_expect(addr, 32'h0, 32'hFFFF_FFFF, "counter after write");
      check_shadow("after writes to read-only registers");

      // Reserved range
      reserved = '{12'h400, 12'h404, 12'h410, 12'h414, 12'h5A8, 12'h7FC};
      foreach (reserved[i]) begin
        apb_transfer(1'b1, reserved[i], 32'hFFFF_FFFF, data, slverr, 1'b0);
        if (slverr !== 1'b0)
          fail($sformatf("write to reserved %03h gave PSLVERR", reserved[i]));
        apb_transfer(1'b0, reserved[i], 32'h0, data, slverr, 1'b0);
        if (slverr !== 1'b0 || data !== 32'h0)
          fail($sformatf("read of reserved %03h gave %08h, PSLVERR %b", reserved[i], data, slverr));
      end
      check_shadow("after writes to the reserved range");

      // Arming and window status
      now = rx_time;
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_DMTC_OPEN, 32'(now - 24'd200));
      apb_write(REG_DMTC_DURATION + 12'h10, 32'd50);
      apb_write(REG_DMTC_OPEN + 12'h10, 32'(now - 24'd200));
      apb_write(REG_DMTC_OPEN + 12'h20, {8'hFF, now + 24'h40_0000});
      apb_write(REG_DMTC_OPEN + 12'h30, {8'hA5, now + 24'h40_0000});
      wait_status(32'hFFFF_FFFF, STATUS_CONFIGURED | 32'h1F, 60, "STATUS with all carriers armed, window on carrier 0",
                  status);
      check_shadow("after arming");

      // Interrupt status and enable
      apb_expect(REG_IRQ_STATUS, 32'h10, 32'hFFFF_FFFF, "IRQ_STATUS keeps opening needed");
      apb_write(REG_IRQ_ENABLE, 32'h0F);
      check_irq_pin(1'b0, "IRQ_ENABLE without bit 4");
      apb_write(REG_IRQ_ENABLE, 32'h10);
      check_irq_pin(1'b1, "IRQ_ENABLE bit 4");
      apb_write(REG_IRQ_STATUS, 32'h0F);
      apb_expect(REG_IRQ_STATUS, 32'h10, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones to clear bits");
      apb_write(REG_IRQ_STATUS, 32'h00);
      apb_expect(REG_IRQ_STATUS, 32'h10, 32'hFFFF_FFFF, "IRQ_STATUS after writing zero");
      apb_write(REG_IRQ_STATUS, 32'h10);
      apb_expect(REG_IRQ_STATUS, 32'h00, 32'hFFFF_FFFF, "IRQ_STATUS after write 1 to clear");
      check_irq_pin(1'b0, "after clearing bit 4");
      wait_snapshots(4);
      apb_expect(REG_IRQ_STATUS, 32'h00, 32'hFFFF_FFFF, "IRQ_STATUS stays clear with every carrier armed");

      // Opening needed again after a core reset
      core_reset_pulse(8);
      wait_status(32'hFFFF_FFFF, STATUS_CONFIGURED | STATUS_NEED_OPEN, 60, "STATUS after core reset", status);
      apb_expect(REG_IRQ_STATUS, 32'h10, 32'hFFFF_FFFF, "IRQ_STATUS after core reset");
      check_irq_pin(1'b1, "opening needed after core reset");
      check_shadow("register file across core reset");
      apb_write(REG_IRQ_ENABLE, 32'h0);
      check_irq_pin(1'b0, "IRQ_ENABLE cleared");

      // Cell snapshot selection
      apb_write(REG_CELL_SELECT, 32'h0000_03FF);
      apb_expect(REG_CELL_SELECT, 32'h0000_033F, 32'hFFFF_FFFF, "CELL_SELECT masked");
      wait_snapshots(3);
      apb_expect(REG_CELL_VALID, 32'h0, 32'hFFFF_FFFF, "CELL_VALID of a reserved index");
      rx_time_free = 1'b0;
    endtask

    // RESET HELPERS
    task automatic expect_counters_zero(input string label);
      counters_t values;
      read_counters(values);
      if (values != '0)
        fail($sformatf("%s: counters not restarted: %s", label, counters_text(values)));
    endtask

    // After a core reset the reload must not arm a carrier, so armed is watched over several snapshots.
    task automatic expect_unarmed(input string label);
      logic [31:0] status;
      wait_status(STATUS_CONFIGURED | STATUS_ARMED | STATUS_NEED_OPEN, STATUS_CONFIGURED | STATUS_NEED_OPEN, 200,
                  {label, ": waiting for every carrier unarmed and configured"}, status);
      for (int i = 0; i < 4; i++) begin
        wait_snapshots(2);
        apb_read(REG_STATUS, status);
        if ((status & (STATUS_CONFIGURED | STATUS_ARMED | STATUS_NEED_OPEN)) != (STATUS_CONFIGURED | STATUS_NEED_OPEN))
          fail($sformatf("%s: STATUS %08h, expected every carrier unarmed with opening needed", label, status));
      end
    endtask

    // Counter reads across a core reset show zero or a value the counter could have reached, never a mixture.
    task automatic expect_counter_value(input logic [11:0] addr, input logic [31:0] start_value, input logic [31:0] bound,
                                        input string label, output logic [31:0] data);
      apb_read(addr, data);
      if (data !== 32'h0 && (data - start_value) > bound)
        fail($sformatf("%s: register %03h read %08h across core reset, %08h when the traffic started", label, addr, data,
                       start_value));
    endtask

    // RUN: RESET_CORE
    task automatic run_reset_core();
      counters_t counts_end;
      counters_t counts_start;
      logic [31:0] data;
      logic [31:0] corr_before;
      logic [31:0] confirm_before;
      logic slverr;
      longint reset_end;
      longint traffic_start;
      int reset_at;
      int reset_length;
      bit released;
      string label;

      load_case("single");
      initial_reset(1'b0);
      first_phase("reset_core, before reset", counts_end);
      check_irq_bits("reset_core, before reset", counts_end);
      arm_unused_carriers();
      wait_config_done("reset_core");
      apb_write(REG_IRQ_STATUS, 32'h1F);
      wait_snapshots(3);
      apb_expect(REG_IRQ_STATUS, 32'h00, 32'h10, "reset_core, opening needed clear with every carrier armed");
      apb_write(REG_IRQ_ENABLE, 32'h10);
      check_irq_pin(1'b0, "reset_core, before reset");

      reset_at = (sample_count / 4 < 400) ? sample_count / 4 : 400;
      for (int pass = 0; pass < 2; pass++) begin
        label = $sformatf("reset_core pass %0d", pass);

        // The second pass resets inside a window, with the pipeline busy
        if (pass == 1) begin
          rewind_time();
          reopen_windows();
          arm_unused_carriers();
          wait_armed(label);
          apb_write(REG_IRQ_STATUS, 32'h1F);
          wait_snapshots(3);
        end
        adjust_write_parity(pass == 0, label);
        read_counters(counts_start);
        corr_before = counts_start.corr;
        confirm_before = 32'(counts_start.confirm);
        traffic_start = longint'(clk_cycles);
        reset_length = (pass == 0) ? 8 : 150;
        released = 1'b0;

        // The period count restarts here, so that the reset waits for period reset_at of this pass.
        sample_next = 0;
        fork
          drive_samples(0, reset_at + 200);
          begin
            wait (sample_next >= reset_at);
            @(negedge clk);
            rst_n = 1'b0;
            wait_clk(reset_length);
            rst_n = 1'b1;
            released = 1'b1;
          end
          begin
            // Reads during the reset, then one whose setup phase is the first pclk cycle after the release
            wait (sample_next >= reset_at);
            reset_end = longint'(clk_cycles) + longint'(reset_length) + 2;
            while (longint'(clk_cycles) + 48 < reset_end)
              expect_counter_value(REG_CORR_COUNT, corr_before, 32'((longint'(clk_cycles) - traffic_start) * lanes / 64),
                                   label, data);
            wait (released);
            @(negedge pclk);
            apb_transfer(1'b0, REG_CORR_COUNT, 32'h0, data, slverr, 1'b1);
            if (data !== 32'h0 && (data - corr_before) > 32'((longint'(clk_cycles) - traffic_start) * lanes / 64))
              fail($sformatf("%s: first read after release: CORR_COUNT %08h, %08h when the traffic started", label,
                             data, corr_before));
            for (int i = 0; i < 20; i++) begin
              expect_counter_value(REG_CORR_COUNT, corr_before,
                                   32'((longint'(clk_cycles) - traffic_start) * lanes / 64), label, data);
              expect_counter_value(REG_CONFIRM_COUNT, confirm_before, 32'd16, label, data);
            end
          end
        join
        note($sformatf("%s: rst_n held %0d cycles at period %0d, CORR_COUNT %0d when the traffic started", label,
                       reset_length, reset_at, corr_before));

        // Core state after the reset
        expect_unarmed(label);
        expect_counters_zero(label);
        check_shadow({label, ", register file"});
        apb_expect(REG_IRQ_STATUS, 32'h10, 32'h10, {label, ", opening needed"});
        check_irq_pin(1'b1, {label, ", opening needed interrupt"});
      end

      // Fresh openings bring detection back with the reloaded configuration
      rewind_time();
      reopen_windows();
      arm_unused_carriers();
      wait_armed("reset_core");
      apb_write(REG_IRQ_STATUS, 32'h1F);
      wait_snapshots(3);
      apb_expect(REG_IRQ_STATUS, 32'h00, 32'h10, "reset_core, opening needed clear again");
      check_irq_pin(1'b0, "reset_core, interrupt clear again");
      case_phase("reset_core, after reset", KEEP_TYPE, counts_end);
    endtask

    // RUN: RESET_APB
    task automatic run_reset_apb();
      counters_t counts_end;
      counters_t counts_start;
      counters_t now;
      logic [31:0] data;
      logic [31:0] snapshot_before;
      logic slverr;
      int reset_at;
      int reset_length;
      string label;

      load_case("single");
      initial_reset(1'b0);
      first_phase("reset_apb, before reset", counts_end);
      check_irq_bits("reset_apb, before reset", counts_end);
      arm_unused_carriers();
      wait_config_done("reset_apb");

      reset_at = (sample_count / 4 < 400) ? sample_count / 4 : 400;
      for (int pass = 0; pass < 2; pass++) begin
        label = $sformatf("reset_apb pass %0d", pass);
        apb_write(REG_IRQ_ENABLE, 32'h1F);
        adjust_write_parity(pass == 0, label);
        read_counters(counts_start);
        apb_read(REG_SNAPSHOT, snapshot_before);
        reset_length = (pass == 0) ? 4 : 7;

        // The period count restarts here, so that the reset waits for period reset_at of this pass.
        sample_next = 0;
        fork
          drive_samples(0, reset_at + 200);
          begin
            wait (sample_next >= reset_at);
            @(negedge pclk);
            presetn = 1'b0;
            wait_pclk(reset_length);
            // Setup phase in the first cycle after the release
            presetn = 1'b1;
            shadow_reset();
            apb_transfer(1'b0, REG_PSS_THRESHOLD, 32'h0, data, slverr, 1'b1);
            if (data !== 32'd120 || slverr !== 1'b0)
              fail($sformatf("%s: first read after presetn: PSS_THRESHOLD %08h PSLVERR %b, expected 120", label, data,
                             slverr));
            if (irq !== 1'b0)
              fail($sformatf("%s: irq high right after presetn", label));
          end
        join
        note($sformatf("%s: presetn held %0d cycles at period %0d", label, reset_length, reset_at));

        // Register file back to reset values, core keeps its counters
        check_shadow({label, ", reset value"});
        apb_read(REG_SNAPSHOT, data);
        if (data[15:0] >= snapshot_before[15:0] && snapshot_before[15:0] > 16'd64)
          fail($sformatf("%s: SNAPSHOT_COUNT %0d after presetn, %0d before", label, data[15:0], snapshot_before[15:0]));
        expect_unarmed(label);
        read_counters(now);
        if (now != counts_start)
          fail($sformatf("%s: core counters changed across presetn:\n    before %s\n    after  %s", label,
                         counters_text(counts_start), counters_text(now)));
        apb_expect(REG_IRQ_STATUS, 32'h10, 32'h10, {label, ", opening needed"});
        apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {label, ", IRQ_ENABLE"});
      end

      // Programmed again, the same occasions match the entries the core kept
      rewind_time();
      apply_apb_file();
      arm_unused_carriers();
      wait_armed("reset_apb");
      case_phase("reset_apb, after reset", TRACKED_TYPE, counts_end);
    endtask

    // RUN: RESET_MIN
    localparam logic [23:0] DURATION_SMALL = 24'd64;
    localparam logic [23:0] DURATION_LARGE = 24'd65536;
    localparam int REST_CYCLES = 64;   // rst_n low long enough for the status handshake to drain
    localparam int PHASE_STEPS = 40;   // clk cycles after the first snapshot, past the second request's capture

    // An opening 1000 Ts back opens a window only under a duration above 1000, which shows the duration the core holds.
    task automatic probe_duration(input bit expect_window, input string label);
      logic [31:0] status;
      apb_write(REG_DMTC_OPEN, 32'(rx_time - 24'd1000));
      wait_status(STATUS_PENDING | 32'h1, 32'h1, 200, {label, ": carrier 0 not armed by DMTC_OPEN_0"}, status);
      wait_snapshots(2);
      apb_read(REG_STATUS, status);
      if (expect_window && (status & STATUS_WINDOW) !== 32'h10)
        fail($sformatf("%s: STATUS %08h, window open on carrier 0 expected (duration above 1000 Ts)", label, status));
      if (!expect_window && (status & STATUS_WINDOW) !== 32'h0)
        fail($sformatf("%s: STATUS %08h, no window expected (duration below 1000 Ts)", label, status));
    endtask

    task automatic restore_step_state(input string label);
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_DMTC_DURATION, 32'(DURATION_LARGE));
      wait_config_done(label);
    endtask

    // One request in flight gives a snapshot every 3 pclk cycles: two synchronizer stages and the ack register in
    // pclk, while the ack returns through two clk stages and the request register in under one pclk cycle. A count
    // above one per 2 pclk cycles means that more than one request edge circulates in the handshake.
    localparam int RATE_CYCLES = 30;
    int rate_checks = 0;
    int rate_most = 0;

    task automatic check_snapshot_rate(input string label);
      logic [31:0] first;
      logic [31:0] last;
      int snapshots;
      apb_read(REG_SNAPSHOT, first);
      wait_pclk(RATE_CYCLES - 3);
      apb_read(REG_SNAPSHOT, last);
      snapshots = int'(16'(last[15:0] - first[15:0]));
      rate_checks++;
      if (snapshots > rate_most)
        rate_most = snapshots;
      if (snapshots > RATE_CYCLES / 2 || snapshots < RATE_CYCLES / 10)
        fail($sformatf("%s: SNAPSHOT_COUNT advanced by %0d in %0d pclk cycles, one snapshot per 3 cycles expected",
                       label, snapshots, RATE_CYCLES));
    endtask

    // A long core reset leaves the handshake at rest, and IRQ_STATUS bit 4 is cleared before its end. Every carrier
    // then needs an opening, so the first snapshot after the reset sets the bit again and the rise of irq marks it.
    // Only IRQ_ENABLE bit 4 may be set.
    task automatic mark_first_snapshot(input string label);
      int cycles;
      fork
        core_reset_pulse(REST_CYCLES);
        begin
          wait_pclk(3);
          apb_write(REG_IRQ_STATUS, 32'h10);
        end
      join
      cycles = 0;
      while (irq !== 1'b0 && cycles < 8) begin
        wait_pclk(1);
        cycles++;
      end
      while (irq !== 1'b1 && cycles < 40) begin
        wait_pclk(1);
        cycles++;
      end
      if (irq !== 1'b1)
        fail({label, ": irq did not fall and rise again with the first snapshot after a long rst_n"});
    endtask

    task automatic run_reset_min();
      counters_t counts_end;
      logic [31:0] data;
      logic slverr;
      string label;

      load_case("single");
      initial_reset(1'b1);
      rx_time_free = 1'b1;
      restore_step_state("reset_min setup");
      probe_duration(1'b1, "reset_min setup");
      apb_write(REG_DMTC_DURATION, 32'(DURATION_SMALL));
      wait_config_done("reset_min setup");

      // rst_n alone for 8 to 20 cycles, asserted at every clk cycle over the second status request after a long
      // reset, so that some steps meet its rising edge in the first stage of the pclk synchronizer
      apb_write(REG_IRQ_ENABLE, 32'h10);
      for (int length = 8; length <= 20; length += 4)
        for (int k = 0; k < PHASE_STEPS; k++) begin
          label = $sformatf("reset_min rst_n %0d cycles, phase step %0d", length, k);
          @(negedge pclk);
          mark_first_snapshot(label);
          wait_clk(k);
          core_reset_pulse(length);
          check_snapshot_rate(label);
        end
      apb_write(REG_IRQ_ENABLE, 32'h0);

      // rst_n alone, stepped in clk cycles after a configuration write
      for (int k = 0; k < 56; k++) begin
        label = $sformatf("reset_min rst_n step %0d", k);
        apb_write(REG_DMTC_DURATION, 32'(DURATION_LARGE));
        wait_clk(k);
        core_reset_pulse(8);
        @(negedge pclk);
        apb_transfer(1'b0, REG_DMTC_DURATION, 32'h0, data, slverr, 1'b1);
        if (data !== 32'(DURATION_LARGE))
          fail($sformatf("%s: first read after rst_n: DMTC_DURATION_0 %08h", label, data));
        check_snapshot_rate(label);
        expect_unarmed(label);
        if (k == 0 || k == 55)
          expect_counters_zero(label);
        probe_duration(1'b1, label);
        apb_write(REG_DMTC_DURATION, 32'(DURATION_SMALL));
        wait_config_done(label);
      end

      // presetn alone, stepped in pclk cycles after a configuration write
      restore_step_state("reset_min presetn setup");
      for (int k = 0; k < 8; k++) begin
        label = $sformatf("reset_min presetn step %0d", k);
        apb_write(REG_DMTC_DURATION, 32'(DURATION_SMALL));
        wait_pclk(k);
        @(negedge pclk);
        presetn = 1'b0;
        wait_pclk(4);
        presetn = 1'b1;
        shadow_reset();
        apb_transfer(1'b0, REG_DMTC_DURATION, 32'h0, data, slverr, 1'b1);
        if (data !== DURATION_RESET)
          fail($sformatf("%s: first read after presetn: DMTC_DURATION_0 %08h", label, data));
        check_snapshot_rate(label);
        check_shadow({label, ", reset value"});
        expect_unarmed(label);
        probe_duration(1'b1, label);
        restore_step_state(label);
      end

      // Both resets together, stepped in pclk cycles after a configuration write
      for (int k = 0; k < 8; k++) begin
        label = $sformatf("reset_min both step %0d", k);
        apb_write(REG_DMTC_DURATION, 32'(DURATION_SMALL));
        wait_pclk(k);
        fork
          begin
            @(negedge pclk);
            presetn = 1'b0;
            wait_pclk(4);
            presetn = 1'b1;
            shadow_reset();
            apb_transfer(1'b0, REG_DMTC_DURATION, 32'h0, data, slverr, 1'b1);
            if (data !== DURATION_RESET)
              fail($sformatf("%s: first read after presetn: DMTC_DURATION_0 %08h", label, data));
          end
          begin
            @(negedge pclk);
            @(negedge clk);
            rst_n = 1'b0;
            wait_clk(8);
            rst_n = 1'b1;
          end
        join
        check_snapshot_rate(label);
        check_shadow({label, ", reset value"});
        expect_unarmed(label);
        expect_counters_zero(label);
        probe_duration(1'b1, label);
        restore_step_state(label);
      end

      // Detection after both resets at their minimum length
      rx_time_free = 1'b0;
      fork
        core_reset_pulse(8);
        apb_reset_pulse(4);
      join
      check_snapshot_rate("reset_min final");
      note($sformatf("reset_min: snapshot rate read after %0d resets, at most %0d snapshots in %0d pclk cycles",
                     rate_checks, rate_most, RATE_CYCLES));
      wait_config_done("reset_min final");
      first_phase("reset_min, after the stepped resets", counts_end);
    endtask

    // RUN: CARRIER_OFF
    // The case's timed write clears CTRL bits. The second pass sends presetn alone at that period instead, whose
    // defaults disable every carrier, and then programs the case again with CTRL as the write leaves it.
    task automatic run_carrier_off();
      counters_t counts_end;
      counters_t counts_start;
      int clear_at;

      load_case("carrier_off");
      if (timed_count != 1 || timed_words[0][43:32] != REG_CTRL)
        fatal_fail("carrier_off: the case must hold exactly one timed write, to CTRL");
      clear_at = int'(timed_words[0][75:44]);
      initial_reset(1'b0);
      first_phase("carrier_off, CTRL write", counts_end);
      check_irq_bits("carrier_off, CTRL write", counts_end);
      check_cell_table("carrier_off, CTRL write");

      initial_reset(1'b0);
      read_counters(counts_start);
      got_words.delete();
      got_times.delete();
      rewind_time();
      apply_apb_file();
      wait_armed("carrier_off, presetn");
      sample_next = 0;
      fork
        drive_samples(0, sample_count);
        begin
          wait (sample_next > clear_at);
          apb_reset_pulse(4);
          for (int i = 0; i < apb_count; i++)
            apb_write(apb_words[i][43:32],
                      apb_words[i][43:32] == REG_CTRL ? timed_words[0][31:0] : apb_words[i][31:0]);
        end
      join
      note($sformatf("carrier_off: presetn at period %0d", clear_at));
      drain_pipeline("carrier_off, presetn");
      read_counters(counts_end);
      compare_reports("carrier_off, presetn", KEEP_TYPE);
      check_counters("carrier_off, presetn", counts_start, counts_end, got_words.size(), 1'b0);
      check_cell_table("carrier_off, presetn");
    endtask

    // RUN: OPENING
    // apb_timed.hex holds one write a line as sample period, address and data, in period order.
    logic [75:0] opening_writes [0:APB_DEPTH-1];
    int          opening_write_count;

    task automatic load_opening_writes(input string name);
      logic [75:0] mark;
      mark = '1;
      for (int i = 0; i < APB_DEPTH; i++)
        opening_writes[i] = mark;
      $readmemh({cases_dir, "/", name, "/apb_timed.hex"}, opening_writes);
      opening_write_count = 0;
      while (opening_write_count < APB_DEPTH && opening_writes[opening_write_count] !== mark)
        opening_write_count++;
      if (opening_write_count == 0 || opening_write_count == APB_DEPTH)
        fatal_fail($sformatf("case %s: apb_timed.hex missing or holding %0d lines", name, opening_write_count));
      for (int i = 0; i < opening_write_count; i++)
        if (int'(opening_writes[i][75:44]) >= sample_count ||
            (i > 0 && opening_writes[i][75:44] < opening_writes[i - 1][75:44]))
          fatal_fail($sformatf("case %s: timed write %0d at period %0d out of order or after the last sample", name,
                               i, opening_writes[i][75:44]));
    endtask

    // Periods in which no carrier has a sample are left out, so rx_time jumps with the next sample.
    task automatic drive_sampled_periods();
      int first;
      first = 0;
      for (int t = 0; t <= sample_count; t++)
        if (t == sample_count || rx_words[t][259:256] == 4'h0) begin
          if (t > first)
            drive_samples(first, t);
          first = t + 1;
        end
    endtask

    // Each timed write goes out once the sample of its period has been driven.
    task automatic run_opening(input string name);
      counters_t counts_start;
      counters_t counts_end;
      load_case(name);
      load_opening_writes(name);
      initial_reset(1'b0);
      read_counters(counts_start);
      got_words.delete();
      got_times.delete();
      rewind_time();
      apply_apb_file();
      wait_armed(name);
      sample_next = 0;
      fork
        drive_sampled_periods();
        for (int i = 0; i < opening_write_count; i++) begin
          wait (sample_next > int'(opening_writes[i][75:44]));
          apb_write(opening_writes[i][43:32], opening_writes[i][31:0]);
        end
      join
      drain_pipeline(name);
      read_counters(counts_end);
      compare_reports(name, KEEP_TYPE);
      check_counters(name, counts_start, counts_end, got_words.size(), 1'b0);
      check_irq_bits(name, counts_end);
      check_cell_table(name);
    endtask

    // RUN: LONG_WINDOW
    // stretches.hex holds one stretch of sample periods a line, as the period count (8 hex digits), the spacing in
    // clk cycles (4) and the source (1): 0 takes the next line of rx.hex in each period, 1 repeats the next line
    // throughout the stretch.
    localparam int STRETCH_DEPTH = 64;
    logic [51:0] stretch_words [0:STRETCH_DEPTH-1];
    int          stretch_count;
    int          stretch_periods;

    task automatic load_stretches(input string name);
      logic [51:0] mark;
      int lines;
      longint cycles;
      mark = '1;
      for (int i = 0; i < STRETCH_DEPTH; i++)
        stretch_words[i] = mark;
      $readmemh({cases_dir, "/", name, "/stretches.hex"}, stretch_words);
      stretch_count = 0;
      while (stretch_count < STRETCH_DEPTH && stretch_words[stretch_count] !== mark)
        stretch_count++;
      if (stretch_count == 0 || stretch_count == STRETCH_DEPTH)
        fatal_fail($sformatf("case %s: stretches.hex missing or holding %0d lines", name, stretch_count));

      lines = 0;
      cycles = 0;
      stretch_periods = 0;
      for (int i = 0; i < stretch_count; i++) begin
        if (stretch_words[i][3:0] > 4'd1 || stretch_words[i][19:4] < 16'd8 || stretch_words[i][51:20] == 0)
          fatal_fail($sformatf("case %s: stretch %0d reads %013h", name, i, stretch_words[i]));
        lines += (stretch_words[i][3:0] == 4'd0) ? int'(stretch_words[i][51:20]) : 1;
        stretch_periods += int'(stretch_words[i][51:20]);
        cycles += longint'(stretch_words[i][51:20]) * longint'(stretch_words[i][19:4]);
      end
      if (lines != sample_count)
        fatal_fail($sformatf("case %s: the stretches take %0d lines of rx.hex, which holds %0d", name, lines,
                             sample_count));
      watchdog_cycles = longint'(clk_cycles) + 3000000 + 2 * cycles;
      note($sformatf("case %s: %0d stretches, %0d periods in %0d cycles", name, stretch_count, stretch_periods, cycles));
    endtask

    task automatic drive_stretches();
      int line;
      int period;
      int periods;
      int spacing;
      line = 0;
      period = 0;
      for (int i = 0; i < stretch_count; i++) begin
        periods = int'(stretch_words[i][51:20]);
        spacing = int'(stretch_words[i][19:4]);
        for (int t = 0; t < periods; t++)
          drive_period(period + t, rx_words[stretch_words[i][3:0] == 4'd0 ? line + t : line], spacing);
        line += (stretch_words[i][3:0] == 4'd0) ? periods : 1;
        period += periods;
      end
    endtask

    // The fast stretches overrun the array on purpose, so SKIP_COUNT must rise, while JOB_LATE must not.
    task automatic run_long_window();
      counters_t counts_start;
      counters_t counts_end;
      load_case("long_window");
      load_stretches("long_window");
      skips_allowed = 1'b1;
      initial_reset(1'b0);
      read_counters(counts_start);
      got_words.delete();
      got_times.delete();
      rewind_time();
      apply_apb_file();
      wait_armed("long_window");
      sample_next = 0;
      drive_stretches();
      drain_pipeline("long_window");
      read_counters(counts_end);
      compare_reports("long_window", KEEP_TYPE);
      check_counters("long_window", counts_start, counts_end, got_words.size(), 1'b0);
      check_positions("long_window", counts_start, counts_end);
      if (counts_end.skip == counts_start.skip)
        fail("long_window: SKIP_COUNT stayed unchanged through the fast stretches");
      if (counts_end.job_late != counts_start.job_late)
        fail($sformatf("long_window: JOB_LATE rose by %0d, the case leaves the verifier enough time",
                       16'(counts_end.job_late - counts_start.job_late)));
      check_irq_bits("long_window", counts_end);
      check_cell_table("long_window");
    endtask

    // RUN: BACKPRESSURE
    task automatic run_backpressure();
      counters_t counts_end;
      counters_t counts_start;
      logic [63:0] pushed [$];
      logic [31:0] data;
      int replays;
      int kept;

      load_case("burst");
      if (expected_count == 0)
        fatal_fail("burst: the case has no reports, so backpressure cannot be shown");
      initial_reset(1'b0);

      // Random rpt_ready, every report once and in order
      ready_mode = 1;
      first_phase("backpressure, random rpt_ready", counts_end);
      check_irq_bits("backpressure, random rpt_ready", counts_end);
      ready_mode = 0;
      check_cell_table("backpressure, random rpt_ready");

      // rpt_ready held low until more words were pushed than the port holds
      core_reset_pulse(12);
      expect_unarmed("backpressure, core reset");
      ready_mode = 2;
      replays = 0;
      got_words.delete();
      got_times.delete();
      read_counters(counts_start);
      while (pushed.size() <= REPORT_CAPACITY) begin
        rewind_time();
        reopen_windows();
        wait_armed("backpressure, held");
        for (int i = 0; i < expected_count; i++)
          pushed.push_back(expected_word(i, replays == 0 ? KEEP_TYPE : TRACKED_TYPE));
        drive_samples(0, sample_count);
        replays++;
      end
      drain_pipeline("backpressure, held");
      if (got_words.size() != 0)
        fail($sformatf("backpressure: %0d words taken while rpt_ready was low", got_words.size()));
      read_counters(counts_end);
      ready_mode = 0;
      wait_clk(200);

      kept = got_words.size();
      if (kept != REPORT_CAPACITY)
        fail($sformatf("backpressure: %0d words came out after the stall, the port holds %0d", kept, REPORT_CAPACITY));
      for (int i = 0; i < kept && i < pushed.size(); i++)
        if (got_words[i] !== pushed[i])
          fail($sformatf("backpressure: word %0d after the stall:\n    expected %s\n    got      %s", i,
                         describe(pushed[i]), describe(got_words[i])));
      if (int'(16'(counts_end.rpt_drop - counts_start.rpt_drop)) != pushed.size() - REPORT_CAPACITY)
        fail($sformatf("backpressure: RPT_DROP rose by %0d, %0d of %0d words could not be held",
                       counts_end.rpt_drop - counts_start.rpt_drop, pushed.size() - REPORT_CAPACITY, pushed.size()));
      if (int'(16'(counts_end.confirm - counts_start.confirm)) != pushed.size())
        fail($sformatf("backpressure: CONFIRM_COUNT rose by %0d over %0d replays, expected %0d",
                       counts_end.confirm - counts_start.confirm, replays, pushed.size()));
      note($sformatf("backpressure: %0d words pushed in %0d replays, %0d kept, %s", pushed.size(), replays, kept,
                     counters_text(counts_end)));

      // Dropped-report interrupt
      apb_read(REG_IRQ_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("backpressure: IRQ_STATUS %08h without bit 0", data));
      apb_write(REG_IRQ_ENABLE, 32'h1);
      check_irq_pin(1'b1, "backpressure, IRQ_ENABLE bit 0");
      apb_write(REG_IRQ_STATUS, 32'h1);
      check_irq_pin(1'b0, "backpressure, bit 0 cleared");

      // Words held in the port are discarded by a core reset
      rewind_time();
      reopen_windows();
      wait_armed("backpressure, held before core reset");
      ready_mode = 2;
      got_words.delete();
      got_times.delete();
      drive_samples(0, sample_count);
      drain_pipeline("backpressure, held before core reset");
      core_reset_pulse(8);
      ready_mode = 0;
      expect_unarmed("backpressure, core reset with words held");
      if (got_words.size() != 0)
        fail($sformatf("backpressure: %0d words came out after a core reset, first %s", got_words.size(),
                       describe(got_words[0])));
    endtask

  endclass

  bench_sequences sequences;

  // MAIN
  string run_names [$];

  initial begin
    if (!$value$plusargs("cases_dir=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    sequences = new();
    sequences.wait_clk(1);
    note($sformatf("test %s, clk period %0.5f ns, pclk period %0.1f ns", test_name, clk_period_ns, pclk_period_ns));

    // A run may chain several tests, separated by commas, because the bench has at most twelve runs.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    foreach (run_names[n])
      case (run_names[n])
        "workload":     sequences.run_workload();
        "detect":       sequences.run_case("detect");
        "cluster":      sequences.run_case("cluster");
        "overload":     sequences.run_case("overload");
        // The slots and positions cases run here as well, because the bench has at most twelve runs.
        "samepss": begin
          sequences.run_case("samepss");
          sequences.run_case("slots");
          sequences.run_case("positions");
        end
        "celltable":    sequences.run_case("celltable");
        "wrap":         sequences.run_case("wrap");
        "apb":          sequences.run_apb();
        "reset_core":   sequences.run_reset_core();
        "reset_apb":    sequences.run_reset_apb();
        "reset_min":    sequences.run_reset_min();
        "backpressure": sequences.run_backpressure();
        "pairs":        sequences.run_case("pairs");
        "flush":        sequences.run_case("flush");
        "carrier_off":  sequences.run_carrier_off();
        "opening":      sequences.run_opening("opening");
        "long_window":  sequences.run_long_window();
        default:        fatal_fail({"unknown test ", run_names[n], " in +test=", test_name});
      endcase

    sequences.wait_clk(16);
    $display("FIGURE cycles %0d", clk_cycles);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $fatal(1, "run failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
