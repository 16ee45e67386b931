#!/usr/bin/env python3
"""Pin order of a hardened block against its abstract and its placement in the level above."""

import argparse
import re
import sys

EDGES = ("west", "east", "south", "north")
# positions in the pin order carry three decimals
TOLERANCE = 0.0015
SHOWN = 8


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise CheckError(f"{path}: cannot open ({error.strerror})")


def read_pin_order(path):
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in EDGES or not re.fullmatch(r"-?\d+\.\d+", fields[2]):
            raise CheckError(f"{path}:{number}: unparsed line '{line.strip()}'")
        edge, layer, position, name = fields
        if name in pins:
            raise CheckError(f"{path}:{number}: pin {name} listed twice")
        pins[name] = (edge, layer, float(position))
    if not pins:
        raise CheckError(f"{path}: no pin")
    return pins


def read_abstract(path, master):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$", text, re.M | re.S)
    if macro is None:
        raise CheckError(f"{path}: no MACRO {master}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size is None:
        raise CheckError(f"{path}: MACRO {master} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    supplies = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, content = pin.groups()
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", content, re.M):
            supplies.append(name)
            continue
        shapes = []
        layer = None
        for line in content.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    raise CheckError(f"{path}: pin {name} has an unparsed shape '{line.strip()}'")
                x1, y1, x2, y2 = (float(word) for word in words[1:])
                shapes.append((layer, (x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1])))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        raise CheckError(f"{path}: MACRO {master} has no signal pin")
    return (width, height), pins, supplies


def read_instances(path, master):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        raise CheckError(f"{path}: no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    instances = []
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED") and words[index - 1] == "+"]
        if len(placed) != 1:
            raise CheckError(f"{path}: instance {words[1]} of {master} is not placed")
        at = placed[0]
        instances.append((words[1].replace("\\", ""), int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5]))

    # every reference to a pin of the block in the nets, instance and pin names
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if nets is None:
        raise CheckError(f"{path}: no NETS section")
    names = {instance[0] for instance in instances}
    connected = set()
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets.group(1)):
        instance = instance.replace("\\", "")
        if instance in names:
            connected.add((instance, pin.replace("\\", "")))
    return instances, connected


def placed_point(point, size, orientation):
    # DEF orientations: the placed outline's lower-left corner is the origin
    x, y = point
    width, height = size
    turns = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in turns:
        raise CheckError(f"unknown orientation {orientation}")
    return turns[orientation]


def placed_size(size, orientation):
    return (size[1], size[0]) if orientation in ("W", "E", "FW", "FE") else size


def edge_position(shapes, size):
    """Edge, layer and position along the edge of a pin's shapes inside an outline at the origin."""
    width, height = size
    found = []
    for layer, (x1, y1, x2, y2) in shapes:
        xlo, xhi, ylo, yhi = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
        touches = (xlo <= TOLERANCE, xhi >= width - TOLERANCE, ylo <= TOLERANCE, yhi >= height - TOLERANCE)
        for edge, hit in zip(EDGES, touches):
            if hit:
                along = (ylo + yhi) / 2 if edge in ("west", "east") else (xlo + xhi) / 2
                found.append((edge, layer, along))
    edges = {edge for edge, _, _ in found}
    if len(edges) != 1:
        return None
    return found[0]


