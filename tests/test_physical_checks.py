#!/usr/bin/env python3
# Physical target checks on hand-made inputs

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
CHECKS = os.path.join(ROOT, "checks", "physical")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
ASAP7_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from physical_layouts import write_layout  # noqa: E402
from physical_logs import write_hold_logs, write_ir_log  # noqa: E402

BUILD_DATABASE = """
read_lef {tech}
read_lef {cells}
read_lef {partitions}
read_def {definition}
write_db {database}
"""


def case(name):
    return os.path.join(CASES, name)


def database(level):
    return f"build/{level}/results/asap7/{level}/base/6_final.odb"


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(CHECKS, script), *arguments],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class PhysicalCase(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="physical_checks_")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def database(self, name, edit=None, partitions="physical_partitions.lef"):
        """Build a database from a small layout, after an optional text edit."""
        definition = write_layout(name, self.folder)
        if edit:
            with open(definition) as handle:
                text = edit(handle.read())
            with open(definition, "w") as handle:
                handle.write(text)
        database = os.path.join(self.folder, f"{name}.odb")
        script = os.path.join(self.folder, f"{name}.tcl")
        with open(script, "w") as handle:
            handle.write(BUILD_DATABASE.format(
                tech=os.path.join(ASAP7_LEF, "asap7_tech_1x_201209.lef"),
                cells=os.path.join(ASAP7_LEF, "asap7sc7p5t_28_R_1x_220121a.lef"),
                partitions=case(partitions), definition=definition, database=database))
        result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        return database

    def assertCheck(self, outcome, passed, line):
        code, output = outcome
        self.assertEqual(code == 0, passed, output)
        self.assertIn(line, output)


class ChannelTests(PhysicalCase):

    def test_channels_within_limit(self):
        print("channels: 10 um channels", flush=True)
        outcome = run("channels.py", self.database("physical_channels_good"),
                      "--strip", "north", "--strip", "south")
        self.assertCheck(outcome, True, "CHECK plain_channels PASS (10.008 um vs 12.0 um)")

    def test_wide_centre_channel(self):
        print("channels: 13 um centre channel", flush=True)
        outcome = run("channels.py", self.database("physical_channels_wide"),
                      "--strip", "north", "--strip", "south")
        self.assertCheck(outcome, False, "FIGURE channel_u_quadrant1_u_quadrant2_um 13.000")
        self.assertIn("CHECK plain_channels FAIL (13.000 um", outcome[1])

    def test_missing_partition(self):
        print("channels: one quadrant left out", flush=True)

        def drop_quadrant(text):
            lines = [line for line in text.splitlines() if "u_quadrant3" not in line]
            return "\n".join(lines).replace("COMPONENTS 5 ;", "COMPONENTS 4 ;") + "\n"
        outcome = run("channels.py", self.database("physical_channels_good", drop_quadrant))
        self.assertCheck(outcome, False, "found 3 trf_quadrant (wanted 4)")

    def test_missing_database(self):
        print("channels: no database", flush=True)
        outcome = run("channels.py", os.path.join(self.folder, "missing.odb"))
        self.assertCheck(outcome, False, "CHECK plain_channels FAIL (no database")


