#!/usr/bin/env python3
"""Binding table fill at the first learn failure, with and without relocation."""

import argparse
import multiprocessing
import random
import statistics
import sys
import time

from abi_model import INFINITE_LEASE, MAX_MOVES, ORIGIN_SOFTWARE, SLOTS, BindingTable, make_key


def fill_until_failure(ways, seed, max_moves):
    """Install random keys until the first failed learn; returns the bindings held at that point."""
    keys = random.Random(seed)
    table = BindingTable(ways, seed=seed, max_moves=max_moves)
    installed = 0
    while True:
        key = make_key(keys.getrandbits(48), keys.getrandbits(12), keys.randrange(24))
        result = table.learn(key, 0, keys.getrandbits(32), INFINITE_LEASE, ORIGIN_SOFTWARE, 0)
        if result.outcome == "fail":
            return installed
        installed += 1


def run_trial(arguments):
    ways, seed, max_moves = arguments
    return ways, max_moves, fill_until_failure(ways, seed, max_moves)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ways", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--trials", type=int, default=300, help="trials per WAYS value with relocation")
    parser.add_argument("--plain-trials", type=int, default=1000, help="trials per WAYS value without relocation")
    parser.add_argument("--seed", type=int, default=1000, help="trial t uses seed SEED + t")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    jobs = []
    for ways in options.ways:
        jobs += [(ways, options.seed + trial, MAX_MOVES) for trial in range(options.trials)]
        jobs += [(ways, options.seed + trial, 0) for trial in range(options.plain_trials)]

    start = time.monotonic()
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(run_trial, jobs, chunksize=4)
    elapsed = time.monotonic() - start

    print(f"seeds {options.seed} + trial, {options.trials} trials with relocation "
          f"(at most {MAX_MOVES} moves), {options.plain_trials} without, {elapsed:.1f} s")
    print(f"{'ways':>4} {'slots':>6} {'relocation':>10} {'mean':>7} {'1st pct':>7} {'worst':>6} "
          f"{'mean %':>7} {'1st %':>7} {'worst %':>7}")
    for ways in options.ways:
        slots = ways * SLOTS
        for max_moves, label in ((MAX_MOVES, "yes"), (0, "no")):
            fills = [fill for w, moves, fill in results if w == ways and moves == max_moves]
            if not fills:
                continue
            fills.sort()
            mean = statistics.mean(fills)
            low = fills[len(fills) // 100]
            worst = fills[0]
            print(f"{ways:>4} {slots:>6} {label:>10} {mean:7.1f} {low:>7} {worst:>6} "
                  f"{100 * mean / slots:7.2f} {100 * low / slots:7.2f} {100 * worst / slots:7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
