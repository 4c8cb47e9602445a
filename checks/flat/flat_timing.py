#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSION_SCRIPT = HERE / "flat_timing.tcl"

QUADRANTS = ("u_quadrant0", "u_quadrant1", "u_quadrant2", "u_quadrant3")
ROTATOR = "u_coarse_rotator"
PARTITIONS = QUADRANTS + (ROTATOR,)
PARTITION_CELLS = {name: "trf_quadrant" for name in QUADRANTS}
PARTITION_CELLS[ROTATOR] = "trf_coarse_rotator"
TAPS = tuple(f"{name}/clk" for name in PARTITIONS) + ("htree_tap_logic/A",)

# Which partitions each class must reach in the functional mode
CLASSES = {
    "neighbour": {"source": QUADRANTS, "destination": QUADRANTS},
    "quadrant_to_rotator": {"source": QUADRANTS},
    "rotator_to_quadrant": {"destination": QUADRANTS},
    "command": {"destination": PARTITIONS},
    "partition_to_top": {},
}

SESSIONS = (
    ("slow", "func", ("setup", "hold", "clocks", "links", "slew")),
    ("slow", "shift", ("setup", "hold", "scan")),
    ("fast", "func", ("hold", "clocks", "links", "slew")),
    ("fast", "shift", ("hold", "scan")),
    ("typical", "func", ("clocks",)),
)

# Neighbour link groups and the quadrant output ports that start them
DEFAULT_LINKS = (("vertical", "vlink_out"), ("horizontal", "hlink_out"))

SHIFT_PERIOD_PS = 10000.0

LIBERTY_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120",
                  "SIMPLE": "211120", "SEQ": "220123"}

LIMITS = {"insertion_ps": 595.0, "skew_ps": 100.0, "tap_spread_ps": 20.0}

# Unannotated drivers: on no net, on a net without loads, on a net with loads,
# and names that the session could not find again
ANNOTATION_CLASSES = ("no_net", "no_load", "loaded", "unresolved")

# The timer reports a slack of about 1e30 s where no path is constrained
NO_PATH_PS = 1e9

# Warnings that the kit's Liberty and the physical-only cells always give
KNOWN_WARNINGS = (
    re.compile(r"^Warning( \d+)?: \S+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    re.compile(r"^Warning( \d+)?: \S+\.v line \d+, module "
               r"(TAPCELL|FILLER|FILLERxp5|DECAP\w*)_ASAP7_75t_\w+ not found\. "
               r"Creating black box for \S+\.$"),
)


def liberty_files(directory, corner, voltages):
    pvt = LIBERTY_CORNERS[corner]
    files = []
    for voltage in voltages:
        for group, release in LIBERTY_GROUPS.items():
            stem = f"asap7sc7p5t_{group}_{voltage}VT_{pvt}_nldm_{release}.lib"
            for name in (stem, stem + ".gz"):
                if (Path(directory) / name).is_file():
                    files.append(str(Path(directory) / name))
                    break
            else:
                files.append(str(Path(directory) / (stem + ".gz")))
    return files


def spef_file(pattern, corner):
    if pattern == "none":
        return None
    return pattern.replace("{corner}", corner)


def parse_session(text):
    """Read the MEASURE lines and the warnings of one sta session."""
    session = {
        "partitions": {}, "spef": {}, "parasitics": None, "annotation": None,
        "annotation_classes": None, "unannotated": [], "sdc_objects": None,
        "clock_period": None, "max_slew": None, "links": [], "missing_links": [],
        "scan_en_value": None, "scan_registers": None, "scan_unclocked": [], "scan_ports": {},
        "scan_ports_missing": False, "sdc_bad": [], "wns": {}, "tns": {},
        "failing_endpoints": {}, "paths": [], "class_endpoints": {}, "clock": None, "sinks": {},
        "earliest": {}, "latest": {}, "unclocked": None, "taps": {},
        "missing_taps": [], "boundary_missing": [], "leaf_instances": None,
        "seconds": None, "memory_mb": None, "unexpected": [], "errors": [], "done": False,
    }
    for line in text.splitlines():
        line = line.rstrip()
        if line == "DONE":
            session["done"] = True
            continue
        if line.startswith("MEASURE "):
            try:
                read_measure(session, line.split()[1:])
            except (ValueError, IndexError, KeyError):
                session["unexpected"].append(f"unparsed: {line}")
            continue
        if re.match(r"^(Error|\[ERROR)", line):
            session["errors"].append(line)
        if re.match(r"^(Warning|Error|\[WARNING|\[ERROR)", line):
            if not any(pattern.match(line) for pattern in KNOWN_WARNINGS):
                session["unexpected"].append(line)
    return session


