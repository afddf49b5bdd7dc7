Gesso-ABI interface
===================

Gesso-ABI sees the first 128 bytes of every frame that the ingress pipeline of the switch receives, and answers each
header with one 16-bit verdict. This document gives everything that can be observed at the ports and registers, in
enough detail to verify the block from it. Wherever two requests can meet on one address or resource, the outcome is
stated, or it is stated that the order is free.

Byte and bit order
------------------

Byte ``i`` of a beat is ``hdr_data[8*i+7:8*i]``, and bit 7 of a byte is the first bit on the wire of that octet's
network value (the most significant bit). Multi-byte fields are big-endian. The MAC address 00:11:22:33:44:55 is the
48-bit value ``48'h001122334455``, the IPv4 address 10.0.0.5 is ``32'h0A000005``, and an IPv6 address is a 128-bit
value with its first byte in bits 127:120.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Core clock, 1171.875 MHz
   * - clk_pkt
     - in
     - 1
     -
     - Header link clock, exactly clk_core / 3, rising edges aligned with clk_core
   * - rst_core_n, rst_pkt_n
     - in
     - 1
     - async
     - Resets of the core and the header link
   * - hdr_valid, hdr_last
     - in
     - 1
     - clk_pkt
     - A beat is offered; it is the last beat of its header
   * - hdr_data
     - in
     - 1024
     - clk_pkt
     - 128 frame bytes
   * - hdr_meta
     - in
     - 64
     - clk_pkt
     - Header metadata, read on the first beat
   * - hdr_ready
     - out
     - 1
     - clk_pkt
     - A beat is accepted at a rising edge where hdr_valid and hdr_ready are both 1
   * - verdict_valid
     - out
     - 1
     - clk_pkt
     - One-cycle pulse per verdict
   * - verdict_data
     - out
     - 16
     - clk_pkt
     - {drop, reason[5:0], punt, tag[7:0]}
   * - clk_apb, rst_apb_n
     - in
     - 1
     -
     - APB clock (100 MHz, asynchronous to the others) and its reset
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - clk_apb
     - APB3 control
   * - apb_paddr, apb_pwdata
     - in
     - 12, 32
     - clk_apb
     - Byte address and write data
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - clk_apb
     - Read data, ready, error
   * - apb_irq
     - out
     - 1
     - clk_apb
     - High while the event queue holds records and IRQ_ENABLE is set
   * - scan_en, test_mode
     - in
     - 1
     -
     - Scan shift enable and test mode; 0 in functional operation
   * - scan_in, scan_out
     - in, out
     - 16
     - shift clock
     - Scan chains

The metadata on the first beat is laid out as follows. The remaining bits are zero and are not read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Ingress port, 0 to 23 (ports 0 to 3 run at 25G, 4 to 15 at 10G, 16 to 23 at 1G)
   * - 19:8
     - VLAN ID assigned at ingress
   * - 45:32
     - Frame length in bytes, without FCS
   * - 55:48
     - Header tag, echoed in the verdict

Header link
-----------

A header is one to three beats. Beat 1 carries frame bytes 0 to 127, beat 2 bytes 128 to 255 and beat 3 bytes 256 to
383. ``hdr_last`` marks the header's last beat. Further beats are accepted and ignored. The ingress pipeline sends a
DHCP frame longer than 256 bytes as three beats, because its options start in the third.

``hdr_ready`` is registered. It is 1 when neither link nor core is in reset, table initialization has finished, and
fewer than 8 headers are in flight. A header is in flight from the acceptance of its first beat until its verdict.
With ``hdr_valid`` held high the block accepts one beat in every clk_pkt cycle, which is 390.6 Mpps of one-beat
headers against the 339 Mpps that the switch needs.

Every accepted header gets exactly one verdict, and verdicts leave in acceptance order. The latency is counted in
clk_pkt rising edges from the edge that accepts the header's last beat to the edge after which ``verdict_valid`` is 1.
It is 4 for every header in normal operation (one beat or three), and never more than 7.

