`timescale 1ps/10fs

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 3;          // two synchronizer stages and the register behind them
  localparam int CORE_RUN_CYCLES = 1100;
  localparam int APB_RUN_CYCLES = 100;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;
  int          errors = 0;
  bit          core_done = 1'b0;
  bit          apb_done = 1'b0;

  // Every input but the resets is held at a known value from the start, and no register
  // has an initial value.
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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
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
    if (errors <= 10)
      $error("four_state: %s at %0t ps", message, $time);
  endfunction

  // CORE DOMAIN
  // rst_n is low for exactly eight rising edges. From the third edge on, rpt_valid and
  // scan_out are known and rpt_valid is low, since no sample ever arrives.
  initial begin
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES + CORE_RUN_CYCLES; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count >= SYNC_EDGES) begin
        if ($isunknown(rpt_valid))
          report($sformatf("rpt_valid is %b after clk edge %0d", rpt_valid, edge_count));
        else if (rpt_valid)
          report($sformatf("rpt_valid is high after clk edge %0d", edge_count));
        if ($isunknown(scan_out))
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
  // holds and high from the third edge after the release. No transfer is made, so
  // apb_pslverr and irq (every interrupt disabled at reset) stay low.
  initial begin
    for (int edge_count = 1; edge_count <= APB_RESET_CYCLES + APB_RUN_CYCLES; edge_count++) begin
      @(posedge pclk);
      #1;
      if (edge_count >= SYNC_EDGES) begin
        if ($isunknown({apb_pready, apb_pslverr, irq}))
          report($sformatf("apb_pready, apb_pslverr, irq are %b after pclk edge %0d", {apb_pready, apb_pslverr, irq}, edge_count));
        else begin
          if (apb_pready !== (edge_count >= APB_RESET_CYCLES + SYNC_EDGES))
            report($sformatf("apb_pready is %b after pclk edge %0d", apb_pready, edge_count));
          if (apb_pslverr)
            report($sformatf("apb_pslverr is high after pclk edge %0d", edge_count));
          if (irq)
            report($sformatf("irq is high after pclk edge %0d", edge_count));
        end
      end
      if (edge_count == APB_RESET_CYCLES) begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    end
    apb_done = 1'b1;
  end

  // RESULT
  initial begin
    wait (core_done && apb_done);
    if (errors != 0)
      $fatal(1, "four_state: %0d failures", errors);
    $display("four_state: PASS, %0d clk and %0d pclk edges checked", CORE_RESET_CYCLES + CORE_RUN_CYCLES - SYNC_EDGES + 1,
             APB_RESET_CYCLES + APB_RUN_CYCLES - SYNC_EDGES + 1);
    $finish;
  end

endmodule
