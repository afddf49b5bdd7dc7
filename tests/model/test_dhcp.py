import abi_model as m
import pytest
from frames import dhcp, ip4, ipv4, mac

CLIENT = mac("02:00:00:00:01:01")
SERVER = mac("02:00:00:00:00:5e")
PORT = 5
SERVER_PORT = 20
VLAN = 12
ADDRESS = ip4("10.1.0.20")
SECOND_ADDRESS = ip4("10.1.0.21")


@pytest.fixture
def model():
    model = m.AbiModel()
    model.set_trusted(SERVER_PORT)
    return model


def client_message(model, message_type, xid, client=CLIENT, port=PORT, vlan=VLAN, **fields):
    return model.header(dhcp(client, message_type, xid, **fields), port, vlan)


def server_message(model, message_type, xid, client=CLIENT, vlan=VLAN, **fields):
    return model.header(dhcp(SERVER, message_type, xid, chaddr=client, server=True, **fields), SERVER_PORT, vlan)


def exchange(model, xid, address, lease=3600, client=CLIENT, port=PORT, vlan=VLAN):
    assert client_message(model, m.DHCP_DISCOVER, xid, client, port, vlan).reason == m.REASON_DHCP_CLIENT
    assert server_message(model, m.DHCP_OFFER, xid, client, vlan, yiaddr=address).reason == m.REASON_DHCP_SERVER_OK
    client_message(model, m.DHCP_REQUEST, xid, client, port, vlan, requested=address)
    verdict = server_message(model, m.DHCP_ACK, xid, client, vlan, yiaddr=address, lease=lease)
    assert verdict == m.Verdict(0, m.REASON_DHCP_SERVER_OK, 0, 0)


def source_check(model, address, client=CLIENT, port=PORT, vlan=VLAN):
    return model.header(ipv4(client, address), port, vlan).reason


def test_bind(model):
    model.advance_seconds(5)
    exchange(model, 0x100, ADDRESS, lease=3600)
    assert source_check(model, ADDRESS) == m.REASON_BOUND
    assert source_check(model, SECOND_ADDRESS) == m.REASON_ADDRESS_MISMATCH
    assert model.events() == [m.Event(m.EVENT_INSTALL, 0, 0, CLIENT, VLAN, PORT, 5 + 3600, ADDRESS)]
    assert model.read(m.REG_BINDINGS) == 1
    assert all(entry is None for entry in model.transactions)


def test_ack_without_lease_is_static(model):
    exchange(model, 0x101, ADDRESS, lease=None)
    assert model.events() == [m.Event(m.EVENT_INSTALL, 0, 1, CLIENT, VLAN, PORT, 0, ADDRESS)]
    model.advance_seconds(10 ** 6)
    assert source_check(model, ADDRESS) == m.REASON_BOUND


def test_renew(model):
    exchange(model, 0x100, ADDRESS, lease=100)
    model.advance_seconds(60)
    client_message(model, m.DHCP_REQUEST, 0x200, ciaddr=ADDRESS)
    server_message(model, m.DHCP_ACK, 0x200, yiaddr=ADDRESS, lease=100)
    events = model.events()
    assert [event.event_type for event in events] == [m.EVENT_INSTALL, m.EVENT_RENEW]
    assert events[1].lease == 160
    assert model.read(m.REG_BINDINGS) == 1
    model.advance_seconds(99)
    assert source_check(model, ADDRESS) == m.REASON_BOUND
    model.advance_seconds(1)
    assert source_check(model, ADDRESS) == m.REASON_NO_BINDING


def test_release(model):
    exchange(model, 0x100, ADDRESS)
    model.events()
    assert client_message(model, m.DHCP_RELEASE, 0x300, ciaddr=ADDRESS).reason == m.REASON_DHCP_CLIENT
    assert [event.event_type for event in model.events()] == [m.EVENT_RETIRE]
    assert source_check(model, ADDRESS) == m.REASON_NO_BINDING
    assert model.read(m.REG_BINDINGS) == 0


