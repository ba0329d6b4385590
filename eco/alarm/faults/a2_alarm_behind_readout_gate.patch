deliberate test bug: the alarm is kept in a register behind the read-out set's
clock gate, loaded at T+1 and read at the status word, so a chirp cut short
reports the alarm of the chirp that cut it.
The alarm copy takes it with make alarm-bench ALARM_FAULT=eco/alarm/faults/a2_alarm_behind_readout_gate.patch

--- a/build/alarm/src/rtl/orthosie_mask.v
+++ b/build/alarm/src/rtl/orthosie_mask.v
@@ -382,7 +382,7 @@
   // =========================================================================
 
   wire [9:0]  current_bins = {1'b0, current_last_bin} + 10'd1;
-  wire [63:0] status_word  = {current_discards, 9'd0, current_alarm, current_dropped, current_overrun,
+  wire [63:0] status_word  = {current_discards, 9'd0, alarm, current_dropped, current_overrun,
                               current_enable, 6'd0, current_bins, current_sequence};
   wire [63:0] count_word   = count_words[64*head_kind[1:0] +: 64];
 
--- a/build/alarm/src/rtl/orthosie_merge.v
+++ b/build/alarm/src/rtl/orthosie_merge.v
@@ -358,8 +358,14 @@
     end
   endgenerate
 
+  reg readout_alarm;
+
+  always @(posedge readout_clk) begin
+    readout_alarm <= |channel_alarm;
+  end
+
   assign alarm_write = count_end;
-  assign alarm       = |channel_alarm;
+  assign alarm       = readout_alarm;
 
   assign end_last_bin = tail_end_after ? tail_bin : chirp_last_bin;
   assign end_enable   = chirp_enable;
