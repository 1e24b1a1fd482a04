# Draws the floorplan of a layout from its unit map as a PNG, for klayout -zz -r
import csv
import math
import struct
import sys
import zlib

import pya

UNITS = [
    ("u_ph_fifo", "photon FIFO (u_ph_fifo)", (214, 39, 40)),
    ("u_fold", "fold (u_fold)", (255, 127, 14)),
    ("u_hist_set", "histogram control (u_hist_set0/1)", (188, 189, 34)),
    ("u_corr.g_lane", "correlator lanes (u_corr.g_lane[*])", (31, 119, 180)),
    ("u_corr", "correlator, other (u_corr)", (23, 190, 207)),
    ("u_sf", "surface finder (u_sf)", (44, 160, 44)),
    ("u_seq", "sequencer (u_seq)", (148, 103, 189)),
    ("u_rec", "record queue (u_rec)", (140, 86, 75)),
    ("u_axi", "AXI registers (u_axi)", (227, 119, 194)),
    ("none", "unassigned", (165, 165, 165)),
]
SIDE_NAMES = {
    "photon": "photon port and clk_ts",
    "record": "record port",
    "axi": "AXI4-Lite",
    "control": "clocks, resets and scan",
}
PAPER = (255, 255, 255)
INK = (0, 0, 0)
CORE_LINE = (110, 110, 110)
SRAM_FILL = (236, 231, 216)
SRAM_LINE = (70, 70, 70)
TRUNK = (0, 0, 0)
GATE = (255, 230, 0)
SPARE = (0, 0, 128)
# A spare group is drawn at least this many pixels wide and high
SPARE_MINIMUM = 6
# A pixel whose cells cover this share of it is drawn in the full colour of its unit
FULL_COVER = 0.45
# Gaps between the cells of a unit up to twice this width, in um, are closed before
# rasterizing, so that a unit reads as one area rather than a speckle of rows
CLOSING = 5.0


def fail(message):
    sys.exit(f"floorplan_image: {message}")


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(PAPER * width) for _ in range(height)]

    def put(self, x, y, colour, alpha=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            row = self.pixels[y]
            for k in range(3):
                row[3 * x + k] = int(round(row[3 * x + k] * (1 - alpha) + colour[k] * alpha))

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.put(x, y, colour, alpha)

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        for t in range(thickness):
            self.fill(x0, y0 + t, x1, y0 + t, colour)
            self.fill(x0, y1 - t, x1, y1 - t, colour)
            self.fill(x0 + t, y0, x0 + t, y1, colour)
            self.fill(x1 - t, y0, x1 - t, y1, colour)

    def write(self, path, comment):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class Lettering:
    # KLayout's bitmap font, which unlike its stroke font has lower case, taken from
    # a layout view that draws one text at a time
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("TEXT")
        self.layer = self.layout.layer(1, 0)
        self.view = pya.LayoutView()
        self.view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("text-visible", "true"), ("text-color", "#000000"),
                           ("text-font", "0"), ("grid-visible", "false"), ("cell-box-visible", "false")):
            self.view.set_config(key, value)
        probe = self.render("Mg|_jp")
        ink = [r for r, row in enumerate(probe) if max(row) > 0.5]
        if not ink:
            fail("the layout view drew no text")
        self.top = ink[0]
        self.bottom = ink[-1]

    def render(self, text):
        width = 10 * len(text) + 40
        shapes = self.cell.shapes(self.layer)
        shapes.clear()
        shapes.insert(pya.Text(text, pya.Trans(0, 0)))
        # The view draws no text on a layer that holds nothing else, so a box is put out of sight
        shapes.insert(pya.Box(-2000000, -2000000, -1999000, -1999000))
        self.view.max_hier()
        self.view.add_missing_layers()
        self.view.zoom_box(pya.DBox(-10, -20, width - 10, 20))
        pixels = self.view.get_pixels_with_options(width, 40, 1, 1, 1.0)
        return [[0.0] * 5 + [1.0 - (pixels.pixel(x, y) & 0xFF) / 255.0 for x in range(5, width)] for y in range(40)]

    def mask(self, text, upright=False):
        grid = self.render(text)[self.top : self.bottom + 1]
        used = [c for c in range(len(grid[0])) if any(row[c] > 0 for row in grid)]
        # Each stroke is widened by one pixel, so that the text holds up at README size
        grid = [[max(row[c], row[c - 1]) for c in range(used[0], used[-1] + 2)] for row in grid]
        if upright:
            columns = len(grid[0])
            grid = [[grid[c][columns - 1 - r] for c in range(len(grid))] for r in range(columns)]
        return grid


