import abi_model as m
import pytest
from frames import ip4, ipv4, mac

HOST = mac("02:00:00:00:0b:01")
VLAN = 2
PORT = 6
KEY = m.make_key(HOST, VLAN, PORT)
ADDRESS = ip4("10.11.0.1")


def inject_value(word, *bits):
    value = 1 | word << 1
    for n, bit in enumerate(bits):
        value |= bit << (2 + 8 * n) | 1 << (9 + 8 * n)
    return value


@pytest.fixture
def model():
    return m.AbiModel()


def check(model):
    return model.header(ipv4(HOST, ADDRESS), PORT, VLAN).reason


def test_single_error_in_a_learned_slot(model):
    model.apb_write(m.REG_INJECT, inject_value(0, 40))
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    assert model.read(m.REG_INJECT) & 1 == 0
    assert model.table.faults

    assert check(model) == m.REASON_BOUND
    assert check(model) == m.REASON_BOUND
    assert model.read(m.REG_CNT_ECC_CORRECTED) == 2

    # The scrub walk writes the corrected word back
    model.advance_seconds(1)
    assert model.read(m.REG_CNT_ECC_CORRECTED) == 1
    assert not model.table.faults
    assert check(model) == m.REASON_BOUND
    assert model.read(m.REG_CNT_ECC_CORRECTED) == 0


@pytest.mark.parametrize("word, bit", [(0, 0), (0, 127), (1, 120), (1, 7)])
def test_single_error_anywhere_is_corrected(model, word, bit):
    model.apb_write(m.REG_INJECT, inject_value(word, bit))
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    assert check(model) == m.REASON_BOUND
    assert model.read(m.REG_CNT_ECC_UNCORRECTABLE) == 0


def test_no_scrub_keeps_the_fault(model):
    model.apb_write(m.REG_CTRL, 0)
    model.apb_write(m.REG_INJECT, inject_value(1, 3))
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    model.advance_seconds(3)
    assert model.table.faults
    assert check(model) == m.REASON_BOUND
    assert model.read(m.REG_CNT_ECC_CORRECTED) == 1


@pytest.mark.parametrize("word", [0, 1])
def test_double_error_in_a_learned_slot(model, word):
    model.apb_write(m.REG_INJECT, inject_value(word, 5, 90))
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    model.events()
    index = model.table.indices(KEY)[0]

    assert check(model) == m.REASON_NO_BINDING
    assert model.events() == [m.Event(m.EVENT_ECC_ERROR, address=index | 0 << 9 | word << 12)]
    assert model.read(m.REG_CNT_ECC_UNCORRECTABLE) == 1
    assert model.read(m.REG_BINDINGS) == 0
    assert model.table.slots[0][index] is None
    assert check(model) == m.REASON_NO_BINDING
    assert model.events() == []


def test_double_error_in_the_slot_being_retired(model):
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    model.learn(KEY, 0, ADDRESS + 1, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    model.apb_write(m.REG_INJECT, inject_value(0, 1, 2))
    model.retire(KEY, 0, ADDRESS)
    model.events()

    assert check(model) == m.REASON_ADDRESS_MISMATCH
    index = model.table.indices(KEY)[0]
    assert model.events() == [m.Event(m.EVENT_ECC_ERROR, address=index)]
    assert model.read(m.REG_BINDINGS) == 1
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    assert check(model) == m.REASON_BOUND


def test_walk_finds_a_double_error(model):
    model.apb_write(m.REG_INJECT, inject_value(1, 0, 1))
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    model.events()
    model.advance_seconds(1)
    assert [event.event_type for event in model.events()] == [m.EVENT_ECC_ERROR]
    assert model.read(m.REG_BINDINGS) == 0


def test_injection_waits_for_the_next_write(model):
    model.learn(KEY, 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    model.apb_write(m.REG_INJECT, inject_value(0, 9))
    assert check(model) == m.REASON_BOUND
    assert model.read(m.REG_INJECT) & 1 == 1
    model.learn(KEY, 0, ADDRESS + 1, m.INFINITE_LEASE, m.ORIGIN_DHCP)
    assert model.read(m.REG_INJECT) & 1 == 0
    model.header(ipv4(HOST, ADDRESS + 1), PORT, VLAN)
    assert model.read(m.REG_CNT_ECC_CORRECTED) == 1


ZERO_KEY = m.make_key(0, 0, 0)


def zero_key_command(model, op, address):
    for register in (m.REG_TBL_MAC_LO, m.REG_TBL_MAC_HI, m.REG_TBL_KEY, m.REG_TBL_LEASE):
        model.apb_write(register, 0)
    for word in range(4):
        model.apb_write(m.REG_TBL_ADDR0 + 4 * word, address >> 32 * word & m.MASK32)
    model.apb_write(m.REG_TBL_CMD, op)


def check_zero_key(model):
    return model.header(ipv4(0, ADDRESS), 0, 0).reason


def test_double_error_in_a_zero_key_software_binding(model):
    model.apb_write(m.REG_CTRL, 0)
    zero_key_command(model, m.TABLE_INSTALL, ADDRESS)
    zero_key_command(model, m.TABLE_RETIRE, ADDRESS)
    assert model.read(m.REG_BINDINGS) == 0

    model.apb_write(m.REG_INJECT, inject_value(0, 0, 4))
    zero_key_command(model, m.TABLE_INSTALL, ADDRESS)
    assert model.read(m.REG_SECONDS) == 0
    assert model.read(m.REG_BINDINGS) == 1
    model.events()
    index = model.table.indices(ZERO_KEY)[0]

    assert check_zero_key(model) == m.REASON_NO_BINDING
    assert model.events() == [m.Event(m.EVENT_ECC_ERROR, address=index)]
    assert model.read(m.REG_CNT_ECC_UNCORRECTABLE) == 1
    assert model.read(m.REG_BINDINGS) == 0
    assert check_zero_key(model) == m.REASON_NO_BINDING
    assert model.events() == []
    assert model.read(m.REG_BINDINGS) == 0


def test_double_error_in_a_zero_key_nd_binding(model):
    model.apb_write(m.REG_CTRL, 0)
    model.apb_write(m.REG_INJECT, inject_value(0, 0, 3))
    model.learn(ZERO_KEY, 0, ADDRESS, 0, m.ORIGIN_ND)
    assert model.read(m.REG_BINDINGS) == 1
    model.events()

    assert check_zero_key(model) == m.REASON_NO_BINDING
    assert [event.event_type for event in model.events()] == [m.EVENT_ECC_ERROR]
    assert model.read(m.REG_CNT_ECC_UNCORRECTABLE) == 1
    assert model.read(m.REG_BINDINGS) == 0
