diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -28,6 +28,10 @@
   output logic [3:0]       open_load,
   output logic [3:0]       open_clear,
   output logic [3:0][23:0] open_value,
+  output logic [3:0][1:0]  csi_enable,
+  output logic [3:0][1:0]  csi_from_pci,
+  output logic [3:0][1:0][4:0] csi_config,
+  output logic [3:0][1:0][8:0] csi_identity,
   input  logic [3:0]       armed,
   input  logic [3:0]       need_open,
   input  logic [3:0]       window_in,
@@ -38,6 +42,8 @@
   input  logic [15:0]      job_late,
   input  logic [15:0]      confirm_count,
   input  logic [15:0]      rpt_drop,
+  input  logic [15:0]      csi_count,
+  input  logic [15:0]      csi_drop,
   input  logic [63:0]      cell_snapshot,
   input  logic             cell_snapshot_valid
 );
@@ -59,7 +65,9 @@
     WRITE_IRQ_ENABLE,
     WRITE_OPEN,
     WRITE_PERIOD,
-    WRITE_DURATION
+    WRITE_DURATION,
+    WRITE_CSI_CONFIG,
+    WRITE_CSI_IDENTITY
   } write_target_t;
 
   // PROGRAMMED REGISTERS
@@ -72,6 +80,10 @@
   logic [3:0][23:0] reg_open;
   logic [3:0][23:0] reg_period;
   logic [3:0][23:0] reg_duration;
+  logic [3:0][1:0]  reg_csi_enable;
+  logic [3:0][1:0]  reg_csi_from_pci;
+  logic [3:0][1:0][4:0] reg_csi_config;
+  logic [3:0][1:0][8:0] reg_csi_identity;
   logic [3:0]       open_seq;      // toggles at each send that carries a new DMTC_OPEN write
   logic [3:0]       open_written;  // DMTC_OPEN written since the last send
   logic [4:0]       irq_status;
@@ -85,6 +97,8 @@
   logic [15:0] snap_job_late;
   logic [15:0] snap_confirm_count;
   logic [15:0] snap_rpt_drop;
+  logic [15:0] snap_csi_count;
+  logic [15:0] snap_csi_drop;
   logic [3:0]  snap_armed;
   logic [3:0]  snap_window_in;
   logic [3:0]  snap_need_open;
@@ -113,6 +127,7 @@
   write_target_t write_target;
   write_target_t decoded_target;
   logic [1:0]    write_carrier;
+  logic          write_resource;
   logic          config_write;
 
   // Decode in the setup phase and in any access phase still waiting for pready, so that a transfer
@@ -180,6 +195,8 @@
       12'h0A0: read_value = snap_cell_word[31:0];
       12'h0A4: read_value = snap_cell_word[63:32];
       12'h0A8: read_value = {31'd0, snap_cell_valid};
+      12'h440: read_value = {16'd0, snap_csi_count};
+      12'h444: read_value = {16'd0, snap_csi_drop};
       default: begin
         if (apb_paddr[11:6] == 6'b000001 && apb_paddr[3:2] != 2'b11 && apb_paddr[1:0] == 2'b00) begin
           read_only = 1'b0;
@@ -198,6 +215,19 @@
             end
           endcase
         end
+        else if (apb_paddr[11:6] == 6'b010000 && apb_paddr[1:0] == 2'b00) begin
+          // CSIRS_CFG_C_r and CSIRS_ID_C_r, carrier in [5:4] and resource in [3]
+          read_only = 1'b0;
+          if (!apb_paddr[2]) begin
+            read_value = {19'd0, reg_csi_config[apb_paddr[5:4]][apb_paddr[3]], 6'd0,
+                          reg_csi_from_pci[apb_paddr[5:4]][apb_paddr[3]], reg_csi_enable[apb_paddr[5:4]][apb_paddr[3]]};
+            decoded_target = WRITE_CSI_CONFIG;
+          end
+          else begin
+            read_value = {23'd0, reg_csi_identity[apb_paddr[5:4]][apb_paddr[3]]};
+            decoded_target = WRITE_CSI_IDENTITY;
+          end
+        end
         else if (apb_paddr[11:10] == 2'b01 && apb_paddr[1:0] == 2'b00) begin
           // reserved range reads 0 and ignores writes without an error
           read_only = 1'b0;
@@ -217,6 +247,7 @@
       apb_prdata <= '0;
       write_target <= WRITE_NONE;
       write_carrier <= '0;
+      write_resource <= 1'b0;
     end
     else begin
       apb_pready <= 1'b1;
@@ -225,6 +256,7 @@
         apb_prdata <= (apb_pwrite || address_error) ? 32'd0 : read_value;
         write_target <= (apb_pwrite && !address_error) ? decoded_target : WRITE_NONE;
         write_carrier <= apb_paddr[5:4];
+        write_resource <= apb_paddr[3];
       end
     end
   end
@@ -244,6 +276,10 @@
       reg_open <= '0;
       reg_period <= {4{PERIOD_RESET}};
       reg_duration <= {4{DURATION_RESET}};
+      reg_csi_enable <= '0;
+      reg_csi_from_pci <= '0;
+      reg_csi_config <= '0;
+      reg_csi_identity <= '0;
       irq_enable <= '0;
     end
     else if (access_write) begin
@@ -258,6 +294,12 @@
         WRITE_OPEN: reg_open[write_carrier] <= apb_pwdata[23:0];
         WRITE_PERIOD: reg_period[write_carrier] <= apb_pwdata[23:0];
         WRITE_DURATION: reg_duration[write_carrier] <= apb_pwdata[23:0];
+        WRITE_CSI_CONFIG: begin
+          reg_csi_enable[write_carrier][write_resource] <= apb_pwdata[0];
+          reg_csi_from_pci[write_carrier][write_resource] <= apb_pwdata[1];
+          reg_csi_config[write_carrier][write_resource] <= apb_pwdata[12:8];
+        end
+        WRITE_CSI_IDENTITY: reg_csi_identity[write_carrier][write_resource] <= apb_pwdata[8:0];
         default: begin
         end
       endcase
@@ -323,6 +365,10 @@
     .period_in(reg_period),
     .duration_in(reg_duration),
     .open_seq_in(open_seq_next),
+    .csi_enable_in(reg_csi_enable),
+    .csi_from_pci_in(reg_csi_from_pci),
+    .csi_config_in(reg_csi_config),
+    .csi_identity_in(reg_csi_identity),
     .defaults_in(defaults_pending),
     .in_flight(config_in_flight),
     .clk(clk),
@@ -339,6 +385,10 @@
     .open_load(open_load),
     .open_clear(open_clear),
     .open_value(open_value),
+    .csi_enable(csi_enable),
+    .csi_from_pci(csi_from_pci),
+    .csi_config(csi_config),
+    .csi_identity(csi_identity),
     .core_configured(core_configured)
   );
 
@@ -353,6 +403,8 @@
     .job_late(job_late),
     .confirm_count(confirm_count),
     .rpt_drop(rpt_drop),
+    .csi_count(csi_count),
+    .csi_drop(csi_drop),
     .armed(armed),
     .window_in(window_in),
     .need_open(need_open),
@@ -368,6 +420,8 @@
     .snap_job_late(snap_job_late),
     .snap_confirm_count(snap_confirm_count),
     .snap_rpt_drop(snap_rpt_drop),
+    .snap_csi_count(snap_csi_count),
+    .snap_csi_drop(snap_csi_drop),
     .snap_armed(snap_armed),
     .snap_window_in(snap_window_in),
     .snap_need_open(snap_need_open),
diff -ruN a/rtl/cell_state.sv b/rtl/cell_state.sv
--- a/rtl/cell_state.sv
+++ b/rtl/cell_state.sv
@@ -11,22 +11,31 @@
   input  logic [10:0]     occ_offset,
   input  logic [23:0]     occ_time,
   input  logic [13:0]     occ_rsrp,
+  input  logic            occ_csi,
+  input  logic [1:0]      occ_csi_measured,
+  input  logic [1:0][13:0] occ_csi_rsrp,
   input  logic [3:0][7:0] win_num,
   input  logic [10:0]     jitter_tol,
   input  logic [7:0]      cell_select,
   output logic            report_push,
   output logic [63:0]     report_word,
   output logic [63:0]     cell_snapshot,
-  output logic            cell_snapshot_valid
+  output logic            cell_snapshot_valid,
+  output logic [15:0]     csi_count,
+  output logic [15:0]     csi_drop
 );
 
   localparam logic [11:0] SUBFRAME = 12'd1920;
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     IDLE,
     SCAN,
     UPDATE,