Verdict
-------

``verdict_data`` is ``{drop, reason[5:0], punt, tag[7:0]}``. Punt is 1 only with reason DHCP_PUNT.

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Drop
     - Meaning
   * - 0
     - NONE
     - 0
     - Not inspected: trusted port, or a class that is not checked
   * - 1
     - BOUND
     - 0
     - The source matched a binding
   * - 2
     - PROBE
     - 0
     - ARP probe or duplicate-address NS whose key matches a binding
   * - 3
     - ND_PENDING
     - 0
     - Duplicate-address NS recorded for ND learning
   * - 4
     - DHCP_CLIENT
     - 0
     - DHCP client message from an untrusted port
   * - 5
     - DHCP_SERVER_OK
     - 0
     - DHCP server message from a trusted port
   * - 6
     - DHCP_PUNT
     - 0
     - DHCP options not found in the received beats; punt is 1
   * - 16
     - NO_BINDING
     - 1
     - No binding has the source's key
   * - 17
     - ADDRESS_MISMATCH
     - 1
     - The key is bound, but not to this source address
   * - 18
     - ARP_MAC_MISMATCH
     - 1
     - ARP sender hardware address differs from the source MAC
   * - 19
     - DHCP_SERVER
     - 1
     - DHCP server message from an untrusted port
   * - 20
     - DHCP_CHADDR_MISMATCH
     - 1
     - DHCP client hardware address differs from the source MAC
   * - 21
     - RATE_LIMIT
     - 1
     - The port's bucket for this class is empty
   * - 22
     - MALFORMED
     - 1
     - Frame too short for its class, or bad ARP format
   * - 23
     - BAD_PORT
     - 1
     - Metadata port above 23
   * - 32
     - RESET
     - 1
     - The core was reset while the header was in flight

Classification
--------------

The parser reads beat 1. With no VLAN tag the EtherType is at bytes 12 and 13 and the network header (L3) starts at
byte 14. With one tag (EtherType 0x8100 or 0x88A8 at byte 12) the inner EtherType is at bytes 16 and 17 and L3 starts at
byte 18. A frame with two tags is class OTHER. The binding key is {source MAC (bytes 6 to 11), metadata VLAN, metadata
port}, 65 bits with the MAC in bits 64:17, the VLAN in 16:5 and the port in 4:0. The VLAN of a tag is not used.

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
     - Shortest frame (untagged; 4 more with a tag)
   * - ARP
     - EtherType 0x0806; htype 1, ptype 0x0800, hlen 6 and plen 4, else MALFORMED
     - 42
   * - DHCP
     - IPv4 with first byte 0x45 (version 4, IHL 5), protocol 17, UDP source 68 and destination 67 (client) or 67 and 68 (server)
     - 282
   * - ND
     - EtherType 0x86DD, next header 58, ICMPv6 type 133 to 137
     - 78 for NS and NA, 58 otherwise
   * - IPV4
     - EtherType 0x0800, not DHCP
     - 34
   * - IPV6
     - EtherType 0x86DD, not ND
     - 54
   * - OTHER
     - Anything else
     -

A frame shorter than its class's minimum (by the metadata length) is MALFORMED. Field offsets from the start of L3:
ARP sender hardware address at 8 and sender protocol address (SPA) at 14; IPv4 source at 12; IPv6 source at 8 and
ICMPv6 at 40, with the ND target at ICMPv6 offset 8; BOOTP at 28, with op at 0, xid at 4, ciaddr at 12, yiaddr at 16,
chaddr at 28 (its first six bytes are the MAC), the magic cookie (99.130.83.99) at 236 and the options at 240.

