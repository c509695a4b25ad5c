#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

from def_reader import DefError, components, pins, read_def

STANDARD_CELL_PREFIX = "sky130_fd_sc_"
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE",
                    "POWER", "PROPERTY", "FIXEDMASK")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING")


class CheckError(Exception):
    pass


# lef reading

class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        try:
            with open(path) as source:
                for number, line in enumerate(source, 1):
                    for word in line.split("#", 1)[0].split():
                        if word.endswith(";") and word != ";":
                            self.items.append((word[:-1], number))
                            word = ";"
                        self.items.append((word, number))
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}") from None
        except UnicodeDecodeError:
            raise CheckError(f"cannot read {path}: not a text file") from None
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        return None if self.done() else self.items[self.position][0]

    def fail(self, reason):
        line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise CheckError(f"{self.path}:{line}: cannot parse LEF ({reason})")

    def take(self, expected=None):
        if self.done():
            self.fail("file ends early")
        word = self.items[self.position][0]
        if expected is not None and word != expected:
            self.fail(f"expected {expected}, found {word}")
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def skip_block(self, end):
        while self.peek() != "END":
            self.statement()
        self.take("END")
        if end is not None:
            self.take(end)


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.fail(f"expected a number, found {word}")


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while not tokens.done():
        keyword = tokens.take()
        if keyword in HEADER_STATEMENTS:
            tokens.statement()
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_block(keyword)
        elif keyword == "SITE":
            tokens.skip_block(tokens.take())
        elif keyword == "MACRO":
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            break
        else:
            tokens.position -= 1
            tokens.fail(f"unknown statement {keyword}")
    if not macros:
        raise CheckError(f"{path}: no MACRO")
    return macros


def read_macro(tokens, name):
    macro = {"statements": {}, "pins": {}}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            tokens.take(name)
            return macro
        if keyword in MACRO_STATEMENTS:
            words = tokens.statement()
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    tokens.fail(f"SIZE {' '.join(words)}")
                words = [number(tokens, words[0]), number(tokens, words[2])]
            macro["statements"][keyword] = tuple(words)
        elif keyword == "PIN":
            pin = tokens.take()
            macro["pins"][pin] = read_pin(tokens, pin)
        elif keyword in ("OBS", "DENSITY"):
            tokens.skip_block(None)
        else:
            tokens.position -= 1
            tokens.fail(f"unknown statement {keyword} in MACRO {name}")


def read_pin(tokens, name):
    pin = {"statements": {}, "ports": []}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            tokens.take(name)
            pin["ports"] = tuple(sorted(pin["ports"]))
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(tokens))
        elif keyword.startswith("ANTENNA"):
            tokens.statement()
        elif keyword in PIN_STATEMENTS:
            pin["statements"][keyword] = tuple(tokens.statement())
        else:
            tokens.position -= 1
            tokens.fail(f"unknown statement {keyword} in PIN {name}")


def read_port(tokens):
    shapes = []
    port_class = None
    layer = None
    while True:
        keyword = tokens.take()
        if keyword == "END":
            return (port_class or "", tuple(sorted(shapes)))
        words = tokens.statement()
        if keyword == "CLASS":
            port_class = " ".join(words)
        elif keyword == "LAYER":
            layer = " ".join(words)
        elif keyword == "WIDTH":
            layer = f"{layer} WIDTH {words[0]}"
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            options = []
            while words and words[0] in ("MASK", "ITERATE"):
                options.append(words.pop(0))
                if options[-1] == "MASK":
                    options.append(words.pop(0))
            values = tuple(word if keyword == "VIA" and index == len(words) - 1 else number(tokens, word)
                           for index, word in enumerate(words))
            if keyword == "RECT" and len(values) != 4:
                tokens.fail(f"RECT with {len(values)} values")
            if keyword != "VIA" and layer is None:
                tokens.fail(f"{keyword} before any LAYER")
            shapes.append((layer if keyword != "VIA" else "", keyword, tuple(options), values))
        else:
            tokens.position -= 1
            tokens.fail(f"unknown statement {keyword} in PORT")


# comparisons

def microns(value, units):
    return f"{Decimal(value) / units:f}"


def show_point(point, units):
    return f"({microns(point[0], units)}, {microns(point[1], units)})"


def show_shape(shape, units):
    kind, layer, extras, points = shape
    coordinates = " ".join(show_point(point, units) for point in points)
    options = " ".join(str(extra) for extra in extras)
    return " ".join(word for word in (kind, layer, options, coordinates) if word)


