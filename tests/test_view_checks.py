#!/usr/bin/env python3
# View timing check tests

import csv
import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "views" / "view_timing.py"
sys.path.insert(0, str(CHECK.parent))
sys.path.insert(0, str(ROOT / "tests"))

import view_timing  # noqa: E402
from flat_parasitics import write_spef  # noqa: E402

CASES = ROOT / "tests" / "cases"
NETLIST = CASES / "view_design.v"
SDC = CASES / "view_design.sdc"
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [LIBRARY_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
           LIBRARY_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
CLASSES = ["--class", "input:data:din", "--class", "output:result:dout"]
EDGES = view_timing.EDGES

# The harness applies the late cell derate of view_design.sdc to the view's
# clock-to-output arcs, so an arc is moved by the arrival difference over it.
LATE_DERATE = 1.05

# The plain view, as write_timing_model gives it from the netlist session
MODEL_SCRIPT = """foreach liberty $::env(MODEL_LIBERTY) { read_liberty $liberty }
read_verilog $::env(MODEL_NETLIST)
link_design view_design
read_spef $::env(MODEL_SPEF)
set ::env(TIMING_MODEL_SDC) 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
write_timing_model -library_name view_design_SS -cell_name view_design $::env(MODEL_OUT)
"""

# A spare input pin that the netlist does not have
SPARE_PIN = """    pin("spare") {
      direction : input;
      capacitance : 1.0;
    }
"""


def run_check(folder, name, view, extra=(), spef=None):
    """Run the whole check, both sta sessions, and gather its verdicts and items."""
    spef = spef or folder / "view_design.spef"
    out = folder / name
    command = [sys.executable, str(CHECK), "--level", "view_design", "--corner", "SS",
               "--view", str(view), "--netlist", str(NETLIST), "--spef", str(spef), "--sdc", str(SDC),
               "--out", str(out), "--liberty", *map(str, LIBERTY), "--threads", "1", "--timeout", "120",
               *CLASSES, *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    checks = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^CHECK (\S+) (PASS|FAIL) \((.*)\)$", line)
        if match:
            checks[match[1]] = (match[2], match[3])
    items = {}
    tsv = out / "view_design_SS_items.tsv"
    if tsv.is_file():
        with open(tsv, newline="") as table:
            for row in csv.DictReader(table, delimiter="\t"):
                items[(row["port"], row["edge"], row["figure"])] = row
    return result, checks, items


def number(text):
    return float(text)


def figure(items, pin, edge, name, clock, column="netlist"):
    """One number of the check's items, by figure name at a clock slew."""
    return number(items[(pin, edge, f"{name}{view_timing.clock_suffix(clock)}")][column])


def edit_tables(text, pin, kinds, edit):
    """The view with the named tables of one pin rewritten by edit(kind, template, indices, rows)."""
    start = text.index(f'pin("{pin}")')
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]

    def replace(match):
        if match["kind"] not in kinds:
            return match[0]
        indices = re.findall(r'index_\d\("([^"]*)"\)', match["indices"])
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match["values"])]
        template, indices, rows = edit(match["kind"], match["template"], indices, rows)
        indent = match["indent"]
        lines = [f"{match['kind']}({template}) {{"]
        lines += [f'{indent}index_{place}("{index}");' for place, index in enumerate(indices, 1)]
        values = ", ".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows)
        lines.append(f"{indent}values({values});")
        return "\n".join(lines)

    edited = re.sub(r'(?P<kind>\w+)\((?P<template>\w+)\) \{\n(?P<indices>(?:\s*index_\d\("[^"]*"\);\n)*)'
                    r'(?P<indent>\s*)values\((?P<values>[^;]*)\);', replace, block)
    assert edited != block, f"no {' or '.join(kinds)} table at {pin}"
    return text[:start] + edited + text[end:]


def shifted(text, pin, kinds, shift):
    """The view with every entry of the named tables at one pin moved by shift ps."""
    return edit_tables(text, pin, kinds, lambda kind, template, indices, rows: (
        template, indices, [[value + shift for value in row] for row in rows]))


