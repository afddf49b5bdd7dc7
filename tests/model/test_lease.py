import abi_model as m
import pytest
from frames import ip4, ipv4, mac

HOST = mac("02:00:00:00:09:01")
ADDRESS = ip4("10.9.0.1")
PORT = 7
VLAN = 9
KEY = m.make_key(HOST, VLAN, PORT)
EIGHT_DAYS = 8 * 24 * 3600


@pytest.fixture
def model():
    return m.AbiModel()


def check(model, address=ADDRESS):
    return model.header(ipv4(HOST, address), PORT, VLAN).reason


def test_eight_day_lease(model):
    model.advance_seconds(3)
    model.learn(KEY, 0, ADDRESS, EIGHT_DAYS, m.ORIGIN_DHCP)
    assert model.events()[0].lease == 3 + EIGHT_DAYS
    model.advance_seconds(EIGHT_DAYS - 1)
    assert check(model) == m.REASON_BOUND
    assert model.events() == []
    model.advance_seconds(1)
    assert model.events() == [m.Event(m.EVENT_EXPIRE, 0, 0, HOST, VLAN, PORT, 3 + EIGHT_DAYS, ADDRESS)]
    assert check(model) == m.REASON_NO_BINDING
    assert model.read(m.REG_BINDINGS) == 0
    assert model.read(m.REG_SECONDS) == 3 + EIGHT_DAYS


@pytest.mark.parametrize("lease, static", [(m.INFINITE_LEASE, 1), (1 << 31, 1), ((1 << 31) - 1, 0)])
def test_static_threshold(model, lease, static):
    model.learn(KEY, 0, ADDRESS, lease, m.ORIGIN_DHCP)
    event = model.events()[0]
    assert (event.static, event.lease) == (static, 0 if static else lease)
    model.advance_seconds(10 ** 6)
    assert check(model) == m.REASON_BOUND


def test_small_tick_divider(model):
    model.apb_write(m.REG_TICK_DIV, 9)
    model.learn(KEY, 0, ADDRESS, 2, m.ORIGIN_DHCP)
    model.advance_cycles(19)
    assert model.read(m.REG_SECONDS) == 1
    assert check(model) == m.REASON_BOUND
    model.advance_cycles(1)
    assert model.read(m.REG_SECONDS) == 2
    assert check(model) == m.REASON_NO_BINDING


def test_expired_binding_without_aging(model):
    model.apb_write(m.REG_CTRL, 0)
    model.learn(KEY, 0, ADDRESS, 5, m.ORIGIN_DHCP)
    model.advance_seconds(5)
    assert check(model) == m.REASON_NO_BINDING
    assert model.read(m.REG_BINDINGS) == 1
    assert [event.event_type for event in model.events()] == [m.EVENT_INSTALL]

    # The expired slot is free for the next learn and is overwritten in place
    model.learn(KEY, 0, ip4("10.9.0.2"), 5, m.ORIGIN_DHCP)
    assert model.table.slots[0][model.table.indices(KEY)[0]].address == ip4("10.9.0.2")
    assert model.read(m.REG_BINDINGS) == 1


def test_expired_copy_is_retired(model):
    model.apb_write(m.REG_CTRL, 0)
    model.learn(KEY, 0, ADDRESS, 5, m.ORIGIN_DHCP)
    model.advance_seconds(6)
    model.events()
    assert model.retire(KEY, 0, ADDRESS)
    assert model.events()[0].event_type == m.EVENT_RETIRE
    assert model.read(m.REG_BINDINGS) == 0


def test_expired_copy_is_not_renewed(model):
    model.apb_write(m.REG_CTRL, 0)
    model.learn(KEY, 0, ip4("10.9.0.7"), 100, m.ORIGIN_DHCP)
    model.learn(KEY, 0, ADDRESS, 5, m.ORIGIN_DHCP)
    model.advance_seconds(5)
    model.events()
    model.learn(KEY, 0, ADDRESS, 5, m.ORIGIN_DHCP)
    assert model.events()[0].event_type == m.EVENT_INSTALL
    assert check(model) == m.REASON_BOUND


def test_aging_walk_clears_every_expired_binding(model):
    hosts = [HOST + n for n in range(50)]
    for n, host in enumerate(hosts):
        model.learn(m.make_key(host, VLAN, PORT), 0, ADDRESS + n, 10 + n % 3, m.ORIGIN_DHCP)
    model.events()
    model.advance_seconds(11)
    assert len(model.events()) == 34
    assert model.read(m.REG_BINDINGS) == 16
    model.advance_seconds(1)
    assert len(model.events()) == 16
