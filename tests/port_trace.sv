`timescale 1ns/1ps

module port_trace;

  drsd_tb bench ();

  // CORE CLOCK PORTS
  logic [81:0] core_last;
  logic [81:0] core_now;
  bit          core_started = 1'b0;

  always @(posedge bench.clk) begin
    core_now = {bench.rpt_valid, bench.rpt_data, bench.scan_out, bench.irq};
    if (!core_started || core_now !== core_last)
      $display("PORT clk %0d rpt_valid %b rpt_data %h scan_out %h irq %b", bench.clk_cycles, bench.rpt_valid,
               bench.rpt_data, bench.scan_out, bench.irq);
    core_last = core_now;
    core_started = 1'b1;
  end

  // APB CLOCK PORTS
  logic [34:0] apb_last;
  logic [34:0] apb_now;
  bit          apb_started = 1'b0;
  longint      pclk_cycles = 0;

  always @(posedge bench.pclk) begin
    apb_now = {bench.apb_prdata, bench.apb_pready, bench.apb_pslverr, bench.irq};
    if (!apb_started || apb_now !== apb_last)
      $display("PORT pclk %0d prdata %h pready %b pslverr %b irq %b", pclk_cycles, bench.apb_prdata,
               bench.apb_pready, bench.apb_pslverr, bench.irq);
    apb_last = apb_now;
    apb_started = 1'b1;
    pclk_cycles++;
  end

  final
    $display("PORT end clk %0d pclk %0d", bench.clk_cycles, pclk_cycles);

endmodule
