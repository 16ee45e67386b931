#!/usr/bin/env python3
"""Takes the changed nets' connections and wiring from the ECO's scratch DEF into the start DEF.

Every other line of the start DEF is kept as it is, so that cells, pins, supplies and the
wiring of every other net stay exactly as they were.
"""

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def section(lines, name):
    """First and last line index of a section, the header and END lines included."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        raise SystemExit(f"splice: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Each entry of a section by name, as (first line, last line) indices."""
    found = {}
    name = None
    first = None
    for i in range(start + 1, end):
        match = re.match(r"^\s*- (\S+)", lines[i])
        if match and name is None:
            name = match.group(1)
            first = i
        if name is not None and lines[i].rstrip().endswith(";"):
            found[name] = (first, i)
            name = None
    return found


def vias_used(text):
    names = re.findall(r"\)\s+([A-Za-z_][^\s()]*)", text)
    return set(names) - {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    start = read_lines(args.start)
    routed = read_lines(args.routed)
    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        raise SystemExit("splice: no changed net listed")

    start_nets = section(start, "NETS")
    routed_nets = section(routed, "NETS")
    start_entries = entries(start, *start_nets)
    routed_entries = entries(routed, *routed_nets)

    # the scratch DEF lists every net, the held ones with their wiring among the special nets
    missing = [name for name in changed if name not in routed_entries]
    if missing:
        raise SystemExit(f"splice: changed nets missing from the scratch DEF: {missing}")

    new_text = {}
    for name in changed:
        first, last = routed_entries[name]
        text = "".join(routed[first:last + 1])
        if "ROUTED" not in text and text.count("(") > 2:
            raise SystemExit(f"splice: {name} has pins but no wiring in the scratch DEF")
        new_text[name] = text

    # a via of the new wiring that the start DEF lacks comes from the scratch DEF's VIAS
    with open(args.tech_lef) as handle:
        tech_vias = set(re.findall(r"^VIA (\S+)", handle.read(), re.M))
    start_vias = entries(start, *section(start, "VIAS"))
    routed_vias = entries(routed, *section(routed, "VIAS"))
    added_vias = []
    for name in sorted(set().union(*(vias_used(text) for text in new_text.values()))):
        if name in start_vias or name in tech_vias:
            continue
        if name in routed_vias:
            first, last = routed_vias[name]
            added_vias.append("".join(routed[first:last + 1]))
        else:
            raise SystemExit(f"splice: via {name} is defined in neither DEF")

    # The supply pins go last in PINS, where the grade top's database holds them: the finish
    # session reads this DEF into a new database, whose pin order the abstract follows.
    pins = section(start, "PINS")
    pin_entries = entries(start, *pins)
    supply = [span for span in pin_entries.values() if "+ SPECIAL" in start[span[0]]]
    supply_lines = [line for first, last in supply for line in start[first:last + 1]]
    supply_index = {i for first, last in supply for i in range(first, last + 1)}

    output = []
    replaced = 0
    skip_until = -1
    for i, line in enumerate(start):
        if i <= skip_until or i in supply_index:
            continue
        if i == pins[1]:
            output.extend(supply_lines)
        if i == start_nets[0]:
            count = int(line.split()[1]) + sum(1 for name in changed if name not in start_entries)
            output.append(f"NETS {count} ;\n")
            continue
        if i == start_nets[1]:
            for name in changed:
                if name not in start_entries:
                    output.append(new_text[name])
            output.append(line)
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if start_nets[0] < i < start_nets[1] and match and match.group(1) in new_text:
            name = match.group(1)
            output.append(new_text[name])
            skip_until = start_entries[name][1]
            replaced += 1
            continue
        if added_vias and re.match(r"^VIAS \d+ ;", line):
            output.append(f"VIAS {int(line.split()[1]) + len(added_vias)} ;\n")
            continue
        if added_vias and line.startswith("END VIAS"):
            output.extend(added_vias)
        output.append(line)

    with open(args.out, "w") as handle:
        handle.writelines(output)
    added = len(changed) - replaced
    print(f"splice: {replaced} nets replaced, {added} added, {len(added_vias)} vias added, into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