class HoldBufferTests(PhysicalCase):

    def test_light_hold_repair(self):
        print("hold buffers: 2 of 42 logic cells", flush=True)
        outcome = run("hold_buffers.py", "--level", "trf_quadrant", self.database("physical_cells"),
                      write_hold_logs(self.folder), "4")
        self.assertCheck(outcome, True, "CHECK hold_buffers_trf_quadrant PASS (6.250% vs 10.0%)")
        self.assertIn("FIGURE hold_cells_other_trf_quadrant 2", outcome[1])

    def test_heavy_hold_repair(self):
        print("hold buffers: 8 of 48 logic cells", flush=True)
        outcome = run("hold_buffers.py", "--level", "trf_quadrant", self.database("physical_cells_heavy"),
                      write_hold_logs(self.folder), "4")
        self.assertCheck(outcome, False, "CHECK hold_buffers_trf_quadrant FAIL (21.053% vs 10.0%)")

    def test_assembled_share(self):
        print("hold buffers: four light and one heavy level", flush=True)
        light = self.database("physical_cells")
        heavy = self.database("physical_cells_heavy")
        outcome = run("hold_buffers.py", "--level", "trf_quadrant", light, write_hold_logs(self.folder), "4",
                      "--level", "trf_coarse_rotator", heavy, write_hold_logs(self.folder), "1")
        self.assertCheck(outcome, False, "CHECK hold_buffers_assembled PASS (9.639% vs 10.0%)")

    def test_unrecognised_names(self):
        print("hold buffers: repair logged, cells named otherwise", flush=True)
        database = self.database("physical_cells", lambda text: text.replace("hold", "delay"))
        outcome = run("hold_buffers.py", "--level", "trf_quadrant", database, write_hold_logs(self.folder), "4")
        self.assertCheck(outcome, False, "FAIL (naming not recognised")

    def test_post_route_repair_counted(self):
        print("hold buffers: one cell of repair_timing and one of the post-route repair", flush=True)
        logs = write_hold_logs(self.folder, repair_cells=1, eco_passes=(1, 0))
        outcome = run("hold_buffers.py", "--level", "insula_trf", self.database("physical_cells_mixed"), logs, "1")
        self.assertCheck(outcome, True, "CHECK hold_buffers_insula_trf PASS (6.250% vs 10.0%)")
        self.assertIn("FIGURE hold_cells_from_repair_timing_insula_trf 1", outcome[1])
        self.assertIn("FIGURE hold_cells_from_eco_hold_insula_trf 1", outcome[1])
        self.assertIn("FIGURE hold_cells_other_insula_trf 2", outcome[1])

    def test_post_route_count_not_as_logged(self):
        print("hold buffers: post-route repair logs two cells, one found", flush=True)
        logs = write_hold_logs(self.folder, repair_cells=1, eco_passes=(1, 1))
        outcome = run("hold_buffers.py", "--level", "insula_trf", self.database("physical_cells_mixed"), logs, "1")
        self.assertCheck(outcome, False, "CHECK hold_buffers_insula_trf FAIL (count not as logged vs 10.0%)")
        self.assertIn("the logs report 2 cells of eco_hold, but 1 cells carry its names", outcome[1])

    def test_post_route_cells_unnamed(self):
        print("hold buffers: post-route repair logged, no cell of its names", flush=True)
        logs = write_hold_logs(self.folder, eco_passes=(1,))
        outcome = run("hold_buffers.py", "--level", "insula_trf", self.database("physical_cells"), logs, "1")
        self.assertCheck(outcome, False, "CHECK hold_buffers_insula_trf FAIL (naming not recognised vs 10.0%)")

    def test_path_classes(self):
        print("hold buffers: one hold buffer on a path of each class", flush=True)
        database = self.database("physical_hold_paths", partitions="physical_hold_partitions.lef")
        outcome = run("hold_buffers.py", "--level", "insula_trf", database, write_hold_logs(self.folder), "1")
        self.assertCheck(outcome, True, "CHECK hold_classes_insula_trf PASS (6 hold cells classified)")
        for name in ("data_ports", "scan", "partition_to_partition", "partition_to_top", "top_to_partition", "other"):
            self.assertIn(f"FIGURE hold_cells_{name}_insula_trf 1", outcome[1])
        self.assertIn("FIGURE hold_area_um2_scan_insula_trf 0.06", outcome[1])

    def test_unclassified_hold_cell(self):
        print("hold buffers: a hold buffer that drives nothing", flush=True)

        def cut_scan_input(text):
            return text.replace("- shift_held ( hold2 Y ) ( u_shift_register SI ) ;\n", "") \
                .replace("NETS 11 ;", "NETS 10 ;")
        database = self.database("physical_hold_paths", cut_scan_input, partitions="physical_hold_partitions.lef")
        outcome = run("hold_buffers.py", "--level", "insula_trf", database, write_hold_logs(self.folder), "1")
        self.assertCheck(outcome, False, "CHECK hold_classes_insula_trf FAIL (1 of 6 hold cells unclassified)")
        self.assertIn("cannot classify hold2 is not connected as a buffer", outcome[1])
        self.assertIn("CHECK hold_buffers_insula_trf PASS", outcome[1])

    def test_no_repair_record(self):
        print("hold buffers: no flow logs", flush=True)
        outcome = run("hold_buffers.py", "--level", "trf_quadrant", self.database("physical_cells"),
                      self.folder, "4")
        self.assertCheck(outcome, False, "FAIL (no hold repair record")


