#!/usr/bin/env python3
# Scan input proof tests

import os
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "checks" / "flat" / "scan_inputs.py"
sys.path.insert(0, str(CHECK.parent))

import scan_inputs  # noqa: E402

# One scan register at the top, whose enable comes from scan_en through a
# buffer, chained into a second one inside a partition
TOP = """module insula_trf (clk, scan_en, scan_in, d, q, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  input d;
  output q;
  output [0:0] scan_out;
  wire se;
  wire data;
  wire qn;
  wire chain;
{extra}  BUFx2_ASAP7_75t_R u_se (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(data), .SE({enable}), .SI({scan}), .QN(qn));
  scan_part u_part (.clk(clk), .scan_en(se), .scan_in(qn), .d(qn), .q(chain));
  INVx1_ASAP7_75t_R u_q (.A(chain), .Y(q));
  assign scan_out[0] = chain;
endmodule
"""

PARTITION = """module scan_part (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q));
endmodule
"""

GOOD = {"extra": "  assign data = d;\n", "enable": "se", "scan": "scan_in[0]"}
VARIANTS = {
    "good": GOOD,
    "gated_data": dict(GOOD, extra="  AND2x2_ASAP7_75t_R u_gate (.A(d), .B(scan_in[0]), .Y(data));\n"),
    "enable_high": dict(GOOD, extra="  wire high;\n  assign data = d;\n  TIEHIx1_ASAP7_75t_R u_tie (.H(high));\n",
                        enable="high"),
    "macro_input": dict(GOOD, extra="  assign data = d;\n"
                                    "  fakeregfile_128x64 u_macro (.wclk(clk), .wen_in(scan_in[0]));\n"),
    "unused_input": dict(GOOD, scan="d"),
}

# Two proofs from the SAT log of a cone, the second one failing on its sink
PROOF_LOG = """SCAN_INPUT 0
SAT proof finished - no model found: SUCCESS!
SCAN_INPUT 1
SAT proof finished - model found: FAIL!
  Signal Name              Dec       Hex           Bin
  ---------------- ----------- --------- -------------
  \\cmp_sink_0                1         1             1
  \\cmp_sink_1                0         0             0
  \\trigger                   1         1             1
"""


