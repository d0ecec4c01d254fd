`timescale 1ps/1ps

module apb_irq_tb;

  localparam logic [11:0] REG_CAPS = 12'h004;
  localparam logic [11:0] REG_REVISION = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h038;
  localparam logic [11:0] REG_SNAPSHOT_COUNT = 12'h09C;
  localparam logic [11:0] REG_CSI_DROP = 12'h444;
  localparam logic [31:0] BIT5 = 32'h0000_0020;

  localparam int HALF_CLK = 452;          // ps, clk runs only in bursts
  localparam int SEND_CYCLES = 5;         // one snapshot, far short of the next acknowledge
  localparam int QUIET_CYCLES = 48;       // no snapshot is sent this long after a core reset
  localparam int SETTLE_PCLK = 6;         // capture, bit 5 and irq, acknowledge back
  localparam int APB_WAIT_LIMIT = 8;
  localparam int EDGE_LIMIT = 12;
  localparam int FAIL_LINES = 20;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] csi_drop = 16'h8001;

  int          errors = 0;
  int          checks = 0;
  int          snapshots = 0;    // SNAPSHOT_COUNT expected after the last snapshot
  bit          irq_quiet = 1'b0; // bit 5 disabled, so irq must stay low
  bit          irq_known = 1'b0;
  logic [31:0] enable_value = '0;

  // Every core-side input but csi_drop is held at a quiet value, so IRQ_STATUS bits 0 to 4 stay 0.
  apb_regs dut (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .carrier_enable(),
    .thr_pss(),
    .thr_sss(),
    .thr_crs(),
    .jitter_tol(),
    .cell_select(),
    .period(),
    .duration(),
    .config_capture(),
    .open_load(),
    .open_clear(),
    .open_value(),
    .csi_enable(),
    .csi_from_pci(),
    .csi_config(),
    .csi_identity(),
    .armed(4'd0),
    .need_open(4'd0),
    .window_in(4'd0),
    .corr_count(32'd0),
    .skip_count(16'd0),
    .cand_count(16'd0),
    .cand_drop(16'd0),
    .job_late(16'd0),
    .confirm_count(16'd0),
    .rpt_drop(16'd0),
    .csi_count(16'd0),
    .csi_drop(csi_drop),
    .cell_snapshot(64'd0),
    .cell_snapshot_valid(1'b0)
  );

  // CLOCKS
  always #5000 pclk = ~pclk;

  // clk runs only when a task asks for cycles, which keeps the snapshots under the bench's control.
  task automatic core_cycles(input int cycles);
    repeat (cycles) begin
      #HALF_CLK clk = 1'b1;
      #HALF_CLK clk = 1'b0;
    end
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // RESULTS
  function automatic void fail(input string message);
    errors++;
    if (errors <= FAIL_LINES)
      $display("apb_irq: FAIL %s at %0t ps", message, $time);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  always @(posedge pclk) begin
    #1;
    if (irq_known && $isunknown(irq))
      fail("irq is unknown");
    if (irq_quiet && irq !== 1'b0)
      fail($sformatf("irq is %b with IRQ_ENABLE %02h", irq, enable_value));
  end

  // APB MASTER
  // Inputs change on the falling edge. The transfer starts at the falling edge it is called on.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int waits;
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
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("no apb_pready for the transfer at %03h", addr));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("the %s of %03h answered PSLVERR %b", write ? "write" : "read", addr, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge pclk);
    apb_transfer(1'b0, addr, 32'd0, data);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge pclk);
    apb_transfer(1'b1, addr, data, unused);
    if (addr == REG_IRQ_ENABLE)
      enable_value = data;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string label);
    logic [31:0] data;
    apb_read(addr, data);
    check(data === expected, $sformatf("%s: %03h read %08h, expected %08h", label, addr, data, expected));
  endtask

  // SNAPSHOTS
  // From the idle state (last snapshot acknowledged, the core not yet told) the burst sends exactly
  // one snapshot, at its third clk edge, so every snapshot lands at the same pclk edge after it.
  task automatic send_snapshot(input logic [15:0] value);
    csi_drop = value;
    @(negedge pclk);
    core_cycles(SEND_CYCLES);
  endtask

  // One snapshot of value: SNAPSHOT_COUNT moves by one, CSI_DROP shows the value and IRQ_STATUS
  // holds bit 5 alone or nothing. A set bit goes through irq by its enable and is cleared.
  task automatic step(input logic [15:0] value, input bit expect_set, input string label);
    logic [31:0] data;
    send_snapshot(value);
    wait_pclk(SETTLE_PCLK);
    snapshots++;
    expect_read(REG_SNAPSHOT_COUNT, snapshots, label);
    expect_read(REG_CSI_DROP, value, label);
    apb_read(REG_IRQ_STATUS, data);
    check(data === (expect_set ? BIT5 : 32'd0),
          $sformatf("%s: IRQ_STATUS read %08h, expected %08h", label, data, expect_set ? BIT5 : 32'd0));
    check(irq === (expect_set && enable_value[5]),
          $sformatf("%s: irq %b with bit 5 %b and IRQ_ENABLE %02h", label, irq, expect_set, enable_value));
    if (data[5] === 1'b1) begin
      apb_write(REG_IRQ_STATUS, BIT5);
      expect_read(REG_IRQ_STATUS, 32'd0, {label, ", after the W1C"});
      check(irq === 1'b0, $sformatf("%s: irq %b after the W1C", label, irq));
    end
  endtask

  task automatic enable(input logic [31:0] value);
    irq_quiet = 1'b0;
    apb_write(REG_IRQ_ENABLE, value);
    expect_read(REG_IRQ_ENABLE, value & 32'h3F, "IRQ_ENABLE read back");
    irq_quiet = !value[5];
  endtask

  // First pclk edge after the falling edge the fork starts on at which irq reads level
  task automatic irq_edge(input logic level, output int found);
    found = 0;
    @(negedge pclk);
    for (int edge_index = 1; edge_index <= EDGE_LIMIT && found == 0; edge_index++) begin
      @(posedge pclk);
      #1;
      if (irq === level)
        found = edge_index;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [15:0] value;
    int rise;
    int fall;
    int offset;
    int count;

    // Bring-up: both resets, then clk runs freely for about 1 us with CSI_DROP standing at 0x8001
    fork
      begin
        core_cycles(60);
        core_rst_n = 1'b1;
        core_cycles(1100);
      end
      begin
        wait_pclk(10);
        apb_rst_n = 1'b1;
      end
    join
    irq_known = 1'b1;

    expect_read(REG_REVISION, 32'h0000_0030, "REVISION");
    expect_read(REG_CAPS, 32'h0000_0143, "CAPS");
    expect_read(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after presetn");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after snapshots of a standing nonzero CSI_DROP");
    expect_read(REG_CSI_DROP, 32'h8001, "CSI_DROP after the bring-up");
    apb_read(REG_SNAPSHOT_COUNT, data);
    check(data > 32'd10 && data < 32'd1000, $sformatf("SNAPSHOT_COUNT %0d after 1 us of snapshots", data));
    check(irq === 1'b0, "irq after presetn");

    // A burst after the free run may send at its first clk edge; the one after it starts from idle.
    wait_pclk(SETTLE_PCLK);
    send_snapshot(16'h8001);
    wait_pclk(SETTLE_PCLK);
    apb_read(REG_SNAPSHOT_COUNT, data);
    snapshots = int'(data[15:0]);
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS, CSI_DROP standing");

    // IRQ_ENABLE
    enable(BIT5);
    enable(32'hFFFF_FFFF);
    enable(32'h0000_001F);
    enable(32'd0);

    // WALKING ONE, BIT 5 DISABLED
    // Each bit alone changes, stands and returns, so a compare that skips a bit or a reference bit
    // stuck at 0 shows. irq must stay low throughout.
    enable(32'h0000_001F);
    step(16'h0000, 1'b1, "0x8001 to 0x0000");
    step(16'h0000, 1'b0, "0x0000 standing");
    for (int b = 0; b < 16; b++) begin
      value = 16'h0001 << b;
      step(value, 1'b1, $sformatf("0x0000 to 0x%04h", value));
      step(value, 1'b0, $sformatf("0x%04h standing", value));
      step(16'h0000, 1'b1, $sformatf("0x%04h to 0x0000", value));
      step(16'h0000, 1'b0, "0x0000 standing");
    end

    // WALKING ZERO, BIT 5 ENABLED
    // The same with the bits inverted catches a reference bit stuck at 1, and irq follows bit 5.
    enable(BIT5);
    step(16'hFFFF, 1'b1, "0x0000 to 0xFFFF");
    step(16'hFFFF, 1'b0, "0xFFFF standing");
    for (int b = 0; b < 16; b++) begin
      value = ~(16'h0001 << b);
      step(value, 1'b1, $sformatf("0xFFFF to 0x%04h", value));
      step(value, 1'b0, $sformatf("0x%04h standing", value));
      step(16'hFFFF, 1'b1, $sformatf("0x%04h to 0xFFFF", value));
      step(16'hFFFF, 1'b0, "0xFFFF standing");
    end

    // W1C AND ENABLE
    // A write of 0 to bit 5 keeps it, and irq follows the enable while the bit stays set.
    send_snapshot(16'h1234);
    wait_pclk(SETTLE_PCLK);
    snapshots++;
    expect_read(REG_IRQ_STATUS, BIT5, "0xFFFF to 0x1234");
    check(irq === 1'b1, "irq with bit 5 set and enabled");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFDF);
    expect_read(REG_IRQ_STATUS, BIT5, "bit 5 after a W1C of every other bit");
    enable(32'h0000_001F);
    check(irq === 1'b0, "irq with bit 5 set and IRQ_ENABLE 0x1F");
    enable(32'hFFFF_FFFF);
    check(irq === 1'b1, "irq with bit 5 set and enabled again");
    apb_write(REG_IRQ_STATUS, BIT5);
    expect_read(REG_IRQ_STATUS, 32'd0, "bit 5 after its W1C");
    check(irq === 1'b0, "irq after the W1C of bit 5");
    enable(BIT5);
    step(16'h1234, 1'b0, "0x1234 standing");

    // CORE RESET
    // The core's counters return to 0. The reset may turn the request over and so bring the held
    // bus once more, which changes nothing.
    core_rst_n = 1'b0;
    csi_drop = 16'h0000;
    core_cycles(8);
    core_rst_n = 1'b1;
    core_cycles(QUIET_CYCLES);
    wait_pclk(SETTLE_PCLK);
    send_snapshot(16'h0000);
    wait_pclk(SETTLE_PCLK);
    apb_read(REG_SNAPSHOT_COUNT, data);
    count = int'(data[15:0]) - snapshots;
    check(count == 1 || count == 2, $sformatf("core reset: %0d snapshots, expected 1 or 2", count));
    snapshots = int'(data[15:0]);
    expect_read(REG_CSI_DROP, 32'd0, "core reset from 0x1234");
    expect_read(REG_IRQ_STATUS, BIT5, "core reset from 0x1234");
    check(irq === 1'b1, "irq after the core reset from 0x1234");
    apb_write(REG_IRQ_STATUS, BIT5);
    step(16'h0000, 1'b0, "0x0000 standing after the core reset");

    core_rst_n = 1'b0;
    core_cycles(8);
    core_rst_n = 1'b1;
    core_cycles(QUIET_CYCLES);
    wait_pclk(SETTLE_PCLK);
    send_snapshot(16'h0000);
    wait_pclk(SETTLE_PCLK);
    apb_read(REG_SNAPSHOT_COUNT, data);
    snapshots = int'(data[15:0]);
    expect_read(REG_IRQ_STATUS, 32'd0, "core reset from 0x0000");
    step(16'h0000, 1'b0, "0x0000 standing after the second core reset");

    // APB RESET
    // Bit 5 set and enabled goes at presetn. The first snapshot after it differs from the last
    // one before and from 0, and only loads the reference.
    step(16'h00FF, 1'b1, "0x0000 to 0x00FF");
    send_snapshot(16'h0F0F);
    wait_pclk(SETTLE_PCLK);
    check(irq === 1'b1, "irq before presetn");
    @(negedge pclk);
    apb_rst_n = 1'b0;
    irq_quiet = 1'b1;
    csi_drop = 16'h5A5A;
    wait_pclk(4);
    apb_rst_n = 1'b1;
    enable_value = '0;
    wait_pclk(4);
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after presetn");
    expect_read(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after presetn");
    expect_read(REG_SNAPSHOT_COUNT, 32'd0, "SNAPSHOT_COUNT after presetn");
    snapshots = 0;
    enable(BIT5);
    step(16'h5A5A, 1'b0, "first snapshot after presetn, 0x5A5A");
    step(16'h5A5A, 1'b0, "0x5A5A standing");
    step(16'hA5A5, 1'b1, "0x5A5A to 0xA5A5");

    @(negedge pclk);
    apb_rst_n = 1'b0;
    wait_pclk(4);
    apb_rst_n = 1'b1;
    enable_value = '0;
    irq_quiet = 1'b1;
    wait_pclk(4);
    snapshots = 0;
    step(16'hFFFF, 1'b0, "first snapshot after presetn, 0xFFFF");
    step(16'hFFFF, 1'b0, "0xFFFF standing");
    step(16'h7FFF, 1'b1, "0xFFFF to 0x7FFF");

    // SET AND CLEAR IN ONE CYCLE
    // The edge at which a snapshot sets bit 5 is taken from irq's rise, and the W1C's own delay to
    // irq from irq's fall. A W1C started that far ahead of the rise meets the set in one cycle, one
    // a cycle earlier clears first and one a cycle later clears after.
    enable(BIT5);
    fork
      send_snapshot(16'h0001);
      irq_edge(1'b1, rise);
    join
    wait_pclk(SETTLE_PCLK);
    snapshots++;
    check(rise > 0, "irq did not rise after a snapshot that sets bit 5");
    fork
      begin
        @(negedge pclk);
        apb_transfer(1'b1, REG_IRQ_STATUS, BIT5, data);
      end
      irq_edge(1'b0, fall);
    join
    check(fall > 0, "irq did not fall after the W1C of bit 5");
    expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the W1C");
    offset = rise - fall;
    check(rise > 0 && fall > 0 && offset >= 1 && offset <= EDGE_LIMIT - 2,
          $sformatf("irq rises %0d and falls %0d pclk edges after the burst or the W1C", rise, fall));
    $display("apb_irq: irq rises %0d pclk edges after the snapshot burst and falls %0d after the W1C starts",
             rise, fall);

    if (offset >= 1) begin
      for (int shift = -1; shift <= 1; shift++) begin
        value = 16'h0002 << (shift + 1);
        fork
          send_snapshot(value);
          begin
            @(negedge pclk);
            repeat (offset + shift) @(negedge pclk);
            apb_transfer(1'b1, REG_IRQ_STATUS, BIT5, data);
          end
        join
        wait_pclk(SETTLE_PCLK);
        snapshots++;
        expect_read(REG_IRQ_STATUS, shift <= 0 ? BIT5 : 32'd0,
                    $sformatf("W1C %0d cycle(s) from the set (-1 before, 0 with it, 1 after)", shift));
        apb_write(REG_IRQ_STATUS, BIT5);
        expect_read(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS cleared after the trial");
      end
    end
    expect_read(REG_SNAPSHOT_COUNT, snapshots, "SNAPSHOT_COUNT at the end");

    if (errors != 0) begin
      $display("apb_irq: FAIL %0d of %0d checks", errors, checks);
      $fatal(1, "apb_irq: FAIL");
    end
    $display("apb_irq: PASS, %0d checks", checks);
    $finish;
  end

endmodule
