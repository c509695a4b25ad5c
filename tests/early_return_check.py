#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdu_model as pdu

HOOK = ROOT / "tools" / "early_return.mk"
BENCH = ROOT / "tests" / "early_return_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
WINDOW = 5
REAL_ROUNDS = 39
DECIDED_ROUNDS = REAL_ROUNDS - WINDOW
CASE_BIN = 0
EARLY_MASK = 0x5A5
OWN_MASK = 0x03C
CASE_WORD = pdu.reorder_word_index(0, 11, 0)
REGISTER_STATUS = 0x10
REGISTER_UNMATCHED = 0x14

BURST_RECORDS = 10

# controls first, so that the sticky flag is still clear when they are read
CASES = (
    (8, 0),
    (14, -1),
    (20, 1),
    (26, 2),
    (32, 3),
)
CASE_ROUNDS = {round_index for round_index, _ in CASES}
BURST_ROUNDS = {round_index + 1 for round_index in CASE_ROUNDS}


class CannotRun(Exception):
    pass


def describe_offset(offset):
    if offset == 0:
        return "same edge"
    if offset < 0:
        return "return one edge after the job"
    return "return %d edge%s before the job" % (offset, "s" if offset > 1 else "")


# Syndrome toggles of real round n: single events in bins 0 and 5, a pair across the seam
# of NW and SW that escalates, and cancelled pairs. The round after a case round adds ten
# local records in each of NE, SW and SE, one for each basis in data rows 1, 3, 5, 7 and 9.
# It is decided while the case holds its job, and its records keep the return path waiting.
def toggles(n):
    sites = [[(1, 10), (3, 10), (5, 10)][n % 3], [(9, 20), (11, 20), (10, 22)][n % 3]]
    sites += [[(9, 11), (10, 12)], [(10, 11), (9, 12)]][n % 2]
    location = n % 6
    x, y = 1 + 3 * (location % 3), 1 + 3 * (location // 3)
    sites += [(x, y), (x + 1, y + 1)]
    for quadrant in (1, 2, 3):
        x0, y0 = 12 * (quadrant & 1), 12 * (quadrant >> 1)
        if n % 6 < 2:
            y = y0 + (4, 7)[n % 6]
            sites += [(x0 + 9, y), (x0 + 10, y + 1)]
        if n in BURST_ROUNDS:
            for row in (1, 3, 5, 7, 9):
                column = 1 if row in (1, 5, 9) else 5
                for basis in (0, 1):
                    x = x0 + column + (column + row + basis) % 2
                    sites += [(x, y0 + row), (x + 1, y0 + row + 1)]
    return sites


def frames():
    state = 0
    result = [state]
    for n in range(REAL_ROUNDS):
        for site in toggles(n):
            state ^= 1 << pdu.position(*site)
        result.append(state)
    return result


def run_model(generation):
    model = pdu.PduModel(width=WINDOW, generation=generation)
    model.north_beat(0, True)
    for frame in frames():
        model.north_frame(frame)
        model.answer_jobs()
    return model


def local_words(model):
    rounds = []
    words = {}
    for record in model.south:
        fields = pdu.decode_correction_record(record)
        if fields["kind"] == pdu.KIND_ROUND_END:
            rounds.append(words)
            words = {}
        else:
            words[pdu.reorder_word_index(fields["basis"], fields["row"], fields["half"])] = fields["mask"]
    return rounds


def check_plan(model):
    problems = []
    by_round = {}
    for job in model.jobs:
        by_round.setdefault(job.round_index, []).append(job)
    if len(by_round) != DECIDED_ROUNDS:
        problems.append("the model decides %d rounds, not %d" % (len(by_round), DECIDED_ROUNDS))
    for round_index, _ in CASES:
        jobs = by_round.get(round_index, [])
        if not jobs or jobs[0].escalated or jobs[0].bin != CASE_BIN or len(jobs[0].beats) != 1:
            problems.append("round %d does not open with a one-beat contained job in bin %d" % (round_index, CASE_BIN))
        burst = round_index + 1
        counts = [len(model.quad_rounds[q][burst].corrections) if burst < len(model.quad_rounds[q]) else 0
                  for q in (1, 2, 3)]
        if min(counts) < BURST_RECORDS:
            problems.append("round %d has only %s local records in NE, SW and SE" % (burst, counts))
        if round_index < 1 or burst >= DECIDED_ROUNDS:
            problems.append("round %d leaves no room for the case" % round_index)
    return problems


def write_inputs(folder):
    north = folder / "north.txt"
    north.write_text("".join("%016x\n" % beat for frame in frames() for beat in pdu.frame_beats(frame)))
    cases = folder / "cases.txt"
    cases.write_text("".join("%d %d %d %d\n" % (i, r, CASE_BIN, k) for i, (r, k) in enumerate(CASES)))
    return north, cases


def simulate(arguments, folder, north, cases):
    if shutil.which("make") is None:
        raise CannotRun("make not found")
    for path in (HOOK, BENCH, SRAM_MODEL):
        if not path.exists():
            raise CannotRun("%s not found" % path)
    sources = [p for part in ("common", "quad", "top") for p in sorted((arguments.rtl / part).glob("*.sv"))]
    if not sources:
        raise CannotRun("no sources under %s" % arguments.rtl)
    plusargs = "+north=%s +cases=%s +decided=%d" % (north, cases, DECIDED_ROUNDS)
    if arguments.without_backlog:
        plusargs += " +without_backlog"
    command = ["make", "-s", "-f", str(HOOK), "early-return-run", "EARLY_RETURN_BUILD=" + str(folder),
               "EARLY_RETURN_RTL=" + str(arguments.rtl), "EARLY_RETURN_SEED=%d" % arguments.seed,
               "EARLY_RETURN_PLUSARGS=" + plusargs]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation ran past %d s" % arguments.timeout)
    log = folder / "sim.log"
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or errors or not any(line.startswith("DONE") for line in lines):
        marks = [line for line in lines if line.startswith("CASE")]
        tail = marks[-1:] if errors else lines[-15:]
        raise CannotRun("simulation did not finish (exit %d, %s)%s" % (
            result.returncode, log, "".join("\n  " + line for line in errors + tail)))
    return lines


def parse(lines):
    trace = {"jobs": [], "returns": [], "south": [], "reads": [], "ready": [], "cases": {}}
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        try:
            if parts[0] == "JOB":
                trace["jobs"].append((int(parts[1]), int(parts[2]), int(parts[3]), int(parts[4], 16)))
            elif parts[0] == "RET":
                trace["returns"].append((int(parts[1]), int(parts[2], 16)))
            elif parts[0] == "SOUTH":
                trace["south"].append((int(parts[1]), int(parts[2], 16)))
            elif parts[0] == "READ":
                trace["reads"].append((int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4], 16)))
            elif parts[0] == "READY":
                trace["ready"].append((int(parts[1]), int(parts[2])))
            elif parts[0] == "CASE":
                entry = trace["cases"].setdefault(int(parts[1]), {})
                entry[parts[2]] = [int(p) for p in parts[3:]]
        except (IndexError, ValueError):
            raise CannotRun("unparsed line: %s" % line)
    if not trace["jobs"]:
        raise CannotRun("no job beat was accepted")
    return trace


