#!/usr/bin/env python3
"""Spare cells of a level's layout: their count against the level's cells, and their mix.

Release 1.2's plan asks for about 1% of each level's cells as spares, the stock of a later
metal-only change. The band is 0.8% to 2% of the level's own standard cells in the layout read
(the final stage in the targets check; fillers, taps, decaps and the spares aside): below 0.8% the
stock falls short of the plan's 1% by more than the rounding of its groups, and above 2% it takes
core area that the frozen floorplan keeps for timing repair. A change needs each of the kinds
below, so each must be present. Tie cells that hold the spares' inputs are counted apart. A spare
whose output is on a net is in use (a metal-only change has taken it) and is no longer stock: the
band and the mix count the spares left.
"""

import argparse
import re
import sys

import layout

SPARE_PREFIX = "spare"
MIN_SHARE_PCT = 0.8
MAX_SHARE_PCT = 2.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUTS = ("Y", "Q", "QN")
# kind of each spare by its master; a master that fits none is listed as another kind
KINDS = [
    ("inverter", re.compile(r"^INV")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("NAND2", re.compile(r"^NAND2")),
    ("NOR2", re.compile(r"^NOR2")),
    ("AOI", re.compile(r"^AOI")),
    ("OAI", re.compile(r"^OAI")),
    ("scan flop", re.compile(r"^SDF")),
]


def plain_name(component):
    return component.name.replace("\\", "").split("/")[-1]


def is_spare(component):
    return plain_name(component).startswith(SPARE_PREFIX)


def group_of(component):
    """The placement group of a spare named spare_GROUP_..."""
    return plain_name(component)[len(SPARE_PREFIX):].lstrip("_").split("_")[0] or "unnamed"


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


def judge_level(level, design):
    """Verdicts (name, passed, figure) on one level's spares."""
    standard = [component for component in design.components.values()
                if STANDARD.search(component.master) and not PHYSICAL_ONLY.match(component.master)]
    if not standard:
        raise layout.LayoutError(f"{design.path}: no standard cells")
    spares = [component for component in standard if is_spare(component)]
    # tie cells hold the spares' inputs; they are no stock of their own
    cells = [component for component in spares if not TIE.match(component.master)]
    ties = len(spares) - len(cells)
    own = len(standard) - len(spares)
    used = [component for component in cells
            if any((component.name, pin) in design.connected for pin in OUTPUTS)]
    stock = [component for component in cells if component not in used]

    groups = {}
    for component in stock:
        groups[group_of(component)] = groups.get(group_of(component), 0) + 1
    used_groups = {}
    for component in used:
        used_groups[group_of(component)] = used_groups.get(group_of(component), 0) + 1
    counts = {kind: 0 for kind, _ in KINDS}
    others = {}
    for component in stock:
        kind = kind_of(component.master)
        if kind is None:
            others[component.master] = others.get(component.master, 0) + 1
        else:
            counts[kind] += 1
    share = 100 * len(stock) / own if own else 0.0
    group_text = " ".join(f"{group} {count}" for group, count in sorted(groups.items()))
    used_text = " ".join(f"{group} {count}" for group, count in sorted(used_groups.items()))
    count_figure = (f"{len(stock)} spares left (and {ties} tie cells) on {own} cells of the level: {share:.2f}% "
                    f"(band {MIN_SHARE_PCT} to {MAX_SHARE_PCT}%); groups {group_text or 'none'}; "
                    f"in use {len(used)}{' (' + used_text + ')' if used else ''}")
    missing = [kind for kind, count in counts.items() if count == 0]
    mix = ", ".join(f"{kind} {count}" for kind, count in counts.items())
    other_text = " ".join(f"{master} {count}" for master, count in sorted(others.items()))
    mix_figure = f"{mix}; other {other_text or 'none'}; missing {', '.join(missing) or 'none'}"
    return [
        (f"spares {level}", MIN_SHARE_PCT <= share <= MAX_SHARE_PCT, count_figure),
        (f"spare mix {level}", not missing, mix_figure),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF", help="a level's name and its layout")
    arguments = parser.parse_args()

    failed = 0
    for item in arguments.levels:
        level, _, path = item.partition("=")
        try:
            verdicts = judge_level(level, layout.Layout(path))
        except layout.LayoutError as error:
            verdicts = [(f"spares {level}", False, f"can't be measured: {error}")]
        for name, passed, figure in verdicts:
            print(f"{name:<28} {figure:<78} {'PASS' if passed else 'FAIL'}")
            failed += not passed
    print(f"spares: {'FAIL' if failed else 'PASS'}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
