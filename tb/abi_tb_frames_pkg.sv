// Frame builders for the header link
package abi_tb_frames_pkg;

  localparam int FRAME_BYTES = 512;
  localparam int THIRD_BEAT_END = 384;
  localparam logic [31:0] DHCP_COOKIE = 32'h63825363;
  localparam logic [47:0] ROUTER_MAC = 48'h02_00_00_00_00_fe;

  typedef byte unsigned byte_queue_t[$];

  class abi_frame;
    logic [8*FRAME_BYTES-1:0] bytes;
    int length;
    int beats;
    int port;
    int vlan;
    int tag;
    int expected_reason;
    string label;

    function new();
      bytes = '0;
      length = 60;
      beats = 1;
      port = 0;
      vlan = 0;
      tag = 0;
      expected_reason = -1;
      label = "";
    endfunction

    function void put8(int offset, logic [7:0] value);
      bytes[8*offset +: 8] = value;
    endfunction

    function void put16(int offset, logic [15:0] value);
      put8(offset, value[15:8]);
      put8(offset + 1, value[7:0]);
    endfunction

    function void put32(int offset, logic [31:0] value);
      put16(offset, value[31:16]);
      put16(offset + 2, value[15:0]);
    endfunction

    function void put48(int offset, logic [47:0] value);
      put16(offset, value[47:32]);
      put32(offset + 2, value[31:0]);
    endfunction

    function void put128(int offset, logic [127:0] value);
      for (int i = 0; i < 16; i++) put8(offset + i, value[127-8*i -: 8]);
    endfunction

    function logic [7:0] get8(int offset);
      return bytes[8*offset +: 8];
    endfunction

    function logic [15:0] get16(int offset);
      return {get8(offset), get8(offset + 1)};
    endfunction

    function logic [31:0] get32(int offset);
      return {get16(offset), get16(offset + 2)};
    endfunction

    function logic [47:0] get48(int offset);
      return {get16(offset), get32(offset + 2)};
    endfunction

    function logic [127:0] get128(int offset);
      logic [127:0] value;
      for (int i = 0; i < 16; i++) value[127-8*i -: 8] = get8(offset + i);
      return value;
    endfunction

    function logic [1023:0] beat(int index);
      return bytes[1024*index +: 1024];
    endfunction

    function logic [63:0] meta();
      logic [63:0] value;
      value = '0;
      value[7:0] = port[7:0];
      value[19:8] = vlan[11:0];
      value[45:32] = length[13:0];
      value[55:48] = tag[7:0];
      return value;
    endfunction
  endclass

  // Builders live in a class so that Verilator compiles each one once instead of inlining it at every call.
  class abi_frames;

    // Ethernet header, optionally with one or two VLAN tags; returns the L3 offset
    static function int put_ethernet(abi_frame frame, logic [47:0] destination, logic [47:0] source,
                                        logic [15:0] ethertype, int tags = 0, logic [15:0] tpid = 16'h8100,
                                        int tag_vid = 0);
      int offset;
      frame.put48(0, destination);
      frame.put48(6, source);
      offset = 12;
      for (int i = 0; i < tags; i++) begin
        frame.put16(offset, i == 0 ? tpid : 16'h8100);
        frame.put16(offset + 2, 16'(tag_vid & 12'hfff));
        offset += 4;
      end
      frame.put16(offset, ethertype);
      return offset + 2;
    endfunction

    static function abi_frame arp_frame(int port, int vlan, logic [47:0] source_mac, logic [47:0] sender_mac,
                                           logic [31:0] sender_ip, logic [31:0] target_ip, int opcode = 1,
                                           int tags = 0, logic [15:0] tpid = 16'h8100);
      abi_frame frame = new();
      int l3;
      l3 = put_ethernet(frame, opcode == 1 ? 48'hff_ff_ff_ff_ff_ff : ROUTER_MAC, source_mac, 16'h0806, tags, tpid,
                        vlan);
      frame.put16(l3, 16'd1);
      frame.put16(l3 + 2, 16'h0800);
      frame.put8(l3 + 4, 8'd6);
      frame.put8(l3 + 5, 8'd4);
      frame.put16(l3 + 6, 16'(opcode));
      frame.put48(l3 + 8, sender_mac);
      frame.put32(l3 + 14, sender_ip);
      frame.put48(l3 + 18, opcode == 1 ? 48'h0 : ROUTER_MAC);
      frame.put32(l3 + 24, target_ip);
      frame.length = 60;
      frame.port = port;
      frame.vlan = vlan;
      frame.label = "arp";
      return frame;
    endfunction

    static function abi_frame ipv4_frame(int port, int vlan, logic [47:0] source_mac, logic [31:0] source_ip,
                                            logic [31:0] destination_ip, int protocol = 6, int tags = 0,
                                            int length = 60);
      abi_frame frame = new();
      int l3;
      l3 = put_ethernet(frame, ROUTER_MAC, source_mac, 16'h0800, tags, 16'h8100, vlan);
      frame.put8(l3, 8'h45);
      frame.put16(l3 + 2, 16'(length - l3));
      frame.put8(l3 + 8, 8'd64);
      frame.put8(l3 + 9, 8'(protocol));
      frame.put32(l3 + 12, source_ip);
      frame.put32(l3 + 16, destination_ip);
      frame.put16(l3 + 20, 16'd49152);
      frame.put16(l3 + 22, 16'd443);
      frame.length = length;
      frame.port = port;
      frame.vlan = vlan;
      frame.label = "ipv4";
      return frame;
    endfunction

    static function abi_frame ipv6_frame(int port, int vlan, logic [47:0] source_mac, logic [127:0] source_ip,
                                            logic [127:0] destination_ip, int next_header = 17, int tags = 0,
                                            int length = 70);
      abi_frame frame = new();
      int l3;
      l3 = put_ethernet(frame, ROUTER_MAC, source_mac, 16'h86dd, tags, 16'h8100, vlan);
      frame.put8(l3, 8'h60);
      frame.put16(l3 + 4, 16'(length - l3 - 40));
      frame.put8(l3 + 6, 8'(next_header));
      frame.put8(l3 + 7, 8'd255);
      frame.put128(l3 + 8, source_ip);
      frame.put128(l3 + 24, destination_ip);
      frame.length = length;
      frame.port = port;
      frame.vlan = vlan;
      frame.label = "ipv6";
      return frame;
    endfunction

    static function logic [127:0] solicited_node(logic [127:0] target);
      return {104'hff02_0000_0000_0000_0000_0001_ff, target[23:0]};
    endfunction

    // Neighbor discovery: 133 RS, 134 RA, 135 NS, 136 NA, 137 redirect
    static function abi_frame nd_frame(int port, int vlan, logic [47:0] source_mac, logic [127:0] source_ip,
                                          int icmp_type, logic [127:0] target, int tags = 0);
      abi_frame frame;
      int body;
      int l3;
      case (icmp_type)
        133: body = 8;
        134: body = 16;
        137: body = 40;
        default: body = 24;
      endcase
      frame = ipv6_frame(port, vlan, source_mac, source_ip,
                         icmp_type == 135 ? solicited_node(target) : 128'hff02_0000_0000_0000_0000_0000_0000_0001,
                         58, tags, 14 + 4 * tags + 40 + body);
      l3 = 14 + 4 * tags;
      frame.put8(l3 + 40, 8'(icmp_type));
      frame.put8(l3 + 41, 8'd0);
      if (icmp_type == 135 || icmp_type == 136 || icmp_type == 137) frame.put128(l3 + 48, target);
      if (icmp_type == 136) frame.put8(l3 + 44, 8'h60);
      if (frame.length < 60) frame.length = 60;
      frame.label = icmp_type == 135 ? "nd-ns" : icmp_type == 136 ? "nd-na" : "nd";
      return frame;
    endfunction

    // DHCP over UDP; the options start at byte 282 (286 tagged), in the third beat
    static function abi_frame dhcp_frame(int port, int vlan, logic [47:0] source_mac, bit server, int message_type,
                                            logic [31:0] xid, logic [47:0] chaddr, logic [31:0] ciaddr = 0,
                                            logic [31:0] yiaddr = 0, bit has_requested = 0,
                                            logic [31:0] requested = 0, bit has_lease = 0, logic [31:0] lease = 0,
                                            int tags = 0, byte_queue_t prefix = {}, int beats = 3,
                                            bit bad_cookie = 0, int length = 342);
      abi_frame frame = new();
      int l3;
      int bootp;
      int offset;
      l3 = put_ethernet(frame, server ? chaddr : 48'hff_ff_ff_ff_ff_ff, source_mac, 16'h0800, tags, 16'h8100, vlan);
      frame.put8(l3, 8'h45);
      frame.put16(l3 + 2, 16'(length - l3));
      frame.put8(l3 + 8, 8'd64);
      frame.put8(l3 + 9, 8'd17);
      frame.put32(l3 + 12, server ? 32'h0a00_0001 : ciaddr);
      frame.put32(l3 + 16, 32'hffff_ffff);
      frame.put16(l3 + 20, server ? 16'd67 : 16'd68);
      frame.put16(l3 + 22, server ? 16'd68 : 16'd67);
      frame.put16(l3 + 24, 16'(length - l3 - 20));
      bootp = l3 + 28;
      frame.put8(bootp, server ? 8'd2 : 8'd1);
      frame.put8(bootp + 1, 8'd1);
      frame.put8(bootp + 2, 8'd6);
      frame.put32(bootp + 4, xid);
      frame.put32(bootp + 12, ciaddr);
      frame.put32(bootp + 16, yiaddr);
      frame.put48(bootp + 28, chaddr);
      frame.put32(bootp + 236, bad_cookie ? 32'h6382_5364 : DHCP_COOKIE);
      offset = bootp + 240;
      foreach (prefix[i]) begin
        frame.put8(offset, prefix[i]);
        offset++;
      end
      frame.put8(offset, 8'd53);
      frame.put8(offset + 1, 8'd1);
      frame.put8(offset + 2, 8'(message_type));
      offset += 3;
      if (has_requested) begin
        frame.put8(offset, 8'd50);
        frame.put8(offset + 1, 8'd4);
        frame.put32(offset + 2, requested);
        offset += 6;
      end
      if (has_lease) begin
        frame.put8(offset, 8'd51);
        frame.put8(offset + 1, 8'd4);
        frame.put32(offset + 2, lease);
        offset += 6;
      end
      if (server) begin
        frame.put8(offset, 8'd54);
        frame.put8(offset + 1, 8'd4);
        frame.put32(offset + 2, 32'h0a00_0001);
        offset += 6;
      end
      frame.put8(offset, 8'd255);
      frame.length = length;
      frame.beats = beats;
      frame.port = port;
      frame.vlan = vlan;
      frame.label = server ? "dhcp-server" : "dhcp-client";
      return frame;
    endfunction

  endclass

endpackage
