#!/usr/bin/env python3
# Hand-off input and netlist checks on doctored inputs

import hashlib
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HANDOFF = os.path.join(ROOT, "flow", "common", "handoff.py")

TOP_NETLIST = """module insula_trf (clk);
 input clk;
 trf_quadrant u_quadrant0 (.clk(clk));
 trf_coarse_rotator u_coarse_rotator (.clk(clk));
endmodule
"""


def run(*arguments):
    result = subprocess.run([sys.executable, HANDOFF, *arguments], cwd=ROOT,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def signed_off_level(folder, level):
    """A results folder and a sign-off folder that judged it."""
    results = os.path.join(folder, "results")
    signoff = os.path.join(folder, "signoff")
    odb = write(os.path.join(results, "6_final.odb"), "database\n")
    gds = write(os.path.join(results, "6_final.gds"), "layout\n")
    sdc = write(os.path.join(folder, "constraints.sdc"), "create_clock\n")
    write(os.path.join(signoff, "layout", "final.odb"), "export\n")
    write(os.path.join(signoff, "layout", "final.v"), f"module {level} ();\nendmodule\n")
    for corner in ("SS", "TT", "FF"):
        write(os.path.join(signoff, "parasitics", f"{corner}.spef"), "*SPEF\n")
    report = {"top": level, "verdict": "PASS",
              "inputs": {name: digest(path) for name, path in
                         (("6_final.odb", odb), ("6_final.gds", gds), ("constraints.sdc", sdc))}}
    write(os.path.join(signoff, "report.json"), json.dumps(report))
    return ["check", level, "--odb", odb, "--gds", gds, "--sdc", sdc, "--signoff", signoff,
            "--run", f"HANDOFF_RUN_{level}=quadrant 0"]


def expect(name, failing, code, output, text):
    if failing:
        ok = code != 0 and text in output
    else:
        ok = code == 0
    print(f"{'PASS' if ok else 'FAIL'}  {name}")
    if not ok:
        print(output)
    return ok


def main():
    results = []
    with tempfile.TemporaryDirectory() as folder:
        check = signed_off_level(folder, "trf_quadrant")
        code, output = run(*check)
        results.append(expect("judged inputs pass", False, code, output, ""))

        # Change the database after sign-off
        with open(check[3], "a") as handle:
            handle.write("patched\n")
        code, output = run(*check)
        results.append(expect("changed database fails", True, code, output, "is not the one"))

    with tempfile.TemporaryDirectory() as folder:
        check = signed_off_level(folder, "trf_quadrant")
        os.remove(os.path.join(folder, "signoff", "parasitics", "FF.spef"))
        code, output = run(*check)
        results.append(expect("missing SPEF fails", True, code, output, "no FF SPEF"))

    with tempfile.TemporaryDirectory() as folder:
        check = signed_off_level(folder, "trf_quadrant")
        check[-1] = "HANDOFF_RUN_trf_quadrant="
        code, output = run(*check)
        results.append(expect("unnamed run fails", True, code, output, "set HANDOFF_RUN_trf_quadrant"))

    with tempfile.TemporaryDirectory() as folder:
        check = signed_off_level(folder, "trf_coarse_rotator")
        check[1] = "trf_quadrant"
        code, output = run(*check)
        results.append(expect("another level's sign-off fails", True, code, output, "not trf_quadrant"))

    with tempfile.TemporaryDirectory() as folder:
        top = write(os.path.join(folder, "top.v"), TOP_NETLIST)
        quadrant = write(os.path.join(folder, "quadrant.v"), "module trf_quadrant (clk);\nendmodule\n")
        rotator = write(os.path.join(folder, "rotator.v"), "module trf_coarse_rotator (clk);\nendmodule\n")
        output_path = os.path.join(folder, "assembled.v")
        assemble = ["assemble", output_path, "--top", top, "--expect", "trf_quadrant",
                    "--expect", "trf_coarse_rotator", "--partition", quadrant]
        code, output = run(*assemble, "--partition", rotator)
        results.append(expect("assembled netlist passes", False, code, output, ""))
        code, output = run(*assemble)
        results.append(expect("missing partition netlist fails", True, code, output,
                              "no netlist defines trf_coarse_rotator"))
        code, output = run(*assemble, "--partition", rotator, "--partition", quadrant)
        results.append(expect("partition given twice fails", True, code, output, "defined in both"))

    print(f"test_handoff: {sum(results)} of {len(results)} cases pass")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
