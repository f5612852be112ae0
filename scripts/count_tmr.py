#!/usr/bin/env python3
"""Count the flip-flops of each triplicated POC register copy in a netlist."""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dfrbp)_\d+$")
COPY = re.compile(r"u_tmr_(state|cycle)_([0-2])\b")


def modules_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = match[2]
        cells = []
        for statement in body.split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam"):
                head = re.match(r"\s*(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
                if head:
                    cells.append((head[1], head[2]))
        found[match[1]] = cells
    return found


def leaves(modules, top):
    stack = [(top, "")]
    while stack:
        name, path = stack.pop()
        for cell, instance in modules.get(name, []):
            full = f"{path}{instance.lstrip(chr(92))}"
            if cell in modules:
                stack.append((cell, full + "."))
            else:
                yield cell, full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="frgw")
    parser.add_argument("--state-bits", type=int, default=4)
    parser.add_argument("--cycle-bits", type=int, default=6)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"TMR FAIL cannot read {args.netlist}: {error}")
        return 1
    modules = modules_of(text)
    if args.top not in modules:
        print(f"TMR FAIL top module {args.top} not found in {args.netlist}")
        return 1

    counts = {(kind, copy): 0 for kind in ("state", "cycle") for copy in "012"}
    for cell, path in leaves(modules, args.top):
        if not FLOP.match(cell):
            continue
        hits = COPY.findall(path)
        if len(hits) == 1:
            counts[hits[0]] += 1

    expected = {"state": args.state_bits, "cycle": args.cycle_bits}
    failed = False
    for (kind, copy), count in sorted(counts.items()):
        ok = count == expected[kind]
        failed |= not ok
        print(f"{'ok  ' if ok else 'MISS'} u_tmr_{kind}_{copy}: {count} flip-flops, expected {expected[kind]}")
    print("TMR FAIL" if failed else "TMR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
