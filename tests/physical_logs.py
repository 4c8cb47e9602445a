#!/usr/bin/env python3
# Small flow logs for the physical target checks

# The hold-buffer check reads the flow's repair lines from the stage logs, and
# the IR check reads the project's own IR run (checks/physical/ir_drop.tcl),
# which prints the solver's report for each rail and feed. The tests write
# these logs at test time, in the tools' formats, with hand-picked figures.

from pathlib import Path

HOLD_LOGS = {
    "4_1_cts.log": "[INFO RSZ-0046] Found 2 endpoints with hold violations.\n"
                   "[INFO RSZ-0032] Inserted 2 hold buffers.\n",
    "5_1_grt.log": "Repair setup and hold violations...\n"
                   "[INFO RSZ-0033] No hold violations found.\n",
}

QUADRANT = "build/trf_quadrant/results/asap7/trf_quadrant/base/6_final"
ROTATOR = "build/trf_coarse_rotator/results/asap7/trf_coarse_rotator/base/6_final"
TOP = "build/insula_trf/results/asap7/insula_trf/base/6_final"

VOLTAGES = """Instance,Terminal,Layer,X location,Y location,Voltage
hold12,VDD,M1,30.0000,80.5000,0.625320
u_logic3,VDD,M1,12.0000,20.2500,0.627390
g_bank\\[2\\].u_bank.u_write_register,VDD,M1,44.2000,61.0200,0.626310
"""


def eco_hold_log(passes):
    """The fill cell stage log of the post-route repair, one count a pass."""
    lines = []
    for number, cells in enumerate(passes, 1):
        lines.append(f"eco_hold: pass {number}, {cells + 1} endpoints under 5 ps of hold")
        lines.append(f"eco_hold: pass {number}, {cells} delay cells inserted, 0 endpoints left under the margin")
    lines.append(f"eco_hold: pass {len(passes) + 1}, 0 endpoints under 5 ps of hold")
    return "\n".join(lines) + "\n"


def write_hold_logs(folder, repair_cells=2, eco_passes=()):
    """Write the clock tree, global route and fill cell stage logs; return their folder."""
    folder = Path(folder) / "hold_logs"
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in HOLD_LOGS.items():
        (folder / name).write_text(text.replace("Inserted 2 ", f"Inserted {repair_cells} "))
    if eco_passes:
        (folder / "5_3_fillcell.log").write_text(eco_hold_log(eco_passes))
    return str(folder)


def header(level, stem, cells_mw, macros, total_mw, partitions=(), annotated=(75272, 75272), landings=980,
           corner=("SS", "0.63")):
    lines = [f"ir: level {level}, database {stem}.odb",
             f"ir: corner {corner[0]} at {corner[1]} V",
             f"ir: parasitics from {stem}.spef",
             f"ir: activity from build/checks_physical/ir/activity/{level}.saif, "
             f"{annotated[0]} of {annotated[1]} pins annotated",
             f"ir: standard cells {cells_mw:.3f} mW at the workload's activity"]
    lines += [f"ir: {name} ({master}) draws {mw:.3f} mW" for name, master, mw in partitions]
    lines.append(f"ir: {macros} macros at 2.000 mW, level total {total_mw:.3f} mW")
    if partitions and landings:
        lines.append(f"ir: partition pins cut to {landings} stack landings on 52 M6 pin shapes")
    return lines


def solve(net, feed, power, worst_voltage, average_drop, worst_drop, percent, voltages=None, supply="6.30e-01"):
    """One rail and feed as the solver reports it."""
    supply = supply if net == "VDD" else "0.00e+00"
    first = f"ir: solve {net} fed as {feed}" + (f", voltages in {voltages}" if voltages else "")
    return [first,
            f"[INFO PSM-0040] All shapes on net {net} are connected.",
            "########## IR report #################",
            f"Net              : {net}",
            "Corner           : default",
            f"Total power      : {power} W",
            f"Supply voltage   : {supply} V",
            f"Worstcase voltage: {worst_voltage} V",
            f"Average voltage  : {supply} V",
            f"Average IR drop  : {average_drop} V",
            f"Worstcase IR drop: {worst_drop} V",
            f"Percentage drop  : {percent} %",
            "######################################"]


