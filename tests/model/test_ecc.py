import random

import ecc
import pytest


def test_data_positions():
    assert ecc.POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert ecc.POSITIONS[-1] == 127
    assert len(set(ecc.POSITIONS)) == 120


def test_codeword_layout():
    word = ecc.encode(0)
    assert word == 0
    word = ecc.encode(1)
    assert word & ecc.DATA_MASK == 1
    # Data bit 0 sits at position 3, so check bits c0 and c1 are set
    assert word >> 120 & 0x7F == 0b11
    assert word.bit_count() % 2 == 0


@pytest.mark.parametrize("seed", range(4))
def test_every_single_error_is_corrected(seed):
    data = random.Random(seed).getrandbits(120)
    word = ecc.encode(data)
    assert ecc.decode(word) == (data, ecc.CLEAN, 0)
    for bit in range(128):
        decoded, status, _ = ecc.decode(ecc.flip(word, bit))
        assert status == ecc.CORRECTED
        assert decoded == data
        assert ecc.correct(ecc.flip(word, bit)) == word


def test_double_errors_are_detected():
    rng = random.Random(7)
    for _ in range(2000):
        data = rng.getrandbits(120)
        first, second = rng.sample(range(128), 2)
        _, status, _ = ecc.decode(ecc.flip(ecc.encode(data), first, second))
        assert status == ecc.UNCORRECTABLE


def test_every_double_error_of_one_word():
    word = ecc.encode(0x123456789ABCDEF0123456789ABCDE)
    for first in range(128):
        for second in range(first + 1, 128):
            assert ecc.decode(ecc.flip(word, first, second))[1] == ecc.UNCORRECTABLE
    assert ecc.correct(ecc.flip(word, 0, 127)) is None
