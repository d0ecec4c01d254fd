--- a/tb/drsd_tb.sv
+++ b/tb/drsd_tb.sv
@@ -29,10 +29,14 @@
   localparam logic [11:0] REG_CELL_WORD_LO  = 12'h0A0;
   localparam logic [11:0] REG_CELL_WORD_HI  = 12'h0A4;
   localparam logic [11:0] REG_CELL_VALID    = 12'h0A8;
+  localparam logic [11:0] REG_CSIRS_CFG     = 12'h400;
+  localparam logic [11:0] REG_CSIRS_ID      = 12'h404;
+  localparam logic [11:0] REG_CSI_COUNT     = 12'h440;
+  localparam logic [11:0] REG_CSI_DROP      = 12'h444;
 
   localparam logic [31:0] ID_VALUE       = 32'h4452_5344;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0020;   // RTL revision [7:4], metal revision [3:0]
-  localparam logic        CSI_PRESENT    = 1'b0;            // CAPS bit 8
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0030;   // RTL revision [7:4], metal revision [3:0]
+  localparam logic        CSI_PRESENT    = 1'b1;            // CAPS bit 8
   localparam logic [31:0] PERIOD_RESET   = 32'd1228800;
   localparam logic [31:0] DURATION_RESET = 32'd184320;
 
@@ -54,6 +58,7 @@
   localparam int REPORT_CAPACITY = 17;       // 16 FIFO words and the output register
   localparam int MAX_ERRORS      = 40;
   localparam real MIN_CORRELATIONS_PER_US = 23.04;
+  localparam logic [31:0] ABSENT_COUNT = 32'hA5E0_0000;
 
   typedef struct packed {
     logic [31:0] corr;
@@ -63,9 +68,11 @@
     logic [15:0] job_late;
     logic [15:0] confirm;
     logic [15:0] rpt_drop;
+    logic [15:0] csi_count;
+    logic [15:0] csi_drop;
   } counters_t;
 
-  typedef enum int {KEEP_TYPE, TRACKED_TYPE} transform_t;
+  typedef enum int {KEEP_TYPE, TRACKED_TYPE, SEEN_TYPE} transform_t;
 
   // CLOCKS
   real clk_period_ns;
@@ -235,17 +242,26 @@
   logic [75:0]  timed_words [0:APB_DEPTH-1];    // sample period, address, data
   logic [259:0] rx_words [0:RX_DEPTH-1];
   logic [63:0]  expected_words [0:EXPECTED_DEPTH-1];
-  logic [31:0]  expected_counts [0:2];
+  logic [63:0]  reset_words [0:EXPECTED_DEPTH-1];
+  logic [31:0]  expected_counts [0:4];
   logic [64:0]  expected_cells [0:4*CELL_ENTRIES-1];
+  logic [64:0]  expected_csi_words [0:4*CELL_ENTRIES-1];
   int           sample_count;
   int           sample_spacing;
   int           apb_count;
   int           expected_count;
   int           compare_mode;
   int           timed_count;
+  int           reset_period;
+  int           reset_count;
   bit           have_expected_counts;
   bit           have_expected_total;
   bit           have_expected_cells;
+  bit           have_csi_counts;
+  bit           csi_counts_unchanged;
+  bit           have_csi_words;
+  bit           csi_case;
+  string        case_folder;
   bit           skips_allowed;
   logic [3:0]   open_mask;
   logic [23:0]  open_value [0:3];
@@ -260,6 +276,7 @@
   bit           monitor_enable;
   logic [63:0]  got_words [$];
   real          got_times [$];
+  logic [21:0]  seen_cells [$];       // cells kept in the table across an APB reset
 
   int           core_low_count;
   int           core_high_count;
@@ -442,6 +459,8 @@
   // The sequences live in a class because the simulator copies every module task into each caller.
   class bench_sequences;
 
+    bit apb_owned;
+
     // WAITS
     task automatic wait_clk(input int cycles);
       repeat (cycles) @(negedge clk);
@@ -464,6 +483,8 @@
         default: begin
           if (addr >= 12'h040 && addr <= 12'h07C && addr[1:0] == 2'b00 && addr[3:0] <= 4'h8)
             return 32'h00FF_FFFF;
