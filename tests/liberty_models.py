#!/usr/bin/env python3
"""Writes behavioural Verilog models of the kit cells that a netlist uses, from their Liberty functions.

usage: liberty_models.py LIBERTY NETLIST OUTPUT
"""
import re
import sys


# Liberty groups and attributes
def parse_cells(text):
    cells = {}
    stack = []
    for raw in text.splitlines():
        line = raw.split("/*")[0].strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^",)]*)"?\s*(?:,\s*"?([^",)]*)"?)?\s*\)\s*\{', line)
        if group:
            kind, name, second = group.groups()
            node = {"kind": kind, "name": name, "second": second, "attrs": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(node)
            if kind == "cell" and len(stack) == 1:
                cells[name] = node
            stack.append(node)
            if line.endswith("}"):
                stack.pop()
            continue
        attribute = re.match(r'(\w+)\s*:\s*(.*?)\s*;?\s*$', line)
        if attribute and stack:
            key, value = attribute.groups()
            stack[-1]["attrs"][key] = value.strip('"')
        if line.startswith("}") and stack:
            stack.pop()
    return cells


def statetable_text(text, cell):
    start = text.index("cell (%s)" % cell)
    match = re.search(r'statetable\s*\(([^)]*)\)\s*\{\s*table\s*:\s*"((?:[^"\\]|\\\n)*)"', text[start:])
    return (re.sub(r"\s+", " ", match.group(1).replace('"', "")).strip(),
            re.sub(r"[\s\\]+", " ", match.group(2)).strip()) if match else None


# Liberty boolean expressions to Verilog
def expression(source):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", source)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = "~" + primary()
        elif token == "(":
            value = "(" + disjunction() + ")"
            if take() != ")":
                raise ValueError("unbalanced parentheses in " + source)
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = token
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def conjunction():
        value = primary()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = value + " & " + primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = "(" + value + " ^ " + conjunction() + ")"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = value + " | " + exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError("cannot read function " + source)
    return result


def edge(condition):
    """Sensitivity and level test of an asynchronous clear or preset."""
    condition = condition.strip()
    inverted = re.fullmatch(r"!\s*(\w+)|(\w+)'", condition)
    if inverted:
        return "negedge " + (inverted.group(1) or inverted.group(2)), expression(condition)
    if re.fullmatch(r"\w+", condition):
        return "posedge " + condition, condition
    raise ValueError("unsupported asynchronous condition " + condition)


def model(name, cell, text):
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    ports = [pin for pin in pins if pin["attrs"].get("direction") in ("input", "output")]
    header = "module %s (%s);\n" % (name, ", ".join(pin["name"] for pin in ports))
    declarations = "".join("  %s %s;\n" % (pin["attrs"]["direction"], pin["name"]) for pin in ports)
    body = []
    flops = [group for group in cell["groups"] if group["kind"] == "ff"]
    latches = [group for group in cell["groups"] if group["kind"] == "latch"]
    gate_pins = {key: pin["name"] for pin in pins for key in
                 ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
                 if pin["attrs"].get(key) == "true"}

    if flops:
        flop = flops[0]
        state, inverse = flop["name"], flop["second"]
        clocked = flop["attrs"]["clocked_on"].strip()
        clock_edge = "negedge " + clocked.lstrip("!") if clocked.startswith("!") else "posedge " + clocked
        events = [clock_edge]
        branches = []
        for key, level in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in flop["attrs"]:
                sensitivity, test = edge(flop["attrs"][key])
                events.append(sensitivity)
                branches.append((test, level))
        if "clear" in flop["attrs"] and "preset" in flop["attrs"]:
            raise ValueError(name + ": clear and preset together are not modelled")
        body.append("  reg %s;" % state)
        body.append("  always @(%s)" % " or ".join(events))
        for index, (test, level) in enumerate(branches):
            body.append("    %sif (%s) %s <= %s;" % ("else " if index else "", test, state, level))
        body.append("    %s%s <= %s;" % ("else " if branches else "", state, expression(flop["attrs"]["next_state"])))
        if inverse:
            body.append("  wire %s = ~%s;" % (inverse, state))
    elif latches:
        raise ValueError(name + ": latch cells are not modelled")
    elif len(gate_pins) == 4:
        # A positive-edge gate: the enable is latched while the clock is low
        table = statetable_text(text, name)
        expected = ("%s %s %s int_GATE" % (gate_pins["clock_gate_clock_pin"], gate_pins["clock_gate_enable_pin"],
                                           gate_pins["clock_gate_test_pin"]),
                    "L L L : - : L, L L H : - : H, L H L : - : H, L H H : - : H, H - - : - : N")
        if table is None or table[0].replace(",", " ").split() != expected[0].split() or table[1] != expected[1]:
            raise ValueError(name + ": clock gate statetable is not the latched OR of enable and test pins")
        body.append("  reg int_GATE;")
        body.append("  always_latch if (!%s) int_GATE = %s | %s;" % (
            gate_pins["clock_gate_clock_pin"], gate_pins["clock_gate_enable_pin"], gate_pins["clock_gate_test_pin"]))

    for pin in ports:
        if pin["attrs"].get("direction") != "output":
            continue
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if function is None:
            raise ValueError("%s/%s has no function" % (name, pin["name"]))
        body.append("  assign %s = %s;" % (pin["name"], expression(function)))
    return header + declarations + "\n".join(body) + "\nendmodule\n"


def main():
    library_path, netlist_path, output_path = sys.argv[1:4]
    text = open(library_path).read()
    cells = parse_cells(text)
    netlist = open(netlist_path).read()
    used = sorted(set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist, re.MULTILINE)) & set(cells))
    with open(output_path, "w") as output:
        output.write("// Generated by tests/liberty_models.py from %s; do not edit\n" % library_path.split("/")[-1])
        output.write("`timescale 1ns/1ps\n")
        for name in used:
            output.write(model(name, cells[name], text))
    print("Cell models: %d cells from %s" % (len(used), library_path))


if __name__ == "__main__":
    main()
