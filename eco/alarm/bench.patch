--- a/tb/orthosie_tb.sv
+++ b/tb/orthosie_tb.sv
@@ -26,7 +26,9 @@
   localparam real CUBE_RATIO   = 1.25;
   localparam real CUBE_PHASE   = 0.3;
 
-  localparam logic [63:0] STATUS_JUDGED = ~(64'h3 << 36);
+  localparam logic [63:0] STATUS_JUDGED = ~(64'h7 << 36);
+  localparam int          ALARM_BIT     = 38;
+  localparam int          END_TO_MERGE  = 11;
 
   // -------------------------------------------------------------------------
   // Design under test
@@ -392,8 +394,11 @@
   int          status_count = 0;
   int          overrun_count = 0;
   int          dropped_count = 0;
+  int          alarm_count = 0;
+  int          alarm_expected = 0;
   real         last_status_ns = 0.0;
   int          last_status_chirp = -1;
+  int          status_edge = 0;
 
   function automatic int find_chirp(input int number);
     for (int i = 0; i < chirp_total; i++) begin
@@ -404,19 +409,36 @@
     return -1;
   endfunction
 
+  // The next chirp can end at the merge after the last counter word but before
+  // the status word is presented. The chirp is then cut with its whole body
+  // sent. A chirp reaches its end at the merge END_TO_MERGE edges after the
+  // input edge that the vectors give as its end.
+  function automatic bit cut_behind_body(input int chirp);
+    int next_end;
+    if (chirp + 1 >= chirp_total || int'(chirp_mem[chirp + 1][23:16]) != epoch) begin
+      return 1'b0;
+    end
+    next_end = int'(chirp_mem[chirp + 1][63:32]) + END_TO_MERGE;
+    return next_end < status_edge;
+  endfunction
+
   function automatic void check_status();
     int number;
     int chirp;
     bit overrun;
     bit dropped;
+    logic alarm;
+    logic expect_alarm;
 
     number = int'(msk_data[15:0]);
     chirp    = find_chirp(number);
     overrun  = msk_data[36];
     dropped  = msk_data[37];
+    alarm    = msk_data[ALARM_BIT];
     status_count++;
     overrun_count += int'(overrun);
     dropped_count += int'(dropped);
+    alarm_count   += int'(alarm === 1'b1);
 
     if (chirp < 0) begin
       fail($sformatf("status word %h names no ended chirp", msk_data));
@@ -428,7 +450,7 @@
         fail($sformatf("chirp %0d: dropped bit %b after sequence number %0d", number, dropped,
                        last_sequence));
       end
-      if (overrun != (word_count < BODY_WORDS)) begin
+      if (overrun != (word_count < BODY_WORDS || cut_behind_body(chirp))) begin
         fail($sformatf("chirp %0d: overrun bit %b after %0d words", number, overrun,
                        word_count));
       end
@@ -439,8 +461,16 @@
         end
       end
       words_checked += word_count;
+
+      // The alarm belongs to the chirp named by the word, cut or not
+      expect_alarm    = msk_mem[chirp * WORDS + BODY_WORDS][ALARM_BIT];
+      alarm_expected += int'(expect_alarm === 1'b1);
+      if (alarm !== expect_alarm) begin
+        fail($sformatf("chirp %0d: alarm bit %b, expected %b (overrun %b)", number, alarm,
+                       expect_alarm, overrun));
+      end
       if ((msk_data & STATUS_JUDGED) !== (msk_mem[chirp * WORDS + BODY_WORDS] & STATUS_JUDGED)) begin
-        fail($sformatf("chirp %0d status %h, expected %h apart from bits 37:36", number,
+        fail($sformatf("chirp %0d status %h, expected %h apart from bits 38:36", number,
                        msk_data, msk_mem[chirp * WORDS + BODY_WORDS]));
       end
       chirp_received[chirp] = 1'b1;
@@ -469,6 +499,10 @@
                           msk_valid));
     end
 
+    if (msk_valid === 1'b1 && msk_last === 1'b1 && !held) begin
+      status_edge = core_edge;
+    end
+
     if (msk_valid === 1'b1 && msk_ready === 1'b1) begin
       if (msk_last === 1'b1) begin
         check_status();
@@ -587,6 +621,8 @@
     $display("status words %0d (overrun %0d, dropped %0d), %0d mask and counter words compared",
              status_count, overrun_count, dropped_count, words_checked);
     $display("pass-through transfers %0d", cube_transfers);
+    $display("alarm bits %0d set, %0d expected in the status words received", alarm_count,
+             alarm_expected);
 
     if (test_name == "workload") begin
       $display("FIGURE chirp_cycles %0d", chirp_cycles);
