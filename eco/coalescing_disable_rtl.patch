diff --git a/rtl/nqe.sv b/rtl/nqe.sv
index 00da1a7..6696851 100644
--- a/rtl/nqe.sv
+++ b/rtl/nqe.sv
@@ -63,6 +63,9 @@ module nqe #(
   logic [1:0]                   doorbell_stride;
   logic                         read_256;
   logic                         function_mask;
+  logic                         vector_write;
+  logic [5:0]                   vector_number;
+  logic                         vector_disable;
   logic [3:0]                   event_valid;
   logic [63:0]                  event_data;
 
@@ -624,6 +627,9 @@ module nqe #(
     .time_limit      (time_limit),
     .tick_cycles     (tick_cycles),
     .function_mask   (function_mask),
+    .vector_write    (vector_write),
+    .vector_number   (vector_number),
+    .vector_disable  (vector_disable),
     .message_valid   (message_valid),
     .message_ready   (message_ready),
     .message_address (message_address),
@@ -682,6 +688,9 @@ module nqe #(
     .doorbell_stride    (doorbell_stride),
     .read_256           (read_256),
     .function_mask      (function_mask),
+    .vector_write       (vector_write),
+    .vector_number      (vector_number),
+    .vector_disable     (vector_disable),
     .event_valid        (event_valid),
     .event_data         (event_data),
     .ret_evt_valid      (ret_evt_valid),
diff --git a/rtl/nqe_coalescer.sv b/rtl/nqe_coalescer.sv
index 0670d00..b970243 100644
--- a/rtl/nqe_coalescer.sv
+++ b/rtl/nqe_coalescer.sv
@@ -19,6 +19,10 @@ module nqe_coalescer #(
   input  logic [16:0] tick_cycles,
   input  logic        function_mask,
 
+  input  logic        vector_write,
+  input  logic [5:0]  vector_number,
+  input  logic        vector_disable,
+
   output logic        message_valid,
   input  logic        message_ready,
   output logic [63:0] message_address,
@@ -37,6 +41,9 @@ module nqe_coalescer #(
   logic [QUEUE_PAIRS-1:0] mask_write;
   logic [QUEUE_PAIRS-1:0] selected;
   logic [QUEUE_PAIRS-1:0] returned;
+  logic [QUEUE_PAIRS-1:0] disabled;
+  logic [QUEUE_PAIRS-1:0] disabled_write;
+  logic [QUEUE_PAIRS-1:0] disabled_now;
   logic [7:0]             count_of [QUEUE_PAIRS];
   logic [7:0]             counted_value;
   logic [7:0]             count_next;
@@ -110,12 +117,13 @@ module nqe_coalescer #(
   assign count_next    = counted_value + 8'd1;
 
   // counter and timer flops of two vectors share a gate, and every tick opens
-  // all gates because any running timer may step on it
+  // all gates because any running timer may step on it, as does a
+  // coalescing-disable packet, which may clear a count
   for (genvar g = 0; g < GROUPS; g++) begin : group
     if (2*g + 1 < QUEUE_PAIRS) begin : pair
-      assign group_enable[g] = reset || tick || counted[2*g] || counted[2*g+1];
+      assign group_enable[g] = reset || tick || vector_write || counted[2*g] || counted[2*g+1];
     end else begin : single
-      assign group_enable[g] = reset || tick || counted[2*g];
+      assign group_enable[g] = reset || tick || vector_write || counted[2*g];
     end
 
     clock_gate u_clock_gate (
@@ -130,9 +138,17 @@ module nqe_coalescer #(
     logic [7:0] count;
     logic [7:0] timer;
     logic       expired;
+    logic       flush;
+
+    // a packet takes effect for an entry counted in its own cycle, and
+    // setting the bit sends the entries already counted at once
+    assign disabled_write[v] = vector_write && vector_number == 6'(v);
+    assign disabled_now[v]   = disabled_write[v] ? vector_disable : disabled[v];
+    assign flush             = disabled_write[v] && vector_disable && count != 8'd0;
 
     assign expired      = tick && timer == 8'd1;
-    assign interrupt[v] = (counted[v] && count_reached) || expired;
+    // the bit joins each vector's own term, off the shared count compare
+    assign interrupt[v] = (counted[v] && (count_reached || disabled_now[v])) || expired || flush;
     assign count_of[v]  = count;
 
     // the timer starts on the first entry counted after a restart
@@ -157,14 +173,16 @@ module nqe_coalescer #(
     assign returned[v]   = fetched_drop && fetched_vector == 6'(v);
   end
 
-  // mask and pending bits
+  // mask, pending and coalescing-disable bits
   always_ff @(posedge clk) begin
     if (reset) begin
-      mask    <= '1;
-      pending <= '0;
+      mask     <= '1;
+      pending  <= '0;
+      disabled <= '0;
     end else begin
-      mask    <= (mask & ~mask_write) | (mask_write & {QUEUE_PAIRS{table_data[0]}});
-      pending <= (pending & ~selected) | interrupt | returned;
+      mask     <= (mask & ~mask_write) | (mask_write & {QUEUE_PAIRS{table_data[0]}});
+      pending  <= (pending & ~selected) | interrupt | returned;
+      disabled <= (disabled & ~disabled_write) | (disabled_write & {QUEUE_PAIRS{vector_disable}});
     end
   end
 
diff --git a/rtl/nqe_config.sv b/rtl/nqe_config.sv
index 72404d6..5ece922 100644
--- a/rtl/nqe_config.sv
+++ b/rtl/nqe_config.sv
@@ -36,6 +36,10 @@ module nqe_config #(
   output logic                   read_256,
   output logic                   function_mask,
 
+  output logic                   vector_write,
+  output logic [5:0]             vector_number,
+  output logic                   vector_disable,
+
   input  logic [3:0]             event_valid,
   input  logic [63:0]            event_data,
   output logic                   ret_evt_valid,
@@ -120,6 +124,9 @@ module nqe_config #(
       end
       4'd7, 4'd8, 4'd10: begin
       end
+      4'd9: begin
+        refuse = !queue_exists;
+      end
       default: invalid = 1'b1;
     endcase
   end
@@ -142,10 +149,12 @@ module nqe_config #(
       context_write <= 1'b0;
       queue_enable  <= 1'b0;
       queue_disable <= 1'b0;
+      vector_write  <= 1'b0;
     end else begin
       context_write <= take && write_context && !refuse;
       queue_enable  <= take && control && packet[0] && !refuse;
       queue_disable <= take && control && !packet[0] && !refuse;
+      vector_write  <= take && packet_type == 4'd9 && !refuse;
     end
   end
 
@@ -157,6 +166,8 @@ module nqe_config #(
       context_value      <= packet[51:0];
       queue_cq           <= packet[1];
       queue_number       <= queue;
+      vector_number      <= queue;
+      vector_disable     <= packet[0];
     end
   end
 
