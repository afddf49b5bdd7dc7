import random

import abi_model as m
import pytest
from frames import ip4, ipv4, mac

HOST = mac("02:00:00:00:0a:01")
VLAN = 40
PORT = 11
KEY = m.make_key(HOST, VLAN, PORT)
ADDRESS = ip4("10.10.0.1")


def random_key(rng):
    return m.make_key(rng.getrandbits(48), rng.getrandbits(12), rng.randrange(24))


def fill_until_failure(model, rng):
    installed = []
    while True:
        key, address = random_key(rng), rng.getrandbits(128)
        result = model.learn(key, 1, address, 1000, m.ORIGIN_SOFTWARE)
        if result.outcome == "fail":
            return installed, (key, address)
        installed.append((key, address))


@pytest.mark.parametrize("ways", [3, 4, 5])
def test_relocation_keeps_every_binding(ways):
    model = m.AbiModel(ways=ways, seed=5)
    model.apb_write(m.REG_EVENT_MASK, 1 << m.EVENT_LEARN_FAIL)
    installed, (failed_key, failed_address) = fill_until_failure(model, random.Random(ways))

    assert model.table.walks > 0 and model.table.moves > model.table.walks
    assert len(installed) > 0.7 * ways * m.SLOTS
    assert model.read(m.REG_BINDINGS) == len(installed)
    assert model.table.valid_slots() == len(installed)
    for way, index, binding in model.table.bindings():
        assert model.table.indices(binding.key)[way] == index
    for key, address in installed:
        assert model.table.lookup(key, 1, address, model.seconds)[1] is not None

    mac_value, vlan, port = m.key_fields(failed_key)
    assert model.events() == [m.Event(m.EVENT_LEARN_FAIL, 1, 0, mac_value, vlan, port, 1000, failed_address)]
    assert model.read(m.REG_CNT_LEARN_FAIL) == 1


def test_learn_fail_record_carries_the_full_address():
    model = m.AbiModel(ways=3)
    addresses = [0xAB << 120 | n << 64 | 0xCD for n in range(4)]
    results = [model.learn(KEY, 1, address, 77, m.ORIGIN_ND).outcome for address in addresses]
    assert results == ["install"] * 3 + ["fail"]
    record_a, record_b = list(model.queue)[-2:]
    assert record_a & 0xF == m.EVENT_LEARN_FAIL and record_b & 0xF == m.EVENT_LEARN_FAIL
    assert record_a >> 80 & m.MASK32 == 77
    assert record_a >> 112 & 0xFF == 0xAB
    assert record_b >> 8 == addresses[3] & (1 << 120) - 1
    assert record_a >> 32 & (1 << 48) - 1 == HOST
    assert (record_a >> 13 & 0xFFF, record_a >> 8 & 0x1F) == (VLAN, PORT)


def test_lowest_free_way_first():
    model = m.AbiModel()
    assert model.learn(KEY, 0, ADDRESS, 100, m.ORIGIN_DHCP).ways == [0]
    assert model.learn(KEY, 0, ADDRESS + 1, 100, m.ORIGIN_DHCP).ways == [1]
    model.retire(KEY, 0, ADDRESS)
    assert model.learn(KEY, 0, ADDRESS + 2, 100, m.ORIGIN_DHCP).ways == [0]


def test_renew_and_retire_treat_every_copy():
    model = m.AbiModel()
    model.learn(KEY, 0, ADDRESS, 100, m.ORIGIN_DHCP)
    indices = model.table.indices(KEY)
    model.table.write(2, indices[2], model.table.slots[0][indices[0]].copy())
    model.events()

    model.advance_seconds(10)
    result = model.learn(KEY, 0, ADDRESS, 100, m.ORIGIN_SOFTWARE)
    assert (result.outcome, result.ways) == ("renew", [0, 2])
    assert [event.event_type for event in model.events()] == [m.EVENT_RENEW]
    for way in (0, 2):
        slot = model.table.slots[way][indices[way]]
        assert (slot.expiry, slot.origin) == (110, m.ORIGIN_SOFTWARE)

    assert model.read(m.REG_BINDINGS) == 2
    assert [way for way, _ in model.retire(KEY, 0, ADDRESS)] == [0, 2]
    assert [event.event_type for event in model.events()] == [m.EVENT_RETIRE]
    assert model.read(m.REG_BINDINGS) == 0
    assert model.retire(KEY, 0, ADDRESS) == []
    assert model.events() == []