def port_changes(old, new, units):
    changes = []
    if old.shapes != new.shapes:
        removed = [show_shape(shape, units) for shape in old.shapes if shape not in new.shapes]
        added = [show_shape(shape, units) for shape in new.shapes if shape not in old.shapes]
        if removed or added:
            changes.append(f"shapes {'; '.join(removed) or 'none'} -> {'; '.join(added) or 'none'}")
        else:
            changes.append("shapes in another order")
    if old.status != new.status:
        changes.append(f"status {old.status} -> {new.status}")
    if old.location != new.location:
        if old.location and new.location:
            dx = new.location[0] - old.location[0]
            dy = new.location[1] - old.location[1]
            changes.append(f"location {show_point(old.location, units)} -> {show_point(new.location, units)} um "
                           f"(dx {microns(dx, units)}, dy {microns(dy, units)})")
        else:
            changes.append(f"location {old.location} -> {new.location}")
    if old.orientation != new.orientation:
        changes.append(f"orientation {old.orientation} -> {new.orientation}")
    return changes


def pin_changes(old, new, units):
    changes = []
    for label in ("net", "special", "direction", "use"):
        if getattr(old, label) != getattr(new, label):
            changes.append(f"{label} {getattr(old, label)} -> {getattr(new, label)}")

    old_ports = Counter(port.key() for port in old.ports)
    new_ports = Counter(port.key() for port in new.ports)
    only_old = sorted((old_ports - new_ports).elements())
    only_new = sorted((new_ports - old_ports).elements())
    if len(only_old) == len(only_new):
        ports = {port.key(): port for port in old.ports + new.ports}
        for old_key, new_key in zip(only_old, only_new):
            changes.extend(port_changes(ports[old_key], ports[new_key], units))
    else:
        changes.append(f"ports {len(old.ports)} -> {len(new.ports)}, "
                       f"{len(only_old)} no longer present and {len(only_new)} new")
    return changes


def compare_def_pins(frozen, eco, problems):
    frozen_pins = pins(frozen)
    eco_pins = pins(eco)
    unchanged = 0
    for name in sorted(frozen_pins.keys() | eco_pins.keys()):
        if name not in eco_pins:
            problems.append(f"pin {name}: missing from {eco.path}")
        elif name not in frozen_pins:
            problems.append(f"pin {name}: not in {frozen.path}")
        else:
            changes = pin_changes(frozen_pins[name], eco_pins[name], frozen.units)
            for change in changes:
                problems.append(f"pin {name}: {change}")
            unchanged += not changes
    return f"pins: {unchanged} of {len(frozen_pins)} unchanged"


def compare_header(frozen, eco, problems):
    if frozen.units != eco.units:
        raise CheckError(f"DEF units differ: {frozen.units} in {frozen.path}, {eco.units} in {eco.path}")
    if frozen.die_area is None or eco.die_area is None:
        raise CheckError("no DIEAREA in " + (frozen.path if frozen.die_area is None else eco.path))
    if frozen.design != eco.design:
        problems.append(f"design name {frozen.design} -> {eco.design}")
    if frozen.die_area != eco.die_area:
        problems.append(f"die area {frozen.die_area} -> {eco.die_area}")
        return "die area: changed"
    corner = frozen.die_area
    return f"die area: unchanged ({microns(corner[-2] - corner[0], frozen.units)} x " \
           f"{microns(corner[-1] - corner[1], frozen.units)} um)"


def compare_lef(frozen_path, eco_path, name, problems):
    frozen_macros = read_lef(frozen_path)
    eco_macros = read_lef(eco_path)
    for path, macros in ((frozen_path, frozen_macros), (eco_path, eco_macros)):
        if name not in macros:
            raise CheckError(f"{path}: no MACRO {name}")
    frozen = frozen_macros[name]
    eco = eco_macros[name]
    summary = []

    for keyword in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY"):
        old = frozen["statements"].get(keyword)
        new = eco["statements"].get(keyword)
        if old != new:
            problems.append(f"LEF {keyword}: {' '.join(map(str, old or ['none']))} -> "
                            f"{' '.join(map(str, new or ['none']))}")
    if "SIZE" not in frozen["statements"]:
        raise CheckError(f"{frozen_path}: MACRO {name} has no SIZE")
    width, height = frozen["statements"]["SIZE"]
    size_changed = frozen["statements"].get("SIZE") != eco["statements"].get("SIZE")
    summary.append(f"lef size: {'changed' if size_changed else 'unchanged'} ({width:f} x {height:f} um)")

    unchanged = 0
    for pin in sorted(frozen["pins"].keys() | eco["pins"].keys()):
        old = frozen["pins"].get(pin)
        new = eco["pins"].get(pin)
        if new is None:
            problems.append(f"LEF pin {pin}: missing from {eco_path}")
            continue
        if old is None:
            problems.append(f"LEF pin {pin}: not in {frozen_path}")
            continue
        changes = []
        for keyword in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN"):
            if old["statements"].get(keyword) != new["statements"].get(keyword):
                changes.append(f"{keyword.lower()} {old['statements'].get(keyword)} -> "
                               f"{new['statements'].get(keyword)}")
        if old["ports"] != new["ports"]:
            changes.append(f"ports {lef_ports(old['ports'])} -> {lef_ports(new['ports'])}")
        for change in changes:
            problems.append(f"LEF pin {pin}: {change}")
        unchanged += not changes
    summary.append(f"lef pins: {unchanged} of {len(frozen['pins'])} unchanged")
    return summary