def read_measure(session, fields):
    kind, rest = fields[0], fields[1:]
    if kind == "partition":
        session["partitions"][rest[0]] = rest[1:]
    elif kind == "leaf_instances":
        session["leaf_instances"] = int(rest[0])
    elif kind == "spef":
        session["spef"][rest[0]] = rest[1]
    elif kind == "parasitics":
        session["parasitics"] = rest[0]
    elif kind == "annotation":
        session["annotation"] = (int(rest[0]), int(rest[1]))
    elif kind == "annotation_classes":
        session["annotation_classes"] = dict(zip(ANNOTATION_CLASSES, map(int, rest[:4])))
    elif kind == "unannotated":
        session["unannotated"].append((rest[0], rest[1]))
    elif kind == "clock_period":
        session["clock_period"] = float(rest[0])
    elif kind == "max_slew_violations":
        session["max_slew"] = int(rest[0])
    elif kind == "link":
        session["links"].append({
            "group": rest[0], "source": rest[1], "destination": rest[2], "count": int(rest[3]),
            "worst": float(rest[4]), "failing": int(rest[5])})
    elif kind == "link_missing":
        session["missing_links"].append((rest[0], rest[1]))
    elif kind == "scan_en_value":
        session["scan_en_value"] = rest[0]
    elif kind == "scan_registers":
        session["scan_registers"] = (int(rest[0]), int(rest[1]))
    elif kind == "scan_unclocked":
        session["scan_unclocked"].append(rest[0])
    elif kind == "scan_port":
        session["scan_ports"][rest[0]] = tuple(None if value == "none" else float(value)
                                               for value in rest[1:3])
    elif kind == "scan_port_missing":
        session["scan_ports_missing"] = True
    elif kind == "sdc_objects":
        session["sdc_objects"] = (int(rest[0]), int(rest[1]))
    elif kind == "sdc_object":
        session["sdc_bad"].append((rest[0], rest[1]))
    elif kind in ("wns", "tns"):
        session[kind][rest[0]] = float(rest[1])
    elif kind == "failing_endpoints":
        session["failing_endpoints"][rest[0]] = int(rest[1])
    elif kind == "paths":
        side, path_class, source, destination = rest[0:4]
        if side not in ("max", "min"):
            raise ValueError(side)
        session["paths"].append({
            "side": "setup" if side == "max" else "hold", "class": path_class,
            "source": source, "destination": destination, "count": int(rest[4]),
            "worst": float(rest[5]), "failing": int(rest[6])})
    elif kind == "class_endpoints":
        side = {"max": "setup", "min": "hold"}[rest[0]]
        session["class_endpoints"][(side, rest[1])] = (int(rest[2]), int(rest[3]))
    elif kind == "boundary_missing":
        session["boundary_missing"].append(" ".join(rest))
    elif kind == "clock":
        session["clock"] = rest[0]
    elif kind == "clock_sinks":
        session["sinks"][rest[0]] = int(rest[1])
    elif kind == "clock_earliest":
        session["earliest"][rest[0]] = (float(rest[1]), rest[2])
    elif kind == "clock_latest":
        session["latest"][rest[0]] = (float(rest[1]), rest[2])
    elif kind == "clock_unclocked":
        session["unclocked"] = int(rest[0])
    elif kind == "tap":
        session["taps"][rest[0]] = float(rest[1])
    elif kind == "tap_missing":
        session["missing_taps"].append(rest[0])
    elif kind == "seconds":
        session["seconds"] = int(rest[0])
    elif kind == "peak_memory_mb":
        session["memory_mb"] = int(rest[0])
    else:
        raise KeyError(kind)


def class_summary(session, side):
    """Worst slack, endpoints and failing endpoints of each class."""
    summary = {}
    for row in session["paths"]:
        if row["side"] != side:
            continue
        entry = summary.setdefault(row["class"], {
            "worst": row["worst"], "sources": set(), "destinations": set()})
        entry["worst"] = min(entry["worst"], row["worst"])
        entry["sources"].add(row["source"])
        entry["destinations"].add(row["destination"])
    for path_class, entry in summary.items():
        entry["count"], entry["failing"] = session["class_endpoints"].get((side, path_class), (0, 0))
    return summary


