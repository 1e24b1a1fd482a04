#!/usr/bin/env python3
"""Power by class, by unit and cell group, and SRAM accesses, from a sign-off run's power and
activity reports: power_breakdown.py SIGNOFF_DIR UNIT_MAP_CSV"""
import csv
import json
import re
import sys

signoff_dir, unit_map_file = sys.argv[1], sys.argv[2]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# Class figures
report = json.load(open(f"{signoff_dir}/report.json"))
figures = report["figures"]
classes = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
missing = [name for name in ["power"] + classes if f"{name}_power_mw" not in figures and name != "power"]
if "power_mw" not in figures or missing:
    fail(f"report.json has no power figures {missing}")

# Units of the cells, from the floorplan picture's map
unit_of = {}
for row in csv.DictReader(open(unit_map_file)):
    # The map escapes bus brackets as the database does, the instance table does not
    name = row["name"].replace("\\", "")
    if row["kind"] == "cell":
        unit_of[name] = row["group"]
    elif row["kind"] == "macro":
        unit_of[name] = "u_code" if name == "u_code" else "histogram SRAMs"
    elif row["kind"] in ("gate", "trunk_buffer"):
        unit_of[name] = "clock_trunk"
if not unit_of:
    fail(f"{unit_map_file} names no cell")

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_pad_|clock_split_|clock_local_|clk_core_|clk_cfg_|clk_ts_|eco_pc_clock_leaf|u_cg_\w+_(trunk|driver)_)")
FLOP_MASTERS = re.compile(r"^sg13g2_(s?dfrbp|s?dfrbpq|dfrbpq|sdfbbp|dllr|dlhq|dfrbp)")


def group_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master == "sg13g2_slgcp_1" or CLOCK_NAMES.match(name):
        return "clock"
    if FLOP_MASTERS.match(master):
        return "flop"
    return "logic"


# Instance table: a regional gate's cell is named after its wrapper, a macro after its own
totals = {}
groups = ["flop", "logic", "clock", "macro"]
unmapped = 0
rows = 0
for row in csv.DictReader(open(f"{signoff_dir}/power/instances.tsv"), delimiter="\t"):
    rows += 1
    name = row["instance"]
    master = row["cell"]
    power = float(row["total_w"]) * 1e3
    unit = unit_of.get(name) or unit_of.get(re.sub(r"\.u_macro$", "", name)) or unit_of.get(re.sub(r"\.u_cell$", "", name))
    if unit is None:
        if power > 0:
            unmapped += 1
        unit = "unmapped"
    key = (unit, group_of(name, master))
    totals[key] = totals.get(key, 0.0) + power
if not rows:
    fail("the instance table is empty")

units = sorted({unit for unit, _ in totals}, key=lambda unit: -sum(totals.get((unit, g), 0.0) for g in groups))
table_sum = sum(totals.values())

print(f"Power by class (sign-off's figures, {figures['power_mw']:.2f} mW in all)")
print()
print("============= ========")
print("Class         mW")
print("============= ========")
for name in classes:
    print(f"{name:<13} {figures[name + '_power_mw']:8.2f}")
print("============= ========")
print()
print(f"Power by unit and cell group (instance table, {table_sum:.2f} mW; {unmapped} cells with power but no unit)")
print()
print("================ ======= ======= ======= ======= =======")
print("Unit             Flops   Logic   Clock   Macros  Total")
print("================ ======= ======= ======= ======= =======")
for unit in units:
    values = [totals.get((unit, g), 0.0) for g in groups]
    if sum(values) < 0.005:
        continue
    print(f"{unit:<16} " + " ".join(f"{v:7.2f}" for v in values) + f" {sum(values):7.2f}")
column = [sum(totals.get((unit, g), 0.0) for unit in units) for g in groups]
print(f"{'all':<16} " + " ".join(f"{v:7.2f}" for v in column) + f" {sum(column):7.2f}")
print("================ ======= ======= ======= ======= =======")
print()

# SRAM accesses: the enables' share of time high, times the clk_core cycles of the window
activity = {}
for line in open(f"{signoff_dir}/activity/activity.tcl"):
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if match:
        activity[match.group(1).replace("\\", "")] = float(match.group(3))
cycles = None
for line in open(f"{signoff_dir}/activity/run.log"):
    match = re.match(r"SIGNOFF clock clk_core \S+ (\d+)", line)
    if match:
        cycles = int(match.group(1))
if cycles is None or not activity:
    fail("the activity run gives no clk_core cycle count or no pin activity")
print(f"SRAM accesses on the workload ({cycles} clk_core cycles)")
print()
print("============ ======= =======")
print("SRAM         Reads   Writes")
print("============ ======= =======")
for bank in [f"u_hist{s}_b{k}" for s in (0, 1) for k in range(4)] + ["u_code"]:
    pins = f"{bank}.u_macro."
    if bank == "u_code":
        reads = activity.get(pins + "A_REN")
        writes = activity.get(pins + "A_WEN")
    else:
        reads = activity.get(pins + "B_REN")
        writes = activity.get(pins + "A_WEN")
    if reads is None or writes is None:
        fail(f"no activity on the enables of {bank}")
    print(f"{bank:<12} {round(reads * cycles):7d} {round(writes * cycles):7d}")
print("============ ======= =======")