-    WRITE
+    WRITE,
+    CSI_READ,
+    CSI_FETCH,
+    CSI_ADD,
+    CSI_WRITE
   } state_t;
 
   state_t state;
@@ -39,6 +48,9 @@
   logic [23:0] work_time;
   logic [13:0] work_rsrp;
   logic [7:0]  work_window;   // win_num of the carrier at acceptance
+  logic        work_csi;      // a CSI update rather than an occasion
+  logic [1:0]  work_csi_measured;
+  logic [1:0][13:0] work_csi_rsrp;
 
   logic [3:0][31:0] entry_valid;
 
@@ -55,6 +67,7 @@
   logic        scan_issued_all;
   logic        issue_scan;
   logic        issue_snapshot;
+  logic        issue_csi;
   logic [3:0]  snapshot_timer;
   logic [1:0]  read_carrier;
 
@@ -96,6 +109,12 @@
   logic [7:0]  count_next;
   logic [4:0]  target_index;
 
+  // CSI UPDATE
+  // Word 32 + i of entry i holds per resource r, from bit 32 r: count [7:0] and accumulator [31:8].
+  logic [63:0]      csi_word;
+  logic [1:0][24:0] csi_sum;
+  logic [1:0][31:0] csi_field;
+
   assign occ_ready = (state == IDLE);
 
   // CONTROL