+          if (addr >= REG_CSIRS_CFG && addr < REG_CSI_COUNT && addr[1:0] == 2'b00)
+            return addr[2] ? 32'h0000_01FF : 32'h0000_1F03;
           return 32'h0;
         end
       endcase
@@ -487,11 +508,12 @@
 
     function automatic bit is_readonly(input logic [11:0] addr);
       return addr == REG_ID || addr == REG_CAPS || addr == REG_REVISION || addr == REG_STATUS ||
-             (addr >= REG_CORR_COUNT && addr <= REG_CELL_VALID && addr[1:0] == 2'b00);
+             (addr >= REG_CORR_COUNT && addr <= REG_CELL_VALID && addr[1:0] == 2'b00) ||
+             addr == REG_CSI_COUNT || addr == REG_CSI_DROP;
     endfunction
 
     function automatic bit is_reserved(input logic [11:0] addr);
-      return addr >= 12'h400 && addr <= 12'h7FC;
+      return addr >= 12'h448 && addr <= 12'h7FC;
     endfunction
 
     function automatic void shadow_reset();
@@ -511,6 +533,10 @@
     task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output logic slverr, input bit back_to_back);
       int waits;
+      // Timed writes run beside other APB sequences, so a transfer waits until the bus is free.
+      while (apb_owned)
+        @(negedge pclk);
+      apb_owned = 1'b1;
       if (!back_to_back)
         @(negedge pclk);
       apb_psel = 1'b1;
@@ -535,6 +561,7 @@
       @(negedge pclk);
       apb_psel = 1'b0;
       apb_penable = 1'b0;
+      apb_owned = 1'b0;
     endtask
 
     task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
@@ -586,12 +613,16 @@
       values.confirm = data[15:0];
       apb_read(REG_RPT_DROP, data);
       values.rpt_drop = data[15:0];
+      apb_read(REG_CSI_COUNT, data);
+      values.csi_count = data[15:0];
+      apb_read(REG_CSI_DROP, data);
+      values.csi_drop = data[15:0];
     endtask
 
     function automatic string counters_text(input counters_t values);
-      return $sformatf("CORR_COUNT %0d SKIP_COUNT %0d CAND_COUNT %0d CAND_DROP %0d JOB_LATE %0d CONFIRM_COUNT %0d RPT_DROP %0d",
+      return $sformatf("CORR_COUNT %0d SKIP_COUNT %0d CAND_COUNT %0d CAND_DROP %0d JOB_LATE %0d CONFIRM_COUNT %0d RPT_DROP %0d CSI_COUNT %0d CSI_DROP %0d",
                        values.corr, values.skip, values.cand, values.cand_drop, values.job_late, values.confirm,
-                       values.rpt_drop);
+                       values.rpt_drop, values.csi_count, values.csi_drop);
     endfunction
 
     task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string label,
@@ -675,15 +706,46 @@
     endtask
 
     // CASE FILES
+    function automatic bit file_exists(input string path);
+      int fd;
+      fd = $fopen(path, "r");
+      if (fd != 0)
+        $fclose(fd);
+      return fd != 0;
+    endfunction
+
+    // One table of 32 entries per carrier in use, in carrier order, and words 32 to 63 in the same layout with a
+    // defined bit in place of the valid bit
+    task automatic load_tables(input string cell_name, input string csi_name);
+      logic [64:0] cell_mark;
+      cell_mark = {1'b1, 64'hDEAD_BEEF_5A5A_A5A5};
+      expected_cells[0] = cell_mark;
+      expected_cells[$countones(open_mask) * CELL_ENTRIES - 1] = cell_mark;
+      $readmemh({case_folder, cell_name}, expected_cells);
+      have_expected_cells = open_mask != '0 && expected_cells[0] !== cell_mark &&
+                            expected_cells[$countones(open_mask) * CELL_ENTRIES - 1] !== cell_mark;
+
+      have_csi_words = 1'b0;
+      if (file_exists({case_folder, csi_name})) begin
+        expected_csi_words[0] = cell_mark;
+        expected_csi_words[$countones(open_mask) * CELL_ENTRIES - 1] = cell_mark;
+        $readmemh({case_folder, csi_name}, expected_csi_words);
+        have_csi_words = open_mask != '0 && expected_csi_words[0] !== cell_mark &&
+                         expected_csi_words[$countones(open_mask) * CELL_ENTRIES - 1] !== cell_mark;
+        if (!have_csi_words)
+          fatal_fail({case_folder, csi_name, " short"});
+      end
+    endtask
+
     task automatic load_case(input string name);
       string folder;
       logic [259:0] rx_mark;
       logic [63:0] report_mark;
       logic [43:0] apb_mark;
       logic [75:0] timed_mark;
-      logic [64:0] cell_mark;
       string counts_text;
       folder = {cases_dir, "/", name, "/"};
+      sample_next = 0;
       for (int i = 0; i < 8; i++)
         params[i] = 32'hFFFF_FFFF;
       for (int i = 8; i < 12; i++)
@@ -707,8 +769,13 @@
       if (params[5] > params[0])
         fatal_fail($sformatf("case %s: APB period %0d after the last sample", name, params[5]));
       timed_count = int'(params[8]);
-      if (timed_count > APB_DEPTH - 1)
-        fatal_fail($sformatf("case %s: %0d timed writes exceed the bench", name, timed_count));
+      reset_period = int'(params[9]);
+      reset_count = int'(params[10]);
+      if (timed_count > APB_DEPTH - 1 || reset_count > EXPECTED_DEPTH - 1)
+        fatal_fail($sformatf("case %s: %0d timed writes or %0d reports before the reset exceed the bench", name,
+                             timed_count, reset_count));
+      if (reset_period > sample_count)
+        fatal_fail($sformatf("case %s: reset period %0d after the last sample", name, reset_period));
 
       // Marks around the last line catch a file shorter or longer than params.hex says.
       rx_mark = {4'hA, {16{16'h5A3C}}};
@@ -741,6 +808,15 @@
                                  i, timed_words[i][75:44]));
       end
 
+      // The resource registers show whether the case measures CSI-RS at all.
+      csi_case = 1'b0;
+      for (int i = 0; i < apb_count; i++)
+        if (apb_words[i][43:32] >= REG_CSIRS_CFG && apb_words[i][43:32] < REG_CSI_COUNT)
+          csi_case = 1'b1;
+      for (int i = 0; i < timed_count; i++)
+        if (timed_words[i][43:32] >= REG_CSIRS_CFG && timed_words[i][43:32] < REG_CSI_COUNT)
+          csi_case = 1'b1;
+
       report_mark = 64'hFFFF_FFFF_FFFF_FFFF;
       expected_words[expected_count] = report_mark;
       if (expected_count > 0) begin
@@ -750,12 +826,33 @@
           fatal_fail($sformatf("case %s: expected.hex does not hold exactly %0d lines", name, expected_count));
       end
 
