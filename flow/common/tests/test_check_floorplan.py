#!/usr/bin/env python3
# Floorplan check on doctored inputs

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
CHECK = os.path.join(ROOT, "flow", "common", "check_floorplan.py")
TARGETS = os.path.join(ROOT, "flow", "trf_quadrant", "floorplan_targets.json")

# Turn the first bank upright, so that its pins face away from its slot partner.
TURN_MACRO = """
import odb, sys
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setPlacementStatus("FIRM")
        break
odb.write_db(database, sys.argv[2])
"""

# Cut the supply pin of the first standard cell from its net.
CUT_SUPPLY = """
import odb, sys
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    supplies = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "POWER"]
    if supplies:
        supplies[0].disconnect()
        break
odb.write_db(database, sys.argv[2])
"""


def run_check(targets, extra=()):
    result = subprocess.run([sys.executable, CHECK, targets, *extra], cwd=ROOT,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def run_script(script, arguments):
    result = subprocess.run([sys.executable, script, *arguments], cwd=ROOT,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def doctored_database(folder, name, edit, database):
    script = os.path.join(folder, f"{name}.py")
    with open(script, "w") as handle:
        handle.write(edit)
    doctored = os.path.join(folder, f"{name}.odb")
    subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, database, doctored],
                   check=True, capture_output=True)
    return doctored


def doctored_targets(folder, change):
    with open(TARGETS) as handle:
        targets = json.load(handle)
    change(targets)
    path = os.path.join(folder, "targets.json")
    with open(path, "w") as handle:
        json.dump(targets, handle)
    return path


def main():
    with open(TARGETS) as handle:
        database = os.path.join(ROOT, json.load(handle)["database"])
    if not os.path.isfile(database):
        sys.exit(f"FAIL  no placed database at {database}: run the flow through placement first")

    failed = []

    def expect(name, wanted_pass, outcome, says):
        code, output = outcome
        passed = code == 0
        good = passed == wanted_pass and (wanted_pass or says in output)
        print(f"{'ok  ' if good else 'FAIL'}  {name}: check {'passed' if passed else 'failed'}", flush=True)
        if not good:
            print(output)
            failed.append(name)

    with tempfile.TemporaryDirectory() as folder:
        print("running the check on the placed quadrant", flush=True)
        expect("clean database", True, run_check(TARGETS), "")

        def raise_target(targets):
            targets["utilisation"]["target_pct"] = 70.0
        expect("utilisation target doctored", False,
               run_check(doctored_targets(folder, raise_target)), "FAIL  utilisation")

        def move_links(targets):
            targets["pins"]["rules"][0]["layer"] = "M6"
        expect("link pin layer doctored", False,
               run_check(doctored_targets(folder, move_links)), "FAIL  pin sides and layers")

        config = os.path.join(folder, "config.mk")
        with open(os.path.join(ROOT, "flow", "trf_quadrant", "config.mk")) as source:
            text = source.read().replace("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7")
        with open(config, "w") as handle:
            handle.write(text)
        expect("routing layer setting doctored", False,
               run_check(TARGETS, ["--config", config]), "FAIL  setting MAX_ROUTING_LAYER")

        turned = doctored_database(folder, "turned", TURN_MACRO, database)
        expect("macro orientation doctored", False,
               run_check(TARGETS, ["--odb", turned]), "orientation: R0, wanted MY")

        cut = doctored_database(folder, "cut_supply", CUT_SUPPLY, database)
        expect("supply pin doctored", False,
               run_check(TARGETS, ["--odb", cut]), "FAIL  supply pins connected")

        vt_share = os.path.join(ROOT, "flow", "common", "vt_share.py")
        expect("SLVT share on the placed quadrant", True,
               run_script(vt_share, [database]), "")
        expect("SLVT limit doctored", False,
               run_script(vt_share, [database, "--max-pct", "5"]), "FAIL  SLVT share")

        expect("database missing", False,
               run_check(TARGETS, ["--odb", os.path.join(folder, "missing.odb")]), "no database")

    if failed:
        sys.exit(f"{len(failed)} cases wrong: {', '.join(failed)}")
    print("all cases behaved", flush=True)


if __name__ == "__main__":
    main()