def job_list(trace):
    jobs = []
    current = None
    for edge, round_index, ready, beat in trace["jobs"]:
        fields = pdu.decode_job_beat(beat)
        if current is None:
            key = (fields["tag"], fields["escalated"], 0 if fields["escalated"] else fields["bin"])
            current = {"edge": edge, "round": round_index, "key": key, "ready": ready, "beats": []}
        current["beats"].append(beat)
        if fields["last"]:
            jobs.append(current)
            current = None
    return jobs


# the rule under test: a job is outstanding from the edge that accepts its first beat, and
# a return accepted at that edge already finds it
def replay_returns(jobs, trace, generation):
    events = [(job["edge"], 0, i) for i, job in enumerate(jobs)]
    events += [(edge, 1, i) for i, (edge, _) in enumerate(trace["returns"])]
    outstanding = {}
    applied = {}
    verdicts = []
    for edge, kind, index in sorted(events):
        if kind == 0:
            outstanding[jobs[index]["key"]] = jobs[index]
            continue
        fields = pdu.decode_return_beat(trace["returns"][index][1])
        key = (fields["tag"], fields["escalated"], 0 if fields["escalated"] else fields["bin"])
        if fields["generation"] != generation:
            verdicts.append("stale")
            continue
        job = outstanding.get(key)
        if job is None:
            verdicts.append("unmatched")
            continue
        verdicts.append("matched")
        if fields["present"]:
            record = pdu.decode_correction_record(fields["record"])
            if record["row"] < pdu.DATA_ROWS:
                words = applied.setdefault(job["round"], {})
                word = pdu.reorder_word_index(record["basis"], record["row"], record["half"])
                mask = record["mask"] & (0x7FF if record["half"] else 0xFFF)
                words[word] = words.get(word, 0) ^ mask
        if fields["done"]:
            del outstanding[key]
    return verdicts, applied


def south_rounds(trace):
    rounds = []
    current = []
    for _, record in trace["south"]:
        current.append(record)
        if (record >> 26) & 3 == pdu.KIND_ROUND_END:
            rounds.append(current)
            current = []
    return rounds, current


