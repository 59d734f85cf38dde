--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -34,6 +34,7 @@
 
   input  logic                 output_hold,
   input  logic                 stall_event,
+  input  logic                 input_wait,
   input  logic [31:0]          stall_count,
   input  logic [31:0]          symbol_count,
   input  logic [15:0]          block_count,
@@ -45,7 +46,7 @@
   input  logic                 index_event
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5446_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5446_0101;
 
   localparam int CONTROL_BITS = 3 + 4 * 4 + LOOP_BITS;
   localparam logic [CONTROL_BITS-1:0] CONTROL_DEFAULT = {
@@ -57,7 +58,7 @@
     DEFAULT_INDEX_THRESHOLD
   };
 
-  localparam int STATUS_BITS = 1 + 32 + METRIC_BITS + 5 + 2 * LOOP_BITS + 16 + 16 + 32;
+  localparam int STATUS_BITS = 1 + 1 + 32 + METRIC_BITS + 5 + 2 * LOOP_BITS + 16 + 16 + 32;
 
   // Register offsets
   localparam logic [11:0] ADDRESS_ID                = 12'h000;
@@ -124,6 +125,7 @@
   logic [STATUS_BITS-1:0] status_source;
   logic [STATUS_BITS-1:0] status_copy;
   logic                   status_hold;
+  logic                   status_input_wait;
   logic [31:0]            status_symbol_count;
   logic [METRIC_BITS-1:0] status_best_metric;
   logic [4:0]             status_best_state;
@@ -198,7 +200,7 @@
       ADDRESS_INDEX_THRESHOLD:   read_value[LOOP_BITS-1:0] = threshold_reg;
       ADDRESS_IRQ_ENABLE:        read_value[1:0] = irq_enable;
       ADDRESS_IRQ_STATUS:        read_value[1:0] = irq_status;
-      ADDRESS_STATUS:            read_value[0] = status_hold;
+      ADDRESS_STATUS:            read_value[1:0] = {status_input_wait, status_hold};
       ADDRESS_SYMBOL_COUNT:      read_value = status_symbol_count;
       ADDRESS_BEST_METRIC:       read_value = {11'd0, status_best_state, status_best_metric};
       ADDRESS_CARRIER_FREQ:      read_value = {{(32-LOOP_BITS){status_carrier_freq[LOOP_BITS-1]}}, status_carrier_freq};
@@ -392,6 +394,7 @@
 
   // Snapshot the status and copy it into the APB domain
   assign status_source = {
+    input_wait,
     output_hold,
     symbol_count,
     best_metric,
@@ -416,6 +419,7 @@
   );
 
   assign {
+    status_input_wait,
     status_hold,
     status_symbol_count,
     status_best_metric,
--- a/rtl/symbol_sequencer.sv
+++ b/rtl/symbol_sequencer.sv
@@ -9,6 +9,7 @@
   output logic        slot_run,
   output logic        slot_idle,
   output logic        stall_event,
+  output logic        input_wait,
   output logic [31:0] stall_count
 );
 
@@ -52,6 +53,7 @@
       held_for_output <= 1'b0;
       stall_event     <= 1'b0;
       stall_count     <= '0;
+      input_wait      <= 1'b0;
     end else begin
       stall_event <= 1'b0;
       if (slot_last) begin
@@ -65,6 +67,8 @@
         if (started && next_stall) begin
           stall_count <= stall_count + 32'd1;
         end
+        // Flag a counted slot that the input stage could not supply
+        input_wait <= started && !input_ready;
         if (output_hold && !held_for_output) begin
           stall_event <= 1'b1;
         end
--- a/rtl/toadflax_demod.sv
+++ b/rtl/toadflax_demod.sv
@@ -52,6 +52,7 @@
   logic       output_hold;
   logic       idle_request;
   logic       stall_event;
+  logic       input_wait;
   logic [31:0] stall_count;
 
   // Front end to trellis
@@ -148,6 +149,7 @@
     .slot_run     (slot_run),
     .slot_idle    (slot_idle),
     .stall_event  (stall_event),
+    .input_wait   (input_wait),
     .stall_count  (stall_count)
   );
 
@@ -368,6 +370,7 @@
     .index_threshold   (index_threshold),
     .output_hold       (output_hold),
     .stall_event       (stall_event),
+    .input_wait        (input_wait),
     .stall_count       (stall_count),
     .symbol_count      (symbol_count),
     .block_count       (block_count),
