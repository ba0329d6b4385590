--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -26,6 +26,14 @@
 CUBE_RANDOM    = 1
 CUBE_ALWAYS    = 2
 LOW_THRESHOLD  = 0x0100_0100
+QUIET_NOISE    = 20.0
+QUIET_FLOOR    = 256
+SPIKE          = 20000.0
+ALARM_BINS     = 16
+ALARM_GAP      = 260
+PROMOTE_GAP    = 102
+END_TO_MERGE   = 11
+STATUS_EDGES   = 137
 
 
 # ---------------------------------------------------------------------------
@@ -108,6 +116,9 @@
 # ---------------------------------------------------------------------------
 
 class Run:
+    promote_gap = PROMOTE_GAP
+    beat_edges = 1
+
     def __init__(self, name, seed):
         self.name = name
         self.rng = random.Random(seed)
@@ -118,6 +129,7 @@
         self.ready_low = []
         self.ready_random = []
         self.cube_power_up = RESET_EDGES
+        self.alarms = []
 
         for _ in range(RESET_EDGES):
             self.edges.append(om.Edge(rst_n=0))
@@ -614,6 +626,251 @@
     run.chirp(interfere_bin0(scene.next_chirp(32)))
 
 
+# ---------------------------------------------------------------------------
+# Interference alarm runs
+# ---------------------------------------------------------------------------
+
+# Noise stays far below QUIET_FLOOR, so exactly the bins given as spikes are
+# replaced once their slice is primed. Each chirp that ends lists its alarm in
+# run.alarms, and build() checks the model against that list.
+
+def quiet_spectrum(rng, bins, spikes=()):
+    values = [[complex(rng.gauss(0.0, QUIET_NOISE), rng.gauss(0.0, QUIET_NOISE))
+               for _ in range(om.CHANNELS)] for _ in range(bins)]
+    for b, c in spikes:
+        values[b][c] = SPIKE * cmath.exp(1j * rng.uniform(0.0, 2.0 * math.pi))
+    return values
+
+
+def alarm_chirp(run, alarm, spikes=(), length=ALARM_BINS, gap=ALARM_GAP, **options):
+    """Sends a quiet chirp with spikes, followed by gap idle edges. The chirp
+    must end with the alarm given."""
+    run.chirp(quiet_spectrum(run.rng, length, spikes), **options)
+    run.alarms.append(alarm)
+    run.idle(gap)
+
+
+def alarm_priming(run, bins=ALARM_BINS):
+    run.register(om.REG_REF_FLOOR, QUIET_FLOOR)
+    run.register(om.REG_CHIRP_BINS, bins)
+    alarm_chirp(run, 0, length=bins)
+
+
+def alarm_prologue(run, bins=ALARM_BINS):
+    run.thresholds(threshold_profile(run.rng))
+    run.idle(4)
+    alarm_priming(run, bins)
+
+
+def last_beat(run):
+    return max(e for e, edge in enumerate(run.edges) if edge.valid and not edge.cfg)
+
+
+def spread(channel, count, first=0):
+    return [(first + k, channel) for k in range(count)]
+
+
+def case_alarm_last_beat(run):
+    alarm_prologue(run)
+    run.register(om.REG_ALARM_LIMIT, 0)
+
+    # Ended by count, the spike on the odd beat of the last bin
+    alarm_chirp(run, 1, [(15, 13)])
+    alarm_chirp(run, 1, [(15, 8)])
+
+    # Ended by the next start of chirp, no gap before it
+    alarm_chirp(run, 1, [(9, 12)], bins=10, gap=0)
+    alarm_chirp(run, 0)
+
+    # Ended on an even beat, two idle edges, then the next start of chirp
+    alarm_chirp(run, 1, [(8, 3)], bins=9, end_odd=False, gap=2)
+    alarm_chirp(run, 0)
+
+    # Ended by a start of chirp after a configuration beat
+    alarm_chirp(run, 1, [(11, 15)], bins=12, gap=0)
+    run.register(om.REG_LMS_SHIFT, 8)
+    alarm_chirp(run, 1, [(0, 0)], gap=0)
+    alarm_chirp(run, 0, bins=7, gap=0)
+    alarm_chirp(run, 1, [(15, 9)])
+
+    # Spike on the first beat only, and a limit that equals the count
+    alarm_chirp(run, 1, [(0, 4)])
+    run.register(om.REG_ALARM_LIMIT, 1)
+    alarm_chirp(run, 0, [(15, 14)])
+    alarm_chirp(run, 0, [(7, 5)], bins=8, gap=0)
+    alarm_chirp(run, 1, [(14, 10), (15, 10)])
+
+
+def case_alarm_staging(run):
+    alarm_prologue(run)
+
+    # Chirp n runs with 512, a write of 0 lands just before the start of
+    # chirp n + 1, which ends chirp n
+    alarm_chirp(run, 0, spread(2, 5), bins=12, gap=0)
+    run.register(om.REG_ALARM_LIMIT, 0)
+    alarm_chirp(run, 1, [(3, 2)])
+
+    # The same after an end by count, and back to 512 the same way
+    alarm_chirp(run, 1, spread(6, 3), gap=0)
+    run.register(om.REG_ALARM_LIMIT, 512)
+    alarm_chirp(run, 0, spread(6, 3), gap=0)
+    run.register(om.REG_ALARM_LIMIT, 0)
+    alarm_chirp(run, 1, [(15, 11)], gap=0)
+    run.register(om.REG_ALARM_LIMIT, 512)
+    alarm_chirp(run, 0, [(15, 11)], bins=14, gap=0)
+    run.register(om.REG_ALARM_LIMIT, 0)
+    alarm_chirp(run, 1, [(5, 11)])
+
+    # Two writes before one chirp, the last one wins
+    run.register(om.REG_ALARM_LIMIT, 0)
+    run.register(om.REG_ALARM_LIMIT, 5)
+    alarm_chirp(run, 0, spread(1, 3))
+    run.register(om.REG_ALARM_LIMIT, 5)
+    run.register(om.REG_ALARM_LIMIT, 0)
+    alarm_chirp(run, 1, spread(1, 3))
+
+    # A write inside a chirp waits for the next start
+    def write_inside(value):
+        def hook(r, b, odd):
+            if b == 4 and odd:
+                r.register(om.REG_ALARM_LIMIT, value)
+        return hook
+    alarm_chirp(run, 1, spread(7, 2), hook=write_inside(512))
+    alarm_chirp(run, 0, spread(7, 2), hook=write_inside(0))
+    alarm_chirp(run, 1, spread(7, 1))
+
+    # Other writes and packets leave the limit, and only bits 9:0 are taken
+    run.register(om.REG_LMS_SHIFT, 8)
+    run.register(om.REG_REF_SHIFT, 6)
+    run.packet(0x00, om.REG_ALARM_LIMIT, 700)
+    run.packet(0x07, om.REG_ALARM_LIMIT, 700)
+    alarm_chirp(run, 1, [(6, 14)])
+    run.register(om.REG_ALARM_LIMIT, 0xFFFF_FC02)
+    alarm_chirp(run, 1, spread(0, 3, first=10))
+    alarm_chirp(run, 0, spread(0, 2, first=10))
+
+    # A clear packet restarts priming and leaves the limit
+    run.clear()
+    alarm_chirp(run, 0, spread(9, 3))
+    alarm_chirp(run, 1, spread(9, 3, first=4))
+    alarm_chirp(run, 0, spread(9, 2, first=4))
+
+
+def case_alarm_limits(run):
+    alarm_prologue(run, om.MAX_BINS)
+
+    # A channel replaced in every bin, against 512, 511 and 1023
+    full = spread(6, om.MAX_BINS)
+    alarm_chirp(run, 0, full, length=om.MAX_BINS)
+    run.register(om.REG_ALARM_LIMIT, 511)
+    alarm_chirp(run, 1, full, length=om.MAX_BINS)
+    run.register(om.REG_ALARM_LIMIT, 1023)
+    alarm_chirp(run, 0, full, length=om.MAX_BINS)
+
+    # Limit 0 on each channel in turn, then limits equal to the count
+    run.register(om.REG_CHIRP_BINS, ALARM_BINS)
+    run.register(om.REG_ALARM_LIMIT, 0)
+    for channel in range(om.CHANNELS):
+        alarm_chirp(run, 1, [(channel, channel)], gap=ALARM_GAP // 2)
+    run.register(om.REG_ALARM_LIMIT, 4)
+    alarm_chirp(run, 0, spread(9, 4) + spread(1, 3))
+    alarm_chirp(run, 1, spread(9, 4) + spread(1, 5, first=8))
+    run.register(om.REG_ALARM_LIMIT, 513)
+    alarm_chirp(run, 0, [(b, c) for b in range(ALARM_BINS) for c in range(om.CHANNELS)])
+
+    # Channels of a disabled slice never raise it, and the slice primes again
+    run.register(om.REG_ALARM_LIMIT, 0)
+    run.register(om.REG_SLICE_EN, 0xB)
+    alarm_chirp(run, 0, [(b, 8 + b % 4) for b in range(ALARM_BINS)])
+    alarm_chirp(run, 1, [(3, 12)])
+    run.register(om.REG_SLICE_EN, 0xF)
+    alarm_chirp(run, 0, [(5, 10)])
+    alarm_chirp(run, 1, [(6, 10)])
+
+
+def case_alarm_overrun(run):
+    alarm_prologue(run)
+    run.register(om.REG_ALARM_LIMIT, 0)
+
+    # Back-to-back chirps: the cut one has the alarm, then the other way round
+    alarm_chirp(run, 1, [(4, 7)], gap=0)
+    alarm_chirp(run, 0)
+    alarm_chirp(run, 0, gap=0)
+    alarm_chirp(run, 1, [(12, 1)])
+
+    # Ready held low over three ends drops the middle chirp
+    for alarms in ((0, 1, 0), (1, 0, 1), (0, 0, 1)):
+        start = len(run.edges)
+        for index, alarm in enumerate(alarms):
+            alarm_chirp(run, alarm, [(2 + index, 5)] if alarm else (), gap=0)
+        run.ready_low.append((start, len(run.edges) + 60))
+        run.idle(ALARM_GAP)
+
+    # The next chirp ends around the cycle in which the status word is
+    # taken. At run.promote_gap the pending record is promoted in the cycle of
+    # its alarm. A chirp that leaves an opposite alarm in the pending record
+    # comes first.
+    for alarm in (1, 0):
+        for offset in range(-3, 4):
+            alarm_chirp(run, 0, gap=0)
+            alarm_chirp(run, 1 - alarm, [(1, 2)] if not alarm else ())
+            alarm_chirp(run, 1 - alarm, [(1, 2)] if not alarm else (),
+                        gap=run.promote_gap + offset)
+            alarm_chirp(run, alarm, [(14, 9)] if alarm else ())
+
+    # Chirp ends two cycles apart at the merge: B's start of chirp ends A in
+    # cycle T, and C's start of chirp ends B in cycle T + 2. B is a single
+    # even beat followed by an empty cycle, C is clean and runs to its count.
+    # P, ended by count with the port idle, presents its status word
+    # STATUS_EDGES cycles after its end at the merge. T lies lead cycles after
+    # that word, and msk_ready is low for low edges from that word on.
+    #   lead 36: A is read out at once, B cuts it
+    #   lead 6, ready low up to T + 8: A waits, B drops it
+    #   lead 0, ready low in T: the word is taken in T + 1, B is read out at
+    #     once with the dropped bit
+    #   lead 0: the word is taken in T, A is promoted in T + 1 with its alarm
+    #     write, B cuts it
+    run.register(om.REG_CHIRP_BINS, 2 * ALARM_BINS)
+    for lead, low in ((36, 0), (6, 14), (0, 1), (0, 0)):
+        for alarm in (1, 0):
+            alarm_chirp(run, 0, length=2 * ALARM_BINS, gap=0)
+            status = last_beat(run) + END_TO_MERGE + STATUS_EDGES
+            sof = status + lead - END_TO_MERGE
+            run.idle(sof - len(run.edges) - 2 * ALARM_BINS * run.beat_edges)
+            alarm_chirp(run, alarm, [(6, 11)] if alarm else (), gap=0)
+            assert len(run.edges) == sof
+            alarm_chirp(run, 1 - alarm, [(0, 3)] if not alarm else (), bins=1,
+                        end_odd=False, gap=1)
+            alarm_chirp(run, 0, length=2 * ALARM_BINS)
+            if low:
+                run.ready_low.append((status, status + low))
+
+
+def case_alarm_reset(run):
+    run.minimum_power_up(cube=False)
+    alarm_prologue(run)
+    run.register(om.REG_ALARM_LIMIT, 0)
+    alarm_chirp(run, 1, [(8, 0)])
+
+    # Reset in mid-chirp, the stream running on
+    values = quiet_spectrum(run.rng, 4 * ALARM_BINS, spread(3, 4))
+    run.chirp(values, bins=10)
+    run.run_on_through_reset(values, 10, run.core_reset_here())
+    alarm_priming(run)
+    alarm_chirp(run, 0, spread(3, 4))
+    run.register(om.REG_ALARM_LIMIT, 2)
+    alarm_chirp(run, 1, spread(3, 4))
+
+    # Reset in mid-read-out, after a chirp with the alarm
+    alarm_chirp(run, 1, spread(12, 3), gap=40)
+    run.core_reset_here()
+    run.idle(MIN_RESET + om.ACCEPT_DELAY)
+    alarm_priming(run)
+    alarm_chirp(run, 0, spread(12, 3))
+    run.register(om.REG_ALARM_LIMIT, 2)
+    alarm_chirp(run, 1, spread(12, 3))
+
+
 CASES = {
     "workload":     (case_workload, 101),
     "short_range":  (case_short_range, 101),
@@ -627,6 +884,11 @@
     "reset_cube":   (case_reset_cube, 110),
     "reset_both":   (case_reset_both, 111),
     "wake":         (case_wake, 112),
+    "alarm_last_beat": (case_alarm_last_beat, 121),
+    "alarm_staging":   (case_alarm_staging, 122),
+    "alarm_limits":    (case_alarm_limits, 123),
+    "alarm_overrun":   (case_alarm_overrun, 124),
+    "alarm_reset":     (case_alarm_reset, 125),
 }
 
 
@@ -709,6 +971,10 @@
     beats, chirps, _ = om.simulate(run.edges)
     accept = om.accepting_edges(run.edges)
     mark_complete(chirps, run.edges, accept)
+    alarms = [chirp["alarm"] for chirp in chirps]
+    if run.alarms and alarms != run.alarms:
+        raise ValueError("case %s: the model gives alarms %s, the case expects %s"
+                         % (name, alarms, run.alarms))
 
     folder = os.path.join(out_dir, name)
     os.makedirs(folder, exist_ok=True)
@@ -740,8 +1006,8 @@
 
     flags = sum(bin(b["repl"]).count("1") for b in beats)
     complete = sum(c["complete"] for c in chirps)
-    print("%-13s %6d edges %5d beats %5d flags %3d chirps (%d must complete)"
-          % (name, len(run.edges), len(beats), flags, len(chirps), complete))
+    print("%-15s %6d edges %5d beats %5d flags %3d chirps (%d must complete, %d alarms)"
+          % (name, len(run.edges), len(beats), flags, len(chirps), complete, sum(alarms)))
     return run, beats, chirps
 
 
--- a/model/gen_one_lane.py
+++ b/model/gen_one_lane.py
@@ -25,6 +25,10 @@
     """Every beat, configuration packets included, is followed by an empty
     cycle."""
 
+    # A 16-bin chirp takes 31 edges more than at full rate
+    promote_gap = gv.PROMOTE_GAP - 31
+    beat_edges = BEAT_GAP
+
     def __init__(self, name, seed, hold_lone_beats=False):
         super().__init__(name, seed)
         self.hold_lone_beats = hold_lone_beats
@@ -189,6 +193,11 @@
     "reset_cube":   (gv.case_reset_cube, 210, False),
     "reset_both":   (gv.case_reset_both, 211, False),
     "wake":         (gv.case_wake, 212, False),
+    "alarm_last_beat": (gv.case_alarm_last_beat, 221, True),
+    "alarm_staging":   (gv.case_alarm_staging, 222, True),
+    "alarm_limits":    (gv.case_alarm_limits, 223, True),
+    "alarm_overrun":   (gv.case_alarm_overrun, 224, True),
+    "alarm_reset":     (gv.case_alarm_reset, 225, True),
 }
 
 
@@ -213,6 +222,10 @@
     beats, chirps, _ = om.simulate(run.edges)
     accept = om.accepting_edges(run.edges)
     gv.mark_complete(chirps, run.edges, accept)
+    alarms = [chirp["alarm"] for chirp in chirps]
+    if run.alarms and alarms != run.alarms:
+        raise ValueError("case %s: the model gives alarms %s, the case expects %s"
+                         % (name, alarms, run.alarms))
 
     folder = os.path.join(out_dir, name)
     os.makedirs(folder, exist_ok=True)
@@ -244,8 +257,8 @@
 
     flags = sum(bin(b["repl"]).count("1") for b in beats)
     complete = sum(c["complete"] for c in chirps)
-    print("%-13s %6d edges %5d beats %5d flags %3d chirps (%d must complete)"
-          % (name, len(run.edges), len(beats), flags, len(chirps), complete))
+    print("%-15s %6d edges %5d beats %5d flags %3d chirps (%d must complete, %d alarms)"
+          % (name, len(run.edges), len(beats), flags, len(chirps), complete, sum(alarms)))
 
 
 def main():
