#!/usr/bin/env python3
"""Chain list of the L1A mask ECO: each link's mask register behind its crossing start register."""

import json
import sys


def cycles(elements):
    # half periods, as flow/scan_stitch.tcl counts them
    time = 0
    for element in elements:
        if element["kind"] == "latch":
            time += 1
        elif element["edge"] == "rise":
            time = (time // 2 + 1) * 2
        else:
            time = time + 2 if time % 2 else time + 1
    return time // 2


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        chains = json.load(file)
    if len(chains["chains"]) != 16:
        sys.exit(f"{source}: {len(chains['chains'])} chains, expected 16")
    for chain in chains["chains"]:
        link = int(chain["chain"])
        start = f"g_link[{link}].u_stage.xing_start_reg"
        names = [element["name"] for element in chain["elements"]]
        if names.count(start) != 1:
            sys.exit(f"{source}: chain {link} holds {start} {names.count(start)} times")
        position = names.index(start) + 1
        chain["elements"].insert(position, {"name": f"g_link[{link}].u_stage.l1a_mask_reg", "kind": "flop",
                                            "edge": "rise", "tree": "core"})
        chain["flops"] = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        chain["cycles"] = cycles(chain["elements"])
        print(f"chain {link}: {chain['flops']} flops, {chain['cycles']} cycles")
    with open(target, "w") as file:
        json.dump(chains, file, indent=1)
        file.write("\n")


if __name__ == "__main__":
    main()
