import collections
import math
import os
import sys

SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
EDGES = ("south", "east", "north", "west")
NAMES = ("PAD_WIDTH", "PAD_DEPTH", "BOND_PAD_SIZE", "SEAL_RING_OFFSET", "PAD_GAP_MIN")

# a shift of 5 um centres the 70 um bond pad on the 80 um pad cell
BOND_PAD_SHIFT = 5.0


def settings():
    missing = [name for name in NAMES if name not in os.environ]
    if missing:
        sys.exit(f"settings {' '.join(missing)} are missing from the environment (run through make)")
    return {name: float(os.environ[name]) for name in NAMES}


def read_order(path):
    order = collections.defaultdict(list)
    for line in open(path):
        if not line.strip() or line.startswith("edge"):
            continue
        edge, position, name, signal = line.rstrip("\n").split("\t")
        order[edge].append((int(position), name, signal))
    for rows in order.values():
        rows.sort()
    return order


def row_offset(values):
    # the pad rows start inside the seal ring and the bond pads
    return values["BOND_PAD_SIZE"] + values["SEAL_RING_OFFSET"]


def bond_pad_offset(values):
    return BOND_PAD_SHIFT, -values["BOND_PAD_SIZE"]


def row_locations(edge, count, die_side, values):
    # pads spread evenly along the edge on whole microns, each location the cell's origin along the row
    pad_width = values["PAD_WIDTH"]
    row_start = row_offset(values) + values["PAD_DEPTH"]
    row_length = die_side - 2 * row_start
    gap = math.floor((row_length - count * pad_width) / (count + 1))
    if gap < values["PAD_GAP_MIN"]:
        sys.exit(f"{edge}: {count} pads leave {gap} um between pads")
    first = row_start + math.floor((row_length - count * pad_width - (count - 1) * gap) / 2)
    return [first + position * (pad_width + gap) for position in range(count)]


def bond_pad_centre(edge, location, die_side, values):
    # The IO sites turn every pad cell so that its own y axis points into the core and its x axis runs with
    # increasing die coordinate, so the bond pad's offset, given in the cell's frame, maps the same way on
    # every edge.
    shift, depth = bond_pad_offset(values)
    half = values["BOND_PAD_SIZE"] / 2
    along = location + shift + half
    inward = row_offset(values) + depth + half
    return {"south": (along, inward), "north": (along, die_side - inward),
            "west": (inward, along), "east": (die_side - inward, along)}[edge]


def placed_order(path, die_side, values):
    # every pad of the order with its location along the row and its bond-pad centre
    order = read_order(path)
    unknown = sorted(set(order) - set(EDGES))
    if unknown:
        sys.exit(f"{path}: unknown edges {unknown}")
    rows = []
    for edge in EDGES:
        pads = order.get(edge, [])
        if [position for position, _, _ in pads] != list(range(len(pads))):
            sys.exit(f"{edge}: positions must run 0 to {len(pads) - 1}")
        locations = row_locations(edge, len(pads), die_side, values)
        for (position, name, signal), location in zip(pads, locations):
            rows.append((edge, position, name, signal, location,
                         bond_pad_centre(edge, location, die_side, values)))
    return rows