def compare(expected, actual, source, where=""):
    """Faults between the pin order and pins seen elsewhere: names, edges, layers, positions and order."""
    where = f"{where}: " if where else ""
    faults = []
    for name in sorted(set(expected) - set(actual)):
        faults.append(f"{where}{name} of the pin order is missing")
    for name in sorted(set(actual) - set(expected)):
        faults.append(f"{where}{name} is not in the pin order")
    for name in sorted(set(expected) & set(actual)):
        edge, layer, position = expected[name]
        seen = actual[name]
        if seen is None:
            faults.append(f"{where}{name} touches no single edge")
        elif seen[0] != edge or seen[1] != layer or abs(seen[2] - position) > TOLERANCE:
            faults.append(f"{where}{name} is {seen[0]} {seen[1]} {seen[2]:.3f}, the pin order gives {edge} {layer} {position:.3f}")
    for edge in EDGES:
        ordered = [name for name, _ in sorted(((name, value[2]) for name, value in expected.items() if value[0] == edge),
                                              key=lambda item: (item[1], item[0]))]
        placed = [name for name, _ in sorted(((name, value[2]) for name, value in actual.items()
                                              if value is not None and value[0] == edge), key=lambda item: (item[1], item[0]))]
        if ordered != placed:
            index = next((index for index, (a, b) in enumerate(zip(ordered, placed)) if a != b), min(len(ordered), len(placed)))
            faults.append(f"{where}{edge} order differs at place {index + 1}: the pin order has "
                          f"{ordered[index] if index < len(ordered) else 'none'}, the {source} "
                          f"{placed[index] if index < len(placed) else 'none'}")
    return faults


def report(label, faults, summary):
    if faults:
        for fault in faults[:SHOWN]:
            print(f"FAIL {label}: {fault}")
        if len(faults) > SHOWN:
            print(f"FAIL {label}: {len(faults) - SHOWN} more")
        return False
    print(f"pass {label}: {summary}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin order of the block")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file",
                        help="final DEF of the level that places it; without it only the abstract is compared")
    parser.add_argument("--master", required=True, help="the block's macro name")
    args = parser.parse_args()

    try:
        order = read_pin_order(args.pins)
        size, shapes, supplies = read_abstract(args.lef, args.master)
        instances, connected = read_instances(args.def_file, args.master) if args.def_file else ([], set())
    except CheckError as error:
        print(f"FAIL pin order: {error}")
        return 1
    counts = ", ".join(f"{edge} {sum(1 for value in order.values() if value[0] == edge)}" for edge in EDGES)
    print(f"pin_order_check: {args.pins}: {len(order)} pins ({counts}); abstract {args.lef}: "
          f"{len(shapes)} signal pins, supply pins {' '.join(supplies) or 'none'}")

    abstract = {name: edge_position(pin_shapes, size) for name, pin_shapes in shapes.items()}
    passed = report("abstract", compare(order, abstract, "abstract"),
                    "every pin on the same edge and layer, at the same position and in the same order")

    if not args.def_file:
        # the top level of the project: no level above places it
        print(f"note placement: no placing level given, so the placement of {args.master} is not compared")
        return 0 if passed else 1
    if not instances:
        print(f"FAIL placement: no instance of {args.master} in {args.def_file}")
        return 1
    faults = []
    for name, x, y, orientation in sorted(instances, key=lambda item: (item[2], item[1])):
        outline = placed_size(size, orientation)
        seen = {}
        for pin, pin_shapes in shapes.items():
            moved = []
            for layer, (x1, y1, x2, y2) in pin_shapes:
                (ax, ay), (bx, by) = placed_point((x1, y1), size, orientation), placed_point((x2, y2), size, orientation)
                moved.append((layer, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
            seen[pin] = edge_position(moved, outline)
        faults += compare(order, seen, "placement", f"{name} ({orientation} at {x:.3f} {y:.3f})")
        # a pin that the nets name must be a pin of the block
        faults += [f"{name}: the nets name pin {pin}, which the pin order lacks"
                   for instance, pin in sorted(connected) if instance == name and pin not in order]
    unconnected = sum(1 for name, _, _, _ in instances for pin in order if (name, pin) not in connected)
    orientations = " ".join(sorted({orientation for _, _, _, orientation in instances}))
    passed &= report("placement", faults,
                     f"{len(instances)} instances of {args.master} (orientation {orientations}), "
                     f"{len(instances) * len(order)} placed pins on the pin order's edges and layers, at its "
                     f"positions from each instance's lower-left corner and in its order")
    print(f"note placement: {len(connected)} instance pins on nets of {args.def_file}, {unconnected} on none")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
