#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
STAGES = ["6_final", "5_3_repair", "5_2_route", "5_1_grt", "4_cts", "3_place"]
LOGS = {"6_final": "final", "5_3_repair": "repair", "5_2_route": "route", "5_1_grt": "grt", "4_cts": "cts", "3_place": "place"}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def last_stage(folder):
    for stage in STAGES:
        log = folder / "logs" / (LOGS[stage] + ".log")
        if log.exists():
            text = log.read_text(errors="replace")
            # the routing stages add their own figures after hold_wns, drc among them
            found = re.findall(r"^report: (\S+) cells (\d+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+)((?: \w+ \S+)*)$",
                               text, re.M)
            if not found:
                raise ValueError("%s has no report line" % log)
            name, cells, wns, tns, hold, more = found[-1]
            figures = dict(zip(more.split()[::2], more.split()[1::2]))
            violations = re.findall(r"Number of violations = (\d+)", text) or ([figures["drc"]] if "drc" in figures else [])
            return name, int(cells), float(wns), float(tns), float(hold), int(violations[-1]) if violations else None
    raise ValueError("no stage log in %s" % folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    args = parser.parse_args()
    listed = pending_keys(pathlib.Path(args.pending))
    passed = failed = 0
    for level in args.levels:
        try:
            stage, cells, wns, tns, hold, violations = last_stage(pathlib.Path(args.build) / level)
        except (OSError, ValueError) as error:
            print("FAIL %s: cannot read the flow's figures: %s" % (level, error))
            failed += 1
            continue
        print("%s %s: cells %d, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, router violations %s" % (
            level, stage, cells, wns, tns, hold, "n/a" if violations is None else violations))
        misses = []
        if wns < 0:
            misses.append(("flow_setup_" + level, "setup WNS %.3f ns" % wns))
        if hold < 0:
            misses.append(("flow_hold_" + level, "hold WNS %.3f ns" % hold))
        if violations:
            misses.append(("flow_drc_" + level, "%d router violations" % violations))
        for key, text in misses:
            if key in listed:
                print("  open, listed as %s: %s" % (key, text))
            else:
                print("FAIL %s: %s, not listed in signoff/pending as %s" % (level, text, key))
                failed += 1
        if not [m for m in misses if m[0] not in listed]:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
