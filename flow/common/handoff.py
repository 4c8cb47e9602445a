#!/usr/bin/env python3
# Hand-off inputs, netlist and manifest

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"handoff: FAIL  {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}; run the level's sign-off first")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("verdict", "inputs", "top"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


def require(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    return path


def judged(report, path, what, signoff):
    """Fail unless sign-off read exactly this file."""
    digest = sha256(require(path, what))
    if digest not in report["inputs"].values():
        fail(f"{what} {path} (sha256 {digest[:16]}) is not the one that the sign-off run "
             f"in {signoff} judged; run that sign-off again or point the hand-off at the judged build")
    print(f"handoff: {what} {path} is the one sign-off judged")
    return digest


def check(arguments):
    for entry in arguments.run:
        variable, _, run = entry.partition("=")
        if not run.strip():
            fail(f"no run named; set {variable} to the run's name in runs/runs.rst")
    report = read_report(arguments.signoff)
    if report["top"] != arguments.level:
        fail(f"the sign-off run in {arguments.signoff} is of {report['top']}, not {arguments.level}")
    print(f"handoff: {arguments.level}: sign-off run in {arguments.signoff}, verdict {report['verdict']}")
    judged(report, arguments.odb, "database", arguments.signoff)
    judged(report, arguments.gds, "GDS", arguments.signoff)
    judged(report, arguments.sdc, "constraints file", arguments.signoff)

    # Sign-off's export of the database and its extracted wires
    layout = os.path.join(arguments.signoff, "layout")
    for name in ("final.odb", "final.v"):
        require(os.path.join(layout, name), f"sign-off layout export {name}")
    for corner in CORNERS:
        require(os.path.join(arguments.signoff, "parasitics", f"{corner}.spef"), f"{corner} SPEF")
    for view in arguments.view:
        judged(report, view, "partition view", arguments.signoff)

    # Each partition's own sign-off must have judged the GDS that the top merged
    for partition in arguments.partition_signoff:
        other = read_report(partition)
        gds = [digest for name, digest in other["inputs"].items() if name.endswith(".gds")]
        if len(gds) != 1:
            fail(f"the sign-off report in {partition} lists {len(gds)} GDS files, expected 1")
        if gds[0] not in report["inputs"].values():
            fail(f"the sign-off run in {partition} judged a {other['top']} GDS that the top's sign-off "
                 f"in {arguments.signoff} did not read")
        require(os.path.join(partition, "layout", "final.v"), f"{other['top']} netlist")
        print(f"handoff: {other['top']}: sign-off run in {partition}, verdict {other['verdict']}, "
              f"same GDS as the top's")
    print(f"handoff: {arguments.level}: inputs complete")


MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)


def assemble(arguments):
    texts = []
    defined = {}
    for path in [arguments.top] + arguments.partition:
        with open(require(path, "netlist")) as handle:
            text = handle.read()
        for name in MODULE.findall(text):
            if name in defined:
                fail(f"module {name} is defined in both {defined[name]} and {path}")
            defined[name] = path
        texts.append(text)
    top_modules = MODULE.findall(texts[0])
    if len(top_modules) != 1:
        fail(f"{arguments.top} defines {len(top_modules)} modules, expected 1")

    # Every partition the top instantiates must be defined exactly once
    for name in arguments.expect:
        if not re.search(rf"^\s*{re.escape(name)}\s+\S+\s*\(", texts[0], re.MULTILINE):
            fail(f"{arguments.top} instantiates no {name}")
        if name not in defined:
            fail(f"no netlist defines {name}")
    with open(arguments.output, "w") as handle:
        for text in texts[1:] + texts[:1]:
            handle.write(text if text.endswith("\n") else text + "\n")
    print(f"handoff: wrote {arguments.output} with modules {', '.join(sorted(defined))}")


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return commit, "dirty" if status.strip() else "clean"


def manifest(arguments):
    if not arguments.run.strip():
        fail(f"no run named for {arguments.level}; set HANDOFF_RUN_{arguments.level} to the run in runs/runs.rst")
    runs = {}
    for entry in arguments.run_for:
        prefix, _, run = entry.partition("=")
        if not prefix or not run.strip():
            fail(f"cannot read --run-for {entry}; expected PREFIX=RUN")
        runs[prefix] = run.strip()
    inputs = []
    for entry in arguments.input:
        what, _, path = entry.partition("=")
        if not path:
            fail(f"cannot read --input {entry}; expected WHAT=PATH")
        inputs.append((what, path))
    for entry in arguments.signoff:
        what, _, folder = entry.partition("=")
        if not folder:
            fail(f"cannot read --signoff {entry}; expected WHAT=FOLDER")
        inputs.append((what, f"{folder}, verdict {read_report(folder)['verdict']}"))
    commit, state = git_state()

    files = []
    for folder, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), arguments.folder)
            if path != "manifest.txt":
                files.append(path)
    if not files:
        fail(f"{arguments.folder} holds no files")
    files.sort()
    for required in arguments.expect:
        if required not in files:
            fail(f"{arguments.folder} has no {required}")

    width = max(len(path) for path in files)
    lines = [f"Hand-off views of {arguments.level}",
             f"commit {commit} ({state})", ""]
    for what, path in inputs:
        lines.append(f"{what}: {path}")
    lines += ["", f"{'file':<{width}}  {'sha256':<64}  run"]
    for path in files:
        run = next((value for prefix, value in runs.items() if path.startswith(prefix)), arguments.run)
        lines.append(f"{path:<{width}}  {sha256(os.path.join(arguments.folder, path))}  {run}")
    with open(os.path.join(arguments.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {arguments.level}: manifest of {len(files)} files at commit {commit[:7]} ({state})")


def main():
    parser = argparse.ArgumentParser(description="Check, assemble and list hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("check", help="check that the inputs are those sign-off judged")
    inputs.add_argument("level")
    inputs.add_argument("--odb", required=True)
    inputs.add_argument("--gds", required=True)
    inputs.add_argument("--sdc", required=True, help="the constraints that sign-off read")
    inputs.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    inputs.add_argument("--run", action="append", default=[], help="VARIABLE=RUN, each must name a run")
    inputs.add_argument("--view", action="append", default=[], help="a partition view the top read")
    inputs.add_argument("--partition-signoff", action="append", default=[],
                        help="a partition's sign-off output folder")
    inputs.set_defaults(handler=check)

    netlist = commands.add_parser("assemble", help="join the top and partition netlists")
    netlist.add_argument("output")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--partition", action="append", default=[])
    netlist.add_argument("--expect", action="append", default=[], help="a module the top instantiates")
    netlist.set_defaults(handler=assemble)

    listing = commands.add_parser("manifest", help="list a level's files")
    listing.add_argument("level")
    listing.add_argument("folder")
    listing.add_argument("--run", required=True)
    listing.add_argument("--run-for", action="append", default=[], help="PREFIX=RUN for files of another run")
    listing.add_argument("--input", action="append", default=[], help="WHAT=PATH of an input")
    listing.add_argument("--signoff", action="append", default=[], help="WHAT=FOLDER of a sign-off run")
    listing.add_argument("--expect", action="append", default=[], help="a file that must be present")
    listing.set_defaults(handler=manifest)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