def test_check_sees_a_learn_immediately():
    model = m.AbiModel()
    assert model.header(ipv4(HOST, ADDRESS), PORT, VLAN).reason == m.REASON_NO_BINDING
    model.learn(KEY, 0, ADDRESS, 100, m.ORIGIN_DHCP)
    assert model.header(ipv4(HOST, ADDRESS), PORT, VLAN).reason == m.REASON_BOUND


def write_key_registers(model, mac_value, vlan, port, family, address, lease):
    model.apb_write(m.REG_TBL_MAC_LO, mac_value & m.MASK32)
    model.apb_write(m.REG_TBL_MAC_HI, mac_value >> 32)
    model.apb_write(m.REG_TBL_KEY, vlan | port << 16 | family << 24)
    model.apb_write(m.REG_TBL_LEASE, lease)
    for word in range(4):
        model.apb_write(m.REG_TBL_ADDR0 + 4 * word, address >> 32 * word & m.MASK32)


def test_software_commands():
    model = m.AbiModel()
    model.advance_seconds(2)
    address = 0x20010DB8_00000000_00000000_0000ABCD
    write_key_registers(model, HOST, VLAN, PORT, 1, address, 300)

    model.apb_write(m.REG_TBL_CMD, m.TABLE_INSTALL)
    assert model.read(m.REG_TBL_CMD) == 0
    assert model.events()[0] == m.Event(m.EVENT_INSTALL, 1, 0, HOST, VLAN, PORT, 302, address)
    model.apb_write(m.REG_TBL_CMD, m.TABLE_INSTALL)
    assert model.read(m.REG_TBL_CMD) == 1 << 30

    model.apb_write(m.REG_TBL_LEASE, 0)
    model.apb_write(m.REG_TBL_CMD, m.TABLE_LOOKUP)
    assert model.read(m.REG_TBL_CMD) == 1 << 30
    assert model.read(m.REG_TBL_LEASE) == 302

    index = model.table.indices(m.make_key(HOST, VLAN, PORT))[0]
    for register in (m.REG_TBL_MAC_LO, m.REG_TBL_KEY):
        model.apb_write(register, 0)
    model.apb_write(m.REG_TBL_CMD, m.TABLE_RAW_READ | index << 4)
    assert model.read(m.REG_TBL_CMD) == 1 << 30
    assert model.read(m.REG_TBL_MAC_LO) == HOST & m.MASK32
    assert model.read(m.REG_TBL_KEY) == VLAN | PORT << 16 | 1 << 24 | 1 << 31
    assert model.read(m.REG_TBL_ADDR0) == 0xABCD
    assert model.read(m.REG_TBL_ADDR0 + 12) == 0x20010DB8

    model.apb_write(m.REG_TBL_CMD, m.TABLE_RETIRE)
    assert model.read(m.REG_TBL_CMD) == 1 << 30
    model.apb_write(m.REG_TBL_CMD, m.TABLE_LOOKUP)
    assert model.read(m.REG_TBL_CMD) == 0
    model.apb_write(m.REG_TBL_CMD, m.TABLE_RAW_READ | index << 4)
    assert model.read(m.REG_TBL_KEY) == 0

    model.apb_write(m.REG_TBL_CMD, m.TABLE_RAW_READ | 4 << 13)
    assert model.read(m.REG_TBL_CMD) == 1 << 29


def test_software_install_of_an_ipv4_address_ignores_upper_words():
    model = m.AbiModel()
    write_key_registers(model, HOST, VLAN, PORT, 0, 0xFFFF << 32 | ADDRESS, m.INFINITE_LEASE)
    model.apb_write(m.REG_TBL_CMD, m.TABLE_INSTALL)
    assert model.header(ipv4(HOST, ADDRESS), PORT, VLAN).reason == m.REASON_BOUND
