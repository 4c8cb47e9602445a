#!/usr/bin/env python3
# Hold buffer share of cell area

import argparse
import glob
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

# Hold repairs
# Each repair is known by the names of the cells it inserts and by the line
# of its log that counts them. repair_timing names its cells "hold" plus a
# number. The top's repair on the routed wires (eco_hold.tcl) gives
# insert_buffer the prefix "eco_hold_<n>_", to which insert_buffer adds a
# number, and logs the cells of each pass.
REPAIRS = {
    "repair_timing": (re.compile(r"(^|/)hold[0-9]+$"),
                      re.compile(r"Inserted ([0-9]+) hold buffers")),
    "eco_hold": (re.compile(r"(^|/)eco_hold_[0-9]+_[0-9]+$"),
                 re.compile(r"^eco_hold: pass [0-9]+, ([0-9]+) delay cells inserted")),
}
NONE_FOUND = "No hold violations found"

# Taps, fill and decap are physical only, so the share is of logic cells.
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# Path classes
# Every other cell is traced through as combinational logic.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
LATCH = re.compile(r"^(DHL|DLL)")
CLASSES = ("data_ports", "scan", "partition_to_partition", "partition_to_top", "top_to_partition", "other")


class Unclassified(Exception):
    pass


def signal_nets(inst, output):
    terms = [term for term in inst.getITerms()
             if (term.isOutputSignal() if output else term.isInputSignal()) and term.getNet() is not None]
    return [term.getNet() for term in terms]


class PathEnds:
    """Start and end points that a net reaches through combinational cells."""

    def __init__(self):
        self.ends = {}
        self.starts = {}

    @staticmethod
    def cached(cache, net, trace):
        """Trace a net once; a net met again while it is traced is a loop."""
        key = net.getId()
        if key in cache:
            if cache[key] is None:
                raise Unclassified(f"sits in a combinational loop through net {net.getName()}")
            return cache[key]
        cache[key] = None
        try:
            found = trace(net)
        except Unclassified:
            del cache[key]
            raise
        cache[key] = frozenset(found)
        return cache[key]

    def loads(self, net):
        """End points as (kind, scan) pairs."""
        return self.cached(self.ends, net, self.trace_loads)

    def trace_loads(self, net):
        found = set()
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT":
                found.add(("port", port.getName().startswith("scan_out")))
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            pin = term.getMTerm().getName()
            if master.isBlock():
                found.add(("partition", pin.startswith("scan_in")))
            elif LATCH.match(master.getName()):
                found.add(("register", self.feeds_scan(inst)))
            elif SEQUENTIAL.match(master.getName()):
                found.add(("register", pin == "SI"))
            else:
                for output in signal_nets(inst, True):
                    found |= self.loads(output)
        return found

    def feeds_scan(self, latch):
        """True for a lockup latch, whose output reaches scan inputs only."""
        ends = set()
        for output in signal_nets(latch, True):
            ends |= self.loads(output)
        return bool(ends) and all(scan for _, scan in ends)

    def drivers(self, net):
        """Start point kinds; tie cells start no path."""
        return self.cached(self.starts, net, self.trace_drivers)

    def trace_drivers(self, net):
        found = set()
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                found.add("port")
        for term in net.getITerms():
            if not term.isOutputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            if master.isBlock():
                found.add("partition")
            elif SEQUENTIAL.match(master.getName()):
                found.add("register")
            elif not master.getName().startswith("TIE"):
                for input_net in signal_nets(inst, False):
                    found |= self.drivers(input_net)
        return found

    def classify(self, inst):
        inputs = signal_nets(inst, False)
        outputs = signal_nets(inst, True)
        if len(inputs) != 1 or len(outputs) != 1:
            raise Unclassified("is not connected as a buffer")
        starts = self.drivers(inputs[0])
        ends = self.loads(outputs[0])
        if not starts:
            raise Unclassified("has no timed start point behind it")
        if not ends:
            raise Unclassified("reaches no end point")

        # Scan shift paths end on scan inputs only
        if all(scan for _, scan in ends):
            return "scan"
        ends = {kind for kind, scan in ends if not scan}

        # A partition on either side decides the class, ahead of ports
        if "partition" in ends:
            return "partition_to_partition" if "partition" in starts else "top_to_partition"
        if "partition" in starts:
            return "partition_to_top"
        if "port" in starts and "register" in ends:
            return "data_ports"
        return "other"


def measure(path):
    """Hold cells, their classes and logic cell area of one database, in um2."""
    sys.setrecursionlimit(100000)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    hold_area = 0.0
    logic_area = 0.0
    hold_cells = {repair: 0 for repair in REPAIRS}
    paths = PathEnds()
    classes = {name: [0, 0.0] for name in CLASSES}
    unclassified = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY:
            continue
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = master.getWidth() * master.getHeight() / scale
        logic_area += area
        repair = next((repair for repair, (name, _) in REPAIRS.items() if name.search(inst.getName())), None)
        if repair:
            hold_area += area
            hold_cells[repair] += 1
            try:
                name = paths.classify(inst)
            except Unclassified as reason:
                unclassified.append(f"{inst.getName()} {reason}")
                continue
            classes[name][0] += 1
            classes[name][1] += area
    return hold_cells, hold_area, logic_area, classes, unclassified