DHCP options are read from beat 3 only. Option 0 is one byte of padding, 255 ends the list, and every other option is
type, length and value. The walker looks for options 53 (message type), 50 (requested address) and 51 (lease time in
seconds). If the magic cookie is wrong, beat 3 is missing, or option 53 is not found before the end of the list, the
end of the beat or the first six items of the list (an option or a pad each), the walk fails and the frame is punted.
A missing option 50 or 51 is treated as absent, and so is one after the sixth item.

Decisions
---------

Frames from a trusted port (TRUST register) are never checked and never rate-limited, and get reason NONE, except for
DHCP server messages, which are handled as below. A trusted frame too short for its class gets NONE and has no effect.
Frames from an untrusted port are decided by the first rule that applies:

1. Port above 23: drop, BAD_PORT (for trusted and untrusted alike).
2. MALFORMED: drop.
3. Rate limit. ARP, ND and DHCP client frames take one token from the port's bucket for their class. An empty bucket
   drops the frame with RATE_LIMIT, and the frame then has no other effect, except that an NA still removes a
   conflicting ND entry (see ND learning).
4. OTHER: forward, NONE.
5. ARP. A sender hardware address that differs from the source MAC is dropped with ARP_MAC_MISMATCH. A probe (SPA
   0.0.0.0) is forwarded with PROBE if any valid, unexpired binding has the key, and dropped with NO_BINDING otherwise.
   Any other ARP frame is forwarded with BOUND if a valid, unexpired IPv4 binding holds the key and SPA. It is dropped
   with ADDRESS_MISMATCH if a valid, unexpired binding of either family has the key but none has SPA, and with
   NO_BINDING if the key is not bound.
6. IPV4 and IPV6: as ARP, with the IPv4 or the full 128-bit IPv6 source address, without the MAC and probe rules.
7. ND. A neighbor solicitation with source :: is duplicate-address detection (DAD). When ND learning is on, the DAD NS
   is recorded in the ND pending table whether or not its key is bound. It is forwarded with PROBE if the key is bound,
   else with ND_PENDING if ND learning is on, and dropped with NO_BINDING otherwise. Every other ND message is checked
   as IPV6 by its source address.
8. DHCP. A server message is dropped with DHCP_SERVER. A client message whose chaddr differs from the source MAC is
   dropped with DHCP_CHADDR_MISMATCH. A failed walk forwards the frame with punt, DHCP_PUNT. Otherwise the frame is
   forwarded with DHCP_CLIENT, and its message type acts:

   .. list-table::
      :header-rows: 1

      * - Type
        - Action
      * - DISCOVER (1), REQUEST (3)
        - Record a transaction; the requested address is option 50, else ciaddr
      * - DECLINE (4)
        - Retire {chaddr, VLAN, port, option 50}, or address 0.0.0.0 when option 50 is absent
      * - RELEASE (7)
        - Retire {chaddr, VLAN, port, ciaddr}
      * - Others
        - None

A DHCP server message from a trusted port is forwarded with DHCP_SERVER_OK (or punted with DHCP_PUNT when its walk
fails), and its verdict never waits for the actions below. An ACK (5) searches the transaction table. When it finds
the client's transaction, it installs the binding {chaddr, VLAN, client port from the transaction, yiaddr} with the
lease of option 51 (infinite when absent) and frees the transaction. A NAK (6) that finds the transaction retires
{chaddr, VLAN, client port, requested address of the transaction} and frees it, so a host's other bindings stay. An
ACK or NAK that finds no transaction raises an ACK_NO_TRANSACTION event. Other server messages have no effect.

DHCP transactions
-----------------

The transaction table has 48 entries, two for each port. An entry holds xid, chaddr, VLAN, the requested address and
the remaining time, and entries 2p and 2p+1 belong to port p. A client message refreshes (rewrites, with its VLAN and
requested address) the port's open entry with the same xid and chaddr, or else takes a free entry of the port, or else
replaces the entry recorded or refreshed longer ago, which counts one in CNT_TXN_LOST. An entry that reaches
DHCP_TIMEOUT seconds is freed and also counts one. An ACK or NAK matches an open entry with equal xid, chaddr and VLAN
on any port. If several match, the lowest-numbered entry is taken. The search takes several core cycles. A client
message and an ACK for the same transaction that are at most 8 headers apart may be handled in either order; the bench
spaces them further.

