import abi_model as m
import pytest
from frames import arp, dhcp, ip4, ipv4, mac, neighbor_solicitation

HOST = mac("02:00:00:00:08:01")
ADDRESS = ip4("10.8.0.1")
PORT = 1
VLAN = 0


@pytest.fixture
def model():
    model = m.AbiModel()
    model.learn(m.make_key(HOST, VLAN, PORT), 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    return model


def reasons(model, frame, count, port=PORT):
    return [model.header(frame, port, VLAN).reason for _ in range(count)]


def test_burst_then_drop(model):
    model.set_rate(m.RATE_ARP, burst=3)
    assert reasons(model, arp(HOST, ADDRESS), 5) == [m.REASON_BOUND] * 3 + [m.REASON_RATE_LIMIT] * 2
    assert model.read(m.REG_CNT_RATE) == 2
    assert model.read(m.REG_CNT_DROP) == 2


def test_buckets_are_per_port_and_class(model):
    model.set_rate(m.RATE_ARP, burst=1)
    model.set_rate(m.RATE_ND, burst=1)
    model.set_rate(m.RATE_DHCP, burst=1)
    assert reasons(model, arp(HOST, ADDRESS), 2) == [m.REASON_BOUND, m.REASON_RATE_LIMIT]
    assert reasons(model, arp(HOST, ADDRESS), 1, port=PORT + 1) == [m.REASON_NO_BINDING]
    assert reasons(model, neighbor_solicitation(HOST, 1), 2) == [m.REASON_PROBE, m.REASON_RATE_LIMIT]
    assert reasons(model, dhcp(HOST, m.DHCP_DISCOVER, 1), 2) == [m.REASON_DHCP_CLIENT, m.REASON_RATE_LIMIT]
    assert reasons(model, ipv4(HOST, ADDRESS), 3) == [m.REASON_BOUND] * 3


def test_rate_limited_client_message_records_no_transaction(model):
    model.set_rate(m.RATE_DHCP, burst=1)
    model.header(dhcp(HOST, m.DHCP_DISCOVER, 1), PORT, VLAN)
    model.header(dhcp(HOST, m.DHCP_DISCOVER, 2), PORT, VLAN)
    assert [entry.xid for entry in model.transactions if entry is not None] == [1]


def test_malformed_frame_takes_no_token(model):
    model.set_rate(m.RATE_ARP, burst=1)
    assert model.header(arp(HOST, ADDRESS), PORT, VLAN, length=30).reason == m.REASON_MALFORMED
    assert reasons(model, arp(HOST, ADDRESS), 1) == [m.REASON_BOUND]


def test_refill(model):
    model.set_rate(m.RATE_ARP, burst=2, period=1000)
    assert reasons(model, arp(HOST, ADDRESS), 3)[-1] == m.REASON_RATE_LIMIT
    model.advance_cycles(999)
    assert reasons(model, arp(HOST, ADDRESS), 1) == [m.REASON_RATE_LIMIT]
    model.advance_cycles(1)
    assert reasons(model, arp(HOST, ADDRESS), 2) == [m.REASON_BOUND, m.REASON_RATE_LIMIT]
    model.advance_cycles(10 ** 6)
    assert reasons(model, arp(HOST, ADDRESS), 3) == [m.REASON_BOUND] * 2 + [m.REASON_RATE_LIMIT]


def test_period_zero_never_refills_and_write_restores_burst(model):
    model.set_rate(m.RATE_ARP, burst=1)
    reasons(model, arp(HOST, ADDRESS), 1)
    model.advance_seconds(3)
    assert reasons(model, arp(HOST, ADDRESS), 1) == [m.REASON_RATE_LIMIT]
    model.set_rate(m.RATE_ARP, burst=1)
    assert reasons(model, arp(HOST, ADDRESS), 1) == [m.REASON_BOUND]


def test_burst_zero_and_trusted_ports_are_not_limited(model):
    assert reasons(model, arp(HOST, ADDRESS), 300) == [m.REASON_BOUND] * 300
    model.set_rate(m.RATE_ARP, burst=1)
    model.set_trusted(PORT)
    assert reasons(model, arp(HOST, ADDRESS), 3) == [m.REASON_NONE] * 3
    assert model.read(m.REG_RATE_ARP) == 1
