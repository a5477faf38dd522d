#!/usr/bin/env python3
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dl[lh]|sdfbb)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PAD = re.compile(r"sg13g2_(IOPad|Corner|Filler)|bondpad")

rows = []
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
    if match and match.group(3) not in ("wires", "ports", "cells", "memories", "processes"):
        rows.append((int(match.group(1)), float(match.group(2)) if match.group(2) != "-" else 0.0, match.group(3)))
if not rows:
    sys.exit(f"{sys.argv[1]}: no cell lines found")

groups = {"standard cells": [], "flip-flops and latches": [], "clock gates": [], "pads": [], "macros": []}
for count, area, cell in rows:
    if PAD.search(cell):
        groups["pads"].append((count, area, cell))
    elif not cell.startswith("sg13g2_"):
        groups["macros"].append((count, area, cell))
    else:
        groups["standard cells"].append((count, area, cell))
        if SEQUENTIAL.match(cell):
            groups["flip-flops and latches"].append((count, area, cell))
        if CLOCK_GATE.match(cell):
            groups["clock gates"].append((count, area, cell))

print(f"{'group':24} {'cells':>8} {'area_um2':>12}")
for name, members in groups.items():
    print(f"{name:24} {sum(m[0] for m in members):8d} {sum(m[1] for m in members):12.1f}")
for count, area, cell in groups["macros"]:
    print(f"  macro {cell}: {count}")
