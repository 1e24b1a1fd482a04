#!/usr/bin/env python3
"""Summarizes a KLayout antenna report: markers, gates and the worst ratio.

usage: antenna_ratios.py REPORT LIMIT
Fails when the report has no results section or a marker's ratio is above LIMIT.
"""
import re
import sys

report, limit = sys.argv[1], float(sys.argv[2])
text = open(report).read()
if "<items>" not in text and "<items/>" not in text:
    sys.exit(f"antenna: {report} has no items section")

worst = (0.0, "-", "-")
gates = set()
items = re.findall(r"<item>(.*?)</item>", text, re.S)
for item in items:
    category = re.search(r"<category>'?([^<']*)'?</category>", item)
    polygon = re.search(r"polygon: \(([^;]*);", item)
    ratios = [float(value) for name, value in re.findall(r"\[#(\w+)\] float: ([-0-9.e+]+)", item)
              if name.endswith("_ratio") or name.startswith("sum_")]
    if not category or not polygon or not ratios:
        sys.exit(f"antenna: unparsed marker in {report}: {item[:200]!r}")
    gates.add(polygon.group(1))
    if max(ratios) > worst[0]:
        worst = (max(ratios), category.group(1), polygon.group(1))

print(f"Antenna: {len(items)} markers on {len(gates)} gate shapes, worst ratio {worst[0]:.1f} "
      f"({worst[1]} at {worst[2]}), limit for this check {limit:.0f}")
if worst[0] > limit:
    sys.exit(f"antenna: ratio {worst[0]:.1f} is above {limit:.0f}")