def test_release_from_another_host_retires_nothing(model):
    exchange(model, 0x100, ADDRESS)
    model.events()
    intruder = mac("02:00:00:00:01:99")
    client_message(model, m.DHCP_RELEASE, 0x300, client=intruder, ciaddr=ADDRESS)
    assert model.events() == []
    assert source_check(model, ADDRESS) == m.REASON_BOUND


def test_decline(model):
    exchange(model, 0x100, ADDRESS)
    model.events()
    client_message(model, m.DHCP_DECLINE, 0x100, requested=ADDRESS)
    event = model.events()[0]
    assert (event.event_type, event.address, event.mac) == (m.EVENT_RETIRE, ADDRESS, CLIENT)
    assert source_check(model, ADDRESS) == m.REASON_NO_BINDING


def test_nak_retires_only_the_requested_address(model):
    exchange(model, 0x100, ADDRESS)
    exchange(model, 0x101, SECOND_ADDRESS)
    model.events()
    client_message(model, m.DHCP_REQUEST, 0x102, ciaddr=ADDRESS)
    server_message(model, m.DHCP_NAK, 0x102)
    assert [(event.event_type, event.address) for event in model.events()] == [(m.EVENT_RETIRE, ADDRESS)]
    assert source_check(model, ADDRESS) == m.REASON_ADDRESS_MISMATCH
    assert source_check(model, SECOND_ADDRESS) == m.REASON_BOUND
    assert model.read(m.REG_BINDINGS) == 1


def test_ack_without_transaction(model):
    server_message(model, m.DHCP_ACK, 0x555, yiaddr=ADDRESS, lease=50)
    assert model.events() == [m.Event(m.EVENT_ACK_NO_TRANSACTION, 0, 0, CLIENT, VLAN, SERVER_PORT, 50, ADDRESS)]
    server_message(model, m.DHCP_NAK, 0x556)
    event = model.events()[0]
    assert (event.event_type, event.address, event.port) == (m.EVENT_ACK_NO_TRANSACTION, 0, SERVER_PORT)
    assert source_check(model, ADDRESS) == m.REASON_NO_BINDING


def test_ack_needs_matching_vlan(model):
    client_message(model, m.DHCP_DISCOVER, 0x42)
    server_message(model, m.DHCP_ACK, 0x42, vlan=VLAN + 1, yiaddr=ADDRESS)
    assert model.events()[0].event_type == m.EVENT_ACK_NO_TRANSACTION
    server_message(model, m.DHCP_ACK, 0x42, yiaddr=ADDRESS)
    assert model.events()[0].event_type == m.EVENT_INSTALL


def test_timeout(model):
    client_message(model, m.DHCP_DISCOVER, 0x77)
    model.advance_seconds(7)
    assert model.read(m.REG_CNT_TXN_LOST) == 0
    model.advance_seconds(1)
    assert model.read(m.REG_CNT_TXN_LOST) == 1
    server_message(model, m.DHCP_ACK, 0x77, yiaddr=ADDRESS)
    assert model.events()[0].event_type == m.EVENT_ACK_NO_TRANSACTION


def test_timeout_is_programmable(model):
    model.apb_write(m.REG_DHCP_TIMEOUT, 2)
    client_message(model, m.DHCP_DISCOVER, 0x77)
    model.advance_seconds(2)
    assert model.read(m.REG_CNT_TXN_LOST) == 1


def test_two_entries_per_port(model):
    client_message(model, m.DHCP_DISCOVER, 1)
    client_message(model, m.DHCP_DISCOVER, 2, client=mac("02:00:00:00:01:02"))
    client_message(model, m.DHCP_DISCOVER, 1)
    assert model.read(m.REG_CNT_TXN_LOST) == 0
    client_message(model, m.DHCP_DISCOVER, 3, client=mac("02:00:00:00:01:03"))
    assert model.read(m.REG_CNT_TXN_LOST) == 1
    # The refreshed entry (xid 1) is the newer one, so xid 2 was replaced
    server_message(model, m.DHCP_ACK, 2, client=mac("02:00:00:00:01:02"), yiaddr=ADDRESS)
    server_message(model, m.DHCP_ACK, 1, yiaddr=SECOND_ADDRESS)
    assert [event.event_type for event in model.events()] == [m.EVENT_ACK_NO_TRANSACTION, m.EVENT_INSTALL]