class UtilisationTests(PhysicalCase):

    def test_on_target(self):
        print("utilisation: 51.6% against 52%", flush=True)
        outcome = run("utilisation_target.py", "trf_quadrant", self.database("physical_cells"),
                      "--target", "52.0")
        self.assertCheck(outcome, True, "CHECK utilisation_trf_quadrant PASS (51.59%")

    def test_sparse_core(self):
        print("utilisation: core twice as wide", flush=True)
        database = self.database("physical_cells", lambda text: text.replace("DO 84 BY 1", "DO 168 BY 1"))
        outcome = run("utilisation_target.py", "trf_quadrant", database, "--target", "52.0")
        self.assertCheck(outcome, False, "CHECK utilisation_trf_quadrant FAIL (25.79%")


class IrSourceTests(PhysicalCase):

    def test_feeds_in_partition_frame(self):
        print("ir sources: via stacks over a mirrored quadrant", flush=True)
        out = os.path.join(self.folder, "sources")
        code, output = run("ir_sources.py", self.database("physical_feeds"),
                           case("physical_bumps.toml"), out, "--supply", "0.63")
        self.assertEqual(code, 0, output)
        with open(os.path.join(out, "trf_quadrant.u_quadrant2.VDD.vsrc")) as handle:
            self.assertEqual(handle.read(), "35.0000,10.2000,0.0540,0.63\n")
        with open(os.path.join(out, "trf_coarse_rotator.u_coarse_rotator.VSS.vsrc")) as handle:
            self.assertEqual(handle.read(), "25.0000,6.2000,0.0540,0.0\n")
        with open(os.path.join(out, "insula_trf.VSS.vsrc")) as handle:
            self.assertEqual(len(handle.readlines()), 2)

    def test_missing_ground_bumps(self):
        print("ir sources: no VSS bumps", flush=True)
        code, output = run("ir_sources.py", self.database("physical_feeds"),
                           case("physical_bumps_no_vss.toml"), os.path.join(self.folder, "sources"),
                           "--supply", "0.63")
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL no VSS bumps", output)


