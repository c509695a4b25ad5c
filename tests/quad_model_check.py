#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdu_model as pdu

QUADRANT_NAMES = ("NW", "NE", "SW", "SE")
OFFSETS = ((0, 0), (12, 0), (0, 12), (12, 12))
KIT_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
MISMATCH_LIMIT = 12


class CannotRun(Exception):
    pass


@dataclass
class Session:
    name: str
    frames: list
    enables: list
    tags: list
    evt_probability: int = 16
    cor_probability: int = 16
    gap_probability: float = 0.0
    reference_tag: int = 0


# round patterns

def translate(sites, offset):
    return {(x + offset[0], y + offset[1]) for x, y in sites}


def in_every_quadrant(sites):
    placed = set()
    for offset in OFFSETS:
        placed |= translate(sites, offset)
    return placed


def frames_from_events(events_per_round, reference=0):
    for events in events_per_round:
        for site in events:
            assert pdu.is_present(*site), site
    frames = [reference]
    for events in events_per_round:
        frames.append(frames[-1] ^ pdu.frame_from_sites(events))
    return frames


def directed_session(name, events_per_round, enables=None, reference=0, **options):
    events_per_round = events_per_round + empty_rounds(7)
    rounds = len(events_per_round)
    enables = (enables or []) + [3] * (rounds - len(enables or []))
    return Session(name, frames_from_events(events_per_round, reference), enables,
                   [n & 15 for n in range(rounds)], **options)


def empty_rounds(count):
    return [set() for _ in range(count)]


def r1_session():
    events = empty_rounds(20)
    events[9] |= in_every_quadrant({(3, 5)})
    events[10] |= in_every_quadrant({(3, 5), (4, 6)})
    events[0] |= in_every_quadrant({(7, 2)})
    events[1] |= in_every_quadrant({(8, 3)})
    events[14] |= in_every_quadrant({(6, 8), (7, 9)})
    events[15] |= in_every_quadrant({(6, 8)})
    return directed_session("r1", events)


def seam_session():
    events = empty_rounds(18)
    events[2] |= {(11, 4), (12, 5), (3, 11), (4, 12), (11, 11), (12, 12), (16, 11), (17, 12),
                  (11, 18), (12, 19), (12, 8), (11, 9)}
    events[5] |= {(11, 3), (10, 4)}
    events[6] |= {(12, 4)}
    events[8] |= {(12, 6), (13, 7), (11, 7)}
    events[10] |= {(12, 9), (13, 10)}
    events[17] |= {(10, 9), (11, 10)}
    events[12] |= {(10, 12), (11, 13)}
    events[13] |= {(11, 12), (10, 11), (12, 13), (13, 12)}
    events[14] |= {(12, 12), (13, 13)}
    return directed_session("seams", events)