+      reset_words[reset_count] = report_mark;
+      if (reset_period > 0) begin
+        if (reset_count > 0)
+          reset_words[reset_count - 1] = report_mark;
+        if (file_exists({folder, "expected_reset.hex"}))
+          $readmemh({folder, "expected_reset.hex"}, reset_words);
+        else if (reset_count > 0)
+          fatal_fail({"case ", name, ": expected_reset.hex missing"});
+        if ((reset_count > 0 && reset_words[reset_count - 1] === report_mark) || reset_words[reset_count] !== report_mark)
+          fatal_fail($sformatf("case %s: expected_reset.hex does not hold exactly %0d lines", name, reset_count));
+      end
+
+      // Words 3 and 4 (CSI_COUNT and CSI_DROP) are absent from a base case, which then leaves both counters
+      // unchanged. They start at a mark of their own so that an absent word is told apart from the all-ones
+      // "not checked", since the simulator keeps no unknown value.
       for (int i = 0; i < 3; i++)
         expected_counts[i] = 32'hFFFF_FFFF;
+      expected_counts[3] = ABSENT_COUNT;
+      expected_counts[4] = ABSENT_COUNT;
       $readmemh({folder, "expected_counts.hex"}, expected_counts);
       have_expected_counts = expected_counts[0] <= 32'hFFFF && expected_counts[1] <= 32'hFFFF;
       have_expected_total = expected_counts[2] <= 32'hFFFF;
-      skips_allowed = (name == "workload" || name == "overload");
+      csi_counts_unchanged = expected_counts[3] == ABSENT_COUNT && expected_counts[4] == ABSENT_COUNT;
+      have_csi_counts = expected_counts[3] <= 32'hFFFF && expected_counts[4] <= 32'hFFFF;
+      if (csi_case && csi_counts_unchanged)
+        fatal_fail({"case ", name, ": expected_counts.hex gives no CSI_COUNT and CSI_DROP for a case with CSI-RS"});
+      skips_allowed = (name == "workload" || name == "overload" || name == "csi_workload");
 
       open_mask = '0;
       for (int i = 0; i < apb_count; i++)
@@ -765,20 +862,19 @@
             open_value[c] = apb_words[i][23:0];
           end
 
-      // One table of 32 entries per carrier in use, in carrier order
-      cell_mark = {1'b1, 64'hDEAD_BEEF_5A5A_A5A5};
-      expected_cells[0] = cell_mark;
-      expected_cells[$countones(open_mask) * CELL_ENTRIES - 1] = cell_mark;
-      $readmemh({folder, "cell_table.hex"}, expected_cells);
-      have_expected_cells = open_mask != '0 && expected_cells[0] !== cell_mark &&
-                            expected_cells[$countones(open_mask) * CELL_ENTRIES - 1] !== cell_mark;
+      case_folder = folder;
+      load_tables("cell_table.hex", "csi_table.hex");
 
       watchdog_cycles = 3000000 + 8 * longint'(sample_count) * longint'(sample_spacing);
       counts_text = "";
       if (have_expected_counts)
         counts_text = $sformatf(", model counts %0d candidates and %0d confirmed", expected_counts[0], expected_counts[1]);
-      note($sformatf("case %s: %0d periods at %0d cycles, %0d APB writes, %0d reports, compare mode %0d, window at period %0d%s",
-                     name, sample_count, sample_spacing, apb_count, expected_count, compare_mode, params[7], counts_text));
+      if (have_csi_counts)
+        counts_text = {counts_text, $sformatf(", %0d CSI updates applied and %0d dropped", expected_counts[3],
+                                              expected_counts[4])};
+      note($sformatf("case %s: %0d periods at %0d cycles, %0d APB writes, %0d timed, %0d reports, compare mode %0d, window at period %0d%s",
+                     name, sample_count, sample_spacing, apb_count, timed_count, expected_count, compare_mode, params[7],
+                     counts_text));
     endtask
 
     // The timestamp goes back to that of sample 0 before a case is programmed or replayed, as a front end would run.
@@ -866,43 +962,115 @@
     endtask
 
     // REPORT COMPARISON
+    function automatic bit is_csi_report(input logic [63:0] word);
+      return word[63:61] == 3'd4 || word[63:61] == 3'd5;
+    endfunction
+
+    // Carrier, PCI and offset name a cell, and with the subframe and timestamp an occasion.
+    function automatic logic [21:0] cell_key(input logic [63:0] word);
+      return {word[60:50], word[48:38]};
+    endfunction
+
+    function automatic bit seen_before(input logic [63:0] word);
+      foreach (seen_cells[i])
+        if (seen_cells[i] == cell_key(word))
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     function automatic logic [63:0] expected_word(input int index, input transform_t transform);
       logic [63:0] word;
       word = expected_words[index];
