#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in[i] to scan_out[i]."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF([HL])x")
LOCKUP = re.compile(r"^D([HL])Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        # Each element: (kind, instance name, inversions on the wire before it)
        # kind H or L for a scan flop on that edge, DLL or DHL for a lockup latch
        self.elements = []
        self.tail_inversions = 0

    @property
    def flops(self):
        return sum(1 for kind, _, _ in self.elements if kind in ("H", "L"))

    @property
    def latches(self):
        return len(self.elements) - self.flops

    @property
    def parity(self):
        inversions = self.tail_inversions + sum(wire for _, _, wire in self.elements) + self.flops
        return inversions % 2


def next_stops(net, loads, port_of):
    """Scan stops behind a net, through buffers and inverters only."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_of:
            stops.append(("port", port_of[net], inversions))
        for instance, pin, _ in loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif LOCKUP.match(instance.cell) and pin == "D":
                stops.append(("latch", instance, inversions))
            elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                output = instance.pins.get("Y", [None])[0]
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(instance.cell) else 0)))
    return stops


def trace(design):
    find, loads, drivers = design.connectivity()
    inputs = [bit for bit in design.port_bits("input") if bit.startswith("scan_in[")]
    outputs = [bit for bit in design.port_bits("output") if bit.startswith("scan_out[")]
    if not inputs or len(inputs) != len(outputs):
        raise TraceError(f"{len(inputs)} scan_in and {len(outputs)} scan_out ports")
    port_of = {find(bit): bit for bit in outputs}
    chains = []
    visited = set()
    for index in range(len(inputs)):
        chain = Chain(index)
        net = find(f"scan_in[{index}]")
        where = f"scan_in[{index}]"
        while True:
            stops = next_stops(net, loads, port_of)
            if not stops:
                raise TraceError(f"chain {index} is open after {where}")
            if len(stops) > 1:
                names = ", ".join(stop[1] if stop[0] == "port" else stop[1].name for stop in stops)
                raise TraceError(f"chain {index} forks after {where} into {names}")
            kind, target, inversions = stops[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise TraceError(f"chain {index} ends at {target}")
                chain.tail_inversions = inversions
                break
            if target.name in visited:
                raise TraceError(f"chain {index} reaches {target.name} a second time")
            visited.add(target.name)
            if kind == "flop":
                edge = SCAN_FLOP.match(target.cell).group(1)
                chain.elements.append((edge, target.name, inversions))
                output = target.pins.get("QN", [None])[0]
            else:
                edge = LOCKUP.match(target.cell).group(1)
                chain.elements.append((f"D{edge}L", target.name, inversions))
                output = target.pins.get("Q", [None])[0]
            if output is None:
                raise TraceError(f"{target.name} has no output net")
            net = find(output)
            where = target.name
        if chain.flops == 0:
            raise TraceError(f"chain {index} holds no scan flop")
        chains.append(chain)
    flops = sum(1 for instance in design.instances if SCAN_FLOP.match(instance.cell))
    return chains, flops


def shift_response(chain, bits):
    """Expected scan_out just before each rising edge, for the bits that scan_in holds in each cycle.

    All clocks rise together in shift, so we step through half cycles. Flops take their input from
    before the edge, and a latch that opens on an edge passes its input only after the flops have
    moved, which is the hold-safe order that the lockup latches are there to give.
    """
    elements = chain.elements
    values = [None] * len(elements)

    def source(j):
        if j == 0:
            value = scan_in
        else:
            value = values[j - 1]
        if value is None:
            return None
        index, inverted = value
        return index, (inverted + elements[j][2]) % 2

    def settle_latches(open_kind):
        for j, (kind, _, _) in enumerate(elements):
            if kind == open_kind:
                values[j] = source(j)

    def tail():
        value = values[-1]
        if value is None:
            return None
        index, inverted = value
        return index, (inverted + chain.tail_inversions) % 2

    responses = []
    scan_in = None
    for cycle, _ in enumerate(bits):
        # Rising edge, then the testbench drives the cycle's bit
        sampled = [source(j) for j in range(len(elements))]
        for j, (kind, _, _) in enumerate(elements):
            if kind == "H":
                values[j] = invert(sampled[j])
        settle_latches("DHL")
        scan_in = (cycle, 0)
        settle_latches("DHL")

        # Falling edge
        sampled = [source(j) for j in range(len(elements))]
        for j, (kind, _, _) in enumerate(elements):
            if kind == "L":
                values[j] = invert(sampled[j])
        settle_latches("DLL")
        responses.append(tail())
    return responses


def invert(value):
    if value is None:
        return None
    index, inverted = value
    return index, 1 - inverted


def main():
    if len(sys.argv) != 2:
        print("usage: trace.py NETLIST")
        sys.exit(2)
    try:
        chains, flops = trace(netlist.read(sys.argv[1]))
    except (netlist.NetlistError, TraceError) as error:
        print(f"error: {error}")
        sys.exit(1)
    for chain in chains:
        print(f"chain {chain.index} flops {chain.flops} latches {chain.latches} parity {chain.parity}")
    print(f"scan flops {flops}, in chains {sum(chain.flops for chain in chains)}")


if __name__ == "__main__":
    main()