def netlist_view(plain, items, slews, clock_slews, limit):
    """The plain view moved onto the netlist's own figures at every clock slew, with an input slew limit."""
    clock_index = ", ".join(f"{slew:.1f}" for slew in clock_slews)
    data_index = ", ".join(f"{slew:.1f}" for slew in slews)
    load_index = re.search(r'lu_table_template\(template_1\) \{\n.*?index_1\("([^"]*)"\)', plain, re.DOTALL)[1]
    templates = ("  lu_table_template(clock_data_slews) {\n    variable_1 : related_pin_transition;\n"
                 "    variable_2 : constrained_pin_transition;\n"
                 f'    index_1("{clock_index}");\n    index_2("{data_index}");\n  }}\n'
                 "  lu_table_template(clock_slew_load) {\n    variable_1 : input_net_transition;\n"
                 "    variable_2 : total_output_net_capacitance;\n"
                 f'    index_1("{clock_index}");\n    index_2("{load_index}");\n  }}\n')
    text = plain.replace("  lu_table_template(template_1) {", templates + "  lu_table_template(template_1) {", 1)

    # Replace the scalar checks by the netlist's requirements
    lines = []
    pin = check = None
    values_next = False
    for line in text.split("\n"):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, check = match[1], None
        match = re.search(r"timing_type : (setup|hold)_rising;", line)
        if match:
            check = match[1]
        if pin and pin.startswith("din") and re.match(r"\s*direction : input;", line):
            lines += [line, f"      max_transition : {limit:.1f};"]
            continue
        match = re.match(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$", line)
        if match and check:
            names = [f"{check}_{view_timing.slew_name(slew)}" for slew in slews]
            rows = [", ".join(f"{figure(items, pin, match[2], name, clock):.3f}" for name in names)
                    for clock in clock_slews]
            lines.append(f"{match[1]}{match[2]}_constraint(clock_data_slews) {{")
            lines.append(f"{match[1]}  index_1(\"{clock_index}\");")
            lines.append(f"{match[1]}  index_2(\"{data_index}\");")
            lines.append(f"{match[1]}  values(" + ", ".join(f'"{row}"' for row in rows) + ");")
            values_next = True
            continue
        if values_next and re.match(r"^\s*values\(", line):
            values_next = False
            continue
        lines.append(line)
    text = "\n".join(lines)

    # Move each clock-to-output row onto the netlist's arrival and slew at its clock slew
    def move_rows(pin):
        def edit(kind, template, indices, rows):
            assert len(rows) == 1, f"{kind} at {pin} is not one row of loads"
            edge = "rise" if "rise" in kind else "fall"
            moved = []
            for clock in clock_slews:
                if kind.startswith("cell_"):
                    shift = (figure(items, pin, edge, "latest", clock)
                             - figure(items, pin, edge, "latest", clock, "view")) / LATE_DERATE
                else:
                    shift = (figure(items, pin, edge, "latest_slew", clock)
                             - figure(items, pin, edge, "latest_slew", clock, "view"))
                moved.append([value + shift for value in rows[0]])
            return "clock_slew_load", [clock_index, indices[0]], moved
        return edit

    for pin in sorted({port for port, _, name in items if name == "latest"}):
        text = edit_tables(text, pin, ("cell_rise", "cell_fall", "rise_transition", "fall_transition"),
                           move_rows(pin))
    return text


class SmallDesign:
    """The plain view of the small design and one run of the check on each variant."""

    folder = None

    @classmethod
    def build(cls):
        if cls.folder is not None:
            return
        cls.temporary = tempfile.TemporaryDirectory()
        cls.folder = folder = Path(cls.temporary.name)

        print("view test: writing star parasitics of the small design", flush=True)
        spef = folder / "view_design.spef"
        write_spef(NETLIST, [], spef)

        print("view test: writing the plain view with write_timing_model", flush=True)
        script = folder / "model.tcl"
        script.write_text(MODEL_SCRIPT)
        cls.plain = folder / "view_design_SS.lib"
        variables = dict(os.environ, MODEL_LIBERTY=" ".join(map(str, LIBERTY)), MODEL_NETLIST=str(NETLIST),
                         MODEL_SPEF=str(spef), MODEL_SDC=str(SDC), MODEL_OUT=str(cls.plain))
        subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], env=variables,
                       capture_output=True, text=True, timeout=120)
        assert cls.plain.is_file(), "write_timing_model wrote no view"

        print("view test: plain view", flush=True)
        cls.plain_run = run_check(folder, "plain", cls.plain)

        print("view test: view with the netlist's own figures", flush=True)
        slews = list(view_timing.DEFAULT_SLEWS)
        clock_slews = list(view_timing.DEFAULT_CLOCK_SLEWS)
        cls.matched = folder / "matched_SS.lib"
        cls.matched.write_text(netlist_view(cls.plain.read_text(), cls.plain_run[2], slews, clock_slews, 320.0))
        cls.matched_run = run_check(folder, "matched", cls.matched, ("--class", "input:spare:spare*:optional"))

        print("view test: view with one output 20 ps early", flush=True)
        kinder = folder / "kinder_SS.lib"
        kinder.write_text(shifted(cls.matched.read_text(), "dout[1]", ("cell_rise", "cell_fall"), -20.0))
        cls.kinder_run = run_check(folder, "kinder", kinder)

        print("view test: view with one output slew 20 ps short", flush=True)
        sharp = folder / "sharp_SS.lib"
        sharp.write_text(shifted(cls.matched.read_text(), "dout[1]", ("rise_transition", "fall_transition"), -20.0))
        cls.sharp_run = run_check(folder, "sharp", sharp)

        print("view test: view with a pin that the netlist lacks", flush=True)
        spare = folder / "spare_SS.lib"
        text = cls.matched.read_text()
        spare.write_text(text.replace('    pin("clk") {', SPARE_PIN + '    pin("clk") {', 1))
        cls.spare_run = run_check(folder, "spare", spare)

        print("view test: missing view", flush=True)
        cls.missing_run = run_check(folder, "missing", folder / "absent_SS.lib")

        print("view test: SPEF without the net of one input buffer", flush=True)
        lost_net = folder / "lost_net.spef"
        text, count = re.subn(r"^\*D_NET data1 .*?^\*END\n", "", spef.read_text(), flags=re.MULTILINE | re.DOTALL)
        assert count == 1, "no net data1 in the SPEF"
        lost_net.write_text(text)
        cls.lost_net_run = run_check(folder, "lost_net", cls.matched, spef=lost_net)

        print("view test: sta that stops at once, and one that runs out of time", flush=True)
        cls.stopped_run = run_check(folder, "stopped", cls.matched, ("--sta", "false"))
        cls.late_run = run_check(folder, "late", cls.matched, ("--timeout", "0"))


