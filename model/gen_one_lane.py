#!/usr/bin/env python3
# ===========================================================================
# gen_one_lane.py : half-rate vectors for the one-lane build
# ===========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors as gv
import orthosie_model as om

SCRIPT   = "model/gen_one_lane.py"
BEAT_GAP = 2
LONE_GAP = 4


# ---------------------------------------------------------------------------
# Half-rate stream
# ---------------------------------------------------------------------------

class HalfRateRun(gv.Run):
    """Every beat, configuration packets included, is followed by an empty
    cycle."""

    def __init__(self, name, seed, hold_lone_beats=False):
        super().__init__(name, seed)
        self.hold_lone_beats = hold_lone_beats
        self.beats_in_chirp = 0
        self.last_data = 0

    def beat(self, sof, data):
        # A start of chirp that would meet a lone even beat too early is held back
        if sof and self.hold_lone_beats and self.beats_in_chirp % 2:
            self.idle(max(0, self.last_data + LONE_GAP - len(self.edges)))
        super().beat(sof, data)
        if sof or self.beats_in_chirp:
            self.beats_in_chirp = 1 if sof else self.beats_in_chirp + 1
        self.last_data = len(self.edges) - 1
        self.idle(BEAT_GAP - 1)

    def packet(self, opcode, address=0, value=0):
        super().packet(opcode, address, value)
        self.idle(BEAT_GAP - 1)

    def lone_end(self):
        """Holds the next start of chirp LONE_GAP cycles behind a lone even beat."""
        self.idle(LONE_GAP - BEAT_GAP)


def check_stream(edges):
    """Raises when the accepted stream breaks a one-lane rule of the
    Orthosie-IMC specification, section 1.4. Beats that a core reset ignores
    do not count, and beats before the first start of chirp after a reset
    belong to no chirp."""
    accept = om.accepting_edges(edges)
    last_beat = None
    last_data = None
    beats_in_chirp = 0
    for e, edge in enumerate(edges):
        if not edge.rst_n:
            last_beat = None
            last_data = None
            beats_in_chirp = 0
            continue
        if not (accept[e] and edge.valid):
            continue
        if last_beat is not None and e - last_beat < BEAT_GAP:
            raise ValueError("beats at edges %d and %d are closer than %d cycles"
                             % (last_beat, e, BEAT_GAP))
        last_beat = e
        if edge.cfg:
            continue
        if edge.sof:
            if beats_in_chirp % 2 and e - last_data < LONE_GAP:
                raise ValueError("start of chirp at edge %d follows a lone even beat by %d cycles"
                                 % (e, e - last_data))
            beats_in_chirp = 0
        elif not beats_in_chirp:
            continue
        beats_in_chirp += 1
        last_data = e


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def case_workload(run):
    gv.full_load(run)


def case_short_range(run):
    gv.full_load(run, slice_en=0x3, chirps=2)


def case_backpressure(run):
    scene = gv.prologue(run)
    rng = run.rng
    run.register(om.REG_REF_FLOOR, gv.NOISE_FLOOR)
    run.register(om.REG_CHIRP_BINS, 128)
    starts = []
    for n in range(14):
        starts.append(len(run.edges))
        values = scene.next_chirp(128)
        if n:
            gv.add_interference(rng, values, 1 + n % 3)
        run.chirp(values)
    end = len(run.edges)

    # Random ready, then a word held until the next chirp ends
    run.ready_random.append((starts[2], starts[4], 0.55))
    run.ready_random.append((starts[4] + 60, starts[5] + 40, 0.3))
    run.ready_low.append((starts[5] + 30, starts[6] + 200))

    # A stall of 2,500 cycles spans five chirp ends at half rate
    run.ready_low.append((starts[7] + 100, starts[7] + 2600))
    run.ready_random.append((starts[13] + 300, end, 0.8))