ND learning
-----------

The ND pending table has 8 entries (MAC, VLAN, port, target address, remaining time). A DAD NS recorded for a target
that an entry already holds refreshes the entry when the key is the same. When the key differs, both hosts claim the
address: the entry is removed with an ND_CONFLICT event and the new NS is not recorded. A DAD NS with no free entry is
not recorded and counts one in CNT_ND_LOST. A neighbor advertisement (ICMPv6 136) from any port, whatever its own
verdict, whose target equals an entry's target and whose source MAC or port differs from the entry's, removes the entry
with an ND_CONFLICT event. An NA too short for ND or with a port above 23 removes nothing. The owner of an address
therefore stops another host from binding it by defending it in the usual way. An entry whose ND_DAD_TIME runs out is
installed as {MAC, VLAN, port, target, IPv6} with the lease ND_LEASE and origin ND. Entries recorded before ND_LEARN is
cleared still run out and are installed. While the learn queue is full, a due entry waits in the table and is
installed when the queue has room, so entries that run out together are all installed. A waiting entry is still an
entry. An NA or another key's DAD NS removes it, and a DAD NS of its own key restarts it, so that it is installed only
when the new time runs out.

Timers count ticks of the lease clock, and a timer started with N seconds ends between N-1 and N seconds later. A
timer keeps the value it was started with, and a value of 0 acts as 1.

Binding table
-------------

The table holds WAYS x 512 bindings: 1,536 with the block's WAYS = 3. A binding is {key, family, address, expiry, static, origin}.
A binding matches a check when it is valid, it is static or its expiry lies after the current second, and key (and,
where an address is checked, family and address) are equal. A binding whose expiry has passed counts as free when a
new binding is placed.

A host may hold one binding per way under one key, so up to WAYS addresses. Installs and retires take effect in this
order:

- An install of {key, family, address} renews every valid, unexpired binding with the same key, family and address
  (new expiry and static flag) and raises one RENEW event. If there is none, the binding is placed in a free way of its
  key and raises INSTALL. If all of the key's ways are full, the table relocates other bindings (at most 16 moves) to
  make room. A relocation that fails raises LEARN_FAIL with the key, lease and full address, and counts one in
  CNT_LEARN_FAIL. Whether it fails or not, a relocation leaves every binding in place, except a binding whose moved
  copy is found uncorrectable. That binding is lost and reported like any uncorrectable word (see the ECC rule below).
  The usable capacity is 1,000 bindings at WAYS = 3: in 300 trials of the reference model with random keys, no install
  failed below 1,026.
- A retire of {key, family, address} clears every valid binding with the same key, family and address, and raises one
  RETIRE event if it cleared any.
- A lease of 2^31 seconds or more is stored as static and never expires. Otherwise the expiry is the current second
  plus the lease.
- Learn requests queue four deep in arrival order, and the table completes about one every four clk_pkt cycles
  (more with relocation). A request from a header (ACK, NAK, DECLINE, RELEASE) that finds the queue full is dropped,
  counted in CNT_LEARN_FAIL and reported with a LEARN_FAIL event. ND installs wait instead (see ND learning).

Learn versus check: a write to the table is seen by every header whose check compare comes in the core cycle after
the write was decided, or later. An ACK's install is decided a few clk_pkt cycles after the ACK itself, because the
transaction search, the learn queue and the learn read come first. With an empty learn queue and no relocation, a
header whose last beat is accepted 9 clk_pkt cycles or more after the ACK's last beat (3 x WAYS + 7 while AGING or
SCRUB is on, because a walk step in progress finishes first) is checked against the new binding. For a header of the
same host accepted earlier, the order is free. A retire behaves alike.

