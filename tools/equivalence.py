#!/usr/bin/env python3
# =============================================================================
# equivalence.py : eqcheck job of a layout netlist against the RTL
# =============================================================================

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

# eqcheck exit codes
EQUIVALENT = 0
DIFFERENT = 1
NAMES = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
         4: "job, library or reference refused", 5: "tool could not run"}


def fail(message):
    print(f"equivalence: FAIL  {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sources", required=True, help="file list of the RTL")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", required=True, help="inner stages written by synthesis")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--signoff", required=True, help="sign-off configuration with [[inserted]]")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-time budget, seconds")
    parser.add_argument("--synthesis-exe", default="gatesyn")
    parser.add_argument("--equivalence-exe", default="eqcheck")
    parser.add_argument("--expect-difference", action="store_true")
    return parser.parse_args()


def read_sources(list_file):
    sources = []
    for line in open(list_file):
        for word in re.sub(r"//.*|#.*", "", line).split():
            if word.startswith(("+", "-")):
                fail(f"{list_file}: option {word} is not passed to the reference")
            sources.append(word)
    if not sources:
        fail(f"{list_file} names no source")
    return sources


# -----------------------------------------------------------------------------
# Scan as the sign-off configuration inserts it
# -----------------------------------------------------------------------------

def inserted(signoff_file):
    with open(signoff_file, "rb") as handle:
        tables = tomllib.load(handle).get("inserted", [])
    if not tables:
        fail(f"{signoff_file} has no [[inserted]] table")
    holds = {}
    patterns = []
    for table in tables:
        for name, value in table.get("hold", {}).items():
            if not re.fullmatch(r"\w+", name) or value not in (0, 1):
                fail(f"hold {name} = {value} is not a port held at 0 or 1")
            holds[name] = value
        patterns += table.get("ports", [])
    return holds, patterns


def output_ports(text):
    return re.findall(r"^\s*output\s+(?:\[[^]]+\]\s+)?(\w+)\s*;", text, re.M)


# The inserted outputs become inner wires, so that the chains keep their loads.
def remove_outputs(text, names):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]+\]\s+)?{name}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            fail(f"the netlist declares no output {name}")
    return text


def main():
    options = arguments()
    root = os.getcwd()

    # eqcheck refuses a design file reached through a symbolic link (build/
    # is one) or lying in its own folder, so it runs in the real folder and
    # the job names its inputs one folder below.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "inputs")

    design = json.load(open(options.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    holds, patterns = inserted(options.signoff)

    # -------------------------------------------------------------------------
    # Inputs, one folder below the job
    # -------------------------------------------------------------------------

    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    libraries = []
    for library in options.libs:
        copy = os.path.join(inputs, os.path.basename(library))
        if copy in libraries:
            fail(f"two libraries named {os.path.basename(library)}")
        shutil.copyfile(library, copy)
        libraries.append(copy)
    shutil.copytree(options.stages, os.path.join(inputs, "stages"))

    netlist = open(options.netlist).read()
    removed = [name for name in output_ports(netlist) if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    open(os.path.join(inputs, "netlist.v"), "w").write(remove_outputs(netlist, removed))
    physical = len(re.findall(r"^ \w+ \S+\s*\(\);", netlist, re.M))

    # -------------------------------------------------------------------------
    # Reference from the RTL
    # -------------------------------------------------------------------------

    command = [options.synthesis_exe, "ref", "--top", top, "-o", os.path.join(inputs, "reference.v"),
               "--findings", os.path.join(inputs, "reference.findings")]
    for library in libraries:
        command += ["--lib", library]
    for name in removed:
        command += ["--remove-port", name]
    command += read_sources(options.sources)
    result = subprocess.run(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(work, "reference.log"), "w").write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"the reference could not be written (exit {result.returncode})")
    kinds = {}
    for line in open(os.path.join(inputs, "reference.findings")):
        if line.strip():
            kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1

    # -------------------------------------------------------------------------
    # Job
    # -------------------------------------------------------------------------

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    relative = [os.path.relpath(library, work) for library in libraries]
    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(relative)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}",
        "hints: ['inputs/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    print(f"equivalence: {os.path.basename(options.netlist)} against {top} RTL in {work}")
    print(f"  clocks {', '.join(clocks)}; held {', '.join(f'{name}={value}' for name, value in holds.items())}; "
          f"outputs removed {', '.join(removed) or 'none'}")
    print(f"  reference findings: {', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}")

    # -------------------------------------------------------------------------
    # Proof
    # -------------------------------------------------------------------------

    try:
        result = subprocess.run([options.equivalence_exe, "--config", "job.yaml"], cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=options.budget + 300)
    except subprocess.TimeoutExpired:
        fail(f"no verdict after {options.budget + 300} s")
    open(os.path.join(work, "eqcheck.out"), "w").write(result.stdout)
    verdicts = re.findall(r"Verdict: (.*)", result.stdout)
    print(f"  {verdicts[-1] if verdicts else 'no verdict line'}")

    try:
        report = json.load(open(os.path.join(work, "report.json")))
    except (OSError, ValueError) as error:
        print(result.stdout[-3000:])
        fail(f"exit {result.returncode} ({NAMES.get(result.returncode, 'unknown')}), no report: {error}")

    counted = report.get("counted", {})
    comparison = report.get("comparison", {})
    resources = report.get("resources", {})
    dropped = counted.get("instances_dropped", [None, None])
    stores = counted.get("stores", [None, None])
    rows = [
        ("verdict", f"{report.get('verdict')} (exit {result.returncode}, {NAMES.get(result.returncode, 'unknown')})"),
        ("outputs compared", counted.get("outputs_compared")),
        ("macro pins compared", counted.get("box_pins_compared")),
        ("registers (RTL, netlist)", f"{stores[0]}, {stores[1]}"),
        ("instances dropped", f"{dropped[0]} in the RTL, {dropped[1]} in the netlist, "
                              f"which has {physical} without pins"),
        ("differences", comparison.get("differences_found")),
        ("wall time", f"{resources.get('wall_s', 0):.1f} s of {options.budget} s, {options.threads} threads"),
        ("peak memory", f"{resources.get('peak_rss_mb')} MB"),
    ]
    for name, value in rows:
        print(f"  {name:<26} {value}")
    for difference in comparison.get("differences", [])[:4]:
        print(f"  differs at {difference.get('golden')} after {difference.get('frames')} clocks")

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------

    if options.expect_difference:
        if result.returncode == DIFFERENT and comparison.get("differences_found", 0) > 0:
            print("equivalence: PASS  the wrong netlist was told apart from the RTL")
            return
        fail(f"the wrong netlist gave exit {result.returncode}, not a difference")

    if result.returncode != EQUIVALENT or report.get("verdict") != "EQUIVALENT":
        fail(f"exit {result.returncode} ({NAMES.get(result.returncode, 'unknown')})")
    # Spare cells need no setting: with scan_en held a spare flop drives only
    # the next scan input, and spare gates drive nothing. Tap cells have no
    # pins and are the only instances the tool may drop.
    if dropped != [0, physical]:
        fail(f"the tool dropped {dropped[1]} netlist instances, but only {physical} have no pins")
    print("equivalence: PASS")


if __name__ == "__main__":
    main()
