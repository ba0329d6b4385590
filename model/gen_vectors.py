#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py : stimulus and expected results for the testbench
# ===========================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import orthosie_model as om

CORE_PERIOD    = 1.0
CUBE_PERIOD    = 1.25
CUBE_PHASE     = 0.3
RESET_EDGES    = 20
MIN_RESET      = 16
DRAIN_EDGES    = 320
READOUT_WINDOW = 240
NOISE_FLOOR    = 64
ACCEPT_GAP     = om.ACCEPT_DELAY + 1
CUBE_RANDOM    = 1
CUBE_ALWAYS    = 2
LOW_THRESHOLD  = 0x0100_0100


# ---------------------------------------------------------------------------
# Beat spectrum
# ---------------------------------------------------------------------------

class Scene:
    """A few moving targets seen by all 16 channels, with noise."""

    def __init__(self, rng, targets=4, noise=30.0):
        self.rng = rng
        self.noise = noise
        self.targets = []
        for _ in range(targets):
            self.targets.append({
                "bin":     rng.randrange(8, 480),
                "amp":     rng.uniform(1500.0, 9000.0),
                "doppler": rng.uniform(-0.35, 0.35),
                "spacing": rng.uniform(0.0, 2.0 * math.pi),
                "phase":   rng.uniform(0.0, 2.0 * math.pi),
            })
        self.leak = rng.uniform(800.0, 2000.0)

    def next_chirp(self, bins=om.MAX_BINS):
        rng = self.rng
        values = [[complex(rng.gauss(0.0, self.noise), rng.gauss(0.0, self.noise))
                   for _ in range(om.CHANNELS)] for _ in range(bins)]

        for b in range(min(3, bins)):
            for c in range(om.CHANNELS):
                values[b][c] += self.leak / (1 + 2 * b) * cmath.exp(1j * 0.1 * c)

        for target in self.targets:
            for offset, weight in ((-1, 0.35), (0, 1.0), (1, 0.35)):
                b = target["bin"] + offset
                if not 0 <= b < bins:
                    continue
                for c in range(om.CHANNELS):
                    angle = target["phase"] + c * target["spacing"] + offset * 0.5
                    values[b][c] += target["amp"] * weight * cmath.exp(1j * angle)

        for target in self.targets:
            target["phase"] += target["doppler"]
            target["amp"] *= 1.0 + rng.uniform(-0.02, 0.02)
        return values


def add_interference(rng, values, bursts):
    """Adds bursts of strong wideband interference to some bins and channels."""
    bins = len(values)
    for _ in range(bursts):
        width = rng.randrange(4, 40)
        start = rng.randrange(0, max(1, bins - width))
        channels = [c for c in range(om.CHANNELS) if rng.random() < 0.6] or [rng.randrange(16)]
        level = rng.uniform(600.0, 12000.0)
        for b in range(start, min(bins, start + width)):
            for c in channels:
                values[b][c] += level * rng.uniform(0.5, 1.5) * cmath.exp(
                    1j * rng.uniform(0.0, 2.0 * math.pi))
    return values


def quantize(value):
    def clip(v):
        return max(-32768, min(32767, int(round(v))))
    return (clip(value.real), clip(value.imag))


def beat_data(values, bin_index, odd):
    channels = [quantize(values[bin_index][8 * odd + j]) for j in range(8)]
    return om.pack_channels(channels)


def threshold_profile(rng):
    return rng.sample(range(6144, 16385), om.MAX_BINS)


