#!/usr/bin/env python3
"""Four-state simulation of the synthesized netlist: no control output unknown after reset."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist  # noqa: E402

CHECK = "xprop"
HERE = os.path.dirname(os.path.abspath(__file__))
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
CELL_LINE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:L|SL|R)(\s)", re.MULTILINE)


def fail(reason):
    print(f"error: {reason}")
    print(f"CHECK {CHECK} FAIL 0 unknown_samples")
    sys.exit(1)


def headers_to_memory(source, target):
    """Our header list (port, VLAN, length, tag, bytes) as 1,088-bit words for $readmemh."""
    words = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].split()
            if not line:
                continue
            try:
                port, vlan, length = (int(field) for field in line[:3])
                tag = int(line[3], 16)
                frame = bytes.fromhex("".join(line[4:]))
            except ValueError as error:
                fail(f"{source}:{number}: {error}")
            if len(frame) > 128:
                fail(f"{source}:{number}: more than 128 bytes")
            meta = port | vlan << 8 | length << 32 | tag << 48
            data = int.from_bytes(frame, "little")
            words.append(f"{meta << 1024 | data:0272x}")
    if not words or len(words) > 16:
        fail(f"{len(words)} headers in {source}, the testbench takes 1 to 16")
    with open(target, "w") as handle:
        handle.write("\n".join(words) + "\n")
    return len(words)


# Damage for the bad-input case: the cell that drives an output loses its output connection
def float_output(text, design, output):
    find, loads, drivers = design.connectivity()
    driver = drivers.get(find(output))
    if not driver or len(driver) != 1:
        fail(f"damage: {output} has no single driver")
    instance, pin, _ = driver[0]
    name = re.escape(instance.name)
    statement = re.compile(r"(\s\\?" + name + r"\s*\((?:[^;])*?\." + pin + r"\()[^)]*(\))", re.DOTALL)
    text, count = statement.subn(r"\1\2", text, count=1)
    if count != 1:
        fail(f"damage: instance {instance.name} not found in the netlist text")
    print(f"damage: {instance.cell} {instance.name} no longer drives {output}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--headers", required=True)
    parser.add_argument("--top", default="gesso_abi", help="top module of the netlist")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--work", default="build/checks/xprop")
    parser.add_argument("--damage")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    # Inputs and tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    cell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = [os.path.join(cell_dir, name) for name in KIT_MODELS]
    if not args.netlist:
        fail("no netlist given; the flow has not written one yet")
    for path in models + [args.netlist, args.headers]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Only the macros' own models; the kit's ICG model serves the clock gates
    macro_models = sorted(path for path in glob.glob(os.path.join(args.macros, "*.sv"))
                          if "_ASAP7_75t_" not in os.path.basename(path))
    if not macro_models:
        fail(f"no macro model in {args.macros}")
    os.makedirs(args.work, exist_ok=True)

    # Netlist with every cell on the kit's RVT model
    # The kit has Verilog models of its RVT cells only, so LVT and SLVT cells, which
    # have the same function, are renamed to their RVT twins in our copy.
    try:
        design = netlist.read(args.netlist)
    except (netlist.NetlistError, ValueError) as error:
        fail(f"{args.netlist}: {error}")
    if design.top != args.top:
        fail(f"{args.netlist} holds {design.top}, not {args.top}")
    with open(args.netlist) as handle:
        text = handle.read()
    if args.damage:
        with open(args.damage) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] != "float" or len(words) != 2:
                    fail(f"{args.damage}: cannot read {line.strip()!r}")
                text = float_output(text, design, words[1])
    text = CELL_LINE.sub(r"\1\2_ASAP7_75t_R\3", text)
    simulated = os.path.join(args.work, f"{args.top}.v")
    with open(simulated, "w") as handle:
        handle.write(text)

    defined = set()
    for path in models + macro_models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    used = {re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", instance.cell) for instance in design.instances}
    missing = sorted(used - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    print(f"netlist: {args.netlist}, {len(design.instances)} instances, {len(used)} cell types")

    memory = os.path.join(args.work, "headers.mem")
    count = headers_to_memory(args.headers, memory)
    print(f"headers: {count} from {args.headers}")

    # Compile and run
    binary = os.path.join(args.work, "xprop.vvp")
    command = ["iverilog", "-g2012", f"-DDUT_TOP={args.top}", "-s", "xprop_tb", "-o", binary,
               os.path.join(HERE, "xprop_tb.sv"), simulated] + macro_models + models
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "sorry: ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0:
        print("\n".join(messages[-20:]))
        fail("iverilog could not compile the netlist")
    try:
        command = ["vvp", "-n", binary, f"+headers={memory}", f"+header_count={count}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    with open(os.path.join(args.work, "xprop.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"vvp exited with {result.returncode}")

    # Results
    unknown_total = 0
    outputs = 0
    scenario = {}
    ended = False
    for line in result.stdout.splitlines():
        if not line.startswith("XPROP"):
            continue
        print(line)
        words = line.split()
        if words[1] == "output" and len(words) == 10:
            outputs += 1
            samples, unknown = int(words[4]), int(words[6])
            if samples == 0:
                fail(f"{words[2]} was never sampled")
            unknown_total += unknown
        elif words[1] == "headers" and len(words) == 7:
            scenario.update(headers=int(words[2]), accepted=int(words[4]), verdicts=int(words[6]))
        elif words[1] == "apb" and len(words) == 6:
            scenario.update(apb_done=int(words[3]), apb_timeouts=int(words[5]))
        elif words[1] == "checking":
            continue
        elif words[1] == "error":
            fail(line)
        elif words[1] == "end":
            ended = True
        else:
            fail(f"cannot read {line!r}")
    if not ended or outputs != 5 or len(scenario) != 5:
        fail("the simulation did not report every output")

    reasons = []
    if unknown_total:
        reasons.append(f"{unknown_total} samples of control outputs were X or Z")
    if scenario["accepted"] != scenario["headers"]:
        reasons.append(f"{scenario['accepted']} of {scenario['headers']} headers accepted")
    if scenario["verdicts"] != scenario["accepted"]:
        reasons.append(f"{scenario['verdicts']} verdicts for {scenario['accepted']} headers")
    if scenario["apb_timeouts"] or scenario["apb_done"] == 0:
        reasons.append(f"{scenario['apb_timeouts']} APB accesses got no PREADY")
    for reason in reasons:
        print(f"error: {reason}")
    verdict = "FAIL" if reasons else "PASS"
    print(f"CHECK {CHECK} {verdict} {unknown_total} unknown_samples")
    sys.exit(1 if reasons else 0)


if __name__ == "__main__":
    main()
