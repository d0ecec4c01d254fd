`timescale 1ps/10fs

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 3;          // two synchronizer stages and the register behind them
  localparam int CORE_RUN_CYCLES = 1760;
  localparam int APB_RUN_CYCLES = 160;
  localparam int STATUS_READS = 30;       // reads of STATUS that software waits for
  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] STATUS = 12'h030;
  localparam logic [11:0] IRQ_ENABLE = 12'h038;
  localparam logic [11:0] SNAPSHOT_COUNT = 12'h09C;
  localparam logic [13:0] STATUS_DEFAULTS = 14'h1F00;   // configured, every carrier disabled and needing an opening
  localparam logic [13:0] STATUS_ARMED = 14'h100F;      // configured, every carrier armed, no window
  localparam logic [23:0] OPENING = 24'd307200;         // 10 ms ahead of rx_time
  // thresholds of the clean-channel set, every carrier's period, duration and opening, then CTRL
  localparam logic [11:0] CONFIG_ADDRESS [17] = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h054, 12'h058,
                                                   12'h064, 12'h068, 12'h074, 12'h078, 12'h040, 12'h050, 12'h060,
                                                   12'h070, 12'h020, CTRL};
  localparam logic [31:0] CONFIG_DATA [17] = '{32'd48, 32'd150, 32'd150, 32'd1228800, 32'd184320, 32'd1228800,
                                                32'd184320, 32'd1228800, 32'd184320, 32'd1228800, 32'd184320,
                                                32'(OPENING), 32'(OPENING), 32'(OPENING), 32'(OPENING), 32'd3, 32'hF};
  // STATUS, IRQ_STATUS, the counters, SNAPSHOT_COUNT and CELL_VALID
  localparam logic [11:0] SNAPSHOT_REGISTERS [11] = '{12'h030, 12'h034, 12'h080, 12'h084, 12'h088, 12'h08C, 12'h090,
                                                       12'h094, 12'h098, 12'h09C, 12'h0A8};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  int          errors = 0;
  int          reads = 0;
  int          unknown_reads = 0;
  int          unknown_read_last = -1;
  int          irq_unknown_edges = 0;
  int          irq_unknown_first = -1;
  int          irq_unknown_last = -1;
  int          pclk_count = 0;
  int          first_count_cycle = -1;
  int          last_count_cycle;
  logic [15:0] first_count;
  logic [15:0] last_count;
  bit          core_done = 1'b0;
  bit          apb_done = 1'b0;
  bit          irq_enabled = 1'b0;
  bit          configuration_checked = 1'b0;
  bit          stitched = $test$plusargs("stitched");   // scan_out carries the chains' last flip-flops
  string       status_failures [$];

  // Every input but the resets and the APB transfer is held at a known value from the start,
  // and no register has an initial value. Both resets fall together at time 0.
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
    .rx_time('0),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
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

  initial begin
    $timeformat(-12, 0, "", 0);
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= 10)
      $error("four_state: %s at %0t ps", message, $time);
  endfunction

  // CORE DOMAIN
  // rst_n is low for exactly eight rising edges. From the third edge on, rpt_valid and
  // scan_out are known and rpt_valid is low, since no sample ever arrives. In a layout netlist
  // scan_out is the last flip-flop of each chain, which may hold data that no reset clears.
  initial begin
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES + CORE_RUN_CYCLES; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count >= SYNC_EDGES) begin
        if ($isunknown(rpt_valid))
          report($sformatf("rpt_valid is %b after clk edge %0d", rpt_valid, edge_count));
        else if (rpt_valid)
          report($sformatf("rpt_valid is high after clk edge %0d", edge_count));
        if (!stitched && $isunknown(scan_out))
          report($sformatf("scan_out is %b after clk edge %0d", scan_out, edge_count));
      end
      if (edge_count == CORE_RESET_CYCLES) begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    core_done = 1'b1;
  end

  // APB DOMAIN
  // presetn is low for exactly four rising edges. apb_pready is low while the internal reset
  // holds and high from the third edge after the release. Every transfer is legal, so
  // apb_pslverr stays low, and irq stays low until IRQ_ENABLE is written. Every carrier then
  // needs an opening, so each snapshot sets IRQ_STATUS bit 4 and irq must be high at the end.
  initial begin
    for (int edge_count = 1; edge_count <= APB_RESET_CYCLES + APB_RUN_CYCLES; edge_count++) begin
      @(posedge pclk);
      #1;
      if (edge_count >= SYNC_EDGES) begin
        if ($isunknown(irq)) begin
          irq_unknown_edges++;
          if (irq_unknown_first < 0)
            irq_unknown_first = edge_count;
          irq_unknown_last = edge_count;
        end
        if ($isunknown({apb_pready, apb_pslverr, irq}))
          report($sformatf("apb_pready, apb_pslverr, irq are %b after pclk edge %0d", {apb_pready, apb_pslverr, irq}, edge_count));
        else begin
          if (apb_pready !== (edge_count >= APB_RESET_CYCLES + SYNC_EDGES))
            report($sformatf("apb_pready is %b after pclk edge %0d", apb_pready, edge_count));
          if (apb_pslverr)
            report($sformatf("apb_pslverr is high after pclk edge %0d", edge_count));
          if (irq && !irq_enabled)
            report($sformatf("irq is high after pclk edge %0d, before IRQ_ENABLE was written", edge_count));
          if (!irq && edge_count == APB_RESET_CYCLES + APB_RUN_CYCLES)
            report($sformatf("irq is low after pclk edge %0d, with every cause enabled", edge_count));
        end
      end
      if (edge_count == APB_RESET_CYCLES) begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    end
    apb_done = 1'b1;
  end

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  // APB TRANSFERS
  // Inputs change on the falling edge, and the read data is taken in the access phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    read_data = apb_prdata;
    if (!write) begin
      reads++;
      if ($isunknown(apb_prdata)) begin
        unknown_reads++;
        unknown_read_last = pclk_count;
        report($sformatf("apb_prdata is %h in the read of %03h", apb_prdata, address));
      end
      else if (address == SNAPSHOT_COUNT) begin
        if (first_count_cycle < 0) begin
          first_count = apb_prdata[15:0];
          first_count_cycle = pclk_count;
        end
        last_count = apb_prdata[15:0];
        last_count_cycle = pclk_count;
      end
    end
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // STATUS is read until it shows the core configured and nothing pending, or with settle set
  // until it holds the expected value, and it must then hold that value.
  task automatic wait_status(input logic [13:0] expected, input bit settle, input string stage);
    logic [31:0] value;
    for (int count = 1; count <= STATUS_READS; count++) begin
      apb_transfer(1'b0, STATUS, 32'h0, value);
      if (settle ? value[13:0] === expected : value[13:12] === 2'b01) begin
        if (value[13:0] !== expected)
          status_failures.push_back($sformatf("STATUS reads %h %s, expected %h", value[13:0], stage, expected));
        return;
      end
    end
    status_failures.push_back($sformatf("STATUS reads %h %s, %0d reads, expected %h", value[13:0], stage,
                                        STATUS_READS, expected));
  endtask

  // Software makes no other access until the defaults have arrived, and then every carrier must
  // be disabled, unarmed and without a window. IRQ_ENABLE is then written with every cause, and
  // a configuration enables every carrier and arms it with an opening ahead of rx_time, which
  // stays 0. The registers that the status snapshots load are read in turn until the run ends.
  initial begin
    logic [31:0] value;
    repeat (APB_RESET_CYCLES + SYNC_EDGES) @(negedge pclk);
    wait_status(STATUS_DEFAULTS, 1'b0, "after the resets");
    apb_transfer(1'b0, CTRL, 32'h0, value);
    if (value !== 32'h0)
      report($sformatf("CTRL reads %h after the resets", value));

    apb_transfer(1'b1, IRQ_ENABLE, 32'hFFFF_FFFF, value);
    irq_enabled = 1'b1;
    foreach (CONFIG_ADDRESS[i])
      apb_transfer(1'b1, CONFIG_ADDRESS[i], CONFIG_DATA[i], value);
    wait_status(STATUS_ARMED, 1'b1, "after the configuration");
    configuration_checked = 1'b1;

    while (!apb_done)
      foreach (SNAPSHOT_REGISTERS[i])
        if (!apb_done)
          apb_transfer(1'b0, SNAPSHOT_REGISTERS[i], 32'h0, value);
  end

  // RESULT
  // One status request in flight gives a snapshot every 3 pclk cycles, so SNAPSHOT_COUNT must
  // advance by no more than one in 2 cycles and at least one in 10 between its first and last reads.
  // The unknown irq edges and reads are summed here, since only the first failures are printed, and
  // the STATUS failures are printed here in full.
  initial begin
    wait (core_done && apb_done);
    if (irq_unknown_edges != 0)
      $display("four_state: irq is x after %0d pclk edges, from edge %0d to edge %0d of %0d", irq_unknown_edges,
               irq_unknown_first, irq_unknown_last, APB_RESET_CYCLES + APB_RUN_CYCLES);
    if (unknown_reads != 0)
      $display("four_state: apb_prdata is x in %0d of %0d reads, the last after pclk edge %0d", unknown_reads, reads,
               unknown_read_last);
    if (!configuration_checked)
      status_failures.push_back("STATUS was not read after the configuration before the run ended");
    foreach (status_failures[i]) begin
      errors++;
      $display("four_state: %s", status_failures[i]);
    end
    if (first_count_cycle < 0 || last_count_cycle - first_count_cycle < 40)
      report("SNAPSHOT_COUNT was not read twice 40 pclk cycles apart");
    else if (2 * int'(last_count - first_count) > last_count_cycle - first_count_cycle ||
             10 * int'(last_count - first_count) < last_count_cycle - first_count_cycle)
      report($sformatf("SNAPSHOT_COUNT advanced from %0d to %0d in %0d pclk cycles", first_count, last_count,
                       last_count_cycle - first_count_cycle));
    if (errors != 0)
      $fatal(1, "four_state: %0d failures", errors);
    $display("four_state: PASS, %0d clk and %0d pclk edges and %0d reads checked",
             CORE_RESET_CYCLES + CORE_RUN_CYCLES - SYNC_EDGES + 1, APB_RESET_CYCLES + APB_RUN_CYCLES - SYNC_EDGES + 1, reads);
    $finish;
  end

endmodule