# ---------------------------------------------------------------------------
# Run builder
# ---------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.edges = []
        self.core_resets = []
        self.cube_resets = []
        self.cube_always = []
        self.ready_low = []
        self.ready_random = []
        self.cube_power_up = RESET_EDGES

        for _ in range(RESET_EDGES):
            self.edges.append(om.Edge(rst_n=0))
        self.idle(ACCEPT_GAP)

    def minimum_power_up(self, core=True, cube=True):
        """Shortens the power-up reset of either domain to the minimum length.
        The first packet then lands on the first edge that accepts input, and
        the pass-through carries a transfer in every cycle around its release.
        Must be called before any stimulus."""
        assert len(self.edges) == RESET_EDGES + ACCEPT_GAP
        if core:
            self.edges = [om.Edge(rst_n=0) for _ in range(MIN_RESET)]
            self.idle(om.ACCEPT_DELAY)
        if cube:
            self.cube_power_up = MIN_RESET
            self.cube_always.append((0, MIN_RESET + 24))

    # Core stream

    def idle(self, count):
        for _ in range(count):
            self.edges.append(om.Edge())

    def packet(self, opcode, address=0, value=0):
        data = opcode | address << 8 | (value & 0xFFFFFFFF) << 32
        data |= self.rng.getrandbits(256) & ~((1 << 64) - 1) & ((1 << 256) - 1)
        data |= self.rng.getrandbits(16) << 16
        self.edges.append(om.Edge(valid=1, cfg=1, sof=self.rng.getrandbits(1), data=data))

    def register(self, address, value):
        self.packet(om.OP_REGISTER, address, value)

    def clear(self):
        self.packet(om.OP_CLEAR)

    def thresholds(self, profile):
        for k in range(256):
            self.packet(om.OP_THRESHOLD, k, profile[2 * k] | profile[2 * k + 1] << 16)

    def beat(self, sof, data):
        self.edges.append(om.Edge(valid=1, sof=sof, data=data))

    def chirp(self, values, bins=None, gaps=0.0, max_gap=3, end_odd=True,
              hook=None):
        """Sends bins 0 to bins-1 of a spectrum, ending on the odd beat of the last
        bin, or on its even beat when end_odd is false."""
        bins = len(values) if bins is None else bins
        for b in range(bins):
            for odd in (0, 1):
                if odd and b == bins - 1 and not end_odd:
                    return
                if hook is not None:
                    hook(self, b, odd)
                if gaps and not (b == 0 and odd == 0) and self.rng.random() < gaps:
                    self.idle(self.rng.randrange(1, max_gap + 1))
                self.beat(1 if (b == 0 and odd == 0) else 0, beat_data(values, b, odd))

    def stray_beats(self, count):
        for _ in range(count):
            self.beat(0, self.rng.getrandbits(256))

    def core_reset_here(self, length=MIN_RESET):
        """Holds core_rst_n low from the next edge for length edges."""
        start = len(self.edges)
        self.core_resets.append((start, length))
        return start

    def run_on_through_reset(self, values, first_bin, start, length=MIN_RESET):
        """Goes on with the beats of a chirp from first_bin through a core reset
        that starts at edge start, up to the first edge that accepts input."""
        beat = 2 * first_bin
        while len(self.edges) < start + length + om.ACCEPT_DELAY:
            self.beat(0, beat_data(values, beat >> 1, beat & 1))
            beat += 1

    # Cube stream

    def cube_reset_at_time(self, time_ns, length=MIN_RESET):
        edge = int(math.ceil((time_ns - CUBE_PHASE) / CUBE_PERIOD))
        self.cube_resets.append((edge, length))
        self.cube_always.append((edge - 24, edge + length + 24))
        return edge

    # Output

    def finish(self):
        self.idle(DRAIN_EDGES)
        for start, length in self.core_resets:
            for e in range(start, start + length):
                self.edges[e].rst_n = 0
        for start, end in self.ready_low:
            for e in range(start, min(end, len(self.edges))):
                self.edges[e].ready = 0
        for start, end, probability in self.ready_random:
            for e in range(start, min(end, len(self.edges))):
                self.edges[e].ready = 1 if self.rng.random() < probability else 0

        end_time = len(self.edges) * CORE_PERIOD
        cube_edges = int(end_time / CUBE_PERIOD) + 4
        cube = [(0 if d < self.cube_power_up else 1, CUBE_RANDOM) for d in range(cube_edges)]
        for start, end in self.cube_always:
            for d in range(max(start, 0), min(end, cube_edges)):
                cube[d] = (cube[d][0], CUBE_ALWAYS)
        for start, length in self.cube_resets:
            for d in range(start, start + length):
                cube[d] = (0, cube[d][1])
        self.cube = cube


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def prologue(run):
    run.thresholds(threshold_profile(run.rng))
    run.idle(4)
    return Scene(random.Random(run.rng.getrandbits(32)))


def full_load(run, slice_en=None, chirps=4):
    scene = prologue(run)
    run.register(om.REG_REF_FLOOR, NOISE_FLOOR)
    if slice_en is not None:
        run.register(om.REG_SLICE_EN, slice_en)
    for n in range(chirps):
        values = scene.next_chirp()
        if n:
            add_interference(run.rng, values, 2 + n % 3)
        run.chirp(values)


def case_workload(run):
    full_load(run)


def case_short_range(run):
    full_load(run, slice_en=0x3)


