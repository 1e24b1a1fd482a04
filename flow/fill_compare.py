#!/usr/bin/env python3
"""Timing, clock and Liberty latency figures of the filled copy beside the unfilled layout.

usage: fill_compare.py UNFILLED_REPORT FILLED_REPORT UNFILLED_ODB FILLED_ODB
                       UNFILLED_CLOCKS FILLED_CLOCKS UNFILLED_VIEWS FILLED_VIEWS
"""
import glob
import hashlib
import json
import os
import re
import sys

from check_latency import read_view

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CLOCKS = ("clk_core", "clk_cfg", "clk_ts")


def stop(message):
    print("FAIL  " + message)
    print("Fill comparison: could not run")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Sign-off's figures, from a report of the database given
def read_report(path, layout):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        stop("can't read sign-off report %s (%s)" % (path, error))
    timed = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    if len(timed) != 1:
        stop("%s names %d databases" % (path, len(timed)))
    if report["inputs"][timed[0]] != digest(layout):
        stop("%s timed another %s than %s" % (path, timed[0], layout))
    figures = report.get("figures", {})
    return {name: value for name, value in figures.items() if isinstance(value, (int, float))}


# The clock check's insertion, skew and gate band lines
def read_clocks(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop("can't read clock check %s (%s)" % (path, error.strerror))
    figures = {}
    for clock, earliest, latest in re.findall(r"^\w+  insertion (\w+) +([\d.]+) to ([\d.]+) ns", text, re.M):
        figures["%s insertion, earliest" % clock] = float(earliest)
        figures["%s insertion, latest" % clock] = float(latest)
    for clock, skew in re.findall(r"^\w+  skew (\w+) +([\d.]+) ns", text, re.M):
        figures["%s skew" % clock] = float(skew)
    band = re.search(r"^\w+  gate band +([\d.]+) to ([\d.]+) ns, spread ([\d.]+) ns", text, re.M)
    if band:
        figures["gate band, spread"] = float(band.group(3))
    wanted = ["%s insertion, latest" % clock for clock in CLOCKS] + ["%s skew" % clock for clock in CLOCKS] + ["gate band, spread"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        stop("%s has no figure for %s" % (path, ", ".join(missing)))
    return figures


# Rising clock tree paths of every clock pin in every view of a folder
def read_views(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lib")))
    paths = [path for path in paths if not os.path.basename(path).startswith("model_")]
    if not paths:
        stop("no Liberty views in %s" % folder)
    latencies = {}
    for path in paths:
        library, pins = read_view(path)
        for pin, paths_of_pin in pins.items():
            for timing_type, value in paths_of_pin.items():
                latencies["%s %s %s" % (library, pin, timing_type.replace("_clock_tree_path", ""))] = float(value)
    return latencies


def row(name, unfilled, filled, unit):
    print("%-52s %10.3f %10.3f %+9.3f %s" % (name, unfilled, filled, filled - unfilled, unit))


def main():
    if len(sys.argv) != 9:
        stop("usage: " + __doc__.split("usage: ")[1].strip())
    unfilled_report, filled_report, unfilled_odb, filled_odb = sys.argv[1:5]
    unfilled_clocks, filled_clocks, unfilled_views, filled_views = sys.argv[5:9]
    print("%-52s %10s %10s %9s" % ("Figure", "Unfilled", "Filled", "Change"))

    # Sign-off's timing
    before = read_report(unfilled_report, unfilled_odb)
    after = read_report(filled_report, filled_odb)
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                name = "%s_slack_%s_%s_ns" % (check, mode, corner)
                if name not in before or name not in after:
                    stop("sign-off gives no %s" % name)
                row("%s slack, %s, %s" % (check, mode, corner), before[name], after[name], "ns")
    for name, unit in (("clock_latency_ns", "ns"), ("clock_skew_ns", "ns"), ("port_skew_ns", "ns"), ("clock_slew_ps", "ps")):
        if name not in before or name not in after:
            stop("sign-off gives no %s" % name)
        row("sign-off %s" % name, before[name], after[name], unit)

    # The clock check at the slow corner
    before = read_clocks(unfilled_clocks)
    after = read_clocks(filled_clocks)
    names = ["%s %s" % (clock, figure) for clock in CLOCKS for figure in ("insertion, earliest", "insertion, latest", "skew")]
    for name in names + ["gate band, spread"]:
        if name not in before or name not in after:
            stop("the clock checks have no figure for %s" % name)
        row("check-clocks " + name, before[name], after[name], "ns")

    # Port latencies of the Liberty views
    before = read_views(unfilled_views)
    after = read_views(filled_views)
    if sorted(before) != sorted(after):
        stop("the views of %s and %s hold different clock paths" % (unfilled_views, filled_views))
    worst = max(before, key=lambda name: abs(after[name] - before[name]))

    # Views that agree on a clock pin's path at a corner share one row
    groups = {}
    for name in before:
        library, pin, kind = name.split()
        corner = re.search(r"_((?:slow|typ|fast)_[^_]+_[^_]+?)(_min)?$", library)
        if not corner:
            stop("library %s names no corner" % library)
        groups.setdefault((corner.group(1), pin, kind), []).append(name)
    for corner in CORNERS:
        for clock in CLOCKS:
            for kind in ("min", "max"):
                members = sorted(groups.get((corner, clock, kind), []))
                if not members:
                    stop("no view holds the %s clock tree path of %s at %s" % (kind, clock, corner))
                pairs = {(before[name], after[name]) for name in members}
                if len(pairs) == 1:
                    row("Liberty %s %s %s, %d views" % (corner, clock, kind, len(members)), before[members[0]], after[members[0]], "ns")
                else:
                    for name in members:
                        row(name, before[name], after[name], "ns")
    print("Fill comparison: largest latency change %+.3f ns (%s), %d latencies" %
          (after[worst] - before[worst], worst, len(before)))


if __name__ == "__main__":
    main()
