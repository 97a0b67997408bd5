"""Self-tests of the reference model: hand-worked values and an independent recurrence."""

import os
import random
import sys
import traceback as stack

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pda_model as model
from pda_model import D, FRAMES, STRIDE


def flat_tables(gapdur=5, width=7, trans_gg=3, trans_pg=2, trans_gp=(4, 4, 4, 4), scale=16):
    means = [(0, 0), (400, 0), (0, 400), (400, 400), (-400, 400)]
    return model.Tables.build(means, [scale] * 5, [gapdur] * 16, [[width] * 16] * 4, trans_gg, trans_pg,
                              list(trans_gp))


def test_depth_from_package():
    assert 10 <= D <= 16
    assert model.window_start() == 17 - D


def test_emission_by_hand():
    tables = model.Tables.build([(40, 10), (-2048, -2048), (0, 0), (0, 0), (0, 0)], [20, 255, 0, 1, 255],
                                [1] * 16, [[1] * 16] * 4, 0, 0, [0] * 4)
    # (100 - 40)^2 + (-50 - 10)^2 = 7200, and 20 x 7200 >> 12 = 35
    # state 3: 100^2 + 50^2 = 12500, and 1 x 12500 >> 12 = 3
    assert model.emission(tables, 100, -50) == [35, 255, 0, 3, 255]
    assert model.emission(tables, 2047, 2047)[1] == 255
    assert model.emission(tables, 40, 10)[0] == 0


def test_table_addresses():
    tables = flat_tables()
    entries = tables.entries
    assert entries[15] == 0
    assert entries[2] == 400 and entries[9] == 400 and entries[8] == (-400) & 0xFFF
    assert tables.mean[4] == (-400, 400)
    entries = list(entries)
    entries[15 + D] = 99
    entries[31 + 16 * 2 + 1] = 77
    entries[98 + 3] = 55
    other = model.Tables(entries)
    assert other.gapdur[D] == 99 and other.width[2][1] == 77 and other.trans_gp[3] == 55


def test_first_frame_by_hand():
    tables = flat_tables()
    decoder = model.WellDecoder(tables)
    decoder.start_chunk()
    # frame 0 at the base 2 mean: e = [255, 255, 0, 255, 255] with scale 16 x 160000 >> 12 = 625
    record = decoder.step(0, 400)
    fields = model.unpack_record(record)
    last = decoder.last
    # G = 0 - 5 - 255 = -260; P2 = 0 - 7 - 0 - 4 = -11; B = -11
    assert last["G"] == -260 and last["P"] == -11 and last["n"] == -11
    # Q = max(-11 - 2, -260 - 3) from the pulse
    assert last["Q"] == -13 and fields["qgap"] == 0 and fields["fpulse"] == 1
    assert last["Gs"] == -249 and last["Qs"] == -2 and last["N"] == (-11) & 0x3FFF
    assert fields["pbase"] == 1 and fields["pwid"] == 0 and fields["gdur"] == 0 and fields["ssum"] == 400


def test_ties():
    # equal bases, equal lanes: base 0 wins and the shorter d wins
    tables = model.Tables.build([(0, 0)] * 5, [0] * 5, [0] * 16, [[0] * 16] * 4, 0, 0, [0] * 4)
    decoder = model.WellDecoder(tables)
    decoder.start_chunk()
    for frame in range(5):
        fields = model.unpack_record(decoder.step(10, -10))
        assert fields["pbase"] == 0 and fields["pwid"] == 0 and fields["gdur"] == 0
        # G = P, so the gap is the final state and Q comes from the gap
        assert fields["fpulse"] == 0 and fields["qgap"] == 1

    # Q tie between P - trans_pg and G - trans_gg goes to the gap
    tables = flat_tables(gapdur=0, width=0, trans_gg=6, trans_pg=1, trans_gp=(5, 5, 5, 5), scale=0)
    decoder = model.WellDecoder(tables)
    decoder.start_chunk()
    fields = model.unpack_record(decoder.step(0, 0))
    assert decoder.last["G"] == 0 and decoder.last["P"] == -5
    assert fields["qgap"] == 1 and fields["fpulse"] == 0


def test_normalizer_limit():
    # all costs 255: a gap segment of d frames ending at t costs 255 (d + 1), plus 255 to follow it.
    # Frame 0 falls 510, frames 1 to D-1 fall 255 through segments from boundary -1, and frame D,
    # which no longer reaches boundary -1, falls the full 765.
    tables = model.Tables.build([(2047, 2047)] * 5, [255] * 5, [255] * 16, [[255] * 16] * 4, 255, 255, [255] * 4)
    decoder = model.WellDecoder(tables)
    decoder.start_chunk()
    steps = []
    for _ in range(3 * D + 1):
        decoder.step(-2048, -2048)
        steps.append(decoder.last["n"])
    assert steps[0] == -510 and set(steps[1:D]) == {-255}
    assert [t for t, step in enumerate(steps) if step == -765] == [D, 2 * D, 3 * D]


