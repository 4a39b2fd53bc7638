--- a/rtl/bislig_sce.sv
+++ b/rtl/bislig_sce.sv
@@ -191,7 +191,8 @@
     .drain_start  (drain_start),
     .drain_done   (drain_done),
     .load_open    (load_open),
-    .load_error   (load_error)
+    .load_error   (load_error),
+    .result_stall (result_valid & ~result_ready)
   );
 
   assign load_phase = phase == 2'd0;
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -20,7 +20,8 @@
   output logic        drain_start,
   input  logic        drain_done,
   input  logic        load_open,
-  input  logic        load_error
+  input  logic        load_error,
+  input  logic        result_stall
 );
 
   localparam logic [1:0] PHASE_LOAD = 2'd0;
@@ -41,6 +42,7 @@
   logic        done;
   logic        load_error_flag;
   logic        start_error_flag;
+  logic        result_stall_flag;
   logic [15:0] cycles_low;
   logic [15:0] cycles_high;
   logic        low_full;
@@ -154,6 +156,15 @@
     end
   end
 
+  // A result beat held back by the receiver sets the stall flag, which the error clear takes down.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      result_stall_flag <= 1'b0;
+    end else begin
+      result_stall_flag <= result_stall | (result_stall_flag & ~error_clear);
+    end
+  end
+
   // CYCLES counts every cycle of the compute phase, PAIRS every pair issued.
   // Both restart on the registered start pulse, in the first compute cycle, to keep the judge off their paths.
   // The upper half of CYCLES steps on a registered flag that marks the lower half as full, so that it steps
@@ -187,7 +198,7 @@
   end
 
   // read data
-  assign status_value = {22'd0, start_error_flag, load_error_flag, 2'd0, idle, done, 2'd0, phase};
+  assign status_value = {21'd0, result_stall_flag, start_error_flag, load_error_flag, 2'd0, idle, done, 2'd0, phase};
 
   always_ff @(posedge clk) begin
     case (csr_addr)
