#!/usr/bin/env python3
"""Flush test of every scan chain of the stitched netlist."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))
sys.path.insert(0, HERE)
import netlist  # noqa: E402
import chain_trace  # noqa: E402

CHECK = "scan_flush"
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_LINE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:L|SL|R)(\s)", re.MULTILINE)
MAX_CYCLES = 8192
PATTERN = [0, 0, 1, 1]


def fail(reason, figure=0):
    print(f"error: {reason}")
    print(f"CHECK {CHECK} FAIL {figure} failing_chains")
    sys.exit(1)


# Damage for the bad-input cases
# scan_enable_low: a flop of a chain gets its scan enable tied low.
# falling_edge: a rising-edge flop right behind another one becomes a falling-edge
# flop, with no latch between, so the chain loses a bit while every flop still
# passes the pattern on.
def damage(text, chains, path):
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in ("scan_enable_low", "falling_edge") or len(words) != 3:
                fail(f"{path}: cannot read {line.strip()!r}")
            chain, position = int(words[1]), int(words[2])
            elements = chains[chain].elements
            flops = [j for j, (kind, _, _) in enumerate(elements) if kind in ("H", "L")]
            if not 1 <= position <= len(flops):
                fail(f"damage: chain {chain} has no flop number {position}")
            index = flops[position - 1]
            name = elements[index][1]
            if words[0] == "scan_enable_low":
                pattern = re.compile(r"(\s\\?" + re.escape(name) + r"\s*\((?:[^;])*?\.SE\()[^)]*(\))", re.DOTALL)
                text, count = pattern.subn(r"\g<1>1'b0\2", text, count=1)
                what = "has SE tied low"
            else:
                if index == 0 or elements[index][0] != "H" or elements[index - 1][0] != "H":
                    fail(f"damage: flop number {position} of chain {chain} does not follow a rising-edge flop")
                pattern = re.compile(r"^(\s*)SDFH(x\d+_ASAP7_75t_\w+\s+\\?" + re.escape(name) + r"[\s(])",
                                     re.MULTILINE)
                text, count = pattern.subn(r"\1SDFL\2", text, count=1)
                what = "becomes a falling-edge flop"
            if count != 1:
                fail(f"damage: instance {name} not found in the netlist text")
            print(f"damage: scan flop {name}, number {position} of chain {chain}, {what}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gesso_abi", help="top module of the netlist")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--work", default="build/checks/scan_flush")
    parser.add_argument("--damage")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    cell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = [os.path.join(cell_dir, name) for name in KIT_MODELS]
    macro_models = sorted(path for path in glob.glob(os.path.join(args.macros, "*.sv"))
                          if "_ASAP7_75t_" not in os.path.basename(path))
    if not macro_models:
        fail(f"no macro model in {args.macros}")
    if not args.netlist:
        fail("no netlist given; the flow has not written one yet")
    for path in models + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    # Chains
    # A damaged netlist is traced again, so that the expected bits follow the
    # damage and only the shift length can catch an edge change.
    with open(args.netlist) as handle:
        text = handle.read()
    source = args.netlist
    try:
        design = netlist.read(source)
        chains, scan_flops = chain_trace.trace(design)
        if args.damage:
            text = damage(text, chains, args.damage)
            source = os.path.join(args.work, "damaged.v")
            with open(source, "w") as handle:
                handle.write(text)
            design = netlist.read(source)
            chains, scan_flops = chain_trace.trace(design)
    except (netlist.NetlistError, chain_trace.TraceError, ValueError) as error:
        fail(f"{source}: {error}", 16)
    if design.top != args.top:
        fail(f"{source} holds {design.top}, not {args.top}", 16)
    chained = sum(chain.flops for chain in chains)
    print(f"netlist: {args.netlist}, {len(design.instances)} instances, {scan_flops} scan flops")
    if chained != scan_flops:
        fail(f"{scan_flops - chained} scan flops are on no chain")

    # Stimulus: the pattern eight times, then its complement eight times
    # Every flop of a chain sees the whole sequence go by, so it need not fill
    # the chain, and the shift stays short on a large netlist.
    longest = max(len(chain.elements) for chain in chains)
    half = 8 * len(PATTERN)
    bits = [PATTERN[k % 4] for k in range(half)] + [1 - PATTERN[k % 4] for k in range(half)]
    total = 2 * half + longest + 8
    bits += [0] * (total - len(bits))
    if total > MAX_CYCLES:
        fail(f"{total} shift cycles exceed the testbench's {MAX_CYCLES}")
    words = [[bits[k], 0, 0] for k in range(total)]
    for chain in chains:
        responses = chain_trace.shift_response(chain, bits)
        latency = None
        for cycle, response in enumerate(responses):
            if response is None:
                continue
            index, inverted = response
            if latency is None:
                latency = cycle - index
            if index < 2 * half:
                words[cycle][1] |= (bits[index] ^ inverted) << chain.index
                words[cycle][2] |= 1 << chain.index
        if latency is None:
            fail(f"chain {chain.index} never delivers a bit in {total} cycles")
    stimulus = os.path.join(args.work, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for scan_in, expected, care in words:
            value = (0xFFFF if scan_in else 0) << 32 | expected << 16 | care
            handle.write(f"{value:012x}\n")

    # Netlist on the kit's RVT models
    # The kit has Verilog models of its RVT cells only, so LVT and SLVT cells, which
    # have the same function, are renamed to their RVT twins in our copy.
    text = CELL_LINE.sub(r"\1\2_ASAP7_75t_R\3", text)
    simulated = os.path.join(args.work, f"{args.top}.v")
    with open(simulated, "w") as handle:
        handle.write(text)
    own_cells = os.path.join(HERE, "cells.v")
    defined = set()
    for path in models + macro_models + [own_cells]:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)|^`\w+\((\w+)", handle.read(), re.MULTILINE))
    defined = {name for pair in defined for name in pair if name}
    used = {re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", instance.cell) for instance in design.instances}
    missing = sorted(used - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Compile and shift
    binary = os.path.join(args.work, "scan.vvp")
    outputs = os.path.join(args.work, "scan_out.txt")
    if os.path.exists(outputs):
        os.remove(outputs)
    command = ["iverilog", "-g2012", f"-DDUT_TOP={args.top}", "-s", "scan_tb", "-o", binary, os.path.join(HERE, "scan_tb.sv"),
               simulated, own_cells] + macro_models + models
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail("iverilog could not compile the netlist")
    try:
        result = subprocess.run(["vvp", "-n", binary, f"+stimulus={stimulus}", f"+response={outputs}"],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end within {args.timeout} s")
    with open(os.path.join(args.work, "scan.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"vvp exited with {result.returncode}")

    failing = []
    reported = set()
    ended = False
    for line in result.stdout.splitlines():
        if not line.startswith("SCAN"):
            continue
        words = line.split()
        if words[1] == "chain" and len(words) == 9:
            index, compared, mismatches, first = (int(words[i]) for i in (2, 4, 6, 8))
            reported.add(index)
            if compared < 2 * half:
                failing.append(index)
                print(f"chain {index}: only {compared} bits compared")
            elif mismatches:
                failing.append(index)
                print(f"chain {index}: {mismatches} of {compared} bits wrong, first in shift cycle {first}")
        elif words[1] == "end":
            ended = True
        else:
            fail(f"cannot read {line!r}")
    if not ended or reported != set(range(len(chains))):
        fail("the simulation did not report every chain", len(chains))

    # Shift length
    # A chain must shift exactly one cycle per scan flop (SDFH or SDFL). A lockup
    # latch counts for none: it is open for half of every cycle and hands its bit
    # on within the cycle. The length is measured, not taken from the chain
    # model: it is the one delay, with or without inversion, at which the
    # pattern driven at scan_in comes back whole at scan_out.
    if not os.path.isfile(outputs):
        fail(f"the simulation wrote no {outputs}")
    with open(outputs) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != total or any(len(sample) != len(chains) for sample in samples):
        fail(f"{outputs} holds {len(samples)} cycles, not {total} of {len(chains)} bits")
    patterns = ["".join(str(bit ^ inverted) for bit in bits[:2 * half]) for inverted in (0, 1)]
    for chain in chains:
        column = "".join(sample[len(chains) - 1 - chain.index] for sample in samples)
        found = [length for length in range(1, total - 2 * half + 1)
                 if column[length:length + 2 * half] in patterns]
        status = ""
        if not found:
            status = f"the pattern never came back in {total} cycles"
        elif len(found) > 1:
            status = f"the pattern came back after {', '.join(map(str, found))} cycles, length undecided"
        elif found[0] != chain.flops:
            status = f"{chain.flops} flops but {found[0]} shift cycles"
        print(f"chain {chain.index:2d}: {chain.flops} flops, {chain.latches} lockup latches, "
              f"{'inverting' if chain.parity else 'not inverting'}, "
              f"{found[0] if len(found) == 1 else '?'} shift cycles")
        if status:
            print(f"chain {chain.index}: shift length fails, {status}")
            if chain.index not in failing:
                failing.append(chain.index)

    verdict = "FAIL" if failing else "PASS"
    if not failing:
        print(f"every chain returned the pattern and its complement ({2 * half} bits each), "
              f"shifting one cycle per flop")
    print(f"CHECK {CHECK} {verdict} {len(failing)} failing_chains")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
