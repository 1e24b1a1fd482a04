# Draws the global-route usage map from the congestion CSV as a PNG, with the macros outlined
import argparse
import csv
import struct
import sys
import zlib

import klayout.db as kdb
import numpy as np

STOPS = [
    (0.0, (25, 25, 112)),
    (0.25, (30, 120, 220)),
    (0.5, (40, 170, 90)),
    (0.75, (245, 200, 30)),
    (1.0, (215, 35, 30)),
]
DIRECTIONS = ["horizontal", "vertical"]
OVER = (255, 0, 255)
CLOSED = (165, 165, 165)
INK = (0, 0, 0)
PAPER = (255, 255, 255)
SCALE_TEXT = ("colour scale 0% dark blue, 25% blue, 50% green, 75% yellow, 100% red, "
              "over 100% magenta, no capacity grey")


def fail(message):
    sys.exit(f"congestion_image: {message}")


def ramp(usage):
    positions = [stop for stop, _ in STOPS]
    channels = [np.interp(usage, positions, [colour[k] for _, colour in STOPS]) for k in range(3)]
    return np.stack(channels, axis=-1)


def read_outlines(path):
    die = None
    macros = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            if row["kind"] == "die":
                die = (row["name"], box)
            elif row["kind"] == "macro":
                macros.append(box)
    if die is None:
        fail(f"{path} has no die outline")
    return die, macros


def read_usage(path, choice):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["x_um", "y_um", "layer", "demand", "capacity"]:
            fail(f"{path} does not start with the congestion header")
        for x, y, layer, demand, capacity in reader:
            rows.setdefault(layer, []).append((float(x), float(y), float(demand), float(capacity)))
    layers = [layer for layer in rows if layer not in DIRECTIONS]
    if choice == "layers":
        views = layers
    elif choice == "directions":
        views = DIRECTIONS
    else:
        views = [choice]
    for view in views:
        if not rows.get(view):
            fail(f"{path} has no rows for {view}")
    if not views:
        fail(f"{path} has no layers")
    first = np.array(rows[views[0]])
    xs = np.unique(first[:, 0])
    ys = np.unique(first[:, 1])
    usage = []
    for view in views:
        values = np.array(rows[view])
        i = np.searchsorted(xs, values[:, 0])
        j = np.searchsorted(ys, values[:, 1])
        demand = np.zeros((len(ys), len(xs)))
        capacity = np.zeros((len(ys), len(xs)))
        demand[j, i] = values[:, 2]
        capacity[j, i] = values[:, 3]
        with np.errstate(divide="ignore", invalid="ignore"):
            usage.append(np.where(capacity > 0, demand / capacity, np.where(demand > 0, np.inf, np.nan)))
    return xs, ys, np.fmax.reduce(usage), views


def text_width(text, height):
    pitch = int(np.ceil(1000 / height))
    return kdb.TextGenerator.default_generator().text(text, 0.001).bbox().width() // pitch + 2


def draw_text(image, x, top, text, height, colour=INK):
    # KLayout's own stroke font, rasterized at a pixel pitch that fits its 800-unit cell
    region = kdb.TextGenerator.default_generator().text(text, 0.001)
    pitch = int(np.ceil(1000 / height))
    box = region.bbox()
    columns = box.width() // pitch + 2
    coverage = np.array(region.rasterize(kdb.Point(box.left, -200), kdb.Vector(pitch, pitch), columns, height))
    alpha = np.clip(coverage[::-1] / (pitch * pitch), 0, 1)[:, :, None]
    bottom = min(top + height, image.shape[0])
    right = min(x + columns, image.shape[1])
    alpha = alpha[: bottom - top, : right - x]
    image[top:bottom, x:right] = image[top:bottom, x:right] * (1 - alpha) + np.array(colour) * alpha
    return x + columns


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("csv_file")
parser.add_argument("outlines_file")
parser.add_argument("png_file")
parser.add_argument("--layer", default="directions",
                    help="a layer or direction of the CSV, layers for the most used layer, directions for the more used direction")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

(design, die), macros = read_outlines(arguments.outlines_file)
xs, ys, usage, views = read_usage(arguments.csv_file, arguments.layer)
die_x0, die_y0, die_x1, die_y1 = die
gcell = xs[1] - xs[0] if len(xs) > 1 else die_x1 - die_x0

# Map
width = arguments.width
scale = width / (die_x1 - die_x0)
map_height = int(round((die_y1 - die_y0) * scale))
title_height = 30
legend_height = 62
image = np.full((title_height + map_height + legend_height, width, 3), PAPER, dtype=float)

centre_x = die_x0 + (np.arange(width) + 0.5) / scale
centre_y = die_y1 - (np.arange(map_height) + 0.5) / scale
columns = np.clip(np.searchsorted(xs, centre_x, side="right") - 1, 0, len(xs) - 1)
rows = np.clip(np.searchsorted(ys, centre_y, side="right") - 1, 0, len(ys) - 1)
pixel_usage = usage[rows[:, None], columns[None, :]]
colours = ramp(np.nan_to_num(np.clip(pixel_usage, 0, 1)))
colours[pixel_usage > 1] = OVER
colours[np.isnan(pixel_usage)] = CLOSED
image[title_height : title_height + map_height] = colours

# Macro outlines
for x0, y0, x1, y1 in macros:
    left = int(round((x0 - die_x0) * scale))
    right = min(width - 1, int(round((x1 - die_x0) * scale)))
    top = title_height + int(round((die_y1 - y1) * scale))
    bottom = min(title_height + map_height - 1, title_height + int(round((die_y1 - y0) * scale)))
    for offset in (0, 1):
        image[top + offset, left : right + 1] = INK
        image[bottom - offset, left : right + 1] = INK
        image[top : bottom + 1, left + offset] = INK
        image[top : bottom + 1, right - offset] = INK

# Title and legend
finite = usage[np.isfinite(usage)]
peak = 100 * finite.max() if finite.size else 0.0
over = int(np.sum(usage > 1))
if views == DIRECTIONS:
    view_name = "more used of horizontal and vertical layers"
elif len(views) > 1:
    view_name = f"most used of {', '.join(views)}"
else:
    view_name = views[0]
title = f"{design} global-route usage, {view_name}, gcell {gcell:.2f} um, peak {peak:.0f}%"
title_size = 15
while title_size > 8 and text_width(title, title_size) > width - 16:
    title_size -= 1
draw_text(image, 8, 8, title, title_size)

bar_left = 16
bar_width = 400
bar_top = title_height + map_height + 8
bar = ramp(np.linspace(0, 1, bar_width))
image[bar_top : bar_top + 14, bar_left : bar_left + bar_width] = bar[None, :, :]
for percent in (0, 25, 50, 75, 100):
    x = bar_left + int(round(percent / 100 * (bar_width - 1)))
    image[bar_top + 14 : bar_top + 19, x] = INK
    label = f"{percent}%"
    draw_text(image, max(0, x - text_width(label, 16) // 2), bar_top + 22, label, 16)

swatch_left = bar_left + bar_width + 30
for colour, label in ((OVER, "over 100%"), (CLOSED, "no capacity")):
    image[bar_top : bar_top + 14, swatch_left : swatch_left + 20] = colour
    swatch_left = draw_text(image, swatch_left + 26, bar_top - 1, label, 16) + 20

write_png(arguments.png_file, np.clip(np.round(image), 0, 255).astype(np.uint8))
print(f"Congestion image: {arguments.png_file}, {width} x {image.shape[0]} px, {view_name}, "
      f"peak {peak:.0f}%, {over} gcells over 100%, {SCALE_TEXT}")
