#!/usr/bin/env python3
# Placed utilisation

import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

FILL_PREFIXES = ("FILLER", "DECAP")


def measure(block):
    """Cell, tap and macro area over the core area, in um2 and percent."""
    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(FILL_PREFIXES):
            continue
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
            cells += 1
    return {
        "core_area_um2": core_area,
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "cells": cells,
        "utilisation_pct": 100.0 * (cell_area + macro_area) / core_area,
    }


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"utilisation: no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilisation.py DATABASE.odb")
    figures = measure(load(sys.argv[1]))
    print(f"core area      {figures['core_area_um2']:10.1f} um2")
    print(f"standard cells {figures['cell_area_um2']:10.1f} um2 in {figures['cells']} cells")
    print(f"macros         {figures['macro_area_um2']:10.1f} um2")
    print(f"utilisation    {figures['utilisation_pct']:10.2f} %")


if __name__ == "__main__":
    main()
