#!/usr/bin/env python3
"""Top outline from the partition views"""

import argparse
import math
import re
import sys


def lef_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"outline: {path} has no SIZE")


def main():
    parser = argparse.ArgumentParser(description="Print the top's die and core area from the partition abstracts.")
    parser.add_argument("quadrant_lef")
    parser.add_argument("rotator_lef")
    parser.add_argument("--north", type=float, required=True, help="north station strip, um")
    parser.add_argument("--south", type=float, required=True, help="south station strip, um")
    parser.add_argument("--channel", type=float, required=True, help="channel beside the rotator, um")
    parser.add_argument("--row", type=float, default=0.54, help="core margin at the north and south edges, um")
    parser.add_argument("--site", type=float, default=0.054, help="row site width, um")
    args = parser.parse_args()

    # Stack the rows from south to north
    _, quadrant_height = lef_size(args.quadrant_lef)
    rotator_width, rotator_height = lef_size(args.rotator_lef)
    die_height = args.south + 2 * quadrant_height + 2 * args.channel + rotator_height + args.north

    # Square the die with the side margins
    side = (die_height - rotator_width) / 2
    if side < 0:
        raise SystemExit(f"outline: the rotator ({rotator_width:.3f} um) is wider than the die is tall")
    die_width = die_height

    # The core stops at the rotator's ends, widened to whole sites so that it
    # still holds the partitions once the rows are snapped to the site grid.
    core_left = math.floor(round(side / args.site, 6)) * args.site
    core_right = math.ceil(round((side + rotator_width) / args.site, 6)) * args.site
    values = (die_width, die_height, core_left, args.row, core_right, die_height - args.row)
    print(" ".join(f"{value:.3f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
