import abi_model as m
import pytest
from frames import arp, dhcp, ip4, ipv4, mac

CLIENT = mac("02:00:00:00:07:01")
NEIGHBOR = mac("02:00:00:00:07:02")
SERVER = mac("02:00:00:00:00:5e")
PORT = 2
NEIGHBOR_PORT = 3
SERVER_PORT = 21
VLAN = 1
ADDRESS = ip4("192.168.1.50")


@pytest.fixture
def model():
    model = m.AbiModel()
    model.set_trusted(SERVER_PORT)
    return model


def test_probe_of_an_unbound_key_is_dropped(model):
    assert model.header(arp(CLIENT, 0, ADDRESS), PORT, VLAN).reason == m.REASON_NO_BINDING


def test_probe_after_ack_then_conflict_reply_and_decline(model):
    model.header(dhcp(CLIENT, m.DHCP_REQUEST, 0x51, requested=ADDRESS), PORT, VLAN)
    model.header(dhcp(SERVER, m.DHCP_ACK, 0x51, chaddr=CLIENT, server=True, yiaddr=ADDRESS, lease=600),
                 SERVER_PORT, VLAN)
    model.learn(m.make_key(NEIGHBOR, VLAN, NEIGHBOR_PORT), 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    model.events()

    assert model.header(arp(CLIENT, 0, ADDRESS), PORT, VLAN).reason == m.REASON_PROBE
    reply = arp(NEIGHBOR, ADDRESS, 0, operation=2)
    assert model.header(reply, NEIGHBOR_PORT, VLAN).reason == m.REASON_BOUND
    decline = dhcp(CLIENT, m.DHCP_DECLINE, 0x52, requested=ADDRESS)
    assert model.header(decline, PORT, VLAN).reason == m.REASON_DHCP_CLIENT
    assert [event.event_type for event in model.events()] == [m.EVENT_RETIRE]

    assert model.header(arp(CLIENT, 0, ADDRESS), PORT, VLAN).reason == m.REASON_NO_BINDING
    assert model.header(reply, NEIGHBOR_PORT, VLAN).reason == m.REASON_BOUND


def test_probe_passes_on_a_binding_of_either_family(model):
    model.learn(m.make_key(CLIENT, VLAN, PORT), 1, 0x20010DB8 << 96 | 5, m.INFINITE_LEASE, m.ORIGIN_ND)
    assert model.header(arp(CLIENT, 0, ADDRESS), PORT, VLAN).reason == m.REASON_PROBE
    assert model.header(arp(CLIENT, ADDRESS), PORT, VLAN).reason == m.REASON_ADDRESS_MISMATCH


def test_expired_binding_does_not_pass_a_probe(model):
    model.apb_write(m.REG_CTRL, 0)
    model.learn(m.make_key(CLIENT, VLAN, PORT), 0, ADDRESS, 10, m.ORIGIN_DHCP)
    model.advance_seconds(10)
    assert model.header(arp(CLIENT, 0, ADDRESS), PORT, VLAN).reason == m.REASON_NO_BINDING


def test_sender_mac_must_be_the_source(model):
    model.learn(m.make_key(CLIENT, VLAN, PORT), 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    spoof = arp(NEIGHBOR, ADDRESS, sender_mac=CLIENT)
    assert model.header(spoof, PORT, VLAN).reason == m.REASON_ARP_MAC_MISMATCH
    assert model.header(arp(CLIENT, 0, sender_mac=NEIGHBOR), PORT, VLAN).reason == m.REASON_ARP_MAC_MISMATCH


def test_ipv4_with_options_is_plain_ipv4(model):
    model.learn(m.make_key(CLIENT, VLAN, PORT), 0, ADDRESS, m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    frame = ipv4(CLIENT, ADDRESS, protocol=17, payload=bytes([0, 68, 0, 67]) + bytes(300), ihl=6)
    assert model.header(frame, PORT, VLAN).reason == m.REASON_BOUND


def test_trusted_port_is_not_checked(model):
    model.set_trusted(PORT)
    assert model.header(arp(CLIENT, ADDRESS, sender_mac=NEIGHBOR), PORT, VLAN).reason == m.REASON_NONE
    assert model.header(ipv4(CLIENT, ADDRESS), PORT, VLAN, length=10).reason == m.REASON_NONE
