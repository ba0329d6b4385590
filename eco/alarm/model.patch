--- a/model/orthosie_model.py
+++ b/model/orthosie_model.py
@@ -14,18 +14,20 @@
 OP_THRESHOLD = 0x02
 OP_CLEAR     = 0x03
 
-REG_SLICE_EN   = 0x00
-REG_LMS_SHIFT  = 0x01
-REG_REF_SHIFT  = 0x02
-REG_REF_FLOOR  = 0x03
-REG_CHIRP_BINS = 0x04
+REG_SLICE_EN    = 0x00
+REG_LMS_SHIFT   = 0x01
+REG_REF_SHIFT   = 0x02
+REG_REF_FLOOR   = 0x03
+REG_CHIRP_BINS  = 0x04
+REG_ALARM_LIMIT = 0x05
 
 RESET_REGISTERS = {
-    "slice_en":   0xF,
-    "lms_shift":  8,
-    "ref_shift":  6,
-    "ref_floor":  1,
-    "chirp_bins": 512,
+    "slice_en":    0xF,
+    "lms_shift":   8,
+    "ref_shift":   6,
+    "ref_floor":   1,
+    "chirp_bins":  512,
+    "alarm_limit": 512,
 }
 
 WEIGHT_ONE = 16384
@@ -203,6 +205,8 @@
             self.staged["ref_floor"] = max(value & 0xFFFF, 1)
         elif address == REG_CHIRP_BINS:
             self.staged["chirp_bins"] = min(max(value & 0x3FF, 16), 512)
+        elif address == REG_ALARM_LIMIT:
+            self.staged["alarm_limit"] = value & 0x3FF
 
     # Chirp framing
 
@@ -235,6 +239,7 @@
             "discards": min(self.pending_discards, 0xFFFF),
             "flags": chirp.flags,
             "counts": chirp.counts,
+            "alarm": int(max(chirp.counts) > chirp.params["alarm_limit"]),
         }
         record["words"] = chirp_words(record)
         self.ended.append(record)
@@ -325,10 +330,12 @@
 
 def status_word(record):
     """Bits 36 (overrun) and 37 (dropped) follow the mask-port timing and are
-    left clear here."""
+    left clear here. Bit 38 is the chirp's own alarm, which a cut read-out
+    still carries."""
     return (record["sequence"]
             | record["bins"] << 16
             | record["slice_en"] << 32
+            | record["alarm"] << 38
             | record["discards"] << 48)
 
 
