#!/usr/bin/env python3
"""Run one stage of the flow when the content of its inputs has changed."""

import argparse
import hashlib
import os
import shlex
import subprocess
import sys

import yaml

CHECKOUT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "repair", "final"]

# Stage names of the ORFS variable list that each of our stages covers
ORFS_STAGES = {
    "synth": {"synth"},
    "floorplan": {"floorplan"},
    "place": {"place"},
    "cts": {"cts"},
    "grt": {"grt"},
    "route": {"route"},
    "repair": {"repair"},
    "final": {"final"},
}

# The synthesized netlist does not depend on the constraints (the ABC clock
# period is set on its own), so they count from the floorplan, which takes them in.
# Variables that the ORFS list leaves out would otherwise count in every stage, so
# that a new clock-tree setting would start the flow again from synthesis. Ours
# and the corner lists get the first stage that reads them.
MOVED = {
    "SDC_FILE": ["floorplan"],
    "FLOW_CONSTRAINTS": ["cts"],
    "SCAN_RESTITCH_TCL": ["cts"],
    "CLOCK_STAGE_TCL": ["cts"],
    "CLOCK_TREE_TCL": ["cts"],
    "CLOCK_TREE_BASE_TCL": ["cts"],
    "CLOCK_REPAIR_TCL": ["cts"],
    "CLOCK_TRUNK_CENTRE": ["cts"],
    "CLOCK_TRUNK_GAPS": ["cts"],
    "CLOCK_PKT_OFFSET": ["cts"],
    "GRT_MAX_FANOUT": ["grt"],
    "GRT_SETUP_MARGIN": ["grt"],
    "ROUTE_CORNERS_PY": ["repair"],
    "ROUTE_REPAIR_TCL": ["repair"],
    "ROUTE_ECO_TCL": ["repair"],
    "ROUTE_SWAP_TCL": ["repair"],
    "NET_NAMES_TCL": ["repair"],
    "ROUTE_REPAIR_ROUTING": ["repair"],
    "CORNERS": ["floorplan"],
    "SLOW_LIB_FILES": ["floorplan"],
    "FAST_LIB_FILES": ["floorplan"],
    "WAYS": ["synth"],
    "RTL_PACKAGES": ["synth"],
}

# Variables that name the run rather than its content. ORFS fills the RESULTS_
# lists from the files already in the results folder, so a finished layout
# would otherwise change the key of every stage (run r18).
IGNORED = {"WORK_HOME", "FLOW_DIR", "LOG_DIR", "FLOW_SCRIPTS", "PROJECT_DIR", "TABLE_MACRO", "QUEUE_MACRO", "OBJECTS_DIR", "REPORTS_DIR", "RESULTS_DIR", "FLOW_HOME",
           "DESIGN_CONFIG", "DESIGN_DIR", "SCRIPTS_DIR", "UTILS_DIR", "PLATFORM_DIR",
           "NUM_CORES", "OPENROAD_ARGS", "OPENROAD_CMD", "YOSYS_FLAGS", "TIME_CMD", "GALLERY_REPORT",
           "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V"}


def read_variables(vars_file):
    values = {}
    with open(vars_file) as handle:
        for line in handle:
            if not line.startswith("export "):
                continue
            name, _, value = line[len("export "):].rstrip("\n").partition("=")
            try:
                words = shlex.split(value)
            except ValueError:
                words = [value]
            values[name] = " ".join(words)
    return values


def file_digest(path, cache):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def stage_key(stage, values, stage_lists, previous_key):
    wanted = ORFS_STAGES[stage]
    digest = hashlib.sha256(previous_key.encode())
    cache = {}

    # Paths into the flow folder name the run, and the files there are results of
    # earlier stages, which the previous key already stands for. So the key is the
    # same in every flow folder, and a file that a stage writes for itself (the
    # clock period of synthesis) does not change the key once it exists.
    # Paths into the checkout are written from its root, so that a second
    # checkout of the same commit finds the same keys.
    work = values.get("WORK_HOME", "").rstrip("/")
    roots = [(work, "$WORK_HOME")] if work else []
    roots += [(root, "$CHECKOUT") for root in sorted({CHECKOUT, os.path.realpath(CHECKOUT)}, key=len, reverse=True)]

    def portable(text):
        for root, label in roots:
            text = text.replace(root + "/", label + "/")
        return text

    for name in sorted(values):
        if name in IGNORED:
            continue
        stages = MOVED.get(name, stage_lists.get(name))
        if stages and "All stages" not in stages and not (wanted & set(stages)):
            continue
        value = values[name]
        digest.update(f"{name}={portable(value)}\n".encode())
        for word in value.split():
            if work and word.startswith(work + "/"):
                continue
            if os.path.isfile(word):
                digest.update(f"{portable(word)}:{file_digest(word, cache)}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--vars", required=True, help="vars.sh written by ORFS 'make vars'")
    parser.add_argument("--stamps", required=True, help="folder of the stage keys")
    parser.add_argument("--output", required=True, help="database that the stage leaves")
    own, _, command = " ".join(map(shlex.quote, sys.argv[1:])).partition(" -- ")
    args = parser.parse_args(shlex.split(own))
    command = shlex.split(command)
    if not command:
        sys.exit("give the command that runs the stage after --")

    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as handle:
        stage_lists = {name: entry.get("stages") for name, entry in yaml.safe_load(handle).items()}
    values = read_variables(args.vars)

    index = STAGES.index(args.stage)
    previous_key = ""
    if index > 0:
        previous_path = os.path.join(args.stamps, STAGES[index - 1] + ".key")
        if not os.path.exists(previous_path):
            sys.exit(f"{args.stage}: stage {STAGES[index - 1]} has not run")
        with open(previous_path) as handle:
            previous_key = handle.read().strip()
    key = stage_key(args.stage, values, stage_lists, previous_key)

    key_path = os.path.join(args.stamps, args.stage + ".key")
    if os.path.exists(key_path) and os.path.exists(args.output):
        with open(key_path) as handle:
            if handle.read().strip() == key:
                print(f"{args.stage}: inputs unchanged, {args.output} kept")
                return

    os.makedirs(args.stamps, exist_ok=True)
    for later in STAGES[index:]:
        stale = os.path.join(args.stamps, later + ".key")
        if os.path.exists(stale):
            os.remove(stale)

    print(f"{args.stage}: running {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0 or not os.path.exists(args.output):
        sys.exit(f"{args.stage}: failed (exit {result.returncode})")
    with open(key_path, "w") as handle:
        handle.write(key + "\n")


if __name__ == "__main__":
    main()
