#!/usr/bin/env python3
"""Fail on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply in the placed design."""

import argparse
import os
import re
import subprocess
import sys

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so
# in shift the registers behind a gate have no clock here. The shift constraints
# are therefore held to their objects only. Their endpoints are checked under
# the flow's own constraints, which carry the shift clocks with scan_en free.
MODES = {
    "flow": ("constraints/gesso_abi.flow.sdc", True),
    "func": ("constraints/gesso_abi.func.sdc", True),
    "shift": ("constraints/gesso_abi.shift.sdc", False),
}

# Lines of OpenSTA and of the check script that fail the run
FAILING = [
    re.compile(r"\[(WARNING|ERROR) STA-\d+\] .*'[^']*' not found"),
    re.compile(r"\[ERROR "),
    re.compile(r"unconstrained endpoint", re.IGNORECASE),
    re.compile(r"no clock", re.IGNORECASE),
    re.compile(r"combinational loop", re.IGNORECASE),
    re.compile(r"generated clock", re.IGNORECASE),
    re.compile(r"^FAIL "),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database in the results folder")
    parser.add_argument("--sdc", help="check these constraints alone, without the layout")
    args = parser.parse_args()
    modes = {"case": (args.sdc, True)} if args.sdc else MODES
    threads = os.environ.get("NUM_CORES", "4")
    failures = 0
    for mode, (sdc, endpoints) in modes.items():
        environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_SDC=os.path.abspath(sdc),
                           CHECK_ENDPOINTS="1" if endpoints else "0",
                           CHECK_LAYOUT="1" if mode == "flow" else "0")
        command = ["openroad", "-no_splash", "-no_init", "-threads", threads, "-exit",
                   "scripts/check_flow.tcl"]
        try:
            result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                    timeout=1800)
        except subprocess.TimeoutExpired:
            print(f"{mode}: FAIL check timed out")
            failures += 1
            continue
        output = result.stdout + result.stderr
        with open(os.path.join(os.environ["OBJECTS_DIR"], f"check_flow_{mode}.log"), "w") as log:
            log.write(output)
        bad = [line for line in output.splitlines() if any(p.search(line) for p in FAILING)]
        if result.returncode != 0 or "check_flow: done" not in output:
            bad.append(f"openroad stopped (exit {result.returncode})")
        for line in bad:
            print(f"{mode}: {line}")
        print(f"{mode}: {'FAIL' if bad else 'pass'} ({sdc})")
        failures += bool(bad)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
