#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_frozen_layout.py"
PLACEMENT = re.compile(r"^(\s*\+ (?:FIXED|PLACED|COVER) \( )(-?\d+) (-?\d+)( \) \S+.*)$")


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines(keepends=True)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}") from None


def first_signal_pin(lines):
    """Name, layer, line index and location of the first signal pin in PINS, with the die and track pitches."""
    tracks = {}
    die = None
    inside = False
    name = layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("TRACKS"):
            tracks[(words[1], words[-2])] = int(words[words.index("STEP") + 1])
        elif line.startswith("DIEAREA"):
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and words[:1] == ["-"]:
            name = words[1] if "SPECIAL" not in words and "SIGNAL" in words else None
        elif inside and name and words[:2] == ["+", "LAYER"]:
            layer = words[2]
        elif inside and name and layer and PLACEMENT.match(line):
            match = PLACEMENT.match(line)
            return name, layer, index, (int(match.group(2)), int(match.group(3))), die, tracks
    raise CannotRun("no placed signal pin in the PINS section")


def move_partition_pin(def_lines, lef_lines):
    """Copies with one signal pin moved by one track of its own layer along its edge."""
    name, layer, index, (x, y), die, tracks = first_signal_pin(def_lines)
    side = min(x - die[0], die[2] - x)
    axis = "Y" if side < min(y - die[1], die[3] - y) else "X"
    if (axis, layer) not in tracks:
        raise CannotRun(f"no {axis} tracks for {layer}")
    step = tracks[(axis, layer)]
    moved = (x, y + step) if axis == "Y" else (x + step, y)
    match = PLACEMENT.match(def_lines[index])
    new_def = list(def_lines)
    new_def[index] = f"{match.group(1)}{moved[0]} {moved[1]}{match.group(4)}\n"

    units = next((int(line.split()[3]) for line in def_lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        raise CannotRun("no UNITS in the DEF")
    new_lef = list(lef_lines)
    inside = False
    for position, line in enumerate(new_lef):
        words = line.split()
        if words[:2] == ["PIN", name]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            values = [Decimal(word) for word in words[1:5]]
            shift = Decimal(step) / units
            if axis == "Y":
                values[1] += shift
                values[3] += shift
            else:
                values[0] += shift
                values[2] += shift
            indent = line[:len(line) - len(line.lstrip())]
            new_lef[position] = f"{indent}RECT {' '.join(f'{value:f}' for value in values)} ;\n"
            break
    else:
        raise CannotRun(f"no RECT for pin {name} in the LEF")
    return name, f"{Decimal(step) / units:f} um in {axis.lower()}", new_def, new_lef


def move_sram(source, target):
    """Copy of the top DEF with its first SRAM instance moved by one site."""
    site = None
    moved = None
    with open(source) as before, open(target, "w") as after:
        for line in before:
            if site is None and line.startswith("ROW "):
                site = int(line.split()[-3])
            if moved is None and "sky130_sram_" in line and line.lstrip().startswith("- "):
                match = re.match(r"^(\s*- (\S+) \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \).*)$", line)
                if match and site:
                    moved = match.group(2)
                    line = f"{match.group(1)}{int(match.group(3)) + site} {match.group(4)}{match.group(5)}\n"
            after.write(line)
    if moved is None:
        raise CannotRun(f"no fixed SRAM instance in {source}")
    return moved, site


def without_section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise CannotRun(f"no {name} section to remove")
    return lines[:start] + lines[end + 1:]


def with_bad_pin_line(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    return lines[:start + 1] + ["    garbled pin line\n"] + lines[start + 1:]


def run(arguments):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, lines):
    path = Path(folder) / name
    path.write_text("".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", default=ROOT / "build/pdu_quad/6_final.def")
    parser.add_argument("--partition-lef", default=ROOT / "build/pdu_quad/pdu_quad.lef")
    parser.add_argument("--top-def", default=ROOT / "build/pdu_top/6_final.def")
    options = parser.parse_args()

    failures = []
    with tempfile.TemporaryDirectory(prefix="frozen_layout_") as folder:
        try:
            def_lines = read_lines(options.partition_def)
            lef_lines = read_lines(options.partition_lef)
            pin, distance, moved_def, moved_lef = move_partition_pin(def_lines, lef_lines)
            moved_def_path = write(folder, "pin_moved.def", moved_def)
            moved_lef_path = write(folder, "pin_moved.lef", moved_lef)
            no_pins = write(folder, "no_pins.def", without_section(def_lines, "PINS"))
            no_components = write(folder, "no_components.def", without_section(def_lines, "COMPONENTS"))
            bad_line = write(folder, "bad_line.def", with_bad_pin_line(def_lines))
            first_pin = next(i for i, line in enumerate(lef_lines) if line.lstrip().startswith("PIN "))
            bad_lef = write(folder, "bad_line.lef",
                            lef_lines[:first_pin + 1] + ["    GARBLED pin line ;\n"] + lef_lines[first_pin + 1:])
            del def_lines, moved_def
            sram, site = move_sram(options.top_def, Path(folder) / "sram_moved.def")
        except CannotRun as error:
            print(f"check_frozen_layout_test: cannot run: {error}")
            return 2

        frozen_def = options.partition_def
        frozen_lef = options.partition_lef
        top = options.top_def
        cases = [
            ("partition, frozen against frozen", 0, "frozen layout: PASS",
             ["partition", "--frozen-def", frozen_def, "--eco-def", frozen_def,
              "--frozen-lef", frozen_lef, "--eco-lef", frozen_lef]),
            (f"partition, DEF pin {pin} moved {distance}", 1, f"pin {pin}: location",
             ["partition", "--frozen-def", frozen_def, "--eco-def", moved_def_path,
              "--frozen-lef", frozen_lef, "--eco-lef", frozen_lef]),
            (f"partition, LEF pin {pin} moved {distance}", 1, f"LEF pin {pin}: ports",
             ["partition", "--frozen-def", frozen_def, "--eco-def", frozen_def,
              "--frozen-lef", frozen_lef, "--eco-lef", moved_lef_path]),
            (f"partition, DEF and LEF pin {pin} moved {distance}", 1, "frozen layout: FAIL, 2 differences",
             ["partition", "--frozen-def", frozen_def, "--eco-def", moved_def_path,
              "--frozen-lef", frozen_lef, "--eco-lef", moved_lef_path]),
            ("top, frozen against frozen", 0, "frozen layout: PASS",
             ["top", "--frozen-def", top, "--eco-def", top]),
            (f"top, SRAM {sram} moved {site} units in x", 1, f"macro {sram}: location",
             ["top", "--frozen-def", top, "--eco-def", Path(folder) / "sram_moved.def"]),
            ("missing ECO DEF", 2, "cannot read",
             ["partition", "--frozen-def", frozen_def, "--eco-def", Path(folder) / "absent.def"]),
            ("ECO DEF without PINS", 2, "no PINS section",
             ["partition", "--frozen-def", frozen_def, "--eco-def", no_pins]),
            ("ECO DEF without COMPONENTS at the top level", 2, "no COMPONENTS section",
             ["top", "--frozen-def", frozen_def, "--eco-def", no_components]),
            ("unparsed line in PINS", 2, "cannot parse PINS line",
             ["partition", "--frozen-def", frozen_def, "--eco-def", bad_line]),
            ("missing ECO LEF", 2, "cannot read",
             ["partition", "--frozen-def", frozen_def, "--eco-def", frozen_def,
              "--frozen-lef", frozen_lef, "--eco-lef", Path(folder) / "absent.lef"]),
            ("unparsed line in a LEF pin", 2, "unknown statement GARBLED",
             ["partition", "--frozen-def", frozen_def, "--eco-def", frozen_def,
              "--frozen-lef", frozen_lef, "--eco-lef", bad_lef]),
        ]
        for label, code, expected, arguments in cases:
            returned, output = run(arguments)
            good = returned == code and expected in output
            print(f"{'pass' if good else 'FAIL'}: {label} (exit {returned}, expected {code})")
            for line in output.splitlines():
                print(f"    {line}")
            if not good:
                failures.append(label)

    print(f"check_frozen_layout_test: {len(cases) - len(failures)} of {len(cases)} cases pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
