#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HOOK = ROOT / "tools" / "sram_model.mk"
MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
BENCH = ROOT / "tests" / "sram_model_tb.sv"


class CannotRun(Exception):
    pass


def simulate(arguments):
    if shutil.which("make") is None:
        raise CannotRun("make not found")
    for path in (HOOK, arguments.model, BENCH):
        if not path.exists():
            raise CannotRun("%s not found" % path)
    command = ["make", "-s", "-f", str(HOOK), "sram-model-run", "SRAM_MODEL_BUILD=" + str(arguments.build),
               "SRAM_MODEL_FILE=" + str(arguments.model)]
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
        description="Directed check of the SRAM model: a read of a word that port 0 writes in the same cycle")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "sram_model")
    parser.add_argument("--model", type=Path, default=MODEL,
                        help="another model file, to show that one that spoils the unwritten bytes fails")
    parser.add_argument("--timeout", type=int, default=60)
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)
    arguments.model = arguments.model.resolve()

    start = time.monotonic()
    try:
        status, lines, log = simulate(arguments)
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("0 passed, 1 failed")
        return 1

    done = [m for m in (re.match(r"SRAMCHECK DONE (\d+) same-cycle reads, (\d+) errors", line) for line in lines) if m]
    counted = [m for m in (re.match(r"SRAM \S+: (\d+) reads of a word that port 0 wrote in the same cycle", line)
                           for line in lines) if m]
    written = [line for line in lines if line.startswith("SRAMCHECK written bytes")]
    errors = [line for line in lines if "ERROR" in line or line.startswith("%Error")]

    problems = []
    if not done:
        problems.append("the bench gave no summary (exit %d, %s)" % (status, log))
        problems += ["  " + line for line in lines[-15:]]
    elif not counted:
        problems.append("the model reported no count of same-cycle reads (%s)" % log)
    elif int(counted[0].group(1)) != int(done[0].group(1)):
        problems.append("the model counted %s same-cycle reads, the bench made %s" %
                        (counted[0].group(1), done[0].group(1)))
    problems += errors
    if status != 0 and not problems:
        problems.append("the simulator exited with %d (%s)" % (status, log))

    for line in written:
        print(line[len("SRAMCHECK "):])
    if done:
        print("unwritten bytes checked in %s same-cycle reads" % done[0].group(1))
    for line in problems:
        print(line)
    print("time %.0f s" % (time.monotonic() - start))
    if problems:
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
