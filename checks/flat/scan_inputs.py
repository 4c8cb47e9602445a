#!/usr/bin/env python3
# Scan inputs in the functional mode

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "sim"))
from cell_models import ModelError, write_models  # noqa: E402

TOP = "insula_trf"
NAME = "scan_inputs"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MACRO_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

# Cell types that the proof traces through. Every other cell is a sink, so a
# type missing here can only make the check fail.
COMBINATIONAL = {
    "$and", "$or", "$not", "$xor", "$xnor", "$mux", "$pmux", "$pos", "$buf", "$neg",
    "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
}
STATE = {"$dff", "$dlatch"}

SAT_PASS = "SAT proof finished - no model found: SUCCESS!"
SAT_FAIL = "SAT proof finished - model found: FAIL!"


class CheckError(Exception):
    pass


def report(message):
    print(f"{NAME}: {message}", flush=True)


def run_yosys(script, folder, label, arguments):
    script_path = folder / f"{label}.ys"
    log_path = folder / f"{label}.log"
    script_path.write_text(script)
    # Keep Yosys on one thread, because its pool started up to 5 threads with
    # YOSYS_MAX_THREADS at 3 or 4. The full check then takes about 250 s, not 210 s.
    environment = dict(os.environ, YOSYS_MAX_THREADS="1")
    start = time.monotonic()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(script_path)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                env=environment, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys {label} ran past {arguments.timeout} s")
    report(f"yosys {label} took {time.monotonic() - start:.1f} s (log {log_path})")
    if result.returncode != 0:
        errors = [line for line in result.stderr.splitlines() if line.startswith("ERROR")]
        if not errors and log_path.is_file():
            errors = [line for line in log_path.read_text().splitlines() if line.startswith("ERROR")]
        message = errors[-1] if errors else "no message"
        raise CheckError(f"yosys {label} failed with exit code {result.returncode}: {message}")
    return log_path.read_text()


def macro_cells(libraries):
    names = []
    for path in libraries:
        names += re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", Path(path).read_text(), re.MULTILINE)
    if not names:
        raise CheckError("no cell in the macro Liberty")
    return names


def netlist_script(arguments, models, folder):
    """Flatten the assembled design, trace it with scan_en free, then tied to 0."""
    lines = [f"read_verilog -sv {models}"]
    lines += [f"read_liberty -lib {path}" for path in arguments.macro_liberty]
    lines += [
        "read_verilog -sv " + " ".join(str(path) for path in [arguments.top_netlist] + arguments.partition),
        f"hierarchy -check -top {TOP}",
        "proc",
        "flatten -noscopeinfo",
        f"hierarchy -top {TOP}",
        f"select -assert-count 1 {TOP}/i:scan_en",
        f"select -assert-count 1 {TOP}/i:scan_in",
        f"tee -q -o {folder / 'cells.txt'} stat",

        # Keep every register, latch and macro, even one whose output is unused
        "setattr -set keep 1 t:$dff t:$dlatch",
        "setattr -set keep 1 t:* t:$* %d",
        "check -assert",

        # Shift view
        "opt_clean",
        "select w:scan_in %coe* %co1 o:* %u",
        f"write_json -selected {folder / 'shift.json'}",
        "select -clear",

        # Functional view
        f"cd {TOP}",
        "delete -port w:scan_en",
        "connect -nounset -set scan_en 1'b0",
        "cd",
        "opt -keepdc",
        "opt_clean",
        "check -assert",
        "select w:scan_in %coe* %co1 o:* %u",
        f"write_json -selected {folder / 'functional.json'}",
        "select -clear",
    ]
    return "\n".join(lines) + "\n"


def cell_counts(path):
    counts = {}
    in_cells = False
    for line in path.read_text().splitlines():
        if re.match(r"^\s*\d+\s+cells\s*$", line):
            in_cells = True
            continue
        match = re.match(r"^\s*(\d+)\s+(\S+)\s*$", line)
        if in_cells and match:
            counts[match.group(2)] = int(match.group(1))
        elif in_cells and line.strip():
            in_cells = False
    if not counts:
        raise CheckError(f"no cell counts in {path}")
    return counts