def case_config(run):
    scene = gv.prologue(run)
    rng = run.rng

    def chirp(length, bursts=2, **options):
        values = scene.next_chirp(length)
        if bursts:
            gv.add_interference(rng, values, bursts)
        run.chirp(values, **options)

    run.register(om.REG_REF_FLOOR, gv.NOISE_FLOOR)
    run.register(om.REG_CHIRP_BINS, 96)
    chirp(96, bursts=0)

    # Staged writes mid-chirp, slices 1 and 3 off for one chirp
    def writes_mid(r, b, odd):
        if b == 40 and odd:
            r.register(om.REG_SLICE_EN, 0x5)
            r.register(om.REG_LMS_SHIFT, 3)
            r.register(om.REG_REF_SHIFT, 2)
            r.register(om.REG_REF_FLOOR, 90)
            r.register(om.REG_CHIRP_BINS, 80)
    chirp(96, hook=writes_mid)
    chirp(80)

    # Slices 1 and 3 enabled again start with a primed length of 0
    run.register(om.REG_SLICE_EN, 0xF)
    chirp(80)
    chirp(80)

    # Threshold writes ahead of and behind the current pair
    def thresholds_mid(r, b, odd):
        if b == 10 and odd:
            for k in (5, 6, 7, 3):
                r.packet(om.OP_THRESHOLD, k,
                         rng.randrange(6144, 16385) | rng.randrange(6144, 16385) << 16)
    chirp(80, hook=thresholds_mid)

    # Early end on a lone even beat, the next start of chirp at the limit
    chirp(80, bins=41, end_odd=False)
    run.lone_end()
    chirp(80)

    # Early end on an odd beat, the next start of chirp right behind it
    chirp(80, bins=37)
    chirp(80)

    # Clear between chirps, then gaps of up to five cycles between beats
    run.clear()
    chirp(80)
    chirp(80, gaps=0.25, max_gap=5)
    chirp(80, bursts=3)


# The lone even beats of gaps, which the two-lane run puts directly before a
# start of chirp to see them discarded, are kept here at the four-cycle limit.
CASES = {
    "workload":     (case_workload, 201, False),
    "short_range":  (case_short_range, 202, False),
    "idle":         (gv.case_idle, 203, False),
    "gaps":         (gv.case_gaps, 204, True),
    "config":       (case_config, 205, False),
    "priming":      (gv.case_priming, 206, False),
    "floor":        (gv.case_floor, 207, False),
    "backpressure": (case_backpressure, 208, False),
    "reset_core":   (gv.case_reset_core, 209, False),
    "reset_cube":   (gv.case_reset_cube, 210, False),
    "reset_both":   (gv.case_reset_both, 211, False),
    "wake":         (gv.case_wake, 212, False),
}


# ---------------------------------------------------------------------------
# Expected results and files
# ---------------------------------------------------------------------------

def write_hex(path, case, rows):
    with open(path, "w") as handle:
        handle.write("// generated by %s from case %s; do not edit\n" % (SCRIPT, case))
        for row in rows:
            handle.write(row + "\n")


def build(name, out_dir):
    function, seed, hold_lone_beats = CASES[name]
    run = HalfRateRun(name, seed, hold_lone_beats)
    function(run)
    run.finish()
    check_stream(run.edges)

    beats, chirps, _ = om.simulate(run.edges)
    accept = om.accepting_edges(run.edges)
    gv.mark_complete(chirps, run.edges, accept)

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)

    stim = gv.compress(run.edges)
    write_hex(os.path.join(folder, "stim.hex"), name,
              ["%04x%02x%064x" % (count, ctrl, data) for count, (ctrl, data) in stim])

    cube = gv.compress_cube(run.cube)
    write_hex(os.path.join(folder, "cube.hex"), name,
              ["%04x%02x" % (count, ctrl) for count, ctrl in cube])

    rows, replaced = gv.compact_beats(run.edges, beats)
    write_hex(os.path.join(folder, "cln.hex"), name, rows)
    write_hex(os.path.join(folder, "repl.hex"), name, replaced)

    words = []
    for chirp in chirps:
        words.extend("%016x" % w for w in chirp["words"])
    write_hex(os.path.join(folder, "msk.hex"), name, words)

    write_hex(os.path.join(folder, "chirps.hex"), name,
              ["%08x%02x%02x%04x" % (chirp["end_edge"], chirp["complete"], chirp["epoch"],
                                     chirp["sequence"])
               for chirp in chirps])

    meta = [len(stim), len(run.edges), len(beats), len(chirps), len(cube), len(replaced)]
    write_hex(os.path.join(folder, "meta.hex"), name, ["%08x" % v for v in meta])

    flags = sum(bin(b["repl"]).count("1") for b in beats)
    complete = sum(c["complete"] for c in chirps)
    print("%-13s %6d edges %5d beats %5d flags %3d chirps (%d must complete)"
          % (name, len(run.edges), len(beats), flags, len(chirps), complete))


def main():
    parser = argparse.ArgumentParser(description="Writes the one-lane testbench vectors.")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "one_lane"))
    args = parser.parse_args()
    for name in args.cases:
        build(name, args.out)


if __name__ == "__main__":
    main()