def draw_mask(picture, x, y, mask, colour=INK, background=None):
    rows = len(mask)
    columns = len(mask[0])
    if background is not None:
        picture.fill(x - 2, y - 1, x + columns + 1, y + rows, background, 0.85)
    for r in range(rows):
        for c in range(columns):
            if mask[r][c] > 0:
                picture.put(x + c, y + r, colour, mask[r][c])
    return x + columns


def read_map(path):
    items = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["kind", "name", "group", "x0_um", "y0_um", "x1_um", "y1_um"]:
            fail(f"{path} does not start with the unit map header")
        for row in reader:
            if len(row) != 7:
                fail(f"{path}: unparsed line {','.join(row)}")
            kind, name, group = row[:3]
            items.setdefault(kind, []).append((name, group, tuple(float(value) for value in row[3:])))
    for kind in ("die", "core", "macro", "cell", "gate", "trunk_buffer", "trunk_wire", "pin"):
        if not items.get(kind):
            fail(f"{path} has no {kind} rows")
    return items


items = read_map(unit_map)
lettering = Lettering()
design, _, die = items["die"][0]
die_x0, die_y0, die_x1, die_y1 = die
known = {unit for unit, _, _ in UNITS}
counts = {unit: 0 for unit in known | {"spare"}}
for name, group, _ in items["cell"]:
    if group not in known and group != "spare":
        fail(f"cell {name} has the unknown unit {group}")
    counts[group] += 1

# Page
width = int(width)
margin = 22
title_height = 26
north_height = 26
legend_top_gap = 12
legend_row = 18
legend_rows = (len(UNITS) + 5 + 1) // 2
pitch = int(math.ceil((die_x1 - die_x0) * 1000 / (width - 2 * margin)))
columns = int(math.ceil((die_x1 - die_x0) * 1000 / pitch))
rows = int(math.ceil((die_y1 - die_y0) * 1000 / pitch))
map_left = (width - columns) // 2
map_top = title_height + north_height
height = map_top + rows + 10 + legend_top_gap + legend_rows * legend_row + 6
picture = Picture(width, height)
scale = 1000.0 / pitch


def px(x):
    return map_left + int(math.floor((x - die_x0) * scale))


def py(y):
    return map_top + rows - 1 - int(math.floor((y - die_y0) * scale))


# Cells by unit
origin = pya.Point(int(round(die_x0 * 1000)), int(round(die_y0 * 1000)))
closing = int(round(CLOSING * 1000))
coverage = {}
for unit, _, _ in UNITS:
    region = pya.Region()
    for name, group, (x0, y0, x1, y1) in items["cell"]:
        if group == unit:
            region.insert(pya.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000))))
    region.merge()
    region = region.sized(closing).sized(-closing)
    coverage[unit] = region.rasterize(origin, pya.Vector(pitch, pitch), columns, rows)
full = FULL_COVER * pitch * pitch
layers = [(coverage[unit], colour) for unit, _, colour in UNITS]
for j in range(rows):
    y = map_top + rows - 1 - j
    for i in range(columns):
        best = None
        best_area = 0.0
        total = 0.0
        for grid, colour in layers:
            area = grid[j][i]
            total += area
            if area > best_area:
                best_area = area
                best = colour
        if best is not None:
            picture.put(map_left + i, y, best, min(1.0, total / full))

