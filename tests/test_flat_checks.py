#!/usr/bin/env python3
# Flat timing check tests

import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks" / "flat"))
sys.path.insert(0, str(ROOT / "tests"))

import flat_timing  # noqa: E402

DESIGN = ROOT / "tests" / "cases" / "flat_design"

from flat_parasitics import write_spef  # noqa: E402

# A scan register on the top's logic clock, with hold delays on its scan
# inputs, a tree builder's dummy load on no net, and the register's unused
# output on a net without loads
SCAN_LOGIC = """  wire scan_qn;
  wire scan_clock;
  wire scan_data_early;
  wire scan_data;
  wire scan_enable_early;
  wire scan_enable;
  HB4xp67_ASAP7_75t_R scan_data_delay0 (.A(scan_in[0]), .Y(scan_data_early));
  HB4xp67_ASAP7_75t_R scan_data_delay1 (.A(scan_data_early), .Y(scan_data));
  HB4xp67_ASAP7_75t_R scan_enable_delay0 (.A(scan_en), .Y(scan_enable_early));
  HB4xp67_ASAP7_75t_R scan_enable_delay1 (.A(scan_enable_early), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R scan_reg (.CLK({clock}), .D(command), .SE(scan_enable), .SI(scan_data), .QN(scan_qn));
  INVx1_ASAP7_75t_R clkload_logic (.A(clk_logic));
"""

# The star parasitics skip bus bits, so the scan input's net is written here
SCAN_NET = """*D_NET scan_in[0] 0.6
*CONN
*P scan_in[0] I
*I scan_data_delay0:A I *D HB4xp67_ASAP7_75t_R
*CAP
1 scan_in[0] 0.3
2 scan_data_delay0:A 0.3
*RES
1 scan_in[0] scan_data_delay0:A 0.03
*END
"""


def failed(checks):
    return {name for name, passed, _ in checks if not passed}


def scan_variant(source, target, clock="clk_logic"):
    """Copy a top netlist with the scan register and the dummy load added."""
    text = Path(source).read_text()
    text = text.replace("endmodule", SCAN_LOGIC.format(clock=clock) + "endmodule")
    Path(target).write_text(text)


def write_top_spef(netlist, target, drop=None):
    """Star parasitics of a top netlist with the scan input's net, less one net if asked."""
    partitions = [DESIGN / "trf_quadrant.v", DESIGN / "trf_coarse_rotator.v"]
    write_spef(netlist, partitions, target)
    text = Path(target).read_text() + SCAN_NET
    if drop:
        text, count = re.subn(rf"^\*D_NET {re.escape(drop)} .*?^\*END\n", "", text,
                              flags=re.MULTILINE | re.DOTALL)
        assert count == 1, f"no net {drop} in {target}"
    Path(target).write_text(text)


def run_check(folder, top, top_spef, out, corners=None):
    """Run the whole check, sta included, and gather its verdicts."""
    command = [sys.executable, str(ROOT / "checks" / "flat" / "flat_timing.py"),
               "--top-netlist", str(folder / top),
               "--quadrant-netlist", str(DESIGN / "trf_quadrant.v"),
               "--rotator-netlist", str(DESIGN / "trf_coarse_rotator.v"),
               "--top-spef", str(folder / top_spef),
               "--quadrant-spef", str(folder / "trf_quadrant.spef"),
               "--rotator-spef", str(folder / "trf_coarse_rotator.spef"),
               "--sdc", str(ROOT / "flow" / "insula_trf" / "constraints.sdc"),
               "--threshold-voltages", "R", "--threads", "1", "--timeout", "300",
               "--links", "ring:link_out", "--out", str(out)]
    if corners:
        command += ["--corners", *corners]
    result = subprocess.run(command, capture_output=True, text=True)
    checks = {}
    for line in result.stdout.splitlines():
        if line.startswith("CHECK "):
            name, verdict = line.split()[1:3]
            checks[name] = verdict
    return result, checks


