#!/usr/bin/env python3
# SLVT share of placed cells

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("--max-pct", type=float, default=35.0, help="highest SLVT share allowed")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        sys.exit(f"FAIL  no database at {arguments.odb}")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()

    # Count logic cells, leaving out macros, taps and fill
    counts = {name: 0 for name in FLAVOURS.values()}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or "TAPCELL" in name or "FILLER" in name or "DECAP" in name:
            continue
        flavour = FLAVOURS.get(name.rsplit("_", 1)[-1])
        if flavour is None:
            unknown.append(name)
            continue
        counts[flavour] += 1

    total = sum(counts.values())
    if unknown or total == 0:
        sys.exit(f"FAIL  {len(unknown)} cells of no known flavour, {total} counted")
    share = 100.0 * counts["SLVT"] / total
    print("  ".join(f"{flavour} {count}" for flavour, count in counts.items()), flush=True)
    passed = share <= arguments.max_pct
    print(f"{'pass' if passed else 'FAIL'}  SLVT share: {share:.1f}% of {total} cells (at most {arguments.max_pct}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
