diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -89,8 +89,8 @@
   logic [3:0][1:0][8:0] reg_csi_identity;
   logic [3:0]       open_seq;      // toggles at each send that carries a new DMTC_OPEN write
   logic [3:0]       open_written;  // DMTC_OPEN written since the last send
-  logic [4:0]       irq_status;
-  logic [4:0]       irq_enable;
+  logic [5:0]       irq_status;
+  logic [5:0]       irq_enable;
 
   // SNAPSHOT FROM THE CORE
   logic [31:0] snap_corr_count;
@@ -187,12 +187,12 @@
       end
       12'h030: read_value = {18'd0, transfer_pending, snap_core_configured, snap_need_open, snap_window_in, snap_armed};
       12'h034: begin
-        read_value = {27'd0, irq_status};
+        read_value = {26'd0, irq_status};
         read_only = 1'b0;
         decoded_target = WRITE_IRQ_STATUS;
       end
       12'h038: begin
-        read_value = {27'd0, irq_enable};
+        read_value = {26'd0, irq_enable};
         read_only = 1'b0;
         decoded_target = WRITE_IRQ_ENABLE;
       end
@@ -302,7 +302,7 @@
         WRITE_CRS: reg_thr_crs <= apb_pwdata[7:0];
         WRITE_JITTER: reg_jitter <= apb_pwdata[10:0];
         WRITE_CELL_SELECT: reg_cell_select <= {apb_pwdata[9:8], apb_pwdata[5:0]};
-        WRITE_IRQ_ENABLE: irq_enable <= apb_pwdata[4:0];
+        WRITE_IRQ_ENABLE: irq_enable <= apb_pwdata[5:0];
         WRITE_OPEN: reg_open[write_carrier] <= apb_pwdata[23:0];
         WRITE_PERIOD: reg_period[write_carrier] <= apb_pwdata[23:0];
         WRITE_DURATION: reg_duration[write_carrier] <= apb_pwdata[23:0];
@@ -450,16 +450,19 @@
   logic [15:0] last_skip_count;
   logic [15:0] last_cand_drop;
   logic [15:0] last_job_late;
+  logic [15:0] last_csi_drop;      // metal revision 1
   logic        reference_valid;
-  logic [4:0]  irq_set;
-  logic [4:0]  irq_clear;
+  logic [5:0]  irq_set;
+  logic [5:0]  irq_clear;
 
   assign irq_set[0] = snapshot_new && reference_valid && (snap_rpt_drop != last_rpt_drop);
   assign irq_set[1] = snapshot_new && reference_valid && (snap_skip_count != last_skip_count);
   assign irq_set[2] = snapshot_new && reference_valid && (snap_cand_drop != last_cand_drop);
   assign irq_set[3] = snapshot_new && reference_valid && (snap_job_late != last_job_late);
   assign irq_set[4] = snapshot_new && (snap_need_open != 4'd0);
-  assign irq_clear = (access_write && write_target == WRITE_IRQ_STATUS) ? apb_pwdata[4:0] : 5'd0;
+  // Metal revision 1: CSI updates discarded, under the rules of bits 0 to 3.
+  assign irq_set[5] = snapshot_new && reference_valid && (snap_csi_drop != last_csi_drop);
+  assign irq_clear = (access_write && write_target == WRITE_IRQ_STATUS) ? apb_pwdata[5:0] : 6'd0;
 
   always_ff @(posedge pclk) begin
     if (!apb_rst_n) begin
@@ -467,6 +470,7 @@
       last_skip_count <= '0;
       last_cand_drop <= '0;
       last_job_late <= '0;
+      last_csi_drop <= '0;
       reference_valid <= 1'b0;
     end
     else if (snapshot_new) begin
@@ -474,6 +478,7 @@
       last_skip_count <= snap_skip_count;
       last_cand_drop <= snap_cand_drop;
       last_job_late <= snap_job_late;
+      last_csi_drop <= snap_csi_drop;
       reference_valid <= 1'b1;
     end
   end
