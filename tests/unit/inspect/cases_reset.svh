// Core reset between headers: buckets full again, transactions and probes forgotten

task automatic core_reset(input int length);
  drain();
  reset_from = cycle + 1;
  reset_until = cycle + 1 + length;
  wait_until(reset_until + 3);
endtask

task automatic run_reset_cases();
  config_regs.nd_learn = 1'b1;
  config_regs.nd_dad_time = 8'd1;
  write_rate(0, 8'd2, 24'd0);

  // State before the reset
  for (int i = 0; i < 3; i++) begin
    void'(send(frame(CLASS_ARP, 5'd14, HOST_A, 12'd0), 1'b1, 1'b1, no_options(),
               i < 2 ? REASON_BOUND : REASON_RATE_LIMIT));
  end
  void'(send(client(5'd15, HOST_B, 12'd9, 32'h99, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(probe(5'd16, HOST_C, TARGET + 9), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  core_reset(16);

  // After it
  for (int i = 0; i < 3; i++) begin
    void'(send(frame(CLASS_ARP, 5'd14, HOST_A, 12'd0), 1'b1, 1'b1, no_options(),
               i < 2 ? REASON_BOUND : REASON_RATE_LIMIT));
  end
  void'(send(server(12'd9, 32'h99, HOST_B, 32'h0A00_0099), 1'b0, 1'b0, ack(32'd600), REASON_DHCP_SERVER_OK));
  void'(send(client(5'd15, HOST_B, 12'd9, 32'h9A, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(server(12'd9, 32'h9A, HOST_B, 32'h0A00_009A), 1'b0, 1'b0, ack(32'd600), REASON_DHCP_SERVER_OK));
  wait_seconds(3);
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_B, 12'd9, SERVER_PORT, 32'd600, 128'h0A00_0099);
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_B, 12'd9, 5'd15, 128'h0A00_009A, 32'd600);
  expect_quiet();
  write_rate(0, 8'd0, 24'd0);
  config_regs.nd_learn = 1'b0;
endtask
