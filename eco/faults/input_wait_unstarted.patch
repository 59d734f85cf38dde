Deliberate test bug: input_wait is set whenever the input stage is not ready, without the first symbol

--- a/rtl/symbol_sequencer.sv
+++ b/rtl/symbol_sequencer.sv
@@ -68,7 +68,7 @@
           stall_count <= stall_count + 32'd1;
         end
         // Flag a counted slot that the input stage could not supply
-        input_wait <= started && !input_ready;
+        input_wait <= !input_ready;
         if (output_hold && !held_for_output) begin
           stall_event <= 1'b1;
         end
