// Self-checking unit testbench of abi_front
module tb_front;

  import abi_pkg::*;

  localparam int INIT_CYCLES = 40;
  localparam int RESET_PKT_CYCLES = 16;
  localparam int VERDICT_EDGES = 4;
  localparam int WALK_OPTIONS = 6;

  // Clocks: clk_core 6 units, clk_pkt three times slower and rising with it
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  int   core_cycle = 0;

  initial begin
    forever begin
      clk_core = 1'b1;
      if (core_cycle % 3 == 0) begin
        clk_pkt = 1'b1;
      end
      #3;
      clk_core = 1'b0;
      if (core_cycle % 3 == 1) begin
        clk_pkt = 1'b0;
      end
      #3;
      core_cycle++;
    end
  end

  // Resets as the reset control delivers them: the core reset two core flops after a
  // clk_pkt copy, the packet reset in the core three core flops after rst_pkt
  logic       rst_pkt_n = 1'b0;
  logic       rst_core_n = 1'b0;
  logic [1:0] pkt_sync = 2'b11;
  logic [2:0] core_sync = 3'b111;
  logic [1:0] core_root = 2'b11;
  logic [2:0] flush_sync = 3'b111;
  logic       rst_pkt;
  logic       core_reset_pkt;
  logic       rst;
  logic       flush;

  always @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      pkt_sync <= 2'b11;
    end else begin
      pkt_sync <= {pkt_sync[0], 1'b0};
    end
  end

  always @(posedge clk_pkt) begin
    core_sync <= {core_sync[1:0], ~rst_core_n};
  end

  always @(posedge clk_core) begin
    core_root <= {core_root[0], core_sync[2]};
    flush_sync <= {flush_sync[1:0], rst_pkt};
  end

  assign rst_pkt = pkt_sync[1];
  assign core_reset_pkt = core_sync[1];
  assign rst = core_root[1];
  assign flush = flush_sync[2];

  // Table initialization stand-in
  int   init_count = 0;
  logic init_done = 1'b0;

  always @(posedge clk_core) begin
    if (rst) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else begin
      if (init_count < INIT_CYCLES) begin
        init_count <= init_count + 1;
      end
      init_done <= init_count == INIT_CYCLES;
    end
  end

  // Device under test
  logic                 hdr_valid = 1'b0;
  logic                 hdr_last = 1'b0;
  logic [1023:0]        hdr_data = '0;
  logic [63:0]          hdr_meta = '0;
  logic                 hdr_ready;
  logic                 verdict_valid_out;
  logic [15:0]          verdict_data_out;
  logic [1:0]           phase;
  logic                 hdr_issue;
  abi_header_t          header;
  logic                 walk_valid;
  abi_dhcp_options_t    dhcp_options;
  logic                 verdict_valid = 1'b0;
  logic [15:0]          verdict_data = '0;

  abi_front dut (
    .clk_pkt          (clk_pkt),
    .rst_pkt          (rst_pkt),
    .core_reset_pkt   (core_reset_pkt),
    .hdr_valid        (hdr_valid),
    .hdr_last         (hdr_last),
    .hdr_data         (hdr_data),
    .hdr_meta         (hdr_meta),
    .hdr_ready        (hdr_ready),
    .verdict_valid_out(verdict_valid_out),
    .verdict_data_out (verdict_data_out),
    .clk              (clk_core),
    .rst              (rst),
    .flush            (flush),
    .scan_en          (1'b0),
    .init_done        (init_done),
    .phase            (phase),
    .hdr_issue        (hdr_issue),
    .header           (header),
    .walk_valid       (walk_valid),
    .dhcp_options     (dhcp_options),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data)
  );

  typedef byte unsigned byte_queue_t [$];

  // Frames
  class Frame;
    byte unsigned       bytes [384];
    int                 beats;
    int                 length;
    logic [7:0]         port;
    logic [11:0]        vlan;
    logic [7:0]         tag;
    bit                 vlan_tagged;
    abi_header_t        expected;
    bit                 cut;
    bit                 delayed;
    int                 last_accept_pkt;
    int                 last_accept_core;
    string              name;

    function new(string frame_name);
      name = frame_name;
      foreach (bytes[i]) begin
        bytes[i] = 8'h00;
      end
      beats = 1;
      length = 64;
      port = 8'($urandom_range(0, 23));
      vlan = 12'($urandom_range(1, 4094));
      cut = 1'b0;
      delayed = 1'b0;
      vlan_tagged = 1'b0;
    endfunction
  endclass

  int errors = 0;
  int next_tag = 0;

  // Kept out of compound conditions, where this Verilator release misjudges a null handle
  function automatic bit is_frame(Frame f);
    if (f == null) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0d @core %0d: %s", errors, core_cycle, message);
  endfunction

  function automatic void put(Frame f, int offset, int count, logic [127:0] value);
    for (int i = 0; i < count; i++) begin
      f.bytes[offset + i] = value[8 * (count - 1 - i) +: 8];
    end
  endfunction

  // Ethernet header; returns the L3 offset
  function automatic int ethernet(Frame f, logic [47:0] source, logic [15:0] tpid, logic [15:0] ether_type);
    f.tag = 8'(next_tag);
    next_tag++;
    put(f, 0, 6, 48'h02_00_5E_00_00_FE);
    put(f, 6, 6, source);
    f.expected = '0;
    f.expected.tag = f.tag;
    f.expected.key.mac = source;
    f.expected.key.vlan = f.vlan;
    f.expected.key.port = f.port[4:0];
    f.expected.src_zero = 1'b1;
    if (tpid != 16'd0) begin
      f.vlan_tagged = 1'b1;
      put(f, 12, 2, tpid);
      put(f, 14, 2, {4'd0, f.vlan});
      put(f, 16, 2, ether_type);
      return 18;
    end
    put(f, 12, 2, ether_type);
    return 14;
  endfunction

  // Length check, port check and check mode
  function automatic void settle(Frame f, int needed);
    f.expected.bad_port = f.port > 8'd23;
    if (needed > 0 && f.length < needed + (f.vlan_tagged ? 4 : 0)) begin
      f.expected.malformed = 1'b1;
    end
    if (f.expected.bad_port || f.expected.malformed || f.expected.frame_class == CLASS_OTHER || f.expected.frame_class == CLASS_DHCP) begin
      f.expected.check = CHECK_NONE;
    end else if ((f.expected.frame_class == CLASS_ARP && f.expected.src_zero)
              || (f.expected.frame_class == CLASS_ND && f.expected.icmp_type == 8'd135 && f.expected.src_zero)) begin
      f.expected.check = CHECK_KEY;
    end else begin
      f.expected.check = CHECK_ADDRESS;
    end
  endfunction

  function automatic Frame with_length(Frame f, int length, int needed);
    f.length = length;
    f.expected.malformed = 1'b0;
    settle(f, needed);
    return f;
  endfunction

  function automatic Frame make_arp(logic [47:0] source, logic [47:0] sender_mac, logic [31:0] sender_ip,
                                    logic [15:0] tpid, bit good_format, int length);
    Frame f = new("arp");
    int l3 = ethernet(f, source, tpid, 16'h0806);
    put(f, l3, 2, 16'd1);
    put(f, l3 + 2, 2, 16'h0800);
    put(f, l3 + 4, 1, good_format ? 8'd6 : 8'd7);
    put(f, l3 + 5, 1, 8'd4);
    put(f, l3 + 6, 2, 16'd1);
    put(f, l3 + 8, 6, sender_mac);
    put(f, l3 + 14, 4, sender_ip);
    put(f, l3 + 24, 4, 32'h0A00_0001);
    f.length = length;
    f.expected.frame_class = CLASS_ARP;
    f.expected.src_addr = {96'd0, sender_ip};
    f.expected.src_zero = sender_ip == 32'd0;
    f.expected.arp_mac_mismatch = sender_mac != source;
    f.expected.malformed = !good_format;
    settle(f, 42);
    return f;
  endfunction

  function automatic Frame make_ipv4(logic [47:0] source, logic [31:0] source_ip, logic [7:0] protocol,
                                     logic [15:0] tpid, int length);
    Frame f = new("ipv4");
    int l3 = ethernet(f, source, tpid, 16'h0800);
    put(f, l3, 1, 8'h45);
    put(f, l3 + 9, 1, protocol);
    put(f, l3 + 12, 4, source_ip);
    put(f, l3 + 16, 4, 32'hC0A8_0101);
    put(f, l3 + 20, 4, 32'h1F90_0050);
    f.length = length;
    f.expected.frame_class = CLASS_IPV4;
    f.expected.src_addr = {96'd0, source_ip};
    f.expected.src_zero = source_ip == 32'd0;
    settle(f, 34);
    return f;
  endfunction

  function automatic Frame make_ipv6(logic [47:0] source, logic [127:0] source_ip, logic [7:0] next_header,
                                     logic [7:0] icmp_type, logic [127:0] target, logic [15:0] tpid, int length);
    Frame f = new("ipv6");
    int l3 = ethernet(f, source, tpid, 16'h86DD);
    bit nd = next_header == 8'd58 && icmp_type >= 8'd133 && icmp_type <= 8'd137;
    put(f, l3, 1, 8'h60);
    put(f, l3 + 6, 1, next_header);
    put(f, l3 + 7, 1, 8'd255);
    put(f, l3 + 8, 16, source_ip);
    put(f, l3 + 24, 16, 128'hFF02_0000_0000_0000_0000_0001_FF00_0010);
    put(f, l3 + 40, 1, icmp_type);
    put(f, l3 + 48, 16, target);
    f.length = length;
    f.expected.frame_class = nd ? CLASS_ND : CLASS_IPV6;
    f.expected.family = 1'b1;
    f.expected.src_addr = source_ip;
    f.expected.src_zero = source_ip == 128'd0;
    f.expected.icmp_type = icmp_type;
    f.expected.nd_target = target;
    if (nd) begin
      f.name = "nd";
      settle(f, (icmp_type == 8'd135 || icmp_type == 8'd136) ? 78 : 58);
    end else begin
      settle(f, 54);
    end
    return f;
  endfunction

  function automatic Frame make_dhcp(logic [47:0] source, bit server, logic [31:0] xid, logic [47:0] chaddr,
                                     logic [31:0] ciaddr, logic [31:0] yiaddr, logic [15:0] tpid, int beats,
                                     bit good_cookie, byte_queue_t options);
    Frame f = new("dhcp");
    int l3 = ethernet(f, source, tpid, 16'h0800);
    int bootp = l3 + 28;
    put(f, l3, 1, 8'h45);
    put(f, l3 + 9, 1, 8'd17);
    put(f, l3 + 12, 4, server ? 32'h0A00_0001 : 32'd0);
    put(f, l3 + 16, 4, 32'hFFFF_FFFF);
    put(f, l3 + 20, 2, server ? 16'd67 : 16'd68);
    put(f, l3 + 22, 2, server ? 16'd68 : 16'd67);
    put(f, bootp, 1, server ? 8'd2 : 8'd1);
    put(f, bootp + 4, 4, xid);
    put(f, bootp + 12, 4, ciaddr);
    put(f, bootp + 16, 4, yiaddr);
    put(f, bootp + 28, 6, chaddr);
    put(f, bootp + 236, 4, good_cookie ? 32'h6382_5363 : 32'h6382_5364);
    foreach (options[i]) begin
      if (bootp + 240 + i < 384) begin
        f.bytes[bootp + 240 + i] = options[i];
      end
    end
    f.beats = beats;
    f.length = beats == 1 ? 120 : 342;
    f.expected.frame_class = CLASS_DHCP;
    f.expected.src_addr = {96'd0, server ? 32'h0A00_0001 : 32'd0};
    f.expected.src_zero = !server;
    f.expected.dhcp_server = server;
    f.expected.dhcp_xid = xid;
    f.expected.dhcp_ciaddr = ciaddr;
    f.expected.dhcp_yiaddr = yiaddr;
    f.expected.dhcp_chaddr = chaddr;
    settle(f, 282);
    return f;
  endfunction

  function automatic Frame make_other(logic [47:0] source, logic [15:0] tpid, logic [15:0] ether_type);
    Frame f = new("other");
    void'(ethernet(f, source, tpid, ether_type));
    f.expected.frame_class = CLASS_OTHER;
    settle(f, 0);
    return f;
  endfunction

  // Reference option walk: options in the third beat, WALK_OPTIONS at most
  function automatic abi_dhcp_options_t reference_walk(Frame f);
    abi_dhcp_options_t result = '0;
    int position = f.vlan_tagged ? 286 : 282;
    int cookie = position - 4;
    bit type_found = 1'b0;
    result.failed = 1'b1;
    if (f.beats < 3) begin
      return result;
    end
    for (int step = 0; step < WALK_OPTIONS && position < 384; step++) begin
      int option_type = f.bytes[position];
      int option_length;
      if (option_type == 0) begin
        position++;
        continue;
      end
      if (option_type == 255 || position + 1 >= 384) begin
        break;
      end
      option_length = f.bytes[position + 1];
      if (position + 2 + option_length > 384) begin
        break;
      end
      if (option_type == 53 && option_length == 1 && !type_found) begin
        type_found = 1'b1;
        result.msg_type = f.bytes[position + 2];
      end
      if (option_type == 50 && option_length == 4 && !result.requested_found) begin
        result.requested_found = 1'b1;
        result.requested = {f.bytes[position + 2], f.bytes[position + 3], f.bytes[position + 4], f.bytes[position + 5]};
      end
      if (option_type == 51 && option_length == 4 && !result.lease_found) begin
        result.lease_found = 1'b1;
        result.lease = {f.bytes[position + 2], f.bytes[position + 3], f.bytes[position + 4], f.bytes[position + 5]};
      end
      position += 2 + option_length;
    end
    result.failed = !type_found || {f.bytes[cookie], f.bytes[cookie + 1], f.bytes[cookie + 2], f.bytes[cookie + 3]} != 32'h6382_5363;
    return result;
  endfunction

  function automatic logic [15:0] model_verdict(Frame f);
    return {f.expected.malformed, 3'd0, f.expected.frame_class, 1'b0, f.tag};
  endfunction

  // Scoreboards
  typedef struct {
    Frame frame;
    bit   reset_marked;
  } verdict_entry_t;

  typedef struct {
    Frame frame;
    bit   optional;
  } issue_entry_t;

  verdict_entry_t verdict_queue [$];
  issue_entry_t   issue_queue [$];
  Frame           send_queue [$];
  Frame           pipe [8];
  Frame           core_verdicts [$];
  bit             hold_core_verdicts = 1'b0;
  int             most_in_flight = 0;
  int             accepted_beats = 0;
  int             accepted_headers = 0;
  int             verdicts_seen = 0;
  int             reset_verdicts = 0;
  int             issues_seen = 0;
  int             walks_checked = 0;
  int             worst_latency = 0;

  // Ingress driver
  Frame current;
  int   beat_index = 0;
  bit   hold_third_beat = 1'b0;
  bit   idle_gaps = 1'b0;

  function automatic logic [1023:0] beat_vector(Frame f, int beat);
    logic [1023:0] vector;
    for (int i = 0; i < 128; i++) begin
      vector[8 * i +: 8] = f.bytes[128 * beat + i];
    end
    return vector;
  endfunction

  function automatic logic [63:0] meta_vector(Frame f);
    logic [63:0] meta = '0;
    meta[7:0] = f.port;
    meta[19:8] = f.vlan;
    meta[45:32] = 14'(f.length);
    meta[55:48] = f.tag;
    return meta;
  endfunction

  function automatic void on_accept(Frame f, int beat);
    accepted_beats++;
    if (beat == 0) begin
      verdict_entry_t entry;
      entry.frame = f;
      entry.reset_marked = 1'b0;
      verdict_queue.push_back(entry);
      accepted_headers++;
    end
    if (beat == f.beats - 1) begin
      f.last_accept_pkt = core_cycle / 3;
      f.last_accept_core = core_cycle;
      if (!f.cut) begin
        issue_entry_t entry;
        entry.frame = f;
        entry.optional = 1'b0;
        issue_queue.push_back(entry);
      end
    end
  endfunction

  always @(posedge clk_pkt) begin
    bit present;
    bit start;

    // Checks on the values before this edge
    if ((rst_pkt || core_reset_pkt) && hdr_ready) begin
      fail("hdr_ready high while a reset reaches the clk_pkt side");
    end

    if (verdict_valid_out) begin
      verdicts_seen++;
      if (verdict_queue.size() == 0) begin
        fail($sformatf("verdict %h with no header in flight", verdict_data_out));
      end else begin
        automatic verdict_entry_t entry = verdict_queue.pop_front();
        if (entry.reset_marked) begin
          reset_verdicts++;
          if (verdict_data_out != {1'b1, REASON_RESET, 1'b0, entry.frame.tag}) begin
            fail($sformatf("reset verdict %h, tag %h expected", verdict_data_out, entry.frame.tag));
          end
        end else begin
          automatic int latency = core_cycle / 3 - 1 - entry.frame.last_accept_pkt;
          if (verdict_data_out != model_verdict(entry.frame)) begin
            fail($sformatf("verdict %h, expected %h (%s)", verdict_data_out, model_verdict(entry.frame), entry.frame.name));
          end
          if (latency != VERDICT_EDGES && !entry.frame.delayed) begin
            fail($sformatf("verdict latency %0d clk_pkt edges (%s)", latency, entry.frame.name));
          end
          if (latency > worst_latency && !entry.frame.delayed) begin
            worst_latency = latency;
          end
        end
      end
    end else if (verdict_queue.size() != 0 && verdict_queue[0].reset_marked) begin
      fail("reset verdicts are not one per clk_pkt cycle");
    end

    if (verdict_queue.size() > most_in_flight) begin
      most_in_flight = verdict_queue.size();
    end
    if (verdict_queue.size() > 8) begin
      fail("more than 8 headers in flight");
    end

    // Ingress acceptance
    if (hdr_valid && hdr_ready) begin
      on_accept(current, beat_index);
      beat_index++;
      if (beat_index == current.beats) begin
        current = null;
      end
    end

    // Reset effects seen at this edge
    if (rst_pkt) begin
      verdict_queue.delete();
      foreach (issue_queue[i]) begin
        issue_queue[i].optional = 1'b1;
      end
      if (current != null) begin
        current.cut = 1'b1;
        current = null;
      end
    end
    if (core_reset_pkt) begin
      foreach (verdict_queue[i]) begin
        verdict_queue[i].reset_marked = 1'b1;
      end
      foreach (issue_queue[i]) begin
        issue_queue[i].optional = 1'b1;
      end
      if (is_frame(current) && beat_index > 0) begin
        current.cut = 1'b1;
      end
    end

    // Next beat; a beat once presented stays until taken
    start = !is_frame(current) && send_queue.size() != 0 && rst_pkt_n;
    if (start && idle_gaps) begin
      start = $urandom_range(0, 3) != 0;
    end
    if (start) begin
      current = send_queue.pop_front();
      beat_index = 0;
    end
    present = is_frame(current) && rst_pkt_n && !(hold_third_beat && beat_index >= 2);
    if (present && !hdr_valid && beat_index > 0 && idle_gaps) begin
      present = $urandom_range(0, 2) != 0;
    end
    if (hdr_valid && !hdr_ready && is_frame(current) && rst_pkt_n) begin
      present = 1'b1;
    end
    hdr_valid <= present;
    if (present) begin
      hdr_data <= beat_vector(current, beat_index);
      hdr_last <= beat_index == current.beats - 1;
      hdr_meta <= beat_index == 0 ? meta_vector(current) : {$urandom, $urandom};
    end
  end

  // Core stand-in: checks hdr_issue and walk_valid, returns a verdict after VERDICT_LATENCY
  function automatic void compare_header(Frame f);
    abi_header_t e = f.expected;
    string who = $sformatf("%s tag %h", f.name, f.tag);
    if (header.tag != e.tag) fail($sformatf("%s: tag %h", who, header.tag));
    if (header.bad_port != e.bad_port) fail($sformatf("%s: bad_port %b", who, header.bad_port));
    if (header.key != e.key) fail($sformatf("%s: key %h, expected %h", who, header.key, e.key));
    if (header.frame_class != e.frame_class) fail($sformatf("%s: class %0d, expected %0d", who, header.frame_class, e.frame_class));
    if (header.malformed != e.malformed) fail($sformatf("%s: malformed %b", who, header.malformed));
    if (header.arp_mac_mismatch != e.arp_mac_mismatch) fail($sformatf("%s: arp_mac_mismatch %b", who, header.arp_mac_mismatch));
    if (header.check != e.check) fail($sformatf("%s: check %0d, expected %0d", who, header.check, e.check));
    if (header.family != e.family) fail($sformatf("%s: family %b", who, header.family));
    if (header.src_addr != e.src_addr) fail($sformatf("%s: src_addr %h, expected %h", who, header.src_addr, e.src_addr));
    if (header.src_zero != e.src_zero) fail($sformatf("%s: src_zero %b", who, header.src_zero));
    if (header.dhcp_server != e.dhcp_server) fail($sformatf("%s: dhcp_server %b", who, header.dhcp_server));
    if (e.frame_class == CLASS_DHCP) begin
      if (header.dhcp_xid != e.dhcp_xid) fail($sformatf("%s: xid %h", who, header.dhcp_xid));
      if (header.dhcp_chaddr != e.dhcp_chaddr) fail($sformatf("%s: chaddr %h", who, header.dhcp_chaddr));
      if (header.dhcp_ciaddr != e.dhcp_ciaddr) fail($sformatf("%s: ciaddr %h", who, header.dhcp_ciaddr));
      if (header.dhcp_yiaddr != e.dhcp_yiaddr) fail($sformatf("%s: yiaddr %h", who, header.dhcp_yiaddr));
    end
    if (e.frame_class == CLASS_ND || e.frame_class == CLASS_IPV6) begin
      if (header.icmp_type != e.icmp_type) fail($sformatf("%s: icmp_type %0d", who, header.icmp_type));
    end
    if (e.frame_class == CLASS_ND) begin
      if (header.nd_target != e.nd_target) fail($sformatf("%s: nd_target %h", who, header.nd_target));
    end
  endfunction

  function automatic void compare_walk(Frame f);
    abi_dhcp_options_t e = reference_walk(f);
    string who = $sformatf("%s tag %h", f.name, f.tag);
    walks_checked++;
    if (dhcp_options.failed != e.failed) begin
      fail($sformatf("%s: walk failed %b, expected %b", who, dhcp_options.failed, e.failed));
    end else if (!e.failed) begin
      if (dhcp_options.msg_type != e.msg_type) fail($sformatf("%s: message type %0d, expected %0d", who, dhcp_options.msg_type, e.msg_type));
      if (dhcp_options.requested_found != e.requested_found) fail($sformatf("%s: requested_found %b", who, dhcp_options.requested_found));
      if (e.requested_found && dhcp_options.requested != e.requested) fail($sformatf("%s: requested %h", who, dhcp_options.requested));
      if (dhcp_options.lease_found != e.lease_found) fail($sformatf("%s: lease_found %b", who, dhcp_options.lease_found));
      if (e.lease_found && dhcp_options.lease != e.lease) fail($sformatf("%s: lease %h", who, dhcp_options.lease));
    end
  endfunction

  always @(posedge clk_core) begin
    automatic Frame issued = null;

    if (!rst && phase != 2'((core_cycle - 1) % 3)) begin
      fail($sformatf("phase %0d in core cycle %0d", phase, core_cycle - 1));
    end

    if (hdr_issue) begin
      issues_seen++;
      if ((core_cycle - 1) % 3 != 0) begin
        fail("hdr_issue outside phase 0");
      end
      while (issue_queue.size() != 0 && issue_queue[0].optional && issue_queue[0].frame.tag != header.tag) begin
        void'(issue_queue.pop_front());
      end
      if (issue_queue.size() == 0 || issue_queue[0].frame.tag != header.tag) begin
        fail($sformatf("unexpected hdr_issue, tag %h", header.tag));
      end else begin
        issued = issue_queue.pop_front().frame;
        compare_header(issued);
        if (core_cycle - 1 != issued.last_accept_core + 3) begin
          fail($sformatf("hdr_issue %0d core cycles after the last beat", core_cycle - 1 - issued.last_accept_core));
        end
      end
    end

    if (walk_valid != is_frame(pipe[5])) begin
      fail("walk_valid not WALK_LATENCY cycles after hdr_issue");
    end else if (walk_valid) begin
      compare_walk(pipe[5]);
    end

    // A held verdict waits for a later phase 1 cycle, as from a slow core
    if (is_frame(pipe[5])) begin
      core_verdicts.push_back(pipe[5]);
    end
    verdict_valid <= 1'b0;
    if (core_cycle % 3 == 1 && !hold_core_verdicts && core_verdicts.size() != 0) begin
      verdict_valid <= 1'b1;
      verdict_data <= model_verdict(core_verdicts.pop_front());
    end
    foreach (core_verdicts[i]) begin
      core_verdicts[i].delayed = 1'b1;
    end
    for (int i = 7; i > 0; i--) begin
      pipe[i] = pipe[i - 1];
    end
    pipe[0] = issued;

    if (rst || flush) begin
      foreach (pipe[i]) begin
        pipe[i] = null;
      end
      core_verdicts.delete();
      verdict_valid <= 1'b0;
    end
  end

  // Frame mix
  function automatic logic [47:0] random_mac();
    return {8'h02, 8'($urandom), $urandom};
  endfunction

  function automatic logic [127:0] random_ipv6();
    return {32'h2001_0DB8, $urandom, $urandom, $urandom};
  endfunction

  function automatic byte_queue_t typical_options(logic [7:0] message_type, bit with_requested, bit with_lease);
    byte_queue_t options;
    options = '{8'd53, 8'd1, message_type};
    options.push_back(8'd55);
    options.push_back(8'd6);
    options.push_back(8'd1);
    options.push_back(8'd3);
    options.push_back(8'd50);
    options.push_back(8'd4);
    options.push_back(8'd51);
    options.push_back(8'd6);
    if (with_requested) begin
      options.push_back(8'd50);
      options.push_back(8'd4);
      options.push_back(8'd10);
      options.push_back(8'd0);
      options.push_back(8'd0);
      options.push_back(8'($urandom_range(2, 250)));
    end
    if (with_lease) begin
      options.push_back(8'd51);
      options.push_back(8'd4);
      options.push_back(8'd0);
      options.push_back(8'd1);
      options.push_back(8'h51);
      options.push_back(8'h80);
    end
    options.push_back(8'd255);
    return options;
  endfunction

  // Option list of random records, with the walked types and their lengths drawn often
  function automatic byte_queue_t random_options();
    byte_queue_t options;
    logic [7:0] option_type;
    int option_length;
    while (options.size() < 110) begin
      case ($urandom_range(0, 9))
        0: option_type = 8'd0;
        1, 2: option_type = 8'd53;
        3: option_type = 8'd50;
        4: option_type = 8'd51;
        5: option_type = $urandom_range(0, 20) == 0 ? 8'd255 : 8'd1;
        default: option_type = 8'($urandom_range(1, 254));
      endcase
      options.push_back(option_type);
      if (option_type != 8'd0 && option_type != 8'd255) begin
        case ($urandom_range(0, 7))
          0: option_length = $urandom_range(0, 255);
          1: option_length = $urandom_range(0, 2);
          2, 3, 4: option_length = option_type == 8'd53 ? 1 : 4;
          default: option_length = $urandom_range(0, 12);
        endcase
        options.push_back(8'(option_length));
        for (int b = 0; b < option_length && options.size() < 110; b++) begin
          options.push_back(8'($urandom));
        end
      end
    end
    return options;
  endfunction

  function automatic Frame random_frame(bit one_beat);
    int pick = $urandom_range(0, one_beat ? 5 : 7);
    logic [47:0] mac = random_mac();
    logic [15:0] tpid = $urandom_range(0, 2) == 0 ? 16'h8100 : 16'd0;
    case (pick)
      0: return make_arp(mac, mac, $urandom, tpid, 1'b1, 64);
      1: return make_ipv4(mac, $urandom, 8'd6, tpid, 64);
      2: return make_ipv6(mac, random_ipv6(), 8'd17, 8'd0, 128'd0, tpid, 90);
      3: return make_ipv6(mac, 128'd0, 8'd58, 8'd135, random_ipv6(), tpid, 90);
      4: return make_other(mac, tpid, 16'h88CC);
      5: return make_arp(mac, mac, 32'd0, tpid, 1'b1, 64);
      default: return make_dhcp(mac, pick == 7, $urandom, mac, 32'd0, $urandom, tpid, 3, 1'b1,
                                typical_options(pick == 7 ? DHCP_ACK : DHCP_REQUEST, pick == 6, pick == 7));
    endcase
  endfunction

  // Waits
  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 60) begin
      @(posedge clk_pkt);
      if (send_queue.size() == 0 && !is_frame(current) && verdict_queue.size() == 0 && hdr_ready) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic wait_ready();
    while (!hdr_ready) begin
      @(posedge clk_pkt);
    end
  endtask

  task automatic reset_in_phase(bit packet_side, bit core_side, int reset_phase);
    @(posedge clk_core);
    while (core_cycle % 3 != reset_phase) begin
      @(posedge clk_core);
    end
    #1;
    if (packet_side) rst_pkt_n = 1'b0;
    if (core_side) rst_core_n = 1'b0;
    repeat (RESET_PKT_CYCLES) @(posedge clk_pkt);
    #2;
    rst_pkt_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  // Tests
  initial begin
    int unsigned seed;
    byte_queue_t options;
    int start_beats;
    int start_edge;
    Frame f;

    seed = 32'd20261225;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (20) @(posedge clk_pkt);
    #1;
    rst_pkt_n = 1'b1;
    rst_core_n = 1'b1;
    wait_ready();

    // One-beat classes
    send_queue.push_back(make_arp(48'h02_00_00_00_00_0A, 48'h02_00_00_00_00_0A, 32'h0A00_0005, 16'd0, 1'b1, 60));
    send_queue.push_back(make_arp(48'h02_00_00_00_00_0B, 48'h02_00_00_00_00_0B, 32'd0, 16'h8100, 1'b1, 64));
    send_queue.push_back(make_arp(48'h02_00_00_00_00_0C, 48'h02_00_00_00_00_0D, 32'h0A00_0006, 16'd0, 1'b1, 60));
    send_queue.push_back(make_arp(48'h02_00_00_00_00_0E, 48'h02_00_00_00_00_0E, 32'h0A00_0007, 16'd0, 1'b0, 60));
    send_queue.push_back(make_arp(48'h02_00_00_00_00_0F, 48'h02_00_00_00_00_0F, 32'h0A00_0008, 16'h88A8, 1'b1, 45));
    send_queue.push_back(make_ipv4(48'h02_00_00_00_01_01, 32'hC0A8_0A0B, 8'd6, 16'd0, 60));
    send_queue.push_back(make_ipv4(48'h02_00_00_00_01_02, 32'hC0A8_0A0C, 8'd17, 16'h8100, 36));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_02_01, 128'h2001_0DB8_0000_0000_0000_0000_0000_0010, 8'd6, 8'd0, 128'd0, 16'd0, 74));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_02_02, 128'hFE80_0000_0000_0000_0000_0000_0000_00FF, 8'd17, 8'd0, 128'd0, 16'h88A8, 80));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_01, 128'd0, 8'd58, 8'd135, 128'h2001_0DB8_0000_0000_0000_0000_0000_0010, 16'd0, 86));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_02, 128'h2001_0DB8_0000_0000_0000_0000_0000_0011, 8'd58, 8'd136, 128'h2001_0DB8_0000_0000_0000_0000_0000_0011, 16'h8100, 90));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_03, 128'hFE80_0000_0000_0000_0000_0000_0000_0001, 8'd58, 8'd133, 128'd0, 16'd0, 70));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_04, 128'd0, 8'd58, 8'd135, 128'h2001_0DB8_0000_0000_0000_0000_0000_0012, 16'd0, 70));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_05, 128'hFE80_0000_0000_0000_0000_0000_0000_0002, 8'd58, 8'd128, 128'd0, 16'd0, 70));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_06, 128'hFE80_0000_0000_0000_0000_0000_0000_0003, 8'd58, 8'd137, 128'h2001_0DB8_0000_0000_0000_0000_0000_0013, 16'd0, 70));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_07, 128'hFE80_0000_0000_0000_0000_0000_0000_0004, 8'd58, 8'd138, 128'd0, 16'h8100, 70));
    send_queue.push_back(make_ipv6(48'h02_00_00_00_03_08, 128'hFE80_0000_0000_0000_0000_0000_0000_0005, 8'd58, 8'd132, 128'd0, 16'd0, 70));
    send_queue.push_back(make_other(48'h02_00_00_00_04_01, 16'h8100, 16'h8100));
    send_queue.push_back(make_other(48'h02_00_00_00_04_02, 16'd0, 16'h88CC));
    wait_idle();

    // Length limits of each class, untagged and tagged
    for (int with_tag = 0; with_tag < 2; with_tag++) begin
      for (int below = 0; below < 2; below++) begin
        automatic logic [15:0] tpid = with_tag ? 16'h8100 : 16'd0;
        automatic int extra = (with_tag ? 4 : 0) - below;
        automatic logic [47:0] mac = random_mac();
        send_queue.push_back(with_length(make_arp(mac, mac, 32'h0A00_0101, tpid, 1'b1, 64), 42 + extra, 42));
        send_queue.push_back(with_length(make_ipv4(mac, 32'h0A00_0102, 8'd6, tpid, 64), 34 + extra, 34));
        send_queue.push_back(with_length(make_ipv6(mac, random_ipv6(), 8'd6, 8'd0, 128'd0, tpid, 90), 54 + extra, 54));
        send_queue.push_back(with_length(make_ipv6(mac, random_ipv6(), 8'd58, 8'd136, random_ipv6(), tpid, 90), 78 + extra, 78));
        send_queue.push_back(with_length(make_ipv6(mac, random_ipv6(), 8'd58, 8'd134, 128'd0, tpid, 90), 58 + extra, 58));
        send_queue.push_back(with_length(make_dhcp(mac, 1'b0, $urandom, mac, 32'd0, 32'd0, tpid, 3, 1'b1,
                                                   typical_options(DHCP_REQUEST, 1'b1, 1'b0)), 282 + extra, 282));
      end
    end
    wait_idle();

    // Port above 23
    f = new("bad port");
    f.port = 8'd30;
    begin
      automatic int l3 = ethernet(f, 48'h02_00_00_00_05_02, 16'd0, 16'h0800);
      put(f, l3, 1, 8'h45);
      put(f, l3 + 12, 4, 32'h0A00_0010);
      f.expected.frame_class = CLASS_IPV4;
      f.expected.src_addr = {96'd0, 32'h0A00_0010};
      f.expected.src_zero = 1'b0;
      settle(f, 34);
    end
    send_queue.push_back(f);
    wait_idle();

    // DHCP, three beats
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_01, 1'b0, 32'h1234_5678, 48'h02_00_00_00_06_01, 32'd0, 32'd0, 16'd0, 3, 1'b1,
                                   typical_options(DHCP_DISCOVER, 1'b1, 1'b0)));
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_02, 1'b1, 32'h1234_5678, 48'h02_00_00_00_06_01, 32'd0, 32'h0A00_0032, 16'h8100, 3, 1'b1,
                                   typical_options(DHCP_ACK, 1'b0, 1'b1)));
    options = '{8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd53, 8'd1, 8'd3, 8'd255};
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_03, 1'b0, 32'h0000_0001, 48'h02_00_00_00_06_03, 32'd0, 32'd0, 16'd0, 3, 1'b1, options));
    options = '{8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd53, 8'd1, 8'd3, 8'd255};
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_04, 1'b0, 32'h0000_0002, 48'h02_00_00_00_06_04, 32'd0, 32'd0, 16'd0, 3, 1'b1, options));
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_05, 1'b0, 32'h0000_0003, 48'h02_00_00_00_06_05, 32'd0, 32'd0, 16'd0, 1, 1'b1,
                                   typical_options(DHCP_REQUEST, 1'b1, 1'b0)));
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_06, 1'b0, 32'h0000_0004, 48'h02_00_00_00_06_06, 32'd0, 32'd0, 16'd0, 3, 1'b0,
                                   typical_options(DHCP_REQUEST, 1'b1, 1'b0)));
    options = '{8'd55, 8'd2, 8'd53, 8'd1, 8'd53, 8'd2, 8'd1, 8'd9, 8'd50, 8'd4, 8'd10, 8'd1, 8'd2, 8'd3, 8'd53, 8'd1, 8'd7, 8'd53, 8'd1, 8'd8, 8'd255};
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_07, 1'b0, 32'h0000_0005, 48'h02_00_00_00_06_07, 32'h0A00_0077, 32'd0, 16'd0, 4, 1'b1, options));
    options = '{8'd255, 8'd0, 8'd53, 8'd1, 8'd1};
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_0E, 1'b0, 32'h0000_000C, 48'h02_00_00_00_06_0E, 32'd0, 32'd0, 16'd0, 3, 1'b1, options));
    options = '{8'd51, 8'd2, 8'd0, 8'd1, 8'd50, 8'd3, 8'd10, 8'd0, 8'd0, 8'd53, 8'd2, 8'd5, 8'd5, 8'd51, 8'd4, 8'hA1, 8'hB2, 8'hC3, 8'hD4,
                8'd53, 8'd1, 8'd5, 8'd255};
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_08, 1'b0, 32'h0000_0006, 48'h02_00_00_00_06_08, 32'd0, 32'd0, 16'd0, 3, 1'b1, options));
    options.delete();
    for (int i = 0; i < 95; i++) options.push_back(8'd0);
    options.push_back(8'd53);
    options.push_back(8'd1);
    options.push_back(8'd5);
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_09, 1'b1, 32'h0000_0007, 48'h02_00_00_00_06_09, 32'd0, 32'd0, 16'd0, 3, 1'b1, options));
    options = '{8'd12, 8'd90, 8'd53, 8'd1, 8'd1};
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_0A, 1'b0, 32'h0000_0008, 48'h02_00_00_00_06_0A, 32'd0, 32'd0, 16'h8100, 3, 1'b1, options));
    options = '{8'd12, 8'd90};
    for (int i = 0; i < 90; i++) options.push_back(8'($urandom_range(1, 254)));
    options.push_back(8'd53);
    options.push_back(8'd1);
    options.push_back(8'd3);
    options.push_back(8'd51);
    options.push_back(8'd4);
    options.push_back(8'h11);
    options.push_back(8'h22);
    options.push_back(8'h33);
    options.push_back(8'h44);
    options.push_back(8'd50);
    options.push_back(8'd4);
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_0B, 1'b0, 32'h0000_0009, 48'h02_00_00_00_06_0B, 32'd0, 32'd0, 16'd0, 3, 1'b1, options));
    options = '{8'd61, 8'd7, 8'd1, 8'd2, 8'd0, 8'd0, 8'd0, 8'd6, 8'd1, 8'd3, 8'd4, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0,
                8'd57, 8'd2, 8'd2, 8'd64, 8'd51, 8'd4, 8'd0, 8'd0, 8'd14, 8'd16, 8'd53, 8'd1, 8'd6, 8'd255};
    send_queue.push_back(make_dhcp(48'h02_00_00_00_06_0C, 1'b1, 32'h0000_000A, 48'h02_00_00_00_06_0C, 32'd0, 32'd0, 16'd0, 3, 1'b1, options));
    f = make_dhcp(48'h02_00_00_00_06_0D, 1'b0, 32'h0000_000B, 48'h02_00_00_00_06_0D, 32'd0, 32'd0, 16'd0, 3, 1'b1,
                  typical_options(DHCP_DISCOVER, 1'b0, 1'b0));
    put(f, 14, 1, 8'h46);
    f.expected.frame_class = CLASS_IPV4;
    f.expected.dhcp_server = 1'b0;
    settle(f, 34);
    send_queue.push_back(f);
    wait_idle();

    // Random option lists, untagged and tagged, at full rate
    for (int i = 0; i < 600; i++) begin
      automatic logic [47:0] mac = random_mac();
      send_queue.push_back(make_dhcp(mac, $urandom_range(0, 3) == 0, $urandom, mac, $urandom, $urandom,
                                     $urandom_range(0, 1) == 0 ? 16'h8100 : 16'd0, 3, $urandom_range(0, 7) != 0,
                                     random_options()));
    end
    wait_idle();

    // Full rate, one-beat headers
    for (int i = 0; i < 300; i++) begin
      send_queue.push_back(random_frame(1'b1));
    end
    wait_ready();
    @(posedge clk_pkt);
    start_beats = accepted_beats;
    start_edge = core_cycle / 3;
    repeat (280) @(posedge clk_pkt);
    if (accepted_beats - start_beats < 280) begin
      fail($sformatf("%0d beats in 280 clk_pkt cycles at full rate", accepted_beats - start_beats));
    end
    $display("front: %0.3f beats per clk_pkt cycle at full rate", real'(accepted_beats - start_beats) / real'(core_cycle / 3 - start_edge));
    wait_idle();

    // Eight headers in flight at most
    hold_core_verdicts = 1'b1;
    for (int i = 0; i < 20; i++) begin
      send_queue.push_back(random_frame(1'b1));
    end
    repeat (40) @(posedge clk_pkt);
    if (verdict_queue.size() != 8 || hdr_ready) begin
      fail($sformatf("%0d headers in flight with the core stalled, hdr_ready %b", verdict_queue.size(), hdr_ready));
    end
    hold_core_verdicts = 1'b0;
    wait_idle();

    // Mixed traffic with gaps between and inside headers
    idle_gaps = 1'b1;
    for (int i = 0; i < 200; i++) begin
      send_queue.push_back(random_frame(1'b0));
    end
    wait_idle();
    idle_gaps = 1'b0;

    // Each reset alone and both together, asserted in each core phase in mid-traffic
    for (int reset_phase = 0; reset_phase < 3; reset_phase++) begin
      for (int which = 0; which < 3; which++) begin
        for (int i = 0; i < 80; i++) begin
          send_queue.push_back(random_frame(1'b0));
        end
        repeat (10 + 3 * reset_phase + which) @(posedge clk_pkt);
        reset_in_phase(which != 1, which != 0, reset_phase);
        if (send_queue.size() == 0) begin
          fail("no traffic left to test the first access after the reset");
        end
        wait_idle();
      end
    end

    // A DHCP frame cut by rst_pkt_n before its third beat is never joined to the next header
    for (int reset_phase = 0; reset_phase < 3; reset_phase++) begin
      hold_third_beat = 1'b1;
      send_queue.push_back(make_dhcp(48'h02_00_00_00_07_01, 1'b0, 32'h0000_0100, 48'h02_00_00_00_07_01, 32'd0, 32'd0, 16'd0, 3, 1'b1,
                                     typical_options(DHCP_DISCOVER, 1'b1, 1'b0)));
      repeat (8) @(posedge clk_pkt);
      reset_in_phase(1'b1, 1'b0, reset_phase);
      hold_third_beat = 1'b0;
      send_queue.push_back(make_arp(48'h02_00_00_00_07_02, 48'h02_00_00_00_07_02, 32'h0A00_0102, 16'd0, 1'b1, 60));
      wait_idle();
    end

    // The same cut by rst_core_n: a RESET verdict, and the late third beat is dropped
    for (int reset_phase = 0; reset_phase < 3; reset_phase++) begin
      hold_third_beat = 1'b1;
      send_queue.push_back(make_dhcp(48'h02_00_00_00_08_01, 1'b0, 32'h0000_0200, 48'h02_00_00_00_08_01, 32'd0, 32'd0, 16'd0, 3, 1'b1,
                                     typical_options(DHCP_DISCOVER, 1'b1, 1'b0)));
      send_queue.push_back(make_arp(48'h02_00_00_00_08_02, 48'h02_00_00_00_08_02, 32'h0A00_0202, 16'd0, 1'b1, 60));
      repeat (8) @(posedge clk_pkt);
      reset_in_phase(1'b0, 1'b1, reset_phase);
      hold_third_beat = 1'b0;
      wait_idle();
    end

    $display("front: headers %0d beats %0d issues %0d walks %0d verdicts %0d reset_verdicts %0d most_in_flight %0d",
             accepted_headers, accepted_beats, issues_seen, walks_checked, verdicts_seen, reset_verdicts, most_in_flight);
    $display("front: worst verdict latency %0d clk_pkt edges after the last beat", worst_latency);
    if (verdict_queue.size() != 0) begin
      fail($sformatf("%0d headers without a verdict", verdict_queue.size()));
    end
    foreach (issue_queue[i]) begin
      if (!issue_queue[i].optional) begin
        fail($sformatf("header tag %h never issued", issue_queue[i].frame.tag));
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(6 * 200000);
    $fatal(1, "FAIL: time-out");
  end

endmodule
