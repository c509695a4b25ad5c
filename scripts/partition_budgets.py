#!/usr/bin/env python3
"""Holds the top's share of every partition port, from flat timing, to the partition's port budgets."""

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

# port groups in the order of the partition's constraints
GROUPS = [
    ("row control", ["syn_valid", "syn_last"]),
    ("rows", ["syn_tag[*]", "syn_data[*]"]),
    ("row ready", ["syn_ready"]),
    ("events", ["evt_valid", "evt_keep[*]", "evt_data[*]", "evt_last"]),
    ("event ready", ["evt_ready"]),
    ("corrections", ["cor_valid", "cor_keep", "cor_data[*]", "cor_last"]),
    ("correction ready", ["cor_ready"]),
    ("control", ["core_rst_n", "rule_enable[*]"]),
    ("quadrant", ["quadrant[*]"]),
    ("scan in", ["scan_en", "scan_mode", "scan_in[*]"]),
    ("scan out", ["scan_out[*]"]),
]
SLACK = 1e-4


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return name
    return re.sub(r"\[\d+\]$", "", port)


def budgets(path, mode, port, direction):
    """The (least, most) delay outside the partition that its constraints assume, first match binding."""
    with open(path, "rb") as source:
        entries = tomllib.load(source).get("timing", {}).get("port", [])
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in entries:
        if mode in entry.get("modes", [mode]) and key in entry and fnmatch.fnmatchcase(port, entry["name"]):
            return tuple(entry[key])
    return None


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        sys.exit(f"partition_budgets: {where} holds '{text}', not a time")
    return value


def read_ports(path):
    """Clock arrivals per instance, the period, and each pin's late and early figures."""
    if not os.path.isfile(path):
        sys.exit(f"partition_budgets: no flat timing figures at {path}")
    clocks, ports, period = {}, {}, None
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"partition_budgets: {path}: malformed line '{line.strip()}'")
            instance, port, direction, late, early, _ = fields
            if instance == "@period":
                period = number(late, f"{path} period")
            elif port == "@clock":
                clocks[instance] = (number(late, f"{path} {instance}"), number(early, f"{path} {instance}"))
            else:
                ports[(instance, port)] = (direction, late, early)
    if period is None or not clocks or not ports:
        sys.exit(f"partition_budgets: {path} lacks the period, the clock arrivals or the ports")
    return clocks, period, ports


def shares(clocks, period, ports):
    """The delay outside each pin, at its latest and earliest, against the mean clock arrival."""
    found = {}
    for (instance, port), (direction, late, early) in ports.items():
        if late in ("untimed", "unconnected"):
            found[(instance, port)] = (direction, late)
            continue
        late, early = number(late, f"{instance}/{port}"), number(early, f"{instance}/{port}")
        mean_late, mean_early = clocks[instance]
        if direction == "input":
            found[(instance, port)] = (direction, (late - mean_late, early - mean_early))
        else:
            found[(instance, port)] = (direction, (period + mean_early - late, mean_late - early))
    return found