class ViewCheckTest(unittest.TestCase):
    """The check on plain, matched and edited views of the small design."""

    @classmethod
    def setUpClass(cls):
        SmallDesign.build()

    def test_plain_view_fails_at_large_input_slew(self):
        result, checks, items = SmallDesign.plain_run
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(checks["view_view_design_SS_data"][0], "FAIL")
        for edge in ("rise", "fall"):
            row = items[("din[0]", edge, "setup_541ps")]
            self.assertGreater(number(row["difference"]), 50.0, row)
        self.assertEqual(items[("din[0]", "-", "slew_limit")]["view"], "none")

    def test_plain_view_fails_at_clock_slew(self):
        result, checks, items = SmallDesign.plain_run
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("latest_clock40ps", checks["view_view_design_SS_result"][1])
        for edge in EDGES:
            self.assertLess(number(items[("dout[0]", edge, "latest")]["difference"]), 2.0)
            self.assertGreater(number(items[("dout[0]", edge, "latest_clock40ps")]["difference"]), 10.0)
            self.assertLess(abs(number(items[("din[0]", edge, "hold_0ps")]["difference"])), 5.0)
            self.assertGreater(number(items[("din[0]", edge, "hold_0ps_clock40ps")]["difference"]), 10.0)
        report = (SmallDesign.folder / "plain" / "view_design_SS.rpt").read_text()
        self.assertIn("clock slews  0ps, 40ps", report)

    def test_matched_view_passes(self):
        result, checks, items = SmallDesign.matched_run
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertTrue(all(verdict == "PASS" for verdict, _ in checks.values()), checks)
        self.assertIn("view_view_design_SS_spare", checks)
        self.assertIn("view_kinder_ps_view_design_SS_data", result.stdout)
        figures = [row["figure"] for row in items.values()]
        for name in ("setup_0ps", "hold_250ps", "setup_541ps", "slew_limit", "latest", "latest_slew",
                     "setup_250ps_clock40ps", "hold_541ps_clock40ps", "latest_clock40ps", "latest_slew_clock40ps"):
            self.assertIn(name, figures)

    def assert_only_result_fails(self, run, worst):
        """The run fails on the output class alone, with the given worst item first."""
        result, checks, _ = run
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(checks["view_view_design_SS_data"][0], "PASS")
        verdict, detail = checks["view_view_design_SS_result"]
        self.assertEqual(verdict, "FAIL")
        self.assertTrue(detail.startswith(worst), detail)

    def test_kinder_output_fails(self):
        self.assert_only_result_fails(SmallDesign.kinder_run, "dout[1] latest")
        items = SmallDesign.kinder_run[2]
        self.assertGreater(number(items[("dout[1]", "rise", "latest")]["difference"]), 18.0)
        self.assertLess(number(items[("dout[0]", "rise", "latest")]["difference"]), 2.0)

    def test_short_output_slew_fails(self):
        self.assert_only_result_fails(SmallDesign.sharp_run, "dout[1] latest_slew")
        items = SmallDesign.sharp_run[2]
        for edge in EDGES:
            self.assertGreater(number(items[("dout[1]", edge, "latest_slew")]["difference"]), 18.0)
            self.assertGreater(number(items[("dout[1]", edge, "latest_slew_clock40ps")]["difference"]), 18.0)
            self.assertLess(number(items[("dout[1]", edge, "latest")]["difference"]), 2.0)
            self.assertLess(number(items[("dout[0]", edge, "latest_slew")]["difference"]), 2.0)

    def test_pin_missing_from_netlist_fails(self):
        result, checks, _ = SmallDesign.spare_run
        self.assertEqual(result.returncode, 1, result.stdout)
        verdict, detail = checks["view_view_design_SS_ports"]
        self.assertEqual(verdict, "FAIL")
        self.assertIn("spare", detail)

    def test_missing_view_fails(self):
        result, checks, _ = SmallDesign.missing_run
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertEqual(checks["view_view_design_SS_run"][0], "FAIL")
        self.assertIn("missing", checks["view_view_design_SS_run"][1])
        self.assertEqual(checks["view_view_design_SS_data"][0], "FAIL")
        self.assertEqual(checks["view_view_design_SS_result"][0], "FAIL")

    def test_unannotated_net_fails(self):
        result, checks, _ = SmallDesign.lost_net_run
        self.assertEqual(result.returncode, 1, result.stdout)
        verdict, detail = checks["view_view_design_SS_run"]
        self.assertEqual(verdict, "FAIL")
        self.assertIn("drivers without parasitics: 1 with loads", detail)

    def test_failed_sessions_fail(self):
        for result, checks, _ in (SmallDesign.stopped_run, SmallDesign.late_run):
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertEqual(checks["view_view_design_SS_run"][0], "FAIL")
            self.assertEqual(checks["view_view_design_SS_data"][0], "FAIL")
        self.assertIn("unfinished", SmallDesign.stopped_run[1]["view_view_design_SS_run"][1])
        self.assertIn("time-out", SmallDesign.late_run[1]["view_view_design_SS_run"][1])


