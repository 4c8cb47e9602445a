#!/usr/bin/env python3
# Hand-off view timing against the netlist

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SESSION_SCRIPT = HERE / "view_timing.tcl"
sys.path.insert(0, str(ROOT / "checks" / "flat"))

from flat_timing import run_sta  # noqa: E402

DEFAULT_SLEWS = (0.0, 250.0, 541.0)
DEFAULT_CLOCK_SLEWS = (0.0, 40.0)
EDGES = ("rise", "fall")
CORNER_LIBRARIES = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
MACRO_CELL = "fakeregfile_128x64"
HARNESS_INSTANCE = "view"

# write_timing_model in OpenROAD gives the supply nets as input pins without
# arcs, which the netlists do not have, so the harness leaves them open.
SUPPLY_PINS = ("VDD", "VSS")

# Port classes of each level
# A port belongs to the first class whose direction it has and whose pattern
# matches its name without the bit index. An optional class may have no port.
CLASSES = {
    "trf_quadrant": (
        ("hlink_in", "input", ("hlink_in",), False),
        ("vlink_in", "input", ("vlink_in",), False),
        ("wr_group", "input", ("wr_group",), False),
        ("rd_command", "input", ("rd_*",), False),
        ("wr_command", "input", ("wr_*",), False),
        ("quadrant_id", "input", ("quadrant_id",), False),
        ("rst_n", "input", ("rst_n",), False),
        ("scan_en", "input", ("scan_en",), False),
        ("scan_in", "input", ("scan_in",), False),
        ("rd_group", "output", ("rd_group",), False),
        ("hlink_out", "output", ("hlink_out",), False),
        ("vlink_out", "output", ("vlink_out",), False),
        ("scan_out", "output", ("scan_out",), False),
    ),
    "trf_coarse_rotator": (
        ("wr_north_data", "input", ("wr_north_data",), False),
        ("wr_south_data", "input", ("wr_south_data",), False),
        ("wr_command", "input", ("wr_*",), False),
        ("rd_group0", "input", ("rd_group0",), False),
        ("rd_group1", "input", ("rd_group1",), False),
        ("rd_group2", "input", ("rd_group2",), False),
        ("rd_group3", "input", ("rd_group3",), False),
        ("rd_command", "input", ("rd_*",), False),
        ("mo_command", "input", ("mo_*",), False),
        ("rst_n", "input", ("rst_n",), False),
        ("scan_en", "input", ("scan_en",), False),
        ("scan_in", "input", ("scan_in",), False),
        ("wr_group0", "output", ("wr_group0",), False),
        ("wr_group1", "output", ("wr_group1",), False),
        ("wr_group2", "output", ("wr_group2",), False),
        ("wr_group3", "output", ("wr_group3",), False),
        ("rd_slice", "output", ("rd_slice",), False),
        ("mo_data", "output", ("mo_data",), False),
        ("scan_out", "output", ("scan_out",), False),
    ),
    "insula_trf": (
        ("n_wr_data", "input", ("n_wr_data",), False),
        ("n_wr_command", "input", ("n_wr_*",), False),
        ("n_rd_command", "input", ("n_rd_*",), False),
        ("s_in_data", "input", ("s_in_data",), False),
        ("s_in_command", "input", ("s_in_*",), False),
        ("s_out_command", "input", ("s_out_cmd_*",), False),
        ("s_out_ready", "input", ("s_out_ready",), False),
        ("rst_n", "input", ("rst_n",), False),
        ("scan_en", "input", ("scan_en",), False),
        ("scan_in", "input", ("scan_in",), False),
        ("n_rd_data", "output", ("n_rd_data",), False),
        ("n_rd_data_valid", "output", ("n_rd_data_valid",), False),
        ("ready", "output", ("*_ready",), False),
        ("s_out_data", "output", ("s_out_data",), False),
        ("s_out_valid", "output", ("s_out_valid",), False),
        ("scan_out", "output", ("scan_out",), False),
    ),
}