def budget_lines(path):
    """The budgets as the configuration gives them, in its order."""
    with open(path, "rb") as source:
        entries = tomllib.load(source).get("timing", {}).get("port", [])
    lines = [f"budgets of {path}, first match binding; delay outside the partition, least..most, ns",
             f"  {'ports':12s} {'modes':10s} {'input':>10s} {'output':>10s}"]
    for entry in entries:
        shown = [f"{entry[key][0]:.1f}..{entry[key][1]:.1f}" if key in entry else "-" for key in ("input_ns", "output_ns")]
        lines.append(f"  {entry['name']:12s} {','.join(entry.get('modes', ['all'])):10s} {shown[0]:>10s} {shown[1]:>10s}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat timing folder with one MODE.CORNER folder a session")
    parser.add_argument("--limits", default="signoff/pdu_quad.toml", help="the partition's sign-off configuration")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--output", help="also write the budgets and the tables to this file")
    args = parser.parse_args()

    lines = []

    def show(line=""):
        print(line)
        lines.append(line)

    def write():
        if args.output:
            with open(args.output, "w") as target:
                target.write(f"# written by scripts/partition_budgets.py from {args.flat} and {args.limits}\n\n")
                target.write("\n".join(budget_lines(args.limits) + lines) + "\n")

    failures = []
    for mode in args.modes:
        worst = {}
        quiet = {}
        instances = None
        for corner in args.corners:
            clocks, period, ports = read_ports(os.path.join(args.flat, f"{mode}.{corner}", "ports.tsv"))
            if instances is not None and set(clocks) != instances:
                sys.exit(f"partition_budgets: {mode} {corner} has other instances than the corners before")
            instances = set(clocks)
            for (instance, port), (direction, figure) in shares(clocks, period, ports).items():
                if isinstance(figure, str):
                    quiet.setdefault((instance, port), figure)
                    continue
                quiet.pop((instance, port), None)
                limit = budgets(args.limits, mode, port, direction)
                if limit is None:
                    sys.exit(f"partition_budgets: no budget for {direction} {port} in {mode}")
                key = (group_of(port), direction, instance)
                latest, earliest = figure
                entry = worst.setdefault(key, {"limit": limit, "late": None, "early": None})
                if entry["late"] is None or latest - limit[1] > entry["late"][0] - entry["limit"][1]:
                    entry["late"] = (latest, port, corner)
                if entry["early"] is None or earliest - limit[0] < entry["early"][0] - entry["limit"][0]:
                    entry["early"] = (earliest, port, corner)
                if latest > limit[1] + SLACK:
                    failures.append((latest - limit[1], f"{mode} {corner} {instance}/{port}: {latest:.3f} ns outside, "
                                                        f"budget {limit[1]:.1f}"))
                if earliest < limit[0] - SLACK:
                    failures.append((limit[0] - earliest, f"{mode} {corner} {instance}/{port}: {earliest:.3f} ns "
                                                          f"at the earliest, budget at least {limit[0]:.1f}"))

        # one table per mode: the worst pin of each group, latest and earliest over the corners
        order = sorted(instances)
        show(f"{mode}: time outside the partition from the mean clock arrival of its registers, ns "
             f"(latest / earliest over {', '.join(args.corners)})")
        show(f"  {'group':17s} {'dir':6s} {'budget':>10s}  " + "  ".join(f"{name:>13s}" for name in order))
        names = [name for name, _ in GROUPS]
        for group, direction in sorted({(g, d) for g, d, _ in worst},
                                       key=lambda item: (names.index(item[0]) if item[0] in names else 99, item)):
            limit = worst[(group, direction, order[0])]["limit"] if (group, direction, order[0]) in worst else None
            cells = []
            for instance in order:
                entry = worst.get((group, direction, instance))
                if entry is None:
                    cells.append(f"{'-':>13s}")
                    continue
                mark = "!" if entry["late"][0] > entry["limit"][1] + SLACK or entry["early"][0] < entry["limit"][0] - SLACK else " "
                cells.append(f"{entry['late'][0]:6.2f}/{entry['early'][0]:5.2f}{mark}")
            budget = f"{limit[0]:.1f}..{limit[1]:.1f}" if limit else "-"
            show(f"  {group:17s} {direction:6s} {budget:>10s}  " + "  ".join(cells))
        for instance in order:
            untimed = sorted(port for (owner, port), kind in quiet.items() if owner == instance)
            if untimed:
                show(f"  {instance}: {len(untimed)} pins without a timed path "
                     f"({', '.join(untimed[:6])}{', ...' if len(untimed) > 6 else ''})")
        show()

    if failures:
        show(f"partition_budgets: {len(failures)} pin figures over their budget, the worst:")
        for _, line in sorted(failures, reverse=True)[:20]:
            show(f"  {line}")
        write()
        return 1
    show("partition_budgets: every timed pin of every instance within its budget")
    write()
    return 0


if __name__ == "__main__":
    sys.exit(main())
