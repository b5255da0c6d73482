"""Placement picture of the final DEF: macros by function, cells by unit, pin groups and the clock root."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_correlator": 0x4e79a7,
    "u_fit": 0xf28e2b,
    "u_solver": 0xe15759,
    "u_sequencer": 0x17becf,
    "u_capture": 0x59a14f,
    "u_tone_gen": 0xe8c32e,
    "u_ahb": 0xb07aa1,
    "u_coef_store": 0xff9da7,
    "u_clocks": 0x9c755f,
}
OTHER = 0xb4b4b4

# Macro labels by instance name: lines as (text, height in um), written across the macro, up it, or
# beside it on a white ground where the macro is too small
MACROS = [
    (r"u_capture\.bank_macro\\\[(\d+)\\\]\.", lambda i: [("CAPTURE", 2.8), (f"SET {i // 6}", 3.4), (f"SLOT {i % 6 // 2}", 3.4)], "across"),
    (r"u_sequencer\.u_results\.", lambda: [("RESULTS", 3.6), ("TABLE", 3.6)], "across"),
    (r"u_sequencer\.u_tone_table\.", lambda: [("TONE TABLE", 3.2)], "beside"),
    (r"u_fit\.u_normal_(rx|tx)\.", lambda side: [("NORMAL EQ", 2.6), (side.upper(), 3.0)], "up"),
    (r"u_coef_store\.u_(rx|tx)\.", lambda side: [(f"COEF {side.upper()}", 2.8)], "up"),
]

# Pin groups: name pattern, label, the side of the bar that the label goes on, and a shift of the
# label in um. The clock and strobe labels are shifted apart, since both groups sit at the notch's
# inner corner, and a leader then joins each to its bar.
PIN_GROUPS = [
    (r"clk_a|clk_b|hclk|scan_clk|dp_rst_n", "CLOCKS", "east", (10.0, 12.0)),
    (r"lb_.*", "LOOPBACK", "east", (0, 0)),
    (r"tdd_strobe", "STROBE", "north", (12.0, 1.0)),
    (r"tone_.*", "TONE", "north", (0, 0)),
    (r"rf_.*", "RF CONTROL", "west", (0, 0)),
    (r"h[a-z]+|irq", "AHB", "south", (0, 0)),
    (r"coef_.*", "COEFFICIENT PORT", "south", (0, 0)),
    (r"test_mode|scan_.*", "SCAN", "north", (0, 0)),
]
# On a plain rectangle every front-end group is on the east edge, the clocks at its middle, and the
# scan ports join RF control on the west edge. The frame then widens to hold the east labels, and
# the RF label moves down along its edge, clear of the scan label.
RECT_PIN_GROUPS = [
    (r"clk_a|clk_b|hclk|scan_clk|dp_rst_n", "CLOCKS", "east", (0, 0)),
    (r"lb_.*", "LOOPBACK", "east", (0, 0)),
    (r"tdd_strobe", "STROBE", "east", (0, 0)),
    (r"tone_.*", "TONE", "east", (0, 0)),
    (r"rf_.*", "RF CONTROL", "west", (0, -8.0)),
    (r"h[a-z]+|irq", "AHB", "south", (0, 0)),
    (r"coef_.*", "COEFFICIENT PORT", "south", (0, 0)),
    (r"test_mode|scan_.*", "SCAN", "west", (0, 0)),
]
CLOCK_ROOT = "u_clocks.u_clock_mux.u_root"

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"spare_c(\d+)_")
SPARE_COLOR = 0xe8001c
SPARE_MARK = 3.0
CLOCK_TREE = re.compile(r"clkbuf_|scan_clk_port")

# Pins that tie a cell to other units without saying where it belongs: clocks, and the scan path,
# which runs from unit to unit.
NEUTRAL_PINS = {"CLK", "clk", "rclk", "wclk", "SE", "SI"}
NET_LIMIT = 32
ROUNDS = 12


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [tuple(map(int, point)) for point in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]

    # Each section's entries, checked against the count that the DEF gives
    def section(name):
        count, body = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M).groups()
        if len(re.findall(r"^\s*- ", body, re.M)) != int(count):
            sys.exit(f"picture: the {name} section of {path} does not hold the {count} entries it gives")
        return int(count), body

    count, body = section("COMPONENTS")
    components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M)
    if len(components) != count:
        sys.exit(f"picture: {count - len(components)} components of {path} are not placed")
    pins = []
    for entry in section("PINS")[1].split("\n    - ")[1:]:
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        name = entry.split()[0]
        layer_box = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        pins.append((name, tuple(map(int, layer_box.groups())), int(place.group(1)), int(place.group(2)), place.group(3)))
    nets = []
    for match in re.finditer(r"^    - \S+((?:\s+\( \S+ \S+ \))*)\s*(?:\+ USE (\w+))?", section("NETS")[1], re.M):
        if match.group(2) in ("CLOCK", "POWER", "GROUND"):
            continue
        nets.append(re.findall(r"\( (\S+) (\S+) \)", match.group(1)))
    return dbu, die, components, pins, nets


# Size of each LEF macro, and whether it is a block
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", handle.read(), re.S | re.M):
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
                sizes[name] = (float(width), float(height), re.search(r"CLASS BLOCK", body) is not None)
    return sizes


def assign_units(components, nets):
    """Registers, macros and a few other cells keep their unit's prefix. Every other logic cell takes
    the unit that weighs most among its neighbours on signal nets of at most NET_LIMIT cells, each
    neighbour counting 1/(net size), in rounds that see only the previous round's labels. Larger nets
    (resets, enables) would pull every cell toward the largest unit, so they do not vote. Clock tree
    buffers stay grey, and fillers, decaps and taps are not drawn."""
    unit = {}
    for name, master, *_ in components:
        top = name.split(".")[0]
        if top in UNITS:
            unit[name] = top
    members = []
    for net in nets:
        cells = [instance for instance, pin in net if instance != "PIN" and pin not in NEUTRAL_PINS and not CLOCK_TREE.match(instance)]
        if 1 < len(cells) <= NET_LIMIT:
            members.append(cells)
    neighbours = collections.defaultdict(list)
    for cells in members:
        for cell in cells:
            neighbours[cell].append(cells)

    open_cells = [name for name, master, *_ in components
                  if name not in unit and not PHYSICAL.match(master) and not CLOCK_TREE.match(name)]
    seeds = len(unit)
    for round_number in range(ROUNDS):
        found = {}
        for cell in open_cells:
            if cell in unit:
                continue
            weight = collections.Counter()
            for cells in neighbours[cell]:
                for other in cells:
                    if other in unit:
                        weight[unit[other]] += 1.0 / len(cells)
            if weight:
                found[cell] = max(sorted(weight), key=weight.get)
        if not found:
            break
        unit.update(found)
        print(f"picture: round {round_number + 1} assigned {len(found)} cells")
    left = sum(1 for cell in open_cells if cell not in unit)
    total = seeds + len(open_cells)
    print(f"picture: {seeds} of {total} cells and macros named by unit, {len(open_cells) - left} assigned through their nets, "
          f"{left} unassigned ({100.0 * left / total:.1f}%)")
    return unit


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.scale = dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, color):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color))
        return self.top.shapes(index)

    def um(self, value):
        return int(round(value * self.scale))

    def box(self, x0, y0, x1, y1):
        return db.Box(self.um(x0), self.um(y0), self.um(x1), self.um(y1))

    def ring(self, x0, y0, x1, y1, width):
        return db.Region(self.box(x0, y0, x1, y1)) - db.Region(self.box(x0 + width, y0 + width, x1 - width, y1 - width))

    def disc(self, x, y, radius):
        return db.Region(db.Polygon.ellipse(self.box(x - radius, y - radius, x + radius, y + radius), 48))

    # Text at (x, y) in um by its centre or by the side or corner named, the font being capitals only
    def text(self, string, height, x, y, anchor="center", vertical=False):
        region = self.font.text(string, self.layout.dbu, height / self.font.dheight())
        region = region.sized(self.um(0.02 * height))
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        frame = region.bbox()
        if anchor.endswith("west"):
            dx = frame.left
        elif anchor.endswith("east"):
            dx = frame.right
        else:
            dx = frame.center().x
        if anchor.startswith("north"):
            dy = frame.top
        elif anchor.startswith("south"):
            dy = frame.bottom
        else:
            dy = frame.center().y
        return region.moved(self.um(x) - dx, self.um(y) - dy)

    def render(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, color in self.layers:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            node.width = 0
            view.insert_layer(view.end_layers(), node)
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, frame, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for their sizes")
    parser.add_argument("--width", type=int, default=840, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, die, components, pins, nets = parse_def(args.def_file)
    # A rectangle's DIEAREA gives only two corners
    rectangle = len(die) == 2
    if rectangle:
        (left, bottom), (right, top) = die
        die = [(left, bottom), (right, bottom), (right, top), (left, top)]
    pin_groups = RECT_PIN_GROUPS if rectangle else PIN_GROUPS
    sizes = lef_sizes(args.lef)
    unit = assign_units(components, nets)

    die_width = max(x for x, _ in die) / dbu
    die_height = max(y for _, y in die) / dbu
    picture = Picture(dbu)
    die_polygon = db.Polygon([db.Point(x, y) for x, y in die])

    # Die, cells by unit, macros
    picture.layer(0xf2f2f2).insert(die_polygon)
    other = picture.layer(OTHER)
    unit_shapes = {name: picture.layer(color) for name, color in UNITS.items()}
    macro_fill = picture.layer(0xdde3ea)
    macro_edge = picture.layer(0x2f3b48)
    die_edge = picture.layer(0x000000)
    pin_bars = picture.layer(0xc0102a)
    label_back = picture.layer(0xffffff)
    labels = picture.layer(0x1a1a1a)

    counts = collections.Counter()
    macros = []
    spares = collections.defaultdict(list)
    root = None
    for name, master, x, y, orientation in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master}")
        width, height, block = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        if name == CLOCK_ROOT:
            root = (x0 + width / 2, y0 + height / 2)
        spare = SPARE.match(name)
        if spare:
            spares[spare.group(1)].append((x0, y0, x0 + width, y0 + height))
            continue
        box = picture.box(x0, y0, x0 + width, y0 + height)
        if block:
            macros.append((name, x0, y0, width, height))
            continue
        owner = unit.get(name)
        counts[owner or "other"] += 1
        (unit_shapes[owner] if owner else other).insert(box)
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"picture: {name} {count} cells")
    if root is None:
        sys.exit(f"picture: no instance {CLOCK_ROOT}")

    for name, x0, y0, width, height in macros:
        macro_fill.insert(picture.box(x0, y0, x0 + width, y0 + height))
        macro_edge.insert(picture.ring(x0, y0, x0 + width, y0 + height, 0.35))
        for pattern, lines, style in MACROS:
            match = re.match(pattern, name)
            if match:
                break
        else:
            sys.exit(f"picture: macro {name} has no label")
        text_lines = lines(*[int(group) if group.isdigit() else group for group in match.groups()])
        step = [line_height * 1.45 for _, line_height in text_lines]
        offset = sum(step) / 2 - step[0] / 2
        for (string, line_height), advance in zip(text_lines, step):
            if style == "up":
                labels.insert(picture.text(string, line_height, x0 + width / 2 - offset, y0 + height / 2, vertical=True))
            elif style == "across":
                labels.insert(picture.text(string, line_height, x0 + width / 2, y0 + height / 2 + offset))
            elif rectangle:
                # The tone table stands against the east edge's pin labels, so its label goes west of it.
                shape = picture.text(string, line_height, x0 - 1.5, y0 + height / 2, anchor="east")
                label_back.insert(shape.bbox().enlarged(picture.um(0.8)))
                labels.insert(shape)
            else:
                shape = picture.text(string, line_height, x0 + width + 1.5, y0 + height / 2, anchor="west")
                label_back.insert(shape.bbox().enlarged(picture.um(0.8)))
                labels.insert(shape)
            offset -= advance

    die_edge.insert(db.Region(die_polygon).sized(picture.um(0.6)) - db.Region(die_polygon))

    # Pin groups: a bar beside the edge over each group, with a tick at each end, and its label
    label_height = 3.6
    placed = collections.defaultdict(list)
    for name, (bx0, by0, bx1, by1), x, y, orientation in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        group = next((label for pattern, label, *_ in pin_groups if re.fullmatch(pattern, base)), None)
        if group is None:
            sys.exit(f"picture: pin {name} is in no group")
        placed[group].append(((x + bx0) / dbu, (y + by0) / dbu, (x + bx1) / dbu, (y + by1) / dbu))
    label_right = 0.0
    for pattern, group, side, (shift_x, shift_y) in pin_groups:
        spans = placed.get(group)
        if not spans:
            sys.exit(f"picture: no pins of group {group}")
        x0 = min(span[0] for span in spans) - 0.3
        y0 = min(span[1] for span in spans) - 0.3
        x1 = max(span[2] for span in spans) + 0.3
        y1 = max(span[3] for span in spans) + 0.3
        gap, reach, tick = 0.7, 1.4, 2.6
        if side == "east":
            x0, x1 = x1 + gap, x1 + gap + reach
            ticks = [(x0, y0, x0 + tick, y0 + 0.4), (x0, y1 - 0.4, x0 + tick, y1)]
            anchor, point = "west", (x0 + tick + 1.0, (y0 + y1) / 2)
        elif side == "west":
            x0, x1 = x0 - gap - reach, x0 - gap
            ticks = [(x1 - tick, y0, x1, y0 + 0.4), (x1 - tick, y1 - 0.4, x1, y1)]
            anchor, point = "east", (x1 - tick - 1.0, (y0 + y1) / 2)
        elif side == "north":
            y0, y1 = y1 + gap, y1 + gap + reach
            ticks = [(x0, y0, x0 + 0.4, y0 + tick), (x1 - 0.4, y0, x1, y0 + tick)]
            anchor, point = "south", ((x0 + x1) / 2, y0 + tick + 1.0)
        else:
            y0, y1 = y0 - gap - reach, y0 - gap
            ticks = [(x0, y1 - tick, x0 + 0.4, y1), (x1 - 0.4, y1 - tick, x1, y1)]
            anchor, point = "north", ((x0 + x1) / 2, y1 - tick - 1.0)
        pin_bars.insert(picture.box(x0, y0, x1, y1))
        for each in ticks:
            pin_bars.insert(picture.box(*each))
        shape = picture.text(group, label_height, point[0] + shift_x, point[1] + shift_y,
                             anchor=anchor, vertical=side == "west")
        labels.insert(shape)
        label_right = max(label_right, shape.bbox().right / picture.scale)
        # A leader only where a label moves off a north or east bar
        if (shift_x or shift_y) and side in ("north", "east"):
            frame = shape.bbox()
            start = db.Point(picture.um((x0 + x1) / 2), picture.um((y0 + y1) / 2))
            end = db.Point(frame.left - picture.um(0.8), frame.bottom + picture.um(0.3 * label_height))
            labels.insert(db.Path([start, end], picture.um(0.4)))

    # Clock root: a ring, and a label on a white ground up and to the left
    x, y = root
    label_back.insert(picture.disc(x, y, 3.0))
    labels.insert(picture.disc(x, y, 2.4) - picture.disc(x, y, 1.5))
    shape = picture.text("CLOCK ROOT", label_height, x - 5.0, y + 5.0, anchor="southeast")
    label_back.insert(shape.bbox().enlarged(picture.um(1.0)))
    labels.insert(shape)
    labels.insert(db.Path([db.Point(picture.um(x - 1.7), picture.um(y + 1.7)), db.Point(picture.um(x - 4.6), picture.um(y + 4.6))], picture.um(0.5)))

    # Spare clusters: a square about the middle of each
    spare_marks = picture.layer(SPARE_COLOR)
    for boxes in spares.values():
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        spare_marks.insert(picture.box(x - SPARE_MARK / 2, y - SPARE_MARK / 2, x + SPARE_MARK / 2, y + SPARE_MARK / 2))
    if spares:
        print(f"picture: {len(spares)} spare clusters marked")

    # Legend under the die
    entries = [(name.upper(), color) for name, color in UNITS.items()] + [("CLOCK TREE, OTHER", OTHER)]
    if spares:
        entries.append(("SPARE CLUSTER", SPARE_COLOR))
    columns = 5
    column_width = (die_width + 12.0) / columns
    legend_top = -12.0
    legend_height = 3.4
    for index, (string, color) in enumerate(entries):
        left = -6.0 + (index % columns) * column_width
        middle = legend_top - (index // columns) * 6.5
        picture.layer(color).insert(picture.box(left, middle - 1.8, left + 3.6, middle + 1.8))
        labels.insert(picture.text(string, legend_height, left + 5.2, middle, anchor="west"))

    margin = 6.0
    legend_rows = (len(entries) + columns - 1) // columns
    right = max(die_width, label_right) + margin if rectangle else die_width + margin
    frame = db.DBox(-margin - 8.0, legend_top - 6.5 * (legend_rows - 1) - 4.0, right, die_height + 9.0)
    picture.render(args.out, frame, args.width)
    print(f"picture: {args.out}, {args.width} px wide, {len(macros)} macros, {sum(counts.values())} cells drawn")


if __name__ == "__main__":
    main()