def test_lane_masking_and_boundary():
    # the boundary entry is zero at every chunk start, whatever the previous chunk left
    tables = flat_tables()
    tile = model.Tile(tables)
    first = [tile.frame_pair(t == 0, (0, 400, 400, 0))[0][2] for t in range(40)]
    second = [tile.frame_pair(t == 0, (0, 400, 400, 0))[0][2] for t in range(40)]
    assert first == second
    # at frame t only d <= t + 1 is reachable: a pulse-only input never reaches before frame 0
    records = model.decode_chunk(tables, [(0, 400)] * FRAMES)
    for t, record in enumerate(records):
        fields = model.unpack_record(record)
        assert fields["pwid"] <= t and fields["gdur"] <= t


def direct_decode(tables, frames, depth):
    """The recurrence on true scores, without renormalization, registers or saturation."""
    costs = [[0] * 5]
    signals = [0]
    for x0, x1 in frames:
        emitted = model.emission(tables, x0, x1)
        costs.append([costs[-1][k] + emitted[k] for k in range(5)])
        signals.append(signals[-1] + x0 + x1)
    gap = {-1: 0}
    queue = {-1: 0}
    result = []
    for t in range(len(frames)):
        spans = range(1, min(depth, t + 1) + 1)
        best_gap = None
        for d in spans:
            value = queue[t - d] - tables.gapdur[d] - (costs[t + 1][0] - costs[t + 1 - d][0])
            if best_gap is None or value > best_gap[0]:
                best_gap = (value, d)
        best_pulse = None
        for b in range(4):
            for d in spans:
                value = (gap[t - d] - tables.width[b][d] - (costs[t + 1][b + 1] - costs[t + 1 - d][b + 1])
                         - tables.trans_gp[b])
                if best_pulse is None or value > best_pulse[0]:
                    best_pulse = (value, b, d)
        gap[t] = best_gap[0]
        from_gap = best_gap[0] - tables.trans_gg
        from_pulse = best_pulse[0] - tables.trans_pg
        queue[t] = max(from_gap, from_pulse)
        d = best_pulse[2]
        result.append({"ssum": signals[t + 1] - signals[t + 1 - d], "pbase": best_pulse[1], "pwid": d - 1,
                       "gdur": best_gap[1] - 1, "qgap": int(from_gap >= from_pulse),
                       "fpulse": int(best_pulse[0] > best_gap[0])})
    return result


def test_against_direct_recurrence():
    rng = random.Random(11)
    for depth in (10, D, 16):
        for trial in range(6):
            means = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(5)]
            if trial % 2:
                means = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(5)]
            tables = model.Tables.build(means, [rng.randint(0, 255) for _ in range(5)],
                                        [rng.randint(0, 255) for _ in range(16)],
                                        [[rng.randint(0, 255) for _ in range(16)] for _ in range(4)],
                                        rng.randint(0, 255), rng.randint(0, 255),
                                        [rng.randint(0, 255) for _ in range(4)])
            frames = []
            for _ in range(FRAMES):
                k = rng.randrange(5)
                frames.append(tuple(max(-2048, min(2047, means[k][c] + rng.randint(-60, 60))) for c in range(2)))
            records = [model.unpack_record(r) for r in model.decode_chunk(tables, frames, depth)]
            assert records == direct_decode(tables, frames, depth), "depth %d trial %d" % (depth, trial)


def test_traceback_by_hand():
    def record(pbase=0, pwid=0, gdur=0, qgap=1, fpulse=0, ssum=0):
        return model.pack_record(ssum, pbase, pwid, gdur, qgap, fpulse)

    records = [record() for _ in range(FRAMES)]
    # ends in a pulse 125..127, gap 120..124 after a pulse 118..119, then gaps to frame 0
    records[127] = record(pbase=2, pwid=2, fpulse=1, ssum=-5)
    records[124] = record(gdur=4, qgap=1)
    records[119] = record(pbase=1, pwid=1, qgap=0, ssum=77)
    records[117] = record(gdur=D - 1)
    path = model.trace_path(records)
    assert [(kind, start, width) for kind, start, width, _ in path[:4]] == [
        ("pulse", 125, 3), ("gap", 120, 5), ("pulse", 118, 2), ("gap", 118 - D, D)]
    assert path[-1][1] == 0
    segments = model.traceback(records, acq_first=False, acq_last=False)
    last_owned = model.window_start() + 111
    assert segments == [
        {"start": 125, "width": 3, "base": 2, "ssum": -5, "owned": 0, "seam": 1},
        {"start": 118, "width": 2, "base": 1, "ssum": 77, "owned": int(118 <= last_owned), "seam": 1}]
    segments = model.traceback(records, acq_first=False, acq_last=True)
    assert [(s["owned"], s["seam"]) for s in segments] == [(1, 0), (1, 0)]


def test_owned_and_seam_flags():
    w = model.window_start()
    flags = model.segment_flags
    assert flags(w, 1, False, False) == (1, 1)
    assert flags(w - 1, 1, False, False) == (0, 1)
    assert flags(w + 111, D, False, False) == (1, 1)
    assert flags(w + 112, 1, False, False) == (0, 1)
    assert flags(0, 1, True, False) == (1, 0)
    assert flags(127, 1, False, True) == (1, 0)
    assert flags(16, 96, False, False) == (1, 0)
    assert flags(16, 97, False, False) == (1, 1)
    assert flags(15, 1, False, True) == (1, 1)
    assert flags(112 - 3, 3, False, False) == (1, 0)
    assert flags(112 - 2, 3, False, False) == (1, 1)