def guard_session():
    events = empty_rounds(16)
    for gap in range(1, 7):
        base = (2 + 3 * ((gap - 1) % 3), 2 + 5 * ((gap - 1) // 3))
        pair = {base, (base[0] + 1, base[1] + 1)}
        guard = {(base[0] + 2, base[1])}
        events[3] |= in_every_quadrant(pair)
        events[3 + gap] |= in_every_quadrant(guard)
    return directed_session("guard", events)


def past_guard_session():
    events = empty_rounds(14)
    events[6] |= in_every_quadrant({(2, 2), (3, 3), (6, 6), (7, 7), (2, 8), (3, 9)})
    events[5] |= in_every_quadrant({(4, 2)})
    events[4] |= in_every_quadrant({(8, 6)})
    events[5] |= in_every_quadrant({(2, 8)})
    return directed_session("past-guard", events)


def time_session():
    events = empty_rounds(18)
    for n, sites in ((3, {(7, 3), (2, 9), (9, 9)}), (4, {(7, 3), (2, 9), (9, 9)}), (5, {(3, 10), (9, 9)}),
                     (0, {(5, 5)}), (1, {(5, 5)}), (10, {(4, 8)}), (11, {(4, 8), (5, 9)})):
        events[n] |= in_every_quadrant(sites)
    events[6] |= {(12, 5)}
    events[7] |= {(12, 5)}
    events[8] |= {(11, 6)}
    events[9] |= {(11, 6)}
    events[12] |= {(12, 1), (11, 20)}
    events[13] |= {(12, 1), (11, 20)}
    events[15] |= in_every_quadrant({(8, 1)})
    events[16] |= in_every_quadrant({(8, 1)})
    return directed_session("time", events)


def edge_session():
    events = empty_rounds(17)
    events[2] |= {(1, 0), (2, 1), (0, 2), (1, 1), (22, 2), (23, 1), (21, 22), (22, 23), (1, 21), (0, 22)}
    row_pairs = {(1, 5), (2, 6), (5, 6), (6, 5), (9, 5), (10, 6)}
    events[4] |= row_pairs | translate(row_pairs, (12, 0)) | translate(row_pairs, (0, 12)) | translate(row_pairs, (12, 12))
    events[12] |= {(0, 4), (23, 9), (5, 0), (18, 23), (22, 22), (1, 22)}
    lattice = {(x + dx, y + dy) for x in (1, 4, 7) for y in (1, 4, 7) for dx, dy in ((0, 0), (1, 1))}
    events[16] |= in_every_quadrant(lattice)
    return directed_session("edges", events, enables=[3, 3, 7, 7, 3, 3, 7, 7, 3, 3, 3, 3])


def dense_session():
    everything = pdu.frame_from_sites(pdu.PRESENT_SITES)
    frames = [0]
    for n in range(12):
        frames.append(everything if n % 2 == 0 and n < 6 else 0)
    return Session("all-sites", frames, [3] * 12, [n & 15 for n in range(12)], evt_probability=5, cor_probability=7)


def data_sites(column, row, basis_bit):
    corners = [(column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1)]
    return [s for s in corners if pdu.basis(*s) == basis_bit and pdu.is_present(*s)]


def random_session(rng, name, rounds, data_rate, measure_rate, change_every=0, **options):
    reference = rng.getrandbits(pdu.POSITIONS) & pdu.PRESENT_MASK
    persistent = reference
    frames = [reference]
    for _ in range(rounds):
        for column in range(23):
            for row in range(23):
                for basis_bit in (0, 1):
                    if rng.random() < data_rate:
                        persistent ^= pdu.frame_from_sites(data_sites(column, row, basis_bit))
        measured = persistent
        for site in pdu.PRESENT_SITES:
            if rng.random() < measure_rate:
                measured ^= 1 << pdu.position(*site)
        frames.append(measured)
    enables = []
    enable = 3
    for n in range(rounds):
        if change_every and n % change_every == 0:
            enable = rng.randrange(8)
        enables.append(enable)
    offset = rng.randrange(16)
    return Session(name, frames, enables, [(n + offset) & 15 for n in range(rounds)],
                   reference_tag=rng.randrange(16), **options)


def make_sessions(rng):
    quiet = random_session(rng, "quiet", 10, 0.0, 0.0)
    return [
        r1_session(),
        seam_session(),
        guard_session(),
        past_guard_session(),
        time_session(),
        edge_session(),
        random_session(rng, "sparse", 40, 0.003, 0.003),
        random_session(rng, "medium", 40, 0.01, 0.008, change_every=5,
                       evt_probability=6, cor_probability=10, gap_probability=0.2),
        random_session(rng, "dense", 20, 0.03, 0.03, evt_probability=3, cor_probability=4),
        quiet,
        random_session(rng, "slow-ready", 20, 0.006, 0.006, change_every=3,
                       evt_probability=1, cor_probability=1, gap_probability=0.05),
        dense_session(),
        random_session(rng, "wrap", 40, 0.008, 0.004, change_every=7, gap_probability=0.1),
    ]


# stimulus and expected rounds

def write_stimulus(path, sessions, quadrant, width, rng):
    lines = []
    for session in sessions:
        lines.append("1 4 0 0 0")
        lines.append("2 %x %x 0 0" % (session.evt_probability, session.cor_probability))
        lines.append("4 %x 0 0 0" % session.enables[0])
        for index, frame in enumerate(session.frames):
            real = index - 1
            if real > 0 and session.enables[real] != session.enables[real - 1]:
                lines.append("4 %x %x 0 0" % (session.enables[real], max(0, real - width)))
            tag = session.reference_tag if real < 0 else session.tags[real]
            for row, value in enumerate(pdu.quad_rows(frame, quadrant)):
                gap = rng.randrange(1, 4) if rng.random() < session.gap_probability else 0
                lines.append("5 %x %x %x %x" % (value, int(row == 12), tag, gap))
        lines.append("3 %x 0 0 0" % max(0, len(session.frames) - 1 - width))
    lines.append("0 0 0 0 0")
    path.write_text("\n".join(lines) + "\n")


def expected_rounds(session, quadrant, width):
    model = pdu.QuadModel(quadrant, width)
    model.push_frame(session.frames[0], session.reference_tag)
    decided = []
    for n, frame in enumerate(session.frames[1:]):
        result = model.push_frame(frame, session.tags[n], session.enables[n])
        if result is not None:
            decided.append(result)
    return decided


# simulation log

def read_log(path):
    sessions = []
    problems = []
    finished = False
    stalls = 0
    if not path.exists():
        return sessions, ["no output log"], False, stalls
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "R":
            sessions.append({"evt": [], "cor": []})
        elif parts[0] in ("E", "C"):
            if not sessions:
                problems.append("output before the first reset: " + line)
                continue
            beat = (int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4]))
            sessions[-1]["evt" if parts[0] == "E" else "cor"].append(beat)
        elif parts[0] in ("X", "T"):
            problems.append("testbench: " + " ".join(parts[2:]) + " at cycle " + parts[1])
        elif parts[0] == "Q":
            finished = True
            stalls = int(parts[2])
    return sessions, problems, finished, stalls


