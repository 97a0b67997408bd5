"""Bit-exact reference model of the Malkoha-PDA tile, dispatcher, traceback and output."""

import os
import re

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "common", "pda_pkg.sv")


def read_depth(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+D\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError("no 'localparam int D' in " + path)
    depth = int(match.group(1))
    if not 10 <= depth <= 16:
        raise RuntimeError("D = %d is outside 10 to 16" % depth)
    return depth


D = read_depth()

FRAMES = 128
OVERLAP = 16
STRIDE = FRAMES - OVERLAP
ROWS = 8
WELLS = 32
GROUP_BEATS = ROWS * FRAMES
STATES = 5
BASES = 4
TABLE_ENTRIES = 102
EMISSION_SHIFT = 12
COST_MAX = 255
STEP_MAX = 3 * COST_MAX
SUM_MASK = (1 << 12) - 1
SIGNAL_MASK = (1 << 17) - 1
NORM_MASK = (1 << 14) - 1
LANE_MIN = -(1 << 14)
LANE_MAX = (1 << 14) - 1
SCORE_MIN = -2048
SCORE_MAX = 2047


def window_start(depth=D):
    return 17 - depth


def sat12(value):
    if value > SCORE_MAX:
        return SCORE_MAX
    if value < SCORE_MIN:
        return SCORE_MIN
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Tables

class Tables:
    def __init__(self, entries):
        if len(entries) != TABLE_ENTRIES:
            raise ValueError("a table set has %d entries" % TABLE_ENTRIES)
        self.entries = list(entries)
        self.mean = [(signed(entries[2 * k], 12), signed(entries[2 * k + 1], 12)) for k in range(STATES)]
        self.scale = [entries[10 + k] & 0xFF for k in range(STATES)]
        self.gapdur = [0] + [entries[15 + d] & 0xFF for d in range(1, 17)]
        self.width = [[0] + [entries[31 + 16 * b + d] & 0xFF for d in range(1, 17)] for b in range(BASES)]
        self.trans_gg = entries[96] & 0xFF
        self.trans_pg = entries[97] & 0xFF
        self.trans_gp = [entries[98 + b] & 0xFF for b in range(BASES)]

    @classmethod
    def build(cls, mean, scale, gapdur, width, trans_gg, trans_pg, trans_gp):
        """mean[k] = (ch0, ch1); gapdur[d - 1] and width[b][d - 1] for d = 1 to 16."""
        entries = [0] * TABLE_ENTRIES
        for k in range(STATES):
            for channel in range(2):
                value = mean[k][channel]
                assert SCORE_MIN <= value <= SCORE_MAX
                entries[2 * k + channel] = value & 0xFFF
            entries[10 + k] = _cost(scale[k])
        for d in range(1, 17):
            entries[15 + d] = _cost(gapdur[d - 1])
            for b in range(BASES):
                entries[31 + 16 * b + d] = _cost(width[b][d - 1])
        entries[96] = _cost(trans_gg)
        entries[97] = _cost(trans_pg)
        for b in range(BASES):
            entries[98 + b] = _cost(trans_gp[b])
        return cls(entries)


def _cost(value):
    value = int(value)
    assert 0 <= value <= COST_MAX, value
    return value


def emission(tables, x0, x1):
    costs = []
    for k in range(STATES):
        m0, m1 = tables.mean[k]
        dist = (x0 - m0) * (x0 - m0) + (x1 - m1) * (x1 - m1)
        costs.append(min(COST_MAX, (tables.scale[k] * dist) >> EMISSION_SHIFT))
    return costs


# Records

def pack_record(ssum, pbase, pwid, gdur, qgap, fpulse):
    return ((ssum & SIGNAL_MASK) | (pbase << 17) | (pwid << 19) | (gdur << 23)
            | (qgap << 27) | (fpulse << 28))


def unpack_record(record):
    return {
        "ssum": signed(record, 17),
        "pbase": (record >> 17) & 3,
        "pwid": (record >> 19) & 15,
        "gdur": (record >> 23) & 15,
        "qgap": (record >> 27) & 1,
        "fpulse": (record >> 28) & 1,
    }


# Tile

class Entry:
    """One register-file entry, plus unwrapped copies that only the model keeps for its checks."""

    __slots__ = ("cost", "signal", "norm", "gap", "queue", "cost_exact", "signal_exact", "norm_exact")

    def __init__(self, cost, signal, norm, gap, queue, cost_exact, signal_exact, norm_exact):
        self.cost = cost
        self.signal = signal
        self.norm = norm
        self.gap = gap
        self.queue = queue
        self.cost_exact = cost_exact
        self.signal_exact = signal_exact
        self.norm_exact = norm_exact


BOUNDARY = Entry((0,) * STATES, 0, 0, 0, 0, (0,) * STATES, 0, 0)


class WellDecoder:
    """Decoding state of one well: prefix sums, the D-entry register file and the frame counter."""

    def __init__(self, tables, depth=D):
        self.tables = tables
        self.depth = depth
        self.ring = [BOUNDARY] * depth
        self.write = 0
        self.frame = None
        self.stats = {"norm_clipped": 0, "norm_at_limit": 0, "pulse_saturated": 0, "gap_saturated": 0,
                      "store_saturated": 0}
        self.last = None

    def start_chunk(self):
        self.ring[self.write] = BOUNDARY
        self.write = (self.write + 1) % self.depth
        self.frame = 0

    def step(self, x0, x1):
        assert self.frame is not None, "frame pair before the first frame of a chunk"
        assert self.frame < FRAMES, "chunk longer than %d frames" % FRAMES
        assert SCORE_MIN <= x0 <= SCORE_MAX and SCORE_MIN <= x1 <= SCORE_MAX
        tables = self.tables
        depth = self.depth
        ring = self.ring
        t = self.frame
        stats = self.stats

        # emission and prefix sums
        costs = emission(tables, x0, x1)
        previous = ring[(self.write - 1) % depth]
        cost = tuple((previous.cost[k] + costs[k]) & SUM_MASK for k in range(STATES))
        cost_exact = tuple(previous.cost_exact[k] + costs[k] for k in range(STATES))
        signal = (previous.signal + x0 + x1) & SIGNAL_MASK
        signal_exact = previous.signal_exact + x0 + x1
        norm_before = previous.norm

        # lanes, d = 1 to min(D, t + 1)
        reach = min(depth, t + 1)
        lanes = []
        for d in range(1, reach + 1):
            entry = ring[(self.write - d) % depth]
            offset = (entry.norm - norm_before) & NORM_MASK
            offset_exact = entry.norm_exact - previous.norm_exact
            assert offset == offset_exact, "off(d) wrapped"
            assert 0 <= offset <= STEP_MAX * 15 and offset <= STEP_MAX * (d - 1)
            spans = []
            for k in range(STATES):
                span = (cost[k] - entry.cost[k]) & SUM_MASK
                exact = cost_exact[k] - entry.cost_exact[k]
                assert exact < 4096 and span == exact, "cost difference not exact"
                spans.append(span)
            lanes.append((d, entry, offset, spans))

        # gap evaluation
        gap_best = None
        gap_width = 0
        for d, entry, offset, spans in lanes:
            lane = entry.queue + offset - tables.gapdur[d] - spans[0]
            _check_lane(lane)
            if gap_best is None or lane > gap_best:
                gap_best = lane
                gap_width = d
        gap_score = sat12(gap_best)
        if gap_score != gap_best:
            stats["gap_saturated"] += 1

        # pulse evaluations, bases 0 to 3
        pulse_score = None
        pulse_base = 0
        pulse_width = 0
        pulse_entry = None
        for b in range(BASES):
            best = None
            width = 0
            chosen = None
            widths = tables.width[b]
            for d, entry, offset, spans in lanes:
                lane = entry.gap + offset - widths[d] - spans[b + 1]
                _check_lane(lane)
                if best is None or lane > best:
                    best = lane
                    width = d
                    chosen = entry
            score = sat12(best - tables.trans_gp[b])
            if score != best - tables.trans_gp[b]:
                stats["pulse_saturated"] += 1
            if pulse_score is None or score > pulse_score:
                pulse_score = score
                pulse_base = b
                pulse_width = width
                pulse_entry = chosen

        # best-base select and renormalize
        best_score = max(gap_score, pulse_score)
        step = min(0, max(-STEP_MAX, best_score))
        if best_score < -STEP_MAX:
            stats["norm_clipped"] += 1
        if step == -STEP_MAX:
            stats["norm_at_limit"] += 1
        from_pulse = pulse_score - tables.trans_pg
        from_gap = gap_score - tables.trans_gg
        qgap = 1 if from_gap >= from_pulse else 0
        queue_score = from_gap if qgap else from_pulse
        norm = (norm_before + step) & NORM_MASK
        gap_store = sat12(gap_score - step)
        queue_store = sat12(queue_score - step)
        if gap_store != gap_score - step or queue_store != queue_score - step:
            stats["store_saturated"] += 1
        fpulse = 1 if pulse_score > gap_score else 0

        # record
        ssum = (signal - pulse_entry.signal) & SIGNAL_MASK
        assert signed(ssum, 17) == signal_exact - pulse_entry.signal_exact, "signal sum not exact"
        record = pack_record(ssum, pulse_base, pulse_width - 1, gap_width - 1, qgap, fpulse)

        # write back
        ring[self.write] = Entry(cost, signal, norm, gap_store, queue_store, cost_exact, signal_exact,
                                 previous.norm_exact + step)
        self.write = (self.write + 1) % depth
        self.frame = t + 1
        self.last = {"G": gap_score, "P": pulse_score, "B": best_score, "n": step, "Q": queue_score,
                     "N": norm, "Gs": gap_store, "Qs": queue_store, "e": costs}
        return record


def _check_lane(lane):
    assert LANE_MIN <= lane <= LANE_MAX, "lane outside signed 15 bits"
    assert -6383 <= lane <= 13522, "lane outside the specified range"


class Tile:
    """Two wells, A and B, fed one frame pair at a time."""

    def __init__(self, tables, depth=D):
        self.wells = [WellDecoder(tables, depth), WellDecoder(tables, depth)]

    def frame_pair(self, first, samples):
        """samples = (A.ch0, A.ch1, B.ch0, B.ch1); returns [(well, frame, record)] in output order."""
        output = []
        for well, decoder in enumerate(self.wells):
            if first:
                decoder.start_chunk()
            frame = decoder.frame
            record = decoder.step(samples[2 * well], samples[2 * well + 1])
            output.append((well, frame, record))
        return output


def pack_smp(first, samples):
    data = 0
    for index, value in enumerate(samples):
        data |= (value & 0xFFF) << (12 * index)
    return (int(bool(first)) << 48) | data


def unpack_smp(word):
    samples = tuple(signed(word >> (12 * index), 12) for index in range(4))
    return (word >> 48) & 1, samples


def decode_chunk(tables, frames, depth=D):
    """frames = [(x0, x1)] of one well from frame 0; returns the records."""
    decoder = WellDecoder(tables, depth)
    decoder.start_chunk()
    return [decoder.step(x0, x1) for x0, x1 in frames]


# Traceback

def trace_path(records):
    """The decoded path from frame 127 back: [(kind, start, width, record)], kind 'gap' or 'pulse'."""
    path = []
    t = len(records) - 1
    pulse = unpack_record(records[t])["fpulse"] == 1
    while t >= 0:
        fields = unpack_record(records[t])
        if pulse:
            width = fields["pwid"] + 1
            assert t - width + 1 >= 0, "pulse reaches before frame 0"
            path.append(("pulse", t - width + 1, width, fields))
            t -= width
            pulse = False
        else:
            width = fields["gdur"] + 1
            assert t - width + 1 >= 0, "gap reaches before frame 0"
            path.append(("gap", t - width + 1, width, fields))
            t -= width
            if t >= 0:
                pulse = unpack_record(records[t])["qgap"] == 0
    return path


def segment_flags(start, width, acq_first, acq_last, depth=D):
    first_owned = 0 if acq_first else window_start(depth)
    last_owned = FRAMES - 1 if acq_last else window_start(depth) + STRIDE - 1
    owned = first_owned <= start <= last_owned
    end = start + width - 1
    seam = (not acq_first and start < OVERLAP) or (not acq_last and end >= STRIDE)
    return int(owned), int(seam)


def traceback(records, acq_first=False, acq_last=False, depth=D):
    """Pulse segments of one well in emission order (decreasing start)."""
    assert len(records) == FRAMES
    segments = []
    for kind, start, width, fields in trace_path(records):
        if kind != "pulse":
            continue
        owned, seam = segment_flags(start, width, acq_first, acq_last, depth)
        segments.append({"start": start, "width": width, "base": fields["pbase"], "ssum": fields["ssum"],
                         "owned": owned, "seam": seam})
    return segments


# Stream formats

def sample_word(value, upper=None):
    """A 16-bit sample container: the 12-bit value sign-extended, or with bits 15:12 = upper if given."""
    if upper is None:
        return value & 0xFFFF
    return (value & 0xFFF) | ((upper & 0xF) << 12)


def pack_tuser(start, acq_first=0, acq_last=0, tag=0):
    return (start & 1) | ((acq_first & 1) << 1) | ((acq_last & 1) << 2) | ((tag & 0xFFFF) << 3)


def pack_beat(tlast, tuser, tdata):
    return (tlast << 148) | (tuser << 128) | tdata


def unpack_beat(word):
    return (word >> 148) & 1, (word >> 128) & 0x7FFFF, word & ((1 << 128) - 1)


def segment_beat(segment, well, tag):
    return ((segment["ssum"] & SIGNAL_MASK) | (segment["base"] << 17) | ((segment["width"] - 1) << 19)
            | (segment["start"] << 23) | (well << 30) | (segment["seam"] << 35) | (segment["owned"] << 36)
            | ((tag & 0xFFFF) << 48))


def end_of_group_beat(count, acq_first, acq_last, error, tag):
    return ((count & 0xFFFF) | (acq_last << 44) | (acq_first << 45) | (error << 46) | (1 << 47)
            | ((tag & 0xFFFF) << 48))


def unpack_out_beat(word):
    if (word >> 47) & 1:
        return {"eog": 1, "count": word & 0xFFFF, "acq_last": (word >> 44) & 1, "acq_first": (word >> 45) & 1,
                "error": (word >> 46) & 1, "tag": (word >> 48) & 0xFFFF}
    return {"eog": 0, "ssum": signed(word, 17), "base": (word >> 17) & 3, "width": ((word >> 19) & 15) + 1,
            "start": (word >> 23) & 127, "well": (word >> 30) & 31, "seam": (word >> 35) & 1,
            "owned": (word >> 36) & 1, "tag": (word >> 48) & 0xFFFF}


# Top level

def group_samples(beats):
    """samples[well][frame] = (x0, x1) from the 1024 tdata words of one group."""
    samples = [[None] * FRAMES for _ in range(WELLS)]
    for index, tdata in enumerate(beats):
        frame, row = divmod(index, ROWS)
        for i in range(8):
            value = signed(tdata >> (16 * i), 12)
            well = 4 * row + i // 2
            if i % 2 == 0:
                x0 = value
            else:
                samples[well][frame] = (x0, value)
    return samples


def decode_group(tables, beats, acq_first, acq_last, depth=D):
    """Segments per well, each list in decreasing start, for one complete group."""
    samples = group_samples(beats)
    result = []
    for row in range(ROWS):
        tiles = [Tile(tables, depth), Tile(tables, depth)]
        records = [[] for _ in range(4)]
        for frame in range(FRAMES):
            for column, tile in enumerate(tiles):
                wells = (4 * row + 2 * column, 4 * row + 2 * column + 1)
                pair = samples[wells[0]][frame] + samples[wells[1]][frame]
                for well, _, record in tile.frame_pair(frame == 0, pair):
                    records[2 * column + well].append(record)
        for index in range(4):
            result.append(traceback(records[index], acq_first, acq_last, depth))
    return result


def dispatch(beats):
    """Framing of the s_axis stream: [{'tag', 'acq_first', 'acq_last', 'error', 'data'}] per started group.

    beats = [(tlast, tuser, tdata)].  A group still open at the end of the stream is returned with
    error None."""
    groups = []
    current = None
    for tlast, tuser, tdata in beats:
        start = tuser & 1
        if start:
            if current is not None:
                current["error"] = 1
            current = {"tag": (tuser >> 3) & 0xFFFF, "acq_first": (tuser >> 1) & 1,
                       "acq_last": (tuser >> 2) & 1, "error": None, "data": []}
            groups.append(current)
        elif current is None:
            continue
        beat = len(current["data"])
        if tlast and beat < GROUP_BEATS - 1:
            current["error"] = 1
            current = None
            continue
        if not tlast and beat == GROUP_BEATS - 1:
            current["error"] = 1
            current = None
            continue
        current["data"].append(tdata)
        if beat == GROUP_BEATS - 1:
            current["error"] = 0
            current = None
    return groups


def run_top(tables, beats, depth=D):
    """Expected m_axis beats in the canonical order, and the per-group detail."""
    output = []
    groups = dispatch(beats)
    for group in groups:
        if group["error"] is None:
            raise AssertionError("the stream ends inside a group")
        group["segments"] = []
        count = 0
        if not group["error"]:
            group["segments"] = decode_group(tables, group["data"], group["acq_first"], group["acq_last"], depth)
            for well, segments in enumerate(group["segments"]):
                for segment in segments:
                    output.append(segment_beat(segment, well, group["tag"]))
                    count += 1
        output.append(end_of_group_beat(count, group["acq_first"], group["acq_last"], group["error"],
                                         group["tag"]))
    return output, groups


# Consumer join

def _overlaps(first, second):
    return first["from"] <= second["to"] and second["from"] <= first["to"]


def join_groups(groups):
    """Keep one of each overlapping pair across the seams of consecutive groups of one acquisition.

    groups is a list, in stream order, of segment lists of one group each, a segment being a dict with
    well, start, width, owned and seam (the fields of a segment beat).  Returns the kept segments with
    'group' and the global frames 'from' and 'to' added, sorted by well and start."""
    marked = []
    for index, segments in enumerate(groups):
        entries = []
        for segment in segments:
            entry = dict(segment)
            entry["group"] = index
            entry["from"] = STRIDE * index + segment["start"]
            entry["to"] = entry["from"] + segment["width"] - 1
            entry["lower"] = segment["seam"] and segment["start"] < OVERLAP
            entry["upper"] = segment["seam"] and segment["start"] + segment["width"] - 1 >= STRIDE
            entry["keep"] = bool(segment["owned"])
            entries.append(entry)
        marked.append(entries)

    # one pair of groups at a time, the lower overlap of n+1 first
    for index in range(len(marked) - 1):
        for well in range(WELLS):
            upper = [entry for entry in marked[index] if entry["well"] == well and entry["upper"]]
            lower = [entry for entry in marked[index + 1] if entry["well"] == well and entry["lower"]]
            for entry in lower:
                entry["keep"] = bool(entry["owned"]) or any(
                    not other["owned"] and _overlaps(entry, other) for other in upper)
            for entry in upper:
                entry["keep"] = bool(entry["owned"]) and not any(
                    other["keep"] and _overlaps(entry, other) for other in lower)

    kept = [entry for entries in marked for entry in entries if entry["keep"]]
    for entry in kept:
        for key in ("lower", "upper", "keep"):
            del entry[key]
    kept.sort(key=lambda entry: (entry["well"], entry["from"]))
    return kept


def out_groups(words):
    """Split an m_axis beat list into groups: [(segment dicts, end-of-group dict)]."""
    result = []
    segments = []
    for word in words:
        beat = unpack_out_beat(word)
        if beat["eog"]:
            result.append((segments, beat))
            segments = []
        else:
            segments.append(beat)
    assert not segments, "segment beats after the last end-of-group beat"
    return result
