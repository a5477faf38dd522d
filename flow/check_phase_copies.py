#!/usr/bin/env python3
"""Count the crossing timer's phase registers in a synthesized top netlist.

The timer keeps its own phase register and one copy for each region (the schedule and SRAM column, each group
of four link stages, each link clock divider), each kept from merging in synthesis. After synthesis each
register is named after the net it drives, so every one of them ends in phase[0]_reg and phase[1]_reg, with
nothing or a hierarchy dot before "phase". The check fails unless each bit has the expected number.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--expected", type=int, required=True, help="phase registers per bit")
arguments = parser.parse_args()

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", re.M)
FLIP_FLOP = re.compile(r"sg13g2_s?dfr")
NAME = re.compile(r"(?:^|\.)phase\[([01])\]_reg$")

try:
    text = open(arguments.netlist).read()
except OSError as error:
    sys.exit(f"FAIL cannot read {arguments.netlist}: {error}")
instances = INSTANCE.findall(text)
if not instances:
    sys.exit(f"FAIL {arguments.netlist}: no standard-cell instances")
found = {"0": [], "1": []}
for cell, name in instances:
    match = NAME.search(name)
    if match and FLIP_FLOP.match(cell):
        found[match.group(1)].append(name)
failed = False
for bit in ("0", "1"):
    names = sorted(found[bit])
    status = "ok" if len(names) == arguments.expected else "FAIL"
    failed |= status == "FAIL"
    print(f"{status} phase[{bit}]: {len(names)} registers, expected {arguments.expected}: {' '.join(names)}")
sys.exit(1 if failed else 0)