def lef_ports(ports):
    shown = []
    for port_class, shapes in ports:
        for layer, kind, options, values in shapes:
            words = [port_class, layer, kind, *options, *(f"{value}" for value in values)]
            shown.append(" ".join(word for word in words if word))
    if len(shown) > 4:
        shown = shown[:4] + [f"and {len(shown) - 4} more"]
    return "; ".join(shown) or "none"


def macro_instances(layout):
    return {name: component for name, component in components(layout).items()
            if not component.master.startswith(STANDARD_CELL_PREFIX)}


def compare_macros(frozen, eco, problems):
    frozen_macros = macro_instances(frozen)
    eco_macros = macro_instances(eco)
    if not frozen_macros:
        raise CheckError(f"{frozen.path}: no macro instances in COMPONENTS")
    unchanged = 0
    for name in sorted(frozen_macros.keys() | eco_macros.keys()):
        old = frozen_macros.get(name)
        new = eco_macros.get(name)
        if new is None:
            problems.append(f"macro {name}: missing from {eco.path}")
            continue
        if old is None:
            problems.append(f"macro {name} ({new.master}): not in {frozen.path}")
            continue
        changes = []
        if old.master != new.master:
            changes.append(f"master {old.master} -> {new.master}")
        if old.status != new.status:
            changes.append(f"status {old.status} -> {new.status}")
        if old.location != new.location:
            dx = new.location[0] - old.location[0] if old.location and new.location else None
            dy = new.location[1] - old.location[1] if old.location and new.location else None
            moved = f" (dx {microns(dx, frozen.units)}, dy {microns(dy, frozen.units)})" if dx is not None else ""
            changes.append(f"location {show_point(old.location, frozen.units) if old.location else None} -> "
                           f"{show_point(new.location, frozen.units) if new.location else None} um{moved}")
        if old.orientation != new.orientation:
            changes.append(f"orientation {old.orientation} -> {new.orientation}")
        for change in changes:
            problems.append(f"macro {name}: {change}")
        unchanged += not changes
    masters = Counter(component.master for component in frozen_macros.values())
    listing = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    return f"macros: {unchanged} of {len(frozen_macros)} unchanged ({listing})"


def main():
    parser = argparse.ArgumentParser(description="Fails if the pins or macros of a layout differ from the frozen one.")
    levels = parser.add_subparsers(dest="level", required=True)
    partition = levels.add_parser("partition", help="pins of the partition DEF and, if given, its LEF")
    partition.add_argument("--frozen-def", required=True)
    partition.add_argument("--eco-def", required=True)
    partition.add_argument("--frozen-lef")
    partition.add_argument("--eco-lef")
    top = levels.add_parser("top", help="pins of the top DEF and the placement of every macro instance")
    top.add_argument("--frozen-def", required=True)
    top.add_argument("--eco-def", required=True)
    options = parser.parse_args()

    problems = []
    summary = []
    try:
        if options.level == "partition":
            if (options.frozen_lef is None) != (options.eco_lef is None):
                raise CheckError("give both --frozen-lef and --eco-lef, or neither")
            frozen = read_def(options.frozen_def, {"PINS"})
            eco = read_def(options.eco_def, {"PINS"})
            summary.append(compare_header(frozen, eco, problems))
            summary.append(compare_def_pins(frozen, eco, problems))
            if options.frozen_lef:
                summary.extend(compare_lef(options.frozen_lef, options.eco_lef, frozen.design, problems))
            else:
                summary.append("lef: not given, not compared")
        else:
            frozen = read_def(options.frozen_def, {"PINS", "COMPONENTS"})
            eco = read_def(options.eco_def, {"PINS", "COMPONENTS"})
            summary.append(compare_header(frozen, eco, problems))
            summary.append(compare_def_pins(frozen, eco, problems))
            summary.append(compare_macros(frozen, eco, problems))
    except (CheckError, DefError) as error:
        print(f"check_frozen_layout: cannot check: {error}")
        print("frozen layout: FAIL (check did not run)")
        return 2

    for problem in problems:
        print(problem)
    for line in summary:
        print(line)
    if problems:
        print(f"frozen layout: FAIL, {len(problems)} difference{'s' if len(problems) > 1 else ''}")
        return 1
    print("frozen layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
