Deliberate test bug: rst_n does not clear input_wait

--- a/rtl/symbol_sequencer.sv
+++ b/rtl/symbol_sequencer.sv
@@ -53,7 +53,6 @@
       held_for_output <= 1'b0;
       stall_event     <= 1'b0;
       stall_count     <= '0;
-      input_wait      <= 1'b0;
     end else begin
       stall_event <= 1'b0;
       if (slot_last) begin
