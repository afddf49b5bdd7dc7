// Reference model of the inspection decisions, tables, leases, events and counters
package abi_tb_model_pkg;

  import abi_pkg::*;
  import abi_tb_frames_pkg::*;

`ifdef GESSO_ABI_W4
  localparam int WAYS = 4;
`else
  localparam int WAYS = 3;
`endif
  localparam int SLOTS = 512;
  // Bindings the table must hold without a learn failure: the usable capacity at WAYS = 3,
  // 1,000 of the 1,536 slots, and at WAYS = 4, 1,500 of the 2,048 slots
`ifdef GESSO_ABI_W4
  localparam int CAPACITY = 1500;
`else
  localparam int CAPACITY = 1000;
`endif
  localparam int EVENT_SLOTS = 64;
  // clk_pkt cycles from an ACK's last beat after which a header's check sees the binding it installs
  localparam int LEARN_VISIBLE_CYCLES = 9;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint DEFAULT_TICK = 64'd1171875000;

  // Core cycles allowed for a decided learn, retire or install to reach the table
  localparam longint LEARN_SETTLE = 600;

  // Core cycles for a register write or a timer expiry to take effect through the bridge and the pipeline
  localparam longint CLOCK_SLACK = 200;

  localparam int CLASS_LIMIT_ARP = 0;
  localparam int CLASS_LIMIT_ND = 1;
  localparam int CLASS_LIMIT_DHCP = 2;

  typedef struct packed {
    abi_class_e frame_class;
    bit malformed;
    bit bad_port;
    int port;
    int vlan;
    int tag;
    logic [47:0] source_mac;
    logic [47:0] arp_sha;
    logic [31:0] arp_spa;
    bit family;
    logic [127:0] source_address;
    int icmp_type;
    logic [127:0] nd_target;
    bit dhcp_server;
    logic [31:0] xid;
    logic [31:0] ciaddr;
    logic [31:0] yiaddr;
    logic [47:0] chaddr;
    bit walk_failed;
    int message_type;
    bit requested_found;
    logic [31:0] requested;
    bit lease_found;
    logic [31:0] lease;
  } header_info_t;

  typedef struct {
    logic [47:0] mac;
    logic [11:0] vlan;
    logic [4:0] port;
    bit family;
    logic [127:0] address;
    bit is_static;
    longint expiry_low;
    longint expiry_high;
    int origin;
    longint in_low;
    longint in_high;
    bit retired;
    longint out_low;
    longint out_high;
    int way;
    int index;
    bit ecc_single;
  } entry_t;

  typedef struct {
    bit open;
    logic [31:0] xid;
    logic [47:0] chaddr;
    logic [11:0] vlan;
    logic [31:0] requested;
    longint order;
    int seconds;
    longint deadline_low;
    longint deadline_high;
  } transaction_t;

  typedef struct {
    bit used;
    logic [47:0] mac;
    logic [11:0] vlan;
    logic [4:0] port;
    logic [127:0] target;
    int seconds;
    longint deadline_low;
    longint deadline_high;
  } nd_pending_t;

  typedef struct {
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] a_mask;
    logic [127:0] b_mask;
    bit range_on;
    longint range_low;
    longint range_high;
    string what;
  } expected_event_t;

  typedef logic [15:0] verdict_list_t[$];

  function automatic logic [15:0] verdict_word(bit drop, logic [5:0] reason, bit punt, int tag);
    return {drop, reason, punt, tag[7:0]};
  endfunction

  function automatic string reason_name(logic [5:0] reason);
    case (reason)
      REASON_NONE: return "NONE";
      REASON_BOUND: return "BOUND";
      REASON_PROBE: return "PROBE";
      REASON_ND_PENDING: return "ND_PENDING";
      REASON_DHCP_CLIENT: return "DHCP_CLIENT";
      REASON_DHCP_SERVER_OK: return "DHCP_SERVER_OK";
      REASON_DHCP_PUNT: return "DHCP_PUNT";
      REASON_NO_BINDING: return "NO_BINDING";
      REASON_ADDRESS_MISMATCH: return "ADDRESS_MISMATCH";
      REASON_ARP_MAC_MISMATCH: return "ARP_MAC_MISMATCH";
      REASON_DHCP_SERVER: return "DHCP_SERVER";
      REASON_DHCP_CHADDR_MISMATCH: return "DHCP_CHADDR_MISMATCH";
      REASON_RATE_LIMIT: return "RATE_LIMIT";
      REASON_MALFORMED: return "MALFORMED";
      REASON_BAD_PORT: return "BAD_PORT";
      REASON_RESET: return "RESET";
      default: return $sformatf("reason%0d", reason);
    endcase
  endfunction

  function automatic string verdict_text(logic [15:0] verdict);
    return $sformatf("%s drop=%0d punt=%0d tag=%0d", reason_name(verdict[14:9]), verdict[15], verdict[8],
                     verdict[7:0]);
  endfunction

  function automatic bit listed(verdict_list_t list, logic [15:0] verdict);
    foreach (list[i]) if (list[i] == verdict) return 1;
    return 0;
  endfunction

  // Drop bit of each reason code
  function automatic bit reason_drops(logic [5:0] reason);
    return reason >= 6'd16;
  endfunction

  // Way index hash
  class abi_hash;
    logic [8:0] matrix[MAX_WAYS][65];

    function new();
      logic [31:0] state;
      for (int w = 0; w < MAX_WAYS; w++) begin
        state = 32'h9e37_79b9 ^ (32'(w + 1) * 32'h85eb_ca6b);
        for (int i = 0; i < 65; i++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          matrix[w][i] = state[8:0];
        end
      end
    endfunction

    function logic [8:0] index(logic [47:0] mac, logic [11:0] vlan, logic [4:0] port, int way);
      logic [64:0] key;
      logic [8:0] result;
      key = {mac, vlan, port};
      result = '0;
      for (int i = 0; i < 65; i++) if (key[i]) result ^= matrix[way][i];
      return result;
    endfunction
  endclass

  class abi_model;
    abi_hash hash;

    // Configuration mirror
    logic [23:0] trust;
    bit nd_learn;
    bit aging;
    bit scrub;
    longint tick_cycles;
    int dhcp_timeout;
    int nd_dad_time;
    logic [31:0] nd_lease;
    int burst[3];
    longint refill_period[3];
    logic [15:0] event_mask;

    // Lease clock: seconds(t) lies within the bounds below
    longint anchor_time;
    longint anchor_seconds_low;
    longint anchor_seconds_high;
    bit tick_phase_known;

    // Tables
    entry_t entries[$];
    bit positions_exact;
    longint earliest_expiry;
    int retired_entries;
    transaction_t transactions[48];
    longint transaction_order;
    nd_pending_t nd_pending[8];
    longint tokens_low[24][3];
    longint tokens_high[24][3];
    longint tokens_time[24][3];

    // Counters as ranges, index as abi_pkg COUNT_*
    longint count_low[COUNTERS];
    longint count_high[COUNTERS];
    int bindings_slack;

    // Events
    expected_event_t events[$];
    int events_queued;

    // Error injection armed for the next table write
    bit inject_armed;
    bit inject_word;
    int inject_bits;

    string errors[$];

    function new();
      hash = new();
      reset(0);
    endfunction

    function void note_error(string text);
      errors.push_back(text);
    endfunction

    // Core reset: everything but the hash
    function void reset(longint now_time);
      trust = '0;
      nd_learn = 0;
      aging = 1;
      scrub = 1;
      tick_cycles = DEFAULT_TICK;
      dhcp_timeout = 8;
      nd_dad_time = 1;
      nd_lease = 32'hffff_ffff;
      foreach (burst[c]) begin
        burst[c] = 0;
        refill_period[c] = 0;
      end
      event_mask = 16'h01fe;
      anchor_time = now_time;
      anchor_seconds_low = 0;
      anchor_seconds_high = 0;
      tick_phase_known = 1;
      entries.delete();
      positions_exact = 1;
      earliest_expiry = NEVER;
      retired_entries = 0;
      foreach (transactions[i]) transactions[i].open = 0;
      transaction_order = 0;
      foreach (nd_pending[i]) nd_pending[i].used = 0;
      for (int p = 0; p < 24; p++) begin
        for (int c = 0; c < 3; c++) begin
          tokens_low[p][c] = 0;
          tokens_high[p][c] = 0;
          tokens_time[p][c] = now_time;
        end
      end
      foreach (count_low[i]) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      bindings_slack = 0;
      events.delete();
      events_queued = 0;
      inject_armed = 0;
    endfunction

    // APB side reset clears the event queue only
    function void clear_events();
      events.delete();
      events_queued = 0;
    endfunction

    // Lease clock

    function void set_tick_div(logic [31:0] value, longint write_time);
      longint low;
      longint high;
      seconds_range(write_time, low, high);
      anchor_time = write_time;
      anchor_seconds_low = low;
      anchor_seconds_high = high;
      tick_cycles = longint'(value) + 1;
      tick_phase_known = 0;

      // Running timers keep their seconds left and count them at the new rate
      foreach (transactions[i]) begin
        if (transactions[i].open) begin
          timer_window(write_time, transactions[i].seconds, transactions[i].deadline_low,
                       transactions[i].deadline_high);
          transactions[i].deadline_low -= tick_cycles;
          if (transactions[i].deadline_low < write_time) transactions[i].deadline_low = write_time;
        end
      end
      foreach (nd_pending[i]) begin
        if (nd_pending[i].used) begin
          timer_window(write_time, nd_pending[i].seconds, nd_pending[i].deadline_low, nd_pending[i].deadline_high);
          nd_pending[i].deadline_low -= tick_cycles;
          if (nd_pending[i].deadline_low < write_time) nd_pending[i].deadline_low = write_time;
        end
      end
    endfunction

    // A TICK_DIV value below the running count ticks at once and restarts the count, so that a short pulse of
    // such a value adds exactly one second
    function void second_pulse(longint t);
      anchor_time = t;
      anchor_seconds_low++;
      anchor_seconds_high++;
    endfunction

    function void seconds_range(longint t, output longint low, output longint high);
      longint elapsed;
      elapsed = t - anchor_time;
      if (elapsed < 0) elapsed = 0;
      high = anchor_seconds_high + elapsed / tick_cycles + (tick_phase_known ? 0 : 1);
      elapsed = elapsed - CLOCK_SLACK;
      if (elapsed < 0) elapsed = 0;
      low = anchor_seconds_low + elapsed / tick_cycles;
    endfunction

    // Core cycles after which a timer of the given seconds, loaded at t, may and must have expired
    function void timer_window(longint t, int seconds, output longint low, output longint high);
      longint seconds_low;
      longint seconds_high;
      seconds_range(t, seconds_low, seconds_high);
      low = t + longint'(seconds - 1) * tick_cycles - CLOCK_SLACK;
      high = t + longint'(seconds) * tick_cycles + CLOCK_SLACK;
      if (low < t) low = t;
    endfunction

    // Counters

    function void count(int index, int amount = 1);
      count_low[index] += amount;
      count_high[index] += amount;
    endfunction

    function void count_cleared(int index);
      count_low[index] = 0;
      count_high[index] = 0;
    endfunction

    // Events

    function expected_event_t event_record(logic [3:0] event_type, logic [47:0] mac, logic [11:0] vlan,
                                           logic [4:0] port, bit family, logic [127:0] address);
      expected_event_t record;
      record.a = '0;
      record.b = '0;
      record.a[3:0] = event_type;
      record.a[4] = family;
      record.a[12:8] = port;
      record.a[24:13] = vlan;
      record.a[79:32] = mac;
      record.a[119:112] = address[127:120];
      record.b[3:0] = event_type;
      record.b[127:8] = address[119:0];
      record.a_mask = '1;
      record.b_mask = '1;
      record.a_mask[5] = 0;
      record.a_mask[111:80] = '0;
      record.range_on = 0;
      record.range_low = 0;
      record.range_high = 0;
      record.what = "";
      return record;
    endfunction

    function void push_event(expected_event_t record);
      int event_type;
      event_type = record.a[3:0];
      if (!event_mask[event_type]) return;
      if (events_queued >= EVENT_SLOTS) begin
        count(COUNT_EVENT_LOST);
        return;
      end
      events_queued++;
      events.push_back(record);
    endfunction

    function void binding_event(logic [3:0] event_type, entry_t entry, bit with_expiry, string what);
      expected_event_t record;
      record = event_record(event_type, entry.mac, entry.vlan, entry.port, entry.family, entry.address);
      if (with_expiry) begin
        record.a[5] = entry.is_static;
        record.a_mask[5] = 1;
        record.range_on = 1;
        record.range_low = entry.is_static ? 0 : entry.expiry_low;
        record.range_high = entry.is_static ? 0 : entry.expiry_high;
      end
      record.what = what;
      push_event(record);
    endfunction

    // Binding table

    function bit key_equal(entry_t entry, logic [47:0] mac, logic [11:0] vlan, logic [4:0] port);
      return entry.mac == mac && entry.vlan == vlan && entry.port == port;
    endfunction

    // 1 = may be present at t in the optimistic view, or surely present in the pessimistic one
    function bit present(entry_t entry, longint t, bit optimistic);
      bit is_in;
      bit is_out;
      is_in = optimistic ? t >= entry.in_low : t >= entry.in_high;
      is_out = entry.retired && (optimistic ? t >= entry.out_high : t >= entry.out_low);
      return is_in && !is_out;
    endfunction

    function bit live(entry_t entry, longint t, bit optimistic);
      longint seconds_low;
      longint seconds_high;
      if (entry.is_static) return 1;
      seconds_range(t, seconds_low, seconds_high);
      return optimistic ? entry.expiry_high > seconds_low : entry.expiry_low > seconds_high;
    endfunction

    function bit surely_expired(entry_t entry, longint t);
      longint seconds_low;
      longint seconds_high;
      if (entry.is_static) return 0;
      seconds_range(t, seconds_low, seconds_high);
      return entry.expiry_high <= seconds_low;
    endfunction

    function int bindings();
      int total;
      total = 0;
      foreach (entries[i]) if (!entries[i].retired) total++;
      return total;
    endfunction

    function void lookup(logic [47:0] mac, logic [11:0] vlan, logic [4:0] port, bit family,
                         logic [127:0] address, longint t, bit optimistic, output bit key_hit,
                         output bit address_hit);
      key_hit = 0;
      address_hit = 0;
      foreach (entries[i]) begin
        if (key_equal(entries[i], mac, vlan, port) && present(entries[i], t, optimistic)
            && live(entries[i], t, optimistic)) begin
          key_hit = 1;
          if (entries[i].family == family && entries[i].address == address) address_hit = 1;
        end
      end
    endfunction

    function int slot_owner(int way, int index);
      foreach (entries[i]) begin
        if (!entries[i].retired && entries[i].way == way && entries[i].index == index) return i;
      end
      return -1;
    endfunction

    // Install or renew, in learn order
    function void learn(logic [47:0] mac, logic [11:0] vlan, logic [4:0] port, bit family, logic [127:0] address,
                        logic [31:0] lease, int origin, longint t_low, longint t_high, string what);
      entry_t entry;
      longint seconds_low;
      longint seconds_high;
      longint unused;
      int renewed;
      int same_key;
      int chosen_way;
      expected_event_t record;
      retire_expired(t_high);
      seconds_range(t_low, seconds_low, unused);
      seconds_range(t_high + LEARN_SETTLE, unused, seconds_high);
      entry.mac = mac;
      entry.vlan = vlan;
      entry.port = port;
      entry.family = family;
      entry.address = address;
      entry.is_static = lease >= 32'h8000_0000;
      entry.expiry_low = entry.is_static ? 0 : seconds_low + lease;
      entry.expiry_high = entry.is_static ? 0 : seconds_high + lease;
      entry.origin = origin;
      entry.in_low = t_low;
      entry.in_high = t_high + LEARN_SETTLE;
      entry.retired = 0;
      entry.out_low = NEVER;
      entry.out_high = NEVER;
      entry.way = -1;
      entry.index = -1;
      entry.ecc_single = 0;

      // Renew every live copy
      renewed = 0;
      foreach (entries[i]) begin
        if (!entries[i].retired && key_equal(entries[i], mac, vlan, port) && entries[i].family == family
            && entries[i].address == address && live(entries[i], t_low, 0)) begin
          entries[i].is_static = entry.is_static;
          entries[i].expiry_low = entry.expiry_low;
          entries[i].expiry_high = entry.expiry_high;
          entries[i].origin = origin;
          if (!entry.is_static && entry.expiry_high < earliest_expiry) earliest_expiry = entry.expiry_high;
          renewed++;
          apply_injection(i, t_low, t_high);
        end
      end
      if (renewed > 0) begin
        binding_event(EVENT_RENEW, entry, 1, {what, " renew"});
        return;
      end

      // A key holds at most one binding per way
      same_key = 0;
      foreach (entries[i]) if (!entries[i].retired && key_equal(entries[i], mac, vlan, port)) same_key++;
      chosen_way = -1;
      if (positions_exact) begin
        for (int w = 0; w < WAYS && chosen_way < 0; w++) begin
          int owner;
          owner = slot_owner(w, hash.index(mac, vlan, port, w));
          if (owner < 0) chosen_way = w;
          else if (surely_expired(entries[owner], t_low)) begin
            chosen_way = w;
            entries.delete(owner);
            bindings_slack++;
          end
        end
      end
      if (same_key >= WAYS) begin
        record = event_record(EVENT_LEARN_FAIL, mac, vlan, port, family, address);
        record.a_mask[111:80] = '1;
        record.a[111:80] = lease;
        record.a_mask[5] = 1;
        record.a[5] = lease >= 32'h8000_0000;
        record.what = {what, " learn fail"};
        push_event(record);
        count(COUNT_LEARN_FAIL);
        return;
      end
      if (chosen_way < 0 && bindings() >= CAPACITY) note_error($sformatf("learn of %s beyond the capacity", what));
      if (chosen_way >= 0) begin
        entry.way = chosen_way;
        entry.index = hash.index(mac, vlan, port, chosen_way);
      end else begin
        positions_exact = 0;
      end
      entries.push_back(entry);
      if (!entry.is_static && entry.expiry_high < earliest_expiry) earliest_expiry = entry.expiry_high;
      apply_injection(entries.size() - 1, t_low, t_high);
      binding_event(EVENT_INSTALL, entry, 1, {what, " install"});
    endfunction

    function void retire(logic [47:0] mac, logic [11:0] vlan, logic [4:0] port, bit family, logic [127:0] address,
                         longint t_low, longint t_high, string what);
      int matched[$];
      entry_t found;
      foreach (entries[i]) begin
        if (!entries[i].retired && key_equal(entries[i], mac, vlan, port) && entries[i].family == family
            && entries[i].address == address) matched.push_back(i);
      end
      foreach (matched[k]) begin
        entries[matched[k]].retired = 1;
        entries[matched[k]].out_low = t_low;
        entries[matched[k]].out_high = t_high + LEARN_SETTLE;
        retired_entries++;
        apply_injection(matched[k], t_low, t_high);
      end
      if (matched.size() > 0) begin
        found = entries[matched[0]];
        binding_event(EVENT_RETIRE, found, 0, {what, " retire"});
      end
    endfunction

    // The armed injection lands on this write
    function void apply_injection(int i, longint t_low, longint t_high);
      expected_event_t record;
      if (!inject_armed) return;
      inject_armed = 0;
      if (inject_bits == 1) begin
        if (!entries[i].retired) entries[i].ecc_single = 1;
        return;
      end
      if (inject_bits != 2) return;
      record = event_record(EVENT_ECC_ERROR, 48'h0, 12'h0, 5'h0, 0, '0);
      record.b[16:8] = 9'(entries[i].index);
      record.b[19:17] = 3'(entries[i].way);
      record.b[20] = inject_word;
      record.a_mask[4] = 0;
      record.what = "ecc error";
      if (entries[i].way < 0) begin
        record.b_mask[20:8] = '0;
      end
      push_event(record);
      count(COUNT_ECC_FATAL);
      if (!entries[i].retired) begin
        entries[i].retired = 1;
        entries[i].out_low = t_low;
        entries[i].out_high = t_high + LEARN_SETTLE;
        retired_entries++;
      end
    endfunction

    // Aging walk: expired bindings leave with an EXPIRE event
    function void retire_expired(longint t);
      longint seconds_low;
      longint seconds_high;
      if (!aging) return;
      seconds_range(t, seconds_low, seconds_high);
      if (seconds_low < earliest_expiry) return;
      earliest_expiry = NEVER;
      foreach (entries[i]) begin
        if (!entries[i].retired && surely_expired(entries[i], t)) begin
          entries[i].retired = 1;
          entries[i].out_low = t;
          entries[i].out_high = t + LEARN_SETTLE + 6 * SLOTS;
          binding_event(EVENT_EXPIRE, entries[i], 0, "expire");
          retired_entries++;
        end else if (!entries[i].retired && !entries[i].is_static && entries[i].expiry_high < earliest_expiry) begin
          earliest_expiry = entries[i].expiry_high;
        end
      end
    endfunction

    // Timers and retired entries up to t
    function void advance(longint t);
      for (int i = 0; i < 48; i++) begin
        if (transactions[i].open && t > transactions[i].deadline_high) begin
          transactions[i].open = 0;
          count(COUNT_TXN_LOST);
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (nd_pending[i].used && t >= nd_pending[i].deadline_low) begin
          nd_pending[i].used = 0;
          learn(nd_pending[i].mac, nd_pending[i].vlan, nd_pending[i].port, 1, nd_pending[i].target, nd_lease,
                ORIGIN_ND, nd_pending[i].deadline_low, nd_pending[i].deadline_high, "nd dad");
        end
      end
      retire_expired(t);
      if (retired_entries > 0) begin
        retired_entries = 0;
        for (int i = entries.size() - 1; i >= 0; i--) begin
          if (entries[i].retired) begin
            if (t > entries[i].out_high) entries.delete(i);
            else retired_entries++;
          end
        end
      end
    endfunction

    // Rate limiter

    function void rate_written(int limit_class, int new_burst, longint new_period, longint t);
      burst[limit_class] = new_burst;
      refill_period[limit_class] = new_period;
      for (int p = 0; p < 24; p++) begin
        tokens_low[p][limit_class] = new_burst;
        tokens_high[p][limit_class] = new_burst;
        tokens_time[p][limit_class] = t;
      end
    endfunction

    function void refill(int port, int limit_class, longint t);
      longint elapsed;
      longint period;
      period = refill_period[limit_class];
      elapsed = t - tokens_time[port][limit_class];
      if (period > 0 && elapsed > 0) begin
        tokens_low[port][limit_class] += elapsed / period;
        tokens_high[port][limit_class] += (elapsed + period - 1) / period;
        if (tokens_low[port][limit_class] > burst[limit_class]) tokens_low[port][limit_class] = burst[limit_class];
        if (tokens_high[port][limit_class] > burst[limit_class]) tokens_high[port][limit_class] = burst[limit_class];
      end
      tokens_time[port][limit_class] = t;
    endfunction

    // Parser

    function header_info_t parse(abi_frame frame);
      header_info_t info;
      logic [15:0] ethertype;
      int l3;
      int needed;
      int bootp;
      int offset;
      int option;
      int option_length;
      bit vlan_tagged;

      info = '0;
      info.port = frame.port;
      info.vlan = frame.vlan & 12'hfff;
      info.tag = frame.tag & 8'hff;
      info.bad_port = frame.port >= 24;
      info.source_mac = frame.get48(6);
      info.frame_class = CLASS_OTHER;
      ethertype = frame.get16(12);
      l3 = 14;
      vlan_tagged = 0;
      if (ethertype == 16'h8100 || ethertype == 16'h88a8) begin
        ethertype = frame.get16(16);
        l3 = 18;
        vlan_tagged = 1;
        if (ethertype == 16'h8100 || ethertype == 16'h88a8) return info;
      end
      needed = 0;
      if (ethertype == 16'h0806) begin
        info.frame_class = CLASS_ARP;
        needed = 42;
        info.arp_sha = frame.get48(l3 + 8);
        info.arp_spa = frame.get32(l3 + 14);
        info.family = 0;
        info.source_address = {96'h0, info.arp_spa};
        if (frame.get16(l3) != 16'd1 || frame.get16(l3 + 2) != 16'h0800 || frame.get8(l3 + 4) != 8'd6
            || frame.get8(l3 + 5) != 8'd4) info.malformed = 1;
      end else if (ethertype == 16'h0800) begin
        logic [15:0] source_port;
        logic [15:0] destination_port;
        logic [7:0] version_ihl;
        info.frame_class = CLASS_IPV4;
        needed = 34;
        info.family = 0;
        info.source_address = {96'h0, frame.get32(l3 + 12)};
        source_port = frame.get16(l3 + 20);
        destination_port = frame.get16(l3 + 22);
        version_ihl = frame.get8(l3);
        if (frame.get8(l3 + 9) == 8'd17 && version_ihl[3:0] == 4'd5
            && ((source_port == 16'd68 && destination_port == 16'd67)
                || (source_port == 16'd67 && destination_port == 16'd68))) begin
          info.frame_class = CLASS_DHCP;
          needed = 282;
          info.dhcp_server = source_port == 16'd67;
          bootp = l3 + 28;
          info.xid = frame.get32(bootp + 4);
          info.ciaddr = frame.get32(bootp + 12);
          info.yiaddr = frame.get32(bootp + 16);
          info.chaddr = frame.get48(bootp + 28);

          // Option walk over the third beat only
          info.walk_failed = 1;
          if (frame.beats >= 3 && frame.get32(bootp + 236) == DHCP_COOKIE) begin
            offset = bootp + 240;
            while (offset < THIRD_BEAT_END) begin
              option = frame.get8(offset);
              if (option == 0) begin
                offset++;
                continue;
              end
              if (option == 255) break;
              if (offset + 1 >= THIRD_BEAT_END) break;
              option_length = frame.get8(offset + 1);
              if (offset + 2 + option_length > THIRD_BEAT_END) break;
              if (option == 53 && option_length >= 1) begin
                info.message_type = frame.get8(offset + 2);
                info.walk_failed = 0;
              end
              if (option == 50 && option_length == 4) begin
                info.requested_found = 1;
                info.requested = frame.get32(offset + 2);
              end
              if (option == 51 && option_length == 4) begin
                info.lease_found = 1;
                info.lease = frame.get32(offset + 2);
              end
              offset += 2 + option_length;
            end
          end
        end
      end else if (ethertype == 16'h86dd) begin
        info.frame_class = CLASS_IPV6;
        needed = 54;
        info.family = 1;
        info.source_address = frame.get128(l3 + 8);
        if (frame.get8(l3 + 6) == 8'd58) begin
          int icmp_type;
          icmp_type = frame.get8(l3 + 40);
          if (icmp_type >= 133 && icmp_type <= 137) begin
            info.frame_class = CLASS_ND;
            info.icmp_type = icmp_type;
            needed = (icmp_type == 135 || icmp_type == 136) ? 78 : 58;
            info.nd_target = frame.get128(l3 + 48);
          end
        end
      end
      if (vlan_tagged) needed += 4;
      if (info.frame_class != CLASS_OTHER && frame.length < needed) info.malformed = 1;
      return info;
    endfunction

    // Decisions

    function int limit_class(header_info_t info);
      if (info.frame_class == CLASS_ARP) return CLASS_LIMIT_ARP;
      if (info.frame_class == CLASS_ND) return CLASS_LIMIT_ND;
      if (info.frame_class == CLASS_DHCP && !info.dhcp_server) return CLASS_LIMIT_DHCP;
      return -1;
    endfunction

    function bit is_dad(header_info_t info);
      return info.frame_class == CLASS_ND && info.icmp_type == 135 && info.source_address == '0;
    endfunction

    function logic [15:0] decide(header_info_t info, bit key_hit, bit address_hit, bit token);
      logic [5:0] reason;
      bit punt;
      punt = 0;
      if (info.bad_port) return verdict_word(1, REASON_BAD_PORT, 0, info.tag);
      if (trust[info.port]) begin
        if (info.frame_class == CLASS_DHCP && info.dhcp_server) begin
          if (info.walk_failed) return verdict_word(0, REASON_DHCP_PUNT, 1, info.tag);
          return verdict_word(0, REASON_DHCP_SERVER_OK, 0, info.tag);
        end
        return verdict_word(0, REASON_NONE, 0, info.tag);
      end
      if (info.malformed) return verdict_word(1, REASON_MALFORMED, 0, info.tag);
      if (limit_class(info) >= 0 && !token) return verdict_word(1, REASON_RATE_LIMIT, 0, info.tag);
      case (info.frame_class)
        CLASS_OTHER: reason = REASON_NONE;
        CLASS_ARP: begin
          if (info.arp_sha != info.source_mac) reason = REASON_ARP_MAC_MISMATCH;
          else if (info.arp_spa == 0) reason = key_hit ? REASON_PROBE : REASON_NO_BINDING;
          else reason = address_hit ? REASON_BOUND : key_hit ? REASON_ADDRESS_MISMATCH : REASON_NO_BINDING;
        end
        CLASS_IPV4, CLASS_IPV6: begin
          reason = address_hit ? REASON_BOUND : key_hit ? REASON_ADDRESS_MISMATCH : REASON_NO_BINDING;
        end
        CLASS_ND: begin
          if (is_dad(info)) reason = key_hit ? REASON_PROBE : nd_learn ? REASON_ND_PENDING : REASON_NO_BINDING;
          else reason = address_hit ? REASON_BOUND : key_hit ? REASON_ADDRESS_MISMATCH : REASON_NO_BINDING;
        end
        CLASS_DHCP: begin
          if (info.dhcp_server) reason = REASON_DHCP_SERVER;
          else if (info.chaddr != info.source_mac) reason = REASON_DHCP_CHADDR_MISMATCH;
          else if (info.walk_failed) begin
            reason = REASON_DHCP_PUNT;
            punt = 1;
          end else reason = REASON_DHCP_CLIENT;
        end
        default: reason = REASON_NONE;
      endcase
      return verdict_word(reason_drops(reason), reason, punt, info.tag);
    endfunction

    // Every verdict the specification allows for a header checked at t
    function verdict_list_t predict(header_info_t info, longint t);
      verdict_list_t allowed;
      bit key_hit;
      bit address_hit;
      bit token_options[$];
      logic [15:0] verdict;
      int limit;
      logic [127:0] check_address;
      advance(t);
      limit = limit_class(info);
      token_options.delete();
      if (limit < 0 || info.port >= 24 || burst[limit] == 0) token_options.push_back(1);
      else begin
        refill(info.port, limit, t);
        if (tokens_low[info.port][limit] > 0) token_options.push_back(1);
        else if (tokens_high[info.port][limit] == 0) token_options.push_back(0);
        else begin
          token_options.push_back(1);
          token_options.push_back(0);
        end
      end
      check_address = info.source_address;
      for (int optimistic = 0; optimistic < 2; optimistic++) begin
        lookup(info.source_mac, 12'(info.vlan), 5'(info.port), info.family, check_address, t, optimistic[0],
               key_hit, address_hit);
        foreach (token_options[k]) begin
          verdict = decide(info, key_hit, address_hit, token_options[k]);
          if (!listed(allowed, verdict)) allowed.push_back(verdict);
        end
      end
      return allowed;
    endfunction

    // Effects of a header whose verdict was observed; t_low and t_high bound when its learn can be decided
    function void apply(header_info_t info, logic [15:0] verdict, longint t_low, longint t_high);
      int limit;
      logic [5:0] reason;
      int entry;
      reason = verdict[14:9];
      if (verdict[15]) count(COUNT_DROP);
      if (verdict[8]) count(COUNT_PUNT);
      if (reason == REASON_RATE_LIMIT) count(COUNT_RATE);
      if (info.bad_port) return;
      limit = limit_class(info);
      if (limit >= 0 && !trust[info.port] && !info.malformed && burst[limit] != 0) begin
        if (reason == REASON_RATE_LIMIT) begin
          tokens_low[info.port][limit] = 0;
          tokens_high[info.port][limit] = 0;
        end else begin
          if (tokens_low[info.port][limit] > 0) tokens_low[info.port][limit]--;
          if (tokens_high[info.port][limit] > 0) tokens_high[info.port][limit]--;
        end
      end

      // Neighbor advertisement against pending entries
      if (info.frame_class == CLASS_ND && info.icmp_type == 136 && !info.malformed) begin
        for (int i = 0; i < 8; i++) begin
          if (nd_pending[i].used && nd_pending[i].target == info.nd_target
              && (nd_pending[i].mac != info.source_mac || nd_pending[i].port != 5'(info.port))) begin
            nd_conflict(i);
          end
        end
      end

      // Duplicate-address detection
      if (reason inside {REASON_ND_PENDING, REASON_PROBE} && is_dad(info) && nd_learn) begin
        nd_record(info, t_low);
      end

      // Client messages
      if (reason == REASON_DHCP_CLIENT) begin
        case (info.message_type)
          DHCP_DISCOVER, DHCP_REQUEST:
            record_transaction(info, info.requested_found ? info.requested : info.ciaddr, t_low);
          DHCP_DECLINE:
            retire(info.chaddr, 12'(info.vlan), 5'(info.port), 0, {96'h0, info.requested_found ? info.requested : 32'h0},
                   t_low, t_high, "decline");
          DHCP_RELEASE:
            retire(info.chaddr, 12'(info.vlan), 5'(info.port), 0, {96'h0, info.ciaddr}, t_low, t_high, "release");
          default: ;
        endcase
      end

      // Server messages from trusted ports
      if (reason == REASON_DHCP_SERVER_OK && info.message_type inside {DHCP_ACK, DHCP_NAK}) begin
        entry = -1;
        for (int i = 0; i < 48 && entry < 0; i++) begin
          if (transactions[i].open && transactions[i].xid == info.xid && transactions[i].chaddr == info.chaddr
              && transactions[i].vlan == 12'(info.vlan)) entry = i;
        end
        if (entry < 0) begin
          expected_event_t record;
          record = event_record(EVENT_ACK_NO_TRANSACTION, info.chaddr, 12'(info.vlan), 5'(info.port), 0,
                                {96'h0, info.message_type == DHCP_NAK ? 32'h0 : info.yiaddr});
          if (info.message_type == DHCP_ACK && info.lease_found) begin
            record.a_mask[111:80] = '1;
            record.a[111:80] = info.lease;
          end
          record.what = "ack without transaction";
          push_event(record);
        end else begin
          transactions[entry].open = 0;
          if (info.message_type == DHCP_ACK) begin
            learn(info.chaddr, 12'(info.vlan), 5'(entry / 2), 0, {96'h0, info.yiaddr},
                  info.lease_found ? info.lease : 32'hffff_ffff, ORIGIN_DHCP, t_low, t_high, "ack");
          end else begin
            retire(info.chaddr, 12'(info.vlan), 5'(entry / 2), 0, {96'h0, transactions[entry].requested}, t_low,
                   t_high, "nak");
          end
        end
      end
    endfunction

    function void record_transaction(header_info_t info, logic [31:0] requested, longint t);
      int first;
      int chosen;
      first = 2 * info.port;
      chosen = -1;
      for (int i = first; i < first + 2 && chosen < 0; i++) begin
        if (transactions[i].open && transactions[i].xid == info.xid && transactions[i].chaddr == info.chaddr)
          chosen = i;
      end
      for (int i = first; i < first + 2 && chosen < 0; i++) if (!transactions[i].open) chosen = i;
      if (chosen < 0) begin
        chosen = transactions[first].order < transactions[first + 1].order ? first : first + 1;
        count(COUNT_TXN_LOST);
      end
      transactions[chosen].open = 1;
      transactions[chosen].xid = info.xid;
      transactions[chosen].chaddr = info.chaddr;
      transactions[chosen].vlan = 12'(info.vlan);
      transactions[chosen].requested = requested;
      transactions[chosen].order = ++transaction_order;
      transactions[chosen].seconds = dhcp_timeout;
      timer_window(t, dhcp_timeout, transactions[chosen].deadline_low, transactions[chosen].deadline_high);
    endfunction

    function void nd_conflict(int i);
      expected_event_t record;
      record = event_record(EVENT_ND_CONFLICT, nd_pending[i].mac, nd_pending[i].vlan, nd_pending[i].port, 1,
                            nd_pending[i].target);
      record.a_mask[4] = 0;
      record.what = "nd conflict";
      push_event(record);
      nd_pending[i].used = 0;
    endfunction

    function void nd_record(header_info_t info, longint t);
      int free_entry;
      free_entry = -1;
      for (int i = 0; i < 8; i++) begin
        if (nd_pending[i].used && nd_pending[i].target == info.nd_target) begin
          if (nd_pending[i].mac == info.source_mac && nd_pending[i].vlan == 12'(info.vlan)
              && nd_pending[i].port == 5'(info.port)) begin
            nd_pending[i].seconds = nd_dad_time;
            timer_window(t, nd_dad_time, nd_pending[i].deadline_low, nd_pending[i].deadline_high);
          end else begin
            nd_conflict(i);
          end
          return;
        end
      end
      for (int i = 0; i < 8 && free_entry < 0; i++) if (!nd_pending[i].used) free_entry = i;
      if (free_entry < 0) begin
        count(COUNT_ND_LOST);
        return;
      end
      nd_pending[free_entry].used = 1;
      nd_pending[free_entry].mac = info.source_mac;
      nd_pending[free_entry].vlan = 12'(info.vlan);
      nd_pending[free_entry].port = 5'(info.port);
      nd_pending[free_entry].target = info.nd_target;
      nd_pending[free_entry].seconds = nd_dad_time;
      timer_window(t, nd_dad_time, nd_pending[free_entry].deadline_low, nd_pending[free_entry].deadline_high);
    endfunction

    // Event read back from the queue; returns the index matched or -1
    function int match_event(logic [127:0] a, logic [127:0] b);
      foreach (events[i]) begin
        if (((a ^ events[i].a) & events[i].a_mask) == '0 && ((b ^ events[i].b) & events[i].b_mask) == '0
            && (!events[i].range_on
                || (longint'(a[111:80]) >= events[i].range_low && longint'(a[111:80]) <= events[i].range_high)))
          return i;
      end
      return -1;
    endfunction

  endclass

endpackage
