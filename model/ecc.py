"""(128,120) SEC-DED code of the binding table words."""

DATA_BITS = 120
CHECK_BITS = 7
WORD_BITS = 128
DATA_MASK = (1 << DATA_BITS) - 1
PARITY_BIT = WORD_BITS - 1

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2


def _data_positions():
    positions = []
    candidate = 3
    while len(positions) < DATA_BITS:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


POSITIONS = _data_positions()
BIT_AT_POSITION = {position: j for j, position in enumerate(POSITIONS)}
CHECK_MASKS = [
    sum(1 << j for j, position in enumerate(POSITIONS) if position >> k & 1)
    for k in range(CHECK_BITS)
]


def check_bits(data):
    value = 0
    for k, mask in enumerate(CHECK_MASKS):
        value |= ((data & mask).bit_count() & 1) << k
    return value


def encode(data):
    data &= DATA_MASK
    word = data | check_bits(data) << DATA_BITS
    return word | (word.bit_count() & 1) << PARITY_BIT


def decode(word):
    """Return (data, status, syndrome) of a stored word, with a single error corrected."""
    data = word & DATA_MASK
    stored = word >> DATA_BITS & ((1 << CHECK_BITS) - 1)
    syndrome = check_bits(data) ^ stored
    parity_wrong = word.bit_count() & 1

    if not syndrome and not parity_wrong:
        return data, CLEAN, 0
    if not parity_wrong:
        return data, UNCORRECTABLE, syndrome
    if syndrome in BIT_AT_POSITION:
        data ^= 1 << BIT_AT_POSITION[syndrome]
    return data, CORRECTED, syndrome


def correct(word):
    """Return the stored word with a single error repaired, or None when it cannot be."""
    data, status, _ = decode(word)
    if status == UNCORRECTABLE:
        return None
    return encode(data)


def flip(word, *bits):
    for bit in bits:
        word ^= 1 << bit
    return word
