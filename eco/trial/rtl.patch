--- a/rtl/dte_combiner.sv
+++ b/rtl/dte_combiner.sv
@@ -10,7 +10,8 @@
   input  logic            output_aligned,
   output logic [3:0][31:0] tx_data,
   output logic [3:0]      tx_strobe,
-  output logic [3:0]      tx_saturated
+  output logic [3:0]      tx_saturated,
+  output logic [0:0]      clip_status
 );
 
   logic [3:0][21:0] total_i;
@@ -54,18 +55,23 @@
   // Output registers at the east pins. The partitions run in lockstep, so lane
   // K's valid times stream K, and each strobe keeps a register of its own. The
   // capture register beside them marks a strobed sample whose I or Q word was
-  // clipped, so that the compare drives one more register input alone.
+  // clipped, so that the compare drives one more register input alone. The clip
+  // status of stream 0 takes the capture at each of its strobes and holds it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_data <= '0;
       tx_strobe <= '0;
       tx_saturated <= '0;
+      clip_status <= '0;
     end else begin
       for (int stream = 0; stream < 4; stream++) begin
         tx_data[stream] <= {stream_q[stream], stream_i[stream]};
         tx_strobe[stream] <= sum_valid[stream] && output_aligned;
         tx_saturated[stream] <= stream_clips[stream] && sum_valid[stream] && output_aligned;
       end
+      if (tx_strobe[0]) begin
+        clip_status[0] <= tx_saturated[0];
+      end
     end
   end
 
--- a/rtl/dte_regfile.sv
+++ b/rtl/dte_regfile.sv
@@ -60,6 +60,7 @@
   input  logic [3:0]  full_error,
   input  logic [3:0]  frame_error,
   input  logic [3:0]  saturated,
+  input  logic [0:0]  clip_status,
   input  logic [15:0] limit,
   input  logic [15:0] active
 );
@@ -226,8 +227,8 @@
   end
 
   // Read data
-  assign status = {14'd0, start_pending, swap_pending, loader_owned, loader_owned && loader_owner, loader_playing, aligned,
-                   framed, live, running};
+  assign status = {13'd0, clip_status, start_pending, swap_pending, loader_owned, loader_owned && loader_owner,
+                   loader_playing, aligned, framed, live, running};
 
   always_comb begin
     case (access_address)
--- a/rtl/dte_top.sv
+++ b/rtl/dte_top.sv
@@ -151,6 +151,7 @@
   logic [3:0]       full_error;
   logic [3:0]       frame_error;
   logic [3:0]       tx_saturated;
+  logic [0:0]       clip_status;
   logic [3:0][3:0]  limit;
   logic [3:0][3:0]  active;
 
@@ -199,6 +200,7 @@
     .full_error       (full_error),
     .frame_error      (frame_error),
     .saturated        (tx_saturated),
+    .clip_status      (clip_status),
     .limit            (limit),
     .active           (active)
   );
@@ -292,7 +294,8 @@
     .output_aligned(output_aligned),
     .tx_data       (tx_data),
     .tx_strobe     (tx_strobe),
-    .tx_saturated  (tx_saturated)
+    .tx_saturated  (tx_saturated),
+    .clip_status   (clip_status)
   );
 
   assign tx0_data = tx_data[0];