def repair_record(folder):
    """Cells that each repair's log lines say it inserted, and whether any hold repair ran."""
    inserted = {repair: 0 for repair in REPAIRS}
    repaired = False
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(path, errors="replace") as handle:
            for line in handle:
                if NONE_FOUND in line:
                    repaired = True
                for repair, (_, logged) in REPAIRS.items():
                    match = logged.search(line)
                    if match:
                        inserted[repair] += int(match.group(1))
                        repaired = True
    return inserted if repaired else None


def record_fault(found, inserted):
    """The first repair whose logged cells are not in the database, with the reason."""
    for repair, (name, _) in REPAIRS.items():
        if inserted[repair] > 0 and found[repair] == 0:
            return (f"the logs report {inserted[repair]} cells of {repair}, "
                    f"but no cell carries its name pattern {name.pattern}"), "naming not recognised"

    # No later stage removes a cell of the post-route repair, so its count is exact.
    if found["eco_hold"] != inserted["eco_hold"]:
        return (f"the logs report {inserted['eco_hold']} cells of eco_hold, "
                f"but {found['eco_hold']} cells carry its names"), "count not as logged"
    return None


def main():
    parser = argparse.ArgumentParser(description="Share of cell area taken by hold buffers.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DATABASE", "LOG_FOLDER", "COPIES"),
                        help="one level, its final database, its flow logs and its copies in the design")
    parser.add_argument("--max-pct", type=float, default=10.0, help="share at which the check fails")
    arguments = parser.parse_args()

    failed = False
    unread = False
    total_hold = 0.0
    total_logic = 0.0
    for name, path, folder, copies in arguments.level:
        if not os.path.isfile(path) or not os.path.isdir(folder):
            missing = path if not os.path.isfile(path) else folder
            print(f"hold_buffers: {name}: nothing at {missing}")
            print(f"CHECK hold_buffers_{name} FAIL (unread vs {arguments.max_pct}%)")
            failed = unread = True
            continue
        print(f"hold_buffers: {name}: reading {path}", flush=True)
        found, hold_area, logic_area, classes, unclassified = measure(path)
        hold_cells = sum(found.values())
        inserted = repair_record(folder)

        # Recognise the repair
        if inserted is None:
            print(f"hold_buffers: {name}: no hold repair in the logs under {folder}")
            print(f"CHECK hold_buffers_{name} FAIL (no hold repair record vs {arguments.max_pct}%)")
            failed = unread = True
            continue
        fault = record_fault(found, inserted)
        if fault:
            print(f"hold_buffers: {name}: {fault[0]}")
            print(f"CHECK hold_buffers_{name} FAIL ({fault[1]} vs {arguments.max_pct}%)")
            failed = unread = True
            continue
        if logic_area <= 0:
            print(f"hold_buffers: {name}: no logic cells in {path}")
            print(f"CHECK hold_buffers_{name} FAIL (no cells vs {arguments.max_pct}%)")
            failed = unread = True
            continue

        # Judge the level
        share = 100.0 * hold_area / logic_area
        for repair in REPAIRS:
            print(f"hold_buffers: {name}: {found[repair]} cells of {repair} "
                  f"({inserted[repair]} logged as inserted)")
            print(f"FIGURE hold_cells_from_{repair}_{name} {found[repair]}")
        print(f"hold_buffers: {name}: {hold_cells} hold cells, {hold_area:.2f} of {logic_area:.2f} um2")
        print(f"FIGURE hold_buffer_area_pct_{name} {share:.3f}")
        passed = share < arguments.max_pct
        failed |= not passed
        print(f"CHECK hold_buffers_{name} {'PASS' if passed else 'FAIL'} ({share:.3f}% vs {arguments.max_pct}%)")
        total_hold += int(copies) * hold_area
        total_logic += int(copies) * logic_area

        # Break the level's hold cells down by path class
        for class_name, (cells, area) in classes.items():
            print(f"FIGURE hold_cells_{class_name}_{name} {cells}")
            print(f"FIGURE hold_area_um2_{class_name}_{name} {area:.2f}")
        for line in unclassified[:20]:
            print(f"hold_buffers: {name}: cannot classify {line}")
        if unclassified:
            failed = True
            print(f"CHECK hold_classes_{name} FAIL ({len(unclassified)} of {hold_cells} hold cells unclassified)")
        else:
            print(f"CHECK hold_classes_{name} PASS ({hold_cells} hold cells classified)")

    # Judge the assembled design
    if len(arguments.level) > 1:
        if unread:
            print(f"CHECK hold_buffers_assembled FAIL (a level unread vs {arguments.max_pct}%)")
            failed = True
        else:
            share = 100.0 * total_hold / total_logic
            print(f"hold_buffers: assembled: {total_hold:.2f} of {total_logic:.2f} um2")
            print(f"FIGURE hold_buffer_area_pct_assembled {share:.3f}")
            passed = share < arguments.max_pct
            failed |= not passed
            print(f"CHECK hold_buffers_assembled {'PASS' if passed else 'FAIL'} ({share:.3f}% vs {arguments.max_pct}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