# Outlines and macros
picture.frame(px(die_x0), py(die_y1), px(die_x1) - 1, py(die_y0), INK)
_, _, (x0, y0, x1, y1) = items["core"][0]
picture.frame(px(x0), py(y1), px(x1) - 1, py(y0), CORE_LINE)
label_boxes = []
for name, master, (x0, y0, x1, y1) in items["macro"]:
    left, top, right, bottom = px(x0), py(y1), px(x1) - 1, py(y0)
    picture.fill(left, top, right, bottom, SRAM_FILL)
    picture.frame(left, top, right, bottom, SRAM_LINE, 2)
    mask = lettering.mask(name)
    draw_mask(picture, (left + right - len(mask[0])) // 2, (top + bottom - len(mask)) // 2, mask)
    label_boxes.append((left, top, right, bottom))

# Clock trunk
for name, layer, (x0, y0, x1, y1) in items["trunk_wire"]:
    picture.fill(min(px(x0), px(x1)), min(py(y0), py(y1)), max(px(x0), px(x1)) + 1, max(py(y0), py(y1)) + 1, TRUNK)
for name, master, (x0, y0, x1, y1) in items["trunk_buffer"]:
    x, y = px((x0 + x1) / 2), py((y0 + y1) / 2)
    picture.fill(x - 2, y - 2, x + 2, y + 2, TRUNK)
    picture.fill(x - 1, y - 1, x + 1, y + 1, PAPER)

# Spare groups, outlined over the units and under the trunk's gates
spare_cells = 0
for name, cells, (x0, y0, x1, y1) in items.get("spare_group", []):
    left, top, right, bottom = px(x0), py(y1), px(x1) - 1, py(y0)
    grow_x = max(0, SPARE_MINIMUM - (right - left + 1))
    grow_y = max(0, SPARE_MINIMUM - (bottom - top + 1))
    left, right = left - grow_x // 2, right + grow_x - grow_x // 2
    top, bottom = top - grow_y // 2, bottom + grow_y - grow_y // 2
    picture.fill(left, top, right, bottom, PAPER, 0.6)
    picture.frame(left, top, right, bottom, SPARE, 2)
    spare_cells += int(cells)
if spare_cells != counts["spare"]:
    fail(f"the spare groups hold {spare_cells} cells, the cell rows name {counts['spare']} spares")
gate_points = []
for name, master, (x0, y0, x1, y1) in items["gate"]:
    x, y = px((x0 + x1) / 2), py((y0 + y1) / 2)
    picture.fill(x - 4, y - 4, x + 4, y + 4, TRUNK)
    picture.fill(x - 2, y - 2, x + 2, y + 2, GATE)
    gate_points.append((name, x, y))


def overlaps(box, others):
    left, top, right, bottom = box
    return any(left <= o_right and o_left <= right and top <= o_bottom and o_top <= bottom
               for o_left, o_top, o_right, o_bottom in others)


# Labels of the gates and the clk_core port go beside their marks, where they cover
# no macro label, trunk wire or other label
map_box = (px(die_x0) + 3, py(die_y1) + 3, px(die_x1) - 4, py(die_y0) - 3)
taken = [box for box in label_boxes]
taken += [(x - 5, y - 5, x + 5, y + 5) for _, x, y in gate_points]
taken += [(min(px(x0), px(x1)), min(py(y0), py(y1)), max(px(x0), px(x1)) + 1, max(py(y0), py(y1)) + 1)
          for _, _, (x0, y0, x1, y1) in items["trunk_wire"]]


def place_label(text, x, y):
    mask = lettering.mask(text)
    w, h = len(mask[0]), len(mask)
    candidates = [(x + 8, y - h // 2), (x - 8 - w, y - h // 2), (x - w // 2, y + 8), (x - w // 2, y - 8 - h),
                  (x + 8, y + 6), (x + 8, y - 6 - h), (x - 8 - w, y + 6), (x - 8 - w, y - 6 - h)]
    for left, top in candidates:
        box = (left - 2, top - 1, left + w + 1, top + h)
        inside = map_box[0] <= box[0] and box[2] <= map_box[2] and map_box[1] <= box[1] and box[3] <= map_box[3]
        if inside and not overlaps(box, taken):
            break
    else:
        left, top = candidates[0]
        box = (left - 2, top - 1, left + w + 1, top + h)
    draw_mask(picture, left, top, mask, background=PAPER)
    taken.append(box)


for name, x, y in gate_points:
    place_label(name, x, y)
ports = [box for name, _, box in items["pin"] if name == "clk_core"]
if not ports:
    fail(f"{unit_map} has no clk_core pin")
x0, y0, x1, y1 = ports[0]
place_label("clk_core", px((x0 + x1) / 2), py(min(y1, die_y1)) + 12)

# Pins
sides = {}
for name, group, (x0, y0, x1, y1) in items["pin"]:
    distances = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
    side = min(distances, key=distances.get)
    sides.setdefault(side, {}).setdefault(group, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    if side == "west":
        picture.fill(px(die_x0) - 7, py((y0 + y1) / 2), px(die_x0) - 2, py((y0 + y1) / 2), INK)
    elif side == "east":
        picture.fill(px(die_x1) + 1, py((y0 + y1) / 2), px(die_x1) + 6, py((y0 + y1) / 2), INK)
    elif side == "north":
        picture.fill(px((x0 + x1) / 2), py(die_y1) - 7, px((x0 + x1) / 2), py(die_y1) - 2, INK)
    else:
        picture.fill(px((x0 + x1) / 2), py(die_y0) + 2, px((x0 + x1) / 2), py(die_y0) + 7, INK)
for side, groups in sorted(sides.items()):
    points = [point for group in groups.values() for point in group]
    count = len(points)
    label = f"{side}: " + ", ".join(f"{SIDE_NAMES.get(group, group)} ({len(groups[group])} pins)"
                                    for group in sorted(groups, key=lambda group: -len(groups[group])))
    if side in ("west", "east"):
        mask = lettering.mask(label, upright=True)
        centre = py(sum(y for _, y in points) / count)
        top = max(map_top, min(map_top + rows - len(mask), centre - len(mask) // 2))
        left = px(die_x0) - 9 - len(mask[0]) if side == "west" else px(die_x1) + 8
        draw_mask(picture, left, top, mask)
    else:
        mask = lettering.mask(label)
        centre = px(sum(x for x, _ in points) / count)
        left = max(2, min(width - len(mask[0]) - 2, centre - len(mask[0]) // 2))
        top = py(die_y1) - 9 - len(mask) if side == "north" else py(die_y0) + 9
        draw_mask(picture, left, top, mask)

# Title
run_text = f", run {run}" if "run" in globals() and run else ""
title = f"{design} floorplan by unit, {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um{run_text}"
draw_mask(picture, 8, 6, lettering.mask(title))

# Legend
def cells_text(count):
    return f"{count:,} cell" if count == 1 else f"{count:,} cells"


entries = [("unit", colour, f"{label}, {cells_text(counts[unit])}") for unit, label, colour in UNITS[:-1]]
entries.append(("unit", UNITS[-1][2], f"no unit found by the netlist walk, {cells_text(counts['none'])}"))
entries += [("sram", None, "SRAM macro"), ("gate", None, "regional clock gate"),
            ("trunk", None, "clk_core trunk, buffers and routed nets"), ("outline", None, "die outline, core outline")]
groups = len(items.get("spare_group", []))
entries.append(("spare", None, f"spare groups, {groups} with {cells_text(counts['spare'])}"))
masks = [lettering.mask(label) for _, _, label in entries]
legend_top = map_top + rows + 10 + legend_top_gap
split = (len(entries) + 1) // 2
column_left = [8, 8 + 22 + max(len(mask[0]) for mask in masks[:split]) + 24]
for index, ((kind, colour, label), mask) in enumerate(zip(entries, masks)):
    left = column_left[index // split]
    top = legend_top + (index % split) * legend_row
    if kind == "unit":
        picture.fill(left, top + 1, left + 15, top + 11, colour)
    elif kind == "sram":
        picture.fill(left, top, left + 15, top + 12, SRAM_FILL)
        picture.frame(left, top, left + 15, top + 12, SRAM_LINE, 2)
    elif kind == "gate":
        picture.fill(left + 3, top + 2, left + 11, top + 10, TRUNK)
        picture.fill(left + 5, top + 4, left + 9, top + 8, GATE)
    elif kind == "spare":
        picture.fill(left + 3, top + 2, left + 12, top + 10, PAPER)
        picture.frame(left + 3, top + 2, left + 12, top + 10, SPARE, 2)
    elif kind == "trunk":
        picture.fill(left, top + 6, left + 15, top + 7, TRUNK)
        picture.fill(left + 5, top + 4, left + 9, top + 8, TRUNK)
        picture.fill(left + 6, top + 5, left + 8, top + 7, PAPER)
    else:
        picture.frame(left, top, left + 15, top + 12, INK)
        picture.frame(left + 3, top + 3, left + 12, top + 9, CORE_LINE)
    draw_mask(picture, left + 22, top, mask)

picture.write(png_file, f"Generated by flow/floorplan_image.py from the unit map of flow/unit_map.tcl{run_text}")
summary = ", ".join(f"{unit} {counts[unit]}" for unit, _, _ in UNITS) + f", spare {counts['spare']}"
print(f"Floorplan image: {png_file}, {width} x {height} px, {len(items['cell'])} cells ({summary}), "
      f"{len(items['macro'])} macros, {len(items['gate'])} gates, {len(items['trunk_buffer'])} trunk buffers, {len(items.get('spare_group', []))} spare groups, {len(items['pin'])} pins")
