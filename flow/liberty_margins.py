#!/usr/bin/env python3
"""Finishes a timing model from write_timing_model for the late and the early analysis.

usage: liberty_margins.py RAW MEASURED LATE EARLY MODE CORNER SRAM_CORNER

The late model takes the derated setup and hold values and keeps the clock to output arcs.
The early model, for read_liberty -min, is the same with every clock to output arc moved to
the early arrival. Both get pg_pin supplies and a header.
"""
import re
import sys

GROUP = re.compile(r'^(\s*)(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
TABLE = re.compile(r'^\s*(index_1|values)\("([^"]*)"\);\s*$')
MODES = {
    "func": "the functional mode (func)",
    "shift": "scan shift at 20 MHz (shift, scan_en and test_mode held at 1)",
}


def fail(message):
    print("liberty_margins: " + message)
    sys.exit(1)


# Groups as [kind, name, first line, last line, parent index]
def parse_groups(lines):
    groups = []
    stack = []
    for number, line in enumerate(lines):
        match = GROUP.match(line)
        if match:
            stack.append(len(groups))
            groups.append([match.group(2), match.group(3), number, None, stack[-2] if len(stack) > 1 else None])
        elif line.strip() == "}":
            if not stack:
                fail("unbalanced braces at line %d" % (number + 1))
            groups[stack.pop()][3] = number
    if stack:
        fail("unclosed group %s(%s)" % tuple(groups[stack[-1]][:2]))
    return groups


def attributes(lines, first, last):
    found = {}
    for line in lines[first + 1:last]:
        match = ATTRIBUTE.match(line)
        if match:
            found.setdefault(match.group(1), match.group(2))
    return found


def interpolate(axis, values, at):
    if len(axis) != len(values) or len(axis) < 2:
        fail("a clock to output table is not one-dimensional")
    for low, high, first, second in zip(axis, axis[1:], values, values[1:]):
        if at <= high or high == axis[-1]:
            return first + (second - first) * (at - low) / (high - low)


def read_measured(path):
    checks, outputs, supplies = {}, {}, {}
    for number, row in enumerate(open(path), 1):
        fields = row.rstrip("\n").split("\t")
        if fields[0] == "check" and len(fields) == 6:
            checks[tuple(fields[1:5])] = float(fields[5])
        elif fields[0] == "output" and len(fields) == 7:
            outputs[tuple(fields[1:5])] = (float(fields[5]), float(fields[6]))
        elif fields[0] == "supply" and len(fields) == 3:
            supplies[fields[1]] = fields[2]
        else:
            fail("%s line %d not understood: %s" % (path, number, row.strip()))
    if not checks or not outputs:
        fail("no check or clock to output values in %s" % path)
    return checks, outputs, supplies


def main():
    if len(sys.argv) != 8:
        fail("usage: liberty_margins.py RAW MEASURED LATE EARLY MODE CORNER SRAM_CORNER")
    raw, measured, late_file, early_file, mode, corner, sram_corner = sys.argv[1:]
    if mode not in MODES:
        fail("unknown mode %s, expected one of %s" % (mode, " ".join(MODES)))
    checks, outputs, supplies = read_measured(measured)
    lines = open(raw).read().split("\n")
    groups = parse_groups(lines)
    if len([group for group in groups if group[0] == "cell"]) != 1:
        fail("expected one cell in %s" % raw)
    early_lines = {}

    # Setup and hold, and the clock to output arcs with the early arrival
    used = set()
    replaced = {}
    clock_pins = {}
    for index, (kind, name, first, last, parent) in enumerate(groups):
        if kind == "pin" and attributes(lines, first, last).get("clock") == "true":
            clock_pins[name] = []
        if kind != "timing":
            continue
        pin = groups[parent][1]
        values = attributes(lines, first, last)
        timing_type = values.get("timing_type", "")
        if timing_type.endswith("clock_tree_path"):
            clock_pins.setdefault(pin, []).append(timing_type)
        is_check = re.match(r"(setup|hold)_(rising|falling)$", timing_type)
        is_output = timing_type in ("rising_edge", "falling_edge")
        load = float(attributes(lines, groups[parent][2], groups[parent][3]).get("capacitance", "nan"))
        for child in groups:
            if child[4] != index:
                continue
            edge = "rise" if child[0].startswith("rise_") or child[0] == "cell_rise" else "fall"
            key = (pin, values.get("related_pin"), timing_type, edge)
            if is_check and child[0] in ("rise_constraint", "fall_constraint"):
                if key not in checks:
                    fail("no derated value for %s %s %s %s" % key)
                for number in range(child[2] + 1, child[3]):
                    match = VALUES.match(lines[number])
                    if match:
                        replaced[key] = float(match.group(2))
                        lines[number] = "%s%.5f%s" % (match.group(1), checks[key], match.group(3))
                used.add(key)
            elif is_output and child[0] in ("cell_rise", "cell_fall"):
                if key not in outputs:
                    fail("no early arrival for %s %s %s %s" % key)
                early, late = outputs[key]
                table = {}
                for number in range(child[2] + 1, child[3]):
                    match = TABLE.match(lines[number])
                    if match:
                        table[match.group(1)] = [float(value) for value in match.group(2).split(",")]
                        if match.group(1) == "values":
                            moved = ",".join("%.5f" % (value - (late - early)) for value in table["values"])
                            early_lines[number] = VALUES.sub(lambda m: m.group(1) + moved + m.group(3), lines[number])
                at_load = interpolate(table.get("index_1", []), table.get("values", []), load)
                if abs(at_load - late) > 0.002:
                    fail("clock to output %s %s %s %s gives %.4f ns at %.4f pF, measured %.4f ns" % (key + (at_load, load, late)))
                used.add(key)
    unused = sorted((set(checks) | set(outputs)) - used)
    if unused:
        fail("%d measured values have no arc in the model, first %s" % (len(unused), " ".join(unused[0])))
    for pin, types in sorted(clock_pins.items()):
        if sorted(types) != ["max_clock_tree_path", "min_clock_tree_path"]:
            fail("clock pin %s has no min and max clock tree path" % pin)

    # Supply pins as pg_pin groups, with a voltage map of the corner
    removed = set()
    for kind, name, first, last, parent in groups:
        if kind == "pin" and name in supplies:
            indent = GROUP.match(lines[first]).group(1)
            lines[first] = '%spg_pin("%s") {\n%s  voltage_name : %s;\n%s  pg_type : %s;' % (indent, name, indent, name, indent, supplies[name])
            removed.update(range(first + 1, last))
            supplies[name] = (supplies[name], True)
    missing = sorted(name for name, kind in supplies.items() if not isinstance(kind, tuple))
    if missing:
        fail("supply pins %s not found in the model" % " ".join(missing))
    voltage = attributes(lines, 0, len(lines)).get("nom_voltage")
    voltage_map = "".join("  voltage_map (%s, %s);\n" % (name, voltage if kind[0] == "primary_power" else "0.0")
                          for name, kind in sorted(supplies.items()))

    for path, analysis, swapped in ((late_file, "late", {}), (early_file, "early", early_lines)):
        text = "\n".join(swapped.get(number, line) for number, line in enumerate(lines) if number not in removed)
        text, count = re.subn(r"(\n\s*nom_voltage\s*:[^\n]*\n)", lambda m: m.group(1) + voltage_map, text, count=1)
        if count != 1:
            fail("no nom_voltage in the model")
        comment = "%s mode at %s, %s analysis; generated by flow/views_liberty.tcl and flow/liberty_margins.py" % (mode, corner, analysis)
        text, count = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"', lambda m: '%s"%s"' % (m.group(1), comment), text, count=1)
        if count != 1:
            fail("no comment attribute in the model")
        if analysis == "early":
            text, count = re.subn(r"^library \((\w+)\)", r"library (\1_min)", text, count=1)
            if count != 1:
                fail("no library name in the model")
        header = ("/* Timing model of mangerite_alt for %s at %s, SRAMs at %s,\n"
                  "   %s\n"
                  "   Generated from the routed layout and its extracted parasitics by flow/views_liberty.tcl\n"
                  "   (write_timing_model) and flow/liberty_margins.py; rebuild it with make views.\n"
                  "   Setup and hold values include the block's 5%% derates. Clock to output and the clock tree\n"
                  "   paths are nominal, and the top derates them as it derates any cell. */\n"
                  % (MODES[mode], corner, sram_corner, "late analysis (read_liberty -max, or alone)." if analysis == "late" else
                     "early analysis (read_liberty -min): clock to output at the early arrival."))
        open(path, "w").write(header + text)

    shift = max(abs(checks[key] - replaced[key]) for key in replaced)
    print("Liberty model: %d setup and hold values derated (largest change %.3f ns), %d clock to output tables moved early, "
          "%d clock pins with tree paths, %d supply pins" % (len(replaced), shift, len(early_lines), len(clock_pins), len(supplies)))


if __name__ == "__main__":
    main()
