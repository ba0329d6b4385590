--- a/rtl/orthosie.v
+++ b/rtl/orthosie.v
@@ -83,6 +83,7 @@
   wire         beat_end_before;
   wire         beat_end_after;
   wire [8:0]   beat_bin;
+  wire [9:0]   beat_limit;
 
   orthosie_input u_input (
     .core_clk        (core_clk),
@@ -116,7 +117,8 @@
     .beat_enable     (beat_enable),
     .beat_end_before (beat_end_before),
     .beat_end_after  (beat_end_after),
-    .beat_bin        (beat_bin)
+    .beat_bin        (beat_bin),
+    .beat_limit      (beat_limit)
   );
 
   orthosie_sram_256x32 u_thr_ram (
@@ -240,6 +242,8 @@
   wire [15:0]  end_discards;
   wire         end_buffer;
   wire [255:0] count_words;
+  wire         alarm_write;
+  wire         alarm;
 
   orthosie_merge u_merge (
     .core_clk        (core_clk),
@@ -253,6 +257,7 @@
     .beat_end_before (beat_end_before),
     .beat_end_after  (beat_end_after),
     .beat_bin        (beat_bin),
+    .beat_limit      (beat_limit),
     .slice_out_valid (slice_out_valid),
     .slice_out_data  (slice_out_data),
     .slice_out_repl  (slice_out_repl),
@@ -268,7 +273,9 @@
     .end_enable      (end_enable),
     .end_discards    (end_discards),
     .end_buffer      (end_buffer),
-    .count_words     (count_words)
+    .count_words     (count_words),
+    .alarm_write     (alarm_write),
+    .alarm           (alarm)
   );
 
   // =========================================================================
@@ -294,6 +301,8 @@
     .end_discards    (end_discards),
     .end_buffer      (end_buffer),
     .count_words     (count_words),
+    .alarm_write     (alarm_write),
+    .alarm           (alarm),
     .ram_ce          (mask_ce),
     .ram_we          (mask_we),
     .ram_addr        (mask_addr),
--- a/rtl/orthosie_input.v
+++ b/rtl/orthosie_input.v
@@ -38,7 +38,8 @@
   output reg  [3:0]   beat_enable,
   output reg          beat_end_before,
   output reg          beat_end_after,
-  output reg  [8:0]   beat_bin
+  output reg  [8:0]   beat_bin,
+  output reg  [9:0]   beat_limit
 );
 
   // =========================================================================
@@ -60,6 +61,7 @@
   reg [15:0]  staged_ref_floor;
   reg [8:0]   staged_last_bin;
   reg         staged_clear;
+  reg [9:0]   staged_alarm_limit;
 
   // Chirp tracking
   reg         chirp_open;
