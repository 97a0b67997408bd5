"""Generate the test cases in tests/cases from the reference model (--check compares instead)."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pda_model as model
from pda_model import D, FRAMES, OVERLAP, STRIDE, WELLS

CASES = os.path.join(model.REPOSITORY, "tests", "cases")
W = model.window_start(D)


# Well generator

class Profile:
    """Signal and timing of a population of wells: means and noise per state, and the HSMM laws of
    gap length, pulse width per base and base choice."""

    def __init__(self, gap_mean, base_means, sigma, gap_pmf, width_pmf, base_sigmas=None,
                 base_weights=(1, 1, 1, 1), gain_spread=0.0):
        self.gap_mean = gap_mean
        self.base_means = base_means
        self.sigmas = [sigma] + list(base_sigmas or [sigma] * 4)
        self.gap_pmf = _normalize(gap_pmf)
        if isinstance(width_pmf[0], tuple):
            width_pmf = [width_pmf] * 4
        self.width_pmfs = [_normalize(pmf) for pmf in width_pmf]
        self.base_weights = base_weights
        self.gain_spread = gain_spread

    def draw(self, rng, pmf):
        pick = rng.random()
        for value, probability in pmf:
            pick -= probability
            if pick < 0:
                return value
        return pmf[-1][0]

    def gap_length(self, rng):
        return self.draw(rng, self.gap_pmf)

    def pulse(self, rng):
        base = rng.choices(range(4), weights=self.base_weights)[0]
        return base, self.draw(rng, self.width_pmfs[base])


def _normalize(pmf):
    total = float(sum(probability for _, probability in pmf))
    return [(value, probability / total) for value, probability in pmf]


def geometric(mean, low, high):
    """Geometric law on low..high with the given mean before truncation."""
    stay = 1.0 - 1.0 / (mean - low + 1)
    return [(value, (1 - stay) * stay ** (value - low)) for value in range(low, high + 1)]


def random_segments(rng, profile, first, last, margin=0):
    """Alternating gap and pulse segments that fill global frames first..last, with gaps of at least
    margin frames at both ends."""
    segments = []
    frame = first
    if margin:
        lead = min(margin, last - first + 1)
        segments.append(("gap", frame, lead, None))
        frame += lead
        pulse_next = True
    else:
        pulse_next = rng.random() < 0.5
    while frame <= last:
        if pulse_next:
            base, width = profile.pulse(rng)
            if frame + width - 1 > last - margin:
                segments.append(("gap", frame, last - frame + 1, None))
                break
            segments.append(("pulse", frame, width, base))
        else:
            width = min(profile.gap_length(rng), last - frame + 1)
            segments.append(("gap", frame, width, None))
        frame += width
        pulse_next = not pulse_next
    return segments


def render(rng, profile, segments, frames, gain=1.0):
    """Samples [(x0, x1)] for global frames 0..frames-1, with the noise of each frame's state."""
    states = [0] * frames
    for kind, start, width, base in segments:
        if kind == "pulse":
            states[start:start + width] = [base + 1] * width
    gap = profile.gap_mean
    levels = [gap] + [tuple(gap[c] + gain * (mean[c] - gap[c]) for c in range(2)) for mean in profile.base_means]
    samples = []
    for state in states:
        sigma = profile.sigmas[state]
        samples.append(tuple(_clip(round(levels[state][c] + rng.gauss(0.0, sigma))) for c in range(2)))
    return samples


def _clip(value):
    return max(model.SCORE_MIN, min(model.SCORE_MAX, int(value)))


def truth_pulses(segments):
    return [(start, width, base) for kind, start, width, base in segments if kind == "pulse"]


# Tables

def derived_tables(profile, units=8.0, trans_gg=2, trans_pg=0, depth=D):
    """Tables from a profile, every cost a negative log-probability at the given units per nat.
    Entries for d > D are 0, so that a lane reading one shows up as a mismatch."""
    scales = [max(1, min(255, round(units * 4096 / (2.0 * sigma * sigma)))) for sigma in profile.sigmas]

    gap_mean = sum(value * probability for value, probability in profile.gap_pmf)
    stay = max(1e-3, 1.0 - 1.0 / gap_mean)
    gapdur = [_units(units * d * -math.log(stay)) if d <= depth else 0 for d in range(1, 17)]

    # a pulse frame also pays the log ratio of its noise variance to the gap's
    width = []
    for base, pmf in enumerate(profile.width_pmfs):
        widths = dict(pmf)
        floor = min(widths.values()) / 4
        spread = 2 * math.log(profile.sigmas[base + 1] / profile.sigmas[0])
        width.append([_units(units * (d * spread - math.log(widths.get(d, floor)))) if d <= depth else 0
                      for d in range(1, 17)])

    weights = float(sum(profile.base_weights))
    trans_gp = [_units(units * (-math.log(1 - stay) - math.log(weight / weights)))
                for weight in profile.base_weights]
    means = [profile.gap_mean] + list(profile.base_means)
    return model.Tables.build([tuple(round(v) for v in mean) for mean in means], scales, gapdur, width,
                              trans_gg, trans_pg, trans_gp)


def _units(value):
    return max(0, min(255, int(round(value))))


REALISTIC = Profile(gap_mean=(-6, 4),
                    base_means=[(300, 60), (70, 280), (200, 190), (430, 350)],
                    sigma=40,
                    base_sigmas=[50, 48, 52, 60],
                    gap_pmf=geometric(5.5, 1, 60),
                    width_pmf=[geometric(mean, 1, D - 1) for mean in (2.0, 2.5, 3.0, 3.5)],
                    base_weights=(3, 2, 2, 3),
                    gain_spread=0.1)