class ClassTest(unittest.TestCase):
    """Port classes and sampling without sta."""

    def test_first_matching_class_wins(self):
        ports = {"wr_group[0]": "input", "wr_valid": "input", "wr_tile[1]": "input", "rd_group[3]": "output"}
        members, unclassified = view_timing.classify(ports, view_timing.CLASSES["trf_quadrant"])
        self.assertEqual(members["wr_group"], ["wr_group[0]"])
        self.assertEqual(sorted(members["wr_command"]), ["wr_tile[1]", "wr_valid"])
        self.assertEqual(members["rd_group"], ["rd_group[3]"])
        self.assertEqual(unclassified, [])

    def test_top_ready_outputs_leave_the_data_valid(self):
        ports = {"n_rd_data[7]": "output", "n_rd_data_valid": "output", "n_rd_ready": "output",
                 "s_out_ready": "input", "s_out_cmd_half": "input"}
        members, _ = view_timing.classify(ports, view_timing.CLASSES["insula_trf"])
        self.assertEqual(members["n_rd_data"], ["n_rd_data[7]"])
        self.assertEqual(members["n_rd_data_valid"], ["n_rd_data_valid"])
        self.assertEqual(members["ready"], ["n_rd_ready"])
        self.assertEqual(members["s_out_ready"], ["s_out_ready"])
        self.assertEqual(members["s_out_command"], ["s_out_cmd_half"])

    def test_sample_takes_the_ends_the_middle_and_the_worst(self):
        ports = [f"bus[{index}]" for index in range(10)]
        session = {"inputs": {}}
        for index, port in enumerate(ports):
            for edge in EDGES:
                session["inputs"][(port, 0.0, 0.0, edge)] = (10.0 + (50.0 if index == 3 else 0.0),
                                                              5.0 + (20.0 if index == 7 else 0.0))
        chosen = view_timing.sample(ports, "input", session, [0.0], [0.0])
        self.assertEqual(chosen, ["bus[0]", "bus[5]", "bus[9]", "bus[3]", "bus[7]"])

    def test_sample_counts_every_clock_slew(self):
        ports = [f"bus[{index}]" for index in range(10)]
        session = {"inputs": {}, "outputs": {}}
        for index, port in enumerate(ports):
            for clock in (0.0, 40.0):
                hold = 5.0 + (20.0 if index == 6 and clock else 0.0) + (10.0 if index == 2 and not clock else 0.0)
                slew = 80.0 + (300.0 if index == 4 and clock else 0.0)
                for edge in EDGES:
                    session["inputs"][(port, clock, 0.0, edge)] = (10.0, hold)
                    session["outputs"][(port, clock, 0.0, edge)] = (100.0, 90.0, slew, 80.0)
        self.assertIn("bus[6]", view_timing.sample(ports, "input", session, [0.0], [0.0, 40.0]))
        self.assertNotIn("bus[6]", view_timing.sample(ports, "input", session, [0.0], [0.0]))
        self.assertIn("bus[4]", view_timing.sample(ports, "output", session, [0.0], [0.0, 40.0]))

    def test_ff_judges_the_earliest_arrival_and_slew(self):
        classes = (("result", "output", ("q",), False),)
        netlist = {"outputs": {}}
        view = {"outputs": {}}
        for clock in (0.0, 40.0):
            for edge in EDGES:
                netlist["outputs"][("q", clock, 0.0, edge)] = (200.0, 150.0, 80.0, 60.0)
                view["outputs"][("q", clock, 0.0, edge)] = (200.0, 150.0, 80.0, 70.0 if clock else 60.0)
        for corner, failing in (("FF", {"earliest_slew_clock40ps"}), ("SS", set())):
            rows = view_timing.compare(corner, classes, {"result": ["q"]}, netlist, view, [0.0], [0.0, 40.0],
                                       2.0, 1.0)["result"]
            prefix = "earliest" if corner == "FF" else "latest"
            self.assertEqual({row["figure"] for row in rows},
                             {prefix, f"{prefix}_slew", f"{prefix}_clock40ps", f"{prefix}_slew_clock40ps"})
            self.assertEqual({row["figure"] for row in rows if not row["passed"]}, failing, corner)

    def test_unbalanced_liberty_fails(self):
        with self.assertRaises(view_timing.CheckError):
            view_timing.liberty_tree('library (x) {\n  cell ("y") {\n    area : 1;\n}\n')


if __name__ == "__main__":
    unittest.main()
