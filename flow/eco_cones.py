#!/usr/bin/env python3
"""Functional ECO, logical part: changed registers, their patched fan-in cones and a delta for flow/eco_netlist.tcl."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

sys.setrecursionlimit(100000)

SUPPLY_PINS = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!"}
GENERATED_NAME = re.compile(r"^_\d+_$")


# Liberty

def liberty_groups(text):
    """Name and body of every cell of a Liberty file."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def liberty_pins(body):
    """Pin and bus groups of one cell body: name -> attribute text (nested groups cut)."""
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:$!]+)\"?\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        flat = []
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            if depth == 1:
                flat.append(body[position:brace.start()])
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        name = match.group(2)
        if name not in pins:
            pins[name] = "".join(flat)
    return pins


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.function = {}
        self.kind = "comb"


def read_cell_liberty(path, masters):
    text = open(path).read()
    for name, body in liberty_groups(text):
        master = Master(name)
        for pin, attrs in liberty_pins(body).items():
            direction = attribute(attrs, "direction")
            if direction == "input":
                master.inputs.append(pin)
            elif direction == "output":
                master.outputs.append(pin)
                function = attribute(attrs, "function")
                if function is not None and attribute(attrs, "three_state") is None:
                    master.function[pin] = function
            if attribute(attrs, "clock") == "true":
                master.clocks.add(pin)
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            master.kind = "gate"
        elif re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
            master.kind = "flop"
        elif not master.outputs:
            master.kind = "physical"
        elif master.function and all(f in ("0", "1") for f in master.function.values()):
            master.kind = "tie"
        elif len(master.inputs) == 1 and len(master.outputs) == 1 and master.function.get(master.outputs[0]) == master.inputs[0]:
            master.kind = "buffer"
        elif len(master.function) < len(master.outputs):
            master.kind = "unknown"
        masters[name] = master


def read_macro(lef_path, liberty_path, masters):
    """A macro's bit-level pins come from its LEF, its clock pins from its Liberty."""
    text = open(lef_path).read()
    name = re.search(r"^\s*MACRO\s+(\S+)", text, re.M).group(1)
    master = Master(name)
    master.kind = "macro"
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if direction and direction.group(1) == "OUTPUT":
            master.outputs.append(pin)
        else:
            master.inputs.append(pin)
    liberty = open(liberty_path).read()
    for cell, body in liberty_groups(liberty):
        for pin, attrs in liberty_pins(body).items():
            if attribute(attrs, "clock") == "true":
                master.clocks.add(pin)
    masters[name] = master