# Case containers

def hex_lines(values, digits):
    return ["%0*x" % (digits, value) for value in values]


def meta_lines(inputs, outputs, count):
    return hex_lines([inputs, outputs, D, count, 0, 0, 0, 0], 8)


def table_lines(tables):
    return hex_lines(tables.entries, 3)


class TileCase:
    """Frame pairs for one tile: wells A and B, chunks that each start with the first flag."""

    def __init__(self, name, tables):
        self.name = name
        self.tables = tables
        self.chunks = []

    def add_chunk(self, well_a, well_b):
        assert len(well_a) == len(well_b)
        self.chunks.append((well_a, well_b))

    def build(self):
        tile = model.Tile(self.tables)
        words = []
        records = []
        chunk_records = []
        for well_a, well_b in self.chunks:
            per_well = ([], [])
            for frame, (a, b) in enumerate(zip(well_a, well_b)):
                samples = a + b
                words.append(model.pack_smp(frame == 0, samples))
                for well, local, record in tile.frame_pair(frame == 0, samples):
                    assert local == frame
                    records.append((well << 40) | (local << 32) | record)
                    per_well[well].append(record)
            chunk_records.append(per_well)
        self.stats = [decoder.stats for decoder in tile.wells]
        self.chunk_records = chunk_records
        frames = sum(len(a) for a, _ in self.chunks)
        files = {
            "meta.hex": meta_lines(len(words), len(records), frames),
            "tables.hex": table_lines(self.tables),
            "smp.hex": hex_lines(words, 13),
            "rec.hex": hex_lines(records, 11),
        }
        return files

    def paths(self):
        """Decoded path of every full chunk: [(chunk, well, path)]."""
        result = []
        for index, per_well in enumerate(self.chunk_records):
            for well in range(2):
                if len(per_well[well]) == FRAMES:
                    result.append((index, well, model.trace_path(per_well[well])))
        return result

    def pulses(self):
        return sum(1 for _, _, path in self.paths() for step in path if step[0] == "pulse")

    def summary(self):
        frames = sum(len(a) for a, _ in self.chunks)
        return "wells 2, chunks %d, frames per well %d, records %d, pulses found %d" % (
            len(self.chunks), frames, 2 * frames, self.pulses())


