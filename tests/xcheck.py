#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HOOK = ROOT / "tools" / "xcheck.mk"
SPOILABLE = ("n_syn_valid", "n_syn_last", "e_job_ready", "e_cor_valid", "s_cor_ready", "w_rin_valid",
             "w_rout_ready", "scan_en", "scan_mode")


class CannotRun(Exception):
    pass


def simulate(arguments):
    if shutil.which("make") is None:
        raise CannotRun("make not found")
    if not HOOK.exists():
        raise CannotRun("%s not found" % HOOK)
    plusargs = []
    if arguments.skip_reset:
        plusargs.append("+skip_reset=" + arguments.skip_reset)
    if arguments.x_input:
        plusargs.append("+x_input=" + arguments.x_input)
    command = ["make", "-s", "-f", str(HOOK), "xcheck-run", "XCHECK_BUILD=" + str(arguments.build),
               "XCHECK_SEED=%d" % arguments.seed, "XCHECK_PLUSARGS=" + " ".join(plusargs)]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation ran past %d s" % arguments.timeout)
    log = arguments.build / "sim.log"
    log.write_text(result.stdout)
    return result.returncode, result.stdout.splitlines(), log


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=110)
    parser.add_argument("--skip-reset", choices=("core", "ring"),
                        help="never assert this reset, to show that an unknown start fails")
    parser.add_argument("--x-input", choices=SPOILABLE,
                        help="hold this input unknown while checking, to show that an unknown output fails")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.build.mkdir(parents=True, exist_ok=True)

    start = time.monotonic()
    try:
        status, lines, log = simulate(arguments)
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("0 passed, 1 failed")
        return 1

    unknown = [line for line in lines if line.startswith("XCHECK unknown")]
    summary = [line for line in lines if re.match(r"XCHECK \d+ cycles checked", line)]
    counted = [int(m.group(1)) for m in (re.match(r"XCHECK (\d+) unknown samples", line) for line in lines) if m]
    errors = [line for line in lines if line.startswith("ERROR")]

    for line in unknown:
        print(line[len("XCHECK "):])
    for line in summary:
        print(line[len("XCHECK "):])
    problems = []
    if not summary or not counted:
        problems.append("the simulation gave no summary (exit %d, %s)" % (status, log))
        problems += ["  " + line for line in lines[-15:]]
    elif counted[0]:
        problems.append("%d unknown samples of control outputs" % counted[0])
    problems += errors
    if status != 0 and not problems:
        problems.append("the simulator exited with %d (%s)" % (status, log))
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
