import random
import sys
import traceback

import pdu_model as pdu


def frames_from_events(events_per_round, reference=0):
    frames = [reference]
    syndrome = reference
    for events in events_per_round:
        syndrome ^= pdu.frame_from_sites(events)
        frames.append(syndrome)
    return frames


def residual_sites(quad_round):
    return [(f["x"], f["y"]) for f in map(pdu.decode_event_record, quad_round.events)]


def all_residual(width, events_per_round, rule_enable=3, reference=0):
    frames = frames_from_events(events_per_round, reference)
    per_round = {}
    corrections = {}
    for q in range(4):
        for n, result in enumerate(pdu.run_quad(q, width, frames, rule_enables=[rule_enable] * len(events_per_round))):
            per_round.setdefault(n, []).extend(residual_sites(result))
            corrections.setdefault(n, []).extend(result.corrections)
    return per_round, corrections


def system(width, events_per_round, reference=0, generation=3, control=pdu.CONTROL_DEFAULT):
    model = pdu.PduModel(width, generation=generation, control=control)
    model.north_frame(0)
    for frame in frames_from_events(events_per_round, reference):
        model.north_frame(frame)
        model.answer_jobs()
    return model


def test_r1_directed():
    a, b = (3, 5), (4, 6)
    events = [set() for _ in range(16)]
    events[9].add(a)
    events[10].update((a, b))
    for width in (2, 3, 4, 5):
        residual, corrections = all_residual(width, events)
        assert residual[9] == [a], (width, residual[9])
        assert residual[10] == [a, b], (width, residual[10])
        assert not any(corrections.values()), width
    model = system(4, events)
    assert [m.crossing[0] for m in model.merged[9:11]] == [False, True]
    assert [j.escalated for j in model.jobs if j.tag == 9] == [False, True]
    assert [j.sites() for j in model.jobs if j.tag == 10] == [[a, b]]


def test_space_pair():
    for width in (2, 4, 5):
        events = [set() for _ in range(12)]
        events[2].update(((3, 3), (4, 4)))
        events[4].update(((16, 4), (15, 3)))
        residual, corrections = all_residual(width, events)
        assert not any(residual.values()), (width, residual)
        assert corrections[2] == [pdu.correction_record(2, 1, 0, 3, 0, 1 << 3)]
        assert corrections[4] == [pdu.correction_record(4, 1, 0, 3, 1, 1 << 3)]

        residual, corrections = all_residual(width, events, rule_enable=2)
        assert residual[2] == [(3, 3), (4, 4)] and residual[4] == [(15, 3), (16, 4)]
        assert not any(corrections.values())

        model = system(width, events)
        assert pdu.correction_record(2, 1, 0, 3, 0, 1 << 3) in model.south
        assert model.south.count(pdu.round_end_record(2)) == 1


def test_space_pair_time_guard():
    for width in (2, 3, 4, 5):
        for gap in range(1, 8):
            events = [set() for _ in range(16)]
            events[3].update(((8, 8), (9, 9)))
            events[3 + gap].add((10, 8))
            residual, corrections = all_residual(width, events)
            cancelled = not residual.get(3)
            assert cancelled == (gap > width), (width, gap, residual.get(3))
            assert bool(corrections.get(3)) == cancelled

            events = [set() for _ in range(16)]
            events[4].update(((8, 8), (9, 9)))
            events[3].add((9, 9))
            residual, _ = all_residual(width, events)
            assert residual[3] == [(9, 9)] and residual[4] == [(8, 8), (9, 9)]


def test_time_pair():
    for width in (2, 4, 5):
        events = [set() for _ in range(12)]
        events[3].add((7, 3))
        events[4].add((7, 3))
        residual, corrections = all_residual(width, events)
        assert not any(residual.values()) and not any(corrections.values()), (width, residual)

        residual, _ = all_residual(width, events, rule_enable=1)
        assert residual[3] == [(7, 3)] and residual[4] == [(7, 3)]

        events[5].add((8, 4))
        residual, _ = all_residual(width, events)
        assert residual[3] == [(7, 3)] and residual[4] == [(7, 3)] and residual[5] == [(8, 4)]

        events = [set() for _ in range(12)]
        for n in (3, 4, 5):
            events[n].add((7, 3))
        residual, _ = all_residual(width, events)
        assert residual[3] == [(7, 3)] and residual[4] == [(7, 3)] and residual[5] == [(7, 3)]


