"""DEF and LEF reading for the target measurements: outline, rows, cells, pins and wires."""

import re


class LayoutError(Exception):
    pass


HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS",
            "COMPONENTMASKSHIFT", "PINPROPERTIES"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = self.y = None
        self.orient = None
        self.status = "UNPLACED"


class Pin:
    __slots__ = ("name", "direction", "layer", "x", "y", "box")

    def __init__(self, name):
        self.name = name
        self.direction = None
        self.layer = None
        self.x = self.y = None
        self.box = None


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.wires = []
        self.vias = []
        self.routed_nets = 0
        self.connected = set()
        self.read()

    def fail(self, text):
        raise LayoutError(f"{self.path}: {text}")

    def read(self):
        try:
            with open(self.path) as source:
                words = source.read().replace(";", " ; ").split()
        except OSError as error:
            self.fail(f"cannot open ({error.strerror})")
        self.words = words
        self.index = 0
        ended = False
        section = None
        while self.index < len(words):
            word = words[self.index]
            if word == "END":
                if self.index + 1 >= len(words):
                    self.fail("END at the end of the file")
                closing = words[self.index + 1]
                self.index += 2
                if closing == "DESIGN":
                    ended = True
                    break
                if closing != section:
                    self.fail(f"END {closing} inside {section}")
                section = None
                continue
            statement = self.statement()
            if section is None:
                key = statement[0]
                if key in HEADER:
                    self.header(key, statement)
                elif key in SECTIONS:
                    section = key
                else:
                    self.fail(f"unknown statement {' '.join(statement[:4])!r}")
            elif statement[0] != "-":
                self.fail(f"cannot read {' '.join(statement[:6])!r} in {section}")
            elif section == "COMPONENTS":
                self.component(statement)
            elif section == "PINS":
                self.pin(statement)
            elif section == "NETS":
                self.net(statement)
        if not ended:
            self.fail("no END DESIGN")
        if self.die is None or self.dbu is None:
            self.fail("no DIEAREA or UNITS")
        del self.words

    def statement(self):
        try:
            end = self.words.index(";", self.index)
        except ValueError:
            self.fail(f"statement without an end: {' '.join(self.words[self.index:self.index + 6])!r}")
        statement = self.words[self.index:end]
        self.index = end + 1
        if not statement:
            self.fail("empty statement")
        return statement

    def header(self, key, words):
        if key == "DESIGN":
            self.design = words[1]
        elif key == "UNITS":
            self.dbu = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                self.fail(f"cannot read {' '.join(words)!r}")
            self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                              int(words[11]), int(words[12])))

    def component(self, words):
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                    self.fail(f"cannot read the placement of {component.name}")
                component.status = word
                component.x = int(words[index + 2])
                component.y = int(words[index + 3])
                component.orient = words[index + 5]
        self.components[component.name] = component

    def pin(self, words):
        pin = Pin(words[1])
        for index, word in enumerate(words):
            if words[index - 1] != "+":
                continue
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "LAYER" and pin.layer is None:
                pin.layer = words[index + 1]
                at = words.index("(", index)
                pin.box = tuple(int(words[position]) for position in (at + 1, at + 2, at + 5, at + 6))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.x = int(words[index + 2])
                pin.y = int(words[index + 3])
        if pin.layer is None or pin.x is None:
            self.fail(f"pin {pin.name} has no layer or placement")
        self.pins[pin.name] = pin

    def net(self, words):
        """Wires of a net as (layer, x1, y1, x2, y2), vias as (via, x, y), and its pins as (component, pin)."""
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            if words[index + 1] != "PIN":
                self.connected.add((words[index + 1], words[index + 2]))
            index += 4
        index = 0
        routed = False
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                routed = True
                index = self.wiring(words, index + 2)
                continue
            index += 1
        if routed:
            self.routed_nets += 1

    def wiring(self, words, index):
        while True:
            layer = words[index]
            index += 1
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                    if previous is not None and (x, y) != previous:
                        self.wires.append((layer, previous[0], previous[1], x, y))
                    previous = (x, y)
                    index = end + 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word in ("RECT", "VIRTUAL"):
                    index = words.index(")", index) + 1
                elif word == "TAPER":
                    index += 1
                else:
                    if previous is None:
                        self.fail(f"via {word} before any point")
                    self.vias.append((word, previous[0], previous[1]))
                    index += 1
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def microns(self, value):
        return value / self.dbu

    def core_box(self, site_height):
        if not self.rows:
            self.fail("no rows")
        x_low = min(row[1] for row in self.rows)
        y_low = min(row[2] for row in self.rows)
        x_high = max(row[1] + row[3] * row[5] for row in self.rows)
        y_high = max(row[2] + row[4] * max(row[6], 0) + site_height for row in self.rows)
        return x_low, y_low, x_high, y_high


def read_lef_sizes(paths):
    """Size of every site and macro, and each macro's pin rectangles, in microns."""
    sizes = {}
    pins = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise LayoutError(f"{path}: cannot open ({error.strerror})")
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            kind, name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size is None:
                raise LayoutError(f"{path}: {kind} {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if kind == "MACRO":
                rectangles = []
                for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                    if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                        continue
                    for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                        rectangles.append(tuple(float(value) for value in rect.groups()))
                pins[name] = rectangles
    return sizes, pins