class TopCase:
    """An s_axis beat stream."""

    def __init__(self, name, tables):
        self.name = name
        self.tables = tables
        self.beats = []

    def add_group(self, samples, tag, acq_first=0, acq_last=0, cut=None, tlast_at=None, no_tlast=False,
                  upper=None, rng=None, junk_tuser=False):
        """samples[well][frame] = (x0, x1).  cut ends the group before that beat, tlast_at puts tlast on
        that beat (and stops there), no_tlast clears tlast on beat 1023.  upper, a random generator,
        fills bits 15:12 of every sample with random bits."""
        beats = []
        for index in range(model.GROUP_BEATS):
            frame, row = divmod(index, model.ROWS)
            tdata = 0
            for i in range(8):
                value = samples[4 * row + i // 2][frame][i % 2]
                bits = None if upper is None else upper.getrandbits(4)
                tdata |= model.sample_word(value, bits) << (16 * i)
            if index == 0:
                tuser = model.pack_tuser(1, acq_first, acq_last, tag)
            elif junk_tuser:
                tuser = rng.getrandbits(19) & ~1
            else:
                tuser = model.pack_tuser(0, acq_first, acq_last, tag)
            tlast = int(index == model.GROUP_BEATS - 1 and not no_tlast)
            if tlast_at is not None:
                tlast = int(index == tlast_at)
            beats.append((tlast, tuser, tdata))
            if cut is not None and index + 1 >= cut:
                break
            if tlast_at is not None and index == tlast_at:
                break
        self.beats.extend(beats)

    def add_junk(self, rng, count, tlast_every=0):
        for index in range(count):
            tlast = int(tlast_every and index % tlast_every == tlast_every - 1)
            tuser = rng.getrandbits(19) & ~1
            self.beats.append((tlast, tuser, rng.getrandbits(128)))

    def build(self):
        out, groups = model.run_top(self.tables, self.beats)
        self.out = out
        self.groups = groups
        words = [model.pack_beat(*beat) for beat in self.beats]
        return {
            "meta.hex": meta_lines(len(words), len(out), len(groups)),
            "tables.hex": table_lines(self.tables),
            "beats.hex": hex_lines(words, 38),
            "out.hex": hex_lines(out, 16),
        }

    def segment_count(self):
        return sum(len(segments) for group in self.groups for segments in group["segments"])

    def summary(self):
        errors = sum(group["error"] for group in self.groups)
        counts = [sum(len(s) for s in group["segments"]) for group in self.groups]
        emitted = sum(1 for word in self.out if not (word >> 47) & 1)
        return ("wells 32, beats %d, groups %d (%d in error), pulses found %d, segment beats %d "
                "(at most %d in a group)" % (len(self.beats), len(self.groups), errors, self.segment_count(),
                                             emitted, max(counts)))


def acquisition(rng, profile, groups, wells=WELLS, plan=None):
    """Overlapping chunks of an acquisition: samples[group][well][frame] and the true pulses per well."""
    frames = STRIDE * groups + OVERLAP
    streams = []
    truths = []
    for well in range(wells):
        gain = 1.0 + profile.gain_spread * (2 * rng.random() - 1)
        segments = plan(well) if plan else random_segments(rng, profile, 0, frames - 1)
        streams.append(render(rng, profile, segments, frames, gain))
        truths.append(truth_pulses(segments))
    chunks = [[stream[STRIDE * g:STRIDE * g + FRAMES] for stream in streams] for g in range(groups)]
    return chunks, truths


# Tile cases

def tile_random():
    rng = random.Random(0x7101)
    case = TileCase("tile_random", derived_tables(REALISTIC))
    chunks, truths = acquisition(rng, REALISTIC, 3, wells=2)
    for chunk in chunks:
        case.add_chunk(chunk[0], chunk[1])
    files = case.build()
    expected = sum(1 for g in range(3) for truth in truths for start, width, _ in truth
                   if start <= STRIDE * g + FRAMES - 1 and start + width - 1 >= STRIDE * g)
    case.note = "true pulses in the chunks %d" % expected
    return case, files


def exact_profile():
    return Profile(gap_mean=(0, 0), base_means=[(600, 0), (0, 600), (600, 600), (-600, 600)], sigma=6,
                   gap_pmf=[(1, 1)], width_pmf=[(1, 1)])


def exact_tables():
    gapdur = [6 + d if d <= D else 0 for d in range(1, 17)]
    width = [[10 + (d + b) % 3 if d <= D else 0 for d in range(1, 17)] for b in range(4)]
    profile = exact_profile()
    return model.Tables.build([profile.gap_mean] + profile.base_means, [40] * 5, gapdur, width, 30, 4,
                              [12, 13, 14, 15])


def planned_chunk(plan):
    """Segments for one chunk from a list of (kind, width) with bases cycling; fills to 128 frames."""
    segments = []
    frame = 0
    base = 0
    for kind, width in plan:
        if frame + width > FRAMES:
            break
        if kind == "gap" and segments and segments[-1][0] == "gap":
            _, start, previous, _ = segments.pop()
            segments.append(("gap", start, previous + width, None))
        else:
            segments.append((kind, frame, width, base if kind == "pulse" else None))
        if kind == "pulse":
            base = (base + 1) % 4
        frame += width
    if frame < FRAMES:
        if segments and segments[-1][0] == "gap":
            kind, start, width, _ = segments.pop()
            frame = start
        segments.append(("gap", frame, FRAMES - frame, None))
    return segments


def tile_exact_d():
    rng = random.Random(0x7102)
    profile = exact_profile()
    case = TileCase("tile_exact_d", exact_tables())
    plans = []

    # D and 1 for gap and pulse, each next to the other
    edge = [("pulse", D), ("gap", 1), ("pulse", 1), ("gap", D), ("pulse", D), ("gap", D), ("pulse", 1),
            ("gap", 1), ("pulse", D), ("gap", 1), ("pulse", D), ("gap", D), ("pulse", 1), ("gap", D)]
    plans.append(edge * 4)

    # every width, a gap run of D + 1 - w after each
    sweep = []
    for width in range(1, D + 1):
        sweep += [("gap", D + 1 - width), ("pulse", width)]
    plans.append(sweep * 2)

    # the end of the chunk in a pulse of D, after 1-frame gaps
    tail = [("gap", 1)] + [("pulse", 1), ("gap", 1)] * 8
    filler = FRAMES - D
    middle = sum(width for _, width in tail)
    tail += [("gap", filler - middle)] if filler > middle else []
    tail += [("pulse", D)]
    plans.append(tail)

    # every width again, from D down, a gap run of D + 1 - w before each
    plans.append([step for width in range(D, 0, -1) for step in (("gap", D + 1 - width), ("pulse", width))])

    plans.append([("gap", 1), ("pulse", D), ("gap", D)] * 12)
    plans.append([("pulse", 1), ("gap", D), ("pulse", D), ("gap", 1)] * 12)

    chunks = []
    for index in range(0, len(plans), 2):
        pair = []
        for plan in plans[index:index + 2]:
            segments = planned_chunk(plan)
            pair.append((segments, render(rng, profile, segments, FRAMES)))
        chunks.append(pair)
        case.add_chunk(pair[0][1], pair[1][1])
    files = case.build()

    # the decode reproduces every planted segment that fits one segment
    found = {("pulse", 1): 0, ("pulse", D): 0, ("gap", 1): 0, ("gap", D): 0}
    for chunk_index, per_well in enumerate(case.chunk_records):
        for well in range(2):
            segments = chunks[chunk_index][well][0]
            path = model.trace_path(per_well[well])
            decoded = {(kind, start, width): fields for kind, start, width, fields in path}
            for kind, start, width, base in segments:
                if width > D:
                    continue
                key = (kind, start, width)
                assert key in decoded, "%s chunk %d well %d: %s not decoded" % (case.name, chunk_index, well, key)
                if kind == "pulse":
                    assert decoded[key]["pbase"] == base
            for kind, start, width in decoded:
                if (kind, width) in found:
                    found[(kind, width)] += 1
            pulses = [key for key in decoded if key[0] == "pulse"]
            assert len(pulses) == sum(1 for s in segments if s[0] == "pulse")
    assert all(found.values()), found
    case.note = "decoded gap D %d, gap 1 %d, pulse D %d, pulse 1 %d" % (
        found[("gap", D)], found[("gap", 1)], found[("pulse", D)], found[("pulse", 1)])
    return case, files


# Baseline of the realistic wells with a quieter gap, so that no noise outlier decodes as a pulse
QUIET = Profile(gap_mean=REALISTIC.gap_mean, base_means=REALISTIC.base_means, sigma=30,
                gap_pmf=REALISTIC.gap_pmf, width_pmf=REALISTIC.width_pmfs)


def tile_empty():
    rng = random.Random(0x7103)
    profile = QUIET
    case = TileCase("tile_empty", derived_tables(REALISTIC))
    for chunk in range(3):
        wells = []
        for well in range(2):
            segments = [("gap", 0, FRAMES, None)]
            wells.append(render(rng, profile, segments, FRAMES, 1.0))
        case.add_chunk(*wells)
    files = case.build()
    assert case.pulses() == 0, "baseline decoded with a pulse"
    longest = max(width for _, _, path in case.paths() for kind, _, width, _ in path)
    steps = sum(len(path) for _, _, path in case.paths())
    case.note = "gap segments %d, longest %d" % (steps, longest)
    return case, files


def tile_saturate():
    rng = random.Random(0x7104)
    low, high = model.SCORE_MIN, model.SCORE_MAX
    means = [(low, low), (high, high), (high, low), (low, high), (0, 0)]
    tables = model.Tables.build(means, [255] * 5, [255] * 16, [[255] * 16] * 4, 255, 255, [255] * 4)
    case = TileCase("tile_saturate", tables)
    corners = [(a, b) for a in (low, 0, high) for b in (low, 0, high)]
    apart = [(low, 0), (0, low), (high, 0), (0, high), (low // 2, high), (high, low // 2)]

    # mixed corners, then points far from every mean, then a constant extreme
    case.add_chunk([rng.choice(corners) for _ in range(FRAMES)], [rng.choice(corners) for _ in range(FRAMES)])
    case.add_chunk([rng.choice(apart) for _ in range(FRAMES)], [rng.choice(apart) for _ in range(FRAMES)])
    case.add_chunk([(low, low)] * FRAMES, [(high, high)] * FRAMES)
    runs = []
    while len(runs) < FRAMES:
        runs += [rng.choice(corners + apart)] * rng.randint(1, 2 * D)
    case.add_chunk(runs[:FRAMES], [(high, high) if (t // D) % 2 else (low, low) for t in range(FRAMES)])
    files = case.build()
    at_limit = sum(stats["norm_at_limit"] for stats in case.stats)
    saturated = sum(stats["pulse_saturated"] for stats in case.stats)
    clipped = sum(stats["norm_clipped"] for stats in case.stats)
    assert at_limit > 0
    case.note = "n = -765 on %d well-frames, B below -765 on %d, Pbr saturated on %d" % (
        at_limit, clipped, saturated)
    return case, files


NEGATIVE = Profile(gap_mean=(-700, -1100),
                   base_means=[(-300, -1100), (-700, -500), (-280, -480), (-1900, -2000)],
                   sigma=40,
                   base_sigmas=[44, 46, 45, 56],
                   gap_pmf=geometric(6, 1, 60),
                   width_pmf=[geometric(mean, 1, D - 1) for mean in (3.0, 2.0, 4.0, 2.5)],
                   base_weights=(2, 3, 3, 2))


def tile_negative():
    rng = random.Random(0x7105)
    case = TileCase("tile_negative", derived_tables(NEGATIVE))
    chunks, _ = acquisition(rng, NEGATIVE, 2, wells=2)
    for chunk in chunks:
        case.add_chunk(chunk[0], chunk[1])
    files = case.build()
    ssums = [fields["ssum"] for _, _, path in case.paths() for kind, _, _, fields in path if kind == "pulse"]
    assert ssums and max(ssums) < 0
    clipped = sum(1 for a, b in case.chunks for pair in a + b for x in pair if x == model.SCORE_MIN)
    case.note = "signal sums %d to %d, samples at -2048: %d" % (min(ssums), max(ssums), clipped)
    return case, files


# Top cases

def top_workload():
    rng = random.Random(0x7201)
    case = TopCase("top_workload", derived_tables(REALISTIC))
    groups = 8
    chunks, truths = acquisition(rng, REALISTIC, groups)
    for index, chunk in enumerate(chunks):
        case.add_group(chunk, 0x0100 + index, acq_first=int(index == 0), acq_last=int(index == groups - 1))
    files = case.build()
    kept = model.join_groups([[s for s in segments] for segments, _ in model.out_groups(case.out)])
    true = sum(len(truth) for truth in truths)
    case.note = "true pulses %d, kept after the join %d" % (true, len(kept))
    return case, files


SEAM = Profile(gap_mean=(-6, 4),
               base_means=[(500, 80), (80, 500), (360, 360), (700, 560)],
               sigma=30,
               base_sigmas=[40, 40, 42, 48],
               gap_pmf=geometric(6, 1, 60),
               width_pmf=[geometric(mean, 1, D - 1) for mean in (2.5, 2.0, 3.0, 2.5)])


def seam_positions(width):
    """Starts relative to group n's frame 0 of a pulse placed across the seam with group n+1."""
    last_owned = W + STRIDE - 1
    return [last_owned, last_owned + 1, STRIDE - width, STRIDE + 1 - width, STRIDE, FRAMES - 1,
            FRAMES - width, FRAMES + 1 - width]


def seam_decodes(tables, stream, seam, groups):
    """Pulse segments of one well in the two chunks that meet at a seam, in global frames."""
    result = []
    for group in (seam, seam + 1):
        records = model.decode_chunk(tables, stream[STRIDE * group:STRIDE * group + FRAMES])
        segments = model.traceback(records, group == 0, group == groups - 1)
        result.append([(STRIDE * group + s["start"], s["width"]) for s in segments if s["seam"]])
    return result


def disagree(upper, lower, seam):
    """Overlapping seam pulses that differ although neither chunk cuts them."""
    end = STRIDE * seam + FRAMES - 1
    begin = STRIDE * (seam + 1)
    upper = [a for a in upper if a[0] + a[1] - 1 < end and a[0] + a[1] > begin]
    lower = [b for b in lower if b[0] > begin and b[0] <= end]
    return any(a != b and a[0] <= b[0] + b[1] - 1 and b[0] <= a[0] + a[1] - 1 for a in upper for b in lower)


def top_seam():
    rng = random.Random(0x7202)
    profile = SEAM
    tables = derived_tables(profile, trans_gg=12)
    case = TopCase("top_seam", tables)

    # one planted pulse per well and seam: every width at each position, then pulses longer than D,
    # then pulses with a shoulder frame that the two chunks may decode differently
    planted = [(width, offset, "check") for width in range(1, D + 1) for offset in seam_positions(width)]
    planted += [(D + 1, W + STRIDE - 1, "long"), (D + 1, STRIDE + 1, "long"), (D + 2, FRAMES - D - 1, "long")]
    planted += [(D, W + STRIDE, "early"), (D - 1, W + STRIDE, "early"), (D, W + STRIDE, "early")]
    inside = [max(STRIDE + 1, W + STRIDE - 2), STRIDE + 6]
    planted += [(width, inside[index % 2], "inside") for index, width in enumerate((1, 2, 3, 4, 5, 6, 1, 3))]
    seams = -(-len(planted) // WELLS)
    groups = seams + 1
    rng.shuffle(planted)
    frames = STRIDE * groups + OVERLAP

    per_well = [[] for _ in range(WELLS)]
    for index, (width, offset, mode) in enumerate(planted):
        well = index % WELLS
        seam = index // WELLS
        per_well[well].append((STRIDE * seam + offset, width, rng.randrange(4), mode, seam))
        if mode == "inside":
            # a gap run of D + 1 frames before it, shoulder included
            per_well[well].append((STRIDE * seam + offset - D - 3, 2, rng.randrange(4), "plain", seam))

    # pulses at the acquisition's outer edges
    for well in range(WELLS):
        width = 1 + well % D
        start = 0 if well % 2 else frames - width
        per_well[well].append((start, width, well % 4, "check", None))

    streams = []
    checks = []
    shoulders = []
    margin = 5
    for well in range(WELLS):
        pulses = sorted(per_well[well])
        segments = []
        frame = 0
        for start, width, base, mode, seam in pulses:
            if start - frame > 2 * margin + 2 and mode != "inside":
                segments += random_segments(rng, profile, frame, start - 1, margin)
            elif start > frame:
                segments.append(("gap", frame, start - frame, None))
            segments.append(("pulse", start, width, base))
            if mode == "check":
                checks.append((well, start, width, base))
            elif mode in ("early", "inside"):
                shoulders.append((well, start, base, mode, seam))
            frame = start + width
        if frame < frames:
            segments += random_segments(rng, profile, frame, frames - 1, margin)
        streams.append(render(rng, profile, segments, frames))

    # shoulder level: a coarse scan, then a fine one where either decode changes
    found = {"early": 0, "inside": 0}
    for well, start, base, mode, seam in shoulders:
        stream = streams[well]
        gap = profile.gap_mean
        pulse = profile.base_means[base]

        def trial(level):
            stream[start - 1] = tuple(_clip(round(gap[c] + level * (pulse[c] - gap[c]))) for c in range(2))
            upper, lower = seam_decodes(tables, stream, seam, groups)
            if mode == "early":
                hit = any(a[0] == start - 1 for a in upper) and any(b[0] == start for b in lower)
            else:
                hit = disagree(upper, lower, seam)
            shape = (tuple(a for a in upper if a[0] >= start - 1), tuple(b for b in lower if b[0] >= start - 1))
            return hit, shape

        coarse = [step / 50.0 for step in range(10, 46)]
        level = None
        previous = None
        for value in coarse:
            hit, shape = trial(value)
            if hit:
                level = value
                break
            if previous is not None and shape != previous[1]:
                for fine in range(1, 20):
                    candidate = previous[0] + fine * (value - previous[0]) / 20
                    if trial(candidate)[0]:
                        level = candidate
                        break
            if level is not None:
                break
            previous = (value, shape)
        if level is None:
            stream[start - 1] = gap
        else:
            trial(level)
            found[mode] += 1
    assert found["early"] and found["inside"], found

    for index in range(groups):
        chunk = [stream[STRIDE * index:STRIDE * index + FRAMES] for stream in streams]
        case.add_group(chunk, 0x0200 + index, acq_first=int(index == 0), acq_last=int(index == groups - 1))
    files = case.build()

    # each planted pulse survives the join exactly once
    decoded = [segments for segments, _ in model.out_groups(case.out)]
    kept = model.join_groups(decoded)
    index = {}
    for entry in kept:
        index.setdefault((entry["well"], entry["from"], entry["width"], entry["base"]), []).append(entry)
    missing = [check for check in checks if len(index.get(check, [])) != 1]
    assert not missing, "planted pulses lost or doubled by the join: %s" % missing[:5]
    for well in range(WELLS):
        spans = [(entry["from"], entry["to"]) for entry in kept if entry["well"] == well]
        for first, second in zip(spans, spans[1:]):
            assert first[1] < second[0], "kept segments overlap in well %d" % well

    differ = 0
    whole = 0
    for seam in range(groups - 1):
        for well in range(WELLS):
            upper = [(STRIDE * seam + s["start"], s["width"]) for s in decoded[seam]
                     if s["well"] == well and s["seam"] and s["start"] + s["width"] > STRIDE]
            lower = [(STRIDE * (seam + 1) + s["start"], s["width"]) for s in decoded[seam + 1]
                     if s["well"] == well and s["seam"] and s["start"] < OVERLAP]
            if set(upper) != set(lower):
                differ += 1
            if disagree(upper, lower, seam):
                whole += 1
    case.note = ("planted %d, recovered by the join %d, seams where the decodes differ %d "
                 "(%d with neither chunk cutting the pulse), shoulder constructs %d early-start and %d inside" % (
                     len(checks), len(checks) - len(missing), differ, whole, found["early"], found["inside"]))
    return case, files


def top_framing():
    rng = random.Random(0x7203)
    case = TopCase("top_framing", derived_tables(REALISTIC))
    chunks, _ = acquisition(rng, REALISTIC, 7)

    case.add_junk(rng, 5, tlast_every=3)
    case.add_group(chunks[0], 0x0300, acq_first=1)
    case.add_group(chunks[1], 0x0301, cut=500)
    case.add_group(chunks[2], 0x0302)
    case.add_group(chunks[3], 0x0303, tlast_at=700)
    case.add_junk(rng, 37, tlast_every=10)
    case.add_group(chunks[4], 0x0304, no_tlast=True)
    case.add_junk(rng, 12)
    case.add_group(chunks[5], 0x0305, upper=random.Random(0x7213), rng=rng, junk_tuser=True)
    case.add_group(chunks[6], 0xFFFF, acq_last=1)
    files = case.build()
    errors = [group["error"] for group in case.groups]
    assert errors == [0, 1, 0, 1, 1, 0, 0], errors
    case.note = "group outcomes %s" % "".join("E" if error else "." for error in errors)
    return case, files


DENSE = Profile(gap_mean=(-6, 4),
                base_means=[(500, 80), (80, 500), (360, 360), (700, 560)],
                sigma=25,
                base_sigmas=[32, 32, 34, 38],
                gap_pmf=[(1, 0.8), (2, 0.2)],
                width_pmf=[[(1, 0.75), (2, 0.25)], [(1, 0.8), (2, 0.2)], [(1, 0.7), (2, 0.3)],
                           [(1, 0.75), (2, 0.2), (3, 0.05)]],
                base_weights=(1, 1, 1, 1))


def top_dense():
    rng = random.Random(0x7204)
    case = TopCase("top_dense", derived_tables(DENSE))
    groups = 3
    chunks, _ = acquisition(rng, DENSE, groups)
    for index, chunk in enumerate(chunks):
        case.add_group(chunk, 0x0400 + index, acq_first=int(index == 0), acq_last=int(index == groups - 1))
    files = case.build()
    counts = [sum(len(s) for s in group["segments"]) for group in case.groups]
    assert min(counts) > 1280, counts
    case.note = "segments per group %s" % counts
    return case, files


def top_empty():
    rng = random.Random(0x7205)
    case = TopCase("top_empty", derived_tables(REALISTIC))
    groups = 3
    plan = lambda well: [("gap", 0, STRIDE * groups + OVERLAP, None)]
    chunks, _ = acquisition(rng, QUIET, groups, plan=plan)
    for index, chunk in enumerate(chunks):
        case.add_group(chunk, 0x0500 + index, acq_first=int(index == 0), acq_last=int(index == groups - 1))
    files = case.build()
    assert case.segment_count() == 0
    assert len(case.out) == groups
    case.note = "end-of-group beats only"
    return case, files



def top_table_reset():
    """Group 0 of top_workload decoded with the gap's channel 0 mean moved from its derived value. A table
    write of that entry cut by a core reset leaves either value, and the bench needs both outputs."""
    rng = random.Random(0x7201)
    tables = derived_tables(REALISTIC)
    entries = list(tables.entries)
    entries[0] = 150 & 0xFFF
    case = TopCase("top_table_reset", model.Tables(entries))
    chunks, _ = acquisition(rng, REALISTIC, 8)
    case.add_group(chunks[0], 0x0100, acq_first=1)
    files = case.build()

    usual = TopCase("top_workload", tables)
    usual.add_group(chunks[0], 0x0100, acq_first=1)
    usual.build()
    moved = set(word for word in case.out if not (word >> 47) & 1)
    kept = set(word for word in usual.out if not (word >> 47) & 1)
    assert case.out != usual.out and moved != kept
    case.note = "entry 0 from %d to %d; segment beats %d, %d with the derived tables, %d in both" % (
        model.signed(tables.entries[0], 12), model.signed(entries[0], 12), len(moved), len(kept),
        len(moved & kept))
    return case, files

SPARSE = Profile(gap_mean=REALISTIC.gap_mean, base_means=REALISTIC.base_means, sigma=40,
                 base_sigmas=[50, 48, 52, 60], gap_pmf=geometric(24, 1, 100), width_pmf=REALISTIC.width_pmfs,
                 base_weights=(3, 2, 2, 3))


def top_cut():
    rng = random.Random(0x7206)
    case = TopCase("top_cut", derived_tables(SPARSE))
    runs = 8
    complete = runs - 1
    chunks, _ = acquisition(rng, SPARSE, complete)
    spare, _ = acquisition(rng, SPARSE, 4)

    # Beats each group sends: None for a complete group, 0 for a start beat with tlast, k for beats 0 to
    # k - 1 followed at once by the next start beat, so that rows k to 7 get no frame.
    # Group n takes the descriptor slot of group n - 4. Runs of cut groups keep every slot busy while the
    # output is held, and each run ends with a group that reaches the rows that the group four earlier,
    # its opener, left without frames.
    short = [0, 1, 1, 2, 3, 4, 5, 6, 7]
    openers = list(range(8))
    rng.shuffle(openers)
    closers = [None] * (runs - 3) + [rng.randint(9, 40), 1023]
    rng.shuffle(closers)
    closers.append(None)
    lengths = [None]
    for opener, closer in zip(openers, closers):
        cuts = [rng.choice(short) if rng.random() < 0.85 else rng.randint(8, 600) for _ in range(6)]
        cuts[2] = opener
        lengths += cuts + [closer]

    full = 0
    for index, length in enumerate(lengths):
        tag = 0x0600 + index
        if length is None:
            case.add_group(chunks[full], tag, acq_first=int(full == 0), acq_last=int(full == complete - 1))
            full += 1
        else:
            chunk = spare[index % len(spare)]
            flags = rng.getrandbits(2)
            if length == 0:
                case.add_group(chunk, tag, acq_first=flags & 1, acq_last=flags >> 1, tlast_at=0)
            else:
                case.add_group(chunk, tag, acq_first=flags & 1, acq_last=flags >> 1, cut=length)
    assert full == complete
    files = case.build()

    # slot pairs where group n reaches a row that group n - 4 left without frames
    sent = [len(group["data"]) for group in case.groups]
    assert sent == [model.GROUP_BEATS if length is None else length for length in lengths], sent
    pairs = [(n, [row for row in range(model.ROWS) if sent[n - 4] <= row < sent[n]])
             for n in range(4, len(sent))]
    pairs = [(n, rows) for n, rows in pairs if rows]
    assert sorted(set(sent[n - 4] for n, _ in pairs)) == list(range(8)), pairs
    case.note = ("beats sent %s; %d groups reach a row that the group four earlier left empty, "
                 "%d of them complete, %d rows in all" % (
                     ",".join("F" if value == model.GROUP_BEATS else str(value) for value in sent), len(pairs),
                     sum(1 for n, _ in pairs if sent[n] == model.GROUP_BEATS), sum(len(r) for _, r in pairs)))
    return case, files


def tie_tables(rng):
    """Means far apart, so that a frame at a mean belongs plainly to its state, and distinct random costs
    and scales from 64 to 191, so that one frame between two means can tip the choice of a width, no entry
    holds the value of another, and the inverted tables stay in the same range."""
    means = [(rng.randint(-100, 100), rng.randint(-100, 100)), (700, -500), (-500, 700), (700, 700), (-700, -700)]
    costs = rng.sample(range(64, 192), 5 * D + 6)
    scales = [rng.randint(64, 191) for _ in range(5)]
    gapdur = [costs.pop() if d <= D else 0 for d in range(1, 17)]
    width = [[costs.pop() if d <= D else 0 for d in range(1, 17)] for _ in range(4)]
    return model.Tables.build(means, scales, gapdur, width, costs.pop(), costs.pop(),
                              [costs.pop() for _ in range(4)])


def inverted_tables(tables):
    """Every bit of every entry inverted: means mirrored, and scales and costs counted down from 255."""
    entries = [(~value) & (0xFFF if address < 10 else 0xFF) for address, value in enumerate(tables.entries)]
    entries[15] = 0
    for address in range(16 + D, 32):
        entries[address] = 0
    for address in range(32, 96):
        if (address - 32) % 16 >= D:
            entries[address] = 0
    return model.Tables(entries)


TIE_LEAD = 3
TIE_SEAL = 3


def tie_frames(tables, base, width, gap, closer, level):
    """A gap, a pulse of width - 1 frames at the base's mean and one shoulder frame at the given level
    between the gap and base means, a gap, and a closing pulse of TIE_SEAL frames at another mean."""
    empty = tables.mean[0]
    mean = tables.mean[base + 1]
    shoulder = tuple(int(round(empty[c] + level * (mean[c] - empty[c]))) for c in range(2))
    return ([empty] * TIE_LEAD + [mean] * (width - 1) + [shoulder] + [empty] * gap
            + [tables.mean[closer + 1]] * TIE_SEAL)


def tie_decision(tables, frames):
    """Pulses decoded in frames, placed between two closing pulses as in the case."""
    seal = [tables.mean[1]] * TIE_SEAL
    chunk = seal + frames + [tables.mean[0]] * TIE_LEAD + [tables.mean[3]] * TIE_SEAL
    chunk += [tables.mean[0]] * (FRAMES - len(chunk))
    segments = model.traceback(model.decode_chunk(tables, chunk), True, True)
    return tuple(sorted((s["start"] - TIE_SEAL, s["width"], s["base"]) for s in segments
                        if TIE_SEAL <= s["start"] < TIE_SEAL + len(frames)))


def tie_edges(tables):
    """For each base and width, the two shoulder levels, 1/65536 apart, between which the decode turns
    from one width to the other: {(base, width): (gap, closer, [(level, decision)] * 2)}."""
    edges = {}
    for base in range(4):
        for width in range(1, D + 1):
            gap = 1 + (base * D + width) % (D - 1)
            closer = (base + 1) % 4
            low, high = 0.0, 1.0
            below = tie_decision(tables, tie_frames(tables, base, width, gap, closer, low))
            above = tie_decision(tables, tie_frames(tables, base, width, gap, closer, high))
            if below == above:
                continue
            for _ in range(16):
                middle = (low + high) / 2
                if tie_decision(tables, tie_frames(tables, base, width, gap, closer, middle)) == below:
                    low = middle
                else:
                    high = middle
            edges[(base, width)] = (gap, closer, [(low, below), (high, above)])
    return edges


def tie_case(name, tables, rng, tag):
    case = TopCase(name, tables)
    edges = tie_edges(tables)

    # Both sides of every edge in each tile, shared by its two wells. Every chunk opens with a closing pulse,
    # so that each tie sits between two of them as when its edge was found.
    streams = []
    planted = []
    for tile in range(16):
        items = [(key, side) for key in sorted(edges) for side in range(2)]
        rng.shuffle(items)
        for half in range(2):
            stream = []
            expected = []
            for key, side in items[half::2]:
                gap, closer, sides = edges[key]
                level, decision = sides[side]
                frames = tie_frames(tables, key[0], key[1], gap, closer, level)
                used = len(stream) % FRAMES
                if used + len(frames) + TIE_LEAD + TIE_SEAL > FRAMES:
                    stream += [tables.mean[0]] * (FRAMES - used)
                    used = 0
                if used == 0:
                    stream += [tables.mean[1 + (len(stream) // FRAMES + tile) % 4]] * TIE_SEAL
                expected.append((len(stream), len(frames), decision))
                stream += frames
            streams.append(stream)
            planted.append(expected)
    groups = -(-max(len(stream) for stream in streams) // FRAMES)
    for stream in streams:
        stream += [tables.mean[0]] * (FRAMES * groups - len(stream))

    # wells 4r + 2c and 4r + 2c + 1 belong to tile 2r + c
    for index in range(groups):
        chunk = [streams[well][FRAMES * index:FRAMES * (index + 1)] for well in range(WELLS)]
        case.add_group(chunk, tag + index, acq_first=index % 2, acq_last=index // 2 % 2)
    files = case.build()

    # each tie decodes in the case as it did alone
    held = 0
    for well, expected in enumerate(planted):
        found = [(FRAMES * index + s["start"], s["width"], s["base"]) for index, group in enumerate(case.groups)
                 for s in group["segments"][well]]
        for start, length, decision in expected:
            inside = tuple(sorted((first - start, width, base) for first, width, base in found
                                  if start <= first < start + length))
            held += inside == decision
    total = sum(len(expected) for expected in planted)
    assert held >= 0.9 * total, (held, total)
    case.note = "edges found for %d of %d pairs of base and width, %d of %d ties decode as placed" % (
        len(edges), 4 * D, held, total)
    return case, files


def top_ties():
    rng = random.Random(0x7207)
    return tie_case("top_ties", tie_tables(rng), rng, 0x0700)


def top_ties_inv():
    rng = random.Random(0x7208)
    return tie_case("top_ties_inv", inverted_tables(tie_tables(random.Random(0x7207))), rng, 0x0780)


BUILDERS = [tile_random, tile_exact_d, tile_empty, tile_saturate, tile_negative,
            top_workload, top_seam, top_framing, top_dense, top_empty, top_table_reset, top_cut, top_ties,
            top_ties_inv]


# Write or check

def render_file(lines):
    return "".join(line + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with tests/cases instead of writing")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()

    differences = []
    names = []
    for builder in BUILDERS:
        if arguments.only and builder.__name__ not in arguments.only:
            continue
        case, files = builder()
        names.append(case.name)
        folder = os.path.join(CASES, case.name)
        if arguments.check:
            for name, lines in sorted(files.items()):
                path = os.path.join(folder, name)
                try:
                    with open(path) as handle:
                        current = handle.read()
                except OSError:
                    differences.append(path + ": missing")
                    continue
                if current != render_file(lines):
                    differences.append(path + ": differs")
            if os.path.isdir(folder):
                for name in sorted(os.listdir(folder)):
                    if name not in files:
                        differences.append(os.path.join(folder, name) + ": not generated")
        else:
            os.makedirs(folder, exist_ok=True)
            for name, lines in sorted(files.items()):
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(render_file(lines))
        print("%-14s %s; %s" % (case.name, case.summary(), case.note))

    if arguments.check and not arguments.only:
        for name in sorted(os.listdir(CASES)):
            # flow_* folders hold hand-written bad inputs of the flow's own checks.
            if os.path.isdir(os.path.join(CASES, name)) and name not in names and not name.startswith("flow_"):
                differences.append(os.path.join(CASES, name) + ": not generated")
    if differences:
        for line in differences:
            print("DIFF " + line)
        print("%d difference(s); run python3 model/gen_cases.py" % len(differences))
        return 1
    print("D = %d, %d case(s) %s" % (D, len(names), "current" if arguments.check else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
