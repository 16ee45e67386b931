import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "lib"))
from pin_order import EDGES, edge_of, read_pins  # noqa: E402

# logic of the strips as the physical plan names it, found by register and clock gate names
STRIP_LOGIC = [
    ("P0 and distribution register", r"(p0_|u_p0_gate|distribution|u_distribution_gate)", 0x1f77b4),
    ("P5", r"(g_p5|eq_valid)", 0x2ca02c),
    ("SRAM capture logic", r"u_adapt\.u_history\.", 0xff7f0e),
    ("register bank and crossings", r"(u_regbank|u_core_regs|u_core_reset|u_fabric_reset)", 0x9467bd),
    ("coefficient store, broadcast register", r"u_adapt\.u_store\.", 0xd62728),
    ("gradient engine", r"u_adapt\.u_gradient\.(?!error_)", 0x8c564b),
    ("error register", r"u_adapt\.u_gradient\.error_", 0xe377c2),
]

# pin families by name, each with its colour
PIN_FAMILIES = [
    ("adc_data, adc_valid", r"adc_", 0x1f77b4),
    ("eq_data, eq_valid", r"eq_", 0x2ca02c),
    ("err_*", r"err_", 0xe377c2),
    ("AHB (ahb_*)", r"ahb_", 0x9467bd),
    ("clocks and resets", r"(clk_|rst_)", 0x17becf),
    ("scan and test", r"(scan_|test_mode)", 0x7f7f7f),
]

STRIP_COLOURS = {"west": 0xdbe9f6, "east": 0xdcf0d5, "south": 0xfbf0c8}

# the tile's registers by name family, clock gates with the valid pipeline that enables them
TILE_LOGIC = [
    ("valid pipeline and clock gates", r"(t\d_valid|u_\w+_gate\.)", 0x2ca02c),
    ("coefficient register (coef_q)", r"coef_q", 0xd62728),
    ("sample register (t1_samples)", r"t1_samples", 0x1f77b4),
    ("product register (t2_product)", r"t2_product", 0x8c564b),
    ("sum register (t3_sum)", r"t3_sum", 0x9467bd),
    ("output register (out_samples)", r"out_samples", 0xff7f0e),
]

TILE_PINS = [
    ("in_samples, in_valid", r"in_", 0x1f77b4),
    ("out_samples, out_valid", r"out_", 0x2ca02c),
    ("coef, coef_commit", r"coef", 0xd62728),
    ("clocks and resets", r"(clk_|rst_)", 0x17becf),
    ("scan and test", r"(scan_|test_mode)", 0x7f7f7f),
]

# what the floorplan mode draws at each level: cell classes, pin families, supply pins,
# and how the picture is laid out: classed cells grow by a margin (um) to show at the level's
# scale, the pin labels take side_px pixels each side of the die
LEVELS = {
    "top": {"logic": STRIP_LOGIC, "pins": PIN_FAMILIES, "logic_name": "the strips' logic",
            "supply": "supply bump points", "grow": 0.25, "side_px": 104},
    "tile": {"logic": TILE_LOGIC, "pins": TILE_PINS, "logic_name": "the register families",
             "supply": "supply pins", "grow": 0.0, "side_px": 124},
}

# spare groups, in the order of the spare report
SPARE_COLOURS = [0xffd400, 0xff00ff, 0x00e5ff, 0xff8c00, 0x00c853]
SPARE_PREFIX = "spare_"
NOT_DRAWN = re.compile(r"(FILLER|DECAP|TAPCELL|PHY_EDGE)")
# wires of marked nets, by layer: the colour's name for the title, and the colour
WIRE_COLOURS = {"M1": ("grey", 0x7f7f7f), "M2": ("blue", 0x1f77b4), "M3": ("green", 0x2ca02c), "M4": ("purple", 0x9467bd)}