def test_halo_pairs():
    pairs = [((11, 4), (12, 5)), ((3, 11), (4, 12)), ((11, 11), (12, 12)), ((12, 11), (11, 12))]
    for width in (2, 4, 5):
        for a, b in pairs:
            events = [set() for _ in range(10)]
            events[2].update((a, b))
            residual, corrections = all_residual(width, events)
            assert sorted(residual[2], key=pdu.raster_key) == sorted([a, b], key=pdu.raster_key), (a, b, residual[2])
            assert not any(corrections.values())

        events = [set() for _ in range(10)]
        events[2].update(((11, 3), (10, 4)))
        events[3].add((12, 4))
        residual, _ = all_residual(width, events)
        assert residual[2] == [(11, 3), (10, 4)] and residual[3] == [(12, 4)]


def test_quadrant_streams():
    events = [set() for _ in range(8)]
    events[1].update(((11, 4), (12, 5), (20, 20), (2, 13)))
    frames = frames_from_events(events)
    owners = {}
    for q in range(4):
        result = pdu.run_quad(q, 2, frames)[1]
        owners[q] = residual_sites(result)
        assert not result.corrections
    assert owners == {0: [(11, 4)], 1: [(12, 5)], 2: [(2, 13)], 3: [(20, 20)]}
    assert pdu.quad_rows(frames[2], 1)[5] == 1 << 1
    assert pdu.quad_rows(frames[2], 0)[4] == 1 << 11


def test_seam_cluster():
    for a, b, bins in (((11, 4), (12, 5), (1, 2)), ((3, 11), (4, 12), (0, 4))):
        events = [set() for _ in range(10)]
        events[3].update((a, b))
        model = system(4, events, generation=6)
        jobs = [j for j in model.jobs if j.tag == 3]
        assert len(jobs) == 1 and jobs[0].escalated
        assert jobs[0].sites() == [a, b]
        beats = [pdu.decode_job_beat(beat) for beat in jobs[0].beats]
        assert [(f["bin"], f["count"], f["last"], f["escalated"], f["generation"]) for f in beats] == \
            [(bins[0], 1, 0, 1, 6), (bins[1], 1, 1, 1, 6)]
        assert [f["bytes"] for f in beats] == [[pdu.bin_byte(*a)], [pdu.bin_byte(*b)]]


def test_tag_wrap():
    events = [set() for _ in range(40)]
    for n in range(40):
        events[n].update(((1 + n % 20, 21), (15, 2 + n % 3 * 7)))
    for width in (2, 5):
        model = system(width, events)
        tags = [m.tag for m in model.merged]
        assert tags == [n & 15 for n in range(40 - width)], tags
        for n, merged in enumerate(model.merged):
            keys = [((r >> 20) & 31, (r >> 15) & 31) for r in merged.records]
            assert keys == sorted(keys)
            assert all(r >> 28 == n & 15 for r in merged.records)
        ends = [r >> 28 for r in model.south if (r >> 26) & 3 == 3]
        assert ends == [n & 15 for n in range(40 - width)]


def test_formats():
    assert pdu.event_record(5, 12, 5) == 0x5256_0000
    assert pdu.event_record(15, 23, 22) == 0xF36B_8000
    assert pdu.decode_event_record(pdu.event_record(9, 7, 18)) == {"tag": 9, "kind": 0, "basis": 1, "y": 18, "x": 7, "low": 0}
    assert pdu.correction_record(3, 1, 1, 22, 1, 0x7FF) == 0x3768_07FF
    assert pdu.round_end_record(12) == 0xCC00_0000
    assert pdu.bin_of(5, 11) == 0 and pdu.bin_of(6, 11) == 1 and pdu.bin_of(23, 12) == 7 and pdu.bin_of(12, 12) == 6
    assert pdu.bin_byte(17, 23) == 71 and pdu.bin_byte(6, 12) == 0
    assert all(pdu.bin_site(pdu.bin_of(x, y), pdu.bin_byte(x, y)) == (x, y) for x, y in pdu.PRESENT_SITES)
    assert pdu.reorder_word_index(1, 22, 1) == 91
    assert len(pdu.PRESENT_SITES) == 528

    beat = pdu.job_beat(7, 0, 1, 5, [0x11, 0x22, 0x33], 9)
    assert beat == (7 << 44) | (1 << 42) | (5 << 39) | (3 << 36) | (9 << 32) | 0x332211
    back = pdu.return_beat(4, 1, 6, 1, pdu.correction_record(0, 2, 1, 11, 0, 0x800), 10)
    assert back == (4 << 44) | (1 << 43) | (6 << 40) | (1 << 39) | (1 << 38) | (10 << 34) | 0x0AB0_0800
    assert pdu.descriptor_word(2, 1, 3, 2047, 72) == (2 << 28) | (1 << 27) | (3 << 24) | (2047 << 13) | (72 << 6)

    quad = pdu.QuadRound(0, 1, [1, 2, 3], [])
    assert quad.event_beats() == [(3, 1 | (2 << 32), 0), (1, 3, 1)]
    assert quad.correction_beats() == [(0, 0, 1)]
    assert pdu.QuadRound(0, 1, [], []).event_beats() == [(0, 0, 1)]


