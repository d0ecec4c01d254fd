`timescale 1ps/1ps

module status_crossing_tb;

  localparam int CLK_HALF_PS = 452;
  localparam int PCLK_HALF_PS = 5000;
  localparam int PHASES = 4;
  localparam int SETTLE_CYCLES = 4;      // pclk cycles after the release before counting
  localparam int WINDOW_CYCLES = 30;     // pclk cycles counted
  localparam int RUN_CYCLES = 40;        // pclk cycles of each run
  localparam int LENGTHS [2] = '{8, 20};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        snapshot_new;
  logic [15:0] snapshot_count;
  int          failures [2];
  int          errors = 0;

  // Core inputs are held, and the APB side stays out of reset.
  status_crossing dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .corr_count(32'd1),
    .skip_count(16'd2),
    .cand_count(16'd3),
    .cand_drop(16'd4),
    .job_late(16'd5),
    .confirm_count(16'd6),
    .rpt_drop(16'd7),
    .armed(4'h1),
    .window_in(4'h2),
    .need_open(4'h4),
    .core_configured(1'b1),
    .cell_snapshot(64'h0123_4567_89AB_CDEF),
    .cell_snapshot_valid(1'b1),
    .pclk(pclk),
    .apb_rst_n(1'b1),
    .snap_corr_count(),
    .snap_skip_count(),
    .snap_cand_count(),
    .snap_cand_drop(),
    .snap_job_late(),
    .snap_confirm_count(),
    .snap_rpt_drop(),
    .snap_armed(),
    .snap_window_in(),
    .snap_need_open(),
    .snap_core_configured(),
    .snap_cell_word(),
    .snap_cell_valid(),
    .snapshot_new(snapshot_new),
    .snapshot_count(snapshot_count)
  );

  // START STATE
  // Bit 0 and 1 are the request synchronizer's stages, bit 2 status_ack, bit 3 and 4 the ack
  // synchronizer's stages. The clocks are at rest while the flip-flops are forced.
  task automatic set_start(input logic [4:0] state);
    force dut.u_req_sync.sync_first = state[0];
    force dut.u_req_sync.sync_second = state[1];
    force dut.status_ack = state[2];
    force dut.u_ack_sync.sync_first = state[3];
    force dut.u_ack_sync.sync_second = state[4];
    #1;
    release dut.u_req_sync.sync_first;
    release dut.u_req_sync.sync_second;
    release dut.status_ack;
    release dut.u_ack_sync.sync_first;
    release dut.u_ack_sync.sync_second;
  endtask

  // ONE RUN
  // core_rst_n is low from before the first clk edge for LENGTH rising edges. The first pclk
  // edge follows the first clk edge by a quarter pclk period per phase step, so the reset
  // spans a different part of the pclk cycle in each phase. snapshot_new is high for one
  // pclk cycle per snapshot.
  task automatic one_run(input logic [4:0] state, input int phase, input int length, output int snapshots,
                         output int unknown);
    snapshots = 0;
    unknown = 0;
    set_start(state);
    core_rst_n = 1'b0;
    fork
      repeat (RUN_CYCLES * PCLK_HALF_PS / CLK_HALF_PS) begin
        #(CLK_HALF_PS) clk = 1'b1;
        #(CLK_HALF_PS) clk = 1'b0;
      end
      begin
        #(2 * CLK_HALF_PS + 1 + phase * 2 * PCLK_HALF_PS / PHASES);
        repeat (RUN_CYCLES) begin
          pclk = 1'b1;
          #(PCLK_HALF_PS) pclk = 1'b0;
          #(PCLK_HALF_PS);
        end
      end
      begin
        repeat (length) @(negedge clk);
        core_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge pclk);
        repeat (WINDOW_CYCLES) begin
          @(posedge pclk);
          #1;
          if ($isunknown(snapshot_new))
            unknown++;
          else if (snapshot_new)
            snapshots++;
        end
      end
    join
  endtask

  // SWEEP
  // One request in flight gives a snapshot every 3 pclk cycles. More than one in 2 cycles means
  // that the reset left more than one request edge in the handshake, fewer than one in 10 that
  // it left none.
  initial begin
    int snapshots;
    int unknown;
    foreach (LENGTHS[l]) begin
      failures[l] = 0;
      for (int phase = 0; phase < PHASES; phase++)
        for (int state = 0; state < 32; state++) begin
          one_run(5'(state), phase, LENGTHS[l], snapshots, unknown);
          if (unknown != 0 || 2 * snapshots > WINDOW_CYCLES || 10 * snapshots < WINDOW_CYCLES) begin
            failures[l]++;
            $display("status_crossing: FAIL rst_n %0d cycles, phase %0d, start %05b: %0d snapshots in %0d pclk cycles, snapshot_new unknown in %0d",
                     LENGTHS[l], phase, 5'(state), snapshots, WINDOW_CYCLES, unknown);
          end
        end
      $display("status_crossing: rst_n %0d cycles: %0d of %0d runs fail", LENGTHS[l], failures[l], 32 * PHASES);
      errors += failures[l];
    end
    if (errors != 0)
      $fatal(1, "status_crossing: %0d failures", errors);
    $display("status_crossing: PASS, %0d runs", 32 * PHASES * $size(LENGTHS));
    $finish;
  end

endmodule