class SmallDesign:
    """The small design of the same hierarchy, its parasitics and one run of each variant."""

    folder = None

    @classmethod
    def build(cls):
        if cls.folder is not None:
            return
        cls.temporary = tempfile.TemporaryDirectory()
        cls.folder = folder = Path(cls.temporary.name)
        print("flat test: writing the scan variants and star parasitics of the small design", flush=True)
        for name in ("trf_quadrant", "trf_coarse_rotator"):
            (folder / f"{name}.v").write_text((DESIGN / f"{name}.v").read_text())
            write_spef(DESIGN / f"{name}.v", [], folder / f"{name}.spef")
        scan_variant(DESIGN / "insula_trf.v", folder / "insula_trf.v")
        scan_variant(DESIGN / "insula_trf_late_tap.v", folder / "insula_trf_late_tap.v")
        scan_variant(DESIGN / "insula_trf.v", folder / "insula_trf_unclocked.v", clock="scan_clock")
        (folder / "insula_trf_no_scan.v").write_text((DESIGN / "insula_trf.v").read_text())
        for name in ("insula_trf", "insula_trf_late_tap", "insula_trf_unclocked"):
            write_top_spef(folder / f"{name}.v", folder / f"{name}.spef")
        write_top_spef(folder / "insula_trf.v", folder / "insula_trf_lost_net.spef", drop="reset_late")
        write_spef(folder / "insula_trf_no_scan.v", [DESIGN / "trf_quadrant.v", DESIGN / "trf_coarse_rotator.v"],
                   folder / "insula_trf_no_scan.spef")
        print("flat test: small design, all corners", flush=True)
        cls.good = run_check(cls.folder, "insula_trf.v", "insula_trf.spef", cls.folder / "good")
        print("flat test: small design with one quadrant tap two hold buffers late", flush=True)
        cls.late = run_check(cls.folder, "insula_trf_late_tap.v", "insula_trf_late_tap.spef",
                             cls.folder / "late")
        print("flat test: small design with the top SPEF missing one loaded net", flush=True)
        cls.lost_net = run_check(folder, "insula_trf.v", "insula_trf_lost_net.spef",
                                 folder / "lost_net", corners=["slow"])
        print("flat test: small design without scan logic", flush=True)
        cls.no_scan = run_check(folder, "insula_trf_no_scan.v", "insula_trf_no_scan.spef",
                                folder / "no_scan", corners=["slow"])
        print("flat test: small design with a scan register on an undriven clock", flush=True)
        cls.unclocked = run_check(folder, "insula_trf_unclocked.v", "insula_trf_unclocked.spef",
                                  folder / "unclocked", corners=["fast"])


