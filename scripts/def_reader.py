import re
from dataclasses import dataclass, field

PLACEMENT_STATUSES = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTION_HEADER = re.compile(r"^([A-Z]+)(?:\s+(\d+))?\s*;?\s*$")


class DefError(Exception):
    pass


@dataclass
class Statement:
    line: int
    words: list


@dataclass
class Layout:
    path: str
    design: str = None
    units: int = None
    die_area: tuple = None
    sections: dict = field(default_factory=dict)

    def section(self, name):
        if name not in self.sections:
            raise DefError(f"{self.path}: no {name} section")
        return self.sections[name]


@dataclass
class Component:
    name: str
    master: str
    status: str
    location: tuple
    orientation: str
    line: int


@dataclass
class Port:
    shapes: tuple
    status: str
    location: tuple
    orientation: str

    def key(self):
        return (self.shapes, self.status or "", self.location or (), self.orientation or "")


@dataclass
class Pin:
    name: str
    net: str
    special: bool
    direction: str
    use: str
    ports: list
    line: int


def read_def(path, wanted):
    """Header and the statements of the wanted sections, each statement from its dash to its semicolon."""
    layout = Layout(path)
    try:
        with open(path) as source:
            scan(layout, source, wanted)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None
    except UnicodeDecodeError:
        raise DefError(f"cannot read {path}: not a text file") from None

    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS statement")
    return layout


def scan(layout, source, wanted):
    path = layout.path
    current = None
    counted = None
    pending = None
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        if current is None:
            header = SECTION_HEADER.match(line.strip())
            if words[0] == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = integer(words[3], path, number)
            elif words[0] == "DIEAREA":
                layout.die_area = tuple(integer(word, path, number) for word in words[1:]
                                        if word not in ("(", ")", ";"))
            elif header and header.group(1) in wanted and header.group(2):
                current = header.group(1)
                counted = int(header.group(2))
                if current in layout.sections:
                    raise DefError(f"{path}:{number}: a second {current} section")
                layout.sections[current] = []
            elif header and header.group(2) or words[0] == "PROPERTYDEFINITIONS":
                current = words[0]
            continue

        if words[0] == "END" and len(words) == 2 and words[1] == current:
            if pending is not None:
                raise DefError(f"{path}:{pending.line}: statement not closed by a semicolon")
            if current in wanted:
                found = len(layout.sections[current])
                if found != counted:
                    raise DefError(f"{path}: {current} header gives {counted} statements, "
                                   f"the section holds {found}")
            current = None
            continue
        if current not in wanted:
            continue

        for word in words:
            if pending is None:
                if word != "-":
                    raise DefError(f"{path}:{number}: cannot parse {current} line: {line.strip()}")
                pending = Statement(number, [])
            if word == ";":
                layout.sections[current].append(pending)
                pending = None
            elif word.endswith(";"):
                raise DefError(f"{path}:{number}: cannot parse {current} line: {line.strip()}")
            else:
                pending.words.append(word)

    if current is not None:
        raise DefError(f"{path}: {current} section has no END {current}")


def integer(word, path, line):
    try:
        return int(word)
    except ValueError:
        raise DefError(f"{path}:{line}: expected an integer, found {word!r}") from None


class Words:
    def __init__(self, path, statement, kind):
        self.path = path
        self.line = statement.line
        self.words = statement.words
        self.kind = kind
        self.position = 0

    def fail(self, reason):
        text = " ".join(self.words)
        raise DefError(f"{self.path}:{self.line}: cannot parse {self.kind} statement ({reason}): {text}")

    def done(self):
        return self.position >= len(self.words)

    def peek(self):
        return None if self.done() else self.words[self.position]

    def take(self, expected=None):
        if self.done():
            self.fail("ends early")
        word = self.words[self.position]
        if expected is not None and word != expected:
            self.fail(f"expected {expected} at {word}")
        self.position += 1
        return word

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.fail(f"expected an integer at {word}")

    def point(self):
        self.take("(")
        x = self.number()
        y = self.number()
        self.take(")")
        return (x, y)

    def placement(self):
        location = self.point()
        orientation = self.take()
        if orientation not in ORIENTATIONS:
            self.fail(f"unknown orientation {orientation}")
        return location, orientation

    def rest_of_option(self):
        words = []
        while not self.done() and self.peek() != "+":
            words.append(self.take())
        return words


def components(layout):
    found = {}
    for statement in layout.section("COMPONENTS"):
        words = Words(layout.path, statement, "COMPONENTS")
        words.take("-")
        name = words.take()
        master = words.take()
        status = location = orientation = None
        while not words.done():
            words.take("+")
            keyword = words.take()
            if keyword in PLACEMENT_STATUSES:
                status = keyword
                location, orientation = words.placement()
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION"):
                words.take()
            elif keyword == "HALO":
                if words.peek() == "SOFT":
                    words.take()
                for _ in range(4):
                    words.number()
            elif keyword == "ROUTEHALO":
                words.number()
                words.take()
                words.take()
            elif keyword == "PROPERTY":
                words.rest_of_option()
            else:
                words.fail(f"unknown option {keyword}")
            if not words.done() and words.peek() != "+":
                words.fail(f"unexpected {words.peek()}")
        if name in found:
            words.fail("component listed twice")
        found[name] = Component(name, master, status, location, orientation, statement.line)
    return found


def pins(layout):
    found = {}
    for statement in layout.section("PINS"):
        words = Words(layout.path, statement, "PINS")
        words.take("-")
        name = words.take()
        net = direction = use = None
        special = False
        ports = []
        shapes = []
        status = location = orientation = None
        started = False
        while not words.done():
            words.take("+")
            keyword = words.take()
            if keyword == "NET":
                net = words.take()
            elif keyword == "SPECIAL":
                special = True
            elif keyword == "DIRECTION":
                direction = words.take()
            elif keyword == "USE":
                use = words.take()
            elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") or keyword.startswith("ANTENNA"):
                words.rest_of_option()
            elif keyword == "PORT":
                if started:
                    ports.append(Port(tuple(shapes), status, location, orientation))
                shapes = []
                status = location = orientation = None
                started = True
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                shapes.append(pin_shape(words, keyword))
                started = True
            elif keyword in PLACEMENT_STATUSES:
                status = keyword
                location, orientation = words.placement()
                started = True
            else:
                words.fail(f"unknown option {keyword}")
            if not words.done() and words.peek() != "+":
                words.fail(f"unexpected {words.peek()}")
        if started:
            ports.append(Port(tuple(shapes), status, location, orientation))
        if name in found:
            words.fail("pin listed twice")
        found[name] = Pin(name, net, special, direction, use, ports, statement.line)
    return found


def pin_shape(words, keyword):
    """One LAYER, POLYGON or VIA of a pin port, as a tuple that compares by value."""
    name = words.take()
    extras = []
    while words.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        extras.append(words.take())
        extras.append(words.number())
    points = []
    while words.peek() == "(":
        words.take()
        x = words.take()
        y = words.take()
        words.take(")")
        for value in (x, y):
            if value != "*" and not re.fullmatch(r"-?\d+", value):
                words.fail(f"expected a coordinate at {value}")
        points.append((x if x == "*" else int(x), y if y == "*" else int(y)))
    expected = {"LAYER": 2, "VIA": 1}.get(keyword)
    if expected is not None and len(points) != expected or keyword == "POLYGON" and len(points) < 3:
        words.fail(f"{keyword} {name} has {len(points)} points")
    return (keyword, name, tuple(extras), tuple(points))
