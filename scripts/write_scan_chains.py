#!/usr/bin/env python3
"""Order of the scan chains in the final netlist, for the hand-off."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "scan_flush"))
import chain_trace  # noqa: E402
import netlist  # noqa: E402

EDGES = {"H": "rise", "L": "fall", "DLL": "latch_low", "DHL": "latch_high"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        design = netlist.read(args.netlist)
        chains, flops = chain_trace.trace(design)
    except (netlist.NetlistError, chain_trace.TraceError) as error:
        sys.exit(f"error: {error}")
    stitched = sum(chain.flops for chain in chains)
    if stitched != flops:
        sys.exit(f"error: {flops} scan flops, {stitched} of them in chains")

    # Position 1 is the element next to scan_in. A 1 in the last column marks
    # an inverter on the wire in front of the element.
    with open(args.output + ".part", "w") as table:
        table.write(f"# Scan chains of {design.top} from {os.path.abspath(args.netlist)}\n")
        table.write("# chain position element instance inverted_before\n")
        for chain in chains:
            table.write(f"# chain {chain.index}: scan_in[{chain.index}] to scan_out[{chain.index}], "
                        f"{chain.flops} flops, {chain.latches} lockup latches, "
                        f"{'inverting' if chain.parity else 'not inverting'}\n")
            for position, (kind, name, inversions) in enumerate(chain.elements, 1):
                table.write(f"{chain.index} {position} {EDGES[kind]} {name} {inversions % 2}\n")
    os.replace(args.output + ".part", args.output)
    print(f"{len(chains)} chains, {stitched} flops")


if __name__ == "__main__":
    main()
