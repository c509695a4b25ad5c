#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

CHANNEL_LIMIT_UM = 25.0
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SKIPPED_CELLS = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__tapvpwrvgnd_")


def settings(level, results=None):
    """Variables of the level's flow setup, read by Tcl itself, for the given results folder."""
    script = f"""
        set ::env(FLOW_HOME) [expr {{[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}}]
        set ::env(PDK_ROOT) [expr {{[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}}]
        source flow/{level}/setup.tcl
        set names [info vars]
        set found {{}}
        foreach name $names {{
            if {{[array exists $name] || $name in {{argv argv0 argc tcl_interactive env}}}} continue
            lappend found $name [set $name]
        }}
        puts $found
    """
    environment = dict(os.environ, RESULTS_DIR=results) if results else None
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                          env=environment).stdout
    words = tcl_words(text)
    return dict(zip(words[0::2], words[1::2]))


def tcl_words(text):
    """Splits a Tcl list into its words (braces and plain words)."""
    words, depth, word, started = [], 0, "", False
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if started:
                words.append(word)
            word, started = "", False
        else:
            word += char
            started = True
    if started:
        words.append(word)
    return words


def read_lef(paths):
    """Sizes and pin directions of the cells."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a DEF."""
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "blockages": [], "soft_blockages": [], "nets": {}}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count_x), float(step_x) / units))

    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "place": (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }

    for statement in section(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][words[1]] = {
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "special": "+ SPECIAL" in statement,
        }

    for statement in section(text, "BLOCKAGES"):
        if "+ PARTIAL" in statement or "- PLACEMENT" not in statement:
            continue
        kind = "soft_blockages" if "+ SOFT" in statement else "blockages"
        for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            design[kind].append([float(v) / units for v in box.groups()])

    for statement in section(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return design


def section(text, name):
    """The statements of one DEF section, each from its dash to its semicolon."""
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        return []
    statements = re.split(r";\s*\n", match.group(1))
    return [s.strip() for s in statements if s.strip().startswith("-")]


def box_of(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def covered_area(area, boxes):
    """Area of the part of one box that any of the others covers, each point counted once."""
    clipped = [[max(area[0], b[0]), max(area[1], b[1]), min(area[2], b[2]), min(area[3], b[3])] for b in boxes]
    clipped = [b for b in clipped if b[2] > b[0] and b[3] > b[1]]
    edges = sorted({x for b in clipped for x in (b[0], b[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        height, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        total += (right - left) * height
    return total


def is_scan_flop(master):
    return "__sdf" in master or "__sedf" in master


def unescape(name):
    return name.replace("\\", "")


def matches(name, pattern):
    """Glob match in which brackets are literal, as in the flow's port patterns."""
    text = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(text, unescape(name)) is not None


class Check:
    def __init__(self):
        self.failures = []

    def figure(self, text):
        print(f"  {text}")

    def expect(self, good, text):
        print(f"  {'ok  ' if good else 'FAIL'} {text}")
        if not good:
            self.failures.append(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/3_place.def)")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = f"build/{args.level}/3_place.def"
    if not os.path.isfile(args.def_file):
        sys.exit(f"check_floorplan: no placed DEF at {args.def_file}")

    # the setup finds the run-time views through the results folder
    build = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
    flow = settings(args.level, os.path.join(build, args.level))
    with open(f"signoff/{args.level}.limits.toml", "rb") as source:
        limits = tomllib.load(source)
    cell_lefs = tcl_words(flow["cell_lefs"])
    design = read_def(args.def_file)
    check = Check()
    cells = read_lef(cell_lefs + [os.path.join(build, name, f"{name}.lef")
                                  for name in tcl_words(flow.get("block_views", ""))])
    unknown = {c["master"] for c in design["components"].values() if c["master"] not in cells}
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(sorted(unknown))}")

    macros = {name: c for name, c in design["components"].items()
              if cells[c["master"]]["size"][1] > 10 * 2.72}
    standard = {name: c for name, c in design["components"].items() if name not in macros}
    unplaced = [name for name, c in design["components"].items() if c["place"] is None]
    print("placement")
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # Utilization is over the placeable area: rows less macros with their halos and less
    # all placement blockages. Soft ones count too, because the channels under them are
    # kept for routing and only repeaters may stand there.
    print("utilization")
    keepouts = []
    for name, macro in macros.items():
        box = box_of(macro, cells)
        left, bottom, right, top = macro["halo"] or [0.0] * 4
        keepouts.append((name, [box[0] - left, box[1] - bottom, box[2] + right, box[3] + top]))
    keepouts += [(f"blockage {index}", box) for index, box in enumerate(design["blockages"])]
    unplaceable = [box for _, box in keepouts] + design["soft_blockages"]
    core = placeable = 0.0
    for x, y, count, step in design["rows"]:
        row = [x, y, x + count * step, y + 2.72]
        area = (row[2] - row[0]) * (row[3] - row[1])
        core += area
        placeable += area - covered_area(row, unplaceable)
    cell_area = tap_area = 0.0
    for component in standard.values():
        if component["place"] is None:
            continue
        width, height = cells[component["master"]]["size"]
        if component["master"].startswith("sky130_fd_sc_hd__tapvpwrvgnd_"):
            tap_area += width * height
        elif not component["master"].startswith(SKIPPED_CELLS):
            cell_area += width * height
    utilization = (cell_area + tap_area) / placeable if placeable else 1.0
    check.figure(f"rows {core:.0f} um2, placeable {placeable:.0f} um2 "
                 f"({len(design['soft_blockages'])} soft placement blockages)")
    check.figure(f"cells {cell_area:.0f} um2, taps {tap_area:.0f} um2, {100 * cell_area / placeable:.1f}% without taps")
    check.expect(utilization <= float(flow["max_utilization"]),
                 f"utilization {100 * utilization:.1f}% at most {100 * float(flow['max_utilization']):.0f}%")

    # keep-outs
    print("keep-outs")
    core_box = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72]
    intruders = outside = 0
    channel_cells, channel_area = 0, 0.0
    for name, component in standard.items():
        if component["place"] is None:
            continue
        box = box_of(component, cells)
        if any(overlap(box, keepout) > 1e-6 for _, keepout in keepouts):
            intruders += 1
        if box[0] < core_box[0] - 1e-6 or box[1] < core_box[1] - 1e-6 \
                or box[2] > core_box[2] + 1e-6 or box[3] > core_box[3] + 1e-6:
            outside += 1
        if not component["master"].startswith(SKIPPED_CELLS) \
                and any(overlap(box, soft) > 1e-6 for soft in design["soft_blockages"]):
            channel_cells += 1
            channel_area += (box[2] - box[0]) * (box[3] - box[1])
    check.figure(f"{len(macros)} macros, {len(design['blockages'])} hard and "
                 f"{len(design['soft_blockages'])} soft placement blockages")
    check.figure(f"{channel_cells} cells ({channel_area:.0f} um2) stand under soft blockages, as repair may put them")
    check.expect(intruders == 0, f"no cell in a macro, its halo or a hard blockage ({intruders} found)")
    check.expect(outside == 0, f"no cell outside the core ({outside} found)")

    # channels between partitions
    print("channels")
    partitions = {name: box_of(c, cells) for name, c in macros.items()
                  if c["master"] in tcl_words(flow.get("block_views", ""))}
    if len(partitions) < 2:
        check.figure("no channels between partitions at this level")
    for a in sorted(partitions):
        for b in sorted(partitions):
            first, second = partitions[a], partitions[b]
            if a >= b:
                continue
            gap_x = max(first[0], second[0]) - min(first[2], second[2])
            gap_y = max(first[1], second[1]) - min(first[3], second[3])
            if gap_x > 0 and gap_y < 0:
                check.expect(gap_x <= CHANNEL_LIMIT_UM, f"channel {a} to {b}: {gap_x:.2f} um")
            elif gap_y > 0 and gap_x < 0:
                check.expect(gap_y <= CHANNEL_LIMIT_UM, f"channel {a} to {b}: {gap_y:.2f} um")
            elif gap_x <= 0 and gap_y <= 0:
                check.expect(False, f"{a} overlaps {b}")

    # macro orientation, by the floorplan's partition placements and SRAM slots
    print("macros")
    expected = dict(zip(*[iter(tcl_words(flow.get("partition_orientations", "")))] * 2))
    for name, slot in zip(*[iter(tcl_words(flow.get("sram_slots", "")))] * 2):
        expected[name] = tcl_words(slot)[-1]
    if not macros:
        check.figure("no macros at this level")
    for name, macro in sorted(macros.items()):
        orient = ORIENTATIONS[macro["place"][2]]
        owner = unescape(name)
        wanted = [o for key, o in expected.items() if owner == key or owner.startswith(key + ".")]
        check.expect(bool(wanted) and orient == wanted[0], f"{owner} {orient}, planned {wanted[0] if wanted else 'nothing'}")

    # pin sides
    print("pins")
    die = design["die"]
    sides = dict(zip(*[iter(tcl_words(flow["pin_sides"]))] * 2))
    patterns = {side: [p for group in tcl_words(groups) for p in tcl_words(group)] for side, groups in sides.items()}
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        edge = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
        wanted = [side for side, names in patterns.items()
                  if any(matches(name, p) for p in names)]
        if not wanted or not any(edge[side] for side in wanted):
            misplaced.append(f"{unescape(name)} at ({x:.2f}, {y:.2f})")
    for side, names in patterns.items():
        count = sum(1 for name in signal_pins if any(matches(name, p) for p in names))
        check.figure(f"{side}: {count} pins")
    check.expect(not misplaced, f"every signal pin on its side ({', '.join(misplaced[:5]) or 'none off'})")

    # routing layers
    print("layers")
    top_layer = limits["routing"]["top_layer"]
    layers = tcl_words(flow["routing_layers"].replace("-", " "))
    check.figure(f"signal routing {flow['routing_layers']}, clock {flow['clock_layers']}")
    check.expect(layers[-1] == top_layer, f"highest routing layer {layers[-1]} is the limit's {top_layer}")
    order = ["li1", "met1", "met2", "met3", "met4", "met5"]
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] and order.index(pin["layer"]) > order.index(top_layer)]
    check.expect(not high_pins, f"no pin above {top_layer} ({len(high_pins)} found)")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["special"]}
    check.expect(supply_layers == {limits["routing"]["top_supply_layer"]},
                 f"supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}")

    # scan chains, traced back from each scan input through buffers and inverters
    print("scan")
    drivers = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("special") is False and pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"][owner]["master"]
            if cells[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
    net_of = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            net_of[(owner, pin)] = net

    def source(net):
        seen = 0
        while net in drivers and seen < 64:
            owner, pin = drivers[net]
            if owner == "PIN" or is_scan_flop(design["components"][owner]["master"]):
                return owner, pin
            inputs = [p for p, d in cells[design["components"][owner]["master"]]["pins"].items() if d == "INPUT"]
            if len(inputs) != 1:
                return None
            net = net_of.get((owner, inputs[0]))
            seen += 1
        return None

    flops = [name for name, c in design["components"].items() if is_scan_flop(c["master"])]
    following = {}
    for flop in flops:
        previous = source(net_of.get((flop, "SCD")))
        if previous:
            following[previous[0] if previous[0] != "PIN" else previous[1]] = flop
    ends = {}
    for name, pin in signal_pins.items():
        if unescape(name).startswith("scan_out"):
            last = source(pin["net"])
            if last:
                ends[last[0] if last[0] != "PIN" else last[1]] = unescape(name)

    # Only the level's own chains are traced. At the top the partitions' chains pass
    # through their instances, which hold no scan flop of this level.
    own = {int(index): clock for clock, indices in zip(*[iter(tcl_words(flow["scan_chains"]))] * 2)
           for index in tcl_words(indices)}
    ports = {unescape(name): name for name in signal_pins}
    chains = {}
    for index in sorted(own):
        start = f"scan_in[{index}]"
        length, node = 0, following.get(ports.get(start, start))
        while node and length <= len(flops):
            length += 1
            if node in ends:
                break
            node = following.get(node)
        chains[index] = (length, ends.get(node) if node else None)
        check.figure(f"{start} -> {chains[index][1]}: {length} flops ({own[index]})")
    complete = {index: length for index, (length, end) in chains.items() if end == f"scan_out[{index}]"}
    check.expect(len(complete) == len(own), f"{len(complete)} chains end at their own scan output, {len(own)} wanted")
    covered = sum(complete.values())
    check.expect(covered == len(flops), f"{covered} of {len(flops)} scan flops on a chain")
    lengths = {index: chains[index][0] for index in own}
    for clock in sorted(set(own.values())):
        domain = [lengths[index] for index in own if own[index] == clock]
        check.expect(max(domain) - min(domain) <= 1, f"chains of {clock} balanced to one flop ({min(domain)} to {max(domain)})")

    print(json.dumps({"utilization_pct": round(100 * utilization, 2), "chains": [lengths[i] for i in sorted(lengths)]}))
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
