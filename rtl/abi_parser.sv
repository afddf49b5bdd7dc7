// Classifies the first beat of every header and presents it to the core with hdr_issue,
// two cycles after the header's last beat was captured. Stage one compares the captured
// bytes at both L3 offsets (untagged and single-tagged), stage two settles the class,
// the length check and the check mode. The wide fields are not copied: we select them
// from the capture registers, which keep the first beat until the next first beat.
module abi_parser #(
  parameter int FIELD_LOW = 6,
  parameter int FIELD_HIGH = 81
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             flush,
  input  logic                             first_valid,
  input  logic                             last_valid,
  input  logic                             last_had_third,
  input  logic [FIELD_HIGH:FIELD_LOW][7:0] capture_fields,
  input  logic [7:0]                       capture_port,
  input  logic [11:0]                      capture_vlan,
  input  logic [13:0]                      capture_length,
  input  logic [7:0]                       capture_tag,
  output logic                             vlan_tagged,
  output logic                             hdr_issue,
  output logic                             issue_had_third,
  output abi_pkg::abi_header_t             header
);

  import abi_pkg::*;

  // Untagged L3 offset, and the shift that one VLAN tag adds
  localparam int L3 = 14;
  localparam int TAG = 4;

  function automatic logic [15:0] network16(input logic [1:0][7:0] bytes);
    network16 = {bytes[0], bytes[1]};
  endfunction

  function automatic logic [31:0] network32(input logic [3:0][7:0] bytes);
    for (int i = 0; i < 4; i++) begin
      network32[8*(3-i) +: 8] = bytes[i];
    end
  endfunction

  function automatic logic [47:0] network48(input logic [5:0][7:0] bytes);
    for (int i = 0; i < 6; i++) begin
      network48[8*(5-i) +: 8] = bytes[i];
    end
  endfunction

  function automatic logic [127:0] network128(input logic [15:0][7:0] bytes);
    for (int i = 0; i < 16; i++) begin
      network128[8*(15-i) +: 8] = bytes[i];
    end
  endfunction

  logic [15:0] outer_type;
  logic [15:0] inner_type;
  logic        outer_tag;
  logic [47:0] source_mac;

  // Compare results at the untagged [0] and tagged [1] L3 offsets
  logic [1:0] arp_format_match;
  logic [1:0] arp_sender_match;
  logic [1:0] arp_sender_ip_zero;
  logic [1:0] ipv4_udp_match;
  logic [1:0] ipv4_source_is_zero;
  logic [1:0] udp_client_match;
  logic [1:0] udp_server_match;
  logic [1:0] ipv6_icmp_match;
  logic [1:0] ipv6_source_is_zero;
  logic [1:0] icmp_nd_match;
  logic [1:0] icmp_target_match;
  logic [1:0] icmp_solicitation_match;
  logic [1:0] long_arp_match;
  logic [1:0] long_ipv4_match;
  logic [1:0] long_ipv6_match;
  logic [1:0] long_dhcp_match;
  logic [1:0] long_nd_match;
  logic [1:0] long_nd_target_match;

  // Stage one results, at the untagged [0] and tagged [1] offsets
  logic stage1_valid;
  logic [1:0] type_arp_offsets;
  logic [1:0] type_ipv4_offsets;
  logic [1:0] type_ipv6_offsets;
  logic [1:0] arp_format_ok_offsets;
  logic [1:0] arp_sender_differs_offsets;
  logic [1:0] arp_sender_zero_offsets;
  logic [1:0] ipv4_udp_offsets;
  logic [1:0] ipv4_source_zero_offsets;
  logic [1:0] udp_client_offsets;
  logic [1:0] udp_server_offsets;
  logic [1:0] ipv6_icmp_offsets;
  logic [1:0] ipv6_source_zero_offsets;
  logic [1:0] icmp_nd_offsets;
  logic [1:0] icmp_target_offsets;
  logic [1:0] icmp_solicitation_offsets;
  logic [1:0] long_arp_offsets;
  logic [1:0] long_ipv4_offsets;
  logic [1:0] long_ipv6_offsets;
  logic [1:0] long_dhcp_offsets;
  logic [1:0] long_nd_offsets;
  logic [1:0] long_nd_target_offsets;
  logic port_above;

  // Offset select
  logic type_arp;
  logic type_ipv4;
  logic type_ipv6;
  logic arp_format_ok;
  logic arp_sender_differs;
  logic arp_sender_zero;
  logic ipv4_udp;
  logic ipv4_source_zero;
  logic udp_client;
  logic udp_server;
  logic ipv6_icmp;
  logic ipv6_source_zero;
  logic icmp_nd;
  logic icmp_target;
  logic icmp_solicitation;
  logic long_arp;
  logic long_ipv4;
  logic long_ipv6;
  logic long_dhcp;
  logic long_nd;
  logic long_nd_target;

  // Stage two results
  logic       is_dhcp;
  logic       is_nd;
  logic       malformed_next;
  abi_class_e class_next;
  abi_check_e check_next;
  abi_class_e frame_class;
  logic       malformed;
  logic       arp_mac_mismatch;
  abi_check_e check;
  logic       source_zero;
  logic       dhcp_server;
  logic       bad_port;
  logic       select_arp;
  logic       select_ipv4;
  logic       select_ipv6;
  logic       issue_pending;
  logic       issue_pending_third;
  logic [31:0]  header_arp_ip;
  logic [31:0]  header_ipv4_source;
  logic [127:0] header_ipv6_source;

  // Field compares
  // Every compare is made at both offsets and the tag only selects the result, which
  // keeps the tag detection off the wide compare paths.
  assign outer_type = network16(capture_fields[12 +: 2]);
  assign inner_type = network16(capture_fields[16 +: 2]);
  assign outer_tag = outer_type == 16'h8100 || outer_type == 16'h88A8;
  assign source_mac = network48(capture_fields[6 +: 6]);

  for (genvar t = 0; t < 2; t++) begin : offset
    localparam int BASE = L3 + t * TAG;

    logic [7:0] icmp_type;

    assign icmp_type = capture_fields[BASE + 40];

    assign arp_format_match[t] = network48(capture_fields[BASE +: 6]) == 48'h0001_0800_0604;
    assign arp_sender_match[t] = network48(capture_fields[BASE + 8 +: 6]) == source_mac;
    assign arp_sender_ip_zero[t] = network32(capture_fields[BASE + 14 +: 4]) == 32'd0;
    assign ipv4_udp_match[t] = capture_fields[BASE] == 8'h45 && capture_fields[BASE + 9] == 8'd17;
    assign ipv4_source_is_zero[t] = network32(capture_fields[BASE + 12 +: 4]) == 32'd0;
    assign udp_client_match[t] = network32(capture_fields[BASE + 20 +: 4]) == {16'd68, 16'd67};
    assign udp_server_match[t] = network32(capture_fields[BASE + 20 +: 4]) == {16'd67, 16'd68};
    assign ipv6_icmp_match[t] = capture_fields[BASE + 6] == 8'd58;
    assign ipv6_source_is_zero[t] = network128(capture_fields[BASE + 8 +: 16]) == 128'd0;
    assign icmp_nd_match[t] = icmp_type >= 8'd133 && icmp_type <= 8'd137;
    assign icmp_target_match[t] = icmp_type == 8'd135 || icmp_type == 8'd136;
    assign icmp_solicitation_match[t] = icmp_type == 8'd135;
    assign long_arp_match[t] = capture_length >= 14'(42 + t * TAG);
    assign long_ipv4_match[t] = capture_length >= 14'(34 + t * TAG);
    assign long_ipv6_match[t] = capture_length >= 14'(54 + t * TAG);
    assign long_dhcp_match[t] = capture_length >= 14'(282 + t * TAG);
    assign long_nd_match[t] = capture_length >= 14'(58 + t * TAG);
    assign long_nd_target_match[t] = capture_length >= 14'(78 + t * TAG);
  end

  // Stage one
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      vlan_tagged <= outer_tag;
      type_arp_offsets <= {inner_type == 16'h0806, outer_type == 16'h0806};
      type_ipv4_offsets <= {inner_type == 16'h0800, outer_type == 16'h0800};
      type_ipv6_offsets <= {inner_type == 16'h86DD, outer_type == 16'h86DD};
      arp_format_ok_offsets <= arp_format_match;
      arp_sender_differs_offsets <= ~arp_sender_match;
      arp_sender_zero_offsets <= arp_sender_ip_zero;
      ipv4_udp_offsets <= ipv4_udp_match;
      ipv4_source_zero_offsets <= ipv4_source_is_zero;
      udp_client_offsets <= udp_client_match;
      udp_server_offsets <= udp_server_match;
      ipv6_icmp_offsets <= ipv6_icmp_match;
      ipv6_source_zero_offsets <= ipv6_source_is_zero;
      icmp_nd_offsets <= icmp_nd_match;
      icmp_target_offsets <= icmp_target_match;
      icmp_solicitation_offsets <= icmp_solicitation_match;
      long_arp_offsets <= long_arp_match;
      long_ipv4_offsets <= long_ipv4_match;
      long_ipv6_offsets <= long_ipv6_match;
      long_dhcp_offsets <= long_dhcp_match;
      long_nd_offsets <= long_nd_match;
      long_nd_target_offsets <= long_nd_target_match;
      port_above <= capture_port > 8'd23;
    end
  end

  // Offset select
  // The tag picks the offset's results only in stage two, which keeps the tag compare
  // and its fanout off the stage one compares.
  always_comb begin
    type_arp = type_arp_offsets[vlan_tagged];
    type_ipv4 = type_ipv4_offsets[vlan_tagged];
    type_ipv6 = type_ipv6_offsets[vlan_tagged];
    arp_format_ok = arp_format_ok_offsets[vlan_tagged];
    arp_sender_differs = arp_sender_differs_offsets[vlan_tagged];
    arp_sender_zero = arp_sender_zero_offsets[vlan_tagged];
    ipv4_udp = ipv4_udp_offsets[vlan_tagged];
    ipv4_source_zero = ipv4_source_zero_offsets[vlan_tagged];
    udp_client = udp_client_offsets[vlan_tagged];
    udp_server = udp_server_offsets[vlan_tagged];
    ipv6_icmp = ipv6_icmp_offsets[vlan_tagged];
    ipv6_source_zero = ipv6_source_zero_offsets[vlan_tagged];
    icmp_nd = icmp_nd_offsets[vlan_tagged];
    icmp_target = icmp_target_offsets[vlan_tagged];
    icmp_solicitation = icmp_solicitation_offsets[vlan_tagged];
    long_arp = long_arp_offsets[vlan_tagged];
    long_ipv4 = long_ipv4_offsets[vlan_tagged];
    long_ipv6 = long_ipv6_offsets[vlan_tagged];
    long_dhcp = long_dhcp_offsets[vlan_tagged];
    long_nd = long_nd_offsets[vlan_tagged];
    long_nd_target = long_nd_target_offsets[vlan_tagged];
  end

  // Stage two
  assign is_dhcp = type_ipv4 & ipv4_udp & (udp_client | udp_server);
  assign is_nd = type_ipv6 & ipv6_icmp & icmp_nd;

  always_comb begin
    if (type_arp) begin
      class_next = CLASS_ARP;
      malformed_next = ~long_arp | ~arp_format_ok;
    end else if (is_dhcp) begin
      class_next = CLASS_DHCP;
      malformed_next = ~long_dhcp;
    end else if (type_ipv4) begin
      class_next = CLASS_IPV4;
      malformed_next = ~long_ipv4;
    end else if (is_nd) begin
      class_next = CLASS_ND;
      malformed_next = icmp_target ? ~long_nd_target : ~long_nd;
    end else if (type_ipv6) begin
      class_next = CLASS_IPV6;
      malformed_next = ~long_ipv6;
    end else begin
      class_next = CLASS_OTHER;
      malformed_next = 1'b0;
    end
  end

  always_comb begin
    if (port_above || malformed_next || is_dhcp || !(type_arp || type_ipv4 || type_ipv6)) begin
      check_next = CHECK_NONE;
    end else if ((type_arp && arp_sender_zero) || (is_nd && icmp_solicitation && ipv6_source_zero)) begin
      check_next = CHECK_KEY;
    end else begin
      check_next = CHECK_ADDRESS;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      frame_class <= class_next;
      malformed <= malformed_next;
      check <= check_next;
      bad_port <= port_above;
      arp_mac_mismatch <= type_arp & arp_sender_differs;
      dhcp_server <= is_dhcp & udp_server;
      select_arp <= type_arp;
      select_ipv4 <= type_ipv4;
      select_ipv6 <= type_ipv6;
      if (type_arp) begin
        source_zero <= arp_sender_zero;
      end else if (type_ipv4) begin
        source_zero <= ipv4_source_zero;
      end else if (type_ipv6) begin
        source_zero <= ipv6_source_zero;
      end else begin
        source_zero <= 1'b1;
      end
    end
  end

  // Issue
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      issue_pending <= 1'b0;
      hdr_issue <= 1'b0;
    end else begin
      issue_pending <= last_valid;
      hdr_issue <= issue_pending;
    end
  end

  always_ff @(posedge clk) begin
    issue_pending_third <= last_had_third;
    issue_had_third <= issue_pending_third;
  end

  // Parsed header
  assign header_arp_ip = vlan_tagged ? network32(capture_fields[L3 + TAG + 14 +: 4]) : network32(capture_fields[L3 + 14 +: 4]);
  assign header_ipv4_source = vlan_tagged ? network32(capture_fields[L3 + TAG + 12 +: 4]) : network32(capture_fields[L3 + 12 +: 4]);
  assign header_ipv6_source = vlan_tagged ? network128(capture_fields[L3 + TAG + 8 +: 16]) : network128(capture_fields[L3 + 8 +: 16]);

  always_comb begin
    header.tag = capture_tag;
    header.bad_port = bad_port;
    header.key.mac = source_mac;
    header.key.vlan = capture_vlan;
    header.key.port = capture_port[4:0];
    header.frame_class = frame_class;
    header.malformed = malformed;
    header.arp_mac_mismatch = arp_mac_mismatch;
    header.check = check;
    header.family = select_ipv6;
    header.src_addr = ({128{select_arp}} & {96'd0, header_arp_ip})
                    | ({128{select_ipv4}} & {96'd0, header_ipv4_source})
                    | ({128{select_ipv6}} & header_ipv6_source);
    header.src_zero = source_zero;
    header.dhcp_server = dhcp_server;
    header.dhcp_xid = vlan_tagged ? network32(capture_fields[L3 + TAG + 32 +: 4]) : network32(capture_fields[L3 + 32 +: 4]);
    header.dhcp_ciaddr = vlan_tagged ? network32(capture_fields[L3 + TAG + 40 +: 4]) : network32(capture_fields[L3 + 40 +: 4]);
    header.dhcp_yiaddr = vlan_tagged ? network32(capture_fields[L3 + TAG + 44 +: 4]) : network32(capture_fields[L3 + 44 +: 4]);
    header.dhcp_chaddr = vlan_tagged ? network48(capture_fields[L3 + TAG + 56 +: 6]) : network48(capture_fields[L3 + 56 +: 6]);
    header.icmp_type = vlan_tagged ? capture_fields[L3 + TAG + 40] : capture_fields[L3 + 40];
    header.nd_target = vlan_tagged ? network128(capture_fields[L3 + TAG + 48 +: 16]) : network128(capture_fields[L3 + 48 +: 16]);
  end

endmodule
