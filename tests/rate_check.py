#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdu_model as pdu

HOOK = ROOT / "tools" / "rate.mk"
BENCH = ROOT / "tests" / "rate_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
CONTROL = 0x0007
SPREADS = ("spread", "confined")
CONFINED_WORDS = (0, 11, 22, 33, 44, 55, 66, 77)
EVENTS_PER_QUADRANT = {0: 100, 2: 100}
RECORDS = 109
DRAW_TRIES = 50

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
    return frozenset(sites)


def guarded(region, rounds):
    return any(site in events and site not in exempt for events, exempt in rounds for site in region)


# The rounds after a draw are not known when it is made, so a pair counts as open unless
# the draw or the two rounds before it guard it. Hook pairs are refused as well, because
# the design cancels them with CONTROL bit 2 set and the model has no hook rule.
def pair_open(earlier, sites):
    before = earlier[-1] if earlier else frozenset()
    older = earlier[-2] if len(earlier) > 1 else frozenset()
    for a in sites:
        for b in pdu.diagonal_neighbours(*a):
            region = set(pdu.neighbourhood(a)) | set(pdu.neighbourhood(b))
            if b in sites and not guarded(region, [(before, ()), (sites, (a, b))]):
                return True
        if a in before and not guarded(pdu.neighbourhood(a), [(older, ()), (before, (a,)), (sites, (a,))]):
            return True
        hook = (a[0] - 1, a[1] - 1)
        region = set(pdu.neighbourhood(hook)) | set(pdu.neighbourhood(a))
        if hook in before and not guarded(region, [(older, ()), (before, (hook,)), (sites, (a,))]):
            return True
    return False


def word_record(tag, word, rng):
    basis, rest = divmod(word, 46)
    row, half = divmod(rest, 2)
    mask = rng.randrange(1, 1 << (11 if half else 12))
    return pdu.correction_record(tag, pdu.KIND_RETURNED, basis, row, half, mask)


def make_load(spread, seed, arguments, width):
    rng = random.Random("%d %s" % (seed, spread))

    # a fresh draw every round
    draws = []
    redrawn = 0
    for round_index in range(arguments.rounds):
        for _ in range(DRAW_TRIES):
            sites = event_sites(rng)
            if not pair_open(draws[-2:], sites):
                break
            redrawn += 1
        else:
            raise CannotRun("no draw for round %d in %d tries leaves every pair guarded" % (round_index, DRAW_TRIES))
        draws.append(sites)
    frames = []
    syndrome = 0
    for sites in draws:
        syndrome ^= pdu.frame_from_sites(sites)
        frames.append(syndrome)

    model = pdu.PduModel(width=width, control=CONTROL)
    answers = {}

    def decoder(job):
        round_index = job.round_index
        if not job.escalated:
            count = 1
        else:
            local = sum(len(model.quad_rounds[q][round_index].corrections) for q in range(4))
            contained = sum(1 for j in model.jobs if j.round_index == round_index and not j.escalated)
            count = arguments.records - local - contained
            if count < 1:
                raise CannotRun("round %d has %d local records and %d contained jobs, over the budget of %d"
                                % (round_index, local, contained, arguments.records))
        if spread == "confined":
            words = [rng.choice(CONFINED_WORDS) for _ in range(count)]
        else:
            words = [rng.randrange(pdu.SLOT_WORDS) for _ in range(count)]
        records = [word_record(job.tag, word, rng) for word in words]
        answers[id(job)] = records
        return records

    model.north_beat(0, True)
    model.north_frame(0)
    for frame in frames:
        model.north_frame(frame)
        model.answer_jobs(decoder)

    # every drawn event must leave the model as residual
    for q in range(4):
        for round_index, decided in enumerate(model.quad_rounds[q]):
            residual = [(r >> 15 & 31, r >> 20 & 31) for r in decided.events]
            drawn = sorted((s for s in draws[round_index] if pdu.owner(*s) == q), key=pdu.raster_key)
            if residual != drawn:
                raise CannotRun("the model gives quadrant %d %d residual events in round %d, not the %d drawn"
                                % (q, len(residual), round_index, len(drawn)))

    per_round = {}
    for job in model.jobs:
        per_round[job.round_index] = per_round.get(job.round_index, 0) + len(answers[id(job)])
    for round_index, count in per_round.items():
        local = sum(len(model.quad_rounds[q][round_index].corrections) for q in range(4))
        if count + local != arguments.records:
            raise CannotRun("round %d gets %d records, not %d" % (round_index, count + local, arguments.records))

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
    return {
        "plan": "\n".join(lines) + "\n",
        "south": list(model.south),
        "returns": returns,
        "jobs": [(j.tag, int(j.escalated), 0 if j.escalated else j.bin) for j in model.jobs],
        "releases": releases,
        "contained": sum(1 for j in model.jobs if not j.escalated),
        "redrawn": redrawn,
    }