While AGING or SCRUB is on, idle table slots walk every index. AGING clears expired bindings with an EXPIRE event, and
SCRUB writes back words whose single-bit error was corrected.

A word with an uncorrectable error counts as no binding. Its slot is cleared and an ECC_ERROR event is raised with way
and index. The learn engine's reads clear every uncorrectable slot they find. A check handles one uncorrectable slot at
a time, and another that it finds meanwhile is handled when a later read finds it (the walk reaches every slot while
AGING or SCRUB is on). CNT_ECC_CORRECTED counts table reads in which at least one word was corrected, and
CNT_ECC_UNCORRECTABLE the slots found uncorrectable.

After the core reset the whole table is written invalid (256 core cycles) before hdr_ready can rise.

Rate limiter
------------

There are 72 buckets, one per port and class (ARP, ND, DHCP client). RATE_ARP, RATE_ND and RATE_DHCP give each class a
burst (bucket size in tokens, 0 = not limited) and a refill period in core cycles (one token for every bucket of the
class per period, up to the burst; 0 = never refilled). A bucket is full after the core reset and after its class's
RATE register is written.

Lease clock
-----------

SECONDS starts at 0 at the core reset and counts one every TICK_DIV + 1 core cycles (1 s with the reset value). It
cannot wrap in service. A write to TICK_DIV takes effect at once: the second in progress ends as soon as its count of
core cycles reaches the new value. TICK_DIV must be 143 or more, because the transaction and ND timers are swept once
after each tick, and the sweep takes 144 core cycles.

Events
------

Every event is two 128-bit records written together, or neither. The queue holds 128 records (64 events). An event
that finds fewer than two free records, or that is raised while the event merger's buffer is full, is dropped and
counted in CNT_EVENT_LOST. EVENT_MASK bit t enables event type t. Events raised by one header enter the queue in
either order.

.. list-table:: Record A
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Event type
   * - 4
     - Family (0 IPv4, 1 IPv6)
   * - 5
     - Static
   * - 12:8
     - Port
   * - 24:13
     - VLAN
   * - 79:32
     - MAC
   * - 111:80
     - Expiry for INSTALL, RENEW and EXPIRE (0 for a static binding), lease for LEARN_FAIL and ACK_NO_TRANSACTION,
       else 0
   * - 119:112
     - Address bits 127:120

.. list-table:: Record B
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Event type
   * - 127:8
     - Address bits 119:0

Other bits are zero. Family and Static are the binding's for INSTALL, RENEW, RETIRE (static 0) and EXPIRE. LEARN_FAIL
carries the request's family, and its static bit is free. Both are 0 for ACK_NO_TRANSACTION and ECC_ERROR, and
ND_CONFLICT has family 1 and static 0.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Raised by
   * - 1
     - INSTALL
     - A binding was placed
   * - 2
     - RENEW
     - An install found the binding and renewed it
   * - 3
     - RETIRE
     - RELEASE, DECLINE, NAK or a software retire cleared a binding
   * - 4
     - EXPIRE
     - Aging cleared an expired binding
   * - 5
     - LEARN_FAIL
     - An install could not be placed, or the learn queue was full
   * - 6
     - ACK_NO_TRANSACTION
     - An ACK or NAK found no transaction; key {chaddr, VLAN, port of the ACK}, address yiaddr (0 for a NAK),
       lease option 51, or 0xFFFFFFFF when absent (a NAK too)
   * - 7
     - ECC_ERROR
     - An uncorrectable word; key fields 0, address bits 8:0 index, 11:9 way, 12 set when word 1 failed
   * - 8
     - ND_CONFLICT
     - A pending DAD entry was removed; key and target of the entry

