#!/usr/bin/env python3
"""Writes a copy of a block timing model with the setup values of one input pin raised.

usage: liberty_moved_check.py MODEL PIN OFFSET OUT
"""
import re
import sys

model, pin, offset, out = sys.argv[1:]
lines = open(model).read().split("\n")
start = next((number for number, line in enumerate(lines) if re.match(r'\s*pin\("%s"\)\s*\{' % re.escape(pin), line)), None)
if start is None:
    print("liberty_moved_check: no pin %s in %s" % (pin, model))
    sys.exit(1)

# Every value line of the pin's setup_rising groups, up to the pin's closing brace
depth = 0
in_setup = False
moved = 0
for number in range(start, len(lines)):
    line = lines[number].strip()
    if line.startswith("timing()") and depth == 1:
        in_setup = False
    if line == "timing_type : setup_rising;":
        in_setup = True
    match = re.match(r'^(\s*values\(")([^"]*)("\);\s*)$', lines[number])
    if in_setup and match:
        values = ",".join("%.5f" % (float(value) + float(offset)) for value in match.group(2).split(","))
        lines[number] = match.group(1) + values + match.group(3)
        moved += 1
    depth += lines[number].count("{") - lines[number].count("}")
    if depth == 0 and number > start:
        break
if not moved:
    print("liberty_moved_check: %s has no setup_rising values in %s" % (pin, model))
    sys.exit(1)
open(out, "w").write("\n".join(lines))
print("liberty_moved_check: %d setup value lines of %s raised by %s ns in %s" % (moved, pin, offset, model))
