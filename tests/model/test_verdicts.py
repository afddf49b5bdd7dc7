import abi_model as m
import pytest
from frames import arp, dhcp, ethernet, ip4, ip6, ipv4, ipv6, mac, neighbor_solicitation

HOST = mac("02:00:00:00:00:0a")
OTHER_HOST = mac("02:00:00:00:00:0b")
SERVER = mac("02:00:00:00:00:5e")
HOST_IP = ip4("10.0.0.5")
HOST_IP6 = ip6("2001:db8::5")
PORT = 3
VLAN = 100


@pytest.fixture
def model():
    model = m.AbiModel()
    model.learn(m.make_key(HOST, VLAN, PORT), 0, HOST_IP, m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    model.learn(m.make_key(HOST, VLAN, PORT), 1, HOST_IP6, m.INFINITE_LEASE, m.ORIGIN_SOFTWARE)
    model.events()
    return model


def reason(model, frame, port=PORT, vlan=VLAN, **options):
    return model.header(frame, port, vlan, **options).reason


def test_verdict_encoding():
    verdict = m.verdict_for(m.REASON_DHCP_PUNT, 0x5A)
    assert (verdict.drop, verdict.punt) == (0, 1)
    assert verdict.encode() == 6 << 9 | 1 << 8 | 0x5A
    verdict = m.verdict_for(m.REASON_BAD_PORT, 0xFF)
    assert verdict.encode() == 1 << 15 | 23 << 9 | 0xFF


def test_none(model):
    lldp = ethernet(OTHER_HOST, 0x88CC, bytes(46))
    assert reason(model, lldp) == m.REASON_NONE
    double_tagged = ethernet(OTHER_HOST, 0x0800, bytes(46), tags=((0x88A8, 5), (0x8100, 6)))
    assert reason(model, double_tagged) == m.REASON_NONE
    model.set_trusted(7)
    assert reason(model, ipv4(OTHER_HOST, ip4("10.9.9.9")), port=7) == m.REASON_NONE
    assert reason(model, ipv4(OTHER_HOST, ip4("10.9.9.9"), tags=((0x8100, 1),)), port=7, length=20) == m.REASON_NONE


def test_bound(model):
    assert reason(model, ipv4(HOST, HOST_IP)) == m.REASON_BOUND
    assert reason(model, arp(HOST, HOST_IP)) == m.REASON_BOUND
    assert reason(model, ipv6(HOST, HOST_IP6)) == m.REASON_BOUND
    assert reason(model, ipv4(HOST, HOST_IP, tags=((0x8100, 7),))) == m.REASON_BOUND


def test_key_includes_vlan_and_port(model):
    assert reason(model, ipv4(HOST, HOST_IP), port=PORT + 1) == m.REASON_NO_BINDING
    assert reason(model, ipv4(HOST, HOST_IP), vlan=VLAN + 1) == m.REASON_NO_BINDING


def test_probe(model):
    assert reason(model, arp(HOST, 0, HOST_IP)) == m.REASON_PROBE
    assert reason(model, neighbor_solicitation(HOST, HOST_IP6)) == m.REASON_PROBE


def test_nd_pending(model):
    model.apb_write(m.REG_CTRL, 0x0D)
    assert reason(model, neighbor_solicitation(OTHER_HOST, ip6("2001:db8::77"))) == m.REASON_ND_PENDING


def test_dhcp_client_and_server(model):
    assert reason(model, dhcp(OTHER_HOST, m.DHCP_DISCOVER, 0x1234)) == m.REASON_DHCP_CLIENT
    offer = dhcp(SERVER, m.DHCP_OFFER, 0x1234, chaddr=OTHER_HOST, server=True, yiaddr=ip4("10.0.0.9"))
    assert reason(model, offer) == m.REASON_DHCP_SERVER
    model.set_trusted(20)
    assert reason(model, offer, port=20) == m.REASON_DHCP_SERVER_OK


def test_dhcp_punt(model):
    discover = dhcp(OTHER_HOST, m.DHCP_DISCOVER, 0x1234)
    verdict = model.header(discover[:256], PORT, VLAN, length=len(discover))
    assert (verdict.drop, verdict.reason, verdict.punt) == (0, m.REASON_DHCP_PUNT, 1)
    assert reason(model, dhcp(OTHER_HOST, m.DHCP_DISCOVER, 1, cookie=bytes(4))) == m.REASON_DHCP_PUNT
    assert reason(model, dhcp(OTHER_HOST, 0, 1, options=bytes([50, 4, 10, 0, 0, 1, 255]))) == m.REASON_DHCP_PUNT
    late_type = bytes(100) + bytes([53, 1, m.DHCP_DISCOVER, 255])
    assert reason(model, dhcp(OTHER_HOST, 0, 1, options=late_type, size=400)) == m.REASON_DHCP_PUNT
    assert model.read(m.REG_CNT_PUNT) == 4


def test_no_binding_and_address_mismatch(model):
    assert reason(model, ipv4(OTHER_HOST, HOST_IP)) == m.REASON_NO_BINDING
    assert reason(model, ipv4(HOST, ip4("10.0.0.6"))) == m.REASON_ADDRESS_MISMATCH
    assert reason(model, ipv6(HOST, ip6("2001:db8::6"))) == m.REASON_ADDRESS_MISMATCH
    assert reason(model, arp(HOST, ip4("10.0.0.6"))) == m.REASON_ADDRESS_MISMATCH
    # An IPv4 binding never matches an IPv6 source with the same low bits
    assert reason(model, ipv6(HOST, HOST_IP)) == m.REASON_ADDRESS_MISMATCH


def test_arp_mac_mismatch(model):
    assert reason(model, arp(HOST, HOST_IP, sender_mac=OTHER_HOST)) == m.REASON_ARP_MAC_MISMATCH


def test_dhcp_chaddr_mismatch(model):
    frame = dhcp(HOST, m.DHCP_REQUEST, 9, chaddr=OTHER_HOST, requested=ip4("10.0.0.9"))
    assert reason(model, frame) == m.REASON_DHCP_CHADDR_MISMATCH


def test_rate_limit(model):
    model.set_rate(m.RATE_ARP, burst=1)
    assert reason(model, arp(HOST, HOST_IP)) == m.REASON_BOUND
    verdict = model.header(arp(HOST, HOST_IP), PORT, VLAN)
    assert (verdict.drop, verdict.reason) == (1, m.REASON_RATE_LIMIT)


def test_malformed(model):
    assert reason(model, ipv4(HOST, HOST_IP), length=33) == m.REASON_MALFORMED
    assert reason(model, ipv4(HOST, HOST_IP, tags=((0x8100, 1),)), length=37) == m.REASON_MALFORMED
    assert reason(model, ipv4(HOST, HOST_IP, tags=((0x8100, 1),)), length=38) == m.REASON_BOUND
    assert reason(model, arp(HOST, HOST_IP), length=41) == m.REASON_MALFORMED
    assert reason(model, arp(HOST, HOST_IP, ptype=0x86DD)) == m.REASON_MALFORMED
    assert reason(model, ipv6(HOST, HOST_IP6), length=53) == m.REASON_MALFORMED
    assert reason(model, neighbor_solicitation(HOST, HOST_IP6), length=77) == m.REASON_MALFORMED
    discover = dhcp(OTHER_HOST, m.DHCP_DISCOVER, 1)
    assert reason(model, discover, length=281) == m.REASON_MALFORMED
    assert reason(model, discover, length=282) == m.REASON_DHCP_CLIENT


def test_bad_port(model):
    verdict = model.header(ipv4(HOST, HOST_IP), 24, VLAN, tag=0x33)
    assert verdict == m.Verdict(1, m.REASON_BAD_PORT, 0, 0x33)
    assert reason(model, ipv4(HOST, HOST_IP), port=255) == m.REASON_BAD_PORT


def test_reset(model):
    verdicts = model.reset_core(in_flight_tags=[4, 5])
    assert [verdict.encode() for verdict in verdicts] == [1 << 15 | 32 << 9 | 4, 1 << 15 | 32 << 9 | 5]
    assert reason(model, ipv4(HOST, HOST_IP)) == m.REASON_NO_BINDING


def test_tag_echo_and_drop_count(model):
    verdict = model.header(ipv4(OTHER_HOST, HOST_IP), PORT, VLAN, tag=0xC3)
    assert verdict.tag == 0xC3
    assert model.read(m.REG_CNT_DROP) == 1
    assert model.read(m.REG_CNT_DROP) == 0


def test_process_takes_raw_beats_and_meta(model):
    frame = dhcp(OTHER_HOST, m.DHCP_DISCOVER, 0x77).ljust(384, b"\0")
    beats = [frame[0:128], frame[128:256], frame[256:384], bytes(128)]
    meta = PORT | VLAN << 8 | 342 << 32 | 0x11 << 48
    assert model.process(beats, meta) == m.Verdict(0, m.REASON_DHCP_CLIENT, 0, 0x11)
