#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from collections import OrderedDict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HOOK = ROOT / "tools" / "control_reset.mk"
BENCH = ROOT / "tests" / "control_reset_tb.sv"
RTL_FILES = ("common/pdu_sync2.sv", "common/pdu_reset_sync.sv", "common/pdu_reset_stage.sv",
             "top/pdu_ring_node.sv", "top/pdu_control_core.sv")

SET = re.compile(r"CONTROLRESET set (\S+) value=([\d.,]+) request=([\d.]+) down=([\d.]+) status=([\d.]+) "
                 r"return=([\d.]+) bound=([\d.]+)$")
REFERENCE = re.compile(r"CONTROLRESET reference set=(?P<set>\S+) pair=(?P<old>[0-9a-f]{4}):(?P<new>[0-9a-f]{4}) "
                       r"start=(?P<start>[\d.]+) capture=(?P<capture>-?[\d.]+) answered=(?P<answered>-?[\d.]+) "
                       r"values=(?P<values>\S+) result=(?P<result>pass|miss)(?: problem=(?P<problem>\S+))?$")
TRIAL = re.compile(r"CONTROLRESET trial set=(?P<set>\S+) pair=(?P<old>[0-9a-f]{4}):(?P<new>[0-9a-f]{4}) "
                   r"start=(?P<start>[\d.]+) cycle=(?P<cycle>-?\d+) phase=(?P<phase>[\d.]+) values=(?P<values>\S+) "
                   r"foreign=(?P<foreign>\S+) settled=(?P<settled>-?[\d.]+) answered=(?P<answered>[01]) "
                   r"result=(?P<result>pass|miss)(?: problem=(?P<problem>\S+))?$")
DONE = re.compile(r"CONTROLRESET done trials=(\d+) misses=(\d+) expected=(\d+) reset_bound=(\d+)$")
BENCH_ERROR = re.compile(r"CONTROLRESET error (.*)$")


class CannotRun(Exception):
    pass


def key(match):
    return (match["set"], match["old"], match["new"], match["start"])


def simulate(arguments):
    if shutil.which("make") is None:
        raise CannotRun("make not found")
    for path in [HOOK, BENCH] + [arguments.rtl / name for name in RTL_FILES]:
        if not path.exists():
            raise CannotRun("%s not found" % path)
    command = ["make", "-s", "-f", str(HOOK), "control-reset-run", "CONTROL_RESET_RTL=" + str(arguments.rtl),
               "CONTROL_RESET_BUILD=" + str(arguments.build)]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation ran past %d s" % arguments.timeout)
    log = arguments.build / "sim.log"
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines(), log


def main():
    parser = argparse.ArgumentParser(
        description="Ring reset around the core's capture of a CONTROL write, with skewed crossing delays")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl",
                        help="the RTL folder, with common/ and top/, for example that of a mended node or core")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "control_reset")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    arguments.rtl = arguments.rtl.resolve()
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)

    began = time.monotonic()
    try:
        status, lines, log = simulate(arguments)
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("0 passed, 1 failed")
        return 1

    problems = []
    sets = OrderedDict()
    references = {}
    trials = []
    done = None
    for line in lines:
        if "CONTROLRESET" not in line:
            if re.search(r"\berror\b|\bfatal\b", line, re.IGNORECASE):
                problems.append("simulator: " + line.strip())
            continue
        line = line.strip()
        match = SET.match(line)
        if match:
            sets[match.group(1)] = match
            continue
        match = REFERENCE.match(line)
        if match:
            references[key(match)] = match
            continue
        match = TRIAL.match(line)
        if match:
            trials.append(match)
            continue
        match = DONE.match(line)
        if match:
            done = match
            continue
        match = BENCH_ERROR.match(line)
        if match:
            problems.append("bench: " + match.group(1))
            continue
        problems.append("unparsed line: " + line)

    # every trial needs its set, its reference and the bench's own count
    if done is None:
        problems.append("the bench gave no summary (exit %d, %s)" % (status, log))
        problems += ["  " + line for line in lines[-15:]]
    else:
        counted, missed, expected = (int(done.group(i)) for i in (1, 2, 3))
        if counted != expected or len(trials) != expected or expected == 0:
            problems.append("%d trial lines, the bench counted %d and planned %d" % (len(trials), counted, expected))
        if missed != sum(1 for trial in trials if trial["result"] == "miss"):
            problems.append("the bench counted %d misses, its lines show another number" % missed)
    for reference in references.values():
        if reference["result"] != "pass":
            problems.append("reference set=%s pair=%s:%s start=%s missed (%s), so its trials do not sit around the "
                            "capture" % (key(reference) + (reference["problem"] or "foreign value",)))
    for trial in trials:
        if trial["set"] not in sets:
            problems.append("trial of set %s, whose delays the bench did not give" % trial["set"])
        if key(trial) not in references:
            problems.append("trial of set=%s pair=%s:%s start=%s has no reference" % key(trial))
    if status != 0:
        problems.append("the simulator exited with %d (%s)" % (status, log))

    # delays and outcomes
    print("rtl %s" % arguments.rtl)
    print("%-10s %-19s %-7s %-5s %-6s %-6s %-26s %6s %6s" %
          ("set", "bits 0-3 (ns)", "request", "down", "status", "return", "capture (ns)", "trials", "missed"))
    for name, entry in sets.items():
        own = [trial for trial in trials if trial["set"] == name]
        captures = sorted({reference["capture"] for reference in references.values() if reference["set"] == name})
        print("%-10s %-19s %-7s %-5s %-6s %-6s %-26s %6d %6d" %
              (name, entry.group(2), entry.group(3), entry.group(4), entry.group(5), entry.group(6),
               ",".join(captures), len(own), sum(1 for trial in own if trial["result"] == "miss")))

    misses = OrderedDict()
    for trial in trials:
        if trial["result"] == "miss":
            misses.setdefault(key(trial) + (trial["cycle"],), []).append(trial)

    # starts of the core clock that missed in the same phases share a line
    lines_out = OrderedDict()
    for (name, old, new, start, cycle), group in misses.items():
        phases = ",".join(trial["phase"] for trial in group)
        lines_out.setdefault((name, old, new, cycle, phases), []).append(group)
    if lines_out:
        print("missed trials, by cycle from the capture edge, with the values that the core took and those that "
              "the ring never held")
        for (name, old, new, cycle, phases), groups in lines_out.items():
            group = [trial for part in groups for trial in part]
            starts = ",".join(part[0]["start"] for part in groups)
            taken = sorted({trial["values"] for trial in group})
            foreign = sorted({value for trial in group for value in trial["foreign"].split(",") if value != "-"})
            reasons = sorted({trial["problem"] for trial in group if trial["problem"]})
            print("  %-10s %s>%s starts %s cycle %s phases %s values %s never held %s%s" %
                  (name, old, new, starts, cycle, phases, " ".join(taken),
                   ",".join(foreign) or "-", (" " + ",".join(reasons)) if reasons else ""))
    settled = [float(trial["settled"]) for trial in trials]
    if settled and done is not None:
        print("the core's copy last changed at most %.2f ring cycles after ring_rst_n rose (bound %s)" %
              (max(settled), done.group(4)))

    for line in OrderedDict.fromkeys(problems):
        print(line)
    print("time %.0f s" % (time.monotonic() - began))
    missed_count = sum(len(group) for group in misses.values())
    print("%d trials, %d missed" % (len(trials), missed_count))
    if problems or missed_count:
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
