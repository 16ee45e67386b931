#!/usr/bin/env python3
"""Compares the ECO's final DEF with the grade top's final DEF (make check-armed-wiring).

Every net that the ECO does not list as changed must keep its entry, connections and wiring
unchanged, and every other part of the DEF must be the same: the header, die area, rows,
tracks, components, special nets and the other sections line for line, the pins as a set (the
splice moves the supply pins to the end of the list) and the start DEF's vias, which the ECO
may only add to. For each changed net it counts the shapes that the change removed and added
on each layer, a via counting on each of its layers, and it prints the changed masks.

It fails (exit 1) when another net's entry differs, a net is lost, a net is added that is not
listed as changed, another section differs, a via of the start DEF is lost or redefined, a
changed shape lies on a frozen layer, a via's layers are unknown, or a DEF cannot be read.
"""

import argparse
import re
import sys
from collections import Counter

FROZEN = {"M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"}


def fail(text):
    print(f"armed-wiring: FAIL {text}")
    sys.exit(1)


def read_text(path):
    """A file's text; a file that cannot be read fails the check."""
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_def(path):
    """The DEF as (head lines, {section: (header line, [entry texts] or [lines])})."""
    lines = read_text(path).splitlines(keepends=True)
    head = []
    sections = {}
    order = []
    i = 0
    while i < len(lines):
        line = lines[i]
        match = re.match(r"^([A-Z]+) (\d+) ;", line)
        if match:
            name = match.group(1)
            end = next((j for j in range(i + 1, len(lines)) if lines[j].startswith(f"END {name}")), None)
            if end is None:
                fail(f"{path}: section {name} has no END")
            if name in sections:
                fail(f"{path}: section {name} appears twice")
            sections[name] = (line, lines[i + 1:end])
            order.append(name)
            i = end + 1
            continue
        if line.startswith("END DESIGN"):
            break
        head.append(line)
        i += 1
    else:
        fail(f"{path}: no END DESIGN")
    if "NETS" not in sections:
        fail(f"{path}: no NETS section")
    return head, sections, order


def entries(body, path, name):
    """Entries of a section by name; an entry starts with '- NAME' and ends on a ';' line."""
    found = {}
    current = None
    text = []
    for line in body:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                if line.strip():
                    fail(f"{path}: {name} line outside an entry: {line.strip()[:80]}")
                continue
            current = match.group(1)
            text = []
        text.append(line)
        if line.rstrip().endswith(";"):
            if current in found:
                fail(f"{path}: {name} entry {current} appears twice")
            found[current] = "".join(text)
            current = None
    if current is not None:
        fail(f"{path}: {name} entry {current} has no end")
    return found


def tech_vias(path):
    """Layers of each via of the technology LEF."""
    text = read_text(path)
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
    return vias


def def_vias(body_entries):
    """Layers of each via of a DEF's VIAS section."""
    vias = {}
    for name, text in body_entries.items():
        layers = set(re.findall(r"\+ RECT (\S+)", text))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            layers |= set(match.groups())
        vias[name] = layers
    return vias


