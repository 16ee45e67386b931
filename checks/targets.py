#!/usr/bin/env python3
"""Floorplan, cell mix, pin and scan targets of the tile and the top, from their layouts."""

import argparse
import json
import re
import sys

import layout
import netlist
import spares

UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL_UM = 10.0
DIE_ASPECT = 1.2
ASPECT_TOLERANCE = 0.02
MAX_SLVT_PCT = 35.0
OVER_TILE_LAYERS = {"M6", "M7"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SITE = "asap7sc7p5t"

# tile pins by edge and layer
TILE_PINS = [
    ("west", "M4", [r"in_samples\[\d+\]", "in_valid"]),
    ("east", "M4", [r"out_samples\[\d+\]", "out_valid"]),
    ("south", "M5", [r"coef\[\d+\]", "coef_commit", "rst_core_n", "scan_en", "test_mode",
                     r"scan_in\[\d+\]", r"scan_out\[\d+\]", "clk_core"]),
]

results = []


def judge(name, passed, figure):
    results.append(passed)
    print(f"{name:<28} {figure:<78} {'PASS' if passed else 'FAIL'}")


def report(name, figure):
    print(f"{name:<28} {figure:<78} INFO")


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def cells(design):
    return [component for component in design.components.values()
            if not PHYSICAL_ONLY.match(component.master)]


def cell_area(components, sizes):
    area = 0.0
    for component in components:
        if component.master not in sizes:
            raise layout.LayoutError(f"no LEF size for {component.master}")
        width, height = sizes[component.master]
        area += width * height
    return area


def utilization(name, design, sizes, judged, synthesized=None):
    core = design.core_box(round(sizes[SITE][1] * design.dbu))
    core_area = design.microns(core[2] - core[0]) * design.microns(core[3] - core[1])
    area = cell_area(cells(design), sizes)
    figure = f"{area:.1f} um2 of cells in a core of {core_area:.1f} um2: {100 * area / core_area:.1f}%"
    if not judged:
        report(name, figure)
        return

    # the core is sized from the synthesized cells, before scan flops and taps
    if synthesized is None:
        raise layout.LayoutError("no synthesized netlist for the utilization")
    masters = [cell for cell, _, _ in synthesized.instances]
    synthesized_area = 0.0
    for master in masters:
        if master not in sizes:
            raise layout.LayoutError(f"no LEF size for {master}")
        synthesized_area += sizes[master][0] * sizes[master][1]
    ratio = 100 * synthesized_area / core_area
    passed = abs(ratio - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    judge(name, passed, f"{synthesized_area:.1f} um2 of synthesized cells in a core of {core_area:.1f} um2: "
          f"{ratio:.1f}% (target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f}); "
          f"with scan flops and taps at the floorplan {figure}")


def slvt(name, design):
    logic = cells(design)
    standard = [component for component in logic if re.search(r"_ASAP7_75t_[A-Z]+$", component.master)]
    if not standard:
        raise layout.LayoutError(f"{design.path}: no standard cells")
    count = sum(1 for component in standard if component.master.endswith("_SL"))
    share = 100 * count / len(standard)
    judge(name, share <= MAX_SLVT_PCT, f"{count} of {len(standard)} cells SLVT, {share:.1f}% (at most {MAX_SLVT_PCT:.0f})")


def tile_pins(design):
    misplaced = []
    unplanned = []
    counts = {}
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS"):
            continue
        planned = None
        for edge, layer, patterns in TILE_PINS:
            if any(re.fullmatch(pattern, pin.name) for pattern in patterns):
                planned = (edge, layer)
        if planned is None:
            unplanned.append(pin.name)
            continue
        found = (edge_of(design.die, pin.x, pin.y), pin.layer)
        counts[planned] = counts.get(planned, 0) + 1
        if found != planned:
            misplaced.append(f"{pin.name} {'/'.join(found)}")
    sides = ", ".join(f"{edge} {layer} {counts.get((edge, layer), 0)}" for edge, layer, _ in TILE_PINS)
    judge("pins feq_tile", not misplaced and not unplanned,
          f"{sides}; {len(misplaced)} off the plan {misplaced[:3]}, {len(unplanned)} not in it {unplanned[:3]}")

    clock = design.pins.get("clk_core")
    if clock is None:
        judge("clock pin feq_tile", False, "no clk_core pin")
        return
    offset = design.microns(clock.x - (design.die[0] + design.die[2]) / 2)
    width = design.microns(design.die[2] - design.die[0])
    judge("clock pin feq_tile", abs(offset) <= 0.01 * width,
          f"clk_core {offset:+.3f} um from the south midpoint (within 1% of the {width:.3f} um edge)")


def top_pins(design, tiles):
    die = design.die
    rows = {}
    for tile in tiles:
        slot = int(tile.name.split("_")[-1])
        rows.setdefault(slot // 4, []).append(tile)
    tile_height = tiles[0].height

    def row_span(row):
        low = min(tile.y for tile in rows[row])
        return low, low + tile_height

    array_bottom = min(tile.y for tile in tiles)
    misplaced = []
    layers = {}
    free = []
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS"):
            continue
        edge = edge_of(die, pin.x, pin.y)
        layers[pin.layer] = layers.get(pin.layer, 0) + 1
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin.name, None)
        if base == "adc_data":
            low, high = row_span(bit // 96)
            good = edge == "west" and low <= pin.y <= high
        elif base == "eq_data":
            low, high = row_span(bit // 128)
            good = edge == "east" and low <= pin.y <= high
        elif base == "adc_valid":
            good = edge == "west"
        elif base == "eq_valid":
            good = edge == "east"
        elif base.startswith("err_"):
            # under the error register at the east end of the south strip
            good = pin.y < array_bottom and pin.x > (die[0] + die[2]) / 2 and edge in ("east", "south")
        elif base.startswith("ahb_") or base == "clk_fabric":
            good = edge == "south"
        elif base == "clk_core":
            corner = 12.0 * design.dbu
            good = pin.x - die[0] <= corner and pin.y - die[1] <= corner
        else:
            free.append(pin.name)
            continue
        if not good:
            misplaced.append(f"{pin.name} {edge} ({design.microns(pin.x):.1f}, {design.microns(pin.y):.1f})")
    layer_text = " ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    judge("pins feq_top", not misplaced,
          f"{len(misplaced)} of {len(design.pins) - len(free)} placed pins off the plan {misplaced[:2]}; layers {layer_text}")
    report("pins feq_top, unplanned", f"{len(free)} pins the plan gives no place: {' '.join(sorted(free)[:6])} ...")


class Placed:
    def __init__(self, component, width, height, dbu):
        self.name = component.name
        self.master = component.master
        self.orient = component.orient
        self.x = component.x
        self.y = component.y
        self.width = round(width * dbu)
        self.height = round(height * dbu)


def tile_array(design, tile_size):
    tiles = [Placed(component, *tile_size, design.dbu) for component in design.components.values()
             if component.master == "feq_tile"]
    if len(tiles) != 16 or any(tile.x is None for tile in tiles):
        raise layout.LayoutError(f"{design.path}: {len(tiles)} tiles, not 16 placed")
    slots = {int(tile.name.split("_")[-1]): tile for tile in tiles}
    if sorted(slots) != list(range(16)):
        raise layout.LayoutError(f"{design.path}: tiles are not u_tile_0 to u_tile_15")
    gaps = []
    for slot, tile in slots.items():
        row, column = divmod(slot, 4)
        if column < 3:
            gaps.append(design.microns(slots[slot + 1].x - tile.x - tile.width))
        if row < 3:
            gaps.append(design.microns(slots[slot + 4].y - tile.y - tile.height))
    judge("channels feq_top", 0 < min(gaps) and max(gaps) <= MAX_CHANNEL_UM,
          f"{len(gaps)} channels from {min(gaps):.3f} to {max(gaps):.3f} um (at most {MAX_CHANNEL_UM:.0f})")
    turned = [tile.name for tile in tiles if tile.orient != "N"]
    judge("orientation tiles", not turned, f"{16 - len(turned)} of 16 tiles R0 {turned[:3]}")
    return tiles


def sram_orientation(design, sizes, pin_shapes):
    srams = [component for component in design.components.values() if component.master == "fakeram7_256x32"]
    if len(srams) != 3:
        raise layout.LayoutError(f"{design.path}: {len(srams)} SRAMs, not 3")
    width = sizes["fakeram7_256x32"][0]
    shapes = pin_shapes["fakeram7_256x32"]
    if not shapes:
        raise layout.LayoutError("the SRAM's LEF has no signal pins")
    wrong = []
    for sram in srams:
        mirrored = sram.orient in ("FN", "S")
        centres = [(rect[0] + rect[2]) / 2 for rect in shapes]
        if mirrored:
            centres = [width - centre for centre in centres]
        east = all(centre > width / 2 for centre in centres)
        if sram.orient != "FN" or not east:
            wrong.append(f"{sram.name.split('.')[-2]} {sram.orient}")
    judge("orientation SRAMs", not wrong,
          f"{len(srams) - len(wrong)} of {len(srams)} upright, mirrored (MY), pins east {wrong}")


def top_layers(design, tiles):
    if not design.wires:
        raise layout.LayoutError(f"{design.path}: no routed wires, so the layers over the tiles can't be read")
    margin = round(0.5 * design.dbu)
    inside = []
    for tile in tiles:
        box = (tile.x + margin, tile.y + margin, tile.x + tile.width - margin, tile.y + tile.height - margin)
        for layer, x1, y1, x2, y2 in design.wires:
            if layer in OVER_TILE_LAYERS:
                continue
            if max(x1, x2) > box[0] and min(x1, x2) < box[2] and max(y1, y2) > box[1] and min(y1, y2) < box[3]:
                inside.append(f"{layer} at {tile.name}")
        for via, x, y in design.vias:
            levels = re.search(r"(\d)(\d)", via)
            if levels and int(levels.group(1)) >= 6:
                continue
            if box[0] < x < box[2] and box[1] < y < box[3]:
                inside.append(f"{via} at {tile.name}")
    used = sorted({wire[0] for wire in design.wires})
    judge("layers over tiles feq_top", not inside,
          f"signal wiring uses {' '.join(used)}; {len(inside)} pieces below M6 inside a tile {inside[:3]}")


def chains(name, path, expected):
    try:
        with open(path) as source:
            record = json.load(source)
    except (OSError, ValueError) as error:
        raise layout.LayoutError(f"{path}: {error}")
    found = record["chains"]
    mixed = [f"chain {chain['index']} {' '.join(chain['clocks'])}" for chain in found if len(chain["clocks"]) != 1]
    clocks = [chain["clocks"][0] for chain in found if len(chain["clocks"]) == 1]
    wrong = [f"chain {index} on {clock}" for index, clock in enumerate(clocks)
             if expected.get(index, expected.get("*")) != clock]
    lengths = " ".join(str(chain["length"]) for chain in found)
    judge(name, len(found) == expected["count"] and not mixed and not wrong,
          f"{len(found)} chains (lengths {lengths}), {len(mixed)} mixing clocks {mixed[:2]}, {wrong[:2]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--tile-floorplan", required=True)
    parser.add_argument("--tile-synth", required=True, help="the tile's synthesized netlist")
    parser.add_argument("--tile", required=True, help="the tile's DEF after placement or later")
    parser.add_argument("--top", required=True, help="the top's DEF after placement or later")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract that the top was built with")
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--spares", action="store_true",
                        help="release 1.2's grade: the spare cells' count and mix at each level")
    arguments = parser.parse_args()

    try:
        sizes, pin_shapes = layout.read_lef_sizes(arguments.lef)
        if SITE not in sizes:
            raise layout.LayoutError(f"no SITE {SITE} in the LEFs")
        floorplan = layout.Layout(arguments.tile_floorplan)
        synthesized = netlist.read([arguments.tile_synth]).get("feq_tile")
        if synthesized is None:
            raise layout.LayoutError(f"no module feq_tile in {arguments.tile_synth}")
        tile = layout.Layout(arguments.tile)
        top = layout.Layout(arguments.top)
    except (layout.LayoutError, netlist.NetlistError, OSError) as error:
        print(f"targets: FAIL {error}")
        return 1

    checks = [
        ("utilization feq_tile", lambda: utilization("utilization feq_tile", floorplan, sizes, True, synthesized)),
        ("utilization feq_tile, floorplan", lambda: utilization("utilization feq_tile, floorplan", floorplan, sizes, False)),
        ("utilization feq_tile, later", lambda: utilization("utilization feq_tile, later", tile, sizes, False)),
        ("SLVT feq_tile", lambda: slvt("SLVT feq_tile", tile)),
        ("SLVT feq_top", lambda: slvt("SLVT feq_top", top)),
        ("pins feq_tile", lambda: tile_pins(tile)),
    ]
    tile_size = (tile.microns(tile.die[2] - tile.die[0]), tile.microns(tile.die[3] - tile.die[1]))
    try:
        view_size = layout.read_lef_sizes([arguments.tile_lef])[0]["feq_tile"]
    except (layout.LayoutError, KeyError) as error:
        print(f"targets: FAIL the tile abstract: {error}")
        return 1
    judge("tile view feq_top", all(abs(a - b) < 0.001 for a, b in zip(view_size, tile_size)),
          f"the top's tile is {view_size[0]:.3f} x {view_size[1]:.3f} um, the tile's layout "
          f"{tile_size[0]:.3f} x {tile_size[1]:.3f} um")
    width = top.microns(top.die[2] - top.die[0])
    height = top.microns(top.die[3] - top.die[1])
    judge("aspect feq_top", width > height and abs(width / height / DIE_ASPECT - 1) <= ASPECT_TOLERANCE,
          f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1 (1.2 within 2%, wider east-west)")
    tiles = []
    checks += [
        ("channels feq_top", lambda: tiles.extend(tile_array(top, view_size))),
        ("pins feq_top", lambda: top_pins(top, tiles)),
        ("orientation SRAMs", lambda: sram_orientation(top, sizes, pin_shapes)),
        ("layers over tiles feq_top", lambda: top_layers(top, tiles)),
        ("chains feq_tile", lambda: chains("chains feq_tile", arguments.tile_chains, {"count": 2, "*": "clk_core"})),
        ("chains feq_top", lambda: chains("chains feq_top", arguments.top_chains,
                                          {"count": 9, "*": "clk_core", 8: "clk_fabric"})),
    ]
    if arguments.spares:
        for level, design in (("feq_tile", tile), ("feq_top", top)):
            checks.append((f"spares {level}", lambda level=level, design=design:
                           [judge(*verdict) for verdict in spares.judge_level(level, design)]))
    for name, check in checks:
        try:
            check()
        except (layout.LayoutError, KeyError, IndexError, ValueError) as error:
            judge(name, False, f"can't be measured: {error}")

    failed = results.count(False)
    print(f"targets: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
