#!/usr/bin/env python3
"""Writes a copy of a block timing model without the setup arc of one input pin.

usage: liberty_dropped_arc.py MODEL PIN OUT
"""
import re
import sys

model, pin, out = sys.argv[1:]
lines = open(model).read().split("\n")
start = next((number for number, line in enumerate(lines) if re.match(r'\s*pin\("%s"\)\s*\{' % re.escape(pin), line)), None)
if start is None:
    print("liberty_dropped_arc: no pin %s in %s" % (pin, model))
    sys.exit(1)

# The timing group of the pin whose type is setup_rising, from its opening line to its closing brace
depth = 0
group = None
for number in range(start, len(lines)):
    line = lines[number].strip()
    if line.startswith("timing()") and depth == 1:
        group = number
    if line == "timing_type : setup_rising;" and group is not None:
        end = group
        level = 0
        while True:
            level += lines[end].count("{") - lines[end].count("}")
            if level == 0:
                break
            end += 1
        del lines[group:end + 1]
        open(out, "w").write("\n".join(lines))
        print("liberty_dropped_arc: removed lines %d to %d of %s" % (group + 1, end + 1, model))
        sys.exit(0)
    depth += lines[number].count("{") - lines[number].count("}")
    if depth == 0 and number > start:
        break
print("liberty_dropped_arc: %s has no setup_rising arc in %s" % (pin, model))
sys.exit(1)