def routed(args):
    # picture of a GDS for the run records, in the viewer's own colours, metals and pins only
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    # stream numbers of M1 to M7 in the platform's layer map
    shown = {19, 20, 30, 40, 50, 60, 70}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.source_layer in shown and node.source_datatype == 0
        iterator.next()
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.gds} to {args.png}, {args.width} x {height} pixels")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(3))
            if size:
                block = re.search(r"\bCLASS\s+BLOCK\b", match.group(3)) is not None
                sizes[match.group(2)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_layout(path):
    text = open(path).read()
    scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    rows = [(int(x) / scale, int(y) / scale, site, int(count) * int(step) / scale)
            for site, x, y, count, step in re.findall(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;", text, re.M)]
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    components = []
    for statement in section.group(2).split(";"):
        placed = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if placed:
            name, master, x, y, orientation = placed.groups()
            components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orientation))
    if not rows or len(components) != int(section.group(1)):
        raise SystemExit(f"picture: {path} has no rows or unplaced components "
                         f"({len(components)} of {section.group(1)} placed)")
    return rows, components


def placed_box(x, y, orientation, size):
    width, height = size[:2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def pin_label(names):
    # a family's name over its bit range, or the prefixes of mixed families
    families = {}
    for name in names:
        match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        families.setdefault(base, []).append(bit)
    if len(families) == 1:
        base, bits = next(iter(families.items()))
        bits = sorted(bit for bit in bits if bit is not None)
        if len(bits) > 1:
            return [base, f"[{bits[0]}:{bits[-1]}]"]
        return [f"{base}[{bits[0]}]" if bits else base]
    if len(families) == 2:
        return list(families)
    prefixes = []
    for base in families:
        prefix = base.split("_")[0] + "_*"
        if prefix not in prefixes:
            prefixes.append(prefix)
    return prefixes


class Canvas:
    def __init__(self, pixel):
        self.pixel = pixel
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("floorplan")
        self.styles = []

    # line_style is the viewer's style number, None for its default (solid)
    def layer(self, fill, frame=None, hollow=False, width=1, line_style=None):
        index = len(self.styles) + 1
        self.styles.append((index, fill, fill if frame is None else frame, hollow, width, line_style))
        return self.layout.layer(index, 0)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    # the viewer's bitmap font ignores the vertical alignment, so a line is centred by hand
    def text(self, layer, string, x, y, halign=db.HAlign.HAlignLeft):
        text = db.DText(string, db.DTrans(db.DVector(x, y - 6 * self.pixel)))
        text.halign = halign
        self.cell.shapes(layer).insert(text)

    def save(self, png, width, height, box):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, hollow, line, line_style in self.styles:
            properties = lay.LayerProperties()
            properties.source = f"{index}/0"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line
            if line_style is not None:
                properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                           "text-lazy-rendering": "false", "default-font-size": "1", "text-color": "#000000"}.items():
            view.set_config(key, value)
        view.max_hier()
        view.save_image_with_options(png, width, height, 0, 2, 0, box, False)


def read_spare_groups(report):
    # group names and counts as the spare inserter reported them
    groups = re.findall(r"^group (\S+): (\d+) spares$", open(report).read(), re.M)
    if not groups:
        raise SystemExit(f"picture: {report} lists no spare group")
    return {name: int(count) for name, count in groups}


def read_regions(path):
    # each region's rectangles, in microns, and the number of components assigned to it
    text = open(path).read()
    scale = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    section = re.search(r"^\s*REGIONS\s+(\d+)\s*;(.*?)^\s*END\s+REGIONS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"picture: {path} has no REGIONS section")
    regions = []
    for statement in filter(str.strip, section.group(2).split(";")):
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        corners = [(int(x) / scale, int(y) / scale)
                   for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        boxes = [db.DBox(*corners[index], *corners[index + 1]) for index in range(0, len(corners), 2)]
        members = len(re.findall(rf"\+\s+REGION\s+{re.escape(name)}\s*;", text))
        regions.append((name, boxes, members))
    if len(regions) != int(section.group(1)):
        raise SystemExit(f"picture: {path}: REGIONS gives {section.group(1)} regions, "
                         f"{len(regions)} parsed")
    return regions


def spare_group_of(name, groups):
    # the longest group name wins, so that a group named like another's prefix is told apart
    matches = [group for group in groups if name.startswith(f"{SPARE_PREFIX}{group}_")]
    if not matches:
        raise SystemExit(f"picture: spare cell {name} belongs to no group of the spare report")
    return max(matches, key=len)


def sort_components(components, sizes, spare_groups):
    macros, cells = {}, []
    spares = {group: [] for group in spare_groups}
    for name, master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit(f"picture: no LEF gives the size of {master} ({name})")
        box = placed_box(x, y, orientation, sizes[master])
        if sizes[master][2]:
            macros.setdefault(master, []).append((name, box))
        elif spare_groups and name.startswith(SPARE_PREFIX):
            spares[spare_group_of(name, spare_groups)].append((name, box))
        elif not NOT_DRAWN.search(master):
            cells.append((name, box))
    return macros, cells, spares


def draw_spares(canvas, spares, reported, grow):
    # each group's cells and the box around them in the group's colour; tie cells counted apart
    items = []
    for index, (group, members) in enumerate(spares.items()):
        ties = [name for name, _ in members if name.startswith(f"{SPARE_PREFIX}{group}_tie_")]
        count = len(members) - len(ties)
        if count != reported[group]:
            raise SystemExit(f"picture: spare group {group} has {count} cells in the DEF, "
                             f"the spare report gives {reported[group]}")
        colour = SPARE_COLOURS[index % len(SPARE_COLOURS)]
        cell_layer = canvas.layer(colour)
        group_layer = canvas.layer(colour, hollow=True, width=2)
        around = db.DBox()
        for _, box in members:
            canvas.box(cell_layer, box.enlarged(grow, grow))
            around += box
        canvas.box(group_layer, around.enlarged(4 * canvas.pixel, 4 * canvas.pixel))
        items.append((cell_layer, f"spare group {group}: {count} spares, {len(ties)} tie cells"))
    return items


def draw_regions(canvas, regions):
    # outline of each placement region; its name goes west of its lower west corner, on the text
    # layer (above the region it would run into the title when the region reaches the die's top)
    if not regions:
        return [], []
    layer = canvas.layer(0x000000, hollow=True, width=2, line_style=2)
    items, labels = [], []
    for name, boxes, members in regions:
        around = db.DBox()
        for box in boxes:
            canvas.box(layer, box)
            around += box
        labels.append((name, around.left - 4 * canvas.pixel, around.bottom + 9 * canvas.pixel))
        items.append((layer, f"placement region {name}: {members} cells assigned"))
    return items, labels


def draw_pins(canvas, pins, scale_dbu, die, pin_families, layers):
    # supply pins as they are, signal pins as ticks on their edge with labels outside the die
    pixel = canvas.pixel
    die_box = db.DBox(*(value / scale_dbu for value in die))
    bump_layer, pin_layers, mark_layer, text_layer = (layers[key] for key in ("bump", "pins", "mark", "text"))
    supply_layers = set()
    # bump points and edge pins, each edge's pins labelled in runs of adjacent pins
    signal_pins = []
    off_edge = set()
    for pin in pins:
        for port in pin["ports"]:
            for layer, (x1, y1, x2, y2) in port:
                box = db.DBox(x1 / scale_dbu, y1 / scale_dbu, x2 / scale_dbu, y2 / scale_dbu)
                if pin["use"] in ("POWER", "GROUND"):
                    canvas.box(bump_layer, box)
                    supply_layers.add(layer)
                    continue
                edges = edge_of((x1, y1, x2, y2), die)
                if len(edges) == 1:
                    signal_pins.append((edges[0], box, pin["name"]))
                else:
                    off_edge.add(pin["name"])
    families = [re.compile(pattern) for _, pattern, _ in pin_families]
    tick = 7.5 * pixel
    gap = 4.0
    runs = {edge: [] for edge in EDGES}
    for edge, box, name in signal_pins:
        family = next((index for index, pattern in enumerate(families) if pattern.match(name)), None)
        if family is None:
            raise SystemExit(f"picture: pin {name} belongs to no pin family")
        along = box.center().y if edge in ("west", "east") else box.center().x
        if edge == "west":
            mark = db.DBox(die_box.left - tick, along - 0.1, die_box.left, along + 0.1)
        elif edge == "east":
            mark = db.DBox(die_box.right, along - 0.1, die_box.right + tick, along + 0.1)
        else:
            mark = db.DBox(along - 0.1, die_box.bottom - tick, along + 0.1, die_box.bottom)
        canvas.box(pin_layers[family], mark)
        runs[edge].append((along, family, name))

    # a run ends at a gap or, on the long edges, where the family changes
    south_row = 0
    for edge in EDGES:
        groups = []
        for along, family, name in sorted(runs[edge]):
            if groups and along - groups[-1][-1][0] <= gap and (family == groups[-1][-1][1] or edge == "south"):
                groups[-1].append((along, family, name))
            else:
                groups.append([(along, family, name)])
        for group in groups:
            low, high = group[0][0], group[-1][0]
            lines = pin_label([name for _, _, name in group])
            middle = (low + high) / 2
            line_height = 15 * pixel
            if edge == "west":
                canvas.box(mark_layer, db.DBox(die_box.left - tick - 1.5 * pixel, low, die_box.left - tick, high + 0.01))
                for number, line in enumerate(lines):
                    canvas.text(text_layer, line, die_box.left - tick - 4 * pixel,
                                middle + ((len(lines) - 1) / 2 - number) * line_height, db.HAlign.HAlignRight)
            elif edge == "east":
                canvas.box(mark_layer, db.DBox(die_box.right + tick, low, die_box.right + tick + 1.5 * pixel, high + 0.01))
                for number, line in enumerate(lines):
                    canvas.text(text_layer, line, die_box.right + tick + 4 * pixel,
                                middle + ((len(lines) - 1) / 2 - number) * line_height)
            else:
                level = die_box.bottom - tick - (4 + 18 * south_row) * pixel
                canvas.box(mark_layer, db.DBox(low, die_box.bottom - tick - 1.5 * pixel, high + 0.01, die_box.bottom - tick))
                canvas.box(mark_layer, db.DBox(middle - 0.5 * pixel, level, middle + 0.5 * pixel, die_box.bottom - tick))
                label = ", ".join(lines)
                anchor = db.HAlign.HAlignLeft if middle - die_box.left < 40 else db.HAlign.HAlignCenter
                canvas.text(text_layer, label, middle if anchor == db.HAlign.HAlignCenter else die_box.left,
                            level - 8 * pixel, anchor)
                south_row = 1 - south_row

    return runs, off_edge, sorted(supply_layers)


def strip_boxes(die_box, tile_boxes):
    # the strips of the physical plan: west and east of the tile array, and south of it across the die
    if not tile_boxes:
        return {}
    array = db.DBox()
    for box in tile_boxes:
        array += box
    return {
        "west": db.DBox(die_box.left, array.bottom, array.left, die_box.top),
        "east": db.DBox(array.right, array.bottom, die_box.right, die_box.top),
        "south": db.DBox(die_box.left, die_box.bottom, die_box.right, array.bottom),
    }


def tick_step(span, ticks=8):
    # a round step in um that gives about the given number of ticks over the span
    step = 10 ** int(f"{span / ticks:e}".split("e")[1])
    for factor in (1, 2, 5, 10):
        if span / (step * factor) <= ticks:
            return step * factor
    return step * 10


def floorplan(args):
    profile = LEVELS[args.level]
    sizes = read_sizes(args.lef)
    scale_dbu, die, pins = read_pins(args.def_file)
    rows, components = read_layout(args.def_file)
    die_box = db.DBox(*(value / scale_dbu for value in die))
    reported_spares = read_spare_groups(args.spares) if args.spares else {}
    regions = read_regions(args.def_file) if args.regions else []

    macros, cells, spares = sort_components(components, sizes, reported_spares)
    tiles = sorted(macros.pop(args.tile, []), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0))
    srams = sorted((item for items in macros.values() for item in items), key=lambda item: item[1].left)
    if args.level == "top" and not tiles:
        raise SystemExit(f"picture: no {args.tile} instance in {args.def_file}")
    if args.level == "tile" and (tiles or srams):
        raise SystemExit(f"picture: {args.def_file} has macros, which a tile has not")

    core = db.DBox()
    for x, y, site, length in rows:
        core += db.DBox(x, y, x + length, y + sizes[site][1])
    strips = strip_boxes(die_box, [box for _, box in tiles])

    # picture frame: pin labels west, east and south of the die, the legend below; the frame's
    # height waits for the legend's length
    width = args.width
    side_px, title_px, south_px = profile["side_px"], 34, 64
    pixel = die_box.width() / (width - 2 * side_px)
    frame_left = die_box.left - side_px * pixel
    frame_top = die_box.top + title_px * pixel

    canvas = Canvas(pixel)
    strip_layers = {edge: canvas.layer(STRIP_COLOURS[edge]) for edge in strips}
    cell_layer = canvas.layer(0xc8c8c8)
    logic_layers = [canvas.layer(colour) for _, _, colour in profile["logic"]]
    core_layer = canvas.layer(0x505050, hollow=True)
    tile_layer = canvas.layer(0xe4e8f4, 0x1f3f8f, width=2)
    sram_layer = canvas.layer(0xffcc80, 0xb35900, width=2)
    bump_layer = canvas.layer(0xb39ddb, hollow=True)
    die_layer = canvas.layer(0x000000, hollow=True, width=2)
    pin_layers = [canvas.layer(colour) for _, _, colour in profile["pins"]]
    mark_layer = canvas.layer(0x404040)

    # strips, core and cells
    for edge, box in strips.items():
        canvas.box(strip_layers[edge], box)
    canvas.box(core_layer, core)
    patterns = [re.compile(pattern) for _, pattern, _ in profile["logic"]]
    logic_counts = [0] * len(profile["logic"])
    for name, box in cells:
        group = next((index for index, pattern in enumerate(patterns) if pattern.match(name)), None)
        if group is None:
            canvas.box(cell_layer, box)
        else:
            canvas.box(logic_layers[group], box.enlarged(profile["grow"], profile["grow"]))
            logic_counts[group] += 1
    # the optional marks come before the text layer, which stays on top
    spare_items = draw_spares(canvas, spares, reported_spares, profile["grow"])
    region_items, region_labels = draw_regions(canvas, regions)
    # no frame on the text layer, which would mark each text origin with a dot
    text_layer = canvas.layer(0x000000, width=0)
    for name, x, y in region_labels:
        canvas.text(text_layer, name, x, y, db.HAlign.HAlignRight)

    # macros with their names
    for name, box in tiles:
        canvas.box(tile_layer, box)
        canvas.text(text_layer, name, box.center().x, box.center().y, db.HAlign.HAlignCenter)
    for number, (name, box) in enumerate(srams):
        canvas.box(sram_layer, box)
        canvas.text(text_layer, str(number), box.center().x, box.center().y, db.HAlign.HAlignCenter)
    canvas.box(die_layer, die_box)

    runs, off_edge, supply_layers = draw_pins(canvas, pins, scale_dbu, die, profile["pins"],
                                              {"bump": bump_layer, "pins": pin_layers, "mark": mark_layer,
                                               "text": text_layer})

    # title and legend
    title = f"{args.title}, die {die_box.width():.3f} x {die_box.height():.3f} um"
    canvas.text(text_layer, title, frame_left + 10 * pixel, die_box.top + 18 * pixel)
    legend = []
    if tiles:
        legend += [(tile_layer, f"tile ({args.tile}) with its instance name")]
    if srams:
        legend += [(sram_layer, f"SRAM ({', '.join(sorted(macros))}), west to east:")]
        legend += [(None, f"{number}: {name}") for number, (name, _) in enumerate(srams)]
    legend += [(die_layer, "die"), (core_layer, "core (rows)"),
               (bump_layer, f"{profile['supply']}, {', '.join(supply_layers)}")]
    legend += [(strip_layers[edge], f"{edge} strip") for edge in strips]
    legend += [(cell_layer, "other standard cells")]
    right = [(logic_layers[index], f"{label} ({logic_counts[index]} cells)")
             for index, (label, _, _) in enumerate(profile["logic"])]
    right += [(pin_layers[index], f"pins: {label}") for index, (label, _, _) in enumerate(profile["pins"])]
    right += spare_items + region_items
    top = die_box.bottom - south_px * pixel
    for column, items in enumerate((legend, right)):
        left = frame_left + (16 + column * 474) * pixel
        for row, (layer, label) in enumerate(items):
            y = top - (14 + 17 * row) * pixel
            if layer is not None:
                canvas.box(layer, db.DBox(left, y - 5 * pixel, left + 16 * pixel, y + 5 * pixel))
            canvas.text(text_layer, label, left + 24 * pixel, y)

    # 236 pixels of legend at the least, which the release pictures have
    legend_px = max(236, 15 + 17 * max(len(legend), len(right)))
    height = round(title_px + die_box.height() / pixel + south_px + legend_px)
    frame = db.DBox(frame_left, frame_top - height * pixel, die_box.right + side_px * pixel, frame_top)
    canvas.save(args.png, width, height, frame)
    counts = ", ".join(f"{edge} {len(runs[edge])}" for edge in EDGES)
    print(f"picture: {args.def_file} to {args.png}, {width} x {height} pixels, {len(tiles)} tiles, "
          f"{len(srams)} SRAMs, {sum(logic_counts)} cells of {profile['logic_name']} by name, edge pins {counts}")
    if off_edge:
        print(f"picture: {len(off_edge)} signal pins touch no single die edge and are not drawn: "
              f"{' '.join(sorted(off_edge)[:10])}")


def net_wires(path, names, scale):
    # wire segments of the named nets as (layer, x1, y1, x2, y2) in um, from their NETS entries
    text = open(path).read()
    section = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S).group(1)
    wires = []
    found = set()
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in names:
            continue
        found.add(head.group(1))
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", statement):
            previous = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                point = (previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale)
                if previous is not None and point != previous:
                    wires.append((layer, *previous, *point))
                previous = point
    missing = sorted(set(names) - found)
    if missing:
        raise SystemExit(f"picture: nets not in {path}: {' '.join(missing)}")
    return wires


def marked(args):
    # the cells that an ECO added, drawn over their neighbourhood, with coordinates in um, the die's
    # and the strips' outlines, and beside it the whole die with the view's box and the added cells
    sizes = read_sizes(args.lef)
    scale_dbu, die, _ = read_pins(args.def_file)
    _, components = read_layout(args.def_file)
    die_box = db.DBox(*(value / scale_dbu for value in die))
    mark = re.compile(args.mark)

    tiles, macros, cells, new_cells = [], [], [], []
    for name, master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit(f"picture: no LEF gives the size of {master} ({name})")
        box = placed_box(x, y, orientation, sizes[master])
        if master == args.tile:
            tiles.append(box)
        elif sizes[master][2]:
            macros.append(box)
        elif mark.search(name):
            new_cells.append((name, box))
        elif not NOT_DRAWN.search(master):
            cells.append(box)
    if not new_cells:
        raise SystemExit(f"picture: no cell of {args.def_file} matches {args.mark}")
    if not tiles:
        raise SystemExit(f"picture: no {args.tile} instance in {args.def_file}")
    strips = strip_boxes(die_box, tiles)

    names = [line.split()[0] for line in open(args.nets) if line.strip()] if args.nets else []
    wires = net_wires(args.def_file, set(names), scale_dbu) if names else []

    window = db.DBox()
    for _, box in new_cells:
        window += box
    for _, x1, y1, x2, y2 in wires:
        window += db.DBox(x1, y1, x2, y2)
    window = window.enlarged(args.margin, args.margin) & die_box
    pixel = window.width() / args.width
    # the view, with the title above, the x axis below and the y axis left, then the whole die right
    title_px, axis_px, left_px, gap_px, overview_px = 30, 40, 70, 30, 300
    overview_scale = overview_px * pixel / die_box.width()
    overview_left = window.right + gap_px * pixel
    overview_top = window.top - 20 * pixel
    frame = db.DBox(window.left - left_px * pixel, window.bottom - axis_px * pixel,
                    overview_left + (overview_px + 20) * pixel, window.top + title_px * pixel)
    overview_bottom = overview_top - die_box.height() * overview_scale
    if overview_bottom - 100 * pixel < frame.bottom:
        frame.bottom = overview_bottom - 100 * pixel

    def shrunk(box):
        # a box of the die, in the whole die's drawing
        return db.DBox(overview_left + (box.left - die_box.left) * overview_scale,
                       overview_top - (die_box.top - box.bottom) * overview_scale,
                       overview_left + (box.right - die_box.left) * overview_scale,
                       overview_top - (die_box.top - box.top) * overview_scale)

    canvas = Canvas(pixel)
    strip_layers = {edge: canvas.layer(STRIP_COLOURS[edge]) for edge in strips}
    cell_layer = canvas.layer(0xc8c8c8)
    macro_layer = canvas.layer(0xe4e8f4, 0x1f3f8f, width=2)
    new_layer = canvas.layer(0xd62728, 0x800000, width=2)
    strip_frame_layer = canvas.layer(0x806000, hollow=True, width=2, line_style=2)
    die_layer = canvas.layer(0x000000, hollow=True, width=2)
    view_layer = canvas.layer(0x000000, hollow=True, width=1)
    text_layer = canvas.layer(0x000000, width=0)

    # the view: strips, cells, macros, the added cells, then the outlines
    for edge, box in strips.items():
        canvas.box(strip_layers[edge], box & window)
    for box in cells:
        if box.overlaps(window):
            canvas.box(cell_layer, box & window)
    for box in tiles + macros:
        if box.overlaps(window):
            canvas.box(macro_layer, box & window)
    for _, box in new_cells:
        canvas.box(new_layer, box.enlarged(0.4, 0.4))
    wire_layers = {layer: canvas.layer(colour, colour, width=2) for layer, (_, colour) in WIRE_COLOURS.items()}
    for layer, x1, y1, x2, y2 in wires:
        canvas.box(wire_layers[layer], db.DBox(x1, y1, x2, y2))
    for edge, box in strips.items():
        if box.overlaps(window):
            canvas.box(strip_frame_layer, box & window)
            inside = box & window
            canvas.text(text_layer, f"{edge} strip", inside.left + 6 * pixel, inside.top - 10 * pixel)
    canvas.box(view_layer, window)
    canvas.box(die_layer, die_box & window)

    # coordinates of the die in um along the view's south and west edges
    step = tick_step(max(window.width(), window.height()))
    mark_px = 6
    x = step * -(-window.left // step)
    while x <= window.right:
        canvas.box(view_layer, db.DBox(x, window.bottom - mark_px * pixel, x, window.bottom))
        canvas.text(text_layer, f"{x:g}", x, window.bottom - 16 * pixel, db.HAlign.HAlignCenter)
        x += step
    y = step * -(-window.bottom // step)
    while y <= window.top:
        canvas.box(view_layer, db.DBox(window.left - mark_px * pixel, y, window.left, y))
        canvas.text(text_layer, f"{y:g}", window.left - 10 * pixel, y, db.HAlign.HAlignRight)
        y += step
    canvas.text(text_layer, "x (um)", window.center().x, window.bottom - 32 * pixel, db.HAlign.HAlignCenter)
    canvas.text(text_layer, "y (um)", window.left - 66 * pixel, window.top - 10 * pixel)

    # the whole die: strips, tiles, other macros, the added cells as dots and the view's box
    for edge, box in strips.items():
        canvas.box(strip_layers[edge], shrunk(box))
    for box in tiles + macros:
        canvas.box(macro_layer, shrunk(box))
    dot = 2 * pixel
    for _, box in new_cells:
        centre = shrunk(box).center()
        canvas.box(new_layer, db.DBox(centre.x - dot, centre.y - dot, centre.x + dot, centre.y + dot))
    canvas.box(strip_frame_layer, shrunk(window))
    canvas.box(die_layer, shrunk(die_box))
    overview = shrunk(die_box)
    lines = [f"whole die, {die_box.width():.1f} x {die_box.height():.1f} um,",
             f"origin ({die_box.left:g}, {die_box.bottom:g}) at its south-west",
             "corner; strips: west blue, east",
             "green, south yellow; tiles and",
             "SRAMs framed; dashed: the view"]
    if names:
        lines += ["", f"wires of the {len(names)} rewired nets:"]
        lines += [f"{layer} {colour}" for layer, (colour, _) in WIRE_COLOURS.items()]
    for row, line in enumerate(lines):
        canvas.text(text_layer, line, overview.left, overview.bottom - (14 + 16 * row) * pixel)

    wire_text = f" and {len(names)} rewired nets" if names else ""
    canvas.text(text_layer, f"{args.title}: {len(new_cells)} {args.what} in red{wire_text}, die and strip outlines, "
                f"x and y of the die in um", frame.left + 10 * pixel, window.top + 12 * pixel)
    width = round(frame.width() / pixel)
    height = round(frame.height() / pixel)
    canvas.save(args.png, width, height, frame)
    print(f"picture: {args.def_file} to {args.png}, {width} x {height} pixels, {len(new_cells)} marked cells, "
          f"view x {window.left:.1f} to {window.right:.1f} um, y {window.bottom:.1f} to {window.top:.1f} um")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    routed_mode = modes.add_parser("routed")
    routed_mode.add_argument("gds")
    routed_mode.add_argument("png")
    routed_mode.add_argument("--width", type=int, default=1000)
    floorplan_mode = modes.add_parser("floorplan")
    floorplan_mode.add_argument("def_file")
    floorplan_mode.add_argument("png")
    floorplan_mode.add_argument("--lef", nargs="+", required=True)
    floorplan_mode.add_argument("--tile", default="feq_tile")
    floorplan_mode.add_argument("--title", default="floorplan")
    floorplan_mode.add_argument("--width", type=int, default=1000)
    floorplan_mode.add_argument("--level", choices=sorted(LEVELS), default="top",
                                help="cell classes and pin families of the top or of the tile (no macros)")
    floorplan_mode.add_argument("--spares", metavar="SPARES_RPT",
                                help="mark the spare cells by the groups of this spare report")
    floorplan_mode.add_argument("--regions", action="store_true", help="outline and name the DEF's regions")
    marked_mode = modes.add_parser("marked")
    marked_mode.add_argument("def_file")
    marked_mode.add_argument("png")
    marked_mode.add_argument("--lef", nargs="+", required=True)
    marked_mode.add_argument("--mark", required=True)
    marked_mode.add_argument("--what", default="added cells", help="what the marked cells are, for the title")
    marked_mode.add_argument("--nets", metavar="FILE", help="nets, one a line, whose wires are drawn")
    marked_mode.add_argument("--tile", default="feq_tile")
    marked_mode.add_argument("--title", default="layout")
    marked_mode.add_argument("--margin", type=float, default=15.0)
    marked_mode.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()
    if args.mode == "routed":
        routed(args)
    elif args.mode == "marked":
        marked(args)
    else:
        floorplan(args)


if __name__ == "__main__":
    main()
