#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdu_model as pdu

HOOK = ROOT / "tools" / "rate.mk"
BENCH = ROOT / "tests" / "rate_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
CONTROL = 0x0007
LOADS = ("spread", "confined")
CONFINED_WORDS = 8
EVENTS_PER_QUADRANT = {0: 100, 2: 100}

LINE_FORMS = {
    "NORTH": re.compile(r"NORTH (\d+) (\d+)$"),
    "JOB": re.compile(r"JOB (\d+) (\d+) (\d+) (\d+) (\d+)$"),
    "RETURN": re.compile(r"RETURN (\d+) ([0-9a-f]{12})$"),
    "SOUTH": re.compile(r"SOUTH (\d+) ([0-9a-f]{8})$"),
    "HELD": re.compile(r"HELD (\d+)$"),
    "COUNTER": re.compile(r"COUNTER (stale|unmatched) (\d+)$"),
    "READY": re.compile(r"READY low longest (\d+) ending at edge (-?\d+), (\d+) cycles low in all$"),
    "DONE": re.compile(r"DONE (\d+) frames (\d+) jobs (\d+) returns (\d+) round ends (\d+) queued (\d+)$"),
    "PLAN": re.compile(r"PLAN (\d+) beats (\d+) jobs (\d+) records (\d+) releases$"),
    "CONTROL": re.compile(r"CONTROL ([0-9a-f]{4}) at edge (\d+)$"),
    "START": re.compile(r"START (\d+)$"),
}


class CannotRun(Exception):
    pass


def window_rounds(rtl):
    package = rtl / "common" / "pdu_params_pkg.sv"
    if not package.exists():
        raise CannotRun("%s not found" % package)
    found = re.search(r"WINDOW_ROUNDS\s*=\s*(\d+)", package.read_text())
    if not found:
        raise CannotRun("no WINDOW_ROUNDS in %s" % package)
    return int(found.group(1))


def event_sites(rng):
    sites = []
    for quadrant, count in EVENTS_PER_QUADRANT.items():
        owned = [s for s in pdu.PRESENT_SITES if pdu.owner(*s) == quadrant]
        sites += rng.sample(owned, count)
    return sites


def word_record(tag, word, rng):
    basis, rest = divmod(word, 46)
    row, half = divmod(rest, 2)
    mask = rng.randrange(1, 1 << (11 if half else 12))
    return pdu.correction_record(tag, pdu.KIND_RETURNED, basis, row, half, mask)


def make_load(load, arguments, width):
    rng = random.Random("%d %s" % (arguments.seed, load))
    sites = event_sites(rng)
    pattern = pdu.frame_from_sites(sites)
    # the syndrome toggles every round, so every site fires in every round and no pair is isolated
    frames = [pattern if n % 2 == 0 else 0 for n in range(arguments.rounds)]

    model = pdu.PduModel(width=width, control=CONTROL)
    answers = {}
    words = {}

    def decoder(job):
        round_index = job.round_index
        if round_index not in words:
            words[round_index] = rng.sample(range(pdu.SLOT_WORDS), CONFINED_WORDS) if load == "confined" else None
        if not job.escalated:
            count = 1
        else:
            local = sum(len(model.quad_rounds[q][round_index].corrections) for q in range(4))
            contained = sum(1 for j in model.jobs if j.round_index == round_index and not j.escalated)
            count = arguments.records - local - contained
            if count < 1:
                raise CannotRun("round %d has %d local records and %d contained jobs, over the budget of %d"
                                % (round_index, local, contained, arguments.records))
        chosen = words[round_index]
        records = [word_record(job.tag, rng.choice(chosen) if chosen else rng.randrange(pdu.SLOT_WORDS), rng)
                   for _ in range(count)]
        answers[id(job)] = records
        return records

    model.north_beat(0, True)
    model.north_frame(0)
    for frame in frames:
        model.north_frame(frame)
        model.answer_jobs(decoder)

    expected_sites = {q: sorted((s for s in sites if pdu.owner(*s) == q), key=pdu.raster_key) for q in range(4)}
    for q in range(4):
        for decided in model.quad_rounds[q]:
            residual = [(r >> 15 & 31, r >> 20 & 31) for r in decided.events]
            if residual != expected_sites[q]:
                raise CannotRun("the model gives quadrant %d %d residual events in round tag %d, not %d"
                                % (q, len(residual), decided.tag, len(expected_sites[q])))

    per_round = {}
    for job in model.jobs:
        per_round[job.round_index] = per_round.get(job.round_index, 0) + len(answers[id(job)])
    for round_index, count in per_round.items():
        local = sum(len(model.quad_rounds[q][round_index].corrections) for q in range(4))
        if count + local > arguments.records:
            raise CannotRun("round %d gets %d records" % (round_index, count + local))

    lines = ["frame " + " ".join("%016x" % b for b in pdu.frame_beats(0))]
    lines += ["frame " + " ".join("%016x" % b for b in pdu.frame_beats(f)) for f in frames]
    returns = []
    for job in model.jobs:
        records = answers[id(job)]
        lines.append("job %d %d %d %d" % (job.tag, int(job.escalated), job.bin, len(records)))
        lines += ["record %08x" % r for r in records]
        returns += pdu.return_beats(job, records)
    releases = sum(1 for r in model.south if (r >> 26) & 3 == pdu.KIND_ROUND_END)
    lines.append("releases %d" % releases)
    local = sum(len(d.corrections) for q in range(4) for d in model.quad_rounds[q])
    return {
        "plan": "\n".join(lines) + "\n",
        "south": list(model.south),
        "returns": returns,
        "jobs": [(j.tag, int(j.escalated), 0 if j.escalated else j.bin) for j in model.jobs],
        "releases": releases,
        "local": local,
    }


