#!/usr/bin/env python3
"""A top chain list with one flop left out of its chain, for the scan shift simulation's failing case."""

import json
import sys

source, flop, target = sys.argv[1:4]
with open(source) as file:
    chains = json.load(file)
found = 0
for chain in chains["chains"]:
    kept = [element for element in chain["elements"] if element["name"] != flop]
    if len(kept) != len(chain["elements"]):
        found += 1
        chain["elements"] = kept
        chain["flops"] -= 1
        chain["cycles"] -= 1
if found != 1:
    sys.exit(f"{source}: {flop} is on {found} chains")
with open(target, "w") as file:
    json.dump(chains, file, indent=1)
    file.write("\n")
