--- a/rtl/acq_control.sv
+++ b/rtl/acq_control.sv
@@ -79,7 +79,7 @@
   logic        seq_need;
 
   logic [47:0] ref_early;
-  logic [47:0] ref_delay [DELAY];
+  logic [47:0] ref_delay [DELAY-1];
 
   logic        nco_load;
   logic [47:0] nco_load_phase;
@@ -151,18 +151,19 @@
   // delayed to the sample bus
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      for (int i = 0; i < DELAY; i++) begin
+      for (int i = 0; i < DELAY - 1; i++) begin
         ref_delay[i] <= '0;
       end
     end else begin
       ref_delay[0] <= ref_early;
-      for (int i = 1; i < DELAY; i++) begin
+      for (int i = 1; i < DELAY - 1; i++) begin
         ref_delay[i] <= ref_delay[i-1];
       end
     end
   end
 
-  assign ref_phase = ref_delay[DELAY-1];
+  // tracking takes the reference of the current cycle, so that a restart in the same command counts
+  assign ref_phase = ref_early;
 
   // window, dwell and segment sequence, one ADC cycle a cycle
   assign seq_run = active & ~in_gap;
--- a/rtl/code_tracking.sv
+++ b/rtl/code_tracking.sv
@@ -44,9 +44,6 @@
   logic [13:0]  quarters_last;
   logic [5:0]   dshift;
   logic [31:0]  lock_threshold;
-  logic [47:0]  rate_twenty;
-  logic [47:0]  ref_local;
-  logic [47:0]  lead;
   logic [2:0]   clear_count;
 
   logic         nco_live;
@@ -118,13 +115,6 @@
     end
   end
 
-  // start phase: the nco runs three cycles ahead of the bus, and ref_local is one cycle behind it
-  always_ff @(posedge clk) begin
-    rate_twenty <= (acq_rate << 4) + (acq_rate << 2);
-    ref_local <= ref_phase;
-    lead <= rate_twenty - {5'd0, hyp, 32'd0};
-  end
-
   // tracking nco
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -140,7 +130,7 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .load         (start_load),
-    .load_phase   (ref_local + lead),
+    .load_phase   ({ref_phase[47:32] - {5'd0, hyp}, ref_phase[31:0]}),
     .rate_we      (start_load || rate_take),
     .rate_in      (start_load ? acq_rate : track_rate),
     .phase        (nco_phase),