def group_rounds(beats, lanes, problems, label):
    rounds = []
    current = []
    beat_count = 0
    for cycle, keep, data, last in beats:
        if keep == 0:
            if beat_count or not last:
                problems.append("%s: keep 0 on a beat that is not a lone empty round (cycle %d)" % (label, cycle))
        elif lanes == 2 and keep == 2:
            problems.append("%s: keep 10 (cycle %d)" % (label, cycle))
        else:
            current.append(data & 0xFFFFFFFF)
            if keep == 3:
                current.append(data >> 32)
        beat_count += 1
        if last:
            rounds.append(current)
            current = []
            beat_count = 0
    if beat_count:
        problems.append("%s: %d beats after the last round mark" % (label, beat_count))
    return rounds


def describe(records):
    return "[" + ", ".join(pdu.describe_record(r) for r in records) + "]"


def compare(width, quadrant, index, session, expected, seen_session, mismatches):
    label = "W=%d %s session %d (%s)" % (width, QUADRANT_NAMES[quadrant], index, session.name)
    problems = []
    seen_events = group_rounds(seen_session["evt"], 2, problems, label + " evt")
    seen_corrections = group_rounds(seen_session["cor"], 1, problems, label + " cor")
    bad_rounds = 0
    for stream, seen, pick in (("evt", seen_events, lambda r: r.events), ("cor", seen_corrections, lambda r: r.corrections)):
        if len(seen) != len(expected):
            problems.append("%s %s: %d rounds expected, %d seen" % (label, stream, len(expected), len(seen)))
        for n, result in enumerate(expected[:len(seen)]):
            if pick(result) != seen[n]:
                bad_rounds += 1
                mismatches.append("%s round %d tag %d %s: expected %s, seen %s" % (
                    label, n, result.tag, stream, describe(pick(result)), describe(seen[n])))
    mismatches.extend(problems)
    return len(seen_events), bad_rounds + len(problems)


# build and run

def build(width, folder, jobs):
    sources = sorted((ROOT / "rtl" / "quad").glob("*.sv"))
    if not sources:
        raise CannotRun("no partition sources in rtl/quad")
    if shutil.which("verilator") is None:
        raise CannotRun("verilator not found")
    for name in ("primitives.v", "sky130_fd_sc_hd.v"):
        if not (KIT_MODELS / name).exists():
            raise CannotRun("kit model %s not found" % (KIT_MODELS / name))
    objects = folder / "obj"
    # the C++ is compiled unoptimised because its compile time is most of the run and the simulation is short
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "-GW=%d" % width, "--top-module", "quad_model_tb",
        "-j", str(jobs), "--Mdir", str(objects), "-o", "quad_model_tb",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "-y", str(ROOT / "rtl" / "common"),
        str(ROOT / "rtl" / "common" / "pdu_params_pkg.sv"),
        str(ROOT / "tests" / "quad_model_tb.sv"),
    ] + [str(s) for s in sources] + [str(KIT_MODELS / "primitives.v"), str(KIT_MODELS / "sky130_fd_sc_hd.v")]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CannotRun("build failed at W=%d (%s)\n%s" % (width, log, tail))
    return objects / "quad_model_tb"