def simulate(load, arguments, folder):
    plan = folder / "plan.txt"
    command = ["make", "-s", "-f", str(HOOK), "rate-run", "RATE_BUILD=" + str(arguments.build),
               "RATE_RTL=" + str(arguments.rtl), "RATE_THREADS=%d" % arguments.threads,
               "RATE_PLUSARGS=+plan=" + str(plan)]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation of the %s load ran past %d s" % (load, arguments.timeout))
    log = folder / "sim.log"
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines(), log


def parse(lines):
    seen = {key: [] for key in LINE_FORMS}
    errors = []
    for line in lines:
        word = line.split(" ", 1)[0]
        if word == "ERROR" or line.startswith("%Error"):
            errors.append(line)
        elif word in LINE_FORMS:
            found = LINE_FORMS[word].match(line)
            if not found:
                errors.append("unparsed line: " + line)
            else:
                seen[word].append(found.groups())
    return seen, errors


def describe_round(records):
    return ", ".join(pdu.describe_record(r) for r in records)


def judge(load, expected, seen, arguments):
    problems = []
    if len(seen["DONE"]) != 1 or len(seen["READY"]) != 1 or len(seen["START"]) != 1:
        return ["the bench gave no summary"], None

    plan = seen["PLAN"][0] if seen["PLAN"] else None
    if plan is None or int(plan[1]) != len(expected["jobs"]) or int(plan[3]) != expected["releases"]:
        problems.append("the bench did not read the plan whole (%s)" % (plan,))

    jobs = [(int(g[2]), int(g[3]), int(g[4])) for g in seen["JOB"]]
    if jobs != expected["jobs"]:
        problems.append("jobs: %d seen, %d expected" % (len(jobs), len(expected["jobs"])))

    # the generation is the core's own, so it is left out of the comparison
    no_generation = ~(15 << 34)
    returns = [int(g[1], 16) & no_generation for g in seen["RETURN"]]
    planned = [b & no_generation for b in expected["returns"]]
    if returns != planned:
        problems.append("returns: %d accepted, %d planned" % (len(returns), len(planned)))

    south = [int(g[1], 16) for g in seen["SOUTH"]]
    south_cycles = [int(g[0]) for g in seen["SOUTH"]]
    ends = [c for c, r in zip(south_cycles, south) if (r >> 26) & 3 == pdu.KIND_ROUND_END]
    if south != expected["south"]:
        rounds_seen = split_rounds(south)
        rounds_expected = split_rounds(expected["south"])
        for index in range(max(len(rounds_seen), len(rounds_expected))):
            got = rounds_seen[index] if index < len(rounds_seen) else None
            want = rounds_expected[index] if index < len(rounds_expected) else None
            if got != want:
                problems.append("south round %d differs: %s" % (index, "missing" if got is None else
                                                                "%d records" % len(got)))
                if got is not None and want is not None:
                    missing = [r for r in want if r not in got]
                    extra = [r for r in got if r not in want]
                    problems.append("  expected but not seen: %s" % (describe_round(missing[:4]) or "none"))
                    problems.append("  seen but not expected: %s" % (describe_round(extra[:4]) or "none"))
                break
        problems.append("south: %d records in %d rounds, %d expected in %d rounds" % (
            len(south), len(rounds_seen), len(expected["south"]), len(rounds_expected)))

    for name, value in seen["COUNTER"]:
        if int(value):
            problems.append("%s returns counted: %s" % (name, value))
    if len(seen["COUNTER"]) != 2:
        problems.append("the stale and unmatched counters were not read")

    done = [int(v) for v in seen["DONE"][0]]
    if done[5]:
        problems.append("%d return beats still queued at the end" % done[5])

    low = [int(v) for v in seen["READY"][0]]
    north = [int(g[0]) for g in seen["NORTH"]]
    figure = None
    span = arguments.last - arguments.first
    if len(ends) <= arguments.last:
        problems.append("only %d rounds released, round %d needed for the figure" % (len(ends), arguments.last))
    else:
        figure = (ends[arguments.last] - ends[arguments.first]) / span
        print("%s: %d rounds released, %d records on south, %d returns, %d local records in the model" % (
            load, len(ends), len(south), len(returns), expected["local"]))
        if len(north) > arguments.last:
            print("%s: beat 0 of rounds %d to %d accepted %.1f cycles apart" % (
                load, arguments.first, arguments.last, (north[arguments.last] - north[arguments.first]) / span))
        print("%s: round ends of rounds %d to %d %.1f cycles apart, shortest %d, longest %d" % (
            load, arguments.first, arguments.last, figure,
            min(b - a for a, b in zip(ends[arguments.first:arguments.last], ends[arguments.first + 1:arguments.last + 1])),
            max(b - a for a, b in zip(ends[arguments.first:arguments.last], ends[arguments.first + 1:arguments.last + 1]))))
        print("%s: e_cor_ready low for at most %d cycles (ending at edge %d), %d cycles in all" % (
            load, low[0], low[1], low[2]))
        window = (ends[arguments.first], ends[arguments.last])
        taken = sum(1 for g in seen["RETURN"] if window[0] < int(g[0]) <= window[1])
        held = sum(1 for g in seen["HELD"] if window[0] < int(g[0]) <= window[1])
        print("%s: return port over the same rounds, %d cycles: %d beats taken, %d held by e_cor_ready, %d idle" % (
            load, window[1] - window[0], taken, held, window[1] - window[0] - taken - held))
        print("FIGURE rate_%s %.1f" % (load, figure))
        if figure > arguments.limit:
            problems.append("%.1f cycles a round, over %d" % (figure, arguments.limit))
    return problems, figure