def case_idle(run):
    scene = prologue(run)
    run.register(om.REG_REF_FLOOR, NOISE_FLOOR)
    run.register(om.REG_CHIRP_BINS, 256)
    for n in range(3):
        values = add_interference(run.rng, scene.next_chirp(256), n + 1)
        run.chirp(values)
    run.idle(1800)


def case_gaps(run):
    scene = prologue(run)
    run.register(om.REG_CHIRP_BINS, 48)

    def config_inside(r, b, odd):
        if b in (9, 30) and odd:
            r.register(om.REG_LMS_SHIFT, r.rng.randrange(2, 12))
        if b == 20 and not odd:
            r.packet(0x07, 0x11, 0x1234)

    # Prime, then chirps that end by count with gaps at every phase
    run.chirp(scene.next_chirp(48))
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 2), gaps=0.25, hook=config_inside)
    run.idle(5)

    # Ends early on an odd beat, next start in the next cycle
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 2), bins=37, gaps=0.2)

    # Ends early on an even beat followed by a gap
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 1), bins=41, end_odd=False,
              gaps=0.2)
    run.idle(3)

    # Lone even beat directly followed by fft_sof
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 2), bins=33, end_odd=False)

    # Even beat, configuration beat, then fft_sof
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 2), bins=45, end_odd=False)
    run.register(om.REG_REF_SHIFT, 5)

    # Beats beyond CHIRP_BINS, then gaps, then a lone even beat at bin 16
    run.chirp(add_interference(run.rng, scene.next_chirp(52), 2), bins=52)
    run.idle(7)
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 2), gaps=0.3, max_gap=5)
    run.idle(2)
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 1), bins=17, end_odd=False)
    run.chirp(add_interference(run.rng, scene.next_chirp(48), 1))
    run.idle(200)