class SessionLogTest(unittest.TestCase):
    """Parser and limits on the session logs of the small design, some of them edited."""

    @classmethod
    def setUpClass(cls):
        SmallDesign.build()

    def judge(self, text, corner, mode, measures=None):
        if measures is None:
            measures = dict(((c, m), items) for c, m, items in flat_timing.SESSIONS)[(corner, mode)]
        session = flat_timing.parse_session(text)
        return flat_timing.judge(session, corner, mode, measures, links=(("ring", "link_out"),))

    def good_text(self):
        return (SmallDesign.folder / "good" / "slow_func.log").read_text()

    def slow_func(self, text=None):
        if text is None:
            text = self.good_text()
        return self.judge(text, "slow", "func")

    def edit(self, pattern, replacement):
        text, count = re.subn(pattern, replacement, self.good_text(), count=1, flags=re.MULTILINE)
        self.assertEqual(count, 1, f"no line matches {pattern}")
        return text

    def test_good_session_passes(self):
        print("flat test: good slow func session", flush=True)
        figures, checks = self.slow_func()
        self.assertEqual(failed(checks), set())
        values = dict(figures)
        for name in ("flat_slow_tap_spread_ps", "flat_slow_insertion_ps", "flat_slow_skew_ps",
                     "flat_slow_func_neighbour_setup_ps", "flat_slow_func_unannotated_drivers"):
            self.assertIn(name, values)

    def test_neighbour_hold_fails(self):
        print("flat test: fast func session with a neighbour hold miss", flush=True)
        text = (SmallDesign.folder / "late" / "fast_func.log").read_text()
        figures, checks = self.judge(text, "fast", "func")
        self.assertIn("flat_fast_func_neighbour_hold", failed(checks))
        self.assertGreater(dict(figures)["flat_fast_func_neighbour_hold_failing"], 0)

    def test_unknown_warning_fails(self):
        text = self.edit(r"^(MEASURE annotation .*)$",
                         "Warning 1650: 6_final.spef line 88, pin u_quadrant2/clk not found.\n\\1")
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_warnings"})

    def test_unfinished_session_fails(self):
        text = self.good_text()
        text = text[:re.search(r"^flat: slow func: .*min paths", text, re.MULTILINE).start()]
        _, checks = self.slow_func(text)
        self.assertIn("flat_slow_func_run", failed(checks))
        self.assertIn("flat_slow_func_neighbour_hold", failed(checks))
        self.assertIn("flat_slow_tap_spread", failed(checks))

    def test_absent_logic_tap_fails(self):
        text = self.edit(r"^MEASURE tap htree_tap_logic/A .*$", "MEASURE tap_missing htree_tap_logic/A")
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_tap_spread"})

    def test_class_without_a_quadrant_fails(self):
        text = self.edit(r"^MEASURE paths max command top u_quadrant3 .*\n", "")
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_command_setup"})

    def test_drivers_without_loads_are_counted_apart(self):
        figures, checks = self.slow_func()
        values = dict(figures)
        self.assertEqual(values["flat_slow_func_unannotated_drivers"], 0)
        self.assertGreaterEqual(values["flat_slow_func_drivers_without_net"], 1)
        self.assertGreaterEqual(values["flat_slow_func_drivers_without_load"], 1)
        self.assertNotIn("flat_slow_func_annotation", failed(checks))

    def test_loaded_unannotated_driver_fails(self):
        text = self.edit(r"^MEASURE annotation_classes (\d+) (\d+) 0 0$", "MEASURE annotation_classes \\1 \\2 1 0")
        text = re.sub(r"^MEASURE annotation (\d+) 0$", lambda match: f"MEASURE annotation {int(match[1]) + 1} 0",
                      text, flags=re.MULTILINE)
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_annotation"})

    def test_unsorted_driver_fails(self):
        text = self.edit(r"^MEASURE annotation (\d+) 0$", "MEASURE annotation 99 0")
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_annotation"})

    def test_failing_link_fails(self):
        text = self.edit(r"^MEASURE link ring u_quadrant1 (\S+) (\d+) \S+ 0$",
                         "MEASURE link ring u_quadrant1 \\1 \\2 -3.00 1")
        figures, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_link_hold"})
        self.assertEqual(dict(figures)["flat_slow_func_link_ring_quadrant1_quadrant2_hold_ps"], -3.0)

    def test_missing_link_fails(self):
        text = self.edit(r"^MEASURE link ring u_quadrant2 .*$", "MEASURE link_missing ring u_quadrant2")
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_link_hold"})

    def test_link_tap_mismatch(self):
        figures, _ = self.slow_func()
        values = dict(figures)
        session = flat_timing.parse_session(self.good_text())
        taps = session["taps"]
        self.assertAlmostEqual(values["flat_slow_func_link_ring_quadrant0_quadrant1_tap_mismatch_ps"],
                               taps["u_quadrant1/clk"] - taps["u_quadrant0/clk"])

    def shift_text(self):
        return (SmallDesign.folder / "good" / "slow_shift.log").read_text()

    def slow_shift(self, text):
        return self.judge(text, "slow", "shift")

    def test_good_shift_session_passes(self):
        figures, checks = self.slow_shift(self.shift_text())
        self.assertEqual(failed(checks), set())
        values = dict(figures)
        self.assertEqual(values["flat_slow_shift_scan_registers"], 1)
        for name in ("scan_en_setup", "scan_en_hold", "scan_in_setup", "scan_in_hold"):
            self.assertIn(f"flat_slow_shift_{name}_ps", values)

    def test_scan_en_held_fails(self):
        text, count = re.subn(r"^MEASURE scan_en_value X$", "MEASURE scan_en_value 1", self.shift_text(),
                              flags=re.MULTILINE)
        self.assertEqual(count, 1)
        _, checks = self.slow_shift(text)
        self.assertEqual(failed(checks), {"flat_slow_shift_scan_en_free"})

    def test_untimed_scan_en_fails(self):
        text, count = re.subn(r"^MEASURE scan_port scan_en \S+ (\S+)$", "MEASURE scan_port scan_en none \\1",
                              self.shift_text(), flags=re.MULTILINE)
        self.assertEqual(count, 1)
        _, checks = self.slow_shift(text)
        self.assertEqual(failed(checks), {"flat_slow_shift_scan_inputs"})

    def test_functional_period_in_shift_fails(self):
        text, count = re.subn(r"^MEASURE clock_period .*$", "MEASURE clock_period 1000.000000",
                              self.shift_text(), flags=re.MULTILINE)
        self.assertEqual(count, 1)
        _, checks = self.slow_shift(text)
        self.assertEqual(failed(checks), {"flat_slow_shift_scan_inputs"})

    def test_many_unannotated_drivers_fail(self):
        text = self.edit(r"^MEASURE annotation (\d+) \d+$", "MEASURE annotation \\1 9")
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_annotation"})

    def test_hierarchical_constraint_pin_fails(self):
        text = self.edit(r"^MEASURE sdc_objects (\d+) 0$",
                         "MEASURE sdc_object hierarchical_pin u_quadrant0/clk\nMEASURE sdc_objects \\1 1")
        _, checks = self.slow_func(text)
        self.assertEqual(failed(checks), {"flat_slow_func_sdc_objects"})


