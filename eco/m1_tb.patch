--- a/tb/drsd_tb.sv
+++ b/tb/drsd_tb.sv
@@ -243,7 +243,7 @@
   logic [259:0] rx_words [0:RX_DEPTH-1];
   logic [63:0]  expected_words [0:EXPECTED_DEPTH-1];
   logic [63:0]  reset_words [0:EXPECTED_DEPTH-1];
-  logic [31:0]  expected_counts [0:4];
+  logic [31:0]  expected_counts [0:5];
   logic [64:0]  expected_cells [0:4*CELL_ENTRIES-1];
   logic [64:0]  expected_csi_words [0:4*CELL_ENTRIES-1];
   int           sample_count;
@@ -258,6 +258,7 @@
   bit           have_expected_total;
   bit           have_expected_cells;
   bit           have_csi_counts;
+  bit           have_job_late;
   bit           csi_counts_unchanged;
   bit           have_csi_words;
   bit           csi_case;
@@ -455,6 +456,32 @@
     end
   end
 
+  // IRQ MONITOR
+  // While the watch is on, the pin is sampled at each falling pclk edge and each run of high samples is kept.
+  bit  irq_watch;
+  int  irq_high_run;
+  int  irq_low_samples;
+  int  irq_pulses [$];
+
+  initial begin
+    irq_watch = 1'b0;
+    irq_high_run = 0;
+    irq_low_samples = 0;
+  end
+
+  always @(negedge pclk) begin
+    if (irq_watch) begin
+      if (irq === 1'b1) begin
+        irq_high_run++;
+      end else begin
+        irq_low_samples++;
+        if (irq_high_run > 0)
+          irq_pulses.push_back(irq_high_run);
+        irq_high_run = 0;
+      end
+    end
+  end
+
   // SEQUENCES
   // The sequences live in a class because the simulator copies every module task into each caller.
   class bench_sequences;
@@ -479,7 +506,7 @@
         REG_CRS_THRESHOLD: return 32'h0000_00FF;
         REG_JITTER:        return 32'h0000_07FF;
         REG_CELL_SELECT:   return 32'h0000_033F;
-        REG_IRQ_ENABLE:    return 32'h0000_001F;
+        REG_IRQ_ENABLE:    return 32'h0000_003F;
         default: begin
           if (addr >= 12'h040 && addr <= 12'h07C && addr[1:0] == 2'b00 && addr[3:0] <= 4'h8)
             return 32'h00FF_FFFF;
@@ -840,16 +867,19 @@
 
       // Words 3 and 4 (CSI_COUNT and CSI_DROP) are absent from a base case, which then leaves both counters
       // unchanged. They start at a mark of their own so that an absent word is told apart from the all-ones
-      // "not checked", since the simulator keeps no unknown value.
+      // "not checked", since the simulator keeps no unknown value. Word 5, the rise of JOB_LATE, stands only in
+      // a case with late loads.
       for (int i = 0; i < 3; i++)
         expected_counts[i] = 32'hFFFF_FFFF;
       expected_counts[3] = ABSENT_COUNT;
       expected_counts[4] = ABSENT_COUNT;
+      expected_counts[5] = ABSENT_COUNT;
       $readmemh({folder, "expected_counts.hex"}, expected_counts);
       have_expected_counts = expected_counts[0] <= 32'hFFFF && expected_counts[1] <= 32'hFFFF;
       have_expected_total = expected_counts[2] <= 32'hFFFF;
       csi_counts_unchanged = expected_counts[3] == ABSENT_COUNT && expected_counts[4] == ABSENT_COUNT;
       have_csi_counts = expected_counts[3] <= 32'hFFFF && expected_counts[4] <= 32'hFFFF;
+      have_job_late = expected_counts[5] <= 32'hFFFF;
       if (csi_case && csi_counts_unchanged)
         fatal_fail({"case ", name, ": expected_counts.hex gives no CSI_COUNT and CSI_DROP for a case with CSI-RS"});
       skips_allowed = (name == "workload" || name == "overload" || name == "csi_workload");
@@ -872,6 +902,8 @@
       if (have_csi_counts)
         counts_text = {counts_text, $sformatf(", %0d CSI updates applied and %0d dropped", expected_counts[3],
                                               expected_counts[4])};
+      if (have_job_late)
+        counts_text = {counts_text, $sformatf(", %0d late loads", expected_counts[5])};
       note($sformatf("case %s: %0d periods at %0d cycles, %0d APB writes, %0d timed, %0d reports, compare mode %0d, window at period %0d%s",
                      name, sample_count, sample_spacing, apb_count, timed_count, expected_count, compare_mode, params[7],
                      counts_text));
@@ -1223,7 +1255,11 @@
       if (!skips_allowed && skipped != 0)
         fail($sformatf("%s: SKIP_COUNT rose by %0d, the case leaves the array enough time", label, skipped));
       // A candidate that confirms nothing leaves no report, so a late drop must be seen in the counter.
-      if (!skips_allowed && counts_end.job_late != counts_start.job_late)
+      if (have_job_late) begin
+        if (16'(counts_end.job_late - counts_start.job_late) != expected_counts[5][15:0])
+          fail($sformatf("%s: JOB_LATE rose by %0d, model says %0d", label,
+                         16'(counts_end.job_late - counts_start.job_late), expected_counts[5]));
+      end else if (!skips_allowed && counts_end.job_late != counts_start.job_late)
         fail($sformatf("%s: JOB_LATE rose by %0d, the case leaves the verifier enough time", label,
                        16'(counts_end.job_late - counts_start.job_late)));
 
@@ -1288,15 +1324,16 @@
                        name, covered, correlated / 3, skipped, bounds[0], bounds[1]));
     endtask
 
-    // Without a reset in between, each of the four event bits shows whether its counter ever moved.
+    // Without a reset in between, each of the five event bits (0 to 3 and 5) shows whether its counter ever moved.
     task automatic check_irq_bits(input string label, input counters_t values);
       logic [31:0] irq_status;
-      logic [3:0] expected;
-      expected = {values.job_late != 0, values.cand_drop != 0, values.skip != 0, values.rpt_drop != 0};
+      logic [5:0] expected;
+      expected = {values.csi_drop != 0, 1'b0, values.job_late != 0, values.cand_drop != 0, values.skip != 0,
+                  values.rpt_drop != 0};
       apb_read(REG_IRQ_STATUS, irq_status);
-      if (irq_status[3:0] !== expected)
-        fail($sformatf("%s: IRQ_STATUS[3:0] %04b, counters say %04b (%s)", label, irq_status[3:0], expected,
-                       counters_text(values)));
+      if ((irq_status[5:0] & 6'h2F) !== expected)
+        fail($sformatf("%s: IRQ_STATUS bits 5 and 3 to 0 read %06b, counters say %06b (%s)", label,
+                       irq_status[5:0] & 6'h2F, expected, counters_text(values)));
     endtask
 
     task automatic check_irq_pin(input logic expected, input string label);
@@ -2430,6 +2467,181 @@
                        describe(got_words[0])));
     endtask
 
+    // RUN: CSI_IRQ
+    // Snapshots follow one another every three pclk cycles while no reset acts, so writes in slots of three
+    // cycles, each a transfer and an idle cycle, keep one phase against them.
+    localparam int SNAPSHOT_CYCLES = 3;
+
+    task automatic slot_write(input logic [11:0] addr, input logic [31:0] data);
+      logic [31:0] unused;
+      logic slverr;
+      apb_transfer(1'b1, addr, data, unused, slverr, 1'b1);
+      if (slverr !== 1'b0)
+        fail($sformatf("slot write of %08h to %03h answered PSLVERR", data, addr));
+      wait_pclk(SNAPSHOT_CYCLES - 2);
+    endtask
+
+    // Bit 4 is set by every snapshot while a carrier needs an opening. With bit 4 enabled alone, a clear that
+    // misses the snapshot shows as irq low for a cycle or two, and a clear that meets it leaves irq high, because
+    // the set wins. The slots move by a cycle until irq stays high.
+    task automatic align_slots(input string label);
+      logic [31:0] status;
+      apb_read(REG_STATUS, status);
+      if ((status & STATUS_NEED_OPEN) == 0)
+        fatal_fail($sformatf("%s: STATUS %08h, slot alignment needs a carrier without an opening", label, status));
+      apb_write(REG_IRQ_ENABLE, 32'h10);
+      check_irq_pin(1'b1, {label, ", opening needed before alignment"});
+      for (int shift = 0; shift < SNAPSHOT_CYCLES; shift++) begin
+        repeat (2) slot_write(REG_IRQ_STATUS, 32'h10);
+        irq_low_samples = 0;
+        irq_watch = 1'b1;
+        repeat (12) slot_write(REG_IRQ_STATUS, 32'h10);
+        irq_watch = 1'b0;
+        if (irq_low_samples == 0) begin
+          note($sformatf("%s: W1C slots meet the snapshots after a shift of %0d pclk cycles", label, shift));
+          return;
+        end
+        wait_pclk(1);
+      end
+      fatal_fail({label, ": no slot phase keeps bit 4 set, so either the snapshot period is not three pclk cycles or a clear wins over a set"});
+    endtask
+
+    // CSI_DROP and IRQ_STATUS read in turn, back to back. Bit 5 must be clear in every read of IRQ_STATUS before
+    // the first read of CSI_DROP that shows the change, and set in every one after it.
+    task automatic watch_drop_change(input logic [15:0] start_value, input string label, output bit changed);
+      logic [31:0] drop;
+      logic [31:0] status;
+      logic slverr;
+      bit set_early;
+      changed = 1'b0;
+      set_early = 1'b0;
+      for (int pair = 0; pair < 400; pair++) begin
+        apb_transfer(1'b0, REG_CSI_DROP, 32'h0, drop, slverr, 1'b1);
+        if (drop[15:0] != start_value)
+          changed = 1'b1;
+        else if (set_early)
+          fail($sformatf("%s: IRQ_STATUS bit 5 set while CSI_DROP still reads %0d", label, start_value));
+        set_early = 1'b0;
+        apb_transfer(1'b0, REG_IRQ_STATUS, 32'h0, status, slverr, 1'b1);
+        if (changed && status[5] !== 1'b1)
+          fail($sformatf("%s: CSI_DROP reads %0d, IRQ_STATUS %08h without bit 5", label, drop[15:0], status));
+        if (!changed && status[5] === 1'b1)
+          set_early = 1'b1;
+        if (changed && pair >= 20)
+          break;
+      end
+    endtask
+
+    task automatic run_csi_irq();
+      counters_t counts_start;
+      counters_t counts_end;
+      counters_t now;
+      bit changed;
+      string label;
+
+      label = "csi_irq";
+      load_case("csi_replace");
+      if (params[5] != 0 || timed_count != 0 || !have_csi_counts || expected_counts[4] == 0)
+        fatal_fail({label, ": csi_replace must be programmed before its samples, without timed writes, and drop a CSI update"});
+      initial_reset(1'b0);
+      apb_expect(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, {label, ", REVISION"});
+
+      // Enable bit 5 reads back
+      apb_write(REG_IRQ_ENABLE, 32'h20);
+      apb_expect(REG_IRQ_ENABLE, 32'h20, 32'hFFFF_FFFF, {label, ", IRQ_ENABLE bit 5 alone"});
+      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+      apb_expect(REG_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF, {label, ", IRQ_ENABLE all ones"});
+      apb_write(REG_IRQ_ENABLE, 32'h0);
+
+      // The csi_replace case, every snapshot met by a clear of bit 5
+      read_counters(counts_start);
+      got_words.delete();
+      got_times.delete();
+      rewind_time();
+      apply_apb_file();
+      wait_armed(label);
+      align_slots(label);
+      slot_write(REG_IRQ_ENABLE, 32'h20);
+      irq_pulses.delete();
+      irq_high_run = 0;
+      irq_watch = 1'b1;
+      sample_next = 0;
+      fork
+        drive_samples(0, sample_count);
+        while (sample_next < sample_count)
+          slot_write(REG_IRQ_STATUS, 32'h20);
+      join
+      irq_watch = 1'b0;
+      if (irq_high_run > 0)
+        irq_pulses.push_back(irq_high_run);
+      drain_pipeline(label);
+      read_counters(counts_end);
+      compare_reports(label, KEEP_TYPE);
+      check_counters(label, counts_start, counts_end, occasion_report_count(), 1'b0);
+      check_cell_table(label);
+
+      // The dropped update sets bit 5 at one snapshot, in the cycle of a clear, and the next clear ends it.
+      note($sformatf("%s: %0d irq pulses under the W1C slots, %0d pclk cycles first", label, irq_pulses.size(),
+                     irq_pulses.size() > 0 ? irq_pulses[0] : 0));
+      if (irq_pulses.size() != 1)
+        fail($sformatf("%s: %0d irq pulses from bit 5 while CSI_DROP rose by %0d", label, irq_pulses.size(),
+                       16'(counts_end.csi_drop - counts_start.csi_drop)));
+      else if (irq_pulses[0] != SNAPSHOT_CYCLES)
+        fail($sformatf("%s: bit 5 held %0d pclk cycles under a clear in every snapshot cycle, a set that wins over the clear holds %0d",
+                       label, irq_pulses[0], SNAPSHOT_CYCLES));
+      apb_expect(REG_IRQ_STATUS, {26'd0, 1'b0, 1'b0, counts_end.job_late != 0, counts_end.cand_drop != 0,
+                                  counts_end.skip != 0, counts_end.rpt_drop != 0}, 32'hFFFF_FFEF,
+                 {label, ", after the W1C slots"});
+
+      // No set while the count stands
+      arm_unused_carriers();
+      wait_config_done(label);
+      apb_write(REG_IRQ_STATUS, 32'h3F);
+      wait_snapshots(4);
+      apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ", every carrier armed and the counts standing"});
+
+      // The first snapshot after presetn only takes the count as reference
+      apb_reset_pulse(4);
+      wait_snapshots(4);
+      read_counters(now);
+      if (now.csi_drop == 0)
+        fail({label, ": CSI_DROP reads 0 after presetn, the check needs a count"});
+      apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFEF, {label, ", after presetn with CSI_DROP standing"});
+      apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {label, ", IRQ_ENABLE after presetn"});
+
+      // A core reset returns CSI_DROP to 0, which sets bit 5
+      apb_write(REG_IRQ_ENABLE, 32'h20);
+      check_irq_pin(1'b0, {label, ", bit 5 enabled before the core reset"});
+      fork
+        begin
+          wait_pclk(16);
+          core_reset_pulse(8);
+        end
+        watch_drop_change(now.csi_drop, {label, ", core reset"}, changed);
+      join
+      if (!changed)
+        fail({label, ": CSI_DROP never changed after the core reset"});
+      apb_expect(REG_CSI_DROP, 32'h0, 32'hFFFF_FFFF, {label, ", CSI_DROP after the core reset"});
+      check_irq_pin(1'b1, {label, ", bit 5 enabled after the core reset"});
+
+      // Enable into irq and write 1 to clear
+      apb_write(REG_IRQ_ENABLE, 32'h0F);
+      check_irq_pin(1'b0, {label, ", bits 0 to 3 enabled"});
+      apb_write(REG_IRQ_ENABLE, 32'h3F);
+      check_irq_pin(1'b1, {label, ", every bit enabled"});
+      apb_write(REG_IRQ_ENABLE, 32'h20);
+      apb_write(REG_IRQ_STATUS, 32'h1F);
+      apb_expect(REG_IRQ_STATUS, 32'h20, 32'h2F, {label, ", bit 5 after writing ones to the other bits"});
+      check_irq_pin(1'b1, {label, ", bit 5 after writing ones to the other bits"});
+      apb_write(REG_IRQ_STATUS, 32'h20);
+      apb_expect(REG_IRQ_STATUS, 32'h0, 32'h2F, {label, ", bit 5 after write 1 to clear"});
+      check_irq_pin(1'b0, {label, ", bit 5 cleared"});
+      wait_snapshots(4);
+      apb_expect(REG_IRQ_STATUS, 32'h0, 32'h2F, {label, ", bit 5 stays clear with CSI_DROP at 0"});
+      check_irq_pin(1'b0, {label, ", bit 5 stays clear"});
+      apb_write(REG_IRQ_ENABLE, 32'h0);
+    endtask
+
   endclass
 
   bench_sequences sequences;
@@ -2492,6 +2704,8 @@
         "csi_workload": sequences.run_workload("csi_workload");
         "csi_reset_core": sequences.run_csi_reset(1'b1);
         "csi_reset_apb":  sequences.run_csi_reset(1'b0);
+        "csi_irq":      sequences.run_csi_irq();
+        "csi_late":     sequences.run_case("csi_late");
         default:        fatal_fail({"unknown test ", run_names[n], " in +test=", test_name});
       endcase
 
