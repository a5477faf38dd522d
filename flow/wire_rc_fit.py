"""Fit of wire capacitance per routing layer from a routed database and its extraction.

Usage (the flow's Python, which has the odb module):
    openroad -python -exit flow/wire_rc_fit.py ODB SPEF

For each signal net of 30 um or more, the routed length on Metal1 to Metal5 is read from the database and the
net's total capacitance (ground and coupling, pins excluded) from the SPEF; a least-squares fit of capacitance on
the per-layer lengths gives fF/um at the SPEF's nominal unit. flow/wire_rc.tcl holds the figures of the release
1.0 top, which runs/wire_rc_calibration.rst records.
"""
import re
import sys

import numpy
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH = 30.0


def routed_lengths(net):
    lengths = dict.fromkeys(LAYERS, 0.0)
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / 1000.0
            previous = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer().getName()
    return lengths


def spef_capacitance(path):
    text = open(path).read()
    unit = re.search(r"^\*C_UNIT (\S+) PF", text, re.M)
    if unit is None:
        sys.exit(f"{path}: no capacitance unit")
    header = text[:text.find("*PORTS")] if "*PORTS" in text else text[:text.find("*D_NET")]
    names = {m.group(1): m.group(2) for m in re.finditer(r"^\*(\d+) (\S+)$", header, re.M)}
    capacitance = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)", text, re.M):
        key = match.group(1)
        name = names.get(key[1:], key) if key.startswith("*") else key
        capacitance[name.replace("\\", "")] = float(match.group(2)) * 1000.0  # fF at the nominal unit
    if not capacitance:
        sys.exit(f"{path}: no extracted net")
    return capacitance, float(unit.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wire_rc_fit.py ODB SPEF")
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = database.getChip().getBlock()
    capacitance, unit = spef_capacitance(sys.argv[2])
    rows = []
    values = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        name = net.getName().replace("\\", "")
        if name not in capacitance:
            continue
        lengths = routed_lengths(net)
        if sum(lengths.values()) < MINIMUM_LENGTH:
            continue
        rows.append([lengths[layer] for layer in LAYERS])
        values.append(capacitance[name])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} routed nets matched the SPEF")
    lengths = numpy.array(rows)
    values = numpy.array(values)
    used = [index for index in range(len(LAYERS)) if lengths[:, index].sum() > 0]
    fit, _, _, _ = numpy.linalg.lstsq(lengths[:, used], values, rcond=None)
    print(f"nets {len(rows)}, SPEF capacitance unit {unit} pF (the corner's factor on the nominal rules)")
    for index, value in zip(used, fit):
        print(f"{LAYERS[index]:8} {lengths[:, index].sum():10.0f} um  {value:.4f} fF/um nominal")
    print(f"average over the routed length {values.sum() / lengths.sum():.4f} fF/um nominal")


main()
