// Token buckets

task automatic run_rate_cases();
  abi_header_t h;
  int written_at;
  int idle [4] = '{300, 420, 530, 780};

  // Burst, per port and class
  write_rate(0, 8'd2, 24'd0);
  for (int i = 0; i < 3; i++) begin
    void'(send(frame(CLASS_ARP, 5'd4, HOST_A, 12'd0), 1'b1, 1'b1, no_options(),
               i < 2 ? REASON_BOUND : REASON_RATE_LIMIT));
  end
  void'(send(frame(CLASS_ARP, 5'd5, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  h = neighbor(5'd4, HOST_A, 12'd0, 8'd136, TARGET);
  void'(send(h, 1'b1, 1'b1, no_options(), REASON_BOUND));
  for (int i = 0; i < 3; i++) begin
    void'(send(frame(CLASS_ARP, SERVER_PORT, HOST_A, 12'd0), 1'b0, 1'b0, no_options(), REASON_NONE));
  end
  drain();
  expect_quiet();

  // Malformed frames take no token, sender mismatches do
  write_rate(0, 8'd2, 24'd0);
  h = frame(CLASS_ARP, 5'd4, HOST_A, 12'd0);
  h.malformed = 1'b1;
  void'(send(h, 1'b1, 1'b1, no_options(), REASON_MALFORMED));
  h = frame(CLASS_ARP, 5'd4, HOST_A, 12'd0);
  h.arp_mac_mismatch = 1'b1;
  void'(send(h, 1'b1, 1'b1, no_options(), REASON_ARP_MAC_MISMATCH));
  void'(send(frame(CLASS_ARP, 5'd4, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(frame(CLASS_ARP, 5'd4, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_RATE_LIMIT));
  drain();
  expect_quiet();

  // Refill every 1000 cycles, saturating at the burst
  written_at = cycle;
  write_rate(0, 8'd1, 24'd1000);
  void'(send(frame(CLASS_ARP, 5'd7, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(frame(CLASS_ARP, 5'd7, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_RATE_LIMIT));
  wait_cycles(written_at + 1100 - cycle);
  void'(send(frame(CLASS_ARP, 5'd7, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(frame(CLASS_ARP, 5'd7, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_RATE_LIMIT));
  wait_cycles(written_at + 3500 - cycle);
  void'(send(frame(CLASS_ARP, 5'd7, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(frame(CLASS_ARP, 5'd7, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_RATE_LIMIT));
  drain();
  expect_quiet();
  write_rate(0, 8'd0, 24'd0);

  // A refill every 3 cycles keeps up with one header per clk_pkt cycle, whether it meets the read or the take
  for (int alignment = 0; alignment < 3; alignment++) begin
    drain();
    while ((cycle + 1) % 3 != alignment) begin
      wait_cycles(1);
    end
    write_rate(0, 8'd1, 24'd3);
    for (int i = 0; i < 6; i++) begin
      void'(send(frame(CLASS_ARP, 5'd12, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
    end
  end
  drain();
  expect_quiet();
  write_rate(0, 8'd0, 24'd0);

  // A bucket left alone for longer than its refill count can hold is still full
  write_rate(0, 8'd2, 24'd1);
  foreach (idle[k]) begin
    void'(send(frame(CLASS_ARP, 5'd13, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
    drain();
    wait_cycles(idle[k]);
    void'(send(frame(CLASS_ARP, 5'd13, HOST_A, 12'd0), 1'b1, 1'b1, no_options(), REASON_BOUND));
  end
  drain();
  expect_quiet();
  write_rate(0, 8'd0, 24'd0);

  // A limited client message records no transaction
  write_rate(2, 8'd1, 24'd0);
  void'(send(dhcp(5'd8, HOST_B, 12'd0, 1'b0, 32'h77, HOST_B), 1'b0, 1'b0,
             options(DHCP_DISCOVER, 1'b0, '0, 1'b0, '0), REASON_DHCP_CLIENT));
  void'(send(dhcp(5'd8, HOST_B, 12'd0, 1'b0, 32'h78, HOST_B), 1'b0, 1'b0,
             options(DHCP_DISCOVER, 1'b0, '0, 1'b0, '0), REASON_RATE_LIMIT));
  h = dhcp(SERVER_PORT, HOST_B, 12'd0, 1'b1, 32'h78, HOST_B);
  h.dhcp_yiaddr = 32'h0A00_0078;
  void'(send(h, 1'b0, 1'b0, options(DHCP_ACK, 1'b0, '0, 1'b1, 32'd60), REASON_DHCP_SERVER_OK));
  h = dhcp(SERVER_PORT, HOST_B, 12'd0, 1'b1, 32'h77, HOST_B);
  h.dhcp_yiaddr = 32'h0A00_0077;
  void'(send(h, 1'b0, 1'b0, options(DHCP_ACK, 1'b0, '0, 1'b1, 32'd60), REASON_DHCP_SERVER_OK));
  drain();
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_B, 12'd0, SERVER_PORT, 32'd60, 128'h0A00_0078);
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_B, 12'd0, 5'd8, 128'h0A00_0077, 32'd60);
  expect_quiet();
  write_rate(2, 8'd0, 24'd0);
endtask
