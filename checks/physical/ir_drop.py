#!/usr/bin/env python3
# Static drop against the level shares

import argparse
import os
import re
import sys

LEVEL = re.compile(r"^ir: level (\S+), database (\S+)")
CORNER = re.compile(r"^ir: corner (\S+) at ([0-9.]+) V")
CELLS = re.compile(r"^ir: standard cells ([0-9.]+) mW at the workload's activity")
ACTIVITY = re.compile(r"^ir: activity from (\S+), ([0-9]+) of ([0-9]+) pins annotated")
TOTAL = re.compile(r"^ir: ([0-9]+) macros at ([0-9.]+) mW, level total ([0-9.]+) mW")
SOLVE = re.compile(r"^ir: solve (\S+) fed as ([^\s,]+)(?:, voltages in (\S+))?")
UNSOLVED = re.compile(r"^ir: no solution for (\S+) fed as (\S+) \((.*)\)")
DRAWS = re.compile(r"^ir: (\S+) \((\S+)\) draws ([0-9.]+) mW")
LANDINGS = re.compile(r"^ir: partition pins cut to ([0-9]+) stack landings")
LIBERTY = re.compile(r"^ir: macro Liberty power ([0-9.]+) mW")
POWER = re.compile(r"^Total power\s*:\s*([0-9.eE+-]+) W")
DROP = re.compile(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+) V")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V")
RAILS = ("VDD", "VSS")


class Unread(Exception):
    pass


def read_log(path, database):
    """Figures of one level's run: level, powers and the worst drop of each rail and feed."""
    if not os.path.isfile(path):
        raise Unread(f"no log at {path}")
    run = {"drops": {}, "solve_power": {}, "solve_supply": {}, "unsolved": {}, "voltages": {}, "liberty_mw": None,
           "done": False, "partitions": 0, "landings": 0}
    solve = None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := LEVEL.match(line):
                run["level"] = match.group(1)
                run["database"] = match.group(2)
            elif match := CORNER.match(line):
                run["corner"] = match.group(1)
                run["supply"] = float(match.group(2))
            elif match := CELLS.match(line):
                run["cell_mw"] = float(match.group(1))
            elif match := ACTIVITY.match(line):
                run["activity"] = match.group(1)
                run["annotated"] = int(match.group(2))
                run["pins"] = int(match.group(3))
            elif match := TOTAL.match(line):
                run["macros"] = int(match.group(1))
                run["macro_mw"] = float(match.group(2))
                run["total_mw"] = float(match.group(3))
            elif match := SOLVE.match(line):
                solve = (match.group(1), match.group(2))
                run["voltages"][solve] = match.group(3)
            elif match := UNSOLVED.match(line):
                run["unsolved"][(match.group(1), match.group(2))] = match.group(3)
                solve = None
            elif DRAWS.match(line):
                run["partitions"] += 1
            elif match := LANDINGS.match(line):
                run["landings"] = int(match.group(1))
            elif match := LIBERTY.match(line):
                run["liberty_mw"] = float(match.group(1))
            elif solve and (match := SUPPLY.match(line)):
                run["solve_supply"][solve] = float(match.group(1))
            elif solve and (match := POWER.match(line)):
                run["solve_power"][solve] = float(match.group(1)) * 1e3
            elif solve and (match := DROP.match(line)):
                run["drops"][solve] = float(match.group(1))
                solve = None
            elif line == "ir: done":
                run["done"] = True
    for key in ("level", "corner", "activity", "cell_mw", "total_mw"):
        if key not in run:
            raise Unread(f"no '{key}' line in {path}")
    if not run["done"]:
        raise Unread(f"the run in {path} did not finish")
    if os.path.abspath(run["database"]) != os.path.abspath(database):
        raise Unread(f"{path} is a run on {run['database']}, not on {database}")
    for rail in RAILS:
        if not any(net == rail for net, placement in list(run["drops"]) + list(run["unsolved"])):
            raise Unread(f"no {rail} drop in {path}")
    if run["partitions"] and not run["landings"]:
        raise Unread(f"{path} draws the partitions' current from their whole pins, not from the stack landings")
    if run["macros"] > 0 and run["liberty_mw"] is None:
        raise Unread(f"no macro Liberty figure in {path}")
    return run


def worst_pin(path, rail):
    """Instance pin with the worst voltage in the solver's voltage file, if there is one."""
    if not path or not os.path.isfile(path):
        return None
    with open(path) as handle:
        rows = [line.rstrip("\n").split(",") for line in handle][1:]
    if not rows:
        return None
    pick = min if rail == "VDD" else max
    name, terminal, layer, x, y, volts = pick(rows, key=lambda row: float(row[5]))
    return f"{name.replace(chr(92), '')}/{terminal} at ({float(x):.1f}, {float(y):.1f}) um"


def worst(run, rail):
    """Worst drop of the rail over the feeds, in volts, and its feed, or None if a feed went unsolved."""
    if any(net == rail for net, placement in run["unsolved"]):
        return None
    drops = [(drop, placement) for (net, placement), drop in run["drops"].items() if net == rail]
    return max(drops)