def quadrant_log(second_vdd, power="2.80e-02", voltages=None, finished=True, annotated=(75272, 75272),
                 corner=("SS", "0.63"), supply="6.30e-01"):
    lines = header("trf_quadrant", QUADRANT, 12.0, 8, 28.0, annotated=annotated, corner=corner)
    lines += solve("VDD", "u_quadrant0", power, "6.26e-01", "1.10e-03", "4.41e-03", "0.70", supply=supply)
    lines += solve("VDD", "u_quadrant2", power, *second_vdd, voltages=voltages, supply=supply)
    if finished:
        lines += solve("VSS", "u_quadrant0", power, "3.78e-03", "9.45e-04", "3.78e-03", "0.60")
        lines += solve("VSS", "u_quadrant2", power, "4.05e-03", "1.01e-03", "4.05e-03", "0.64")
    lines.append("ir: macro Liberty power 5.512 mW at 1 GHz")
    if finished:
        lines.append("ir: done")
    return lines


TOP_PARTITIONS = [("u_coarse_rotator", "trf_coarse_rotator", 10.0)] + \
    [(f"u_quadrant{number}", "trf_quadrant", 28.0) for number in range(4)]
TOP_VSS = ("VSS", "insula_trf", "1.38e-01", "8.19e-03", "2.05e-03", "8.19e-03", "1.30")


def ir_lines(name, voltages):
    within = ("6.25e-01", "1.17e-03", "4.68e-03", "0.74")
    over = ("6.22e-01", "1.89e-03", "7.56e-03", "1.20")
    if name == "quadrant":
        return quadrant_log(within, voltages=voltages)
    if name == "quadrant_over":
        return quadrant_log(over)
    if name == "quadrant_override":
        return quadrant_log(within, power="5.62e-02")
    if name == "quadrant_unfinished":
        return quadrant_log(within, finished=False)
    if name == "quadrant_typical":
        return quadrant_log(within, corner=("TT", "0.7"), supply="7.00e-01")
    if name == "quadrant_unlabelled":
        return [line for line in quadrant_log(within) if not line.startswith("ir: corner")]
    if name == "quadrant_sparse":
        return quadrant_log(within, annotated=(30825, 75272))
    if name == "quadrant_no_activity":
        return [line for line in quadrant_log(within) if not line.startswith("ir: activity")]
    if name == "rotator":
        return header("trf_coarse_rotator", ROTATOR, 10.0, 0, 10.0) \
            + solve("VDD", "u_coarse_rotator", "1.00e-02", "6.27e-01", "7.88e-04", "3.15e-03", "0.50") \
            + solve("VSS", "u_coarse_rotator", "1.00e-02", "3.42e-03", "8.55e-04", "3.42e-03", "0.54") \
            + ["ir: done"]
    lines = header("insula_trf", TOP, 16.0, 0, 138.0, TOP_PARTITIONS, landings=0 if name == "top_whole_pins" else 980)
    if name in ("top", "top_whole_pins"):
        lines += solve("VDD", "insula_trf", "1.38e-01", "6.18e-01", "2.99e-03", "1.197e-02", "1.90")
    elif name == "top_floating":
        lines += ["ir: solve VDD fed as insula_trf",
                  "[WARNING PSM-0038] Unconnected shape on net VDD at (10.476um, 136.881um) - "
                  "(242.514um, 136.899um), layer: M1.",
                  "[ERROR PSM-0069] Check connectivity failed on VDD.",
                  "ir: no solution for VDD fed as insula_trf (PSM-0069)"]
    else:
        raise ValueError(f"no IR log named {name}")
    return lines + solve(*TOP_VSS) + ["ir: done"]


def write_ir_log(name, folder):
    """Write the IR run log called name (quadrant, quadrant_over, ...); return its path."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    voltages = None
    if name == "quadrant":
        voltages = folder / "ir_quadrant_vdd.csv"
        voltages.write_text(VOLTAGES)
    path = folder / f"ir_{name}.log"
    path.write_text("\n".join(ir_lines(name, voltages)) + "\n")
    return str(path)