def test_requested_address_falls_back_to_ciaddr(model):
    client_message(model, m.DHCP_REQUEST, 0x9, ciaddr=ADDRESS)
    assert model.transactions[2 * PORT].requested == ADDRESS
    client_message(model, m.DHCP_REQUEST, 0x9, ciaddr=ADDRESS, requested=SECOND_ADDRESS)
    assert model.transactions[2 * PORT].requested == SECOND_ADDRESS


def test_concurrent_exchanges_on_every_port(model):
    clients = [mac("02:00:00:00:02:00") + port for port in range(24)]
    ports = [port for port in range(24) if port != SERVER_PORT]
    for port in ports:
        client_message(model, m.DHCP_DISCOVER, 0x1000 + port, client=clients[port], port=port)
    for port in reversed(ports):
        server_message(model, m.DHCP_ACK, 0x1000 + port, client=clients[port], yiaddr=ip4("10.2.0.0") + port)
    for port in ports:
        assert source_check(model, ip4("10.2.0.0") + port, client=clients[port], port=port) == m.REASON_BOUND
    assert model.read(m.REG_CNT_TXN_LOST) == 0
    assert model.read(m.REG_BINDINGS) == len(ports)


def test_flood_stays_within_its_port(model):
    exchange_client = mac("02:00:00:00:03:01")
    client_message(model, m.DHCP_DISCOVER, 0xAAAA, client=exchange_client, port=6)
    for xid in range(16):
        client_message(model, m.DHCP_DISCOVER, xid, client=mac("02:00:00:00:04:00") + xid)
    assert model.read(m.REG_CNT_TXN_LOST) == 14
    server_message(model, m.DHCP_ACK, 0xAAAA, client=exchange_client, yiaddr=ADDRESS)
    assert source_check(model, ADDRESS, client=exchange_client, port=6) == m.REASON_BOUND


def test_client_messages_from_trusted_ports_record_nothing(model):
    model.set_trusted(PORT)
    assert client_message(model, m.DHCP_DISCOVER, 0x31).reason == m.REASON_NONE
    assert all(entry is None for entry in model.transactions)


def test_server_message_from_untrusted_port_installs_nothing(model):
    client_message(model, m.DHCP_DISCOVER, 0x31)
    verdict = model.header(dhcp(SERVER, m.DHCP_ACK, 0x31, chaddr=CLIENT, server=True, yiaddr=ADDRESS), 9, VLAN)
    assert verdict.reason == m.REASON_DHCP_SERVER
    assert model.events() == []


def test_punted_ack_installs_nothing(model):
    client_message(model, m.DHCP_DISCOVER, 0x31)
    ack = dhcp(SERVER, m.DHCP_ACK, 0x31, chaddr=CLIENT, server=True, yiaddr=ADDRESS)
    verdict = model.header(ack[:256], SERVER_PORT, VLAN, length=len(ack))
    assert verdict == m.Verdict(0, m.REASON_DHCP_PUNT, 1, 0)
    assert model.events() == []


def test_ack_client_port_comes_from_the_transaction(model):
    client_message(model, m.DHCP_DISCOVER, 0x31, port=9)
    server_message(model, m.DHCP_ACK, 0x31, yiaddr=ADDRESS)
    assert model.events()[0].port == 9
    assert source_check(model, ADDRESS, port=9) == m.REASON_BOUND


def test_ack_takes_the_lowest_matching_entry(model):
    client_message(model, m.DHCP_DISCOVER, 0x61, port=9)
    client_message(model, m.DHCP_DISCOVER, 0x61, port=PORT)
    server_message(model, m.DHCP_ACK, 0x61, yiaddr=ADDRESS)
    assert model.events()[0].port == PORT
    assert model.transactions[2 * 9] is not None