def run_width(width, arguments):
    folder = arguments.build / ("w%d" % width)
    cases = folder / "cases"
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)

    rng = random.Random(arguments.seed * 1009 + width)
    sessions = make_sessions(rng)
    expected = {}
    for quadrant in range(4):
        write_stimulus(cases / ("stim_q%d.txt" % quadrant), sessions, quadrant, width, rng)
        expected[quadrant] = [expected_rounds(s, quadrant, width) for s in sessions]

    if arguments.inject_error and width == arguments.widths[0]:
        for results in expected[0]:
            target = next((r for r in results if r.events), None)
            if target is not None:
                target.events[0] ^= 1 << 15
                break

    binary = build(width, folder, arguments.jobs)
    try:
        result = subprocess.run([str(binary), "+dir=" + str(cases), "+seed=%d" % (arguments.seed + width)],
                                cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation at W=%d ran past %d s" % (width, arguments.timeout))
    (folder / "sim.log").write_text(result.stdout)
    if result.returncode != 0:
        raise CannotRun("simulation at W=%d exited with %d (%s)" % (width, result.returncode, folder / "sim.log"))

    mismatches = []
    counts = {"rounds": 0, "events": 0, "corrections": 0, "cancelled": 0, "stalls": 0, "bad": 0}
    for quadrant in range(4):
        seen, problems, finished, stalls = read_log(cases / ("out_q%d.txt" % quadrant))
        counts["stalls"] += stalls
        label = "W=%d %s" % (width, QUADRANT_NAMES[quadrant])
        mismatches.extend("%s: %s" % (label, p) for p in problems)
        counts["bad"] += len(problems)
        if not finished:
            mismatches.append("%s: stimulus did not run to its end" % label)
            counts["bad"] += 1
        if len(seen) != len(sessions):
            mismatches.append("%s: %d sessions expected, %d seen" % (label, len(sessions), len(seen)))
            counts["bad"] += 1
        for index, session in enumerate(sessions[:len(seen)]):
            results = expected[quadrant][index]
            rounds, bad = compare(width, quadrant, index, session, results, seen[index], mismatches)
            counts["rounds"] += rounds
            counts["bad"] += bad
            counts["events"] += sum(len(r.events) for r in results)
            counts["corrections"] += sum(len(r.corrections) for r in results)
            counts["cancelled"] += sum(2 * len(r.space_pairs) + 2 * len(r.time_sites) for r in results)
    (folder / "mismatches.txt").write_text("".join(line + "\n" for line in mismatches))
    return counts, mismatches


def main():
    parser = argparse.ArgumentParser(description="Partition RTL against the reference model")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "quad_model")
    parser.add_argument("--widths", default="2,4,5")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--inject-error", action="store_true",
                        help="corrupt one expected event record to show that a mismatch fails")
    arguments = parser.parse_args()
    arguments.widths = [int(w) for w in arguments.widths.split(",")]
    arguments.build = arguments.build.resolve()

    passed = failed = 0
    start = time.monotonic()
    for width in arguments.widths:
        if not 2 <= width <= 5:
            print("W=%d: outside the range 2 to 5" % width)
            failed += 1
            continue
        try:
            counts, mismatches = run_width(width, arguments)
        except CannotRun as error:
            print("W=%d: cannot run: %s" % (width, error))
            failed += 1
            continue
        for line in mismatches[:MISMATCH_LIMIT]:
            print("  " + line)
        if len(mismatches) > MISMATCH_LIMIT:
            print("  ... %d more in %s" % (len(mismatches) - MISMATCH_LIMIT, arguments.build / ("w%d" % width) / "mismatches.txt"))
        print("W=%d: %d rounds, %d event records, %d correction records, %d events cancelled, "
              "%d row stall cycles, %d mismatches" % (
                  width, counts["rounds"], counts["events"], counts["corrections"], counts["cancelled"],
                  counts["stalls"], counts["bad"]))
        if counts["bad"]:
            failed += 1
        else:
            passed += 1
    print("time %.0f s" % (time.monotonic() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
