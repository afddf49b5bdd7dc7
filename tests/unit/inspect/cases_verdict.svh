// Verdict reasons, one header each

task automatic run_verdict_cases();
  abi_header_t h;
  localparam logic [4:0] PORT = 5'd3;

  // Port, format and class
  h = frame(CLASS_ARP, 5'd25, HOST_A, 12'd0);
  h.bad_port = 1'b1;
  void'(send(h, 1'b0, 1'b0, no_options(), REASON_BAD_PORT));
  h = frame(CLASS_ARP, PORT, HOST_A, 12'd0);
  h.malformed = 1'b1;
  void'(send(h, 1'b1, 1'b1, no_options(), REASON_MALFORMED));
  h = frame(CLASS_DHCP, PORT, HOST_A, 12'd0);
  h.malformed = 1'b1;
  void'(send(h, 1'b0, 1'b0, no_options(), REASON_MALFORMED));
  void'(send(frame(CLASS_ARP, SERVER_PORT, HOST_A, 12'd0), 1'b0, 1'b0, no_options(), REASON_NONE));
  void'(send(frame(CLASS_OTHER, PORT, HOST_A, 12'd0), 1'b0, 1'b0, no_options(), REASON_NONE));

  // ARP
  void'(send(frame(CLASS_ARP, PORT, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(frame(CLASS_ARP, PORT, HOST_A, 12'd0), 1'b1, 1'b0, no_options(), REASON_ADDRESS_MISMATCH));
  void'(send(frame(CLASS_ARP, PORT, HOST_A, 12'd0), 1'b0, 1'b0, no_options(), REASON_NO_BINDING));
  h = frame(CLASS_ARP, PORT, HOST_A, 12'd0);
  h.arp_mac_mismatch = 1'b1;
  void'(send(h, 1'b1, 1'b1, no_options(), REASON_ARP_MAC_MISMATCH));
  h = frame(CLASS_ARP, PORT, HOST_A, 12'd0);
  h.src_zero = 1'b1;
  void'(send(h, 1'b1, 1'b0, no_options(), REASON_PROBE));
  h = frame(CLASS_ARP, PORT, HOST_A, 12'd0);
  h.src_zero = 1'b1;
  void'(send(h, 1'b0, 1'b0, no_options(), REASON_NO_BINDING));

  // IPv4 and IPv6
  void'(send(frame(CLASS_IPV4, PORT, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(frame(CLASS_IPV6, PORT, HOST_A, 12'd0), 1'b1, 1'b0, no_options(), REASON_ADDRESS_MISMATCH));
  void'(send(frame(CLASS_IPV6, PORT, HOST_A, 12'd0), 1'b0, 1'b0, no_options(), REASON_NO_BINDING));
  void'(send(frame(CLASS_IPV4, SERVER_PORT, HOST_A, 12'd0), 1'b0, 1'b0, no_options(), REASON_NONE));

  // ND without learning
  h = neighbor(PORT, HOST_A, 12'd0, 8'd135, TARGET);
  h.src_zero = 1'b0;
  void'(send(h, 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(neighbor(PORT, HOST_A, 12'd0, 8'd136, TARGET), 1'b1, 1'b0, no_options(), REASON_ADDRESS_MISMATCH));
  void'(send(neighbor(PORT, HOST_A, 12'd0, 8'd135, TARGET), 1'b1, 1'b0, no_options(), REASON_PROBE));
  void'(send(neighbor(PORT, HOST_A, 12'd0, 8'd135, TARGET), 1'b0, 1'b0, no_options(), REASON_NO_BINDING));
  void'(send(neighbor(PORT, HOST_A, 12'd0, 8'd133, TARGET), 1'b0, 1'b0, no_options(), REASON_NO_BINDING));

  // DHCP
  void'(send(dhcp(PORT, HOST_A, 12'd0, 1'b1, 32'h1, HOST_A), 1'b0, 1'b0, options(DHCP_OFFER, 1'b0, '0, 1'b0, '0),
             REASON_DHCP_SERVER));
  void'(send(dhcp(PORT, HOST_A, 12'd0, 1'b0, 32'h2, HOST_B), 1'b0, 1'b0, options(DHCP_DISCOVER, 1'b0, '0, 1'b0, '0),
             REASON_DHCP_CHADDR_MISMATCH));
  void'(send(dhcp(PORT, HOST_A, 12'd0, 1'b0, 32'h3, HOST_A), 1'b0, 1'b0, walk_failed(), REASON_DHCP_PUNT));
  void'(send(dhcp(PORT, HOST_A, 12'd0, 1'b0, 32'h4, HOST_A), 1'b0, 1'b0, options(8'd8, 1'b0, '0, 1'b0, '0),
             REASON_DHCP_CLIENT));
  void'(send(dhcp(SERVER_PORT, HOST_A, 12'd0, 1'b1, 32'h5, HOST_A), 1'b0, 1'b0,
             options(DHCP_OFFER, 1'b0, '0, 1'b0, '0), REASON_DHCP_SERVER_OK));
  void'(send(dhcp(SERVER_PORT, HOST_A, 12'd0, 1'b1, 32'h6, HOST_A), 1'b0, 1'b0, walk_failed(), REASON_DHCP_PUNT));
  void'(send(dhcp(SERVER_PORT, HOST_A, 12'd0, 1'b0, 32'h7, HOST_A), 1'b0, 1'b0,
             options(DHCP_DISCOVER, 1'b0, '0, 1'b0, '0), REASON_NONE));
  h = dhcp(SERVER_PORT, HOST_A, 12'd0, 1'b1, 32'h8, HOST_A);
  h.malformed = 1'b1;
  void'(send(h, 1'b0, 1'b0, walk_failed(), REASON_NONE));

  drain();
  expect_quiet();
endtask
