import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import common

level_dir = sys.argv[1]
tech, design = common.load_db(f"{level_dir}/scan.odb")
block = design.getBlock()
core = block.getCoreArea()
# the row pieces that end at the core's east edge, east of the framer column
east_edge = max(row.getBBox().xMax() for row in block.getRows())
rows = sorted((row for row in block.getRows() if row.getBBox().xMax() == east_edge), key=lambda row: row.getOrigin()[1])
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
report = []


def find(name):
    inst = common.find_inst(block, name)
    if inst is None:
        sys.exit(f"output stage cell {name} is missing")
    return inst


def pad_centre(port):
    for iterm in block.findBTerm(port).getNet().getITerms():
        if iterm.getInst().getMaster().isPad():
            box = iterm.getInst().getBBox()
            return (box.yMin() + box.yMax()) // 2
    sys.exit(f"no pad on {port}")


def row_at(y):
    return min(rows, key=lambda row: abs(row.getOrigin()[1] + row_height // 2 - y))


def place_in_rows(cells, y, label):
    # cells fill rows from the core's east edge westwards, starting at the row nearest y and moving away
    row = row_at(y)
    number = rows.index(row)
    x = row.getBBox().xMax()
    for inst in cells:
        width = inst.getMaster().getWidth()
        if x - width < row.getBBox().xMin():
            number += 1 if rows[number].getOrigin()[1] < y else -1
            row = rows[number]
            x = row.getBBox().xMax()
        x = (x - width - row.getOrigin()[0]) // site_width * site_width + row.getOrigin()[0]
        inst.setOrient(row.getOrient())
        inst.setLocation(x, row.getOrigin()[1])
        inst.setPlacementStatus("FIRM")
    report.append(f"{label:18} row y {common.to_um(design, row.getOrigin()[1]):8.2f} um, {len(cells)} cells")


# each link pad's two registers, xor and multiplexer in line with the pad, so that every data pad and its
# forwarded clock see the same cells and about the same wire
for group in (0, 1):
    for bit in range(9):
        port = f"link_clk[{group}]" if bit == 8 else f"link_data[{8 * group + bit}]"
        cells = [find(f"u_out{group}.g_pad[{bit}].u_select"), find(f"u_out{group}.g_pad[{bit}].u_xor"),
                 find(f"u_out{group}.rise_q[{bit}]_reg"), find(f"u_out{group}.fall_q[{bit}]_reg")]
        place_in_rows(cells, pad_centre(port), port)

# both dividers side by side between the two link groups, each beside its clock multiplexer and inverter
middle = (pad_centre("link_data[7]") + pad_centre("link_data[8]")) // 2
cells = []
for group in (0, 1):
    cells += [find(f"u_div{group}.rise_q_reg"), find(f"u_div{group}.fall_q_reg"), find(f"u_div{group}.u_clock_or"),
              find(f"u_link_clock_mux{group}.u_mux"), find(f"u_out{group}.u_fall_clock")]
place_in_rows(cells, middle, "dividers")

design.writeDb(f"{level_dir}/output.odb")
with open(f"{level_dir}/output.rpt", "w") as out:
    out.write("\n".join(report) + "\n")
