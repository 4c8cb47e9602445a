#!/usr/bin/env python3
# Workload activity for the drop analysis

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "checks", "sim"))
from cell_models import ModelError, write_models  # noqa: E402

HARNESS = "ir_activity_harness"
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;\s]+)\s*;", re.MULTILINE)


class ActivityError(Exception):
    pass


def report(message):
    print(f"ir_activity: {message}", flush=True)


def workload_run(design, configuration):
    """Plusargs of the run whose activity sign-off takes for power."""
    plusargs = design["bench"]["plusargs"]
    if not plusargs:
        raise ActivityError("the bench lists no run")
    wanted = configuration.get("power", {}).get("workload")
    if wanted:
        for run in plusargs:
            name = ",".join(word.lstrip("+") for word in run.split())
            if wanted in (run, name) or set(wanted.split()) <= set(run.split()):
                return run
        raise ActivityError(f"no bench run matches the workload '{wanted}'")
    for run in plusargs:
        if "workload" in run:
            return run
    return plusargs[0]


def netlist_only_ports(configuration):
    """Port patterns that the flow adds, with the value each input is held at."""
    held = {}
    for inserted in configuration.get("inserted", []):
        for pattern in inserted.get("ports", []):
            held.setdefault(pattern, 0)
        for pattern, value in inserted.get("hold", {}).items():
            held[pattern] = value
    return held


def shim(netlist_text, level, held):
    """Rename the netlist's module and wrap it in the RTL's ports."""
    header = re.search(r"^module\s+" + re.escape(level) + r"\s*\(", netlist_text, re.MULTILINE)
    if not header:
        raise ActivityError(f"the netlist has no module {level}")
    body_end = netlist_text.find("endmodule", header.end())
    ports = PORT.findall(netlist_text[header.end():body_end])
    if not ports:
        raise ActivityError(f"no port declarations in module {level}")
    renamed = netlist_text[:header.start()] + f"module {level}_gates (" + netlist_text[header.end():]

    # Keep the RTL's ports and tie the flow's own
    outer = []
    ties = []
    connections = []
    for direction, width, name in ports:
        width = f"{width.strip()} " if width else ""
        tied = [value for pattern, value in held.items() if fnmatch.fnmatchcase(name, pattern)]
        if not tied:
            outer.append(f"  {direction} wire {width}{name}")
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            connections.append(f"    .{name}()")
        else:
            ties.append(f"  wire {width}{name}_tie = '{1 if tied[0] else 0};")
            connections.append(f"    .{name}({name}_tie)")
    wrapper = [f"module {level} (", ",\n".join(outer), ");", *ties, f"  {level}_gates gates (",
               ",\n".join(connections), "  );", "endmodule", ""]
    return renamed, "\n".join(wrapper)


def run(command, log_path, label, timeout, cwd=None):
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise ActivityError(f"{label} ran past {timeout} s")
    report(f"{label} took {time.monotonic() - start:.1f} s (log {log_path})")
    with open(log_path, errors="replace") as log:
        output = log.read()
    if result.returncode != 0:
        print(output[-2000:], flush=True)
        raise ActivityError(f"{label} failed with exit code {result.returncode}")
    return output


def simulate(arguments):
    if shutil.which("verilator") is None:
        raise ActivityError("verilator is not on PATH")
    with open(arguments.design) as handle:
        design = json.load(handle)
    with open(arguments.config, "rb") as handle:
        configuration = tomllib.load(handle)
    level = design["top"]
    plusargs = workload_run(design, configuration)
    period_ns = design["clocks"][0]["period_ns"]
    report(f"{level}: bench run '{plusargs}' at {period_ns} ns")

    # Simulate the partitions as their RTL, as sign-off does at the top
    partitions = []
    if arguments.partition_rtl:
        top_module = re.compile(r"^\s*module\s+" + re.escape(level) + r"\b", re.MULTILINE)
        for path in design["files"]:
            with open(os.path.join(ROOT, path)) as handle:
                if not top_module.search(handle.read()):
                    partitions.append(os.path.join(ROOT, path))
    for path in [arguments.netlist, *partitions, arguments.macro_model]:
        if not os.path.isfile(path):
            raise ActivityError(f"{path} not found")
    os.makedirs(arguments.build, exist_ok=True)

    # Wrap the netlist in the RTL's ports
    with open(arguments.netlist) as handle:
        renamed, wrapper = shim(handle.read(), level, netlist_only_ports(configuration))
    gates = os.path.join(arguments.build, f"{level}_gates.v")
    with open(gates, "w") as handle:
        handle.write(renamed)
        handle.write("\n")
        handle.write(wrapper)

    # Model the kit cells and dump the whole bench
    models = os.path.join(arguments.build, "cells.v")
    write_models([arguments.netlist, *partitions], [], models)
    saif = os.path.abspath(arguments.out)
    harness = os.path.join(arguments.build, f"{HARNESS}.sv")
    with open(harness, "w") as handle:
        handle.write(f"module {HARNESS};\n  {design['bench']['top']} tb ();\n"
                     f"  initial begin\n    $dumpfile(\"{saif}\");\n    $dumpvars(0, tb.dut);\n  end\nendmodule\n")

    # Build and run the workload
    # Yosys names most cells with a leading underscore, which Verilator leaves
    # out of its traces unless told otherwise.
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    objects = os.path.join(arguments.build, "obj")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "--top-module", HARNESS, "--Mdir", objects, "-o", "bench",
               f"-I{os.path.join(ROOT, 'tb')}", f"-I{os.path.join(ROOT, 'rtl')}",
               "-Wno-PINNOTFOUND", gates, *partitions, arguments.macro_model, models, *bench_files, harness]
    run(command, os.path.join(arguments.build, "verilator.log"), "verilator build", arguments.timeout)
    if os.path.exists(saif):
        os.remove(saif)
    output = run([os.path.join(objects, "bench"), *plusargs.split(), f"+period_ns={period_ns:g}"],
                 os.path.join(arguments.build, "run.log"), "workload run", arguments.timeout, cwd=ROOT)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or "BENCH FAIL" in output or lines[-1].strip() != "BENCH PASS":
        raise ActivityError(f"the workload run did not pass (last line: {lines[-1] if lines else 'none'})")
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        raise ActivityError(f"the run wrote no activity file at {saif}")
    duration = re.search(r"\(DURATION\s+(\d+)\)", open(saif).read(4096))
    report(f"{level}: activity of '{plusargs}' in {saif}")
    return plusargs, duration.group(1) if duration else "unknown"


def main():
    parser = argparse.ArgumentParser(description="Write the workload activity of a level's final netlist as SAIF.")
    parser.add_argument("--design", required=True, help="the level's design description (JSON)")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--partition-rtl", action="store_true",
                        help="simulate the partitions as the RTL of the design description")
    parser.add_argument("--macro-model", default=os.path.join(ROOT, "sim/fakeregfile_128x64.sv"))
    parser.add_argument("--build", required=True, help="folder for the models, objects and logs")
    parser.add_argument("--out", required=True, help="SAIF file to write")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    arguments = parser.parse_args()

    try:
        plusargs, duration = simulate(arguments)
    except (ActivityError, ModelError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report(f"error: {error}")
        print(f"CHECK ir_activity FAIL (could not run: {error})", flush=True)
        return 1
    print(f"FIGURE ir_activity_duration {duration}")
    print(f"CHECK ir_activity PASS (run '{plusargs}')", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