def read_module(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        return design["modules"][TOP]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def instance(cell):
    """Leaf instance of a flattened cell, as a/b/c."""
    if cell.startswith("$flatten"):
        cell = cell[len("$flatten"):].rsplit(".$", 1)[0]
    return cell.lstrip("\\").replace(".\\", "/")


class Graph:
    """Cells of one JSON view, indexed by the bits that they read and drive."""

    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.readers = collections.defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} ({cell.get('type')}) has no port directions")
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise CheckError(f"cell {name} port {port} has no direction")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] in ("input", "inout"):
                        self.readers[bit].append((name, port))
                    if directions[port] in ("output", "inout"):
                        self.driver[bit] = name
        ports = module.get("ports", {})
        if "scan_in" not in ports or ports["scan_in"]["direction"] != "input":
            raise CheckError("no scan_in input port in the view")
        self.scan_in = ports["scan_in"]["bits"]
        if not all(isinstance(bit, int) for bit in self.scan_in):
            raise CheckError("scan_in has constant bits in the view")
        self.named = {bit for net in module.get("netnames", {}).values() for bit in net["bits"]}
        self.outputs = {}
        for port, entry in ports.items():
            if entry["direction"] in ("output", "inout"):
                for index, bit in enumerate(entry["bits"]):
                    self.outputs.setdefault(bit, []).append(f"{port}[{index}]")

    def combinational(self, name):
        return self.cells[name]["type"] in COMBINATIONAL

    def cone(self, start):
        """Follow one bit through combinational cells to the sinks that read it."""
        came_from = {start: None}
        cells = {}
        sinks = []
        queue = collections.deque([start])
        while queue:
            bit = queue.popleft()
            for port_name in self.outputs.get(bit, []):
                sinks.append(("output", port_name, bit))
            for name, port in self.readers.get(bit, []):
                if not self.combinational(name):
                    sinks.append((name, port, bit))
                    continue
                if name in cells:
                    continue
                cells[name] = len(cells)
                cell = self.cells[name]
                for out_port, bits in cell["connections"].items():
                    if cell["port_directions"][out_port] == "input":
                        continue
                    for out_bit in bits:
                        # Yosys selects the wire after every cell that it follows, so a
                        # bit without a name is logic that the view does not hold.
                        if isinstance(out_bit, int) and out_bit not in self.named:
                            raise CheckError(f"the view stops at cell {name}, which the trace passes")
                        if isinstance(out_bit, int) and out_bit not in came_from:
                            came_from[out_bit] = (name, bit)
                            queue.append(out_bit)
        return cells, sinks, came_from

    def route(self, cells, bit):
        """Leaf instances of the cone cells that lie between the scan input and one bit."""
        passed = set()
        stack = [bit]
        while stack:
            name = self.driver.get(stack.pop())
            if name not in cells or name in passed:
                continue
            passed.add(name)
            cell = self.cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack += [value for value in bits if isinstance(value, int)]
        return list(dict.fromkeys(instance(name) for name in cells if name in passed))

    def describe(self, sink):
        name, port, _ = sink
        if name == "output":
            return f"output {port}"
        kind = self.cells[name]["type"]
        if "dff" in kind or "dlatch" in kind:
            role = {"D": "next state", "CLK": "clock", "EN": "enable"}.get(port, f"pin {port}")
            return f"{'latch' if 'dlatch' in kind else 'register'} {instance(name)} {role}"
        return f"{kind} {instance(name)} pin {port}"


def cone_module(graph, cells, sink_bits):
    """The combinational cone as its own module, cut at its side inputs and its sinks."""
    driven = set()
    read = set()
    for name in cells:
        cell = graph.cells[name]
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str) and bit not in ("0", "1"):
                    raise CheckError(f"cell {name} has the value {bit} on {port}")
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][port] == "input":
                    read.add(bit)
                else:
                    driven.add(bit)
    side = sorted(read - driven - set(graph.scan_in))
    ports = {"scan_in": {"direction": "input", "bits": graph.scan_in}}
    if side:
        ports["side"] = {"direction": "input", "bits": side}
    for index, bit in enumerate(sink_bits):
        ports[f"sink_{index}"] = {"direction": "output", "bits": [bit]}
    body = {name: {key: graph.cells[name][key] for key in ("type", "parameters", "port_directions", "connections")}
            for name in sorted(cells)}
    netnames = {port: {"hide_name": 0, "bits": entry["bits"]} for port, entry in ports.items()}
    return {"modules": {"scan_cone": {"ports": ports, "cells": body, "netnames": netnames}}}