def main():
    parser = argparse.ArgumentParser(description="Judge the drop analysis of one level.")
    parser.add_argument("log", help="log of checks/physical/ir_drop.tcl")
    parser.add_argument("database", help="database that the log must be a run on")
    parser.add_argument("--limit", type=float, required=True, help="share of the supply for this level, in percent")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("LOG", "DATABASE"),
                        help="log of a partition below this level and its database")
    parser.add_argument("--sum-limit", type=float, default=3.0, help="limit of the summed drop, in percent")
    parser.add_argument("--corner", required=True, help="corner that the specification judges the drop at")
    parser.add_argument("--supply", type=float, required=True, help="supply of that corner in volts")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="share of pins that the workload's activity must reach, in percent")
    arguments = parser.parse_args()

    try:
        run = read_log(arguments.log, arguments.database)
        partitions = [read_log(path, database) for path, database in arguments.partition]
    except Unread as error:
        print(f"ir_drop: {error}")
        print(f"CHECK ir_drop FAIL (unread vs {arguments.limit}%)")
        sys.exit(1)

    level = run["level"]
    failed = False
    print(f"ir_drop: {level}: standard cells {run['cell_mw']:.3f} mW at the activity of {run['activity']}, "
          f"{run['macros']} macros, {run['total_mw']:.3f} mW in all")
    print(f"FIGURE ir_power_mw_{level} {run['total_mw']:.3f}")

    # Check that every level was solved at the judged corner and supply
    for checked in [run, *partitions]:
        supplies = [checked["solve_supply"].get(solve) for solve in checked["drops"] if solve[0] == "VDD"]
        passed = (checked["corner"] == arguments.corner and abs(checked["supply"] - arguments.supply) < 1e-6
                  and all(volts is not None and abs(volts - arguments.supply) < 1e-6 for volts in supplies))
        failed |= not passed
        solved = ", ".join(sorted({"no supply line" if volts is None else f"{volts:g} V" for volts in supplies}))
        solved = solved or "no VDD solve"
        print(f"CHECK ir_corner_{checked['level']} {'PASS' if passed else 'FAIL'} "
              f"({checked['corner']} at {checked['supply']:g} V, solved at {solved} "
              f"vs {arguments.corner} at {arguments.supply:g} V)")

    # Check that the workload covers the netlist
    # Pins that the simulation missed would take the default toggle rate.
    for checked in [run, *partitions]:
        share = 100.0 * checked["annotated"] / checked["pins"] if checked["pins"] else 0.0
        passed = share >= arguments.min_annotated
        failed |= not passed
        print(f"FIGURE ir_annotated_pct_{checked['level']} {share:.1f}")
        print(f"CHECK ir_activity_{checked['level']} {'PASS' if passed else 'FAIL'} "
              f"({share:.1f}% of {checked['pins']} pins annotated vs {arguments.min_annotated}%)")

    # Compare the macro power with the sign-off figure
    if run["macros"] > 0:
        print(f"ir_drop: {level}: each macro draws {run['macro_mw']} mW here, "
              f"while sign-off takes {run['liberty_mw']:.3f} mW from its Liberty view")
        print(f"FIGURE macro_power_ir_mw {run['macro_mw']:.3f}")
        print(f"FIGURE macro_power_liberty_mw {run['liberty_mw']:.3f}")

    # Check the power seen by the solver
    # A mismatch means that cells are off the grid, or that a macro kept its Liberty power.
    mismatches = [(abs(power_mw - run["total_mw"]), power_mw, rail, placement)
                  for (rail, placement), power_mw in run["solve_power"].items()]
    if mismatches:
        error, power_mw, rail, placement = max(mismatches)
        if error > 0.01 * run["total_mw"]:
            print(f"ir_drop: {level}: the {rail} solve fed as {placement} saw {power_mw:.3f} mW, "
                  f"not {run['total_mw']:.3f} mW")
            print(f"CHECK ir_power_{level} FAIL ({power_mw:.3f} mW vs {run['total_mw']:.3f} mW)")
            failed = True

    # Judge the drop of each rail
    for rail in RAILS:
        for (net, placement), message in sorted(run["unsolved"].items()):
            if net == rail:
                print(f"ir_drop: {level}: {rail} fed as {placement} has no solution: {message}")
        found = worst(run, rail)
        if found is None:
            print(f"CHECK ir_drop_{level}_{rail} FAIL (no solution vs {arguments.limit}%)")
            failed = True
        else:
            drop, placement = found
            percent = 100.0 * drop / arguments.supply
            print(f"ir_drop: {level}: worst {rail} drop {drop * 1e3:.2f} mV, fed as {placement}")
            if pin := worst_pin(run["voltages"].get((rail, placement)), rail):
                print(f"ir_drop: {level}: worst {rail} cell pin {pin}")
            print(f"FIGURE ir_drop_pct_{level}_{rail} {percent:.3f}")
            passed = percent <= arguments.limit
            failed |= not passed
            print(f"CHECK ir_drop_{level}_{rail} {'PASS' if passed else 'FAIL'} ({percent:.3f}% vs {arguments.limit}%)")

        # Add the worst partition drop
        if partitions:
            below = [(worst(partition, rail), partition["level"]) for partition in partitions]
            if found is None or any(figure is None for figure, name in below):
                print(f"CHECK ir_drop_sum_{rail} FAIL (no solution vs {arguments.sum_limit}%)")
                failed = True
                continue
            (partition_drop, partition_feed), name = max(below)
            total = 100.0 * (found[0] + partition_drop) / arguments.supply
            print(f"ir_drop: {rail} through {level} and {name} fed as {partition_feed}: "
                  f"{(found[0] + partition_drop) * 1e3:.2f} mV")
            print(f"FIGURE ir_drop_pct_sum_{rail} {total:.3f}")
            passed = total <= arguments.sum_limit
            failed |= not passed
            print(f"CHECK ir_drop_sum_{rail} {'PASS' if passed else 'FAIL'} ({total:.3f}% vs {arguments.sum_limit}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