-      if (transform == TRACKED_TYPE && (word[63:61] == 3'd1 || word[63:61] == 3'd2))
+      if (word[63:61] == 3'd1 && (transform == TRACKED_TYPE || (transform == SEEN_TYPE && seen_before(word))))
         word[63:61] = 3'd2;
       return word;
     endfunction
 
-    task automatic compare_reports(input string label, input transform_t transform);
+    function automatic string field_changes(input logic [63:0] expected, input logic [63:0] got);
+      string text;
+      text = "";
+      if (expected[63:61] != got[63:61])
+        text = {text, $sformatf(" type %0d/%0d", expected[63:61], got[63:61])};
+      if (expected[60:59] != got[60:59])
+        text = {text, $sformatf(" carrier %0d/%0d", expected[60:59], got[60:59])};
+      if (expected[58:50] != got[58:50])
+        text = {text, $sformatf(" pci %0d/%0d", expected[58:50], got[58:50])};
+      if (expected[49] != got[49])
+        text = {text, $sformatf(" sf %0d/%0d", expected[49], got[49])};
+      if (expected[48:38] != got[48:38])
+        text = {text, $sformatf(" offset %0d/%0d", expected[48:38], got[48:38])};
+      if (expected[37:14] != got[37:14])
+        text = {text, $sformatf(" time %06h/%06h", expected[37:14], got[37:14])};
+      if (expected[13:0] != got[13:0])
+        text = {text, $sformatf(" value %0d/%0d", expected[13:0], got[13:0])};
+      return text;
+    endfunction
+
+    function automatic int equal_fields(input logic [63:0] a, input logic [63:0] b);
+      return int'(a[63:61] == b[63:61]) + int'(a[58:50] == b[58:50]) + int'(a[49] == b[49]) +
+             int'(a[48:38] == b[48:38]) + int'(a[37:14] == b[37:14]) + int'(a[13:0] == b[13:0]);
+    endfunction
+
+    function automatic int occasion_report_count();
+      int count;
+      count = 0;
+      foreach (got_words[g])
+        if (!is_csi_report(got_words[g]))
+          count++;
+      return count;
+    endfunction
+
+    // Each applied CSI update pushes one report per measured resource, all of one occasion.
+    function automatic int csi_update_count();
+      int count;
+      bit earlier;
+      count = 0;
+      foreach (got_words[g]) begin
+        if (!is_csi_report(got_words[g]))
+          continue;
+        earlier = 1'b0;
+        for (int h = 0; h < g; h++)
+          if (is_csi_report(got_words[h]) && got_words[h][60:14] == got_words[g][60:14])
+            earlier = 1'b1;
+        if (!earlier)
+          count++;
+      end
+      return count;
+    endfunction
+
+    // Types 1 and 2 by the case's compare mode, as in the base
+    task automatic compare_occasions(input string label, input logic [63:0] want [$], input int got_index [$]);
       bit matched [];
       int found;
-      matched = new[expected_count];
-      for (int i = 0; i < expected_count; i++)
+      int g;
+      matched = new[want.size()];
+      foreach (matched[i])
         matched[i] = 1'b0;
 
       if (compare_mode == 2) begin
-        for (int i = 0; i < got_words.size() || i < expected_count; i++) begin
-          if (i >= expected_count)
-            fail($sformatf("%s: report %0d unexpected at %0.1f ns: got %s", label, i, got_times[i], describe(got_words[i])));
-          else if (i >= got_words.size())
-            fail($sformatf("%s: report %0d missing: expected %s", label, i, describe(expected_word(i, transform))));
-          else if (got_words[i] !== expected_word(i, transform))
+        for (int i = 0; i < got_index.size() || i < want.size(); i++) begin
+          if (i >= want.size())
+            fail($sformatf("%s: report %0d unexpected at %0.1f ns: got %s", label, i, got_times[got_index[i]],
+                           describe(got_words[got_index[i]])));
+          else if (i >= got_index.size())
+            fail($sformatf("%s: report %0d missing: expected %s", label, i, describe(want[i])));
+          else if (got_words[got_index[i]] !== want[i])
             fail($sformatf("%s: report %0d out of order or wrong at %0.1f ns:\n    expected %s\n    got      %s", label, i,
-                           got_times[i], describe(expected_word(i, transform)), describe(got_words[i])));
+                           got_times[got_index[i]], describe(want[i]), describe(got_words[got_index[i]])));
         end
       end else begin
-        foreach (got_words[g]) begin
+        foreach (got_index[k]) begin
+          g = got_index[k];
           found = -1;
-          for (int i = 0; i < expected_count && found < 0; i++)
-            if (!matched[i] && got_words[g] === expected_word(i, transform))
+          for (int i = 0; i < want.size() && found < 0; i++)
+            if (!matched[i] && got_words[g] === want[i])
               found = i;
           if (found >= 0) begin
             matched[found] = 1'b1;
           end else begin
             found = -1;
-            for (int i = 0; i < expected_count && found < 0; i++)
-              if (got_words[g] === expected_word(i, transform))
+            for (int i = 0; i < want.size() && found < 0; i++)
+              if (got_words[g] === want[i])
                 found = i;
             if (found >= 0)
               fail($sformatf("%s: report arrived twice at %0.1f ns: %s", label, got_times[g], describe(got_words[g])));
@@ -911,12 +1079,130 @@
           end
         end
         if (compare_mode == 0)
-          for (int i = 0; i < expected_count; i++)
+          foreach (want[i])
             if (!matched[i])