@@ -94,6 +96,7 @@
   wire write_ref_shift  = register_write & (packet_address == 8'h02);
   wire write_ref_floor  = register_write & (packet_address == 8'h03);
   wire write_chirp_bins = register_write & (packet_address == 8'h04);
+  wire write_alarm      = register_write & (packet_address == 8'h05);
 
   // Register value limits
   wire [9:0]  bins_value  = packet_value[9:0];
@@ -292,6 +295,7 @@
       staged_ref_shift <= 4'd6;
       staged_ref_floor <= 16'd1;
       staged_last_bin  <= 9'd511;
+      staged_alarm_limit <= 10'd512;
       staged_clear     <= 1'b0;
       chirp_open       <= 1'b0;
       next_odd         <= 1'b0;
@@ -316,6 +320,9 @@
       if (write_chirp_bins) begin
         staged_last_bin <= bins_last;
       end
+      if (write_alarm) begin
+        staged_alarm_limit <= packet_value[9:0];
+      end
 
       if (clear_packet) begin
         staged_clear <= 1'b1;
@@ -386,6 +393,7 @@
     beat_odd    <= in_odd;
     beat_enable <= beat_enables;
     beat_bin    <= in_bin;
+    beat_limit  <= staged_alarm_limit;
   end
 
   wire send_low_clk;
--- a/rtl/orthosie_merge.v
+++ b/rtl/orthosie_merge.v
@@ -15,6 +15,7 @@
   input  wire         beat_end_before,
   input  wire         beat_end_after,
   input  wire [8:0]   beat_bin,
+  input  wire [9:0]   beat_limit,
 
   input  wire [3:0]   slice_out_valid,
   input  wire [511:0] slice_out_data,
@@ -34,7 +35,9 @@
   output wire [3:0]   end_enable,
   output wire [15:0]  end_discards,
   output wire         end_buffer,
-  output wire [255:0] count_words
+  output wire [255:0] count_words,
+  output wire         alarm_write,
+  output wire         alarm
 );
 
   // =========================================================================
@@ -75,6 +78,16 @@
 
   wire [WIDTH-1:0] tail = line[WIDTH*DEPTH-1 -: WIDTH];
 
+  // The alarm limit travels beside the line in registers of its own, with
+  // the line's clock, so that the packed line keeps its flops.
+  reg  [10*DEPTH-1:0] limit_line;
+
+  always @(posedge line_clk) begin
+    limit_line <= {limit_line[10*(DEPTH-1)-1:0], beat_limit};
+  end
+
+  wire [9:0] tail_limit = limit_line[10*DEPTH-1 -: 10];
+
   wire       tail_valid      = tail[0];
   wire       tail_discard    = tail[1];
   wire       tail_end_before = tail[2] & tail_valid;
@@ -220,6 +233,7 @@
   reg         buffer_select;
   reg  [8:0]  chirp_last_bin;
   reg  [3:0]  chirp_enable;
+  reg  [9:0]  chirp_limit;
 
   wire        beat_buffer = tail_sof ? !buffer_select : buffer_select;
   wire [63:0] placed      = {48'd0, channel_flag} << {tail_bin[1:0], 4'b0000};
@@ -262,6 +276,7 @@
     chirp_last_bin <= tail_bin;
     if (tail_sof) begin
       chirp_enable <= tail_enable;
+      chirp_limit  <= tail_limit;
     end
   end
 
@@ -320,6 +335,32 @@
     end
   end
 
+  // =========================================================================
+  // Interference alarm
+  // =========================================================================
+
+  // The chirp's limit is latched with its end fields at chirp end, and the
+  // compare is made one cycle later, on the final counts that the read-out
+  // set takes, against that latched limit.
+  reg [9:0] end_limit;
+
+  always @(posedge count_stage_clk) begin
+    if (chirp_end) begin
+      end_limit <= chirp_limit;
+    end
+  end
+
+  wire [15:0] channel_alarm;
+
+  generate
+    for (channel = 0; channel < 16; channel = channel + 1) begin : g_alarm
+      assign channel_alarm[channel] = (count_end_after ? count_next[channel] : count[channel]) > end_limit;
+    end
+  endgenerate
+
+  assign alarm_write = count_end;
+  assign alarm       = |channel_alarm;
+
   assign end_last_bin = tail_end_after ? tail_bin : chirp_last_bin;
   assign end_enable   = chirp_enable;
   assign end_discards = discards;
--- a/rtl/orthosie_mask.v
+++ b/rtl/orthosie_mask.v
@@ -17,6 +17,8 @@
   input  wire [15:0]  end_discards,
   input  wire         end_buffer,
   input  wire [255:0] count_words,
+  input  wire         alarm_write,
+  input  wire         alarm,
 
   output reg          ram_ce,
   output reg          ram_we,
@@ -49,6 +51,7 @@
   reg         current_overrun;
   reg         current_dropped;
   reg         current_buffer;
+  reg         current_alarm;
 
   // Ended chirp waiting for its read-out
   reg         pending_valid;
@@ -58,6 +61,10 @@
   reg [15:0]  pending_discards;
   reg         pending_dropped;
   reg         pending_buffer;
+  reg         pending_alarm;
+
+  // Record that the chirp ended last went to: set for pending
+  reg         alarm_to_pending;
 
   reg [15:0]  chirp_count;
   reg [7:0]   next_word;
@@ -260,7 +267,7 @@
   wire record_clk;
   orthosie_clock_gate u_record_gate (
     .clk         (core_clk),
-    .enable      (chirp_end | promote | cut | !rst_n),
+    .enable      (chirp_end | promote | cut | alarm_write | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (record_clk)
   );
@@ -286,6 +293,24 @@
       current_overrun  <= 1'b1;
     end
 
+    // The alarm of the chirp that ended in the cycle before goes to the
+    // record that took the chirp, or along with it if that record is
+    // promoted now. Chirp ends lie at least two cycles apart, so no other
+    // chirp takes a record in that cycle.
+    if (promote) begin
+      current_alarm <= (alarm_write & alarm_to_pending) ? alarm : pending_alarm;
+    end else if (alarm_write & !alarm_to_pending) begin
+      current_alarm <= alarm;
+    end
+
+    if (alarm_write & alarm_to_pending) begin
+      pending_alarm <= alarm;
+    end
+
+    if (chirp_end) begin
+      alarm_to_pending <= queue_new;
+    end
+
     if (queue_new) begin
       pending_sequence <= chirp_count;
       pending_last_bin <= end_last_bin;
@@ -357,7 +382,7 @@
   // =========================================================================
 
   wire [9:0]  current_bins = {1'b0, current_last_bin} + 10'd1;
-  wire [63:0] status_word  = {current_discards, 10'd0, current_dropped, current_overrun,
+  wire [63:0] status_word  = {current_discards, 9'd0, current_alarm, current_dropped, current_overrun,
                               current_enable, 6'd0, current_bins, current_sequence};
   wire [63:0] count_word   = count_words[64*head_kind[1:0] +: 64];
 
