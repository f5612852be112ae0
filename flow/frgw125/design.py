"""Writes the design file of the 125 MHz grade from that of release 1.2."""

import json
import sys

PERIODS = {"clk_core": 8.0, "clk_cfg": 16.0}

with open(sys.argv[1]) as handle:
    design = json.load(handle)

found = set()
for clock in design["clocks"]:
    if clock["port"] in PERIODS:
        clock["period_ns"] = PERIODS[clock["port"]]
        clock["target_ns"] = PERIODS[clock["port"]]
        found.add(clock["port"])
if found != set(PERIODS):
    sys.exit(f"design file names no clock {sorted(set(PERIODS) - found)}")

design["flow"] = {"config": "flow/frgw125/config.mk", "sdc": ["constraints/frgw125_func.sdc"]}
json.dump(design, sys.stdout, indent=2)
print()