def judge(session, corner, mode, measures, returncode=0, unannotated_limit=0, links=DEFAULT_LINKS):
    """FIGURE values and CHECK results of one session."""
    figures = []
    checks = []
    prefix = f"flat_{corner}_{mode}"

    def check(name, passed, detail):
        checks.append((name, bool(passed), detail))

    # Check that the session ran and linked every partition
    finished = session["done"] and returncode == 0
    if finished:
        detail = f"finished in {session['seconds']} s"
    else:
        detail = f"sta exit {returncode}" + ("" if session["done"] else ", unfinished")
        if session["errors"]:
            detail += f", {session['errors'][0]}"
    check(f"{prefix}_run", finished, detail)
    check(f"{prefix}_warnings", not session["unexpected"],
          f"{len(session['unexpected'])} unexpected warnings or lines vs 0")

    linked = [name for name in PARTITIONS
              if session["partitions"].get(name) == ["linked", PARTITION_CELLS[name]]]
    check(f"{prefix}_partitions", len(linked) == len(PARTITIONS),
          f"{len(linked)} of {len(PARTITIONS)} partition instances linked to their netlists")

    # Check the parasitics
    read = [path for path in ("-",) + PARTITIONS if path in session["spef"]]
    if session["parasitics"] == "none":
        check(f"{prefix}_parasitics", False, "no SPEF read, so delays are without wires")
    else:
        check(f"{prefix}_parasitics", len(read) == len(PARTITIONS) + 1,
              f"SPEF read for {len(read)} of {len(PARTITIONS) + 1} levels and instances")
        classes = session["annotation_classes"]
        if session["annotation"] is None or classes is None:
            check(f"{prefix}_annotation", False, "no annotation count")
        elif sum(classes.values()) != session["annotation"][0]:
            check(f"{prefix}_annotation", False,
                  f"{sum(classes.values())} of {session['annotation'][0]} unannotated drivers sorted")
        else:
            partial = session["annotation"][1]
            missing = classes["loaded"] + classes["unresolved"] + partial
            figures += [(f"{prefix}_unannotated_drivers", missing),
                        (f"{prefix}_drivers_without_net", classes["no_net"]),
                        (f"{prefix}_drivers_without_load", classes["no_load"])]
            detail = (f"{classes['loaded']} unannotated drivers with loads, {partial} partially "
                      f"annotated vs at most {unannotated_limit}")
            if classes["unresolved"]:
                detail += f", {classes['unresolved']} drivers not found again"
            detail += (f"; {classes['no_net']} on no net and {classes['no_load']} on nets "
                       f"without loads need none")
            check(f"{prefix}_annotation", missing <= unannotated_limit, detail)

    # Check the constraints as read
    if session["sdc_objects"] is None:
        check(f"{prefix}_sdc_objects", False, "constraints not read back")
    else:
        checked, bad = session["sdc_objects"]
        check(f"{prefix}_sdc_objects", bad == 0,
              f"{bad} of {checked} named pins, cells and nets not leaf pins vs 0")

    # Check the slack of the whole design
    for side in ("setup", "hold"):
        if side not in measures:
            continue
        wns = session["wns"].get(side)
        if wns is None:
            check(f"{prefix}_{side}", False, "not measured")
            continue
        if abs(wns) > NO_PATH_PS:
            check(f"{prefix}_{side}", False, "no constrained path")
            continue
        tns = session["tns"].get(side, 0.0)
        failing = session["failing_endpoints"].get(side, 0)
        figures += [(f"{prefix}_{side}_wns_ps", wns), (f"{prefix}_{side}_tns_ps", tns),
                    (f"{prefix}_{side}_failing_endpoints", failing)]
        check(f"{prefix}_{side}", wns >= 0.0,
              f"WNS {wns:+.2f} ps, TNS {tns:.2f} ps, {failing} failing endpoints vs slack 0")

    # Check partition-to-partition paths
    for side in ("setup", "hold"):
        if side not in measures:
            continue
        summary = class_summary(session, side)
        for path_class, reach in CLASSES.items():
            name = f"{prefix}_{path_class}_{side}"
            entry = summary.get(path_class)
            if entry is None:
                if mode == "func" or session["boundary_missing"] or not finished:
                    check(name, False, "no path found")
                continue
            figures += [(f"{name}_ps", entry["worst"]), (f"{name}_failing", entry["failing"])]
            absent = []
            if mode == "func":
                for role, names in reach.items():
                    found = entry["sources" if role == "source" else "destinations"]
                    absent += [f"{role} {item}" for item in names if item not in found]
            counted = (side, path_class) in session["class_endpoints"]
            detail = (f"worst {entry['worst']:+.2f} ps vs 0, {entry['failing']} of "
                      f"{entry['count']} endpoints failing")
            if not counted:
                detail += ", endpoints not counted"
            if absent:
                detail += ", no path for " + ", ".join(absent)
            check(name, entry["worst"] >= 0.0 and counted and not absent, detail)

    # Check the slew limits
    if "slew" in measures:
        if session["max_slew"] is None:
            check(f"{prefix}_max_slew", False, "not measured")
        else:
            figures.append((f"{prefix}_max_slew_violations", session["max_slew"]))
            check(f"{prefix}_max_slew", session["max_slew"] == 0,
                  f"{session['max_slew']} pins over their slew limit vs 0")

    # Check hold over each neighbour link
    if "links" in measures:
        found = {(row["group"], row["source"]) for row in session["links"]}
        absent = [f"{group} from {quadrant}" for group, _ in links for quadrant in QUADRANTS
                  if (group, quadrant) not in found]
        for row in sorted(session["links"], key=lambda row: (row["group"], row["source"])):
            name = f"{prefix}_link_{row['group']}_{row['source'][2:]}_{row['destination'][2:]}"
            figures += [(f"{name}_hold_ps", row["worst"]), (f"{name}_hold_failing", row["failing"])]
            mismatch = tap_mismatch(session, row)
            if mismatch is not None:
                figures.append((f"{name}_tap_mismatch_ps", mismatch))
        if session["links"]:
            worst = min(row["worst"] for row in session["links"])
            failing = sum(row["failing"] for row in session["links"])
            detail = f"worst {worst:+.2f} ps vs 0 over {len(session['links'])} links, {failing} endpoints failing"
        else:
            worst, detail = -1.0, "no link path"
        if absent:
            detail += ", no path for " + ", ".join(absent)
        check(f"{prefix}_link_hold", finished and not absent and worst >= 0.0, detail)

    # Check the scan registers and the scan inputs in shift
    if "scan" in measures:
        value = session["scan_en_value"]
        check(f"{prefix}_scan_en_free", value == "X",
              "scan_en not measured" if value is None else
              "no scan_en port" if value == "absent" else f"scan_en at {value}, X needed")
        registers = session["scan_registers"]
        if registers is None:
            check(f"{prefix}_scan_clocks", False, "scan registers not counted")
        else:
            figures.append((f"{prefix}_scan_registers", registers[0]))
            detail = f"{registers[1]} of {registers[0]} scan registers without a clock vs 0"
            if session["scan_unclocked"]:
                detail += ", first " + session["scan_unclocked"][0]
            check(f"{prefix}_scan_clocks", registers[0] > 0 and registers[1] == 0, detail)
        ports = session["scan_ports"]
        untimed = [f"{name} {side}" for name, slacks in sorted(ports.items())
                   for side, slack in zip(("setup", "hold"), slacks) if slack is None]
        scan_in = [name for name in ports if name.startswith("scan_in")]
        for name in ("scan_en", "scan_in"):
            chosen = [slacks for port, slacks in ports.items() if port.startswith(name)]
            for index, side in enumerate(("setup", "hold")):
                values = [slacks[index] for slacks in chosen if slacks[index] is not None]
                if values:
                    figures.append((f"{prefix}_{name}_{side}_ps", min(values)))
        period = session["clock_period"]
        problems = []
        if session["scan_ports_missing"] or "scan_en" not in ports or not scan_in:
            problems.append("scan_en or scan_in ports absent")
        if untimed:
            problems.append("untimed: " + ", ".join(untimed[:6]))
        if period is None or abs(period - SHIFT_PERIOD_PS) > 0.5:
            problems.append(f"clock period {period} ps, not {SHIFT_PERIOD_PS:.0f} ps")
        detail = (f"{len(ports)} scan inputs timed for setup and hold at a {period or 0:.0f} ps period"
                  if not problems else "; ".join(problems))
        check(f"{prefix}_scan_inputs", not problems and finished, detail)

    # Check clock arrival
    if "clocks" in measures:
        clocks = f"flat_{corner}"
        if session["clock"] != "propagated":
            for item in ("insertion", "skew", "tap_spread"):
                check(f"{clocks}_{item}", False, f"clock {session['clock'] or 'not measured'}")
        else:
            latest = [session["latest"][group][0] for group in ("registers", "macros")
                      if group in session["latest"]]
            if latest:
                insertion = max(latest)
                figures.append((f"{clocks}_insertion_ps", insertion))
                check(f"{clocks}_insertion", insertion <= LIMITS["insertion_ps"],
                      f"{insertion:.2f} ps vs {LIMITS['insertion_ps']:.0f} ps")
            else:
                check(f"{clocks}_insertion", False, "no clock sink measured")
            if "registers" in session["latest"]:
                skew = session["latest"]["registers"][0] - session["earliest"]["registers"][0]
                figures.append((f"{clocks}_skew_ps", skew))
                check(f"{clocks}_skew", skew <= LIMITS["skew_ps"],
                      f"{skew:.2f} ps vs {LIMITS['skew_ps']:.0f} ps")
            else:
                check(f"{clocks}_skew", False, "no register measured")
            missing = [tap for tap in TAPS if tap not in session["taps"]]
            if missing:
                check(f"{clocks}_tap_spread", False, "no arrival at " + ", ".join(missing))
            else:
                arrivals = [session["taps"][tap] for tap in TAPS]
                spread = max(arrivals) - min(arrivals)
                figures += [(f"{clocks}_tap_spread_ps", spread), (f"{clocks}_latest_tap_ps", max(arrivals))]
                check(f"{clocks}_tap_spread", spread <= LIMITS["tap_spread_ps"],
                      f"{spread:.2f} ps vs {LIMITS['tap_spread_ps']:.0f} ps")

    if session["seconds"] is not None:
        figures.append((f"{prefix}_seconds", session["seconds"]))
    return figures, checks


