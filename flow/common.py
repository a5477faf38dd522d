import os
import sys

import odb
import openroad
from openroad import Design, Tech


def setting(name, kind=float):
    if name not in os.environ:
        sys.exit(f"setting {name} is missing from the environment (run through make)")
    return kind(os.environ[name])


def files(name):
    return os.environ[name].split()


def start():
    openroad.set_thread_count(setting("NUM_THREADS", int))
    tech = Tech()
    return tech, Design(tech)


def load_netlist(level, netlist):
    tech, design = start()
    lefs = files("TECH_LEF") + files("CELL_LEF")
    libs = files("LIB_SLOW")
    if level == "glazingbar":
        lefs += files("PAD_LEF") + files("SRAM_LEF") + files("FRAMER_LEF")
        libs += files("LIB_PADS_SLOW") + files("LIB_SRAM_SLOW") + files("FRAMER_LIB_SLOW")
    for lef in lefs:
        tech.readLef(lef)
    for lib in libs:
        tech.readLiberty(lib)
    design.readVerilog(netlist)
    design.link(level)
    return tech, design


def load_db(path, level=None):
    tech, design = start()
    design.readDb(path)
    return tech, design


def um(design, value):
    return design.micronToDBU(value)


def to_um(design, value):
    return value / design.getBlock().getDbUnitsPerMicron()


def is_standard_cell(inst):
    master = inst.getMaster()
    return master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL") or (
        master.getType().startswith("CORE") and not master.isPad())


def standard_cell_area(design):
    block = design.getBlock()
    total = 0
    for inst in block.getInsts():
        if is_standard_cell(inst):
            master = inst.getMaster()
            total += master.getWidth() * master.getHeight()
    return total / block.getDbUnitsPerMicron() ** 2


def instances_of(design, master_name):
    return sorted((inst for inst in design.getBlock().getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


def tcl(design, command):
    design.evalTclString(command)


def plain(name):
    return name.replace("\\", "")


def find_inst(block, name):
    # the netlist reader keeps the escapes of bus brackets inside instance names
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