# Structural Verilog as Yosys and OpenROAD write it

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, plain, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped, True)
        elif plain is not None:
            yield ("id", plain, False)
        elif constant is not None:
            yield ("const", constant, False)
        elif number is not None:
            yield ("num", int(number), False)
        else:
            yield ("sym", other, False)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.escaped = set()
        self.instances = {}
        self.aliases = []
        self.parse(open(path).read())
        self.connect()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, items, position):
        """Bits of one connection expression, MSB first, and the next position."""
        kind, value, escaped = items[position]
        if kind == "sym" and value == "{":
            result = []
            position += 1
            while not (items[position][0] == "sym" and items[position][1] == "}"):
                if items[position][1] == ",":
                    position += 1
                    continue
                part, position = self.expression(items, position)
                result.extend(part)
            return result, position + 1
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
            width = int(width)
            return ["<const%d>" % ((number >> i) & 1) for i in range(width - 1, -1, -1)], position + 1
        if kind == "id":
            if escaped:
                self.escaped.add(value)
            position += 1
            if position < len(items) and items[position][1] == "[" and items[position][0] == "sym":
                first = items[position + 1][1]
                if items[position + 2][1] == ":":
                    last = items[position + 3][1]
                    step = -1 if first >= last else 1
                    return ["%s[%d]" % (value, i) for i in range(first, last + step, step)], position + 5
                return ["%s[%d]" % (value, first)], position + 3
            return self.bits(value), position
        raise ValueError("%s: unexpected %r in a connection" % (self.path, value))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        statements = text.split(";")
        for statement in statements:
            items = list(tokens(statement))
            if not items:
                continue
            head = items[0][1]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "wire", "inout"):
                position = 1
                bounds = None
                if items[position][1] == "[":
                    bounds = (items[position + 1][1], items[position + 3][1])
                    position += 5
                names = [item for item in items[position:] if item[0] == "id"]
                for kind, name, escaped in names:
                    if escaped:
                        self.escaped.add(name)
                    if bounds:
                        self.ranges[name] = bounds
                    if head == "input":
                        self.inputs.extend(self.bits(name))
                    elif head == "output":
                        self.outputs.extend(self.bits(name))
                    elif head == "inout":
                        raise ValueError("%s: inout port %s" % (self.path, name))
                continue
            if head == "assign":
                equal = [i for i, item in enumerate(items) if item[1] == "="][0]
                left, _ = self.expression(items, 1)
                right, _ = self.expression(items, equal + 1)
                self.aliases.extend(zip(left, right))
                continue
            if items[0][0] != "id" or len(items) < 3 or items[1][0] != "id":
                raise ValueError("%s: statement not understood: %s" % (self.path, statement.strip()[:120]))
            master_name = items[0][1]
            name = items[1][1]
            if items[1][2]:
                self.escaped.add(name)
            if master_name not in self.masters:
                raise ValueError("%s: cell %s of unknown master %s" % (self.path, name, master_name))
            master = self.masters[master_name]
            instance = Instance(name, master)
            position = 3
            while position < len(items):
                if items[position][1] == "." and items[position][0] == "sym":
                    pin = items[position + 1][1]
                    position += 3
                    if items[position][1] == ")":
                        position += 1
                        continue
                    nets, position = self.expression(items, position)
                    position += 1
                    if pin in SUPPLY_PINS:
                        continue
                    if len(nets) == 1:
                        instance.pins[pin] = nets[0]
                    else:
                        for index, net in zip(range(len(nets) - 1, -1, -1), nets):
                            instance.pins["%s[%d]" % (pin, index)] = net
                else:
                    position += 1
            self.instances[name] = instance

    def connect(self):
        """Drivers and loads of every net; an assign joins two nets into one."""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.aliases:
            a, b = find(left), find(right)
            if a != b:
                if b in self.outputs or b.startswith("<const"):
                    a, b = b, a
                parent[b] = a
        self.canonical = find
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[find(port)] = ("<port>", port)
        for port in self.outputs:
            self.loads[find(port)].append(("<port>", port))
        for instance in self.instances.values():
            master = instance.master
            for pin, net in list(instance.pins.items()):
                net = find(net)
                instance.pins[pin] = net
                if pin in master.outputs:
                    if net in self.driver and not net.startswith("<const"):
                        raise ValueError("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    def odb_name(self, name):
        """OpenDB keeps an escaped Verilog name's brackets as \\[ and \\]."""
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    def net_odb_name(self, net):
        if net in self.escaped:
            return self.odb_name(net)
        base = re.sub(r"\[\d+\]$", "", net)
        if base != net and base in self.ranges:
            return net
        return self.odb_name(net)


# Functions of nets, with registers, ports, macro outputs and constants as leaves

class Functions:
    """Structural keys of nets: equal keys mean equal logic, buffers being transparent."""

    def __init__(self, netlist, rename, table):
        self.netlist = netlist
        self.rename = rename
        self.table = table
        self.memo = {}

    def source(self, net):
        """The net's driver once buffers are passed: ('leaf', name) or ('gate', instance, pin)."""
        netlist = self.netlist
        while True:
            if net.startswith("<const"):
                return ("leaf", "const:" + net[6])
            driver = netlist.driver.get(net)
            if driver is None:
                return ("leaf", "undriven:" + net)
            name, pin = driver
            if name == "<port>":
                return ("leaf", "port:" + pin)
            instance = netlist.instances[name]
            kind = instance.master.kind
            if kind == "buffer":
                net = instance.pins.get(instance.master.inputs[0], "<const0>")
                continue
            if kind == "tie":
                return ("leaf", "const:" + instance.master.function[pin])
            if kind == "comb":
                return ("gate", name, pin)
            return ("leaf", "pin:%s/%s" % (self.rename.get(name, name), pin))

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.source(net)
        if source[0] == "leaf":
            item = ("L", source[1])
        else:
            instance = self.netlist.instances[source[1]]
            master = instance.master
            item = (master.name, source[2]) + tuple(
                self.key(instance.pins.get(pin, "<const0>")) for pin in master.inputs)
        result = self.table.setdefault(item, len(self.table))
        self.memo[net] = result
        return result


def sequential(instance):
    return instance.master.kind in ("flop", "gate", "macro")


def points_of(netlist, rename):
    """Compared points: each register, clock gate and macro input pin, and each output port."""
    points = {}
    for instance in netlist.instances.values():
        if not sequential(instance):
            continue
        name = rename.get(instance.name, instance.name)
        for pin in instance.master.inputs:
            points[(name, pin)] = instance.pins.get(pin, "<const0>")
    for port in netlist.outputs:
        points[("<port>", port)] = netlist.canonical(port)
    return points


def named_nets(netlist):
    """Nets with a name from the RTL that a combinational gate drives."""
    result = {}
    for net, driver in netlist.driver.items():
        if driver[0] == "<port>" or GENERATED_NAME.match(net) or net.startswith("<const"):
            continue
        if netlist.instances[driver[0]].master.kind == "comb":
            result[net] = net
    return result


# Proof of the structurally different points with Yosys

def cone_gates(netlist, functions, nets):
    gates = {}
    leaves = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = functions.source(net)
        if source[0] == "leaf":
            leaves.add(source[1])
            continue
        name = source[1]
        if name in gates:
            continue
        instance = netlist.instances[name]
        gates[name] = instance
        for pin in instance.master.inputs:
            stack.append(instance.pins.get(pin, "<const0>"))
    return gates, leaves


def cut_module(module, prefix, netlist, functions, outputs, leaf_index, output_index):
    """One side of the miter: every leaf an input, every compared point an output."""
    gates, _ = cone_gates(netlist, functions, [net for _, net in outputs])
    wires = {}

    def signal(net):
        source = functions.source(net)
        if source[0] == "leaf":
            leaf = source[1]
            if leaf.startswith("const:"):
                return "1'b" + leaf[6]
            return "i%d" % leaf_index[leaf]
        key = (source[1], source[2])
        if key not in wires:
            wires[key] = "%s_n%d" % (prefix, len(wires))
        return wires[key]

    lines = []
    body = []
    for name, instance in gates.items():
        master = instance.master
        connections = []
        for pin in master.inputs:
            connections.append(".%s(%s)" % (pin, signal(instance.pins.get(pin, "<const0>"))))
        for pin in master.outputs:
            key = (name, pin)
            if key not in wires:
                wires[key] = "%s_n%d" % (prefix, len(wires))
            connections.append(".%s(%s)" % (pin, wires[key]))
        body.append("  %s %s_c%d (%s);" % (master.name, prefix, len(body), ", ".join(connections)))
    # Each output is XORed with an input of its own, shared by both sides. That keeps the
    # result the same and stops two outputs on one net from being merged into one wire,
    # which would leave equiv_make comparing one output against another.
    assigns = []
    for point, net in outputs:
        index = output_index[point]
        assigns.append("  assign o%d = %s ^ z%d;" % (index, signal(net), index))
    ports = (["input i%d" % i for i in sorted(leaf_index.values())] + ["input z%d" % i for i in sorted(output_index.values())]
             + ["output o%d" % i for i in sorted(output_index.values())])
    lines.append("module %s(%s);" % (module, ", ".join(ports)))
    lines.extend("  wire %s;" % wire for wire in wires.values())
    lines.extend(body)
    lines.extend(assigns)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(work, tag, liberty, release, patched, release_functions, patched_functions, triples):
    """Points (key, release net, patched net) that Yosys proves equal; the rest stay changed."""
    if not triples:
        return set(), 0.0
    leaf_index = {}
    output_index = {key: i for i, (key, _, _) in enumerate(triples)}
    for side, netlist, functions in ((1, release, release_functions), (2, patched, patched_functions)):
        _, leaves = cone_gates(netlist, functions, [item[side] for item in triples])
        for leaf in sorted(leaves):
            if not leaf.startswith("const:") and leaf not in leaf_index:
                leaf_index[leaf] = len(leaf_index)
    gold = cut_module("gold", "g", release, release_functions, [(k, r) for k, r, _ in triples], leaf_index, output_index)
    gate = cut_module("gate", "p", patched, patched_functions, [(k, p) for k, _, p in triples], leaf_index, output_index)
    files = [os.path.join(work, "%s_release.v" % tag), os.path.join(work, "%s_patched.v" % tag)]
    open(files[0], "w").write(gold)
    open(files[1], "w").write(gate)
    with open(os.path.join(work, "%s_points.txt" % tag), "w") as handle:
        for key, index in output_index.items():
            handle.write("o%d %s\n" % (index, "/".join(key)))
        for leaf, index in leaf_index.items():
            handle.write("i%d %s\n" % (index, leaf))
    status = os.path.join(work, "%s_status.txt" % tag)
    if os.path.exists(status):
        os.remove(status)
    script = "; ".join([
        "read_liberty -ignore_miss_func %s" % liberty,
        "read_verilog %s %s" % tuple(files),
        "hierarchy -check",
        "flatten",
        "opt_clean",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple",
        "tee -o %s equiv_status" % status,
    ])
    start = time.time()
    log = open(os.path.join(work, "%s_yosys.log" % tag), "w")
    result = subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    if result.returncode != 0 or not os.path.exists(status):
        raise RuntimeError("Yosys did not finish the proof, see %s" % log.name)
    text = open(status).read()
    total = re.search(r"Found (\d+) \$equiv cells", text)
    if not total:
        raise RuntimeError("no equiv_status summary in %s" % status)
    unproven = set(int(i) for i in re.findall(r"Unproven \$equiv \S+: \\o(\d+)_gold", text))
    lines = [line for line in text.splitlines() if line.strip().startswith("Unproven")]
    if len(lines) != len(unproven):
        raise RuntimeError("%s: %d unproven lines, %d understood" % (status, len(lines), len(unproven)))
    equiv_cells = int(total.group(1))
    if equiv_cells < len(triples):
        raise RuntimeError("%s: %d equiv cells for %d points" % (status, equiv_cells, len(triples)))
    proven = set(point for point, index in output_index.items() if index not in unproven)
    return proven, elapsed


# Matching of registers

def match_registers(release, patched, table):
    """Patched register name -> release name: by instance name, then by output net, then
    for flops without an RTL name by the structure of their inputs."""
    release_seq = {n for n, i in release.instances.items() if sequential(i)}
    patched_seq = {n for n, i in patched.instances.items() if sequential(i)}
    rename = {}
    notes = []
    for name in patched_seq & release_seq:
        if not GENERATED_NAME.match(name):
            rename[name] = name

    def outputs(netlist, names):
        result = {}
        for name in names:
            instance = netlist.instances[name]
            for pin in instance.master.outputs:
                net = instance.pins.get(pin)
                if net and not GENERATED_NAME.match(net):
                    result[net] = name
        return result

    release_left = release_seq - set(rename.values())
    patched_left = patched_seq - set(rename)
    by_net = outputs(release, [n for n in release_left if not GENERATED_NAME.match(n)])
    for net, name in outputs(patched, [n for n in patched_left if not GENERATED_NAME.match(n)]).items():
        if net in by_net:
            rename[name] = by_net[net]
            notes.append("matched by output net %s: %s -> %s" % (net, name, by_net[net]))
    release_left = release_seq - set(rename.values())
    patched_left = patched_seq - set(rename)
    release_unnamed = sorted(n for n in release_left if GENERATED_NAME.match(n))
    patched_unnamed = sorted(n for n in patched_left if GENERATED_NAME.match(n))

    # Flops without a name are told apart by the named points that they feed; a wrong
    # match is still sound, because the compare then finds the pair changed
    def fanout(netlist, names, name):
        instance = netlist.instances[name]
        reached = set()
        stack = [instance.pins[pin] for pin in instance.master.outputs if pin in instance.pins]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                if load == "<port>":
                    reached.add(("<port>", pin))
                    continue
                cell = netlist.instances[load]
                if cell.master.kind in ("comb", "buffer"):
                    stack.extend(cell.pins[p] for p in cell.master.outputs if p in cell.pins)
                elif sequential(cell) and not GENERATED_NAME.match(load):
                    reached.add((names.get(load, load), pin))
        clock = tuple(sorted(instance.pins.get(p, "") for p in instance.master.clocks))
        return (instance.master.name, clock, frozenset(reached))

    release_sig = collections.defaultdict(list)
    for name in release_unnamed:
        release_sig[fanout(release, {}, name)].append(name)
    patched_sig = collections.defaultdict(list)
    for name in patched_unnamed:
        patched_sig[fanout(patched, rename, name)].append(name)
    groups = []
    for sig, names in patched_sig.items():
        twins = release_sig.get(sig, [])
        if not sig[2] or not twins:
            continue
        if len(names) == 1 and len(twins) == 1:
            rename[names[0]] = twins[0]
            notes.append("matched by the points it feeds: %s -> %s" % (names[0], twins[0]))
        elif len(names) <= 8 and len(twins) <= 8:
            groups.append((twins, names))
    return rename, notes, groups


def pair_unnamed(work, liberty, release, patched, table, rename, notes, groups):
    """Flops that feed the same points are paired where their inputs prove equal."""
    release_functions = Functions(release, {}, table)
    patched_functions = Functions(patched, rename, table)
    triples = []
    for twins, names in groups:
        for old in twins:
            for new in names:
                instance = release.instances[old]
                for pin in instance.master.inputs:
                    triples.append(((old, new, pin), instance.pins.get(pin, "<const0>"),
                                    patched.instances[new].pins.get(pin, "<const0>")))
    proven, _ = prove(work, "pairs", liberty, release, patched, release_functions, patched_functions, triples)
    for twins, names in groups:
        for new in names:
            equal = [old for old in twins if all((old, new, pin) in proven for pin in release.instances[old].master.inputs)]
            if len(equal) == 1 and equal[0] not in rename.values():
                rename[new] = equal[0]
                notes.append("matched by the points it feeds and by proof of its inputs: %s -> %s" % (new, equal[0]))


def unmatched_note(release, rename, notes):
    left = sorted(n for n, i in release.instances.items() if sequential(i) and GENERATED_NAME.match(n) and n not in set(rename.values()))
    if left:
        notes.append("%d release flops without a name stay unmatched (removed, and their patched twins new): %s" % (len(left), " ".join(left)))


# Delta

def tcl_word(text):
    if re.match(r"^[A-Za-z0-9_.:/\-]+$", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release synthesis netlist")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="Verilog of the start database, for the sweep estimate")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--no-named-nets", action="store_true", help="copy cones down to registers and ports only")
    args = parser.parse_args()

    started = time.time()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cell_liberty = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    masters = {}
    read_cell_liberty(cell_liberty, masters)
    for sram in ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"):
        read_macro(os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
                   os.path.join(kit, "sg13g2_sram", "lib", sram + "_slow_1p08V_125C.lib"), masters)
    os.makedirs(args.out, exist_ok=True)

    release = Netlist(args.release, masters)
    patched = Netlist(args.patched, masters)
    start_netlist = Netlist(args.start, masters)
    for netlist in (release, patched):
        used = [i.name for i in netlist.instances.values() if i.master.kind in ("unknown", "physical")]
        if used:
            raise SystemExit("%s: cells without a usable function: %s" % (netlist.path, " ".join(used[:10])))
    if set(release.inputs) != set(patched.inputs) or set(release.outputs) != set(patched.outputs):
        raise SystemExit("the ports differ between the netlists; a port change is not an ECO of this kind")

    table = {}
    rename, match_notes, groups = match_registers(release, patched, table)
    if groups:
        pair_unnamed(args.out, cell_liberty, release, patched, table, rename, match_notes, groups)
    unmatched_note(release, rename, match_notes)
    release_functions = Functions(release, {}, table)
    patched_functions = Functions(patched, rename, table)

    # Points, with RTL-named nets that both netlists drive by logic as extra candidates for reuse
    release_points = points_of(release, {})
    patched_points = points_of(patched, rename)
    named = {}
    if not args.no_named_nets:
        start_nets = set(start_netlist.driver)
        release_named = named_nets(release)
        for net in named_nets(patched):
            if net in release_named and release.net_odb_name(net) == patched.net_odb_name(net):
                if net in start_nets:
                    named[("<net>", net)] = net
    release_points.update(named)
    patched_points.update(named)

    common = sorted(set(release_points) & set(patched_points))
    only_release = sorted(set(release_points) - set(patched_points))
    only_patched = sorted(set(patched_points) - set(release_points))
    structural = [p for p in common if release_functions.key(release_points[p]) == patched_functions.key(patched_points[p])]
    candidates = [p for p in common if release_functions.key(release_points[p]) != patched_functions.key(patched_points[p])]
    proven, prove_seconds = prove(args.out, "miter", cell_liberty, release, patched, release_functions, patched_functions,
                                  [(p, release_points[p], patched_points[p]) for p in candidates])
    changed = [p for p in candidates if p not in proven]

    # Registers: changed, new and removed
    changed_registers = collections.OrderedDict()
    changed_ports = []
    for name, pin in changed:
        if name == "<port>":
            changed_ports.append(pin)
        elif name != "<net>":
            changed_registers.setdefault(name, []).append(pin)
    reused = {net for (kind, net) in named if (kind, net) not in set(changed)}
    renamed_back = {v: k for k, v in rename.items()}
    new_registers = sorted(n for n, i in patched.instances.items() if sequential(i) and n not in rename)
    removed_registers = sorted(n for n, i in release.instances.items() if sequential(i) and n not in set(rename.values()))

    # Patched cones of every changed pin and every new register, down to the boundary
    delta = []
    boundary = collections.Counter()
    cone_masters = collections.Counter()
    new_gate = {}
    new_net_of = {}
    counter = [0]

    def new_name(kind):
        name = "eco_%d" % counter[0] if kind == "cell" else "eco_net_%d" % counter[0]
        counter[0] += 1
        return name

    new_flops = {}
    for name in new_registers:
        instance = patched.instances[name]
        new_flops[name] = patched.odb_name(name)
        delta.append(["cell", patched.odb_name(name), instance.master.name])

    def source_words(net, clock=False):
        """Delta words for the signal on a patched net."""
        if not clock and not args.no_named_nets:
            walk = net
            while True:
                if walk in reused:
                    boundary["named net"] += 1
                    return ["named", release.net_odb_name(walk)]
                driver = patched.driver.get(walk)
                if driver and driver[0] != "<port>" and patched.instances[driver[0]].master.kind == "buffer":
                    instance = patched.instances[driver[0]]
                    walk = instance.pins.get(instance.master.inputs[0], "<const0>")
                    continue
                break
        source = patched_functions.source(net)
        if source[0] == "gate":
            key = (source[1], source[2])
            if key not in new_net_of:
                new_net_of[key] = new_name("net")
                build_gate(source[1])
            return ["net", new_net_of[key]]
        leaf = source[1]
        if leaf.startswith("const:"):
            tie = new_name("cell")
            tie_net = new_name("net")
            master = "sg13g2_tiehi" if leaf == "const:1" else "sg13g2_tielo"
            pin = "L_HI" if leaf == "const:1" else "L_LO"
            delta.append(["cell", tie, master])
            delta.append(["net", tie_net])
            delta.append(["connect", tie, pin, "net", tie_net])
            cone_masters[master] += 1
            boundary["constant"] += 1
            return ["net", tie_net]
        if leaf.startswith("port:"):
            boundary["clock port" if clock else "port"] += 1
            return ["clock_port" if clock else "port", leaf[5:]]
        if leaf.startswith("pin:"):
            instance, pin = leaf[4:].rsplit("/", 1)
            original = renamed_back.get(instance, instance)
            if original in new_flops:
                key = (original, pin)
                if key not in new_net_of:
                    new_net_of[key] = new_name("net")
                return ["net", new_net_of[key]]
            boundary["clock pin" if clock else "register or macro pin"] += 1
            return ["pin", release.odb_name(instance) if instance in release.instances else patched.odb_name(instance), pin]
        raise SystemExit("no source for patched net %s (%s)" % (net, leaf))

    def build_gate(name):
        instance = patched.instances[name]
        if name in new_gate:
            return
        cell = new_name("cell")
        new_gate[name] = cell
        cone_masters[instance.master.name] += 1
        delta.append(["cell", cell, instance.master.name])
        for pin in instance.master.outputs:
            key = (name, pin)
            if key not in new_net_of:
                if patched.loads.get(instance.pins.get(pin, "")):
                    new_net_of[key] = new_name("net")
                else:
                    continue
            delta.append(["net", new_net_of[key]])
            delta.append(["connect", cell, pin, "net", new_net_of[key]])
        for pin in instance.master.inputs:
            delta.append(["connect", cell, pin] + source_words(instance.pins.get(pin, "<const0>")))

    reconnects = []
    for name in new_registers:
        instance = patched.instances[name]
        odb = new_flops[name]
        for pin in instance.master.outputs:
            key = (name, pin)
            if patched.loads.get(instance.pins.get(pin, "")):
                if key not in new_net_of:
                    new_net_of[key] = new_name("net")
                delta.append(["net", new_net_of[key]])
                delta.append(["connect", odb, pin, "net", new_net_of[key]])
        for pin in instance.master.inputs:
            clock = pin in instance.master.clocks
            delta.append(["connect", odb, pin] + source_words(instance.pins.get(pin, "<const0>"), clock))
    for name, pins in changed_registers.items():
        instance = patched.instances[renamed_back.get(name, name)]
        for pin in pins:
            clock = pin in instance.master.clocks
            words = source_words(instance.pins.get(pin, "<const0>"), clock)
            reconnects.append(["reconnect", release.odb_name(name), pin] + words)
    for port in changed_ports:
        reconnects.append(["reconnect_port", port] + source_words(patched.canonical(port)))
    removes = [["remove", release.odb_name(name)] for name in removed_registers]

    # Nets that are created before the cells that drive them are declared once
    declared = set()
    lines = []
    for item in delta + reconnects + removes:
        if item[0] == "net":
            if item[1] in declared:
                continue
            declared.add(item[1])
        lines.append(item)
    undeclared = set(new_net_of.values()) - declared
    for net in sorted(undeclared):
        lines.insert(0, ["net", net])
    with open(os.path.join(args.out, "eco_delta.txt"), "w") as handle:
        handle.write("# Generated by flow/eco_cones.py from %s and %s\n" % (args.release, args.patched))
        for item in lines:
            handle.write(" ".join(tcl_word(str(word)) for word in item) + "\n")

    # Compared points, one a line
    with open(os.path.join(args.out, "eco_points.txt"), "w") as handle:
        handle.write("# Generated by flow/eco_cones.py: verdict of every compared point\n")
        verdict = {}
        for point in structural:
            verdict[point] = "equal (structure)"
        for point in proven:
            verdict[point] = "equal (proved)"
        for point in changed:
            verdict[point] = "changed"
        for point in only_release:
            verdict[point] = "release only"
        for point in only_patched:
            verdict[point] = "patched only"
        for point in sorted(verdict):
            handle.write("%-18s %s/%s\n" % (verdict[point], point[0], point[1]))
        for note in match_notes:
            handle.write("# %s\n" % note)

    # Estimate on the start database: the old cones left without load
    estimate = sweep_estimate(start_netlist, release, changed_registers, changed_ports, removed_registers)
    new_cells = sum(1 for item in lines if item[0] == "cell")
    new_nets = len(declared)
    boundary_nets = collections.Counter()
    for item in lines:
        if item[0] in ("connect", "reconnect", "reconnect_port"):
            words = item[3:] if item[0] != "reconnect_port" else item[2:]
            if words[0] != "net":
                boundary_nets[" ".join(words)] += 1
    with open(os.path.join(args.out, "eco_boundary.txt"), "w") as handle:
        handle.write("# Generated by flow/eco_cones.py: boundary signals of the new cones and the new pins on each\n")
        for words, count in sorted(boundary_nets.items()):
            handle.write("%4d %s\n" % (count, words))
    reconnect_count = len(reconnects)

    summary = []
    summary.append("Compared points: %d (%d equal in structure, %d proved equal by SAT in %.0f s, %d changed)"
                   % (len(common), len(structural), len(proven), prove_seconds, len(changed)))
    summary.append("Registers: %d changed, %d new, %d removed; output ports changed: %d"
                   % (len(changed_registers), len(new_registers), len(removed_registers), len(changed_ports)))
    used_named = [words for words in boundary_nets if words.startswith("named ")]
    summary.append("Nets with an RTL name proved equal in both netlists: %d; %d of them are boundary signals"
                   % (len(reused), len(used_named)))
    for name, pins in changed_registers.items():
        summary.append("  changed %s (%s)" % (name, ", ".join(pins)))
    for name in new_registers:
        summary.append("  new %s (%s)" % (name, patched.instances[name].master.name))
    for name in removed_registers:
        summary.append("  removed %s" % name)
    summary.append("Cone cells by master:")
    for master, count in sorted(cone_masters.items()):
        summary.append("  %-24s %d" % (master, count))
    summary.append("  %-24s %d" % ("total", sum(cone_masters.values())))
    summary.append("Boundary connections:")
    for kind, count in sorted(boundary.items()):
        summary.append("  %-24s %d" % (kind, count))
    summary.append("  %-24s %d distinct" % ("boundary signals", len(boundary_nets)))
    summary.append("")
    summary.append("Estimate for the ECO's frozen figures, from this delta:")
    summary.append("  cells_added = %d cone gates and ties + %d new flops = %d"
                   % (new_cells - len(new_registers), len(new_registers), new_cells))
    summary.append("  cells_removed = %d gates of the old cones that drive nothing once %d pins are reconnected, "
                   "+ %d removed registers + %d antenna diodes on the swept nets = %d"
                   % (estimate["swept"], reconnect_count, len(removed_registers), estimate["diodes"],
                      estimate["swept"] + len(removed_registers) + estimate["diodes"]))
    gained = len(boundary_nets)
    summary.append("  nets_rerouted = %d new nets + %d start nets that gain a load + %d start nets that lose a load "
                   "(old pin nets and inputs of swept cells) + %d nets removed with swept cells = %d"
                   % (new_nets, gained, estimate["losing"], estimate["removed_nets"],
                      new_nets + gained + estimate["losing"] + estimate["removed_nets"]))
    summary.append("  Of these, the logical edit alone changes the wires of the %d removed nets; the rest change "
                   "when the physical part routes." % estimate["removed_nets"])
    summary.append("  Not in this count: for each of the %d new flops up to three start nets that gain a load "
                   "(scan input, scan enable and clock leaf), up to %d, and repair buffers and rerouted neighbours."
                   % (len(new_registers), 3 * len(new_registers)))
    for note in match_notes:
        summary.append("Note: " + note)
    summary.append("Run time %.0f s" % (time.time() - started))
    text = "\n".join(summary) + "\n"
    open(os.path.join(args.out, "eco_summary.txt"), "w").write("# Generated by flow/eco_cones.py\n" + text)
    with open(os.path.join(args.out, "eco_swept_estimate.txt"), "w") as handle:
        handle.write("# Generated by flow/eco_cones.py: start cells expected to be swept\n")
        for name in estimate["cells"]:
            handle.write(name + "\n")
    print(text, end="")


def sweep_estimate(start, release, changed_registers, changed_ports, removed_registers):
    """Sweep of the start netlist as flow/eco_netlist.tcl does it, for the figures."""
    loads = {net: list(items) for net, items in start.loads.items()}
    touched = set()

    def drop(net, item):
        if net in loads and item in loads[net]:
            loads[net].remove(item)
            touched.add(net)

    clock_nets = set()
    for instance in start.instances.values():
        for pin in instance.master.clocks:
            net = instance.pins.get(pin)
            while net and net not in clock_nets:
                clock_nets.add(net)
                driver = start.driver.get(net)
                if not driver or driver[0] == "<port>":
                    break
                cell = start.instances[driver[0]]
                if cell.master.kind not in ("buffer", "comb") or len(cell.master.inputs) != 1:
                    break
                net = cell.pins.get(cell.master.inputs[0])
    removed = set()
    for name, pins in changed_registers.items():
        instance = start.instances.get(name)
        if instance is None:
            raise SystemExit("changed register %s is not in the start netlist" % name)
        for pin in pins:
            drop(instance.pins.get(pin), (instance.name, pin))
    for port in changed_ports:
        net = start.canonical(port)
        item = ("<port>", port)
        driver = start.driver.get(net)
        while driver and driver[0] != "<port>" and start.instances[driver[0]].master.kind == "buffer":
            buffer = start.instances[driver[0]]
            item = (buffer.name, buffer.master.inputs[0])
            net = buffer.pins.get(item[1])
            driver = start.driver.get(net)
        drop(net, item)
    for name in removed_registers:
        instance = start.instances.get(name)
        if instance is None:
            raise SystemExit("removed register %s is not in the start netlist" % name)
        removed.add(instance.name)
        for pin, net in instance.pins.items():
            drop(net, (instance.name, pin))
    swept = []
    work = set(touched)
    while work:
        following = set()
        for net in work:
            driver = start.driver.get(net)
            if not driver or driver[0] == "<port>" or driver[0] in removed:
                continue
            instance = start.instances[driver[0]]
            if instance.master.kind not in ("comb", "buffer", "tie"):
                continue
            if any(pin_net in clock_nets for pin_net in instance.pins.values()):
                continue
            outputs = [instance.pins.get(pin) for pin in instance.master.outputs]
            live = [out for out in outputs if out and any(
                item[0] == "<port>" or start.instances[item[0]].master.kind != "physical" for item in loads.get(out, []))]
            if live:
                continue
            removed.add(instance.name)
            swept.append(instance.name)
            for pin in instance.master.inputs:
                pin_net = instance.pins.get(pin)
                if pin_net:
                    drop(pin_net, (instance.name, pin))
                    following.add(pin_net)
        work = following
    removed_nets = set()
    diodes = 0
    for name in swept:
        instance = start.instances[name]
        for pin in instance.master.outputs:
            net = instance.pins.get(pin)
            if net:
                removed_nets.add(net)
                diodes += sum(1 for item in loads.get(net, []) if item[0] != "<port>" and start.instances[item[0]].master.kind == "physical")
    losing = len([net for net in touched if net not in removed_nets and not net.startswith("<const")])
    return {"swept": len(swept), "cells": swept, "removed_nets": len(removed_nets), "losing": losing, "diodes": diodes}


if __name__ == "__main__":
    main()