def tap_mismatch(session, row):
    """Capture tap arrival minus launch tap arrival of a link, in ps."""
    source = session["taps"].get(f"{row['source']}/clk")
    destination = session["taps"].get(f"{row['destination']}/clk")
    if source is None or destination is None:
        return None
    return destination - source


def format_figure(name, value):
    if isinstance(value, int):
        return f"FIGURE {name} {value}"
    return f"FIGURE {name} {value:.2f}"


def format_check(name, passed, detail):
    return f"CHECK {name} {'PASS' if passed else 'FAIL'} ({detail})"


def session_report(session, corner, mode, inputs, figures, checks):
    lines = [f"Flat timing, {corner} corner, {mode} mode", ""]
    lines += [f"{label:<12} {value}" for label, value in inputs]
    if session["seconds"] is not None:
        lines.append(f"{'run':<12} {session['seconds']} s, {session['memory_mb']} MB, "
                     f"{session['leaf_instances']} leaf instances")
    lines.append("")

    for side in ("setup", "hold"):
        rows = [row for row in session["paths"] if row["side"] == side]
        if not rows:
            continue
        lines.append(f"{'Class':<22}{'From':<18}{'To':<18}{'Endpoints':>10}"
                     f"{side.capitalize() + ' (ps)':>14}{'Failing':>9}")
        for row in sorted(rows, key=lambda row: (row["class"], row["source"], row["destination"])):
            lines.append(f"{row['class']:<22}{row['source']:<18}{row['destination']:<18}"
                         f"{row['count']:>10}{row['worst']:>14.2f}{row['failing']:>9}")
        absent = [name for name in CLASSES if name not in {row["class"] for row in rows}]
        if absent:
            lines.append(f"No {side} path in this mode for: {', '.join(absent)}")
        lines.append("")

    if session["links"]:
        lines.append(f"{'Link':<12}{'From':<14}{'To':<14}{'Endpoints':>10}{'Hold (ps)':>11}"
                     f"{'Failing':>9}{'Tap mismatch (ps)':>19}")
        for row in sorted(session["links"], key=lambda row: (row["group"], row["source"])):
            mismatch = tap_mismatch(session, row)
            lines.append(f"{row['group']:<12}{row['source']:<14}{row['destination']:<14}"
                         f"{row['count']:>10}{row['worst']:>11.2f}{row['failing']:>9}"
                         f"{'-' if mismatch is None else f'{mismatch:.2f}':>19}")
        lines.append("Tap mismatch is the capture quadrant's tap arrival minus the launch quadrant's.")
        lines.append("")
    for group, quadrant in session["missing_links"]:
        lines.append(f"no {group} link path from {quadrant}")

    if session["scan_registers"] is not None:
        registers, unclocked = session["scan_registers"]
        lines.append(f"scan_en {session['scan_en_value']}, {registers} scan registers, {unclocked} without a clock")
        lines.append(f"{'Scan input':<22}{'Setup (ps)':>12}{'Hold (ps)':>12}")
        for name, slacks in sorted(session["scan_ports"].items()):
            lines.append(f"{name:<22}" + "".join(
                f"{'untimed' if slack is None else f'{slack:.2f}':>12}" for slack in slacks))
        for name in session["scan_unclocked"]:
            lines.append(f"scan register without a clock: {name}")
        lines.append("")

    if session["annotation_classes"] is not None:
        classes = session["annotation_classes"]
        lines.append(f"unannotated drivers: {classes['no_net']} on no net, {classes['no_load']} on nets "
                     f"without loads, {classes['loaded']} with loads, {classes['unresolved']} not found")
    if session["max_slew"] is not None:
        lines.append(f"pins over their slew limit: {session['max_slew']}")
    if session["annotation_classes"] is not None or session["max_slew"] is not None:
        lines.append("")

    if session["clock"] in ("ideal", "missing"):
        lines += [f"clock {session['clock']}, so no insertion, skew or tap figures", ""]
    if session["clock"] == "propagated":
        lines.append(f"{'Clock sinks':<22}{'Count':>7}{'Earliest (ps)':>15}{'Latest (ps)':>13}")
        for group in ("registers", "macros"):
            if group in session["latest"]:
                lines.append(f"{group:<22}{session['sinks'][group]:>7}"
                             f"{session['earliest'][group][0]:>15.2f}{session['latest'][group][0]:>13.2f}")
        for group, (arrival, pin) in session["latest"].items():
            lines.append(f"latest {group[:-1]}: {pin} at {arrival:.2f} ps")
        lines.append("")
        lines.append(f"{'H-tree tap':<22}{'Arrival (ps)':>13}")
        for tap in TAPS:
            arrival = session["taps"].get(tap)
            lines.append(f"{tap:<22}{'absent' if arrival is None else f'{arrival:.2f}':>13}")
        lines.append("")

    for kind, name in session["sdc_bad"][:20]:
        lines.append(f"constraint names a {kind.replace('_', ' ')}: {name}")
    for kind, driver in session["unannotated"][:20]:
        lines.append(f"unannotated driver ({kind.replace('_', ' ')}): {driver}")
    for line in session["unexpected"][:20]:
        lines.append(f"unexpected: {line}")
    lines.append("")
    lines += [format_figure(*figure) for figure in figures]
    lines += [format_check(*result) for result in checks]
    return "\n".join(lines) + "\n"


