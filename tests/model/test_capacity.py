import statistics

import capacity
from abi_model import MAX_MOVES

# Usable capacity of gesso_abi_w4, as the testbench fills it
USABLE_FOUR_WAYS = 1500


def test_usable_capacity_at_four_ways_is_below_every_trial():
    fills = [capacity.fill_until_failure(4, 1000 + trial, MAX_MOVES) for trial in range(300)]
    assert round(statistics.mean(fills)) == 1779
    assert min(fills) == 1590
    assert USABLE_FOUR_WAYS < min(fills)