def shapes(text, net):
    """The routed shapes of a net entry, as a Counter of (kind, layer or via, geometry)."""
    result = Counter()
    body = text.split("+ ROUTED", 1)
    if len(body) == 1:
        return result
    routing = re.split(r"\s\+ (?:USE|SOURCE|WEIGHT|PROPERTY|FIXEDBUMP|NONDEFAULTRULE)\b", body[1])[0]
    for path in re.split(r"\bNEW\b", routing.rstrip().rstrip(";")):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        extensions = []
        i = 1
        while i < len(tokens):
            token = tokens[i]
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                if len(values) < 2:
                    fail(f"net {net}: a point with {len(values)} values")
                last = points[-1] if points else (None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    fail(f"net {net}: '*' in the first point of a path")
                points.append((x, y))
                extensions.append(tuple(values[2:]))
                i = close + 1
            elif token == "RECT":
                values = []
                i += 1
                while len(values) < 4 and i < len(tokens):
                    if tokens[i] not in ("(", ")"):
                        values.append(int(tokens[i]))
                    i += 1
                if len(values) < 4 or not points:
                    fail(f"net {net}: a RECT that cannot be read")
                x, y = points[-1]
                result[("rect", layer, (x + values[0], y + values[1], x + values[2], y + values[3]))] += 1
                while i < len(tokens) and tokens[i] == ")":
                    i += 1
            elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                i += 2
            elif token == "VIRTUAL":
                fail(f"net {net}: VIRTUAL points are not read")
            elif token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                fail(f"net {net}: a via orientation is not read")
            else:
                if not points:
                    fail(f"net {net}: via {token} before any point")
                result[("via", token, points[-1])] += 1
                i += 1
        # a wire is the segment between two points, with their extensions
        ends = list(zip(points, extensions))
        for start, end in zip(ends, ends[1:]):
            result[("wire", layer, tuple(sorted((start, end))))] += 1
    return result


def spoil(sections, changed, how):
    """Changes the final DEF's NETS section in memory, for the check's own test."""
    header, body = sections["NETS"]
    for i, line in enumerate(body):
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
        wanted = (name in changed) == (how == "frozen")
        point = re.search(r"\+ ROUTED (\S+) \( (\d+) (\d+)", line)
        if match is None and point and wanted and not line.rstrip().endswith(";"):
            if how == "other":
                body[i] = line[:point.start(2)] + str(int(point.group(2)) + 1) + line[point.end(2):]
            else:
                body[i] = line + f"      NEW M5 ( {point.group(2)} {point.group(3)} ) ( * {int(point.group(3)) + 432} )\n"
            print(f"armed-wiring: spoiled net {name} ({how})")
            return
    fail(f"nothing to spoil ({how})")


def shape_layers(shape, vias):
    kind, name, _ = shape
    if kind != "via":
        return {name}
    if name not in vias:
        fail(f"via {name} is defined in neither the DEF nor the technology LEF")
    return vias[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the grade top's final DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="the nets that the ECO changed, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True, help="the table of shapes removed and added")
    parser.add_argument("--spoil", choices=("other", "frozen"),
                        help="a bad input for the check's own test: move one point of the first "
                             "other routed net, or give the first changed net a wire on M5")
    args = parser.parse_args()

    changed = [line.strip() for line in read_text(args.nets).splitlines() if line.strip()]
    if not changed:
        fail(f"no changed net in {args.nets}")

    start_head, start, start_order = read_def(args.start)
    final_head, final, final_order = read_def(args.final)
    if args.spoil:
        spoil(final, changed, args.spoil)
    problems = []
    if start_head != final_head:
        problems.append("the header, die area, rows or tracks differ")
    if start_order != final_order:
        problems.append(f"sections differ: {start_order} against {final_order}")

    for name in start_order:
        if name not in final:
            continue
        header, body = start[name]
        final_header, final_body = final[name]
        if name == "NETS":
            continue
        if name == "PINS":
            if header != final_header or sorted(entries(body, args.start, name).items()) != \
                    sorted(entries(final_body, args.final, name).items()):
                problems.append("the pins differ as a set")
        elif name == "VIAS":
            before = entries(body, args.start, name)
            after = entries(final_body, args.final, name)
            lost = [via for via in before if after.get(via) != before[via]]
            if lost:
                problems.append(f"vias of the start DEF lost or redefined: {lost[:5]}")
            added = sorted(set(after) - set(before))
            print(f"armed-wiring: {len(added)} vias added to the DEF's VIAS: {' '.join(added) or 'none'}")
        elif header != final_header or body != final_body:
            problems.append(f"section {name} differs")

    before_nets = entries(start["NETS"][1], args.start, "NETS")
    after_nets = entries(final["NETS"][1], args.final, "NETS")
    lost = sorted(set(before_nets) - set(after_nets))
    if lost:
        problems.append(f"{len(lost)} nets lost: {lost[:5]}")
    unlisted = sorted(set(after_nets) - set(before_nets) - set(changed))
    if unlisted:
        problems.append(f"{len(unlisted)} nets added but not listed as changed: {unlisted[:5]}")
    missing = [name for name in changed if name not in after_nets]
    if missing:
        problems.append(f"changed nets missing from the final DEF: {missing}")
    others = [name for name in before_nets if name not in changed and name in after_nets]
    differ = [name for name in others if before_nets[name] != after_nets[name]]
    if differ:
        problems.append(f"{len(differ)} other nets differ: {differ[:5]}")
    print(f"armed-wiring: {len(others) - len(differ)} of {len(others)} other nets unchanged, "
          f"{len(changed)} nets changed")

    vias = tech_vias(args.tech_lef)
    vias.update(def_vias(entries(start["VIAS"][1], args.start, "VIAS") if "VIAS" in start else {}))
    vias.update(def_vias(entries(final["VIAS"][1], args.final, "VIAS") if "VIAS" in final else {}))

    rows = []
    masks = set()
    for name in changed:
        before = shapes(before_nets.get(name, ""), name)
        after = shapes(after_nets.get(name, ""), name)
        removed = Counter()
        added = Counter()
        for shape, count in (before - after).items():
            for layer in shape_layers(shape, vias):
                removed[layer] += count
        for shape, count in (after - before).items():
            for layer in shape_layers(shape, vias):
                added[layer] += count
        frozen = sorted((set(removed) | set(added)) & FROZEN)
        if frozen:
            problems.append(f"net {name} changes shapes on frozen layers {frozen}")
        masks |= set(removed) | set(added)
        rows.append((name, removed, added, sum((before & after).values())))

    def layer_key(layer):
        match = re.match(r"([A-Za-z]+)(\d*)", layer)
        return (int(match.group(2) or 0), match.group(1))

    with open(args.report, "w") as handle:
        handle.write("# shapes of each changed net that the ECO removed and added, by layer "
                     "(a via counts on each of its layers), and the shapes it kept\n")
        handle.write("net removed added kept\n")
        for name, removed, added, kept in rows:
            def text(counter):
                return ",".join(f"{layer}:{counter[layer]}" for layer in sorted(counter, key=layer_key)) or "-"
            handle.write(f"{name} {text(removed)} {text(added)} {kept}\n")
        handle.write(f"# changed masks: {' '.join(sorted(masks, key=layer_key))}\n")
    print(f"armed-wiring: changed masks {' '.join(sorted(masks, key=layer_key))}; table in {args.report}")

    for problem in problems:
        print(f"armed-wiring: problem: {problem}")
    if problems:
        print(f"armed-wiring: FAIL, problems: {len(problems)}")
        return 1
    print("armed-wiring: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