def run_sta(command, environment, log_path, timeout, progress="flat:"):
    """Run one session, echo its progress lines and keep its whole output."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        expired = threading.Event()

        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        output = []
        for line in process.stdout:
            log.write(line)
            output.append(line)
            if line.startswith(progress):
                print(line.rstrip(), flush=True)
        process.wait()
        timer.cancel()
    return "".join(output), process.returncode, expired.is_set()


def main():
    parser = argparse.ArgumentParser(description="Flat timing of insula_trf with its partitions")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quadrant-netlist", required=True)
    parser.add_argument("--rotator-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, {corner} is replaced, or none")
    parser.add_argument("--quadrant-spef", required=True)
    parser.add_argument("--rotator-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
    parser.add_argument("--liberty-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--threshold-voltages", default="R,L,SL")
    parser.add_argument("--macro-liberty", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds per session")
    parser.add_argument("--unannotated-limit", type=int, default=0)
    parser.add_argument("--links", nargs="+", default=[f"{group}:{port}" for group, port in DEFAULT_LINKS],
                        help="neighbour link groups as GROUP:PORT_PREFIX")
    parser.add_argument("--ideal-clock", action="store_true")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    links = [tuple(item.split(":", 1)) for item in args.links]
    if any(len(link) != 2 or not all(link) for link in links):
        parser.error("--links wants GROUP:PORT_PREFIX")
    corners = [corner for item in args.corners for corner in item.split(",") if corner]
    voltages = [voltage for voltage in args.threshold_voltages.split(",") if voltage]
    macro_liberty = args.macro_liberty or os.path.join(args.liberty_dir, "fakeregfile_128x64.lib")
    netlists = [args.quadrant_netlist, args.rotator_netlist, args.top_netlist]

    all_figures = []
    all_checks = []
    for corner, mode, measures in SESSIONS:
        if corner not in corners:
            continue
        prefix = f"flat_{corner}_{mode}"
        spefs = [("-", spef_file(args.top_spef, corner))]
        spefs += [(name, spef_file(args.quadrant_spef, corner)) for name in QUADRANTS]
        spefs.append((ROTATOR, spef_file(args.rotator_spef, corner)))
        libraries = liberty_files(args.liberty_dir, corner, voltages)

        # Check the inputs
        # The typical corner is optional where each corner has its own parasitics.
        patterns = (args.top_spef, args.quadrant_spef, args.rotator_spef)
        absent = sorted({spef_file(pattern, corner) for pattern in patterns if "{corner}" in pattern
                         and not os.path.isfile(spef_file(pattern, corner))})
        if corner == "typical" and absent:
            print(f"flat: typical corner not run: no {', '.join(absent)}", flush=True)
            continue
        needed = netlists + [args.sdc, macro_liberty] + libraries
        needed += sorted({spef for _, spef in spefs if spef})
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            all_checks.append((f"{prefix}_inputs", False, "missing " + ", ".join(missing)))
            print(format_check(*all_checks[-1]), flush=True)
            continue
        pairs = [(path, spef) for path, spef in spefs if spef]

        # Run one sta session
        print(f"flat: {corner} {mode}: starting sta with {args.threads} threads", flush=True)
        environment = dict(os.environ)
        environment.update({
            "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_MEASURE": " ".join(measures),
            "FLAT_LIBERTY": " ".join(libraries), "FLAT_MACRO_LIBERTY": macro_liberty,
            "FLAT_NETLISTS": " ".join(netlists),
            "FLAT_SPEFS": " ".join(f"{path} {spef}" for path, spef in pairs),
            "FLAT_SDC": args.sdc, "FLAT_IDEAL_CLOCK": "1" if args.ideal_clock else "0",
            "FLAT_LINKS": " ".join(f"{group} {port}" for group, port in links),
            "FLAT_PATHS": str(out / f"{corner}_{mode}_paths.rpt"),
            "FLAT_SDC_COPY": str(out / f"{corner}_{mode}_constraints.sdc"),
        })
        command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads),
                   "-exit", str(SESSION_SCRIPT)]
        started = time.time()
        try:
            text, returncode, timed_out = run_sta(command, environment,
                                                  out / f"{corner}_{mode}.log", args.timeout)
        except OSError as error:
            text, returncode, timed_out = "", 127, False
            print(f"flat: {corner} {mode}: {error}", flush=True)
        if timed_out:
            print(f"flat: {corner} {mode}: stopped after {args.timeout} s", flush=True)

        # Judge the session and write its report
        session = parse_session(text)
        if timed_out:
            session["errors"].insert(0, f"stopped at the {args.timeout} s time-out")
        if session["seconds"] is None:
            session["seconds"] = int(time.time() - started)
        figures, checks = judge(session, corner, mode, measures, returncode,
                                args.unannotated_limit, links)
        inputs = [("netlists", " ".join(netlists)),
                  ("parasitics", " ".join(f"{path}={spef}" for path, spef in pairs) or "none"),
                  ("constraints", args.sdc), ("libraries", f"{len(libraries)} cell, {macro_liberty}")]
        report = session_report(session, corner, mode, inputs, figures, checks)
        (out / f"{corner}_{mode}.rpt").write_text(report)
        for figure in figures:
            print(format_figure(*figure), flush=True)
        for result in checks:
            print(format_check(*result), flush=True)
        all_figures += figures
        all_checks += checks

    # Write the summary
    if not all_checks:
        all_checks.append(("flat_sessions", False, "no corner selected"))
    failed = [name for name, passed, _ in all_checks if not passed]
    summary = [format_figure(*figure) for figure in all_figures]
    summary += [format_check(*result) for result in all_checks]
    summary.append(f"flat timing {'FAIL' if failed else 'PASS'}: "
                   f"{len(all_checks) - len(failed)} of {len(all_checks)} checks pass")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print(summary[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
