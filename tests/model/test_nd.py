import abi_model as m
import pytest
from frames import icmpv6, ip6, ipv6, mac, neighbor_advertisement, neighbor_solicitation

OWNER = mac("02:00:00:00:06:01")
INTRUDER = mac("02:00:00:00:06:02")
TARGET = ip6("2001:db8::10")
PORT = 4
INTRUDER_PORT = 8
VLAN = 30


@pytest.fixture
def model():
    model = m.AbiModel()
    model.apb_write(m.REG_CTRL, 0x0D)
    return model


def solicit(model, host=OWNER, port=PORT, target=TARGET):
    return model.header(neighbor_solicitation(host, target), port, VLAN).reason


def advertise(model, host=OWNER, port=PORT, target=TARGET):
    return model.header(neighbor_advertisement(host, target), port, VLAN).reason


def source_check(model, host=OWNER, port=PORT, address=TARGET):
    return model.header(ipv6(host, address), port, VLAN).reason


def learn_owner(model):
    assert solicit(model) == m.REASON_ND_PENDING
    model.advance_seconds(1)
    assert model.events() == [m.Event(m.EVENT_INSTALL, 1, 1, OWNER, VLAN, PORT, 0, TARGET)]


def test_learning(model):
    learn_owner(model)
    assert source_check(model) == m.REASON_BOUND
    assert advertise(model) == m.REASON_BOUND
    model.apb_write(m.REG_TBL_CMD, m.TABLE_RAW_READ | model.table.indices(m.make_key(OWNER, VLAN, PORT))[0] << 4)
    assert model.read(m.REG_TBL_KEY) >> 31 == 1
    assert model.table.slots[0][model.table.indices(m.make_key(OWNER, VLAN, PORT))[0]].origin == m.ORIGIN_ND


def test_dad_time_and_lease_registers(model):
    model.apb_write(m.REG_ND_DAD_TIME, 3)
    model.apb_write(m.REG_ND_LEASE, 500)
    solicit(model)
    model.advance_seconds(2)
    assert source_check(model) == m.REASON_NO_BINDING
    model.advance_seconds(1)
    assert source_check(model) == m.REASON_BOUND
    assert model.events()[0].lease == 3 + 500
    model.advance_seconds(500)
    assert source_check(model) == m.REASON_NO_BINDING


def test_takeover_by_one_dad_ns_is_refused_while_owner_answers(model):
    learn_owner(model)
    assert solicit(model, INTRUDER, INTRUDER_PORT) == m.REASON_ND_PENDING
    assert advertise(model) == m.REASON_BOUND
    assert model.events() == [m.Event(m.EVENT_ND_CONFLICT, 1, 0, INTRUDER, VLAN, INTRUDER_PORT, 0, TARGET)]
    model.advance_seconds(5)
    assert source_check(model, INTRUDER, INTRUDER_PORT) == m.REASON_NO_BINDING
    assert source_check(model) == m.REASON_BOUND
    assert model.events() == []


def test_owner_advert_from_trusted_port_cancels(model):
    model.set_trusted(PORT)
    solicit(model, INTRUDER, INTRUDER_PORT)
    assert advertise(model) == m.REASON_NONE
    assert model.events()[0].event_type == m.EVENT_ND_CONFLICT


def test_advert_from_the_pending_host_keeps_the_entry(model):
    solicit(model, INTRUDER, INTRUDER_PORT)
    advertise(model, INTRUDER, INTRUDER_PORT)
    model.advance_seconds(1)
    assert model.events()[0].event_type == m.EVENT_INSTALL


def test_rate_limited_advert_still_cancels(model):
    model.set_rate(m.RATE_ND, burst=1)
    solicit(model, INTRUDER, INTRUDER_PORT)
    solicit(model, OWNER, PORT, target=ip6("2001:db8::99"))
    assert advertise(model) == m.REASON_RATE_LIMIT
    assert [event.event_type for event in model.events()] == [m.EVENT_ND_CONFLICT]


def test_two_solicitations_for_one_address(model):
    solicit(model)
    assert solicit(model, INTRUDER, INTRUDER_PORT) == m.REASON_ND_PENDING
    assert model.events() == [m.Event(m.EVENT_ND_CONFLICT, 1, 0, OWNER, VLAN, PORT, 0, TARGET)]
    model.advance_seconds(3)
    assert model.events() == []
    assert source_check(model) == m.REASON_NO_BINDING
    assert source_check(model, INTRUDER, INTRUDER_PORT) == m.REASON_NO_BINDING


def test_repeated_solicitation_refreshes(model):
    model.apb_write(m.REG_ND_DAD_TIME, 2)
    solicit(model)
    model.advance_seconds(1)
    solicit(model)
    model.advance_seconds(1)
    assert model.events() == []
    model.advance_seconds(1)
    assert model.events()[0].event_type == m.EVENT_INSTALL


def test_pending_table_overflow(model):
    for n in range(9):
        assert solicit(model, OWNER + n, target=TARGET + n) == m.REASON_ND_PENDING
    assert model.read(m.REG_CNT_ND_LOST) == 1
    model.advance_seconds(1)
    installed = [(event.event_type, event.mac) for event in model.events()]
    assert installed == [(m.EVENT_INSTALL, OWNER + n) for n in range(8)]


def test_learning_off(model):
    model.apb_write(m.REG_CTRL, 0x0C)
    assert solicit(model) == m.REASON_NO_BINDING
    model.advance_seconds(2)
    assert model.events() == []


def test_probe_from_bound_key_is_still_recorded(model):
    learn_owner(model)
    second = ip6("2001:db8::11")
    assert solicit(model, target=second) == m.REASON_PROBE
    model.advance_seconds(1)
    assert source_check(model, address=second) == m.REASON_BOUND
    assert source_check(model) == m.REASON_BOUND


def test_addresses_differing_in_top_and_bottom_bytes(model):
    key = m.make_key(OWNER, VLAN, PORT)
    model.learn(key, 1, ip6("2001:db8::10"), m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    assert source_check(model, address=ip6("3001:db8::10")) == m.REASON_ADDRESS_MISMATCH
    assert source_check(model, address=ip6("2001:db8::11")) == m.REASON_ADDRESS_MISMATCH
    model.learn(key, 1, ip6("3001:db8::10"), m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    assert source_check(model, address=ip6("3001:db8::10")) == m.REASON_BOUND
    assert source_check(model, address=ip6("2001:db8::10")) == m.REASON_BOUND
    model.retire(key, 1, ip6("2001:db8::10"))
    assert source_check(model, address=ip6("2001:db8::10")) == m.REASON_ADDRESS_MISMATCH
    assert source_check(model, address=ip6("3001:db8::10")) == m.REASON_BOUND


def test_other_nd_messages_are_source_checked(model):
    learn_owner(model)
    solicitation = icmpv6(OWNER, TARGET, 135, ip6("2001:db8::1"))
    assert model.header(solicitation, PORT, VLAN).reason == m.REASON_BOUND
    router_solicitation = icmpv6(INTRUDER, ip6("fe80::2"), 133)
    assert model.header(router_solicitation, INTRUDER_PORT, VLAN, length=57).reason == m.REASON_MALFORMED
    assert model.header(router_solicitation, INTRUDER_PORT, VLAN).reason == m.REASON_NO_BINDING