Software reads the head record as EVQ_DATA0 to EVQ_DATA3 (record bits 31:0 to 127:96). Reading EVQ_DATA3 pops the
record. Reading an empty queue returns 0 and pops nothing.

Registers
---------

APB3 with 12-bit byte addresses and 32-bit data. Registers in the APB domain (EVQ_*, IRQ_ENABLE), and unmapped or
misaligned addresses, answer after one wait state. All others live in the core and answer through a clock-crossing
bridge after a few clk_apb wait states. An unmapped address, or one with paddr[1:0] not 0, gives PSLVERR (a write is
ignored, a read returns 0). An access to a core register while the core is in reset gives PSLVERR without hanging.
Writes to read-only and RC registers are ignored. Bits outside the fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x41424900 + WAYS
     -
   * - 0x004
     - CTRL
     - RW
     - 0x0000000C
     - [0] ND_LEARN, [2] AGING, [3] SCRUB
   * - 0x008
     - STATUS
     - RO
     -
     - [0] INIT_DONE, [1] LEARN_BUSY, [2] TABLE_BUSY
   * - 0x00C
     - TRUST
     - RW
     - 0
     - [23:0] trusted ports
   * - 0x010
     - TICK_DIV
     - RW
     - 1171874999
     - Core cycles per second, minus 1 (143 or more)
   * - 0x014
     - SECONDS
     - RO
     - 0
     - Lease clock
   * - 0x018
     - DHCP_TIMEOUT
     - RW
     - 8
     - [7:0] seconds
   * - 0x01C
     - ND_DAD_TIME
     - RW
     - 1
     - [7:0] seconds
   * - 0x020
     - ND_LEASE
     - RW
     - 0xFFFFFFFF
     - Lease of ND-learned bindings, seconds
   * - 0x024
     - RATE_ARP
     - RW
     - 0
     - [7:0] burst, [31:8] refill period
   * - 0x028
     - RATE_ND
     - RW
     - 0
     - As RATE_ARP
   * - 0x02C
     - RATE_DHCP
     - RW
     - 0
     - As RATE_ARP
   * - 0x030
     - EVENT_MASK
     - RW
     - 0x000001FE
     - [15:0] bit t enables event type t
   * - 0x034
     - INJECT
     - RW
     - 0
     - [0] ARM, [1] word, [8:2] bit A, [9] A on, [16:10] bit B, [17] B on
   * - 0x040 to 0x04C
     - EVQ_DATA0 to 3
     - RO
     - 0
     - Head record; reading EVQ_DATA3 pops it
   * - 0x050
     - EVQ_COUNT
     - RO
     - 0
     - [7:0] records in the queue
   * - 0x054
     - IRQ_ENABLE
     - RW
     - 0
     - [0]
   * - 0x080
     - CNT_DROP
     - RC
     - 0
     - Drop verdicts
   * - 0x084
     - CNT_PUNT
     - RC
     - 0
     - Punt verdicts
   * - 0x088
     - CNT_RATE
     - RC
     - 0
     - RATE_LIMIT drops
   * - 0x08C
     - CNT_ECC_CORRECTED
     - RC
     - 0
     - Reads with a corrected word
   * - 0x090
     - CNT_ECC_UNCORRECTABLE
     - RC
     - 0
     - Uncorrectable slots
   * - 0x094
     - CNT_LEARN_FAIL
     - RC
     - 0
     - Installs not placed
   * - 0x098
     - CNT_TXN_LOST
     - RC
     - 0
     - Transactions replaced or timed out
   * - 0x09C
     - CNT_ND_LOST
     - RC
     - 0
     - DAD NS not recorded
   * - 0x0A0
     - CNT_EVENT_LOST
     - RC
     - 0
     - Events dropped
   * - 0x0A4
     - BINDINGS
     - RO
     - 0
     - Valid bindings
   * - 0x100
     - TBL_MAC_LO
     - RW
     - 0
     - MAC bits 31:0
   * - 0x104
     - TBL_MAC_HI
     - RW
     - 0
     - [15:0] MAC bits 47:32
   * - 0x108
     - TBL_KEY
     - RW
     - 0
     - [11:0] VLAN, [20:16] port, [24] family, [25] static and [31] valid (raw read results)
   * - 0x10C
     - TBL_LEASE
     - RW
     - 0
     - Lease in seconds for an install; expiry after a lookup or raw read
   * - 0x110 to 0x11C
     - TBL_ADDR0 to 3
     - RW
     - 0
     - Address bits 31:0 to 127:96
   * - 0x120
     - TBL_CMD
     - RW
     - 0
     - Write: [1:0] op (0 raw read, 1 install, 2 retire, 3 lookup), [12:4] index, [15:13] way. Read: [31] busy, [30] hit, [29] fail, [15:13] way found

