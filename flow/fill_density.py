#!/usr/bin/env python3
"""Each rule of the kit's density deck with its markers, and the global density of each layer.

usage: fill_density.py GDS TOPCELL RUN_DIR
"""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# Layers as the deck joins them: drawing, filler and (for Activ) mask, less slits
LAYERS = (
    ("Activ", 1, (0, 22, 20)),
    ("GatPoly", 5, (0, 22)),
    ("Metal1", 8, (0, 22)),
    ("Metal2", 10, (0, 22)),
    ("Metal3", 30, (0, 22)),
    ("Metal4", 50, (0, 22)),
    ("Metal5", 67, (0, 22)),
    ("TopMetal1", 126, (0, 22)),
    ("TopMetal2", 134, (0, 22)),
)
SLIT = 24
BOUNDARY = (189, 0)


def stop(message):
    print("FAIL  " + message)
    print("Density summary: could not run")
    sys.exit(1)


def one_file(pattern):
    found = glob.glob(pattern)
    if len(found) != 1:
        stop("%d files match %s" % (len(found), pattern))
    return found[0]


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    if len(sys.argv) != 4:
        stop("usage: fill_density.py GDS TOPCELL RUN_DIR")
    gds, top_name, run_dir = sys.argv[1:]

    # Rules the deck ran, in its order
    deck_log = one_file(os.path.join(run_dir, "*_density.log"))
    rules = []
    for line in open(deck_log):
        match = re.search(r"Executing rule (\S+)", line)
        if match and match.group(1) not in rules:
            rules.append(match.group(1))
    if not rules:
        stop("%s names no rule" % deck_log)

    # Markers and the worst ratio that each category gives
    report = rdb.ReportDatabase("")
    report.load(one_file(os.path.join(run_dir, "*_density.lyrdb")))
    markers = {}
    for category in report.each_category():
        name = category.name()
        ratios = []
        count = 0
        for item in report.each_item_per_category(category.rdb_id()):
            count += 1
            limit_mode = None
            ratio = None
            for value in item.each_value():
                text = value.string() if value.is_string() else ""
                found = re.match(r"ratio_percent\s*:\s*([\d.]+)", text)
                if found:
                    ratio = float(found.group(1))
                found = re.match(r"limit_percent\s*:\s*[\d.]+ \((min|max)\)", text)
                if found:
                    limit_mode = found.group(1)
            if ratio is not None:
                ratios.append((ratio, limit_mode))
        worst = None
        if ratios:
            modes = {mode for _, mode in ratios}
            worst = max(ratio for ratio, _ in ratios) if modes == {"max"} else min(ratio for ratio, _ in ratios)
        markers[name] = (count, worst)
    unknown = sorted(set(markers) - set(rules))
    if unknown:
        stop("markers of rules that the log does not name: %s" % ", ".join(unknown))

    print("%-10s %-5s %8s %s" % ("Rule", "", "Markers", "Worst marked ratio"))
    for rule in rules:
        count, worst = markers.get(rule, (0, None))
        print("%-10s %-5s %8d %s" % (rule, "FAIL" if count else "PASS", count, "" if worst is None else "%.2f%%" % worst))

    # Global density of each layer over the placement boundary
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        stop("%s has no cell %s" % (gds, top_name))
    # The deck takes the layout's extent where there is no placement boundary
    area = region(layout, top, *BOUNDARY).area() * layout.dbu ** 2
    source = "placement boundary"
    if area <= 0:
        area = top.dbbox().area()
        source = "layout extent"
    print("Global density over the %s, %.0f um2:" % (source, area))
    for name, layer, datatypes in LAYERS:
        shapes = db.Region()
        for datatype in datatypes:
            shapes += region(layout, top, layer, datatype)
        shapes = shapes.merged() - region(layout, top, layer, SLIT)
        print("  %-10s %6.2f%%" % (name, 100.0 * shapes.area() * layout.dbu ** 2 / area))
    failed = sum(1 for rule in rules if markers.get(rule, (0, None))[0])
    print("Density deck: %d of %d rules with markers" % (failed, len(rules)))


if __name__ == "__main__":
    main()