def split_rounds(records):
    rounds = []
    current = []
    for record in records:
        current.append(record)
        if (record >> 26) & 3 == pdu.KIND_ROUND_END:
            rounds.append(current)
            current = []
    if current:
        rounds.append(current)
    return rounds


def main():
    parser = argparse.ArgumentParser(description="Sustained round time of pdu_top with returned corrections")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder with common/, quad/ and top/")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "rate")
    parser.add_argument("--load", choices=LOADS + ("both",), default="both")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=56, help="real rounds sent")
    parser.add_argument("--records", type=int, default=100, help="local and returned records a round")
    parser.add_argument("--first", type=int, default=15)
    parser.add_argument("--last", type=int, default=45)
    parser.add_argument("--limit", type=int, default=110, help="cycles a round allowed")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.rtl = arguments.rtl.resolve()

    start = time.monotonic()
    loads = LOADS if arguments.load == "both" else (arguments.load,)
    passed = failed = 0
    for load in loads:
        folder = arguments.build / load
        try:
            if shutil.which("make") is None:
                raise CannotRun("make not found")
            for path in (HOOK, BENCH, SRAM_MODEL):
                if not path.exists():
                    raise CannotRun("%s not found" % path)
            for part in ("common", "quad", "top"):
                if not list((arguments.rtl / part).glob("*.sv")):
                    raise CannotRun("no sources in %s" % (arguments.rtl / part))
            width = window_rounds(arguments.rtl)
            if not 0 <= arguments.first < arguments.last < arguments.rounds - width:
                raise CannotRun("rounds %d to %d are not all released when %d are sent" % (
                    arguments.first, arguments.last, arguments.rounds))
            expected = make_load(load, arguments, width)
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "plan.txt").write_text(expected["plan"])
            status, lines, log = simulate(load, arguments, folder)
        except CannotRun as error:
            print("%s: cannot run: %s" % (load, error))
            failed += 1
            continue

        seen, errors = parse(lines)
        problems, figure = judge(load, expected, seen, arguments)
        problems += errors
        if status != 0 and not problems:
            problems.append("the simulator exited with %d" % status)
        if problems:
            for line in problems:
                print("%s: %s" % (load, line))
            if not seen["DONE"]:
                for line in lines[-15:]:
                    print("  " + line)
            print("%s: failed (%s)" % (load, log))
            failed += 1
        else:
            print("%s: passed" % load)
            passed += 1

    print("time %.0f s" % (time.monotonic() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
