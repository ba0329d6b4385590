#!/usr/bin/env python3
# ===========================================================================
# orthosie_model.py : bit-accurate beat-level model of Orthosie-IMC
# ===========================================================================

CHANNELS      = 16
MAX_BINS      = 512
MASK_WORDS    = 128
COUNTER_WORDS = 4
LATENCY       = 13
ACCEPT_DELAY  = 2

OP_REGISTER  = 0x01
OP_THRESHOLD = 0x02
OP_CLEAR     = 0x03

REG_SLICE_EN   = 0x00
REG_LMS_SHIFT  = 0x01
REG_REF_SHIFT  = 0x02
REG_REF_FLOOR  = 0x03
REG_CHIRP_BINS = 0x04

RESET_REGISTERS = {
    "slice_en":   0xF,
    "lms_shift":  8,
    "ref_shift":  6,
    "ref_floor":  1,
    "chirp_bins": 512,
}

WEIGHT_ONE = 16384


# ---------------------------------------------------------------------------
# Number helpers
# ---------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def sign(value):
    return (value > 0) - (value < 0)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_channels(data, count=8):
    channels = []
    for j in range(count):
        word = (data >> (32 * j)) & 0xFFFFFFFF
        channels.append((to_signed16(word), to_signed16(word >> 16)))
    return channels


def pack_channels(channels):
    data = 0
    for j, (i_part, q_part) in enumerate(channels):
        data |= ((q_part & 0xFFFF) << 16 | (i_part & 0xFFFF)) << (32 * j)
    return data


# ---------------------------------------------------------------------------
# Lane function
# ---------------------------------------------------------------------------

def magnitude(x):
    a = max(abs(x[0]), abs(x[1]))
    b = min(abs(x[0]), abs(x[1]))
    return a + ((3 * b) >> 3)


def is_corrupted(m, threshold, reference):
    return m * 4096 > threshold * reference


def predict(weight, previous):
    wi, wq = weight
    pi, pq = previous
    full_i = wi * pi - wq * pq
    full_q = wi * pq + wq * pi
    return (sat16((full_i + 8192) >> 14), sat16((full_q + 8192) >> 14))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def update_weight(weight, previous, x, prediction, lms_shift):
    si = sign(x[0] - prediction[0])
    sq = sign(x[1] - prediction[1])
    vi = si * previous[0] + sq * previous[1]
    vq = sq * previous[0] - si * previous[1]
    di = round_shift(vi, lms_shift)
    dq = round_shift(vq, lms_shift)
    return (sat16(weight[0] + di), sat16(weight[1] + dq))


def update_reference(reference, m, ref_shift, ref_floor):
    d = m - reference
    step = d >> ref_shift
    if d > 0 and step == 0:
        step = 1
    return max(reference + step, ref_floor)


class BinState:
    __slots__ = ("previous", "weight", "reference")

    def __init__(self):
        self.previous = None
        self.weight = None
        self.reference = None


def process_bin(state, x, threshold, priming, params):
    """Returns the output value and the replace flag, and updates state."""
    m = magnitude(x)

    if priming:
        state.previous = x
        state.weight = (WEIGHT_ONE, 0)
        state.reference = max(m, params["ref_floor"])
        return x, 0

    if state.reference is None or threshold is None:
        raise ValueError("primed bin reads state that was never written")

    prediction = predict(state.weight, state.previous)
    if is_corrupted(m, threshold, state.reference):
        state.previous = prediction
        return prediction, 1

    state.weight = update_weight(state.weight, state.previous, x, prediction,
                                 params["lms_shift"])
    state.reference = update_reference(state.reference, m,
                                       params["ref_shift"], params["ref_floor"])
    state.previous = x
    return x, 0


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class Chirp:
    def __init__(self, params, primed_lengths):
        self.params = dict(params)
        self.primed_lengths = list(primed_lengths)
        self.beats = 0
        self.flags = [0] * MAX_BINS
        self.counts = [0] * CHANNELS
        self.pair_thresholds = {}
        self.raise_cancelled = False