@@ -114,12 +133,27 @@
         SCAN: begin
           if (issue_index != 5'd31)
             issue_index <= issue_index + 5'd1;
-          if (scan_done)
-            state <= UPDATE;
+          if (scan_done) begin
+            if (!work_csi)
+              state <= UPDATE;
+            else if (match_found)
+              state <= CSI_READ;
+            else
+              state <= IDLE;
+          end
         end
         UPDATE: begin
           state <= WRITE;
         end
+        CSI_READ: begin
+          state <= CSI_FETCH;
+        end
+        CSI_FETCH: begin
+          state <= CSI_ADD;
+        end
+        CSI_ADD: begin
+          state <= CSI_WRITE;
+        end
         default: begin
           state <= IDLE;
         end
@@ -136,6 +170,9 @@
       work_time <= occ_time;
       work_rsrp <= occ_rsrp;
       work_window <= win_num[occ_carrier];
+      work_csi <= occ_csi;
+      work_csi_measured <= occ_csi_measured;
+      work_csi_rsrp <= occ_csi_rsrp;
     end
   end
 
@@ -161,11 +198,12 @@
 
   assign issue_scan = (state == SCAN) && !scan_issued_all;
   assign issue_snapshot = (state == IDLE) && (snapshot_timer == 4'd0);
-  assign read_carrier = issue_scan ? work_carrier : cell_select[7:6];
-  assign read_address = issue_scan ? {1'b0, issue_index} : cell_select[5:0];
+  assign issue_csi = (state == CSI_READ);
+  assign read_carrier = (issue_scan || issue_csi) ? work_carrier : cell_select[7:6];
+  assign read_address = issue_scan ? {1'b0, issue_index} : (issue_csi ? {1'b1, match_index} : cell_select[5:0]);
 
   for (genvar c = 0; c < 4; c++) begin : g_ram
-    assign ram_read[c] = (issue_scan || issue_snapshot) && (read_carrier == 2'(c));
+    assign ram_read[c] = (issue_scan || issue_snapshot || issue_csi) && (read_carrier == 2'(c));
 
     ram_cell_state u_ram (
       .test_mode(test_mode),
@@ -287,6 +325,7 @@
   assign count_next = (match_count == 8'hFF) ? 8'hFF : match_count + 8'd1;
   assign target_index = match_found ? match_index : (free_found ? free_index : oldest_index);
 
+  // A new entry also clears its word 32 + i, in the cycle after its own write, while the unit is idle.
   always_ff @(posedge clk) begin
     if (state == UPDATE) begin
       write_address <= {1'b0, target_index};
@@ -295,17 +334,56 @@
       else
         write_data <= {13'd0, work_rsrp, work_window, 8'd1, work_sf, work_offset, work_pci};
     end
+    else if (state == WRITE) begin
+      write_address <= {1'b1, write_address[4:0]};
+      write_data <= '0;
+    end
+    else if (state == CSI_ADD) begin
+      write_address <= {1'b1, match_index};
+      write_data <= csi_field;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       ram_write <= '0;
-    else if (state == UPDATE)
+    else if (state == UPDATE || (state == WRITE && !match_found) || state == CSI_ADD)
       ram_write <= 4'b0001 << work_carrier;
     else
       ram_write <= '0;
   end
 
+  // CSI ACCUMULATION
+  always_ff @(posedge clk) begin
+    if (state == CSI_FETCH)
+      csi_word <= a_word;
+  end
+
+  always_comb begin
+    for (int r = 0; r < 2; r++) begin
+      csi_sum[r] = {1'b0, csi_word[32 * r + 8 +: 24]} + 25'(work_csi_rsrp[r]);
+      csi_field[r] = csi_word[32 * r +: 32];
+      if (work_csi_measured[r]) begin
+        csi_field[r][31:8] = csi_sum[r][24] ? {24{1'b1}} : csi_sum[r][23:0];
+        if (csi_word[32 * r +: 8] != 8'hFF)
+          csi_field[r][7:0] = csi_word[32 * r +: 8] + 8'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      csi_count <= '0;
+      csi_drop <= '0;
+    end
+    else begin
+      if (state == CSI_ADD)
+        csi_count <= csi_count + 16'd1;
+      if (state == SCAN && scan_done && work_csi && !match_found && csi_drop != 16'hFFFF)
+        csi_drop <= csi_drop + 16'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       entry_valid <= '0;
@@ -314,11 +392,13 @@
   end
 
   // REPORT
+  // An applied CSI update reports resource 0 (type 4) and then resource 1 (type 5), each if measured.
   always_ff @(posedge clk) begin
     if (!rst_n)
       report_push <= 1'b0;
     else
-      report_push <= (state == UPDATE);
+      report_push <= (state == UPDATE) || (state == CSI_ADD && work_csi_measured[0]) ||
+                     (state == CSI_WRITE && work_csi_measured[1]);
   end
 
   always_ff @(posedge clk) begin
@@ -331,6 +411,15 @@
       report_word[37:14] <= work_time;
       report_word[13:0] <= work_rsrp;
     end
+    else if (state == CSI_ADD || state == CSI_WRITE) begin
+      report_word[63:61] <= (state == CSI_ADD) ? 3'd4 : 3'd5;
+      report_word[60:59] <= work_carrier;
+      report_word[58:50] <= work_pci;
+      report_word[49] <= work_sf;
+      report_word[48:38] <= work_offset;
+      report_word[37:14] <= work_time;
+      report_word[13:0] <= (state == CSI_ADD) ? work_csi_rsrp[0] : work_csi_rsrp[1];
+    end
   end
 
 endmodule
diff -ruN a/rtl/config_crossing.sv b/rtl/config_crossing.sv
--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -14,6 +14,10 @@
   input  logic [3:0][23:0] period_in,
   input  logic [3:0][23:0] duration_in,
   input  logic [3:0]       open_seq_in,
+  input  logic [3:0][1:0]  csi_enable_in,
+  input  logic [3:0][1:0]  csi_from_pci_in,
+  input  logic [3:0][1:0][4:0] csi_config_in,
+  input  logic [3:0][1:0][8:0] csi_identity_in,
   input  logic             defaults_in,
   output logic             in_flight,
 
@@ -32,6 +36,10 @@
   output logic [3:0]       open_load,
   output logic [3:0]       open_clear,
   output logic [3:0][23:0] open_value,
+  output logic [3:0][1:0]  csi_enable,
+  output logic [3:0][1:0]  csi_from_pci,
+  output logic [3:0][1:0][4:0] csi_config,
+  output logic [3:0][1:0][8:0] csi_identity,
   output logic             core_configured
 );
 
@@ -47,6 +55,10 @@
   logic [3:0][23:0] cfg_bus_period;
   logic [3:0][23:0] cfg_bus_duration;
   logic [3:0]       cfg_bus_open_seq;
+  logic [3:0][1:0]  cfg_bus_csi_enable;
+  logic [3:0][1:0]  cfg_bus_csi_from_pci;
+  logic [3:0][1:0][4:0] cfg_bus_csi_config;
+  logic [3:0][1:0][8:0] cfg_bus_csi_identity;
   logic             cfg_bus_defaults;
 
   logic cfg_req;        // toggles once per transfer
@@ -66,6 +78,10 @@
       cfg_bus_period <= period_in;
       cfg_bus_duration <= duration_in;
       cfg_bus_open_seq <= open_seq_in;
+      cfg_bus_csi_enable <= csi_enable_in;
+      cfg_bus_csi_from_pci <= csi_from_pci_in;
+      cfg_bus_csi_config <= csi_config_in;
+      cfg_bus_csi_identity <= csi_identity_in;
       cfg_bus_defaults <= defaults_in;
     end
   end
@@ -120,6 +136,10 @@
       open_value <= '0;
       period <= {4{24'd1228800}};
       duration <= {4{24'd184320}};
+      csi_enable <= '0;
+      csi_from_pci <= '0;
+      csi_config <= '0;
+      csi_identity <= '0;
     end
     else if (capture) begin
       carrier_enable <= cfg_bus_enable;
@@ -131,6 +151,10 @@
       open_value <= cfg_bus_open;
       period <= cfg_bus_period;
       duration <= cfg_bus_duration;
+      csi_enable <= cfg_bus_csi_enable;
+      csi_from_pci <= cfg_bus_csi_from_pci;
+      csi_config <= cfg_bus_csi_config;
+      csi_identity <= cfg_bus_csi_identity;
     end
   end
 
diff -ruN a/rtl/crs_detector.sv b/rtl/crs_detector.sv
--- a/rtl/crs_detector.sv
+++ b/rtl/crs_detector.sv
@@ -1,4 +1,4 @@
-// Differential port-0 CRS test of the kept SSS hypotheses over symbols 4 and 7.
+// Differential port-0 CRS test of the kept SSS hypotheses over symbols 4 and 7, and CSI-RS measure over 9 and 10.
 module crs_detector (
   input  logic        clk,
   input  logic        rst_n,
@@ -12,6 +12,11 @@
   input  logic [8:0]  pci_second,
   input  logic        sf_second,
   input  logic [7:0]  threshold,
+  input  logic        csi,                   // CSI-RS measure of the kept occasions instead of the CRS test
+  input  logic [1:0]  csi_resources,         // resources to measure
+  input  logic [1:0][3:0] csi_subcarrier,    // k' of each resource
+  input  logic [1:0]  csi_identity_from_pci,
+  input  logic [1:0][8:0] csi_identity,
   output logic        mem_ce,
   output logic        mem_we,
   output logic [6:0]  mem_addr,
@@ -21,12 +26,15 @@
   output logic        pass_first,
   output logic        pass_second,
   output logic [13:0] rsrp_first,
-  output logic [13:0] rsrp_second
+  output logic [13:0] rsrp_second,
+  output logic [1:0][1:0][13:0] csi_rsrp     // [occasion][resource]
 );
 
   localparam int GOLD_FIRST = 113;   // advances to reach c(208)
   localparam int LAST_ELEMENT = 11;
   localparam int FINAL_STEPS = 11;
+  localparam int CSI_GOLD_FIRST = 106;   // advances to reach c(96)
+  localparam int CSI_LAST_ELEMENT = 5;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -78,10 +86,38 @@
   logic [31:0] q_bits;   // c(208) upwards, top byte unused
   logic        accumulate_last;
   logic        element_read;
+  logic [6:0]  gold_first;
+  logic [3:0]  last_element;
+
+  // CSI measures, index {occasion, resource}
+  logic [3:0]  csi_requested;
+  logic [3:0]  pending;
+  logic [3:0]  pending_after;
+  logic [1:0]  measure;
+  logic [1:0]  measure_next;
+  logic        more_measures;
 
   logic [15:0] gold_bits;
 
   assign element_read = reading && slot == 2'd0;
+  assign gold_first = csi ? 7'(CSI_GOLD_FIRST) : 7'(GOLD_FIRST);
+  assign last_element = csi ? 4'(CSI_LAST_ELEMENT) : 4'(LAST_ELEMENT);
+
+  // With one kept hypothesis it is the first, so the kept code gives the occasions to measure.
+  assign csi_requested = {kept == 2'd2 && csi_resources[1], kept == 2'd2 && csi_resources[0],
+                          kept != 2'd0 && csi_resources[1], kept != 2'd0 && csi_resources[0]};
+  assign pending_after = pending & ~(4'b0001 << measure);
+  assign more_measures = csi ? pending_after != 4'd0 : !hypothesis && kept == 2'd2;
+
+  always_comb begin
+    measure_next = 2'd3;
+    for (int i = 2; i >= 0; i--) begin
+      if (pending[i]) begin
+        measure_next = 2'(i);
+      end
+    end
+  end
+
   assign c_init = {4'd0, 17'({seed_high, 3'd0}) + 17'(seed_low), pci_odd};
 
   always_ff @(posedge clk) begin
@@ -94,24 +130,24 @@
       case (state)
         IDLE: begin
           if (start) begin
-            state <= (kept == 2'd0) ? (symbol ? FINAL : REPORT) : SELECT;
+            state <= (csi ? csi_requested == 4'd0 : kept == 2'd0) ? (symbol ? FINAL : REPORT) : SELECT;
           end
         end
         SELECT: state <= PREPARE;
         PREPARE: state <= SEED;
         SEED: state <= GOLD;
         GOLD: begin
-          if (step == 7'(GOLD_FIRST + 2)) begin
+          if (step == gold_first + 7'd2) begin
             state <= ELEMENTS;
             reading <= 1'b1;
           end
         end
         ELEMENTS: begin
-          if (element_read && element == 4'(LAST_ELEMENT)) begin
+          if (element_read && element == last_element) begin
             reading <= 1'b0;
           end
           if (accumulate_last) begin
-            if (!hypothesis && kept == 2'd2) begin
+            if (more_measures) begin
               state <= SELECT;
             end else begin
               state <= symbol ? FINAL : REPORT;
@@ -119,7 +155,7 @@
           end
         end
         FINAL: begin
-          if (step == 7'(FINAL_STEPS) && hypothesis) begin
+          if (csi ? step == 7'd1 : step == 7'(FINAL_STEPS) && hypothesis) begin
             state <= REPORT;
           end
         end
@@ -138,25 +174,41 @@
         hypothesis <= 1'b0;
         step <= '0;
         threshold_q <= threshold;
+        pending <= csi_requested;
       end
       SELECT: begin
-        pci_selected <= hypothesis ? pci_second : pci_first;
-        sf_selected <= hypothesis ? sf_second : sf_first;
+        // A CSI measure takes the resource's scrambling identity into the PCI register.
+        if (csi) begin
+          measure <= measure_next;
+          pci_selected <= csi_identity_from_pci[measure_next[0]] ? (measure_next[1] ? pci_second : pci_first)
+                                                                 : csi_identity[measure_next[0]];
+          sf_selected <= measure_next[1] ? sf_second : sf_first;
+        end else begin
+          pci_selected <= hypothesis ? pci_second : pci_first;
+          sf_selected <= hypothesis ? sf_second : sf_first;
+        end
       end
       PREPARE: begin
         vshift <= pci_mod6(pci_selected);
         pci_odd <= {pci_selected, 1'b1};
-        case ({symbol, sf_selected})
-          2'b00: factor <= 7'd12;
-          2'b01: factor <= 7'd82;
-          2'b10: factor <= 7'd15;
-          default: factor <= 7'd85;
+        // 7 (ns + 1) + l + 1
+        case ({csi, symbol, sf_selected})
+          3'b000: factor <= 7'd12;
+          3'b001: factor <= 7'd82;
+          3'b010: factor <= 7'd15;
+          3'b011: factor <= 7'd85;
+          3'b100: factor <= 7'd17;
+          3'b101: factor <= 7'd87;
+          3'b110: factor <= 7'd18;
+          default: factor <= 7'd88;
         endcase
       end
       SEED: begin
         seed_high <= factor[6:3] * pci_odd;
         seed_low <= factor[2:0] * pci_odd;
-        if (!symbol) begin
+        if (csi) begin
+          kre <= {3'd0, csi_subcarrier[measure[0]]};
+        end else if (!symbol) begin
           kre <= (vshift >= 3'd3) ? {4'd0, vshift - 3'd3} : {4'd0, vshift + 3'd3};
         end else begin
           kre <= {4'd0, vshift};
@@ -165,11 +217,16 @@
       end
       GOLD: begin
         step <= step + 7'd1;
-        if (step == 7'(GOLD_FIRST + 1)) begin
-          q_bits[15:0] <= gold_bits;
-        end
-        if (step == 7'(GOLD_FIRST + 2)) begin
-          q_bits[31:16] <= {8'd0, gold_bits[7:0]};
+        // A CSI measure keeps c(104) to c(119) in the low half.
+        if (step == gold_first + 7'd1) begin
+          q_bits[15:0] <= csi ? {8'd0, gold_bits[15:8]} : gold_bits;
+        end
+        if (step == gold_first + 7'd2) begin
+          if (csi) begin
+            q_bits[15:8] <= gold_bits[7:0];
+          end else begin
+            q_bits[31:16] <= {8'd0, gold_bits[7:0]};
+          end
         end
         slot <= '0;
         element <= '0;
@@ -179,11 +236,12 @@
           slot <= slot + 2'd1;
         end
         if (element_read) begin
-          kre <= kre + 7'd6;
+          kre <= kre + (csi ? 7'd12 : 7'd6);
           element <= element + 4'd1;
         end
         if (accumulate_last) begin
           hypothesis <= !hypothesis && kept == 2'd2;
+          pending <= pending_after;
           step <= '0;
         end
       end
@@ -289,7 +347,7 @@
 
   always_ff @(posedge clk) begin
     operand_pair <= sweep_element != 4'd0;
-    operand_last <= sweep_element == 4'(LAST_ELEMENT) && sweep_antenna == 2'd3;
+    operand_last <= sweep_element == last_element && sweep_antenna == 2'd3;
     y_re <= word[{sweep_antenna, 4'd0} +: 8];
     y_im <= word[{sweep_antenna, 4'd8} +: 8];
     q_negate_re <= q_bits[{sweep_element, 1'b0}];
@@ -430,13 +488,16 @@
   logic signed [24:0] sum_im [4];
   logic [23:0]        energy [4];
   logic [1:0]         entry;
+  logic signed [22:0] csi_sum_re [8];
+  logic signed [22:0] csi_sum_im [8];
 
   assign entry = {context_index, hypothesis};
 
+  // A CSI measure starts from zero in symbol 9 and from its context entry in symbol 10.
   always_ff @(posedge clk) begin
     if (state == SELECT || (state == FINAL && step == 7'd0)) begin
-      work_re <= sum_re[entry];
-      work_im <= sum_im[entry];
+      work_re <= !csi ? sum_re[entry] : (symbol ? 25'(csi_sum_re[{context_index, measure_next}]) : '0);
+      work_im <= !csi ? sum_im[entry] : (symbol ? 25'(csi_sum_im[{context_index, measure_next}]) : '0);
       work_energy <= energy[entry];
     end else if (term_valid) begin
       work_re <= work_re + 25'(term_re);
@@ -452,7 +513,7 @@
         sum_re[i] <= '0;
         sum_im[i] <= '0;
         energy[i] <= '0;
-      end else if (accumulate_last && entry == 2'(i)) begin
+      end else if (accumulate_last && !csi && entry == 2'(i)) begin
         sum_re[i] <= work_re;
         sum_im[i] <= work_im;
         energy[i] <= work_energy;
@@ -468,6 +529,17 @@
     end
   end
 
+  // CSI CONTEXTS (index = {context, occasion, resource})
+  // They hold the symbol 9 sums, whose 20 terms of at most 2^17 each fit 23 bits.
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < 8; i++) begin
+      if (accumulate_last && csi && !symbol && {context_index, measure} == 3'(i)) begin
+        csi_sum_re[i] <= 23'(work_re);
+        csi_sum_im[i] <= 23'(work_im);
+      end
+    end
+  end
+
   // FINAL TEST
   // Step 0 reads the entry, step 1 takes the magnitudes, steps 2 to 9 form threshold x Ec by shift and add,
   // and step 11 decides.
@@ -485,10 +557,21 @@
   assign final_rsrp = (metric[24:20] != 5'd0) ? 14'h3fff : metric[19:6];
   assign final_kept = hypothesis ? kept == 2'd2 : kept != 2'd0;
 
+  // A CSI measure of symbol 10 takes its magnitudes as it ends, and its value two cycles later.
+  logic       csi_final;
+  logic       csi_magnitude_valid;
+  logic       csi_metric_valid;
+  logic [1:0] csi_magnitude_measure;
+  logic [1:0] csi_metric_measure;
+
+  assign csi_final = accumulate_last && csi && symbol;
+
   always_ff @(posedge clk) begin
-    if (state == FINAL && step == 7'd1) begin
+    if ((state == FINAL && step == 7'd1 && !csi) || csi_final) begin
       magnitude_re <= work_re[24] ? 24'(-work_re) : 24'(work_re);
       magnitude_im <= work_im[24] ? 24'(-work_im) : 24'(work_im);
+    end
+    if (state == FINAL && step == 7'd1 && !csi) begin
       energy_shifted <= {8'd0, work_energy};
       threshold_bits <= threshold_q;
       threshold_energy <= '0;
@@ -502,6 +585,24 @@
     metric <= {1'b0, magnitude_re} + {1'b0, magnitude_im};
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      csi_magnitude_valid <= 1'b0;
+      csi_metric_valid <= 1'b0;
+    end else begin
+      csi_magnitude_valid <= csi_final;
+      csi_metric_valid <= csi_magnitude_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    csi_magnitude_measure <= measure;
+    csi_metric_measure <= csi_magnitude_measure;
+    if (csi_metric_valid) begin
+      csi_rsrp[csi_metric_measure[1]][csi_metric_measure[0]] <= (metric[24:19] != 6'd0) ? 14'h3fff : metric[18:5];
+    end
+  end
+
   // RESULT
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/drsd.sv b/rtl/drsd.sv
--- a/rtl/drsd.sv
+++ b/rtl/drsd.sv
@@ -48,6 +48,10 @@
   logic [3:0]       open_load;
   logic [3:0]       open_clear;
   logic [3:0][23:0] open_value;
+  logic [3:0][1:0]  csi_enable;
+  logic [3:0][1:0]  csi_from_pci;
+  logic [3:0][1:0][4:0] csi_config;
+  logic [3:0][1:0][8:0] csi_identity;
 
   // WINDOW TIMING
   logic [23:0]      rx_time_q;
@@ -115,6 +119,9 @@
   logic [10:0]      occ_offset;
   logic [23:0]      occ_time;
   logic [13:0]      occ_rsrp;
+  logic             occ_csi;
+  logic [1:0]       occ_csi_measured;
+  logic [1:0][13:0] occ_csi_rsrp;
   logic             report_push;
   logic [63:0]      report_word;
   logic [63:0]      cell_snapshot;
@@ -128,6 +135,8 @@
   logic [15:0]      job_late;
   logic [15:0]      confirm_count;
   logic [15:0]      rpt_drop;
+  logic [15:0]      csi_count;
+  logic [15:0]      csi_drop;
 
   // Scan chains are stitched in the layout flow.
   assign scan_out = '0;
@@ -282,6 +291,11 @@
     .bus_to_verifier(bus_to_verifier),
     .thr_sss(thr_sss),
     .thr_crs(thr_crs),
+    .csi_enable(csi_enable),
+    .csi_from_pci(csi_from_pci),
+    .csi_config(csi_config),
+    .csi_identity(csi_identity),
+    .defaults_capture(open_clear[0]),   // the same on every carrier
     .occ_valid(occ_valid),
     .occ_ready(occ_ready),
     .occ_carrier(occ_carrier),
@@ -290,6 +304,9 @@
     .occ_offset(occ_offset),
     .occ_time(occ_time),
     .occ_rsrp(occ_rsrp),
+    .occ_csi(occ_csi),
+    .occ_csi_measured(occ_csi_measured),
+    .occ_csi_rsrp(occ_csi_rsrp),
     .cand_count(cand_count),
     .cand_drop(cand_drop),
     .job_late(job_late),
@@ -308,13 +325,18 @@
     .occ_offset(occ_offset),
     .occ_time(occ_time),
     .occ_rsrp(occ_rsrp),
+    .occ_csi(occ_csi),
+    .occ_csi_measured(occ_csi_measured),
+    .occ_csi_rsrp(occ_csi_rsrp),
     .win_num(win_num),
     .jitter_tol(jitter_tol),
     .cell_select(cell_select),
     .report_push(report_push),
     .report_word(report_word),
     .cell_snapshot(cell_snapshot),
-    .cell_snapshot_valid(cell_snapshot_valid)
+    .cell_snapshot_valid(cell_snapshot_valid),
+    .csi_count(csi_count),
+    .csi_drop(csi_drop)
   );
 
   report_port u_report_port (
@@ -370,6 +392,10 @@
     .open_load(open_load),
     .open_clear(open_clear),
     .open_value(open_value),
+    .csi_enable(csi_enable),
+    .csi_from_pci(csi_from_pci),
+    .csi_config(csi_config),
+    .csi_identity(csi_identity),
     .armed(armed),
     .need_open(need_open),
     .window_in(window_in),
@@ -380,6 +406,8 @@
     .job_late(job_late),
     .confirm_count(confirm_count),
     .rpt_drop(rpt_drop),
+    .csi_count(csi_count),
+    .csi_drop(csi_drop),
     .cell_snapshot(cell_snapshot),
     .cell_snapshot_valid(cell_snapshot_valid)
   );
diff -ruN a/rtl/status_crossing.sv b/rtl/status_crossing.sv
--- a/rtl/status_crossing.sv
+++ b/rtl/status_crossing.sv
@@ -10,6 +10,8 @@
   input  logic [15:0] job_late,
   input  logic [15:0] confirm_count,
   input  logic [15:0] rpt_drop,
+  input  logic [15:0] csi_count,
+  input  logic [15:0] csi_drop,
   input  logic [3:0]  armed,
   input  logic [3:0]  window_in,
   input  logic [3:0]  need_open,
@@ -27,6 +29,8 @@
   output logic [15:0] snap_job_late,
   output logic [15:0] snap_confirm_count,
   output logic [15:0] snap_rpt_drop,
+  output logic [15:0] snap_csi_count,
+  output logic [15:0] snap_csi_drop,
   output logic [3:0]  snap_armed,
   output logic [3:0]  snap_window_in,
   output logic [3:0]  snap_need_open,
@@ -46,6 +50,8 @@
   logic [15:0] status_bus_job_late;
   logic [15:0] status_bus_confirm_count;
   logic [15:0] status_bus_rpt_drop;
+  logic [15:0] status_bus_csi_count;
+  logic [15:0] status_bus_csi_drop;
   logic [3:0]  status_bus_armed;
   logic [3:0]  status_bus_window_in;
   logic [3:0]  status_bus_need_open;
@@ -87,6 +93,8 @@
       status_bus_job_late <= job_late;
       status_bus_confirm_count <= confirm_count;
       status_bus_rpt_drop <= rpt_drop;
+      status_bus_csi_count <= csi_count;
+      status_bus_csi_drop <= csi_drop;
       status_bus_armed <= armed;
       status_bus_window_in <= window_in;
       status_bus_need_open <= need_open;
@@ -119,6 +127,8 @@
       snap_job_late <= '0;
       snap_confirm_count <= '0;
       snap_rpt_drop <= '0;
+      snap_csi_count <= '0;
+      snap_csi_drop <= '0;
       snap_armed <= '0;
       snap_window_in <= '0;
       snap_need_open <= '0;
@@ -134,6 +144,8 @@
       snap_job_late <= status_bus_job_late;
       snap_confirm_count <= status_bus_confirm_count;
       snap_rpt_drop <= status_bus_rpt_drop;
+      snap_csi_count <= status_bus_csi_count;
+      snap_csi_drop <= status_bus_csi_drop;
       snap_armed <= status_bus_armed;
       snap_window_in <= status_bus_window_in;
       snap_need_open <= status_bus_need_open;
diff -ruN a/rtl/verifier.sv b/rtl/verifier.sv
--- a/rtl/verifier.sv
+++ b/rtl/verifier.sv
@@ -1,4 +1,4 @@
-// Candidate slots, earliest-deadline job selection and the SSS and CRS verification of PSS candidates.
+// Candidate slots, earliest-deadline job selection, the SSS and CRS verification of PSS candidates and their CSI-RS.
 module verifier (
   input  logic             clk,
   input  logic             rst_n,
@@ -20,6 +20,11 @@
   input  logic             bus_to_verifier,
   input  logic [7:0]       thr_sss,
   input  logic [7:0]       thr_crs,
+  input  logic [3:0][1:0]  csi_enable,
+  input  logic [3:0][1:0]  csi_from_pci,
+  input  logic [3:0][1:0][4:0] csi_config,
+  input  logic [3:0][1:0][8:0] csi_identity,
+  input  logic             defaults_capture,
   output logic             occ_valid,
   input  logic             occ_ready,
   output logic [1:0]       occ_carrier,
@@ -28,6 +33,9 @@
   output logic [10:0]      occ_offset,
   output logic [23:0]      occ_time,
   output logic [13:0]      occ_rsrp,
+  output logic             occ_csi,           // a CSI update of the occasion
+  output logic [1:0]       occ_csi_measured,
+  output logic [1:0][13:0] occ_csi_rsrp,
   output logic [15:0]      cand_count,
   output logic [15:0]      cand_drop,
   output logic [15:0]      job_late,
@@ -36,10 +44,12 @@
 
   import drsd_pkg::SUBFRAME_SAMPLES;
 
-  typedef enum logic [1:0] {
-    JOB_SSS  = 2'd0,
-    JOB_CRS4 = 2'd1,
-    JOB_CRS7 = 2'd2
+  typedef enum logic [2:0] {
+    JOB_SSS   = 3'd0,
+    JOB_CRS4  = 3'd1,
+    JOB_CRS7  = 3'd2,
+    JOB_CSI9  = 3'd3,
+    JOB_CSI10 = 3'd4
   } job_t;
 
   typedef enum logic [3:0] {
@@ -52,7 +62,8 @@
     ST_CLEAR,
     ST_DETECT,
     ST_REDUCE,
-    ST_EMIT
+    ST_EMIT,
+    ST_SNAPSHOT
   } state_t;
 
   typedef enum logic [1:0] {
@@ -68,16 +79,45 @@
   localparam logic [15:0] CRS7_LAG = 16'd138;
   localparam logic [15:0] EARLY_DEADLINE = 16'd734;
   localparam logic [15:0] LATE_DEADLINE = 16'd1146;
+  localparam logic [15:0] CSI9_LAG = 16'd412;
+  localparam logic [15:0] CSI10_LAG = 16'd549;
+  localparam logic [15:0] CSI9_DEADLINE = 16'd1420;
+  localparam logic [15:0] CSI10_DEADLINE = 16'd1557;
   localparam logic [15:0] SYMBOL_SAMPLES = 16'd128;
 
+  // CSI-RS configurations with their elements in subframe symbols 9 and 10 (normal CP, one or two ports)
+  function automatic logic csi_measurable(input logic [4:0] number);
+    case (number)
+      5'd1, 5'd2, 5'd3, 5'd6, 5'd7, 5'd8, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17: csi_measurable = 1'b1;
+      default: csi_measurable = 1'b0;
+    endcase
+  endfunction
+
+  function automatic logic [3:0] csi_subcarrier(input logic [4:0] number);
+    case (number)
+      5'd1: csi_subcarrier = 4'd11;
+      5'd2: csi_subcarrier = 4'd9;
+      5'd3: csi_subcarrier = 4'd7;
+      5'd6: csi_subcarrier = 4'd10;
+      5'd7: csi_subcarrier = 4'd8;
+      5'd8: csi_subcarrier = 4'd6;
+      5'd12: csi_subcarrier = 4'd5;
+      5'd13: csi_subcarrier = 4'd4;
+      5'd14: csi_subcarrier = 4'd3;
+      5'd15: csi_subcarrier = 4'd2;
+      5'd16: csi_subcarrier = 4'd1;
+      default: csi_subcarrier = 4'd0;
+    endcase
+  endfunction
+
   state_t state;
   owner_t owner;
 
   // CANDIDATE SLOTS
   logic [3:0][2:0][3:0]       slot_valid;
   logic [3:0][2:0][3:0][15:0] slot_pos;
-  logic [3:0][2:0][3:0][1:0]  slot_job;
-  logic [3:0][2:0][3:0]       slot_context;
+  logic [3:0][2:0][3:0][2:0]  slot_job;
+  logic [3:0][2:0][3:0]       slot_context;   // CRS context until CRS7, then CSI context
   logic [3:0][2:0][3:0]       slot_second;   // two hypotheses kept
   logic [3:0][2:0][3:0][7:0]  slot_group_first;
   logic [3:0][2:0][3:0]       slot_sf_first;
@@ -101,6 +141,14 @@
 
   logic [1:0] context_busy;
 
+  // CSI CONTEXTS
+  // Each holds the resources of its carrier as configured at the end of the CSI9 transform.
+  logic [1:0]           csi_context_busy;
+  logic [1:0][1:0]      csi_resources;
+  logic [1:0][1:0][3:0] csi_subcarriers;
+  logic [1:0][1:0]      csi_identity_from_pci;
+  logic [1:0][1:0][8:0] csi_identities;
+
   // candidate acceptance
   logic [3:0] group_free;
   logic       cand_accept;
@@ -137,24 +185,55 @@
   logic       crs_pass_second;
   logic [13:0] crs_rsrp_first;
   logic [13:0] crs_rsrp_second;
+  logic [1:0][1:0][13:0] csi_rsrp;
 
   logic [1:0] emit_pending;
+  logic       scan_complete;
   logic       load_late;
   logic       sss_finished;
   logic       crs_finished;
   logic       candidate_done;
   logic       slot_release;
+  logic [1:0] occasion_confirmed;   // of the CRS7 job being emitted
+  logic [3:0][1:0] csi_offered;     // enabled resources of a measurable configuration
+  logic [3:0] csi_carrier_active;
+  logic       csi_handover;
+  logic       csi_empty;
+  logic       csi_job;
+  logic       csi_abort;
+  logic       csi_waiting;
+  logic [3:0][2:0][3:0] slot_in_csi;
+
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      for (int r = 0; r < 2; r++) begin
+        csi_offered[c][r] = csi_enable[c][r] && csi_measurable(csi_config[c][r]);
+      end
+      csi_carrier_active[c] = |csi_offered[c];
+    end
+  end
 
   assign load_late = state == ST_REQUEST && vload_late;
   assign sss_finished = state == ST_DETECT && job_kind == JOB_SSS && sss_done;
   assign crs_finished = state == ST_DETECT && job_kind != JOB_SSS && crs_done;
   assign candidate_done = state == ST_EMIT && !occ_valid && emit_pending == 2'b00;
-  assign slot_release = load_late || (sss_finished && sss_kept == 2'd0) || candidate_done;
+  assign csi_job = job_kind == JOB_CSI9 || job_kind == JOB_CSI10;
+
+  // Once the last occasion is taken, a confirmed candidate on a carrier with an active resource keeps its slot.
+  assign csi_handover = candidate_done && job_kind == JOB_CRS7 && occasion_confirmed != 2'b00 &&
+                        csi_carrier_active[job_carrier];
+  assign csi_empty = state == ST_SNAPSHOT && csi_offered[job_carrier] == 2'b00;
+  assign slot_release = load_late || (sss_finished && sss_kept == 2'd0) || (candidate_done && !csi_handover) ||
+                        csi_empty;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       slot_valid <= '0;
     end else begin
+      // The abort comes first, so that a candidate taken in the same cycle keeps its slot.
+      if (state == ST_SCAN && scan_complete && csi_abort) begin
+        slot_valid <= slot_valid & ~slot_in_csi;
+      end
       if (cand_valid && cand_accept) begin
         slot_valid[cand_carrier][cand_ref][cand_entry] <= 1'b1;
       end
@@ -181,6 +260,46 @@
       slot_job[job_carrier][job_ref][job_entry] <= JOB_CRS7;
       slot_context[job_carrier][job_ref][job_entry] <= job_context;
     end
+
+    // The CSI jobs measure the confirmed hypotheses alone, the first-ranked as the first.
+    if (csi_handover) begin
+      slot_job[job_carrier][job_ref][job_entry] <= JOB_CSI9;
+      slot_second[job_carrier][job_ref][job_entry] <= occasion_confirmed == 2'b11;
+      if (!occasion_confirmed[0]) begin
+        slot_group_first[job_carrier][job_ref][job_entry] <= job_group_second;
+        slot_sf_first[job_carrier][job_ref][job_entry] <= job_sf_second;
+      end
+    end
+    if (crs_finished && job_kind == JOB_CSI9) begin
+      slot_job[job_carrier][job_ref][job_entry] <= JOB_CSI10;
+      slot_context[job_carrier][job_ref][job_entry] <= job_context;
+    end
+  end
+
+  // CSI END AT THE DEFAULTS
+  // The defaults disable every carrier, so W_C stands still and a waiting CSI job would later measure samples
+  // from after the gap. The running job completes, and at the end of the next scan every candidate waiting for
+  // CSI9 or CSI10 is finished. Without such candidates the flag stays low and the scan runs as in the base.
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      for (int r = 0; r < 3; r++) begin
+        for (int i = 0; i < 4; i++) begin
+          slot_in_csi[c][r][i] = slot_job[c][r][i] == JOB_CSI9 || slot_job[c][r][i] == JOB_CSI10;
+        end
+      end
+    end
+  end
+
+  assign csi_waiting = |(slot_valid & slot_in_csi);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      csi_abort <= 1'b0;
+    end else if (defaults_capture && csi_waiting) begin
+      csi_abort <= 1'b1;
+    end else if (state == ST_SCAN && scan_complete) begin
+      csi_abort <= 1'b0;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -190,12 +309,40 @@
       if (state == ST_CLEAR) begin
         context_busy[job_context] <= 1'b1;
       end
-      if (slot_release && job_kind == JOB_CRS7) begin
+      if ((slot_release || csi_handover) && job_kind == JOB_CRS7) begin
         context_busy[job_context] <= 1'b0;
       end
     end
   end
 
+  // A CSI9 job takes its context after the transform, and only with a resource to measure.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      csi_context_busy <= '0;
+    end else begin
+      if (state == ST_SNAPSHOT && !csi_empty) begin
+        csi_context_busy[job_context] <= 1'b1;
+      end
+      if (slot_release && job_kind == JOB_CSI10) begin
+        csi_context_busy[job_context] <= 1'b0;
+      end
+      if (state == ST_SCAN && scan_complete && csi_abort) begin
+        csi_context_busy <= '0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (state == ST_SNAPSHOT) begin
+      csi_resources[job_context] <= csi_offered[job_carrier];
+      for (int r = 0; r < 2; r++) begin
+        csi_subcarriers[job_context][r] <= csi_subcarrier(csi_config[job_carrier][r]);
+        csi_identity_from_pci[job_context][r] <= csi_from_pci[job_carrier][r];
+        csi_identities[job_context][r] <= csi_identity[job_carrier][r];
+      end
+    end
+  end
+
   // EARLIEST DEADLINE SCAN
   // The slots are visited one per cycle in slot index order through a three-stage pipeline (slot read,
   // distance to W_C, compare). Only this unit frees slots, so the chosen slot stays valid and ready.
@@ -204,7 +351,6 @@
   logic [1:0]  scan_entry;
   logic        scan_issuing;
   logic        scan_last;
-  logic        scan_complete;
   logic        best_found;
   logic [15:0] best_remaining;
 
@@ -213,7 +359,7 @@
   logic [1:0]  read_entry;
   logic        read_valid;
   logic [15:0] read_pos;
-  logic [1:0]  read_job;
+  job_t        read_job;
   logic        read_context;
   logic        read_second;
   logic [7:0]  read_group_first;
@@ -244,6 +390,7 @@
   logic [15:0] rate_written;
   logic [15:0] rate_remaining;
   logic        rate_ready;
+  logic        rate_early;
   logic        rate_better;
 
   assign scan_last = scan_carrier == 2'd3 && scan_ref == 2'd2 && scan_entry == 2'd3;
@@ -257,7 +404,7 @@
   always_comb begin
     read_valid = slot_valid[read_carrier][2][read_entry];
     read_pos = slot_pos[read_carrier][2][read_entry];
-    read_job = slot_job[read_carrier][2][read_entry];
+    read_job = job_t'(slot_job[read_carrier][2][read_entry]);
     read_context = slot_context[read_carrier][2][read_entry];
     read_second = slot_second[read_carrier][2][read_entry];
     read_group_first = slot_group_first[read_carrier][2][read_entry];
@@ -268,7 +415,7 @@
       if (read_ref == 2'(r)) begin
         read_valid = slot_valid[read_carrier][r][read_entry];
         read_pos = slot_pos[read_carrier][r][read_entry];
-        read_job = slot_job[read_carrier][r][read_entry];
+        read_job = job_t'(slot_job[read_carrier][r][read_entry]);
         read_context = slot_context[read_carrier][r][read_entry];
         read_second = slot_second[read_carrier][r][read_entry];
         read_group_first = slot_group_first[read_carrier][r][read_entry];
@@ -280,7 +427,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n || state != ST_SCAN || (scan_complete && !best_found)) begin
+    if (!rst_n || state != ST_SCAN || (scan_complete && (!best_found || csi_abort))) begin
       scan_carrier <= '0;
       scan_ref <= '0;
       scan_entry <= '0;
@@ -320,7 +467,7 @@
     fetch_ref <= scan_ref;
     fetch_entry <= scan_entry;
     fetch_pos <= read_pos;
-    fetch_job <= job_t'(read_job);
+    fetch_job <= read_job;
 
     rate_last <= fetch_last;
     rate_valid <= fetch_valid;
@@ -341,6 +488,14 @@
         rate_lead = CRS4_LEAD;
         rate_deadline = EARLY_DEADLINE;
       end
+      JOB_CSI9: begin
+        rate_lead = -CSI9_LAG;
+        rate_deadline = CSI9_DEADLINE;
+      end
+      JOB_CSI10: begin
+        rate_lead = -CSI10_LAG;
+        rate_deadline = CSI10_DEADLINE;
+      end
       default: begin
         rate_lead = -CRS7_LAG;
         rate_deadline = LATE_DEADLINE;
@@ -350,11 +505,15 @@
 
   assign rate_written = rate_backlog + rate_lead;
   assign rate_remaining = rate_deadline - rate_backlog;
-  assign rate_ready = rate_valid && rate_written >= SYMBOL_SAMPLES && !(rate_job == JOB_CRS4 && &context_busy);
+  // A CSI symbol lies up to 146 samples beyond W_C when its job is set, so its distance is read as signed
+  // there, and a symbol not yet written is never taken as ready.
+  assign rate_early = (rate_job == JOB_CSI9 || rate_job == JOB_CSI10) && rate_written[15];
+  assign rate_ready = rate_valid && rate_written >= SYMBOL_SAMPLES && !(rate_job == JOB_CRS4 && &context_busy) &&
+                      !rate_early && !(rate_job == JOB_CSI9 && &csi_context_busy);
   assign rate_better = rate_ready && (!best_found || $signed(rate_remaining) < $signed(best_remaining));
 
   always_ff @(posedge clk) begin
-    if (!rst_n || state != ST_SCAN || (scan_complete && !best_found)) begin
+    if (!rst_n || state != ST_SCAN || (scan_complete && (!best_found || csi_abort))) begin
       best_found <= 1'b0;
     end else if (rate_live && rate_better) begin
       best_found <= 1'b1;
@@ -383,7 +542,7 @@
   logic [15:0] subframe_multiple;
   logic [15:0] window_distance;
 
-  assign crs_symbol = job_kind == JOB_CRS7;
+  assign crs_symbol = job_kind == JOB_CRS7 || job_kind == JOB_CSI10;
   assign subframe_multiple = 16'(SUBFRAME_SAMPLES) << reduce_step;
   assign window_distance = job_pos - ws_index[job_carrier];
   assign occ_offset = offset_work[10:0];
@@ -417,13 +576,13 @@
       if (load_late && job_late != 16'hffff) begin
         job_late <= job_late + 16'd1;
       end
-      if (occ_valid && occ_ready) begin
+      if (occ_valid && occ_ready && !occ_csi) begin
         confirm_count <= confirm_count + 16'd1;
       end
 
       case (state)
         ST_SCAN: begin
-          if (scan_complete && best_found) begin
+          if (scan_complete && best_found && !csi_abort) begin
             state <= ST_SELECT;
           end
         end
@@ -468,6 +627,10 @@
                 owner <= OWNER_NONE;
                 state <= ST_CLEAR;
               end
+              JOB_CSI9: begin
+                owner <= OWNER_NONE;
+                state <= ST_SNAPSHOT;
+              end
               default: begin
                 crs_start <= 1'b1;
                 owner <= OWNER_CRS;
@@ -483,8 +646,18 @@
           state <= ST_DETECT;
         end
 
+        ST_SNAPSHOT: begin
+          if (csi_empty) begin
+            state <= ST_SCAN;
+          end else begin
+            crs_start <= 1'b1;
+            owner <= OWNER_CRS;
+            state <= ST_DETECT;
+          end
+        end
+
         ST_DETECT: begin
-          if (sss_finished || (crs_finished && job_kind == JOB_CRS4)) begin
+          if (sss_finished || (crs_finished && (job_kind == JOB_CRS4 || job_kind == JOB_CSI9))) begin
             owner <= OWNER_NONE;
             state <= ST_SCAN;
           end else if (crs_finished) begin
@@ -522,8 +695,12 @@
   always_ff @(posedge clk) begin
     if (state == ST_SELECT) begin
       job_pos <= read_pos;
-      job_kind <= job_t'(read_job);
-      job_context <= read_job == JOB_CRS7 ? read_context : context_busy[0];
+      job_kind <= read_job;
+      case (read_job)
+        JOB_CRS7, JOB_CSI10: job_context <= read_context;
+        JOB_CSI9: job_context <= csi_context_busy[0];
+        default: job_context <= context_busy[0];
+      endcase
       job_second <= read_second;
       job_group_first <= read_group_first;
       job_sf_first <= read_sf_first;
@@ -535,6 +712,8 @@
       case (job_kind)
         JOB_SSS: vload_start <= job_pos - SSS_LEAD;
         JOB_CRS4: vload_start <= job_pos - CRS4_LEAD;
+        JOB_CSI9: vload_start <= job_pos + CSI9_LAG;
+        JOB_CSI10: vload_start <= job_pos + CSI10_LAG;
         default: vload_start <= job_pos + CRS7_LAG;
       endcase
       job_pci_first <= 9'({job_group_first, 1'b0} + {1'b0, job_group_first} + {7'd0, job_ref});
@@ -543,9 +722,19 @@
   end
 
   // occasion fields
+  // A CSI update hands on the rank of its occasion, and the cell state takes the value from the detector.
+  logic occ_rank;
+
+  assign occ_csi_rsrp = csi_rsrp[occ_rank];
+
   always_ff @(posedge clk) begin
     if (crs_finished && job_kind == JOB_CRS7) begin
-      emit_pending <= {job_second && crs_pass_second, crs_pass_first};
+      occasion_confirmed <= {job_second && crs_pass_second, crs_pass_first};
+    end
+    if (crs_finished && (job_kind == JOB_CRS7 || job_kind == JOB_CSI10)) begin
+      emit_pending <= (job_kind == JOB_CSI10) ? {job_second, 1'b1} : {job_second && crs_pass_second, crs_pass_first};
+      occ_csi <= job_kind == JOB_CSI10;
+      occ_csi_measured <= csi_resources[job_context];
       occ_carrier <= job_carrier;
       occ_time <= ws_time[job_carrier] + {4'd0, window_distance, 4'd0};
       offset_work <= window_distance;
@@ -563,11 +752,13 @@
         occ_pci <= job_pci_first;
         occ_sf <= job_sf_first;
         occ_rsrp <= crs_rsrp_first;
+        occ_rank <= 1'b0;
       end else if (emit_pending[1]) begin
         emit_pending[1] <= 1'b0;
         occ_pci <= job_pci_second;
         occ_sf <= job_sf_second;
         occ_rsrp <= crs_rsrp_second;
+        occ_rank <= 1'b1;
       end
     end
   end
@@ -720,6 +911,11 @@
     .pci_second    (job_pci_second),
     .sf_second     (job_sf_second),
     .threshold     (thr_crs),
+    .csi           (csi_job),
+    .csi_resources (csi_resources[job_context]),
+    .csi_subcarrier (csi_subcarriers[job_context]),
+    .csi_identity_from_pci (csi_identity_from_pci[job_context]),
+    .csi_identity  (csi_identities[job_context]),
     .mem_ce        (crs_ce),
     .mem_we        (crs_we),
     .mem_addr      (crs_addr),
@@ -729,7 +925,8 @@
     .pass_first    (crs_pass_first),
     .pass_second   (crs_pass_second),
     .rsrp_first    (crs_rsrp_first),
-    .rsrp_second   (crs_rsrp_second)
+    .rsrp_second   (crs_rsrp_second),
+    .csi_rsrp      (csi_rsrp)
   );
 
 endmodule
