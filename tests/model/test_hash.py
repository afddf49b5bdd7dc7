import random

from abi_model import SLOTS, BindingTable, make_key, key_fields
from gen_hash import way_index


def test_key_layout():
    key = make_key(0x001122334455, 0xABC, 23)
    assert key == 0x001122334455 << 17 | 0xABC << 5 | 23
    assert key_fields(key) == (0x001122334455, 0xABC, 23)


def test_indices_match_generator():
    rng = random.Random(3)
    table = BindingTable(ways=5)
    for _ in range(300):
        mac, vlan, port = rng.getrandbits(48), rng.getrandbits(12), rng.randrange(32)
        indices = table.indices(make_key(mac, vlan, port))
        assert indices == [way_index(way, mac, vlan, port) for way in range(5)]
        assert all(0 <= index < SLOTS for index in indices)