TSV_HEADER = ("level", "corner", "class", "port", "edge", "figure", "view", "netlist", "difference")


class CheckError(Exception):
    pass


def split_port(name):
    """Base name and bit index of a port, the index -1 for a scalar."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def parse_class(text):
    """One class given on the command line as DIRECTION:NAME:PATTERN[,PATTERN][:optional]."""
    fields = text.split(":")
    if len(fields) not in (3, 4) or fields[0] not in ("input", "output") or not fields[1] or not fields[2]:
        raise argparse.ArgumentTypeError(f"{text}: want DIRECTION:NAME:PATTERN[,PATTERN][:optional]")
    if len(fields) == 4 and fields[3] != "optional":
        raise argparse.ArgumentTypeError(f"{text}: the fourth field can only be 'optional'")
    return fields[1], fields[0], tuple(fields[2].split(",")), len(fields) == 4


def liberty_tree(text):
    """Groups and simple attributes of a Liberty file as nested dictionaries."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    statement = ""
    for token in re.finditer(r'"[^"]*"|[{};\n]|[^"{};\n]+', text):
        piece = token.group(0)
        if piece == "{":
            match = re.fullmatch(r"\s*(\w+)\s*\(\s*(.*?)\s*\)\s*", statement)
            if not match:
                raise CheckError(f"unreadable group header '{statement.strip()}'")
            group = {"kind": match.group(1), "name": match.group(2).strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = ""
        elif piece == "}":
            if len(stack) == 1:
                raise CheckError("a group closes that never opened")
            stack.pop()
            statement = ""
        elif piece in (";", "\n"):
            match = re.fullmatch(r"\s*(\w+)\s*:\s*(.*?)\s*", statement)
            if match:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
            statement = ""
        else:
            statement += piece
    if len(stack) != 1:
        raise CheckError(f"{len(stack) - 1} groups left open")
    return root


def read_view(path, level):
    """The cell's bit ports, its buses and its clock pins, from the view's pin groups."""
    root = liberty_tree(Path(path).read_text())
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{len(libraries)} library groups")
    library = libraries[0]
    types = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == level]
    if len(cells) != 1:
        raise CheckError(f"no cell {level}")

    ports = {}
    buses = {}
    clocks = []
    supplies = []
    for group in cells[0]["groups"]:
        arcs = [child for child in group["groups"] if child["kind"] == "timing"]
        if group["kind"] == "pin" and group["name"] in SUPPLY_PINS and not arcs:
            supplies.append(group["name"])
            continue
        if group["kind"] == "pin":
            members = [(group, group["attributes"].get("direction"))]
        elif group["kind"] == "bus":
            direction = group["attributes"].get("direction")
            members = [(pin, pin["attributes"].get("direction", direction))
                       for pin in group["groups"] if pin["kind"] == "pin"]
            bus_type = types.get(group["attributes"].get("bus_type", ""))
            if bus_type is None:
                raise CheckError(f"bus {group['name']} has no type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            buses[group["name"]] = (first, last, direction)
            if not members:
                step = 1 if last >= first else -1
                members = [({"name": f"{group['name']}[{bit}]", "attributes": {}}, direction)
                           for bit in range(first, last + step, step)]
        elif group["kind"] == "bundle":
            raise CheckError(f"bundle {group['name']} is not read")
        else:
            continue
        for pin, direction in members:
            if direction not in ("input", "output"):
                raise CheckError(f"pin {pin['name']} has direction {direction}")
            ports[pin["name"]] = direction
            if pin["attributes"].get("clock") == "true":
                clocks.append(pin["name"])

    # Gather bracketed pins outside bus groups into buses of their own
    for name, direction in ports.items():
        base, index = split_port(name)
        if index < 0 or base in buses:
            continue
        bits = [split_port(other)[1] for other in ports if split_port(other)[0] == base]
        buses.setdefault(f"\\{base}", (max(bits), min(bits), direction))
    return {"ports": ports, "buses": buses, "clocks": clocks, "supplies": supplies}


def harness_verilog(level, view):
    """A top module with the view's ports, wired straight to one instance of the cell."""
    declarations = []
    connections = []
    names = []
    for name, (first, last, direction) in view["buses"].items():
        if name.startswith("\\"):
            base = name[1:]
            names.append(base)
            declarations.append(f"  {direction} [{first}:{last}] {base};")
            for bit, bit_direction in view["ports"].items():
                if split_port(bit)[0] == base:
                    connections.append(f".\\{bit} ({bit})")
        else:
            names.append(name)
            declarations.append(f"  {direction} [{first}:{last}] {name};")
            connections.append(f".{name}({name})")
    for name, direction in view["ports"].items():
        base, index = split_port(name)
        if index >= 0 and (base in view["buses"] or f"\\{base}" in view["buses"]):
            continue
        names.append(name)
        declarations.append(f"  {direction} {name};")
        connections.append(f".{name}({name})")
    lines = [f"// Harness of the {level} view", f"module {level}_harness ({', '.join(names)});"]
    lines += declarations
    lines.append("")
    lines.append(f"  {level} {HARNESS_INSTANCE} (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def number(text):
    return None if text == "none" else float(text)


def parse_session(text):
    """Read the MEASURE lines of one sta session."""
    session = {"clock": None, "ports": {}, "inputs": {}, "outputs": {}, "limits": {},
               "partitions": [], "spef": [], "parasitics": None, "annotation": None,
               "unannotated": [], "seconds": None, "errors": [], "unparsed": [], "done": False}
    for line in text.splitlines():
        line = line.rstrip()
        if line == "DONE":
            session["done"] = True
        elif line.startswith("MEASURE "):
            try:
                read_measure(session, line.split()[1:])
            except (ValueError, IndexError, KeyError):
                session["unparsed"].append(line)
        elif re.match(r"^(Error|\[ERROR)", line):
            session["errors"].append(line)
    return session


def read_measure(session, fields):
    kind, rest = fields[0], fields[1:]
    if kind == "input":
        session["inputs"][(rest[0], float(rest[1]), float(rest[2]), rest[3])] = (number(rest[4]), number(rest[5]))
    elif kind == "output":
        session["outputs"][(rest[0], float(rest[1]), float(rest[2]), rest[3])] = (
            number(rest[4]), number(rest[5]), number(rest[6]), number(rest[7]))
    elif kind == "slew_limit":
        session["limits"][rest[0]] = (number(rest[1]), int(rest[2]), int(rest[3]))
    elif kind == "port":
        if rest[1] not in ("input", "output"):
            raise ValueError(rest[1])
        session["ports"][rest[0]] = rest[1]
    elif kind == "clock":
        session["clock"] = (rest[0], float(rest[1]), rest[2])
    elif kind == "partition":
        session["partitions"].append((rest[0], rest[1]))
    elif kind == "spef":
        session["spef"].append((rest[0], rest[1]))
    elif kind == "parasitics":
        session["parasitics"] = rest[0]
    elif kind == "annotation":
        session["annotation"] = tuple(int(value) for value in rest[:3])
    elif kind == "unannotated":
        session["unannotated"].append(rest[0])
    elif kind == "seconds":
        session["seconds"] = int(rest[0])
    else:
        raise KeyError(kind)


def session_problems(session, returncode, timed_out, timeout):
    problems = []
    if timed_out:
        problems.append(f"stopped at the {timeout} s time-out")
    elif returncode != 0 or not session["done"]:
        problems.append(f"sta exit {returncode}" + ("" if session["done"] else ", unfinished"))
    if session["errors"]:
        problems.append(session["errors"][0])
    if session["unparsed"]:
        problems.append(f"unparsed line '{session['unparsed'][0]}'")
    if session["done"] and session["clock"] is None:
        problems.append("no clock measured")
    return problems


def environment(sdc_text):
    """The netlist constraints that the harness repeats: global derates and port loads."""
    lines = []
    drivers = 0
    for line in sdc_text.splitlines():
        if line.startswith("set_driving_cell"):
            drivers += 1
        elif line.startswith("set_timing_derate") and "[get_" not in line:
            lines.append(line)
        elif line.startswith("set_load") and "[get_ports " in line:
            lines.append(line)
    return lines, drivers


def classify(ports, classes):
    """The ports of each class, and the data ports of none."""
    members = {name: [] for name, _, _, _ in classes}
    unclassified = []
    for port, direction in ports.items():
        base = split_port(port)[0]
        for name, class_direction, patterns, _ in classes:
            if direction == class_direction and any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                members[name].append(port)
                break
        else:
            unclassified.append(port)
    return members, unclassified


# Figures that pick the worst bits, as an index into a port's numbers and
# whether the largest or the smallest counts
WORST_FIGURES = {"input": ((0, max), (1, max)), "output": ((0, max), (1, min), (2, max), (3, min))}


def sample(ports, direction, session, slews, clock_slews):
    """First, middle and last bit, and the netlist's worst bits over every clock and input slew."""
    ordered = sorted(ports, key=split_port)
    chosen = [ordered[0], ordered[len(ordered) // 2], ordered[-1]]
    table = session["inputs" if direction == "input" else "outputs"]

    # Take the largest setup and hold requirements, or the latest and earliest arrivals and slews
    for index, pick in WORST_FIGURES[direction]:
        worst = {}
        for port in ordered:
            values = [table[key][index] for key in ((port, clock, slew, edge) for clock in clock_slews
                                                    for slew in slews for edge in EDGES)
                      if key in table and table[key][index] is not None]
            if values:
                worst[port] = pick(values)
        if worst:
            chosen.append(pick(worst, key=worst.get))
    return list(dict.fromkeys(chosen))


def slew_name(slew):
    return f"{slew:g}ps"


def clock_suffix(clock_slew):
    """Figure names at 0 ps of clock slew carry no suffix, to keep older records comparable."""
    return "" if clock_slew == 0 else f"_clock{clock_slew:g}ps"


def compare(corner, classes, members, netlist, view, slews, clock_slews, tolerance, slew_tolerance):
    """Every compared item of the sampled ports, class by class."""
    late = corner == "SS"
    items = {}
    for name, direction, _, _ in classes:
        rows = []
        ports = members.get(name, [])
        for port in sample(ports, direction, netlist, slews, clock_slews) if ports else []:
            if direction == "input":
                for clock in clock_slews:
                    for slew in slews:
                        for edge in EDGES:
                            from_netlist = netlist["inputs"].get((port, clock, slew, edge), (None, None))
                            from_view = view["inputs"].get((port, clock, slew, edge), (None, None))
                            for index, check in enumerate(("setup", "hold")):
                                figure = f"{check}_{slew_name(slew)}{clock_suffix(clock)}"
                                rows.append(item(name, port, edge, figure, from_view[index], from_netlist[index],
                                                 tolerance, larger_is_kinder=False))
                rows.append(limit_item(name, port, view["limits"].get(port, (None,))[0],
                                       netlist["limits"].get(port, (None,))[0], slew_tolerance))
                continue

            # Judge the latest arrival and slew at SS, the earliest at FF
            figure = "latest" if late else "earliest"
            index = 0 if late else 1
            for clock in clock_slews:
                for offset, suffix in ((0, ""), (2, "_slew")):
                    for edge in EDGES:
                        rows.append(item(name, port, edge, f"{figure}{suffix}{clock_suffix(clock)}",
                                         worst_output(view, port, clock, edge, slews, index + offset, late),
                                         worst_output(netlist, port, clock, edge, slews, index + offset, late),
                                         tolerance, larger_is_kinder=not late))
        items[name] = rows
    return items


def worst_output(session, port, clock, edge, slews, index, late):
    """The latest or earliest of an output's numbers over every input slew."""
    values = [session["outputs"].get((port, clock, slew, edge), (None,) * 4)[index] for slew in slews]
    if any(value is None for value in values):
        return None
    return max(values) if late else min(values)


def item(name, port, edge, figure, view, netlist, tolerance, larger_is_kinder):
    """One compared figure, with how much kinder the view is in ps."""
    if view is None or netlist is None:
        kindness = None
        passed = False
    else:
        kindness = view - netlist if larger_is_kinder else netlist - view
        passed = kindness <= tolerance
    return {"class": name, "port": port, "edge": edge, "figure": figure, "view": view,
            "netlist": netlist, "kindness": kindness, "passed": passed}


def limit_item(name, port, view, netlist, tolerance_percent):
    """The input slew limit, where a view without a limit is kinder than any netlist limit."""
    if netlist is None:
        kindness = -math.inf if view is not None else 0.0
        passed = True
    elif view is None:
        kindness = math.inf
        passed = False
    else:
        kindness = view - netlist
        passed = kindness <= netlist * tolerance_percent / 100
    return {"class": name, "port": port, "edge": "-", "figure": "slew_limit", "view": view,
            "netlist": netlist, "kindness": kindness, "passed": passed}


def value_text(value):
    if value is None:
        return "none"
    if math.isinf(value):
        return "inf" if value > 0 else "-inf"
    return f"{value:.2f}"


def item_text(row):
    edge = "" if row["edge"] == "-" else f" {row['edge']}"
    return (f"{row['port']} {row['figure']}{edge} {value_text(row['view'])} vs "
            f"{value_text(row['netlist'])} ps")


def worst_item(rows):
    """The failing item that is kindest, or else the kindest item."""
    def rank(row):
        kindness = row["kindness"]
        return (not row["passed"], kindness is None, -math.inf if kindness is None else kindness)
    return max(rows, key=rank)


def sta_session(args, log_path, variables):
    """Run one session of the session script and read it, with whatever kept it from finishing."""
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION_SCRIPT)]
    environment_variables = {key: value for key, value in os.environ.items()
                             if key not in ("SIGNOFF_MODE", "TIMING_MODEL_SDC")}
    environment_variables.update(variables)
    try:
        text, returncode, timed_out = run_sta(command, environment_variables, log_path, args.timeout, "views:")
    except OSError as error:
        text, returncode, timed_out = "", 127, False
        print(f"views: {error}", flush=True)
    session = parse_session(text)
    return session, session_problems(session, returncode, timed_out, args.timeout)


def platform_liberty(level, corner, work):
    """The corner's cell libraries as the platform configuration lists them."""
    variable = CORNER_LIBRARIES[corner]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    config = ROOT / "flow" / level / "config.mk"
    if not config.is_file():
        raise CheckError(f"no flow configuration {config} to take the {corner} libraries from, so give --liberty")
    command = ["make", "--no-print-directory", "-s", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={config}", f"WORK_HOME={work}", f"FLOW_HOME={flow_home}", f"print-{variable}"]
    variables = {key: value for key, value in os.environ.items()
                 if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    try:
        result = subprocess.run(command, capture_output=True, text=True, env=variables, timeout=120, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the platform gave no {variable}: {error}")
    for line in result.stdout.splitlines():
        if line.startswith(f"{variable}: "):
            files = line.split(":", 1)[1].split()
            if files:
                return files
    raise CheckError(f"the platform gave no {variable} (make exit {result.returncode})")


def mentions(path, word):
    """Whether a netlist names a cell, read in blocks to keep memory flat."""
    target = word.encode()
    tail = b""
    with open(path, "rb") as netlist:
        while block := netlist.read(1 << 22):
            if target in tail + block:
                return True
            tail = block[-len(target):]
    return False


def write_tsv(path, level, corner, items):
    lines = ["\t".join(TSV_HEADER)]
    for rows in items.values():
        for row in rows:
            lines.append("\t".join((level, corner, row["class"], row["port"], row["edge"], row["figure"],
                                    value_text(row["view"]), value_text(row["netlist"]),
                                    value_text(row["kindness"]))))
    Path(path).write_text("\n".join(lines) + "\n")


def ports_text(ports):
    """A count of ports with the first few names."""
    names = ", ".join(ports[:5]) + (", ..." if len(ports) > 5 else "")
    return f"{len(ports)} {'port' if len(ports) == 1 else 'ports'} ({names})"


def format_check(name, passed, detail):
    return f"CHECK {name} {'PASS' if passed else 'FAIL'} ({detail})"


def main():
    parser = argparse.ArgumentParser(description="Check that a hand-off Liberty view is no kinder than its netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_LIBRARIES))
    parser.add_argument("--view", required=True, help="the view's Liberty file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the level's flow constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER:NETLIST:SPEF of a partition, read into every instance of MASTER")
    parser.add_argument("--liberty", nargs="+", help="the corner's cell libraries, by default the platform's")
    parser.add_argument("--macro-liberty", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM", f"{MACRO_CELL}.lib"))
    parser.add_argument("--slews", nargs="+", type=float, default=list(DEFAULT_SLEWS), help="input slews in ps")
    parser.add_argument("--clock-slews", nargs="+", type=float, default=list(DEFAULT_CLOCK_SLEWS),
                        help="clock port slews in ps")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--slew-tolerance", type=float, default=1.0, help="percent of the netlist's limit")
    parser.add_argument("--class", dest="classes", action="append", type=parse_class, default=[],
                        help="DIRECTION:NAME:PATTERN[,PATTERN][:optional], in place of the level's table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    level = args.level
    corner = args.corner
    prefix = f"view_{level}_{corner}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    classes = tuple(args.classes) or CLASSES.get(level)
    slews = list(dict.fromkeys(args.slews))
    clock_slews = list(dict.fromkeys(args.clock_slews))
    if min(slews + clock_slews) < 0:
        parser.error("slews cannot be negative")
    checks = []
    figures = []
    items = {}
    report = [f"View timing of {level}, {corner} corner", ""]

    def fail_all(reason):
        checks.append((f"{prefix}_run", False, reason))
        for name, _, _, _ in classes or ():
            checks.append((f"{prefix}_{name}", False, f"not measured, as {prefix}_run failed"))

    def finish():
        lines = [f"FIGURE {name} {value_text(value)}" for name, value in figures]
        lines += [format_check(*check) for check in checks]
        failed = [name for name, passed, _ in checks if not passed]
        lines.append(f"view timing {level} {corner} {'FAIL' if failed else 'PASS'}: "
                     f"{len(checks) - len(failed)} of {len(checks)} checks pass")
        for line in lines:
            print(line, flush=True)
        (out / f"{level}_{corner}.rpt").write_text("\n".join(report + [""] + lines) + "\n")
        write_tsv(out / f"{level}_{corner}_items.tsv", level, corner, items)
        return 1 if failed else 0

    if not classes:
        checks.append((f"{prefix}_run", False, f"no port classes for {level}, so give --class"))
        return finish()

    # Check the inputs
    partitions = []
    for text in args.partition:
        fields = text.split(":")
        if len(fields) != 3 or not all(fields):
            parser.error(f"--partition {text}: want MASTER:NETLIST:SPEF")
        partitions.append(tuple(fields))
    try:
        liberty = args.liberty or platform_liberty(level, corner, out / "platform")
    except CheckError as error:
        fail_all(str(error))
        return finish()
    netlists = [netlist for _, netlist, _ in partitions] + [args.netlist]
    needed = [args.view, args.spef, args.sdc] + netlists + [spef for _, _, spef in partitions] + liberty
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail_all("missing " + ", ".join(missing))
        return finish()
    if any(mentions(netlist, MACRO_CELL) for netlist in netlists):
        if not os.path.isfile(args.macro_liberty):
            fail_all(f"missing {args.macro_liberty}")
            return finish()
        liberty = liberty + [args.macro_liberty]
    report += [f"{'view':<12} {args.view}", f"{'netlists':<12} {' '.join(netlists)}",
               f"{'parasitics':<12} {' '.join([args.spef] + [spef for _, _, spef in partitions])}",
               f"{'constraints':<12} {args.sdc}", f"{'libraries':<12} {' '.join(liberty)}",
               f"{'slews':<12} {', '.join(slew_name(slew) for slew in slews)}",
               f"{'clock slews':<12} {', '.join(slew_name(slew) for slew in clock_slews)}",
               f"{'tolerance':<12} {args.tolerance:g} ps, {args.slew_tolerance:g}% of a slew limit", ""]

    # Write the harness from the view's pin groups
    try:
        view_ports = read_view(args.view, level)
    except (CheckError, OSError, ValueError, KeyError) as error:
        fail_all(f"{args.view}: {error}")
        return finish()
    harness = out / f"{level}_{corner}_harness.v"
    harness.write_text(harness_verilog(level, view_ports))
    print(f"views: {level} {corner}: {len(view_ports['ports'])} view pins, harness {harness}", flush=True)
    if view_ports["supplies"]:
        report.append(f"supply pins left open in the harness: {', '.join(view_ports['supplies'])}")

    # Time the netlist
    print(f"views: {level} {corner}: timing the netlist", flush=True)
    sdc_copy = out / f"{level}_{corner}_constraints.sdc"
    netlist, problems = sta_session(args, out / f"{level}_{corner}_netlist.log", {
        "VIEW_SESSION": "netlist", "VIEW_LEVEL": level, "VIEW_LIBERTY": " ".join(liberty),
        "VIEW_NETLISTS": " ".join(netlists), "VIEW_SPEF": args.spef,
        "VIEW_PARTITIONS": " ".join(f"{master} {spef}" for master, _, spef in partitions),
        "VIEW_SDC": args.sdc, "VIEW_SDC_COPY": str(sdc_copy),
        "VIEW_SLEWS": " ".join(f"{slew:g}" for slew in slews),
        "VIEW_CLOCK_SLEWS": " ".join(f"{slew:g}" for slew in clock_slews),
    })
    if not problems and netlist["annotation"] is None:
        problems.append("no parasitic annotation count")
    elif not problems and (netlist["annotation"][1] or netlist["annotation"][2]):
        _, partial, loaded = netlist["annotation"]
        problems.append(f"drivers without parasitics: {loaded} with loads, {partial} partly annotated")
    if problems:
        fail_all("netlist session: " + "; ".join(problems))
        return finish()
    report.append(f"netlist session: {netlist['seconds']} s, {len(netlist['ports'])} ports, "
                  f"{len(netlist['spef'])} SPEF files, {netlist['annotation'][0]} unannotated drivers without loads")
    for master, instance in netlist["partitions"]:
        report.append(f"partition {instance} from the {master} netlist")

    # Repeat the netlist's derates and loads at the harness
    sdc_text = sdc_copy.read_text() if sdc_copy.is_file() else ""
    environment_lines, drivers = environment(sdc_text)
    if drivers or not sdc_text:
        fail_all(f"{drivers} port drivers left in the constraints" if sdc_text else "no copy of the constraints")
        return finish()
    environment_file = out / f"{level}_{corner}_environment.sdc"
    environment_file.write_text("\n".join(environment_lines) + "\n")
    derates = [line for line in environment_lines if line.startswith("set_timing_derate")]
    report += ["harness derates: " + ("; ".join(derates) if derates else "none"), ""]

    # Time the view in its harness
    print(f"views: {level} {corner}: timing the view", flush=True)
    clock_name, period, clock_port = netlist["clock"]
    view, problems = sta_session(args, out / f"{level}_{corner}_view.log", {
        "VIEW_SESSION": "view", "VIEW_LEVEL": level, "VIEW_LIBERTY": args.view,
        "VIEW_NETLISTS": str(harness), "VIEW_CLOCK": f"{clock_name} {period:g} {clock_port}",
        "VIEW_ENVIRONMENT": str(environment_file), "VIEW_SLEWS": " ".join(f"{slew:g}" for slew in slews),
        "VIEW_CLOCK_SLEWS": " ".join(f"{slew:g}" for slew in clock_slews),
    })
    if problems:
        fail_all("view session: " + "; ".join(problems))
        return finish()
    checks.append((f"{prefix}_run", True,
                   f"netlist and view sessions finished in {netlist['seconds']} and {view['seconds']} s"))

    # Check that both sessions have the same ports and that every data port has a class
    problems = []
    only_netlist = sorted(set(netlist["ports"]) - set(view["ports"]), key=split_port)
    only_view = sorted(set(view["ports"]) - set(netlist["ports"]), key=split_port)
    turned = sorted((port for port in set(netlist["ports"]) & set(view["ports"])
                     if netlist["ports"][port] != view["ports"][port]), key=split_port)
    if only_netlist:
        problems.append(f"{ports_text(only_netlist)} only in the netlist")
    if only_view:
        problems.append(f"{ports_text(only_view)} only in the view")
    if turned:
        problems.append(f"{ports_text(turned)} with another direction in the view")
    if view_ports["clocks"] != [clock_port] or view["clock"][2] != clock_port:
        problems.append(f"the view's clock pins are {', '.join(view_ports['clocks']) or 'none'}, "
                        f"the netlist's clock port is {clock_port}")
    data_ports = {port: direction for port, direction in netlist["ports"].items() if port != clock_port}
    members, unclassified = classify(data_ports, classes)
    if unclassified:
        problems.append(f"{ports_text(sorted(unclassified, key=split_port))} in no class")
    checks.append((f"{prefix}_ports", not problems, "; ".join(problems) or
                   f"{len(netlist['ports'])} ports in both, clock {clock_port}, {clock_name} at {period:g} ps"))

    # Compare the sampled ports class by class
    items = compare(corner, classes, members, netlist, view, slews, clock_slews, args.tolerance,
                    args.slew_tolerance)
    report.append(f"{'Class':<18}{'Ports':>7}{'Sampled':>9}{'Items':>7}{'Failing':>9}  Worst item")
    for name, _, _, optional in classes:
        rows = items[name]
        name_check = f"{prefix}_{name}"
        if not members[name]:
            checks.append((name_check, optional, "no port in the design" + (", optional" if optional else "")))
            report.append(f"{name:<18}{0:>7}{0:>9}{0:>7}{0:>9}  no port")
            continue
        numbers = [row["kindness"] for row in rows if row["kindness"] is not None]
        if numbers:
            figures.append((f"view_kinder_ps_{level}_{corner}_{name}", max(numbers)))
        worst = worst_item(rows)
        failing = sum(not row["passed"] for row in rows)
        checks.append((name_check, failing == 0, item_text(worst)))
        sampled = len({row["port"] for row in rows})
        report.append(f"{name:<18}{len(members[name]):>7}{sampled:>9}{len(rows):>7}{failing:>9}  {item_text(worst)}")
    report.append("")
    report.append("Each item compares the view with the netlist at one port, edge and figure. The difference")
    report.append("in the items file is how much kinder the view is, in ps.")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