def run_check(folder, run, top, *options, partitions=("scan_part.v",), environment=None):
    command = [sys.executable, str(CHECK), "--top-netlist", str(folder / top),
               "--build", str(folder / run), "--timeout", "120", *options]
    for partition in partitions:
        command += ["--partition", str(folder / partition)]
    print(f"scan input test: {run} on {top} {' '.join(options)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    checks = dict(re.findall(r"^CHECK (\S+) (PASS|FAIL)", result.stdout, re.MULTILINE))
    for line in result.stdout.splitlines():
        if line.startswith("CHECK ") or line.startswith("scan_inputs:   "):
            print(f"scan input test:   {line}", flush=True)
    return result, checks


class ScanInputProofTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.temporary = tempfile.TemporaryDirectory()
        cls.folder = Path(cls.temporary.name)
        (cls.folder / "scan_part.v").write_text(PARTITION)
        for name, fields in VARIANTS.items():
            (cls.folder / f"{name}.v").write_text(TOP.format(**fields))

    @classmethod
    def tearDownClass(cls):
        cls.temporary.cleanup()

    def run_name(self):
        return self.id().rsplit(".", 1)[-1]

    def assert_fails(self, result, checks, *names):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(checks.get("scan_inputs"), "FAIL", result.stdout)
        for name in names:
            self.assertEqual(checks.get(name), "FAIL", result.stdout)

    def test_good_design_passes(self):
        result, checks = run_check(self.folder, self.run_name(), "good.v", "--expected-bits", "1")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(checks, {"scan_inputs_bit0": "PASS", "scan_inputs_count": "PASS", "scan_inputs": "PASS"})
        self.assertIn("proven not to change 1 sink", result.stdout)

    def test_gated_data_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "gated_data.v", "--expected-bits", "1")
        self.assert_fails(result, checks, "scan_inputs_bit0")
        self.assertRegex(result.stdout, r"scan_in\[0\] reaches register u_flop next state through .*u_gate")

    def test_enable_tied_high_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "enable_high.v", "--expected-bits", "1")
        self.assert_fails(result, checks, "scan_inputs_bit0")
        self.assertIn("scan_in[0] reaches register u_flop next state", result.stdout)

    def test_macro_input_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "macro_input.v", "--expected-bits", "1")
        self.assert_fails(result, checks, "scan_inputs_bit0")
        self.assertIn("reaches fakeregfile_128x64 u_macro pin wen_in", result.stdout)

    def test_wrong_bit_count_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "good.v")
        self.assert_fails(result, checks, "scan_inputs_count")
        self.assertEqual(checks.get("scan_inputs_bit0"), "PASS", result.stdout)

    def test_missing_partition_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "good.v", "--expected-bits", "1", partitions=())
        self.assert_fails(result, checks)
        self.assertIn("could not run: yosys netlist failed", result.stdout)

    def test_missing_netlist_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "absent.v", "--expected-bits", "1")
        self.assert_fails(result, checks)
        self.assertIn("absent.v not found", result.stdout)

    def test_unused_input_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "unused_input.v", "--expected-bits", "1")
        self.assert_fails(result, checks, "scan_inputs_bit0")
        self.assertIn("no sink with scan_en free either", result.stdout)

    def test_yosys_time_out_fails(self):
        result, checks = run_check(self.folder, self.run_name(), "good.v", "--expected-bits", "1", "--timeout", "0")
        self.assert_fails(result, checks)
        self.assertIn("yosys netlist ran past 0 s", result.stdout)

    def test_missing_yosys_fails(self):
        environment = dict(os.environ, PATH=str(self.folder))
        result, checks = run_check(self.folder, self.run_name(), "good.v", "--expected-bits", "1",
                                   environment=environment)
        self.assert_fails(result, checks)
        self.assertIn("yosys is not on PATH", result.stdout)


class ViewTest(unittest.TestCase):

    def test_view_cut_short_fails(self):
        # The inverter's output wire was left out of the selection
        module = {
            "ports": {"scan_in": {"direction": "input", "bits": [2]}},
            "cells": {"$flatten\\u_inv.$not$1": {"type": "$not", "port_directions": {"A": "input", "Y": "output"},
                                                  "connections": {"A": [2], "Y": [3]}}},
            "netnames": {"scan_in": {"bits": [2]}},
        }
        with self.assertRaisesRegex(scan_inputs.CheckError, "the view stops at cell"):
            scan_inputs.Graph(module).cone(2)
        module["netnames"]["inverted"] = {"bits": [3]}
        cells, sinks, _ = scan_inputs.Graph(module).cone(2)
        self.assertEqual((list(cells), sinks), (["$flatten\\u_inv.$not$1"], []))

    def test_leaf_instance_names(self):
        name = "$flatten\\u_quadrant2.\\g_bank[7].u_bank.write_data[16]$_SDFF_PP0_.$procdff$762"
        self.assertEqual(scan_inputs.instance(name), "u_quadrant2/g_bank[7].u_bank.write_data[16]$_SDFF_PP0_")


class ProofLogTest(unittest.TestCase):

    def test_verdicts_and_sinks(self):
        self.assertEqual(scan_inputs.parse_proofs(PROOF_LOG, [0, 1]), {0: (True, []), 1: (False, [1])})

    def test_proof_without_verdict_fails(self):
        text = PROOF_LOG.replace("SAT proof finished - no model found: SUCCESS!", "")
        with self.assertRaisesRegex(scan_inputs.CheckError, r"no verdict .*scan_in\[0\]"):
            scan_inputs.parse_proofs(text, [0, 1])

    def test_missing_proof_fails(self):
        with self.assertRaisesRegex(scan_inputs.CheckError, "2 of 3 proofs"):
            scan_inputs.parse_proofs(PROOF_LOG, [0, 1, 2])


if __name__ == "__main__":
    unittest.main()
