#!/usr/bin/env python3
"""Count the instances of a gate-level netlist by unit and by kind."""

import argparse
import collections
import glob
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    *glob.glob(f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib"),
]

# FLOW-INSERTED CELLS BY NAME
# Checked in order, before the unit prefix. Tie cells copied by
# repair_tie_fanout carry the name of their load, so they stay with it.
INSERTED = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_clone_|clock_split|delaybuf_|clk_\w+_(trim_skew|root_delay|trunk_drive))")),
    ("skew schedule buffers", re.compile(r"^\w+_skew\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(place|fanout|rebuffer|split|wire|max_length|load_slew|eco_drive|gate_clone|clone)\d+$")),
    ("port ties", re.compile(r"^frgw(_\d+)?$")),
    ("antenna diodes", re.compile(r"^ANTENNA_")),
    ("fill, decap and tap", re.compile(r"^(FILLER_|DECAP_|TAP_|PHY_)")),
]
ANONYMOUS = re.compile(r"^_\d+_$")
FLOP = re.compile(r"^sg13g2_(s?df\w+|dlh\w+|dll\w+)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam", "supply0", "supply1")


def output_pins(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", line)
                if match:
                    pin = match[1]
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def bits(expression):
    expression = re.sub(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", " ", expression)
    for match in re.finditer(r"(\\\S+|[A-Za-z_][\w$]*)(?:\s*\[(\d+)(?::(\d+))?\])?", expression):
        name = match[1].lstrip("\\")
        if match[3] is not None:
            high, low = int(match[2]), int(match[3])
            for index in range(min(high, low), max(high, low) + 1):
                yield f"{name}[{index}]"
        elif match[2] is not None:
            yield f"{name}[{match[2]}]"
        else:
            yield name


def read_modules(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        cells = []
        port_outputs = set()
        for statement in match[2].split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "output":
                port_outputs.update(re.sub(r"\[.*?\]", "", " ".join(words[1:])).replace(",", " ").split())
            if words[0] in DECLARATIONS:
                continue
            head = re.match(r"\s*(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                continue
            pins = {pin: list(bits(expression))
                    for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", head[3])}
            cells.append((head[1].lstrip("\\"), head[2].lstrip("\\"), pins))
        modules[match[1].lstrip("\\")] = (cells, port_outputs)
    return modules


def flatten(modules, top, outputs):
    """Leaf cells of the top, with submodule instances kept as one sink each."""
    leaves = []
    cells, _ = modules[top]
    for cell, name, pins in cells:
        if cell in modules:
            module_outputs = modules[cell][1]
            count = collections.Counter()
            for inner_cell, _, _ in flatten_all(modules, cell):
                count[inner_cell] += 1
            directions = {pin: pin in module_outputs for pin in pins}
            leaves.append((cell, name, pins, directions, count))
        else:
            directions = {pin: pin in outputs.get(cell, ()) for pin in pins}
            leaves.append((cell, name, pins, directions, None))
    return leaves


def flatten_all(modules, name):
    for cell, instance, pins in modules[name][0]:
        if cell in modules:
            yield from flatten_all(modules, cell)
        else:
            yield cell, instance, pins


def kind_of(cell, inner):
    if inner is not None:
        return "flops"
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if FLOP.match(cell):
        return "flops"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if TIE.match(cell):
        return "ties"
    return "logic"


def classify(leaves):
    """Give every leaf a group (unit or inserted kind) and a kind of cell."""
    group = {}
    for index, (cell, name, pins, directions, inner) in enumerate(leaves):
        for label, pattern in INSERTED:
            if pattern.match(name):
                group[index] = label
                break
        else:
            if not ANONYMOUS.match(name):
                group[index] = name.split(".")[0]

    # Anonymous logic goes to the unit of the registers it feeds.
    sinks = collections.defaultdict(list)
    for index, (cell, name, pins, directions, inner) in enumerate(leaves):
        for pin, nets in pins.items():
            if not directions[pin]:
                for net in nets:
                    sinks[net].append(index)
    endpoint = {index for index in group if group[index] not in dict(INSERTED)}
    reached = {}
    visiting = set()

    # Unnamed flops are passed through like logic, and a loop back to a cell
    # still on the stack adds nothing.
    def units_reached(start):
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if index in reached or (not done and index in visiting):
                continue
            visiting.add(index)
            fanout = [sink for pin, nets in leaves[index][2].items() if leaves[index][3][pin]
                      for net in nets for sink in sinks.get(net, ())]
            if not done:
                stack.append((index, True))
                stack.extend((sink, False) for sink in fanout
                             if sink not in endpoint and sink not in reached and sink not in visiting)
                continue
            found = set()
            for sink in fanout:
                if sink in endpoint:
                    found.add(group[sink])
                else:
                    found |= reached.get(sink, set())
            reached[index] = found
        return reached[start]

    for index in range(len(leaves)):
        if index not in group:
            units = units_reached(index)
            if len(units) == 1:
                group[index] = next(iter(units))
            elif units:
                group[index] = "logic shared by units"
            else:
                group[index] = "logic to ports only"
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="frgw")
    args = parser.parse_args()

    try:
        modules = read_modules(open(args.netlist).read())
    except OSError as error:
        print(f"COUNT FAIL cannot read {args.netlist}: {error}")
        return 1
    if args.top not in modules:
        print(f"COUNT FAIL top module {args.top} not found in {args.netlist}")
        return 1
    outputs = output_pins(LIBERTY)
    if "sg13g2_buf_1" not in outputs:
        print("COUNT FAIL no standard-cell Liberty under PDK_ROOT")
        return 1

    leaves = flatten(modules, args.top, outputs)
    group = classify(leaves)
    table = collections.defaultdict(collections.Counter)
    for index, (cell, name, pins, directions, inner) in enumerate(leaves):
        if inner is None:
            table[group[index]][kind_of(cell, None)] += 1
        else:
            for inner_cell, count in inner.items():
                table[group[index]][kind_of(inner_cell, None)] += count

    kinds = ("flops", "clock gates", "logic", "ties", "macros")
    inserted = [label for label, _ in INSERTED]
    order = sorted((name for name in table if name not in inserted), key=lambda name: -sum(table[name].values()))
    order += [label for label in inserted if label in table]
    print(f"{'group':28} {'total':>7} " + " ".join(f"{kind.split()[0]:>7}" for kind in kinds))
    for name in order:
        print(f"{name:28} {sum(table[name].values()):7} " + " ".join(f"{table[name][kind]:7}" for kind in kinds))
    total = collections.Counter()
    for counts in table.values():
        total.update(counts)
    print(f"{'total':28} {sum(total.values()):7} " + " ".join(f"{total[kind]:7}" for kind in kinds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
