#!/usr/bin/env python3
# ===========================================================================
# check_sram_enables.py : macro enable counts against the bins of each run
# ===========================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import orthosie_model as om

# Edges around a core reset, or before the end of the run, in which an
# access of a bin may or may not have reached its macro. The write-back of a
# pair lands about 15 edges after its beat, the mask read-out keeps at most
# four words in flight.
UNSURE_EDGES  = 32
IN_FLIGHT     = 4
LANES         = 2
LANE_CHANNELS = 4 // LANES


# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------

def read_hex(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                rows.append(int(line, 16))
    return rows


def read_edges(folder):
    edges = []
    for row in read_hex(os.path.join(folder, "stim.hex")):
        count = row >> 264
        ctrl = (row >> 256) & 0xFF
        data = row & ((1 << 256) - 1)
        edge = om.Edge(rst_n=(ctrl >> 3) & 1, valid=ctrl & 1, cfg=(ctrl >> 1) & 1,
                       sof=(ctrl >> 2) & 1, data=data, ready=(ctrl >> 4) & 1)
        edges.extend([edge] * count)
    return edges


def macro_name(channel):
    slice_index = channel // 4
    lane = (channel % 4) // LANE_CHANNELS
    lane_channel = channel % LANE_CHANNELS
    return "slice%d.lane%d.channel%d" % (slice_index, lane, lane_channel)


# ---------------------------------------------------------------------------
# Expected accesses
# ---------------------------------------------------------------------------

class Accesses(om.Orthosie):
    """The reference model, noting each macro access at the edge of its beat."""

    def __init__(self):
        self.edge = 0
        self.events = []
        self.lone_reads = 0
        self.track = None
        super().__init__()

    def note(self, macro, kind):
        self.events.append((self.edge, macro, kind))

    def reset(self):
        # A chirp cut by a reset writes neither its held even words nor its
        # partial mask word.
        self.track = None
        super().reset()

    def config_packet(self, data):
        if data & 0xFF == om.OP_THRESHOLD:
            self.note("top.threshold", "writes")
        super().config_packet(data)

    def start_chirp(self):
        super().start_chirp()
        self.track = {"last_bin": [None] * om.CHANNELS, "dirty": False}

    def end_chirp(self, edge):
        for channel in range(om.CHANNELS):
            last_bin = self.track["last_bin"][channel]
            if last_bin is not None and last_bin % 2 == 0:
                for kind in ("state", "ref"):
                    self.note("%s.%s" % (macro_name(channel), kind), "writes")
        if self.track["dirty"]:
            self.note("top.mask", "writes")
        super().end_chirp(edge)

    def beat(self, odd, bin_index):
        chirp = self.chirp
        enables = chirp.params["slice_en"]
        if not odd and bin_index % 2 == 0 and enables:
            self.note("top.threshold", "reads")

        for j in range(8):
            channel = j + 8 * odd
            slice_index = channel // 4
            if not (enables >> slice_index) & 1:
                continue
            priming = bin_index >= 2 * chirp.primed_lengths[slice_index]
            for kind in ("state", "ref"):
                name = "%s.%s" % (macro_name(channel), kind)
                if bin_index % 2 == 0 and not priming:
                    self.note(name, "reads")
                if bin_index % 2 == 1:
                    self.note(name, "writes")
            self.track["last_bin"][channel] = bin_index

        if odd and bin_index % 4 == 3:
            self.note("top.mask", "writes")
            self.track["dirty"] = False
        else:
            self.track["dirty"] = True

    def data_beat(self, edge, sof, data, next_is_sof):
        if sof:
            result = super().data_beat(edge, sof, data, next_is_sof)
            self.beat(0, 0)
            return result
        if self.chirp is None:
            return super().data_beat(edge, sof, data, next_is_sof)

        odd = self.chirp.beats & 1
        bin_index = self.chirp.beats >> 1
        if not odd and next_is_sof:
            # The threshold word is read on the look-ahead, before the next
            # beat shows that this one is lone and discarded.
            if bin_index % 2 == 0 and self.chirp.params["slice_en"]:
                self.note("top.threshold", "reads")
                self.lone_reads += 1
        else:
            self.beat(odd, bin_index)
        return super().data_beat(edge, sof, data, next_is_sof)


def expected_accesses(edges):
    model = Accesses()
    accept = om.accepting_edges(edges)
    reset_edges = []
    for e, edge in enumerate(edges):
        model.edge = e
        if not edge.rst_n:
            if e == 0 or edges[e - 1].rst_n:
                reset_edges.append(e)
            model.reset()
            continue
        if not (accept[e] and edge.valid):
            continue
        if edge.cfg:
            model.config_packet(edge.data)
            continue
        following = edges[e + 1] if e + 1 < len(edges) else None
        next_is_sof = (following is not None and accept[e + 1] and following.valid
                       and not following.cfg and following.sof)
        model.data_beat(e, edge.sof, edge.data, next_is_sof)
        model.ended = []

    def unsure(edge):
        if edge >= len(edges) - UNSURE_EDGES:
            return True
        return any(r - UNSURE_EDGES <= edge < r for r in reset_edges)

    bounds = {}
    for edge, macro, kind in model.events:
        low, high = bounds.setdefault((macro, kind), [0, 0])
        bounds[(macro, kind)] = [low + (0 if unsure(edge) else 1), high + 1]
    return bounds, model.lone_reads


def chirp_bins(edges):
    """Bins of each ended chirp, by reset epoch and sequence number."""
    _, chirps, _ = om.simulate(edges)
    return {(c["epoch"], c["sequence"]): c["bins"] for c in chirps}


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def check_log(log_path, cases):
    with open(log_path) as handle:
        text = handle.read()
    found = re.search(r"^run (\w+):", text, re.M)
    if not found:
        print("%s: no run name in the log" % log_path)
        return 1
    run = found.group(1)
    bench_failed = not re.search(r"^BENCH PASS", text, re.M)

    edges = read_edges(os.path.join(cases, run))
    bounds, lone_reads = expected_accesses(edges)
    bins = chirp_bins(edges)

    counts = {}
    for name, reads, writes in re.findall(r"^SRAM (\S+) reads (\d+) writes (\d+)", text, re.M):
        counts[(name, "reads")] = int(reads)
        counts[(name, "writes")] = int(writes)
    if len(counts) != 2 * 34:
        print("%s: %d macros in the log, expected 34" % (run, len(counts) // 2))
        return 1

    # Mask reads follow the words that the port actually took
    mask_low = 0
    mask_high = 0
    failures = ["the bench failed in this run"] if bench_failed else []
    pattern = (r"^READOUT epoch (\d+) sequence (\w+) sent (\d+) reads (\d+)"
               r"(?: overrun (\d))?(?: (stopped|open))?")
    for epoch, sequence, sent, reads, _, ending in re.findall(pattern, text, re.M):
        sent, reads = int(sent), int(reads)
        if sequence == "none":
            low, high = 0, sent + IN_FLIGHT
        else:
            chirp = bins.get((int(epoch), int(sequence)))
            if chirp is None:
                failures.append("read-out of unknown chirp %s/%s" % (epoch, sequence))
                continue
            covered = min(om.MASK_WORDS, (chirp + 3) // 4)
            covered_sent = min(sent, covered)
            if sent == om.MASK_WORDS + om.COUNTER_WORDS:
                low, high = covered, covered
            else:
                low, high = covered_sent, min(covered, covered_sent + IN_FLIGHT)
        if not low <= reads <= high:
            failures.append("mask read-out %s/%s: %d reads for %d words sent, expected %d to %d"
                            % (epoch, sequence, reads, sent, low, high))
        mask_low += low
        mask_high += high
    bounds[("top.mask", "reads")] = [mask_low, mask_high]

    rows = []
    for key in sorted(counts):
        low, high = bounds.get(key, [0, 0])
        seen = counts[key]
        verdict = "ok" if low <= seen <= high else "DIFFERS"
        rows.append((key[0], key[1], seen, low, high, verdict))
    differing = sum(1 for row in rows if row[5] != "ok")

    print("run %s" % run)
    print("  %-32s %-6s  %7s  %7s  %7s" % ("macro", "access", "seen", "low", "high"))
    for name, kind, seen, low, high, verdict in rows:
        if verdict != "ok" or name.startswith("top") or name.endswith("channel0.state"):
            print("  %-32s %-6s  %7d  %7d  %7d  %s" % (name, kind, seen, low, high, verdict))
    if lone_reads:
        print("  note: %d threshold reads of lone even beats are counted as reads of an "
              "arrived bin, because the threshold macro is read before the beat is "
              "known to be lone" % lone_reads)
    for failure in failures:
        print("  FAIL %s" % failure)
    print("  %s: %d macro counts compared, %s" % (run, len(rows),
          "%d differ" % differing if differing else "all within bounds"))
    return 1 if failures or differing else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    status = 0
    for log_path in args.logs:
        status |= check_log(log_path, args.cases)
    print("SRAM ENABLES %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
