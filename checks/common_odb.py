import os
import sys

import odb


def open_block(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"{path} is missing or empty")
    # openroad aborts on a file that is not a database, so look at its signature first
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            sys.exit(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        sys.exit(f"{path} cannot be read: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"{path} holds no design")
    return chip.getBlock()


def area(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale


# fill, decap and tap cells carry no logic and are left out of the cell area
def is_standard_cell(instance):
    master = instance.getMaster()
    if master.isBlock() or not master.getType().startswith("CORE"):
        return False
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return False
    return "decap" not in master.getName() and "fill" not in master.getName()


def is_placed(instance):
    return instance.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")


def plain(name):
    return name.replace("\\", "")