def expected_round(round_index, local_rounds, applied):
    words = dict(local_rounds[round_index]) if round_index < len(local_rounds) else {}
    for word, mask in applied.get(round_index, {}).items():
        words[word] = words.get(word, 0) ^ mask
    records = []
    for word in sorted(words):
        if words[word]:
            basis_bit, rest = divmod(word, 46)
            row, half = divmod(rest, 2)
            records.append(pdu.correction_record(round_index, pdu.KIND_LOCAL, basis_bit, row, half, words[word]))
    records.append(pdu.round_end_record(round_index))
    return records


def early_beat(round_index, generation):
    record = pdu.correction_record(0, pdu.KIND_RETURNED, 0, 11, 0, EARLY_MASK)
    return pdu.return_beat(round_index, False, CASE_BIN, True, record, generation)


def word_masks(records):
    masks = {}
    for record in records:
        fields = pdu.decode_correction_record(record)
        if fields["kind"] == pdu.KIND_LOCAL:
            masks[pdu.reorder_word_index(fields["basis"], fields["row"], fields["half"])] = fields["mask"]
    return masks


def describe_word(word):
    basis_bit, rest = divmod(word, 46)
    row, half = divmod(rest, 2)
    return "basis %d row %d half %d" % (basis_bit, row, half)


def round_differences(seen, want):
    found = []
    seen_masks, want_masks = word_masks(seen), word_masks(want)
    for word in sorted(set(seen_masks) | set(want_masks)):
        if seen_masks.get(word, 0) != want_masks.get(word, 0):
            found.append("%s %03x, expected %03x" % (describe_word(word), seen_masks.get(word, 0),
                                                     want_masks.get(word, 0)))
    if seen[-1] != want[-1]:
        found.append("ends with %08x, expected %08x" % (seen[-1], want[-1]))
    if not found and seen != want:
        found.append("records out of word order")
    return found


def ready_low_after(trace, edge):
    # cycles after the edge until e_cor_ready rises again
    low = False
    for changed, ready in trace["ready"]:
        if changed <= edge + 1:
            low = not ready
        elif ready:
            return changed - edge - 1 if low else 0
    return 0


class Expectation:

    def __init__(self, trace):
        self.trace = trace
        self.jobs = job_list(trace)
        self.generation = pdu.decode_job_beat(self.jobs[0]["beats"][0])["generation"]
        self.model = run_model(self.generation)
        problems = check_plan(self.model)
        if problems:
            raise CannotRun("; ".join(problems))
        self.verdicts, applied = replay_returns(self.jobs, trace, self.generation)
        local_rounds = local_words(self.model)
        self.expected = [expected_round(r, local_rounds, applied) for r in range(DECIDED_ROUNDS)]
        self.rounds, self.loose = south_rounds(trace)

    def unmatched_before(self, edge):
        return sum(1 for (e, _), verdict in zip(self.trace["returns"], self.verdicts)
                   if verdict == "unmatched" and e < edge)

    def read_problems(self, reads):
        found = []
        for start, _, address, value in reads:
            count = self.unmatched_before(start)
            if address == REGISTER_UNMATCHED and value != count:
                found.append("UNMATCHED_RETURNS read %d at cycle %d, expected %d" % (value, start, count))
            if address == REGISTER_STATUS:
                want = (int(count > 0) << 2) | (self.generation << 4)
                if value != want:
                    found.append("STATUS read %04x at cycle %d, expected %04x" % (value, start, want))
        return found

    def round_problems(self, round_index):
        if round_index >= len(self.rounds):
            return ["the round was not released"]
        differences = round_differences(self.rounds[round_index], self.expected[round_index])
        return ["south differs: " + ", ".join(differences)] if differences else []


def judge_jobs(expectation):
    observed = [beat for job in expectation.jobs for beat in job["beats"]]
    expected = [beat for job in expectation.model.jobs for beat in job.beats]
    if observed == expected:
        return True, "%d job beats in %d jobs as the model sends them" % (len(observed), len(expectation.jobs))
    first = next((i for i, (a, b) in enumerate(zip(observed, expected)) if a != b), min(len(observed), len(expected)))
    return False, "job beats differ from the model from beat %d (%d seen, %d expected)" % (
        first, len(observed), len(expected))