Counters are 32 bits and saturate. A read returns the count and clears it; an increment in the same cycle as the
clearing read is kept. TRUST and CTRL changes apply to headers issued after the write completes; for headers already in
the pipeline the order is free.

A table command runs when TBL_CMD is written, using the values that the registers above hold at that write. A command
waits until the learn queue is empty. Install and retire take the same path as snooped learns, with origin software.
An install takes its static flag from TBL_LEASE, and TBL_KEY[25] and [31] only report raw reads. Lookup searches the
key's ways for the binding {key, family, address} of the TBL registers and reports hit, the way and the expiry, whether
or not that expiry has passed. Raw read loads the TBL registers with the fields stored at way and index. The way must
be below WAYS, and a raw read of another way returns undefined values and changes nothing beyond the clearing of
uncorrectable slots (see Binding table). A command written while one is busy is ignored. Commands written during table
initialization wait for it.

Error injection: with ARM set, the next table write (not an initialization write) flips bit A and bit B (where
enabled, 0 to 127) of the stored codeword of word 0 or word 1. When bit A and bit B are the same bit, it flips once.
ARM clears itself when the write is done.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. The clocks run during every
reset. The minimum assertion lengths are 16 clk_pkt cycles for rst_core_n and rst_pkt_n, and 4 clk_apb cycles for
rst_apb_n. The specification derives them.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Its own domain
     - What the other domains see
   * - rst_core_n
     - Table, transactions, ND entries, buckets, counters, configuration registers and lease clock return to reset
       values. The table is initialized after release.
     - hdr_ready falls within three clk_pkt edges after assertion, before the core itself is reset. Every header in
       flight gets a RESET verdict, one per clk_pkt cycle in acceptance order. A header cut by rst_core_n gets its
       RESET verdict at once. The sender still sends its remaining beats once hdr_ready is 1, and they are accepted
       and ignored. hdr_ready rises after initialization. The event queue is emptied. APB accesses to core registers
       get PSLVERR until the reset is released.
   * - rst_pkt_n
     - hdr_ready is 0, headers in flight are forgotten and get no verdict.
     - The core discards captured beats and headers in flight: no verdict, no learn and no transaction come from
       them, and they are not counted. A discarded header may already have taken its rate token. A header whose verdict left before the reset has all its effects. A frame cut by the reset is never joined to the next one. Bindings and registers are kept.
   * - rst_apb_n
     - APB interface, IRQ_ENABLE and the queue's read side return to reset.
     - The event queue is emptied. An access that was in flight to the core is abandoned. Core registers are kept.

An APB access in the first cycle after a reset ends behaves as in normal operation, except that core registers answer
PSLVERR until the core side has left reset.

Scan
----

In shift mode (scan_en = 1, test_mode = 1) every flip-flop except the synchronizer stages lies on one of 16 chains
from scan_in[i] to scan_out[i]. The chains are stitched by the physical flow, so their length and order are given in
the hand-off views, not here. Chains invert (the scan flops have only an inverting output), and each chain stays
within one clock domain.
