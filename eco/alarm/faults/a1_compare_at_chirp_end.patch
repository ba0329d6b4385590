deliberate test bug: the alarm compare is made in the chirp-end cycle T, on the
counts of that cycle, which miss the flags of the chirp's last beat.
The alarm copy takes it with make alarm-bench ALARM_FAULT=eco/alarm/faults/a1_compare_at_chirp_end.patch

--- a/build/alarm/src/rtl/orthosie_merge.v
+++ b/build/alarm/src/rtl/orthosie_merge.v
@@ -342,24 +342,24 @@
   // The chirp's limit is latched with its end fields at chirp end, and the
   // compare is made one cycle later, on the final counts that the read-out
   // set takes, against that latched limit.
-  reg [9:0] end_limit;
-
-  always @(posedge count_stage_clk) begin
-    if (chirp_end) begin
-      end_limit <= chirp_limit;
-    end
-  end
+  reg       end_alarm;
 
   wire [15:0] channel_alarm;
 
   generate
     for (channel = 0; channel < 16; channel = channel + 1) begin : g_alarm
-      assign channel_alarm[channel] = (count_end_after ? count_next[channel] : count[channel]) > end_limit;
+      assign channel_alarm[channel] = count[channel] > chirp_limit;
     end
   endgenerate
 
+  always @(posedge count_stage_clk) begin
+    if (chirp_end) begin
+      end_alarm <= |channel_alarm;
+    end
+  end
+
   assign alarm_write = count_end;
-  assign alarm       = |channel_alarm;
+  assign alarm       = end_alarm;
 
   assign end_last_bin = tail_end_after ? tail_bin : chirp_last_bin;
   assign end_enable   = chirp_enable;
