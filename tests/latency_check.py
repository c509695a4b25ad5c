#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pdu_model as pdu

QUADRANT_NAMES = ("NW", "NE", "SW", "SE")
KIT_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
BOUND = 11

# one isolated event a case: first and last rows of each quadrant, the quadrant seam
# columns 11 and 12, and the bin seam columns 5, 6, 17 and 18
CASES = (
    ("first row", 1, 0),
    ("seam column", 11, 4),
    ("last row, bin seam", 6, 11),
    ("bin seam", 5, 7),
    ("first row", 13, 0),
    ("seam column", 12, 7),
    ("last row, east edge", 23, 11),
    ("bin seam", 17, 3),
    ("first row, west edge", 0, 12),
    ("seam column", 11, 17),
    ("last row", 2, 23),
    ("last row, bin seam", 6, 23),
    ("first row, seam column", 12, 12),
    ("last row, seam column", 12, 23),
    ("bin seam", 18, 15),
    ("last row", 22, 23),
)


class CannotRun(Exception):
    pass


def case_table():
    table = []
    for index, (label, x, y) in enumerate(CASES):
        if not pdu.is_present(x, y):
            raise CannotRun("case %d at (%d, %d) is not a stabilizer" % (index, x, y))
        table.append({
            "index": index,
            "label": label,
            "site": (x, y),
            "position": pdu.position(x, y),
            "quadrant": pdu.owner(x, y),
            "bin": pdu.bin_of(x, y),
            "byte": pdu.bin_byte(x, y),
        })
    return table


def build(folder, jobs):
    if shutil.which("verilator") is None:
        raise CannotRun("verilator not found")
    sources = []
    for part in ("common", "quad", "top"):
        found = sorted((ROOT / "rtl" / part).glob("*.sv"))
        if not found:
            raise CannotRun("no sources in rtl/%s" % part)
        sources += found
    models = [SRAM_MODEL, KIT_MODELS / "primitives.v", KIT_MODELS / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.exists():
            raise CannotRun("model %s not found" % model)

    objects = folder / "obj"
    # the C++ is compiled unoptimised because its compile time is most of the run and the simulation is short
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "latency_tb",
        "-j", str(jobs), "--Mdir", str(objects), "-o", "latency_tb",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        str(ROOT / "tests" / "latency_tb.sv"),
    ] + [str(s) for s in sources + models]
    log = folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CannotRun("build failed (%s)\n%s" % (log, tail))
    return objects / "latency_tb"


def simulate(binary, folder, table, arguments):
    case_file = folder / "cases.txt"
    case_file.write_text("".join("%d %d %d %d %02x\n" % (c["index"], c["position"], c["quadrant"], c["bin"], c["byte"])
                                 for c in table))
    try:
        result = subprocess.run([str(binary), "+cases=" + str(case_file), "+event_round=%d" % arguments.event_round],
                                cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation ran past %d s" % arguments.timeout)
    (folder / "sim.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0 or errors or not any(line.startswith("DONE") for line in lines):
        raise CannotRun("simulation did not finish (%s)%s" % (folder / "sim.log", "".join("\n  " + e for e in errors)))

    seen = {}
    for line in lines:
        parts = line.split()
        if parts and parts[0] == "CASE":
            values = [int(p) for p in parts[1:]]
            seen[values[0]] = {
                "shift": values[1:5],
                "write": values[5],
                "address": values[6],
                "lane": values[7],
                "stored": values[8],
                "extra": values[9],
                "early": values[10],
            }
    return seen


def judge(case, seen, bound):
    name = "%s %-24s (%2d, %2d) bin %d byte %2d" % (QUADRANT_NAMES[case["quadrant"]], case["label"],
                                                    case["site"][0], case["site"][1], case["bin"], case["byte"])
    if seen is None:
        return name + ": no result", None, False
    shift = seen["shift"][case["quadrant"]]
    problems = []
    if shift < 0:
        problems.append("its round never left the window")
    if seen["write"] < 0:
        problems.append("its byte was never written")
    elif not seen["stored"]:
        problems.append("the macro does not hold the byte after the write")
    if seen["early"]:
        problems.append("%d bytes written before the shift" % seen["early"])
    if seen["extra"]:
        problems.append("%d other bytes written" % seen["extra"])
    if problems:
        return name + ": " + ", ".join(problems), None, False

    latency = seen["write"] - shift
    text = "%s: %2d cycles (shift at edge %d, write at edge %d, word %d lane %d)" % (
        name, latency, shift, seen["write"], seen["address"], seen["lane"])
    others = {s for s in seen["shift"] if s >= 0}
    if len(others) > 1:
        text += ", partitions shifted at edges %s" % sorted(others)
    if latency > bound:
        text += ", over %d" % bound
    return text, latency, latency <= bound


def main():
    parser = argparse.ArgumentParser(description="Latency of an isolated residual event on the RTL")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "latency")
    parser.add_argument("--bound", type=int, default=BOUND, help="cycles allowed from the window shift to the write")
    parser.add_argument("--event-round", type=int, default=1, choices=range(0, 5),
                        help="real round that holds the event, 0 to 4 since no slot is released")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=60)
    arguments = parser.parse_args()
    folder = arguments.build.resolve()

    start = time.monotonic()
    passed = failed = 0
    try:
        table = case_table()
        folder.mkdir(parents=True, exist_ok=True)
        binary = build(folder, arguments.jobs)
        seen = simulate(binary, folder, table, arguments)
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("0 passed, 1 failed")
        return 1

    worst = None
    for case in table:
        text, latency, good = judge(case, seen.get(case["index"]), arguments.bound)
        print(text)
        if good:
            passed += 1
        else:
            failed += 1
        if latency is not None and (worst is None or latency > worst[0]):
            worst = (latency, case)
    if worst is None:
        print("worst: none measured")
    else:
        latency, case = worst
        print("worst %d cycles, %s (%d, %d), bound %d" % (latency, QUADRANT_NAMES[case["quadrant"]],
                                                         case["site"][0], case["site"][1], arguments.bound))
    print("time %.0f s" % (time.monotonic() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