def judge_case(expectation, index, round_index, offset):
    trace = expectation.trace
    name = "case %d, round %d, %s" % (index, round_index, describe_offset(offset))
    marks = trace["cases"].get(index, {})
    if "START" not in marks or "END" not in marks:
        return False, name + ": did not run to its end"
    start, end = marks["START"][0], marks["END"][0]
    if "NOSETUP" in marks:
        return False, name + ": not set up, the return path never stayed full up to the job's edge"
    beat = early_beat(round_index, expectation.generation)
    held = [job for job in expectation.jobs if job["round"] == round_index
            and job["key"] == (round_index & 15, 0, CASE_BIN)]
    early = [(i, e) for i, (e, data) in enumerate(trace["returns"])
             if "EARLY" in marks and e == marks["EARLY"][0] and data == beat]
    if len(held) != 1 or len(early) != 1:
        return False, name + ": not set up, the held job or the early return was not seen"
    attempts, fillers = marks["EARLY"][1], marks["EARLY"][2]

    # The early return is still in the input registers when the job's beat is taken if it
    # was the last return accepted and e_cor_ready was low at that edge.
    job_edge = held[0]["edge"]
    early_index, early_edge = early[0]
    setup = []
    if job_edge - early_edge != offset:
        setup.append("the job was accepted %+d edges from the return" % (job_edge - early_edge))
    if offset > 0 and (held[0]["ready"] or any(early_edge < e <= job_edge for e, _ in trace["returns"])):
        setup.append("the early return was not waiting in the input registers at the job's edge")
    if setup:
        return False, name + ": not set up, " + ", ".join(setup)

    notes = []
    want = "unmatched" if offset > 0 else "matched"
    if expectation.verdicts[early_index] != want:
        notes.append("the rule makes the early return %s" % expectation.verdicts[early_index])
    notes += expectation.round_problems(round_index)
    if "RESCUE" in marks:
        notes.append("the job was still open long after its last return and was closed by hand")
    reads = [read for read in trace["reads"] if start <= read[0] < end]
    notes += expectation.read_problems(reads)

    if round_index < len(expectation.rounds):
        seen = word_masks(expectation.rounds[round_index]).get(CASE_WORD, 0)
        outcome = {EARLY_MASK: "early record applied", OWN_MASK: "own record applied",
                   EARLY_MASK ^ OWN_MASK: "both records applied"}.get(seen, "case word %03x" % seen)
    else:
        outcome = "not released"
    counts = " -> ".join(str(value) for _, _, address, value in reads if address == REGISTER_UNMATCHED)
    text = "%s: %s, UNMATCHED_RETURNS %s, return path full for %d cycles after the early return" % (
        name, outcome, counts, ready_low_after(trace, early_edge))
    text += " (attempt %d, %d records ahead)" % (attempts, fillers)
    if notes:
        return False, text + "; " + "; ".join(notes)
    return True, text


def judge_rest(expectation):
    trace = expectation.trace
    windows = [(marks["START"][0], marks["END"][0]) for marks in trace["cases"].values()
               if "START" in marks and "END" in marks]
    problems = []
    for r in range(DECIDED_ROUNDS):
        if r not in CASE_ROUNDS:
            problems += ["round %d: %s" % (r, p) for p in expectation.round_problems(r)]
    if len(expectation.rounds) > DECIDED_ROUNDS or expectation.loose:
        problems.append("%d rounds and %d loose records on south" % (len(expectation.rounds), len(expectation.loose)))
    reads = [read for read in trace["reads"] if not any(a <= read[0] < b for a, b in windows)]
    problems += expectation.read_problems(reads)
    if problems:
        return False, "other rounds and reads: " + "; ".join(problems)
    return True, "the %d other rounds released as expected, %d reads outside the cases as expected" % (
        DECIDED_ROUNDS - len(CASE_ROUNDS), len(reads))


def judge(trace):
    expectation = Expectation(trace)
    results = [judge_jobs(expectation)]
    for index, (round_index, offset) in enumerate(CASES):
        results.append(judge_case(expectation, index, round_index, offset))
    results.append(judge_rest(expectation))
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Returns accepted before their job's first beat, while returns wait in the reorder")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "early_return")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--without-backlog", action="store_true",
                        help="send no records ahead of the early return, so that the early cases must fail as not set up")
    arguments = parser.parse_args()
    arguments.rtl = arguments.rtl.resolve()
    folder = arguments.build.resolve()

    start = time.monotonic()
    try:
        folder.mkdir(parents=True, exist_ok=True)
        problems = check_plan(run_model(0))
        if problems:
            raise CannotRun("; ".join(problems))
        north, cases = write_inputs(folder)
        lines = simulate(arguments, folder, north, cases)
        results = judge(parse(lines))
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("time %.0f s" % (time.monotonic() - start))
        print("0 passed, 1 failed")
        return 1

    print("rtl %s" % arguments.rtl)
    for good, text in results:
        print("%s %s" % ("pass" if good else "FAIL", text))
    passed = sum(1 for good, _ in results if good)
    failed = len(results) - passed
    print("time %.0f s" % (time.monotonic() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
