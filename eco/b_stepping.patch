diff -ru a/rtl/clutha_cdc.sv b/rtl/clutha_cdc.sv
--- a/rtl/clutha_cdc.sv
+++ b/rtl/clutha_cdc.sv
@@ -16,6 +16,7 @@
   output logic [15:0] regs_dropped,
   output logic [15:0] regs_clusters,
   output logic [15:0] regs_satvotes,
+  output logic        regs_snap_load,
   output logic [15:0] core_peak_thr,
   output logic [11:0] core_hit_thr,
   output logic [15:0] core_spare,
@@ -217,5 +218,6 @@
   assign regs_dropped  = xdom_dropped_q;
   assign regs_clusters = xdom_clusters_q;
   assign regs_satvotes = xdom_satvotes_q;
+  assign regs_snap_load = snap_load;
 
 endmodule
diff -ru a/rtl/clutha_htc.sv b/rtl/clutha_htc.sv
--- a/rtl/clutha_htc.sv
+++ b/rtl/clutha_htc.sv
@@ -42,6 +42,7 @@
   logic [15:0]               regs_dropped;
   logic [15:0]               regs_clusters;
   logic [15:0]               regs_satvotes;
+  logic                      regs_snap_load;
   logic [15:0]               core_peak_thr;
   logic [11:0]               core_hit_thr;
   logic [15:0]               core_spare;
@@ -111,6 +112,7 @@
     .regs_dropped    (regs_dropped),
     .regs_clusters   (regs_clusters),
     .regs_satvotes   (regs_satvotes),
+    .regs_snap_load  (regs_snap_load),
     .core_peak_thr   (core_peak_thr),
     .core_hit_thr    (core_hit_thr),
     .core_spare      (core_spare),
@@ -141,7 +143,8 @@
     .regs_hits       (regs_hits),
     .regs_dropped    (regs_dropped),
     .regs_clusters   (regs_clusters),
-    .regs_satvotes   (regs_satvotes)
+    .regs_satvotes   (regs_satvotes),
+    .regs_snap_load  (regs_snap_load)
   );
 
   // INGRESS
diff -ru a/rtl/clutha_refit.sv b/rtl/clutha_refit.sv
--- a/rtl/clutha_refit.sv
+++ b/rtl/clutha_refit.sv
@@ -38,7 +38,7 @@
   logic [15:0]                   frame_q;
   logic [9:0]                    total_q;
   logic                          store_q;
-  logic [7:0]                    cut_q;           // distance cut of the B stepping
+  logic [7:0]                    cut_q;           // distance cut
 
   logic                          reading_q;
   logic [9:0]                    read_count_q;
@@ -83,6 +83,7 @@
   logic [19:0]                   nearest_ex_q;
   logic [19:0]                   nearest_ey_q;
 
+  logic                          far;
   logic                          accumulate_q;
   logic                          accumulate_last_q;
   logic [2:0]                    accumulate_index_q;
@@ -111,6 +112,7 @@
               | distance_valid_q
               | nearest_valid_q
               | accumulate_q
+              | accumulate_last_q
               | done_q;
 
   clutha_clock_gate u_clock_gate (
@@ -291,14 +293,16 @@
   end
 
   // ACCUMULATE ENABLE
-  // Kept one stage behind d_min_q with nothing but the stage valid at its input, so the
-  // distance cut of the B stepping has the whole cycle for its compare.
+  // A hit farther than a nonzero cut from its nearest line adds nothing. The last hit
+  // still raises accumulate_last_q, which keeps the clock gate open until done.
+  assign far = (cut_q != 8'd0) & (d_min_q > cut_q);
+
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       accumulate_q <= 1'b0;
       accumulate_last_q <= 1'b0;
     end else begin
-      accumulate_q <= nearest_valid_q;
+      accumulate_q <= nearest_valid_q & ~far;
       accumulate_last_q <= nearest_valid_q & nearest_last_q;
     end
   end
diff -ru a/rtl/clutha_regs.sv b/rtl/clutha_regs.sv
--- a/rtl/clutha_regs.sv
+++ b/rtl/clutha_regs.sv
@@ -18,7 +18,8 @@
   input  logic [15:0] regs_hits,
   input  logic [15:0] regs_dropped,
   input  logic [15:0] regs_clusters,
-  input  logic [15:0] regs_satvotes
+  input  logic [15:0] regs_satvotes,
+  input  logic        regs_snap_load
 );
 
   localparam logic [7:0] ADDR_PEAK_THR = 8'h00;
@@ -85,6 +86,7 @@
   logic [15:0] peak_thr_q;
   logic [11:0] hit_thr_q;
   logic [15:0] spare_q;
+  logic        status_flag_q;
 
   always_comb begin
     read_value     = '0;
@@ -93,7 +95,7 @@
       ADDR_PEAK_THR: read_value = peak_thr_q;
       ADDR_HIT_THR:  read_value = {4'h0, hit_thr_q};
       ADDR_SPARE:    read_value = spare_q;
-      ADDR_STATUS:   read_value = '0;
+      ADDR_STATUS:   read_value = {15'h0000, status_flag_q};
       ADDR_FRAMES:   read_value = regs_frames;
       ADDR_HITS:     read_value = regs_hits;
       ADDR_DROPPED:  read_value = regs_dropped;
@@ -151,6 +153,26 @@
     end
   end
 
+  // SATURATION FLAG
+  // The counter registers load on regs_snap_load, so the new count is tested one
+  // cycle later. A set wins over a clear on the same edge.
+  logic snap_loaded_q;
+  logic status_set;
+  logic status_clear;
+
+  assign status_set   = snap_loaded_q & (regs_satvotes != 16'h0000);
+  assign status_clear = write_enable & (apb_paddr_q == ADDR_STATUS) & apb_pwdata_q[0];
+
+  always_ff @(posedge pclk or negedge regs_rst_n) begin
+    if (!regs_rst_n) begin
+      snap_loaded_q <= 1'b0;
+      status_flag_q <= 1'b0;
+    end else begin
+      snap_loaded_q <= regs_snap_load;
+      status_flag_q <= status_set | (status_flag_q & ~status_clear);
+    end
+  end
+
   // RESPONSE
   logic [15:0] apb_prdata_q;
   logic        apb_pready_q;