-              fail($sformatf("%s: expected report missing: %s", label, describe(expected_word(i, transform))));
+              fail($sformatf("%s: expected report missing: %s", label, describe(want[i])));
+      end
+    endtask
+
+    // Types 4 and 5 as a set per carrier. A report whose occasion and type are expected but whose value differs
+    // is paired with that expectation, so that each wrong field is named once.
+    task automatic compare_csi(input string label, input logic [63:0] want [$], input int got_index [$]);
+      bit matched [];
+      int found;
+      int nearest;
+      int score;
+      int g;
+      matched = new[want.size()];
+      foreach (matched[i])
+        matched[i] = 1'b0;
+
+      foreach (got_index[k]) begin
+        g = got_index[k];
+        found = -1;
+        for (int i = 0; i < want.size() && found < 0; i++)
+          if (!matched[i] && got_words[g] === want[i])
+            found = i;
+        if (found >= 0) begin
+          matched[found] = 1'b1;
+          continue;
+        end
+        for (int i = 0; i < want.size() && found < 0; i++)
+          if (!matched[i] && got_words[g][63:14] === want[i][63:14])
+            found = i;
+        if (found >= 0) begin
+          matched[found] = 1'b1;
+          fail($sformatf("%s: carrier %0d CSI report at %0.1f ns, expected/got:%s\n    expected %s\n    got      %s", label,
+                         got_words[g][60:59], got_times[g], field_changes(want[found], got_words[g]),
+                         describe(want[found]), describe(got_words[g])));
+          continue;
+        end
+        for (int i = 0; i < want.size() && found < 0; i++)
+          if (got_words[g] === want[i])
+            found = i;
+        if (found >= 0) begin
+          fail($sformatf("%s: CSI report arrived twice at %0.1f ns: %s", label, got_times[g], describe(got_words[g])));
+          continue;
+        end
+        nearest = -1;
+        score = -1;
+        foreach (want[i])
+          if (!matched[i] && want[i][60:59] == got_words[g][60:59] && equal_fields(want[i], got_words[g]) > score) begin
+            nearest = i;
+            score = equal_fields(want[i], got_words[g]);
+          end
+        if (nearest >= 0)
+          fail($sformatf("%s: carrier %0d unexpected CSI report at %0.1f ns, nearest expected/got:%s\n    nearest  %s\n    got      %s",
+                         label, got_words[g][60:59], got_times[g], field_changes(want[nearest], got_words[g]),
+                         describe(want[nearest]), describe(got_words[g])));
+        else
+          fail($sformatf("%s: carrier %0d unexpected CSI report at %0.1f ns: %s", label, got_words[g][60:59], got_times[g],
+                         describe(got_words[g])));
+      end
+      if (compare_mode != 1)
+        foreach (want[i])
+          if (!matched[i])
+            fail($sformatf("%s: carrier %0d CSI report missing: %s", label, want[i][60:59], describe(want[i])));
+    endtask
+
+    // A CSI report leaves after the type 1 or 2 report of its own occasion, and type 4 ahead of type 5.
+    task automatic check_csi_order(input string label);
+      int earlier;
+      int later;
+      foreach (got_words[g]) begin
+        if (!is_csi_report(got_words[g]))
+          continue;
+        earlier = -1;
+        later = -1;
+        foreach (got_words[h])
+          if (!is_csi_report(got_words[h]) && got_words[h][60:14] == got_words[g][60:14]) begin
+            if (h < g)
+              earlier = h;
+            else if (later < 0)
+              later = h;
+          end
+        if (earlier < 0 && later >= 0)
+          fail($sformatf("%s: CSI report at %0.1f ns ahead of its occasion's report at %0.1f ns: %s", label, got_times[g],
+                         got_times[later], describe(got_words[g])));
+        else if (earlier < 0)
+          fail($sformatf("%s: CSI report at %0.1f ns without its occasion's report: %s", label, got_times[g],
+                         describe(got_words[g])));
+        if (got_words[g][63:61] == 3'd5)
+          for (int h = g + 1; h < got_words.size(); h++)
+            if (got_words[h][63:61] == 3'd4 && got_words[h][60:14] == got_words[g][60:14])
+              fail($sformatf("%s: type 5 report at %0.1f ns ahead of the type 4 report of its occasion: %s", label,
+                             got_times[g], describe(got_words[g])));
       end
-      note($sformatf("%s: %0d reports received, %0d expected, compare mode %0d", label, got_words.size(), expected_count,
-                     compare_mode));
+    endtask
+
+    task automatic compare_reports(input string label, input transform_t transform);
+      logic [63:0] words [$];
+      for (int i = 0; i < expected_count; i++)
+        words.push_back(expected_word(i, transform));
+      compare_against(label, words);
+    endtask
+
+    task automatic compare_against(input string label, input logic [63:0] words [$]);
+      logic [63:0] want [$];
+      logic [63:0] want_csi [$];
+      int got_index [$];
+      int got_csi_index [$];
+      foreach (words[i])
+        if (is_csi_report(words[i]))
+          want_csi.push_back(words[i]);
+        else
+          want.push_back(words[i]);
+      foreach (got_words[g])
+        if (is_csi_report(got_words[g]))
+          got_csi_index.push_back(g);
+        else
+          got_index.push_back(g);
+
+      compare_occasions(label, want, got_index);
+      compare_csi(label, want_csi, got_csi_index);
+      check_csi_order(label);
+      note($sformatf("%s: %0d reports received, %0d expected (%0d and %0d of types 4 and 5), compare mode %0d", label,
+                     got_words.size(), words.size(), got_csi_index.size(), want_csi.size(), compare_mode));
     endtask
 
     // COUNTER CHECKS
@@ -927,6 +1213,8 @@
       logic [15:0] accepted;
       logic [15:0] refused;
       logic [15:0] skipped;
+      logic [15:0] csi_applied;
+      logic [15:0] csi_dropped;
       confirmed = counts_end.confirm - counts_start.confirm;
       dropped = counts_end.rpt_drop - counts_start.rpt_drop;
       accepted = counts_end.cand - counts_start.cand;
@@ -944,7 +1232,7 @@
         fail($sformatf("%s: CAND_COUNT rose by %0d and CAND_DROP by %0d, the model finds %0d candidates", label,
                        accepted, refused, expected_counts[2]));
       if (int'(confirmed) != reports + int'(dropped))
-        fail($sformatf("%s: CONFIRM_COUNT rose by %0d, but %0d reports arrived and RPT_DROP rose by %0d", label,
+        fail($sformatf("%s: CONFIRM_COUNT rose by %0d, but %0d reports of types 1 and 2 arrived and RPT_DROP rose by %0d", label,
                        confirmed, reports, dropped));
       if (!drops_allowed && dropped != 0)
         fail($sformatf("%s: RPT_DROP rose by %0d", label, dropped));
@@ -954,6 +1242,22 @@
         if (confirmed != expected_counts[1][15:0])
           fail($sformatf("%s: CONFIRM_COUNT rose by %0d, model says %0d", label, confirmed, expected_counts[1]));
       end
+
+      // CSI updates
+      csi_applied = counts_end.csi_count - counts_start.csi_count;
+      csi_dropped = counts_end.csi_drop - counts_start.csi_drop;
+      if (csi_counts_unchanged && (csi_applied != 0 || csi_dropped != 0))
+        fail($sformatf("%s: CSI_COUNT rose by %0d and CSI_DROP by %0d, the case measures no CSI-RS", label, csi_applied,
+                       csi_dropped));
+      if (have_csi_counts) begin
+        if (csi_applied != expected_counts[3][15:0])
+          fail($sformatf("%s: CSI_COUNT rose by %0d, model says %0d", label, csi_applied, expected_counts[3]));
+        if (csi_dropped != expected_counts[4][15:0])
+          fail($sformatf("%s: CSI_DROP rose by %0d, model says %0d", label, csi_dropped, expected_counts[4]));
+      end
+      if (dropped == 0 && int'(csi_applied) != csi_update_count())
+        fail($sformatf("%s: CSI_COUNT rose by %0d, but the CSI reports name %0d updates", label, csi_applied,
+                       csi_update_count()));
     endtask
 
     // POSITION ACCOUNTING
@@ -1013,6 +1317,8 @@
       int mismatches;
       if (!have_expected_cells)
         fatal_fail({label, ": cell_table.hex missing or short"});
+      if (csi_case && !have_csi_words)
+        fatal_fail({label, ": csi_table.hex missing for a case with CSI-RS"});
       table_index = 0;
       mismatches = 0;
       for (int c = 0; c < 4; c++) begin
@@ -1031,6 +1337,23 @@
             fail($sformatf("%s: carrier %0d entry %0d reads valid %0d word %08h%08h, expected valid %0d word %016h",
                            label, c, i, valid, word_high, word_low, expected[64], expected[63:0]));
           end
+
+          // CSI word 32 + i, where the model defines it
+          expected = expected_csi_words[table_index * CELL_ENTRIES + i];
+          if (!have_csi_words || !expected[64])
+            continue;
+          apb_write(REG_CELL_SELECT, {22'd0, 2'(c), 2'b00, 6'(CELL_ENTRIES + i)});
+          wait_config_done({label, ", cell select"});
+          wait_pclk(20);
+          apb_read(REG_CELL_WORD_LO, word_low);
+          apb_read(REG_CELL_WORD_HI, word_high);
+          apb_read(REG_CELL_VALID, valid);
+          if (valid !== 32'd0 || {word_high, word_low} !== expected[63:0]) begin
+            mismatches++;
+            fail($sformatf("%s: carrier %0d word %0d reads valid %0d word %08h%08h, expected valid 0 word %016h (resource 0 count %0d sum %0d, resource 1 count %0d sum %0d)",
+                           label, c, CELL_ENTRIES + i, valid, word_high, word_low, expected[63:0], expected[7:0],
+                           expected[31:8], expected[39:32], expected[63:40]));
+          end
         end
         table_index++;
       end
@@ -1061,7 +1384,7 @@
       drain_pipeline(label);
       read_counters(counts_end);
       compare_reports(label, transform);
-      check_counters(label, counts_start, counts_end, got_words.size(), 1'b0);
+      check_counters(label, counts_start, counts_end, occasion_report_count(), 1'b0);
     endtask
 
     // First pass of a case from a fresh start, with the configuration at period params[5].
@@ -1094,7 +1417,7 @@
       drain_pipeline(label);
       read_counters(counts_end);
       compare_reports(label, KEEP_TYPE);
-      check_counters(label, counts_start, counts_end, got_words.size(), 1'b0);
+      check_counters(label, counts_start, counts_end, occasion_report_count(), 1'b0);
     endtask
 
     // RUN: CASE
@@ -1115,7 +1438,7 @@
     endtask
 
     // RUN: WORKLOAD
-    task automatic run_workload();
+    task automatic run_workload(input string name);
       counters_t counts_end;
       counters_t counts_start;
       logic [31:0] start_count;
@@ -1127,14 +1450,14 @@
       real rate;
       logic [31:0] irq_status;
 
-      load_case("workload");
+      load_case(name);
       initial_reset(1'b0);
       read_counters(counts_start);
       got_words.delete();
       got_times.delete();
       rewind_time();
       apply_apb_file();
-      wait_armed("workload");
+      wait_armed(name);
 
       // Steady stretch from a quarter to seven eighths of the samples
       start_period = sample_count / 4;
@@ -1152,33 +1475,125 @@
       join
 
       rate = real'(end_count - start_count) / (real'(end_cycle - start_cycle) * clk_period_ns / 1000.0);
-      note($sformatf("workload: CORR_COUNT %0d at cycle %0d, %0d at cycle %0d", start_count, start_cycle, end_count,
+      note($sformatf("%s: CORR_COUNT %0d at cycle %0d, %0d at cycle %0d", name, start_count, start_cycle, end_count,
                      end_cycle));
       $display("FIGURE correlations_per_us %0.3f", rate);
       if (rate < MIN_CORRELATIONS_PER_US)
-        fail($sformatf("workload: %0.3f correlations per us, below %0.2f", rate, MIN_CORRELATIONS_PER_US));
+        fail($sformatf("%s: %0.3f correlations per us, below %0.2f", name, rate, MIN_CORRELATIONS_PER_US));
       if (end_count - start_count == 0)
-        fail("workload: CORR_COUNT did not move");
+        fail({name, ": CORR_COUNT did not move"});
 
-      drain_pipeline("workload");
+      drain_pipeline(name);
       read_counters(counts_end);
-      compare_reports("workload", KEEP_TYPE);
-      check_counters("workload", counts_start, counts_end, got_words.size(), 1'b0);
-      check_positions("workload", counts_start, counts_end);
-      check_irq_bits("workload", counts_end);
+      compare_reports(name, KEEP_TYPE);
+      check_counters(name, counts_start, counts_end, occasion_report_count(), 1'b0);
+      check_positions(name, counts_start, counts_end);
+      check_irq_bits(name, counts_end);
       if (counts_end.skip == 0)
-        fail("workload: SKIP_COUNT stayed 0 under overrun");
+        fail({name, ": SKIP_COUNT stayed 0 under overrun"});
+      if (csi_case && counts_end.csi_count != 0)
+        fail($sformatf("%s: CSI_COUNT %0d, noise alone gives no CSI update", name, counts_end.csi_count));
 
       // Overrun interrupt
       apb_read(REG_IRQ_STATUS, irq_status);
       if (irq_status[1] !== 1'b1)
-        fail($sformatf("workload: IRQ_STATUS %08h without bit 1", irq_status));
-      check_irq_pin(1'b0, "workload, IRQ_ENABLE 0");
+        fail($sformatf("%s: IRQ_STATUS %08h without bit 1", name, irq_status));
+      check_irq_pin(1'b0, {name, ", IRQ_ENABLE 0"});
       apb_write(REG_IRQ_ENABLE, 32'h2);
-      check_irq_pin(1'b1, "workload, IRQ_ENABLE bit 1");
+      check_irq_pin(1'b1, {name, ", IRQ_ENABLE bit 1"});
       apb_write(REG_IRQ_STATUS, 32'h2);
-      apb_expect(REG_IRQ_STATUS, 32'h0, 32'h2, "workload, bit 1 after write 1 to clear");
-      check_irq_pin(1'b0, "workload, after clearing bit 1");
+      apb_expect(REG_IRQ_STATUS, 32'h0, 32'h2, {name, ", bit 1 after write 1 to clear"});
+      check_irq_pin(1'b0, {name, ", after clearing bit 1"});
+    endtask
+
+    // RUN: CSI RESETS
+    // One reset alone at the period the case names, while a confirmed cell waits for its CSI jobs
+    task automatic run_csi_reset(input bit core);
+      counters_t counts_start;
+      counters_t counts_end;
+      counters_t now;
+      logic [63:0] reset_reports [$];
+      string label;
+      int reports_before;
+      real reset_time;
+
+      label = core ? "csi_reset_core" : "csi_reset_apb";
+      load_case("csi_reset");
+      if (reset_period == 0)
+        fatal_fail({label, ": params.hex gives no reset period"});
+      initial_reset(1'b0);
+      read_counters(counts_start);
+      got_words.delete();
+      got_times.delete();
+      rewind_time();
+      apply_apb_file();
+      wait_armed(label);
+
+      sample_next = 0;
+      fork
+        drive_samples(0, (reset_period + 200 < sample_count) ? reset_period + 200 : sample_count);
+        begin
+          wait (sample_next > reset_period);
+          reports_before = got_words.size();
+          reset_time = $realtime;
+          if (core)
+            core_reset_pulse(8);
+          else
+            apb_reset_pulse(4);
+        end
+      join
+      drain_pipeline(label);
+      note($sformatf("%s: reset at period %0d, %0d reports before it", label, reset_period, reports_before));
+
+      // Reports before the reset, none after it
+      for (int g = reports_before; g < got_words.size(); g++)
+        fail($sformatf("%s: report at %0.1f ns after the reset at %0.1f ns: %s", label, got_times[g], reset_time,
+                       describe(got_words[g])));
+      for (int i = 0; i < reset_count; i++)
+        reset_reports.push_back(reset_words[i]);
+      compare_against({label, ", before the reset"}, reset_reports);
+
+      if (core) begin
+        expect_unarmed(label);
+        expect_counters_zero(label);
+        check_shadow({label, ", register file"});
+
+        // Fresh openings, then the whole case again
+        rewind_time();
+        reopen_windows();
+        wait_armed(label);
+        case_phase({label, ", after the reset"}, KEEP_TYPE, counts_end);
+        check_cell_table({label, ", after the reset"});
+      end else begin
+        check_shadow({label, ", reset value"});
+        expect_unarmed(label);
+        read_counters(now);
+        if (16'(now.csi_count - counts_start.csi_count) != params[11][15:0])
+          fail($sformatf("%s: CSI_COUNT rose by %0d before and across presetn, model says %0d", label,
+                         16'(now.csi_count - counts_start.csi_count), params[11]));
+        wait_snapshots(4);
+        read_counters(counts_end);
+        if (counts_end.csi_count != now.csi_count || counts_end.csi_drop != now.csi_drop)
+          fail($sformatf("%s: CSI_COUNT or CSI_DROP moved after presetn:\n    %s\n    %s", label, counters_text(now),
+                         counters_text(counts_end)));
+
+        // Programmed again, the cells reported before the reset match the entries the core kept
+        seen_cells.delete();
+        foreach (reset_reports[i])
+          if (!is_csi_report(reset_reports[i]))
+            seen_cells.push_back(cell_key(reset_reports[i]));
+        rewind_time();
+        apply_apb_file();
+        wait_armed(label);
+        case_phase({label, ", programmed again"}, SEEN_TYPE, counts_end);
+        if (counts_end.csi_drop != now.csi_drop)
+          fail($sformatf("%s: CSI_DROP rose by %0d after programming again", label,
+                         16'(counts_end.csi_drop - now.csi_drop)));
+        if (!file_exists({case_folder, "cell_table_apb.hex"}) || !file_exists({case_folder, "csi_table_apb.hex"}))
+          fatal_fail({label, ": cell_table_apb.hex or csi_table_apb.hex missing"});
+        load_tables("cell_table_apb.hex", "csi_table_apb.hex");
+        check_cell_table({label, ", programmed again"});
+      end
     endtask
 
     // RUN: APB
@@ -1203,6 +1618,8 @@
       check_shadow("reset value");
       for (addr = REG_CORR_COUNT; addr <= REG_RPT_DROP; addr += 4)
         apb_expect(addr, 32'h0, 32'hFFFF_FFFF, "counter after reset");
+      apb_expect(REG_CSI_COUNT, 32'h0, 32'hFFFF_FFFF, "CSI_COUNT after reset");
+      apb_expect(REG_CSI_DROP, 32'h0, 32'hFFFF_FFFF, "CSI_DROP after reset");
       apb_expect(REG_CELL_VALID, 32'h0, 32'hFFFF_FFFF, "CELL_VALID after reset");
       wait_status(32'hFFFF_FFFF, STATUS_CONFIGURED | STATUS_NEED_OPEN, 50, "STATUS after reset", status);
       wait_snapshots(2);
@@ -1228,6 +1645,19 @@
       apb_write(REG_IRQ_ENABLE, 32'h0);
       check_shadow("values restored");
 
+      // Each resource register holds a value of its own
+      for (int c = 0; c < 4; c++)
+        for (int r = 0; r < 2; r++) begin
+          apb_write(REG_CSIRS_CFG + 12'(16 * c + 8 * r), {19'd0, 5'(8 * c + 4 * r + 1), 6'd0, 2'(c + r)});
+          apb_write(REG_CSIRS_ID + 12'(16 * c + 8 * r), 32'(37 * (2 * c + r) + 5));
+        end
+      check_shadow("a value of its own in each CSI-RS register");
+      for (int c = 0; c < 4; c++)
+        for (int r = 0; r < 2; r++) begin
+          apb_write(REG_CSIRS_CFG + 12'(16 * c + 8 * r), 32'h0);
+          apb_write(REG_CSIRS_ID + 12'(16 * c + 8 * r), 32'h0);
+        end
+
       // Back-to-back transfers
       apb_transfer(1'b1, REG_JITTER, 32'h0000_0123, data, slverr, 1'b0);
       apb_transfer(1'b0, REG_JITTER, 32'h0, data, slverr, 1'b1);
@@ -1242,7 +1672,7 @@
       // Errors on unmapped addresses
       unmapped = '{12'h008, 12'h00E, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h0AC,
                    12'h0B0, 12'h0FC, 12'h100, 12'h200, 12'h3FC, 12'h800, 12'h810, 12'h814, 12'hC10, 12'hFFC,
-                   12'h011, 12'h012, 12'h013};
+                   12'h011, 12'h012, 12'h013, 12'h401, 12'h406, 12'h443, 12'h449};
       foreach (unmapped[i]) begin
         apb_transfer(1'b0, unmapped[i], 32'h0, data, slverr, 1'b0);
         if (slverr !== 1'b1 || data !== 32'h0)
@@ -1256,7 +1686,7 @@
       // Errors on writes to read-only registers
       readonly = '{REG_ID, REG_CAPS, REG_REVISION, REG_STATUS, REG_CORR_COUNT, REG_SKIP_COUNT, REG_CAND_COUNT,
                    REG_CAND_DROP, REG_JOB_LATE, REG_CONFIRM_COUNT, REG_RPT_DROP, REG_SNAPSHOT, REG_CELL_WORD_LO,
-                   REG_CELL_WORD_HI, REG_CELL_VALID};
+                   REG_CELL_WORD_HI, REG_CELL_VALID, REG_CSI_COUNT, REG_CSI_DROP};
       foreach (readonly[i]) begin
         apb_transfer(1'b1, readonly[i], 32'hFFFF_FFFF, data, slverr, 1'b0);
         if (slverr !== 1'b1)
@@ -1267,10 +1697,12 @@
       apb_expect(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after write");
       for (addr = REG_CORR_COUNT; addr <= REG_RPT_DROP; addr += 4)
         apb_expect(addr, 32'h0, 32'hFFFF_FFFF, "counter after write");
+      apb_expect(REG_CSI_COUNT, 32'h0, 32'hFFFF_FFFF, "CSI_COUNT after write");
+      apb_expect(REG_CSI_DROP, 32'h0, 32'hFFFF_FFFF, "CSI_DROP after write");
       check_shadow("after writes to read-only registers");
 
-      // Reserved range
-      reserved = '{12'h400, 12'h404, 12'h410, 12'h414, 12'h5A8, 12'h7FC};
+      // Reserved range above the CSI registers
+      reserved = '{12'h448, 12'h44C, 12'h450, 12'h4FC, 12'h5A8, 12'h7FC};
       foreach (reserved[i]) begin
         apb_transfer(1'b1, reserved[i], 32'hFFFF_FFFF, data, slverr, 1'b0);
         if (slverr !== 1'b0)
@@ -2027,7 +2459,7 @@
 
     foreach (run_names[n])
       case (run_names[n])
-        "workload":     sequences.run_workload();
+        "workload":     sequences.run_workload("workload");
         "detect":       sequences.run_case("detect");
         "cluster":      sequences.run_case("cluster");
         "overload":     sequences.run_case("overload");
@@ -2049,6 +2481,17 @@
         "carrier_off":  sequences.run_carrier_off();
         "opening":      sequences.run_opening("opening");
         "long_window":  sequences.run_long_window();
+        "csi_one":      sequences.run_case("csi_one");
+        "csi_two":      sequences.run_case("csi_two");
+        "csi_cluster":  sequences.run_case("csi_cluster");
+        "csi_replace":  sequences.run_case("csi_replace");
+        "csi_disable":  sequences.run_case("csi_disable");
+        "csi_config":   sequences.run_case("csi_config");
+        "csi_rescan":   sequences.run_case("csi_rescan");
+        "csi_pair":     sequences.run_case("csi_pair");
+        "csi_workload": sequences.run_workload("csi_workload");
+        "csi_reset_core": sequences.run_csi_reset(1'b1);
+        "csi_reset_apb":  sequences.run_csi_reset(1'b0);
         default:        fatal_fail({"unknown test ", run_names[n], " in +test=", test_name});
       endcase
 