class Orthosie:
    def __init__(self):
        self.thresholds = [None] * MAX_BINS
        self.state = [[BinState() for _ in range(MAX_BINS)] for _ in range(CHANNELS)]
        self.reset()

    def reset(self):
        self.staged = dict(RESET_REGISTERS)
        self.last_slice_en = RESET_REGISTERS["slice_en"]
        self.primed = [0] * 4
        self.clear_pending = False
        self.chirp = None
        self.sequence = 0
        self.pending_discards = 0
        self.ended = []

    # Configuration packets

    def config_packet(self, data):
        opcode = data & 0xFF
        address = (data >> 8) & 0xFF
        value = (data >> 32) & 0xFFFFFFFF

        if opcode == OP_REGISTER:
            self.write_register(address, value)
        elif opcode == OP_THRESHOLD:
            self.thresholds[2 * address] = value & 0xFFFF
            self.thresholds[2 * address + 1] = (value >> 16) & 0xFFFF
        elif opcode == OP_CLEAR:
            self.clear_pending = True
            if self.chirp is not None:
                self.chirp.raise_cancelled = True

    def write_register(self, address, value):
        if address == REG_SLICE_EN:
            self.staged["slice_en"] = value & 0xF
        elif address == REG_LMS_SHIFT:
            self.staged["lms_shift"] = value & 0xF
        elif address == REG_REF_SHIFT:
            self.staged["ref_shift"] = value & 0xF
        elif address == REG_REF_FLOOR:
            self.staged["ref_floor"] = max(value & 0xFFFF, 1)
        elif address == REG_CHIRP_BINS:
            self.staged["chirp_bins"] = min(max(value & 0x3FF, 16), 512)

    # Chirp framing

    def start_chirp(self):
        params = self.staged
        for s in range(4):
            newly_enabled = (params["slice_en"] >> s) & 1 and not (self.last_slice_en >> s) & 1
            if self.clear_pending or newly_enabled:
                self.primed[s] = 0
        self.clear_pending = False
        self.last_slice_en = params["slice_en"]
        self.chirp = Chirp(params, self.primed)

    def end_chirp(self, edge):
        chirp = self.chirp
        even_beats = (chirp.beats + 1) // 2
        odd_beats = chirp.beats // 2

        if not chirp.raise_cancelled:
            for s in range(4):
                if (chirp.params["slice_en"] >> s) & 1:
                    written = even_beats if s < 2 else odd_beats
                    self.primed[s] = max(self.primed[s], written // 2)

        record = {
            "sequence": self.sequence,
            "end_edge": edge,
            "bins": even_beats,
            "slice_en": chirp.params["slice_en"],
            "discards": min(self.pending_discards, 0xFFFF),
            "flags": chirp.flags,
            "counts": chirp.counts,
        }
        record["words"] = chirp_words(record)
        self.ended.append(record)

        self.sequence += 1
        self.pending_discards = 0
        self.chirp = None

    def discard(self):
        self.pending_discards += 1

    # Data beats

    def data_beat(self, edge, sof, data, next_is_sof):
        """Returns (sof, repl, data) of the cleaned beat, or None if discarded."""
        if sof:
            if self.chirp is not None:
                self.end_chirp(edge)
            self.start_chirp()
        elif self.chirp is None:
            self.discard()
            return None

        chirp = self.chirp
        odd = chirp.beats & 1
        bin_index = chirp.beats >> 1

        # Lone even beat, which slices 0 and 1 could not finish before the new chirp
        if not odd and next_is_sof and not sof:
            self.discard()
            return None

        if not odd and bin_index % 2 == 0:
            pair = bin_index >> 1
            chirp.pair_thresholds[pair] = (self.thresholds[2 * pair],
                                           self.thresholds[2 * pair + 1])

        threshold = chirp.pair_thresholds[bin_index >> 1][bin_index & 1]
        inputs = unpack_channels(data)
        outputs = []
        repl = 0

        for j in range(8):
            channel = j + 8 * odd
            slice_index = channel // 4
            if not (chirp.params["slice_en"] >> slice_index) & 1:
                outputs.append((0, 0))
                continue
            priming = bin_index >= 2 * chirp.primed_lengths[slice_index]
            value, flag = process_bin(self.state[channel][bin_index], inputs[j],
                                      threshold, priming, chirp.params)
            outputs.append(value)
            if flag:
                repl |= 1 << j
                chirp.flags[bin_index] |= 1 << channel
                chirp.counts[channel] += 1

        chirp.beats += 1
        if odd and bin_index == chirp.params["chirp_bins"] - 1:
            self.end_chirp(edge)

        return (1 if sof else 0, repl, pack_channels(outputs))


# ---------------------------------------------------------------------------
# Mask port words
# ---------------------------------------------------------------------------

def chirp_words(record):
    words = []
    flags = record["flags"]
    for j in range(MASK_WORDS):
        word = 0
        for i in range(4):
            word |= flags[4 * j + i] << (16 * i)
        words.append(word)

    counts = record["counts"]
    for i in range(COUNTER_WORDS):
        word = 0
        for q in range(4):
            word |= counts[4 * i + q] << (16 * q)
        words.append(word)

    words.append(status_word(record))
    return words


def status_word(record):
    """Bits 36 (overrun) and 37 (dropped) follow the mask-port timing and are
    left clear here."""
    return (record["sequence"]
            | record["bins"] << 16
            | record["slice_en"] << 32
            | record["discards"] << 48)


# ---------------------------------------------------------------------------
# Cycle driver
# ---------------------------------------------------------------------------

class Edge:
    __slots__ = ("rst_n", "valid", "cfg", "sof", "data", "ready")

    def __init__(self, rst_n=1, valid=0, cfg=0, sof=0, data=0, ready=1):
        self.rst_n = rst_n
        self.valid = valid
        self.cfg = cfg
        self.sof = sof
        self.data = data
        self.ready = ready


def accepting_edges(edges):
    """An edge accepts input from the third rising edge after core_rst_n rises."""
    accept = []
    high_run = 0
    for edge in edges:
        high_run = high_run + 1 if edge.rst_n else 0
        accept.append(high_run > ACCEPT_DELAY)
    return accept


def simulate(edges, model=None):
    """Runs the block over a list of Edge inputs, one for each rising edge of
    core_clk. Returns the cleaned beats and the ended chirps by reset epoch."""
    model = model or Orthosie()
    accept = accepting_edges(edges)
    beats = []
    chirps = []
    epoch = 0

    for e, edge in enumerate(edges):
        if not edge.rst_n:
            if e > 0 and edges[e - 1].rst_n:
                epoch += 1
            beats = [b for b in beats if b["edge"] + LATENCY <= e]
            model.reset()
            continue

        if not (accept[e] and edge.valid):
            continue

        if edge.cfg:
            model.config_packet(edge.data)
            continue

        following = edges[e + 1] if e + 1 < len(edges) else None
        next_is_sof = (following is not None and e + 1 < len(accept) and accept[e + 1]
                       and following.valid and not following.cfg and following.sof)
        result = model.data_beat(e, edge.sof, edge.data, next_is_sof)
        if result is not None:
            sof, repl, data = result
            beats.append({"edge": e, "sof": sof, "repl": repl, "data": data})

        for record in model.ended:
            chirps.append(dict(record, epoch=epoch))
        model.ended = []

    for record in model.ended:
        chirps.append(dict(record, epoch=epoch))
    model.ended = []
    return beats, chirps, model