def test_bins_and_jobs():
    sites = [(1, 1), (3, 1), (5, 1), (1, 3), (3, 3), (5, 3), (2, 8)]
    events = [set() for _ in range(8)]
    events[1].update(sites)
    events[2].add((20, 20))
    model = system(2, events, generation=1)
    merged = model.merged[1]
    assert merged.counts[0] == 7 and not merged.crossing[0]
    bytes_expected = [pdu.bin_byte(*s) for s in sorted(sites, key=pdu.raster_key)]
    assert model.bin_round_bytes(0, merged.starts[0], 7) == bytes_expected
    assert model.bin_word(0, merged.starts[0] // 4) == int.from_bytes(bytes(bytes_expected[:4]), "little")
    contained = [j for j in model.jobs if j.tag == 1 and not j.escalated]
    assert len(contained) == 1 and contained[0].bin == 0
    beats = [pdu.decode_job_beat(b) for b in contained[0].beats]
    assert [(f["count"], f["last"], f["bin"]) for f in beats] == [(4, 0, 0), (3, 1, 0)]
    assert beats[0]["bytes"] + beats[1]["bytes"] == bytes_expected
    assert model.queue_memory[8 * 1 + 0] == pdu.descriptor_word(1, 0, 0, merged.starts[0], 7)
    assert model.queue_memory[8 * 2 + 7] == pdu.descriptor_word(2, 0, 7, 0, 1)

    empty = [j for j in model.jobs if j.tag == 0]
    assert len(empty) == 1 and empty[0].escalated
    assert empty[0].beats == [pdu.job_beat(0, 1, 1, 0, [], 1)]

    events = [set() for _ in range(6)]
    events[1].update(sites)
    model = system(2, events, control=0x000B)
    assert [j.escalated for j in model.jobs if j.tag == 1] == [True]


def test_returns_and_release():
    events = [set() for _ in range(14)]
    events[1].update(((5, 5), (20, 17)))
    model = pdu.PduModel(2, generation=4)
    model.north_frame(0)
    frames = frames_from_events(events)
    for frame in frames[:5]:
        model.north_frame(frame)
    assert model.south == []

    job = [j for j in model.jobs if j.tag == 1 and j.bin == 0 and not j.escalated][0]
    record = pdu.correction_record(0, 2, 1, 5, 0, 0x820)
    model.east_return(pdu.return_beat(1, 0, 0, 0, record, 5))
    model.east_return(pdu.return_beat(1, 0, 3, 1, None, 4))
    assert (model.stale_count, model.unmatched_count) == (1, 1)
    model.east_return(pdu.return_beat(1, 0, 0, 0, record, 4))
    model.answer_jobs()
    assert pdu.correction_record(1, 1, 1, 5, 0, 0x820) in model.south
    ends = [r for r in model.south if (r >> 26) & 3 == 3]
    assert ends == [pdu.round_end_record(0), pdu.round_end_record(1)]
    registers = model.registers()
    assert registers[0x10] == 0x46 and registers[0x11] == 2 and registers[0x15] == 2

    for frame in frames[5:]:
        model.north_frame(frame)
    assert model.round_count == 9 and len(model.pending) == 5
    model.answer_jobs()
    assert model.round_count == 14 and not model.pending


def test_bin_rounds_packed():
    events = [set() for _ in range(8)]
    events[1].update(((1, 1), (3, 1), (5, 1), (20, 20)))
    events[2].update(((1, 5), (3, 5)))
    events[3].add((1, 9))
    model = system(2, events, generation=1)
    assert [model.merged[n].starts[0] for n in range(1, 5)] == [0, 3, 5, 6]
    assert [model.merged[n].counts[0] for n in range(1, 5)] == [3, 2, 1, 0]
    assert [model.merged[n].starts[7] for n in range(1, 4)] == [0, 1, 1]
    assert model.queue_memory[8 * 2 + 0] == pdu.descriptor_word(2, 0, 0, 3, 2)
    assert model.queue_memory[8 * 3 + 7] == pdu.descriptor_word(3, 0, 7, 1, 0)

    first = [pdu.bin_byte(*s) for s in ((1, 1), (3, 1), (5, 1))]
    second = [pdu.bin_byte(*s) for s in ((1, 5), (3, 5))]
    assert model.bin_word(0, 0) == int.from_bytes(bytes(first + second[:1]), "little")
    assert model.bin_word(0, 1) == int.from_bytes(bytes(second[1:] + [pdu.bin_byte(1, 9), 0, 0]), "little")
    contained = [j for j in model.jobs if j.tag == 2 and not j.escalated]
    assert [pdu.decode_job_beat(b)["bytes"] for b in contained[0].beats] == [second]


def returned_words(record):
    events = [set() for _ in range(8)]
    events[1].add((5, 5))
    model = pdu.PduModel(2, generation=4)
    model.north_frame(0)
    for frame in frames_from_events(events)[:5]:
        model.north_frame(frame)
    job = [j for j in model.jobs if j.tag == 1 and not j.escalated][0]
    model.east_return(pdu.return_beat(1, 0, job.bin, 1, record, 4))
    assert job.key not in model.outstanding
    model.answer_jobs()
    assert (model.stale_count, model.unmatched_count) == (0, 0)
    assert [r >> 28 for r in model.south if (r >> 26) & 3 == 3] == [0, 1]
    return [r for r in model.south if (r >> 26) & 3 == 1]


def test_returned_row_above_22():
    assert returned_words(pdu.correction_record(0, 2, 0, 22, 0, 0x001)) == [pdu.correction_record(1, 1, 0, 22, 0, 0x001)]
    for row in (23, 24, 31):
        for basis_bit in (0, 1):
            assert returned_words(pdu.correction_record(0, 2, basis_bit, row, 1, 0x3FF)) == [], (row, basis_bit)


def test_returned_half_1_bit_11():
    assert returned_words(pdu.correction_record(0, 2, 1, 7, 1, 0xFFF)) == [pdu.correction_record(1, 1, 1, 7, 1, 0x7FF)]
    assert returned_words(pdu.correction_record(0, 2, 1, 7, 1, 0x800)) == []
    assert returned_words(pdu.correction_record(0, 2, 1, 7, 0, 0x800)) == [pdu.correction_record(1, 1, 1, 7, 0, 0x800)]


def test_framing():
    model = pdu.PduModel(2)
    for k in range(9):
        model.north_beat(1, k == 8)
    for frame in (0, 0, 0):
        model.north_frame(frame)
    assert model.round_count == 2
    for k in range(5):
        model.north_beat(0, k == 4)
    model.north_frame(0)
    model.north_frame(0)
    assert model.framing_errors == 1 and model.round_count == 3
    for k in range(12):
        model.north_beat(0, k == 11)
    assert model.framing_errors == 2 and model.round_count == 3
    model.core_reset()
    assert model.generation == 1 and model.framing_errors == 0


def test_random_consistency():
    rng = random.Random(7)
    for width in (2, 5):
        events = [set(rng.sample(pdu.PRESENT_SITES, rng.randrange(0, 12))) for _ in range(30)]
        reference = pdu.frame_from_sites(rng.sample(pdu.PRESENT_SITES, 100))
        model = system(width, events, reference=reference)
        direct, _ = all_residual(width, events, reference=reference)
        for n, merged in enumerate(model.merged):
            sites = [((r >> 15) & 31, (r >> 20) & 31) for r in merged.records]
            assert sites == sorted(direct.get(n, []), key=pdu.raster_key)
        assert len(model.merged) == 30 - width


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
        else:
            passed += 1
            print("ok  ", name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