def proof_script(cone_path, width, bits):
    """Miter of the cone against a copy with its own scan_in, one SAT proof per bit."""
    lines = [
        f"read_json {cone_path}",
        "hierarchy -top scan_cone",
        "check -assert",
        "copy scan_cone scan_cone_alt",
        "cd scan_cone_alt",
        "rename scan_in scan_in_alt",
        f"add -input scan_in {width}",
        "cd scan_cone",
        f"add -input scan_in_alt {width}",
        "cd",
        "miter -equiv -flatten -make_outcmp scan_cone scan_cone_alt scan_miter",
    ]

    # Hold every other bit equal in both copies
    for bit in bits:
        same = []
        if bit > 0:
            same += ["-set", f"in_scan_in_alt[{bit - 1}:0]", f"in_scan_in[{bit - 1}:0]"]
        if bit < width - 1:
            same += ["-set", f"in_scan_in_alt[{width - 1}:{bit + 1}]", f"in_scan_in[{width - 1}:{bit + 1}]"]
        lines.append(f"log SCAN_INPUT {bit}")
        lines.append("sat -prove trigger 0 -show-outputs " + " ".join(same) + " scan_miter")
    return "\n".join(lines) + "\n"


def parse_proofs(log, bits):
    """Verdict and differing sinks of each bit's proof."""
    verdicts = {}
    blocks = re.split(r"^SCAN_INPUT (\d+)$", log, flags=re.MULTILINE)
    for index in range(1, len(blocks) - 1, 2):
        bit, text = int(blocks[index]), blocks[index + 1]
        passed = SAT_PASS in text
        failed = SAT_FAIL in text
        if passed == failed:
            raise CheckError(f"no verdict in the SAT proof of scan_in[{bit}]")
        # A cmp_ output is 1 where both copies agree
        compared = re.findall(r"^\s*\\cmp_sink_(\d+)\s+(\d+)\s", text, re.MULTILINE)
        differing = sorted(int(sink) for sink, value in compared if value == "0")
        if failed and not differing:
            raise CheckError(f"the SAT proof of scan_in[{bit}] failed on no sink")
        verdicts[bit] = (passed, differing)
    if sorted(verdicts) != sorted(bits):
        raise CheckError(f"the SAT log holds {len(verdicts)} of {len(bits)} proofs")
    return verdicts


def prove(arguments):
    for path in [arguments.top_netlist] + arguments.partition + arguments.macro_liberty:
        if not Path(path).is_file():
            raise CheckError(f"{path} not found")
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.json"):
        stale.unlink()

    # Write the cell models
    start = time.monotonic()
    models = folder / "cells.v"
    write_models([str(arguments.top_netlist)] + [str(path) for path in arguments.partition], [], str(models))
    report(f"cell models took {time.monotonic() - start:.1f} s")

    # Flatten and trace both views
    macros = macro_cells(arguments.macro_liberty)
    report(f"flattening {TOP} with {len(arguments.partition)} partition netlists, macros {', '.join(macros)}")
    run_yosys(netlist_script(arguments, models, folder), folder, "netlist", arguments)
    counts = cell_counts(folder / "cells.txt")
    unknown = sorted(kind for kind in counts if kind not in COMBINATIONAL | STATE and kind not in macros)
    if unknown:
        raise CheckError(f"cell types that the proof does not model: {', '.join(unknown)}")
    registers = counts.get("$dff", 0)
    latches = counts.get("$dlatch", 0)
    macro_count = sum(counts.get(name, 0) for name in macros)
    report(f"flat design: {sum(counts.values())} cells, {registers} flip-flops, {latches} latches, "
           f"{macro_count} macros")
    if registers == 0:
        raise CheckError("the flat design holds no flip-flop")

    shift = Graph(read_module(folder / "shift.json"))
    functional = Graph(read_module(folder / "functional.json"))
    width = len(functional.scan_in)
    if len(shift.scan_in) != width:
        raise CheckError("scan_in changed width between the views")
    report(f"{width} scan_in bits, {arguments.expected_bits} expected")
    print(f"FIGURE {NAME}_bits {width}")
    print(f"FIGURE {NAME}_registers {registers}")
    print(f"FIGURE {NAME}_latches {latches}")
    print(f"FIGURE {NAME}_macros {macro_count}")

    # Trace each bit in both views
    results = []
    for bit in range(width):
        _, shift_sinks, _ = shift.cone(shift.scan_in[bit])
        cells, sinks, came_from = functional.cone(functional.scan_in[bit])
        results.append({"shift_sinks": shift_sinks, "cells": cells, "sinks": sinks, "came_from": came_from})

    # Prove the bits whose cone still reaches a sink through logic
    to_prove = [bit for bit, result in enumerate(results)
                if any(came_from_cell(result, sink) for sink in result["sinks"])]
    verdicts = {}
    sink_bits = []
    if to_prove:
        cells = set().union(*(results[bit]["cells"] for bit in to_prove))
        sink_bits = sorted({sink[2] for bit in to_prove for sink in results[bit]["sinks"]
                            if came_from_cell(results[bit], sink)})
        cone_path = folder / "cone.json"
        cone_path.write_text(json.dumps(cone_module(functional, cells, sink_bits), indent=1))
        report(f"proving {len(to_prove)} bits on a cone of {len(cells)} cells and {len(sink_bits)} sink bits")
        verdicts = parse_proofs(run_yosys(proof_script(cone_path, width, to_prove), folder, "proof", arguments),
                                to_prove)
    return functional, shift, results, verdicts, sink_bits