def simulate(arguments, folder):
    plan = folder / "plan.txt"
    command = ["make", "-s", "-f", str(HOOK), "rate-run", "RATE_BUILD=" + str(folder),
               "RATE_RTL=" + str(arguments.rtl), "RATE_THREADS=%d" % arguments.threads,
               "RATE_PLUSARGS=+plan=" + str(plan)]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("the simulation ran past %d s" % arguments.timeout)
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


def judge(expected, seen, arguments):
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

    north = [int(g[0]) for g in seen["NORTH"]]
    first, last = arguments.first, arguments.last
    span = last - first
    if len(north) <= last:
        problems.append("only %d rounds accepted at the north port, round %d needed" % (len(north), last))
        return problems, None
    if len(ends) <= last:
        problems.append("only %d rounds released, round %d needed" % (len(ends), last))
        return problems, None

    figures = {
        "north": (north[last] - north[first]) / span,
        "south": (ends[last] - ends[first]) / span,
        "ready_low": int(seen["READY"][0][2]),
    }
    window = (north[first], north[last])
    taken = sum(1 for g in seen["RETURN"] if window[0] < int(g[0]) <= window[1])
    held = sum(1 for g in seen["HELD"] if window[0] < int(g[0]) <= window[1])
    figures["return_idle"] = window[1] - window[0] - taken - held
    return problems, figures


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


def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        try:
            seeds += list(range(int(low), int(high or low) + 1))
        except ValueError:
            raise argparse.ArgumentTypeError("seeds are numbers or ranges, such as 1-8 or 3,5")
    if not seeds:
        raise argparse.ArgumentTypeError("no seed given")
    return seeds


def run_one(spread, seed, arguments, width):
    name = "%s seed %d" % (spread, seed)
    folder = arguments.build / ("%s-%d" % (spread, seed))
    try:
        expected = make_load(spread, seed, arguments, width)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "plan.txt").write_text(expected["plan"])
        status, lines, log = simulate(arguments, folder)
    except CannotRun as error:
        return ["%s: cannot run: %s" % (name, error)], False, None

    seen, errors = parse(lines)
    problems, figures = judge(expected, seen, arguments)
    problems += errors
    if status != 0 and not problems:
        problems.append("the simulator exited with %d" % status)
    report = ["%s: %s" % (name, line) for line in problems]
    if not seen["DONE"]:
        report += ["  " + line for line in lines[-15:]]
    over = figures is not None and figures["north"] > arguments.limit
    if problems:
        verdict = "failed (%s)" % log
    elif over:
        verdict = "failed, over %d cycles" % arguments.limit
    else:
        verdict = "passed"
    if figures:
        report.append("%s: %.2f cycles a round at the north port, %.2f at the round ends on south, "
                      "%d draws redrawn, %d contained jobs, e_cor_ready low %d cycles, return port idle %d cycles, %s"
                      % (name, figures["north"], figures["south"], expected["redrawn"], expected["contained"],
                         figures["ready_low"], figures["return_idle"], verdict))
    else:
        report.append("%s: %s" % (name, verdict))
    return report, not problems and not over, figures


def main():
    parser = argparse.ArgumentParser(description="Sustained round time of pdu_top with returned corrections")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder with common/, quad/ and top/")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "rate")
    parser.add_argument("--spread", choices=SPREADS + ("both",), default="both")
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1-8"), help="such as 1-8 or 3,5")
    parser.add_argument("--rounds", type=int, default=56, help="real rounds sent")
    parser.add_argument("--records", type=int, default=RECORDS, help="local and returned records a round")
    parser.add_argument("--first", type=int, default=15)
    parser.add_argument("--last", type=int, default=45)
    parser.add_argument("--limit", type=int, default=110, help="cycles a round allowed")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--parallel", type=int, choices=range(1, 5), default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a simulation may take")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.rtl = arguments.rtl.resolve()

    start = time.monotonic()
    spreads = SPREADS if arguments.spread == "both" else (arguments.spread,)
    runs = [(spread, seed) for spread in spreads for seed in arguments.seeds]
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
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("0 passed, %d failed" % len(runs))
        return 1

    print("%d records a round, rounds %d to %d, limit %d cycles, %s" % (
        arguments.records, arguments.first, arguments.last, arguments.limit, arguments.rtl))
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        results = list(pool.map(lambda run: run_one(*run, arguments, width), runs))

    passed = failed = 0
    largest = {}
    for (spread, seed), (report, good, figures) in zip(runs, results):
        for line in report:
            print(line)
        if good:
            passed += 1
        else:
            failed += 1
        if figures:
            largest[spread] = max(largest.get(spread, 0), figures["north"])
    for spread in spreads:
        if spread in largest:
            print("FIGURE rate_%s %.2f" % (spread, largest[spread]))
        else:
            print("rate_%s: no figure" % spread)
    print("time %.0f s" % (time.monotonic() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