class IrActivityTests(unittest.TestCase):

    NETLIST = """module trf_quadrant (clk, rd_column, scan_en, scan_in, scan_out, rd_group);
 input clk;
 wire clk;
 input rd_column;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [63:0] rd_group;
 BUFx2_ASAP7_75t_R _001_ (.A(clk), .Y(net1));
endmodule
"""

    @classmethod
    def setUpClass(cls):
        sys.path.insert(0, CHECKS)
        import ir_activity
        cls.activity = ir_activity

    def test_workload_run(self):
        print("ir activity: the run that sign-off takes for power", flush=True)
        plusargs = ["+test=rotations +id=0", "+test=workload", "+test=random +seed=1"]
        design = {"bench": {"plusargs": plusargs}}
        self.assertEqual(self.activity.workload_run(design, {}), "+test=workload")
        design = {"bench": {"plusargs": [plusargs[0], plusargs[2]]}}
        self.assertEqual(self.activity.workload_run(design, {}), "+test=rotations +id=0")
        named = {"power": {"workload": "test=random,seed=1"}}
        self.assertEqual(self.activity.workload_run({"bench": {"plusargs": plusargs}}, named), plusargs[2])
        with self.assertRaises(self.activity.ActivityError):
            self.activity.workload_run({"bench": {"plusargs": plusargs}}, {"power": {"workload": "test=idle"}})

    def test_scan_ports_held(self):
        print("ir activity: scan ports tied off in the netlist's wrapper", flush=True)
        held = self.activity.netlist_only_ports(
            {"inserted": [{"hold": {"scan_en": 0}, "ports": ["scan_in*", "scan_out*"]}]})
        renamed, wrapper = self.activity.shim(self.NETLIST, "trf_quadrant", held)
        self.assertIn("module trf_quadrant_gates (clk,", renamed)
        self.assertIn("  output wire [63:0] rd_group", wrapper)
        self.assertIn("  wire [3:0] scan_in_tie = '0;", wrapper)
        self.assertIn("    .scan_out()", wrapper)
        self.assertNotIn("input wire scan_en", wrapper)

    def test_wrong_module(self):
        print("ir activity: netlist of another level", flush=True)
        with self.assertRaises(self.activity.ActivityError):
            self.activity.shim(self.NETLIST, "trf_coarse_rotator", {})

    def test_missing_netlist(self):
        print("ir activity: no netlist", flush=True)
        folder = tempfile.mkdtemp(prefix="physical_activity_")
        try:
            outcome = run("ir_activity.py", "--design", "designs/trf_quadrant.json",
                          "--config", "signoff/trf_quadrant.toml", "--netlist", os.path.join(folder, "none.v"),
                          "--build", folder, "--out", os.path.join(folder, "trf_quadrant.saif"))
        finally:
            shutil.rmtree(folder)
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_activity FAIL (could not run:", outcome[1])


AT_SS = ("--corner", "SS", "--supply", "0.63")


class IrDropTests(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="physical_ir_")

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def log(self, name):
        return write_ir_log(name, self.folder)

    def test_partition_within_share(self):
        print("ir drop: quadrant at 0.74%", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant"), database("trf_quadrant"), *AT_SS, "--limit", "1.0")
        self.assertEqual(outcome[0], 0, outcome[1])
        self.assertIn("CHECK ir_drop_trf_quadrant_VDD PASS (0.743% vs 1.0%)", outcome[1])
        self.assertIn("FIGURE macro_power_liberty_mw 5.512", outcome[1])
        self.assertIn("worst VDD cell pin hold12/VDD at (30.0, 80.5) um", outcome[1])

    def test_partition_over_share(self):
        print("ir drop: quadrant at 1.2%", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant_over"), database("trf_quadrant"), *AT_SS, "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_drop_trf_quadrant_VDD FAIL (1.200% vs 1.0%)", outcome[1])

    def test_unfinished_run(self):
        print("ir drop: run cut short", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant_unfinished"), database("trf_quadrant"), *AT_SS,
                      "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("did not finish", outcome[1])

    def test_override_not_applied(self):
        print("ir drop: solver saw the Liberty macro power", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant_override"), database("trf_quadrant"), *AT_SS,
                      "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_power_trf_quadrant FAIL (56.200 mW vs 28.000 mW)", outcome[1])

    def test_top_and_sum(self):
        print("ir drop: top at 1.9%, sum with the quadrant", flush=True)
        outcome = run("ir_drop.py", self.log("top"), database("insula_trf"), *AT_SS, "--limit", "2.0",
                      "--partition", self.log("quadrant"), database("trf_quadrant"),
                      "--partition", self.log("rotator"), database("trf_coarse_rotator"))
        self.assertEqual(outcome[0], 0, outcome[1])
        self.assertIn("CHECK ir_drop_sum_VDD PASS (2.643% vs 3.0%)", outcome[1])

    def test_sum_over_limit(self):
        print("ir drop: top at 1.9% over a quadrant at 1.2%", flush=True)
        outcome = run("ir_drop.py", self.log("top"), database("insula_trf"), *AT_SS, "--limit", "2.0",
                      "--partition", self.log("quadrant_over"), database("trf_quadrant"),
                      "--partition", self.log("rotator"), database("trf_coarse_rotator"))
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_drop_insula_trf_VDD PASS (1.900% vs 2.0%)", outcome[1])
        self.assertIn("CHECK ir_drop_sum_VDD FAIL (3.100% vs 3.0%)", outcome[1])

    def test_unsolved_rail(self):
        print("ir drop: top VDD grid not connected", flush=True)
        outcome = run("ir_drop.py", self.log("top_floating"), database("insula_trf"), *AT_SS, "--limit", "2.0",
                      "--partition", self.log("quadrant"), database("trf_quadrant"),
                      "--partition", self.log("rotator"), database("trf_coarse_rotator"))
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_drop_insula_trf_VDD FAIL (no solution vs 2.0%)", outcome[1])
        self.assertIn("CHECK ir_drop_sum_VDD FAIL (no solution vs 3.0%)", outcome[1])
        self.assertIn("CHECK ir_drop_insula_trf_VSS PASS (1.300% vs 2.0%)", outcome[1])

    def test_partitions_on_whole_pins(self):
        print("ir drop: top drew the partitions' current from their whole pins", flush=True)
        outcome = run("ir_drop.py", self.log("top_whole_pins"), database("insula_trf"), *AT_SS, "--limit", "2.0",
                      "--partition", self.log("quadrant"), database("trf_quadrant"),
                      "--partition", self.log("rotator"), database("trf_coarse_rotator"))
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("not from the stack landings", outcome[1])
        self.assertIn("CHECK ir_drop FAIL (unread vs 2.0%)", outcome[1])

    def test_sparse_activity(self):
        print("ir drop: workload activity on 41% of the pins", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant_sparse"), database("trf_quadrant"), *AT_SS, "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_activity_trf_quadrant FAIL (41.0% of 75272 pins annotated vs 95.0%)", outcome[1])
        self.assertIn("CHECK ir_drop_trf_quadrant_VDD PASS (0.743% vs 1.0%)", outcome[1])

    def test_no_activity_file(self):
        print("ir drop: run without the workload's activity", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant_no_activity"), database("trf_quadrant"), *AT_SS,
                      "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("no 'activity' line", outcome[1])

    def test_log_of_another_database(self):
        print("ir drop: log left from a run on another database", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant"),
                      "build/trf_quadrant/results/asap7/trf_quadrant/base/5_route.odb", *AT_SS, "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("is a run on build/trf_quadrant/results/asap7/trf_quadrant/base/6_final.odb", outcome[1])

    def test_typical_corner(self):
        print("ir drop: quadrant solved at TT, 0.7 V", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant_typical"), database("trf_quadrant"), *AT_SS, "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_corner_trf_quadrant FAIL (TT at 0.7 V, solved at 0.7 V vs SS at 0.63 V)", outcome[1])

    def test_corner_not_stated(self):
        print("ir drop: log without its corner", flush=True)
        outcome = run("ir_drop.py", self.log("quadrant_unlabelled"), database("trf_quadrant"), *AT_SS,
                      "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("no 'corner' line", outcome[1])

    def test_missing_log(self):
        print("ir drop: no log", flush=True)
        outcome = run("ir_drop.py", os.path.join(self.folder, "ir_missing.log"), database("trf_quadrant"), *AT_SS,
                      "--limit", "1.0")
        self.assertEqual(outcome[0], 1, outcome[1])
        self.assertIn("CHECK ir_drop FAIL (unread", outcome[1])


if __name__ == "__main__":
    unittest.main(verbosity=2)