def beat(well, start, width, owned, seam):
    return {"well": well, "start": start, "width": width, "owned": owned, "seam": seam, "base": 0, "ssum": 0}


def test_join_worked_example():
    # a pulse from W + 112 that group n, cut at frame 127, decodes from W + 111
    w = model.window_start()
    group_n = [beat(3, w + 111, D, 1, 1), beat(3, 40, 2, 1, 0)]
    group_next = [beat(3, w, D, 1, 1)]
    kept = model.join_groups([group_n, group_next])
    assert [(k["group"], k["from"], k["width"]) for k in kept] == [(0, 40, 2), (1, STRIDE + w, D)]

    # an unowned A keeps the B it overlaps; an owned A with no partner stays
    group_n = [beat(0, 120, 8, 0, 1), beat(1, 110, 4, 1, 1)]
    group_next = [beat(0, 4, 9, 0, 1), beat(1, 0, 2, 0, 1)]
    kept = model.join_groups([group_n, group_next])
    assert [(k["well"], k["group"], k["from"]) for k in kept] == [(0, 1, STRIDE + 4), (1, 0, 110)]


def test_framing():
    data = [random.Random(5).getrandbits(128) for _ in range(model.GROUP_BEATS)]
    beats = [(1, 0, 123), (0, model.pack_tuser(0, 1, 1, 9), 5)]
    start = model.pack_tuser(1, 1, 0, 0x21)
    body = model.pack_tuser(0)
    group = [(0, start, data[0])] + [(0, body, value) for value in data[1:-1]] + [(1, body, data[-1])]
    beats += group[:300]
    beats += [(0, model.pack_tuser(1, 0, 1, 0x22), data[0])] + group[1:10] + [(1, body, 0)]
    beats += [(0, body, 1)] * 3
    beats += [(0, model.pack_tuser(1, 0, 0, 0x23), data[0])] + group[1:-1] + [(0, body, data[-1])]
    beats += group
    groups = model.dispatch(beats)
    assert [(g["tag"], g["error"], len(g["data"])) for g in groups] == [
        (0x21, 1, 300), (0x22, 1, 10), (0x23, 1, 1023), (0x21, 0, 1024)]
    assert groups[3]["data"] == data
    assert model.end_of_group_beat(0, 0, 1, 1, 0x22) == 0x0022_0000_0000_0000 | (0xD << 44)
    assert model.end_of_group_beat(513, 1, 0, 0, 0xFFFF) == 0xFFFF_A000_0000_0201


def test_beat_formats():
    segment = {"start": 127, "width": 16, "base": 3, "ssum": -65536, "owned": 1, "seam": 1}
    word = model.segment_beat(segment, 31, 0xBEEF)
    assert word == (0xBEEF << 48) | (1 << 36) | (1 << 35) | (31 << 30) | (127 << 23) | (15 << 19) | (3 << 17) | 0x10000
    assert model.unpack_out_beat(word)["ssum"] == -65536
    # bits 15:12 of a sample are ignored
    tdata = [0] * model.GROUP_BEATS
    tdata[8 * 5 + 3] = (0xA000 | 0x7FF) << (16 * 7) | (0x5000 | 0x800) << (16 * 6)
    samples = model.group_samples(tdata)
    assert samples[4 * 3 + 3][5] == (-2048, 2047)
    assert model.unpack_smp(model.pack_smp(1, (-1, 2047, -2048, 5))) == (1, (-1, 2047, -2048, 5))


def read_hex(case, name):
    with open(os.path.join(model.REPOSITORY, "tests", "cases", case, name)) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_case_files_read_back():
    # the written files, parsed back, give the written expectations
    tables = model.Tables(read_hex("tile_random", "tables.hex"))
    tile = model.Tile(tables)
    records = []
    for word in read_hex("tile_random", "smp.hex"):
        first, samples = model.unpack_smp(word)
        for well, frame, record in tile.frame_pair(first, samples):
            records.append((well << 40) | (frame << 32) | record)
    assert records == read_hex("tile_random", "rec.hex")
    assert read_hex("tile_random", "meta.hex")[:4] == [len(records) // 2, len(records), D, len(records) // 2]

    tables = model.Tables(read_hex("top_framing", "tables.hex"))
    beats = [model.unpack_beat(word) for word in read_hex("top_framing", "beats.hex")]
    out, groups = model.run_top(tables, beats)
    assert out == read_hex("top_framing", "out.hex")
    assert read_hex("top_framing", "meta.hex")[:4] == [len(beats), len(out), D, len(groups)]


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass  " + name)
        except Exception:
            failed += 1
            print("FAIL  " + name)
            stack.print_exc()
    print("%d of %d tests failed" % (failed, len(tests)) if failed else "all %d tests passed" % len(tests))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
