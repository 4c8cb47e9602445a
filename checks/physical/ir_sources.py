#!/usr/bin/env python3
# Supply feed points for the drop analysis

import argparse
import os
import sys
import tomllib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

PARTITIONS = ("trf_quadrant", "trf_coarse_rotator")
NETS = {"VDD": "POWER", "VSS": "GROUND"}

# Each bump feeds its own M9 strap across the strap width only. A real bump
# lands over a longer stretch of strap, so the top drop comes out a little high.
BUMP_SIZE_UM = 1.6


def write_sources(path, points, size, volts):
    with open(path, "w") as handle:
        for x, y in points:
            handle.write(f"{x:.4f},{y:.4f},{size:.4f},{volts}\n")


def top_supply_layer(master):
    """Highest layer of the master's supply pins."""
    layers = []
    for mterm in master.getMTerms():
        if mterm.getSigType() not in NETS.values():
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None:
                    layers.append(layer)
    if not layers:
        return None
    return max(layers, key=lambda layer: layer.getRoutingLevel())


def pin_shapes(inst, net, layer):
    """The instance's supply pin shapes of the net on the layer, in top coordinates."""
    to_top = inst.getTransform()
    shapes = []
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                to_top.apply(low)
                to_top.apply(high)
                shapes.append((min(low.x(), high.x()), min(low.y(), high.y()),
                               max(low.x(), high.x()), max(low.y(), high.y())))
    return shapes


def via_stacks(net, inst, layer):
    """Centres and widths of the net's vias that land on the instance's own pins."""
    # Skip the top's own vias over the partition's reserved bands, which
    # serve the top grid and feed nothing inside the partition.
    shapes = pin_shapes(inst, net, layer)
    stacks = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if via is None or via.getBottomLayer().getName() != layer.getName():
                continue
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if not any(x_low <= x <= x_high and y_low <= y <= y_high
                       for x_low, y_low, x_high, y_high in shapes):
                continue
            stacks.append((odb.Point(x, y), max(box.getDX(), box.getDY())))
    return stacks


def main():
    parser = argparse.ArgumentParser(description="Write PDNSim source files for every level.")
    parser.add_argument("top_odb", help="top database with its power grid")
    parser.add_argument("bumps", help="bump points written by the top floorplan (TOML)")
    parser.add_argument("out", help="folder for the source files")
    parser.add_argument("--supply", type=float, required=True, help="supply of the judged corner in volts")
    arguments = parser.parse_args()

    for path in (arguments.top_odb, arguments.bumps):
        if not os.path.isfile(path):
            sys.exit(f"ir_sources: FAIL no file at {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Write the top bumps
    with open(arguments.bumps, "rb") as handle:
        bumps = tomllib.load(handle)
    for net_name in NETS:
        try:
            points = [(x, y) for layer, x, y in bumps["power"]["sources"][net_name]]
        except (KeyError, ValueError) as error:
            sys.exit(f"ir_sources: FAIL no {net_name} bumps in {arguments.bumps} ({error})")
        if not points:
            sys.exit(f"ir_sources: FAIL no {net_name} bumps in {arguments.bumps}")
        volts = arguments.supply if net_name == "VDD" else 0.0
        write_sources(os.path.join(arguments.out, f"insula_trf.{net_name}.vsrc"),
                      points, BUMP_SIZE_UM, volts)
        print(f"ir_sources: insula_trf {net_name} fed from {len(points)} bumps", flush=True)

    # Map the partition feeds
    # A partition draws its supply only where the top drops a via stack onto
    # one of its straps, so each placed instance gets its own feed points,
    # given in the partition's own frame.
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.top_odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = {name: 0 for name in PARTITIONS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in PARTITIONS:
            continue
        found[master.getName()] += 1
        layer = top_supply_layer(master)
        if layer is None:
            sys.exit(f"ir_sources: FAIL {master.getName()} has no supply pins")
        to_partition = inst.getTransform()
        to_partition.invert()
        for net_name in NETS:
            net = block.findNet(net_name)
            if net is None:
                sys.exit(f"ir_sources: FAIL no net {net_name} in {arguments.top_odb}")
            stacks = via_stacks(net, inst, layer)
            if not stacks:
                sys.exit(f"ir_sources: FAIL no {net_name} via stack on {layer.getName()} over {inst.getName()}")
            points = []
            for centre, width in stacks:
                to_partition.apply(centre)
                points.append((centre.x() / dbu, centre.y() / dbu))
            size = max(width for centre, width in stacks) / dbu
            volts = arguments.supply if net_name == "VDD" else 0.0
            write_sources(os.path.join(arguments.out, f"{master.getName()}.{inst.getName()}.{net_name}.vsrc"),
                          points, size, volts)
            print(f"ir_sources: {inst.getName()} {net_name} fed from {len(stacks)} via stacks on {layer.getName()}",
                  flush=True)

    missing = [name for name, count in found.items() if count == 0]
    if missing:
        sys.exit(f"ir_sources: FAIL no instance of {', '.join(missing)} in {arguments.top_odb}")


if __name__ == "__main__":
    main()