def case_config(run):
    scene = prologue(run)
    rng = run.rng

    def chirp(length, **options):
        run.chirp(add_interference(rng, scene.next_chirp(length), 2), **options)

    # Staged writes mid-chirp take effect at the next start with no gap
    run.register(om.REG_CHIRP_BINS, 96)
    chirp(96)

    def writes_a(r, b, odd):
        if b == 40 and odd:
            r.register(om.REG_SLICE_EN, 0x5)
            r.register(om.REG_LMS_SHIFT, 3)
            r.register(om.REG_REF_SHIFT, 2)
            r.register(om.REG_REF_FLOOR, 90)
            r.register(om.REG_CHIRP_BINS, 80)
    chirp(96, hook=writes_a)
    chirp(80)

    # Writes between back-to-back chirps, no idle cycle
    run.register(om.REG_SLICE_EN, 0xF)
    run.register(om.REG_LMS_SHIFT, 0)
    run.register(om.REG_REF_SHIFT, 0)
    run.register(om.REG_REF_FLOOR, 0)
    run.register(om.REG_CHIRP_BINS, 1000)
    run.packet(0x00, 0x04, 16)
    run.register(0x09, 20)
    chirp(80, bins=80)

    def writes_b(r, b, odd):
        if b == 20 and not odd:
            r.register(om.REG_SLICE_EN, 0xA)
            r.register(om.REG_LMS_SHIFT, 15)
            r.register(om.REG_REF_SHIFT, 15)
            r.register(om.REG_REF_FLOOR, 0xFFFF)
            r.register(om.REG_CHIRP_BINS, 5)
        if b == 50 and odd:
            r.register(om.REG_REF_FLOOR, 40)
            r.register(om.REG_SLICE_EN, 0xC)
            r.register(om.REG_CHIRP_BINS, 72)
    chirp(120, bins=120, hook=writes_b)
    chirp(72)
    run.register(om.REG_SLICE_EN, 0xB)
    run.register(om.REG_LMS_SHIFT, 8)
    run.register(om.REG_REF_SHIFT, 6)
    chirp(72)

    # Threshold writes mid-chirp, ahead of and behind the current pair. Pair 5
    # is written between the beats of bin 10, first to T = 1/16 and then to a
    # normal value, so a second read of the word for the odd beat would change
    # many flags.
    def thresholds_mid(low):
        def hook(r, b, odd):
            if b in (10, 30, 31) and odd == (b != 31):
                for k in (b // 2, b // 2 + 1, b // 2 + 2, 3):
                    value = rng.randrange(6144, 16385) | rng.randrange(6144, 16385) << 16
                    if low and k == 5:
                        value = LOW_THRESHOLD
                    r.packet(om.OP_THRESHOLD, k, value)
            if b == 45 and odd:
                r.packet(om.OP_THRESHOLD, 23, 0x4000_1800)
        return hook
    chirp(72, hook=thresholds_mid(True))
    chirp(72, hook=thresholds_mid(False))

    # Clear between short chirps
    run.register(om.REG_CHIRP_BINS, 24)
    run.register(om.REG_SLICE_EN, 0xF)
    chirp(24)
    chirp(24)
    run.clear()
    chirp(24)
    chirp(24)
    run.idle(180)

    # Clear after bin 99 of a full chirp
    run.register(om.REG_CHIRP_BINS, 512)
    chirp(512)

    def clear_mid(r, b, odd):
        if b == 100 and not odd:
            r.clear()
    chirp(512, hook=clear_mid)
    chirp(512, bins=160)
    run.register(om.REG_CHIRP_BINS, 128)
    chirp(128)

    # Weight steps of P/4 on strong moving targets, then interference over
    # them, so a small error in any weight shows in the predictions
    run.register(om.REG_LMS_SHIFT, 2)
    run.register(om.REG_CHIRP_BINS, 64)
    run.clear()
    targets = [[(rng.uniform(4000.0, 9000.0), rng.uniform(0.0, 2.0 * math.pi),
                 rng.uniform(-0.4, 0.4)) for _ in range(om.CHANNELS)] for _ in range(64)]
    for n in range(8):
        values = [[amplitude * cmath.exp(1j * (phase + n * doppler))
                   + complex(rng.gauss(0.0, 30.0), rng.gauss(0.0, 30.0))
                   for amplitude, phase, doppler in row] for row in targets]
        if n == 6:
            for b in range(8, 56):
                for c in range(om.CHANNELS):
                    values[b][c] = complex(rng.choice((-32000, 32000)),
                                           rng.choice((-32000, 32000)))
        run.chirp(values)
        run.idle(40)


def case_priming(run):
    scene = prologue(run)
    rng = run.rng

    # Data beats before the first start of chirp are discarded
    run.stray_beats(5)

    # Short first chirp, then full chirps
    run.chirp(add_interference(rng, scene.next_chirp(300), 2))
    run.chirp(add_interference(rng, scene.next_chirp(), 2))

    # Core reset released mid-chirp while the stream runs on
    values = add_interference(rng, scene.next_chirp(), 2)
    run.chirp(values, bins=60)
    run.core_reset_here()
    for b in range(60, 80):
        run.beat(0, beat_data(values, b, 0))
        run.beat(0, beat_data(values, b, 1))
    run.chirp(add_interference(rng, scene.next_chirp(), 2), bins=200)
    run.chirp(add_interference(rng, scene.next_chirp(), 2), bins=260)

    # Odd and small CHIRP_BINS
    run.register(om.REG_CHIRP_BINS, 21)
    for _ in range(5):
        run.chirp(add_interference(rng, scene.next_chirp(21), 1))
    # Staged CHIRP_BINS cuts the next chirp short, its last beats are discarded
    run.register(om.REG_CHIRP_BINS, 17)
    run.chirp(add_interference(rng, scene.next_chirp(21), 1), bins=21)
    for _ in range(3):
        run.chirp(add_interference(rng, scene.next_chirp(17), 1))
    run.idle(200)


def case_floor(run):
    rng = run.rng
    profile = threshold_profile(rng)
    zero_bin = 5
    slow_bin = 9
    for b in (zero_bin, slow_bin):
        profile[b] = 16384
    run.thresholds(profile)
    run.idle(4)
    run.register(om.REG_REF_FLOOR, 8)
    run.register(om.REG_CHIRP_BINS, 16)
    scene = Scene(random.Random(rng.getrandbits(32)))
    chirps = 32

    for n in range(chirps):
        values = scene.next_chirp(16)
        if n and n % 3 == 0:
            add_interference(rng, values, 1)
        for c in range(om.CHANNELS):
            if n == 0:
                slow = 10
            else:
                slow = 40 + (n - 1) // 2 + (c % 2 if n > 2 else 0)
            values[slow_bin][c] = complex(slow, 0) if c % 2 else complex(0, -slow)
            target = 0 if n < 26 else 26 + (n - 26) * 3 + c % 2
            values[zero_bin][c] = complex(target, 0) if c % 4 else complex(-target, 0)
        run.chirp(values)
        if n >= chirps - 4:
            run.idle(200)


def case_backpressure(run):
    scene = prologue(run)
    rng = run.rng
    run.register(om.REG_REF_FLOOR, NOISE_FLOOR)
    run.register(om.REG_CHIRP_BINS, 128)
    starts = []
    for n in range(20):
        starts.append(len(run.edges))
        values = scene.next_chirp(128)
        if n:
            add_interference(rng, values, 1 + n % 3)
        run.chirp(values)
    end = len(run.edges)

    # Random ready, then a word held until the next chirp ends
    run.ready_random.append((starts[2], starts[4], 0.55))
    run.ready_random.append((starts[4] + 60, starts[5] + 40, 0.3))
    run.ready_low.append((starts[5] + 30, starts[6] + 200))

    # Stall of about 2,500 cycles over back-to-back chirps
    run.ready_low.append((starts[7] + 100, starts[7] + 2600))
    run.ready_random.append((starts[17] + 100, end, 0.8))


def case_reset_core(run):
    run.minimum_power_up(cube=False)
    scene = prologue(run)
    rng = run.rng
    run.register(om.REG_CHIRP_BINS, 128)
    for n in range(3):
        run.chirp(add_interference(rng, scene.next_chirp(128), 2))

    # Reset during a read-out, the stream running on
    values = add_interference(rng, scene.next_chirp(128), 2)
    run.chirp(values, bins=20)
    run.run_on_through_reset(values, 20, run.core_reset_here())

    # First allowed edge takes a start of chirp
    for n in range(3):
        run.chirp(add_interference(rng, scene.next_chirp(), 2), bins=200)
    run.idle(20)
    run.register(om.REG_CHIRP_BINS, 128)
    run.chirp(add_interference(rng, scene.next_chirp(128), 2))

    # Reset between chirps, a configuration beat first after it
    run.idle(40)
    run.core_reset_here()
    run.idle(MIN_RESET + om.ACCEPT_DELAY)
    run.register(om.REG_CHIRP_BINS, 64)
    for n in range(3):
        run.chirp(add_interference(rng, scene.next_chirp(64), 1))


def case_reset_cube(run):
    run.minimum_power_up(core=False)
    scene = prologue(run)
    rng = run.rng
    run.register(om.REG_CHIRP_BINS, 128)
    first = len(run.edges)
    for n in range(8):
        run.chirp(add_interference(rng, scene.next_chirp(128), 2))
    run.cube_reset_at_time((first + 400) * CORE_PERIOD)
    run.cube_reset_at_time((first + 1300.4) * CORE_PERIOD)


def case_reset_both(run):
    run.minimum_power_up()
    scene = prologue(run)
    rng = run.rng
    run.register(om.REG_CHIRP_BINS, 128)
    for n in range(2):
        run.chirp(add_interference(rng, scene.next_chirp(128), 2))

    # Together, core released first
    values = add_interference(rng, scene.next_chirp(128), 2)
    run.chirp(values, bins=50)
    start = run.core_reset_here()
    run.cube_reset_at_time(start * CORE_PERIOD + 0.2)
    run.run_on_through_reset(values, 50, start)
    for n in range(2):
        run.chirp(add_interference(rng, scene.next_chirp(128), 2))

    # Together, cube released first, in a gap
    run.idle(30)
    start = run.core_reset_here()
    run.cube_reset_at_time(start * CORE_PERIOD - 3.9)
    run.idle(MIN_RESET + om.ACCEPT_DELAY)
    run.register(om.REG_CHIRP_BINS, 64)
    for n in range(3):
        run.chirp(add_interference(rng, scene.next_chirp(64), 1))


def case_wake(run):
    scene = prologue(run)
    rng = run.rng
    run.register(om.REG_CHIRP_BINS, 32)
    run.chirp(scene.next_chirp(32))
    run.chirp(scene.next_chirp(32))
    run.idle(80)

    def interfere_bin0(values):
        for c in range(om.CHANNELS):
            if rng.random() < 0.5:
                values[0][c] += 9000 * cmath.exp(1j * rng.uniform(0, 6.28))
        return values

    # Frame starts on slices 0 and 1 after a long gap
    run.chirp(interfere_bin0(scene.next_chirp(32)))
    run.idle(80)
    run.chirp(interfere_bin0(scene.next_chirp(32)))

    # Odd beat of bin 0 wakes slices 2 and 3 after a long gap
    def pause_bin0(r, b, odd):
        if b == 0 and odd:
            r.idle(80)
    run.idle(80)
    run.chirp(interfere_bin0(scene.next_chirp(32)), hook=pause_bin0)
    run.idle(80)
    run.chirp(interfere_bin0(scene.next_chirp(32)), hook=pause_bin0)

    # Short-range frame after a gap, then all slices again
    run.register(om.REG_SLICE_EN, 0x3)
    run.idle(80)
    run.chirp(interfere_bin0(scene.next_chirp(32)))
    run.register(om.REG_SLICE_EN, 0xF)
    run.idle(80)
    run.chirp(interfere_bin0(scene.next_chirp(32)))
    run.idle(80)
    run.chirp(interfere_bin0(scene.next_chirp(32)), hook=pause_bin0)
    run.idle(80)
    run.chirp(interfere_bin0(scene.next_chirp(32)))


CASES = {
    "workload":     (case_workload, 101),
    "short_range":  (case_short_range, 101),
    "idle":         (case_idle, 103),
    "gaps":         (case_gaps, 104),
    "config":       (case_config, 105),
    "priming":      (case_priming, 106),
    "floor":        (case_floor, 107),
    "backpressure": (case_backpressure, 108),
    "reset_core":   (case_reset_core, 109),
    "reset_cube":   (case_reset_cube, 110),
    "reset_both":   (case_reset_both, 111),
    "wake":         (case_wake, 112),
}


# ---------------------------------------------------------------------------
# Expected results and files
# ---------------------------------------------------------------------------

def mark_complete(chirps, edges, accept):
    """A chirp must be read out in full when the port stays ready and the core
    stays out of reset for a whole read-out window after its end."""
    for index, chirp in enumerate(chirps):
        end = chirp["end_edge"]
        later = [c["end_edge"] for c in chirps[index + 1:]]
        quiet = end + READOUT_WINDOW < len(edges)
        if later and later[0] - end < READOUT_WINDOW:
            quiet = False
        if quiet:
            quiet = all(edges[e].ready and accept[e]
                        for e in range(end, end + READOUT_WINDOW))
        chirp["complete"] = 1 if quiet else 0


def compact_beats(edges, beats):
    """Stores each expected beat against its own input beat: the channels that
    were replaced carry their value, and the channels forced to zero a flag."""
    rows = []
    replaced = []
    for beat in beats:
        source = edges[beat["edge"]].data
        zero = 0
        for j in range(8):
            out = (beat["data"] >> (32 * j)) & 0xFFFFFFFF
            original = (source >> (32 * j)) & 0xFFFFFFFF
            if beat["repl"] >> j & 1:
                replaced.append("%08x" % out)
            elif out != original:
                assert out == 0
                zero |= 1 << j
        rows.append("%08x%02x%02x%02x" % (beat["edge"], beat["sof"], beat["repl"], zero))
    return rows, replaced


def compress(edges):
    lines = []
    for edge in edges:
        ctrl = (edge.valid | edge.cfg << 1 | edge.sof << 2 | edge.rst_n << 3
                | edge.ready << 4)
        key = (ctrl, edge.data)
        if lines and lines[-1][1] == key and lines[-1][0] < 0xFFFF:
            lines[-1][0] += 1
        else:
            lines.append([1, key])
    return lines


def compress_cube(cube):
    lines = []
    for rst_n, mode in cube:
        ctrl = rst_n | mode << 1
        if lines and lines[-1][1] == ctrl and lines[-1][0] < 0xFFFF:
            lines[-1][0] += 1
        else:
            lines.append([1, ctrl])
    return lines


def write_hex(path, case, rows):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_vectors.py from case %s; do not edit\n" % case)
        for row in rows:
            handle.write(row + "\n")


def build(name, out_dir):
    function, seed = CASES[name]
    run = Run(name, seed)
    function(run)
    run.finish()

    beats, chirps, _ = om.simulate(run.edges)
    accept = om.accepting_edges(run.edges)
    mark_complete(chirps, run.edges, accept)

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)

    stim = compress(run.edges)
    write_hex(os.path.join(folder, "stim.hex"), name,
              ["%04x%02x%064x" % (count, ctrl, data) for count, (ctrl, data) in stim])

    cube = compress_cube(run.cube)
    write_hex(os.path.join(folder, "cube.hex"), name,
              ["%04x%02x" % (count, ctrl) for count, ctrl in cube])

    rows, replaced = compact_beats(run.edges, beats)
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
    return run, beats, chirps


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench vectors.")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    for name in args.cases:
        build(name, args.out)


if __name__ == "__main__":
    main()