def came_from_cell(result, sink):
    """True when a sink is fed through logic rather than by the scan input itself."""
    return result["came_from"].get(sink[2]) is not None


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def judge(arguments, graph, shift, results, verdicts, sink_bits):
    width = len(results)
    failures = 0
    cone_cells = 0
    for bit, result in enumerate(results):
        label = f"scan_in[{bit}]"
        cone_cells += len(result["cells"])
        direct = [sink for sink in result["sinks"] if not came_from_cell(result, sink)]
        _, differing = verdicts.get(bit, (True, []))
        reached = direct + [sink for sink in result["sinks"]
                            if came_from_cell(result, sink) and sink_bits.index(sink[2]) in differing]
        if reached:
            verdict = "FAIL"
            detail = f"reaches {counted(len(reached), 'sink')} with scan_en at 0"
        elif bit in verdicts:
            verdict = "PASS"
            detail = (f"leaves {counted(len(result['cells']), 'cell')} with scan_en at 0, "
                      f"proven not to change {counted(len(result['sinks']), 'sink')}")
        else:
            verdict = "PASS"
            detail = "has no load left with scan_en at 0"

        # Guard against a vacuous proof
        shift_sinks = result["shift_sinks"]
        if not shift_sinks:
            verdict = "FAIL"
            detail += ", but no sink with scan_en free either"
        elif len(shift_sinks) == 1:
            detail += f", with scan_en free it reaches {shift.describe(shift_sinks[0])}"
        else:
            detail += f", with scan_en free it reaches {len(shift_sinks)} sinks"
        failures += verdict == "FAIL"
        print(f"CHECK {NAME}_bit{bit} {verdict} ({label} {detail})", flush=True)
        for sink in reached:
            route = ", ".join(graph.route(result["cells"], sink[2])) or "no cell"
            report(f"  {label} reaches {graph.describe(sink)} through {route}")

    print(f"FIGURE {NAME}_cone_cells {cone_cells}")
    count_ok = width == arguments.expected_bits
    print(f"CHECK {NAME}_count {'PASS' if count_ok else 'FAIL'} "
          f"({counted(width, 'scan_in bit')} vs {arguments.expected_bits} expected)")
    return failures, count_ok


def main():
    parser = argparse.ArgumentParser(
        description="Prove that no scan_in bit reaches a register or an output with scan_en at 0.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition, repeatable")
    parser.add_argument("--macro-liberty", action="append", default=None,
                        help=f"Liberty of a macro read as a black box, repeatable (default {MACRO_LIBERTY})")
    parser.add_argument("--expected-bits", type=int, default=24)
    parser.add_argument("--build", required=True, help="folder for models, scripts, views and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each yosys run")
    arguments = parser.parse_args()
    if arguments.macro_liberty is None:
        arguments.macro_liberty = [str(MACRO_LIBERTY)]

    start = time.monotonic()
    try:
        graph, shift, results, verdicts, sink_bits = prove(arguments)
    except (CheckError, ModelError, OSError, KeyError, TypeError, ValueError) as error:
        report(f"error: {error}")
        print(f"CHECK {NAME} FAIL (could not run: {error})", flush=True)
        return 1
    failures, count_ok = judge(arguments, graph, shift, results, verdicts, sink_bits)
    width = len(results)
    print(f"FIGURE {NAME}_seconds {time.monotonic() - start:.0f}")
    reasons = []
    if failures:
        reasons.append(f"{failures} of {counted(width, 'scan_in bit')} failed")
    if not count_ok:
        reasons.append(f"{counted(width, 'scan_in bit')} vs {arguments.expected_bits} expected")
    if reasons:
        print(f"CHECK {NAME} FAIL ({' and '.join(reasons)})", flush=True)
        return 1
    print(f"CHECK {NAME} PASS (none of {counted(width, 'scan_in bit')} reaches a register or an output "
          f"with scan_en at 0)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