class SmallDesignTest(unittest.TestCase):
    """The whole check, sta included, on the small design."""

    @classmethod
    def setUpClass(cls):
        SmallDesign.build()

    def test_good_design_passes(self):
        result, checks = SmallDesign.good
        self.assertEqual(result.returncode, 0, result.stdout[-3000:] + result.stderr)
        self.assertEqual(len(checks), 85)
        self.assertEqual({verdict for verdict in checks.values()}, {"PASS"})
        self.assertTrue((SmallDesign.folder / "good" / "fast_shift.rpt").is_file())

    def test_worst_paths_are_written_in_full(self):
        paths = (SmallDesign.folder / "good" / "fast_func_paths.rpt").read_text()
        worst = paths.split("Worst min path of class ")[1:]
        self.assertEqual(len(worst), 5)
        for entry in worst:
            self.assertIn("data arrival time", entry)

    def test_late_tap_fails(self):
        result, checks = SmallDesign.late
        self.assertEqual(result.returncode, 1)
        for corner in ("slow", "fast", "typical"):
            self.assertEqual(checks[f"flat_{corner}_tap_spread"], "FAIL")
        self.assertEqual(checks["flat_fast_func_neighbour_hold"], "FAIL")
        self.assertEqual(checks["flat_fast_func_annotation"], "PASS")
        self.assertEqual(checks["flat_fast_func_warnings"], "PASS")

    def test_lost_spef_net_fails(self):
        result, checks = SmallDesign.lost_net
        self.assertEqual(result.returncode, 1)
        self.assertEqual(checks["flat_slow_func_annotation"], "FAIL")
        self.assertEqual(checks["flat_slow_shift_annotation"], "FAIL")
        self.assertIn("1 unannotated drivers with loads", result.stdout)

    def test_design_without_scan_fails(self):
        result, checks = SmallDesign.no_scan
        self.assertEqual(result.returncode, 1)
        self.assertEqual(checks["flat_slow_shift_scan_inputs"], "FAIL")
        self.assertEqual(checks["flat_slow_shift_scan_clocks"], "FAIL")
        self.assertEqual(checks["flat_slow_shift_scan_en_free"], "PASS")
        self.assertEqual(checks["flat_slow_func_annotation"], "PASS")

    def test_unclocked_scan_register_fails(self):
        result, checks = SmallDesign.unclocked
        self.assertEqual(result.returncode, 1)
        self.assertEqual(checks["flat_fast_shift_scan_clocks"], "FAIL")
        self.assertIn("scan_reg", (SmallDesign.folder / "unclocked" / "fast_shift.rpt").read_text())

    def test_missing_parasitics_fail(self):
        print("flat test: small design without the top SPEF", flush=True)
        with tempfile.TemporaryDirectory() as out:
            result, checks = run_check(SmallDesign.folder, "insula_trf.v", "absent_{corner}.spef", out)
            self.assertEqual(result.returncode, 1)
            self.assertEqual(checks["flat_slow_func_inputs"], "FAIL")
            self.assertEqual(checks["flat_fast_shift_inputs"], "FAIL")


if __name__ == "__main__":
    unittest.main()
