--- a/rtl/dte_combiner.sv
+++ b/rtl/dte_combiner.sv
@@ -9,13 +9,15 @@
   input  logic [3:0]      sum_valid,
   input  logic            output_aligned,
   output logic [3:0][31:0] tx_data,
-  output logic [3:0]      tx_strobe
+  output logic [3:0]      tx_strobe,
+  output logic [3:0]      tx_saturated
 );
 
   logic [3:0][21:0] total_i;
   logic [3:0][21:0] total_q;
   logic [3:0][15:0] stream_i;
   logic [3:0][15:0] stream_q;
+  logic [3:0]       stream_clips;
 
   function automatic logic [15:0] saturate(input logic signed [21:0] value);
     if (value > 22'sd32767) begin
@@ -27,6 +29,11 @@
     end
   endfunction
 
+  // A sum outside the 16-bit range is clipped; 32,767 and -32,768 themselves are not
+  function automatic logic clips(input logic signed [21:0] value);
+    return (value > 22'sd32767) || (value < -22'sd32768);
+  endfunction
+
   // Selected lane sums, a disabled lane adds zero
   always_comb begin
     for (int stream = 0; stream < 4; stream++) begin
@@ -40,19 +47,24 @@
       end
       stream_i[stream] = saturate(total_i[stream]);
       stream_q[stream] = saturate(total_q[stream]);
+      stream_clips[stream] = clips(total_i[stream]) || clips(total_q[stream]);
     end
   end
 
   // Output registers at the east pins. The partitions run in lockstep, so lane
-  // K's valid times stream K, and each strobe keeps a register of its own.
+  // K's valid times stream K, and each strobe keeps a register of its own. The
+  // capture register beside them marks a strobed sample whose I or Q word was
+  // clipped, so that the compare drives one more register input alone.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_data <= '0;
       tx_strobe <= '0;
+      tx_saturated <= '0;
     end else begin
       for (int stream = 0; stream < 4; stream++) begin
         tx_data[stream] <= {stream_q[stream], stream_i[stream]};
         tx_strobe[stream] <= sum_valid[stream] && output_aligned;
+        tx_saturated[stream] <= stream_clips[stream] && sum_valid[stream] && output_aligned;
       end
     end
   end
--- a/rtl/dte_regfile.sv
+++ b/rtl/dte_regfile.sv
@@ -59,6 +59,7 @@
   input  logic [3:0]  empty_error,
   input  logic [3:0]  full_error,
   input  logic [3:0]  frame_error,
+  input  logic [3:0]  saturated,
   input  logic [15:0] limit,
   input  logic [15:0] active
 );
@@ -83,7 +84,7 @@
 
   logic [8:0]  table_address;
   logic [31:0] table_data_high;
-  logic [13:0] errors;
+  logic [17:0] errors;
   logic [15:0] limits;
   logic        table_read_pending;
 
@@ -202,15 +203,18 @@
   end
 
   // Sticky errors and limits. A W1C write never clears a bit raised in its own cycle.
+  // Bits 17:14 are the streams' saturation flags, set from the combiner's capture
+  // registers.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       errors <= '0;
       limits <= '0;
     end else begin
       if (write_strobe && access_address == ADDRESS_ERRORS) begin
-        errors <= (errors & ~access_write_data[13:0]) | {mismatch_error, skew_error, frame_error, full_error, empty_error};
+        errors <= (errors & ~access_write_data[17:0])
+                  | {saturated, mismatch_error, skew_error, frame_error, full_error, empty_error};
       end else begin
-        errors <= errors | {mismatch_error, skew_error, frame_error, full_error, empty_error};
+        errors <= errors | {saturated, mismatch_error, skew_error, frame_error, full_error, empty_error};
       end
 
       if (write_strobe && access_address == ADDRESS_LIMITS) begin
@@ -235,7 +239,7 @@
       ADDRESS_TABLE_ADDRESS:   register_data = {23'd0, table_address};
       ADDRESS_TABLE_DATA_HIGH: register_data = table_data_high;
       ADDRESS_STATUS:          register_data = status;
-      ADDRESS_ERRORS:          register_data = {18'd0, errors};
+      ADDRESS_ERRORS:          register_data = {14'd0, errors};
       ADDRESS_LIMITS:          register_data = {16'd0, limits};
       ADDRESS_SKEW:            register_data = {release_count, 12'd0, skew};
       ADDRESS_TICK_COUNT:      register_data = tick_count;
--- a/rtl/dte_top.sv
+++ b/rtl/dte_top.sv
@@ -150,6 +150,7 @@
   logic [3:0]       empty_error;
   logic [3:0]       full_error;
   logic [3:0]       frame_error;
+  logic [3:0]       tx_saturated;
   logic [3:0][3:0]  limit;
   logic [3:0][3:0]  active;
 
@@ -197,6 +198,7 @@
     .empty_error      (empty_error),
     .full_error       (full_error),
     .frame_error      (frame_error),
+    .saturated        (tx_saturated),
     .limit            (limit),
     .active           (active)
   );
@@ -289,7 +291,8 @@
     .sum_valid     (lane_sum_valid),
     .output_aligned(output_aligned),
     .tx_data       (tx_data),
-    .tx_strobe     (tx_strobe)
+    .tx_strobe     (tx_strobe),
+    .tx_saturated  (tx_saturated)
   );
 
   assign tx0_data = tx_data[0];
