"""Frame builders for the model tests."""

import ipaddress

BROADCAST = 0xFFFFFFFFFFFF
ROUTER_MAC = 0x02AA00000001
COOKIE = bytes([99, 130, 83, 99])


def mac(text):
    return int(text.replace(":", ""), 16)


def ip4(text):
    return int(ipaddress.IPv4Address(text))


def ip6(text):
    return int(ipaddress.IPv6Address(text))


def ethernet(source, ethertype, payload, destination=BROADCAST, tags=()):
    frame = destination.to_bytes(6, "big") + source.to_bytes(6, "big")
    for tpid, vid in tags:
        frame += tpid.to_bytes(2, "big") + vid.to_bytes(2, "big")
    return frame + ethertype.to_bytes(2, "big") + payload


def arp(source, sender_ip, target_ip=0, sender_mac=None, operation=1, tags=(), htype=1, ptype=0x0800):
    sender_mac = source if sender_mac is None else sender_mac
    payload = (htype.to_bytes(2, "big") + ptype.to_bytes(2, "big") + bytes([6, 4]) + operation.to_bytes(2, "big")
               + sender_mac.to_bytes(6, "big") + sender_ip.to_bytes(4, "big")
               + bytes(6) + target_ip.to_bytes(4, "big"))
    return ethernet(source, 0x0806, payload, tags=tags).ljust(60, b"\0")


def ipv4_header(source_ip, protocol, payload_length, ihl=5, destination_ip=0x0A0000FE):
    header = bytes([0x40 | ihl, 0]) + (4 * ihl + payload_length).to_bytes(2, "big") + bytes(4)
    header += bytes([64, protocol]) + bytes(2) + source_ip.to_bytes(4, "big") + destination_ip.to_bytes(4, "big")
    return header + bytes(4 * ihl - 20)


def ipv4(source, source_ip, protocol=6, payload=bytes(20), tags=(), ihl=5):
    packet = ipv4_header(source_ip, protocol, len(payload), ihl) + payload
    return ethernet(source, 0x0800, packet, tags=tags).ljust(60, b"\0")


def udp(source_port, destination_port, payload):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + (8 + len(payload)).to_bytes(2, "big") + bytes(2) + payload)


def ipv6(source, source_address, next_header=6, payload=bytes(20), tags=()):
    header = bytes([0x60, 0, 0, 0]) + len(payload).to_bytes(2, "big") + bytes([next_header, 255])
    header += source_address.to_bytes(16, "big") + ip6("ff02::1").to_bytes(16, "big")
    return ethernet(source, 0x86DD, header + payload, tags=tags)


def icmpv6(source, source_address, icmp_type, target=None, tags=()):
    message = bytes([icmp_type, 0]) + bytes(6)
    if target is not None:
        message += target.to_bytes(16, "big")
    return ipv6(source, source_address, 58, message, tags=tags)


def neighbor_solicitation(source, target, source_address=0, tags=()):
    return icmpv6(source, source_address, 135, target, tags=tags)


def neighbor_advertisement(source, target, tags=()):
    return icmpv6(source, target, 136, target, tags=tags)


def dhcp(source, message_type, xid, chaddr=None, server=False, ciaddr=0, yiaddr=0, requested=None, lease=None,
         options=None, tags=(), cookie=COOKIE, size=342, source_ip=None):
    chaddr = source if chaddr is None else chaddr
    bootp = bytes([2 if server else 1, 1, 6, 0]) + xid.to_bytes(4, "big") + bytes(4)
    bootp += ciaddr.to_bytes(4, "big") + yiaddr.to_bytes(4, "big") + bytes(8)
    bootp += chaddr.to_bytes(6, "big") + bytes(10) + bytes(192) + cookie

    if options is None:
        options = bytes([53, 1, message_type])
        if requested is not None:
            options += bytes([50, 4]) + requested.to_bytes(4, "big")
        if lease is not None:
            options += bytes([51, 4]) + lease.to_bytes(4, "big")
        options += bytes([255])
    ports = (67, 68) if server else (68, 67)
    source_ip = (0x0A0000FE if server else 0) if source_ip is None else source_ip
    datagram = udp(*ports, bootp + options)
    frame = ethernet(source, 0x0800, ipv4_header(source_ip, 17, len(datagram)) + datagram, tags=tags)
    return frame.ljust(size, b"\0")
