// ND pending table: install, conflict, advertisement, loss, flush

function automatic abi_header_t probe(input logic [4:0] port, input logic [47:0] mac, input logic [127:0] target);
  return neighbor(port, mac, 12'd5, 8'd135, target);
endfunction

function automatic abi_header_t advert(input logic [4:0] port, input logic [47:0] mac, input logic [127:0] target);
  abi_header_t h;
  h = neighbor(port, mac, 12'd5, 8'd136, target);
  return h;
endfunction

task automatic expect_nd_install(input logic accepted, input logic [47:0] mac, input logic [4:0] port,
                                 input logic [127:0] target, input logic [31:0] lease);
  expect_learn(accepted, 1'b0, ORIGIN_ND, 1'b1, mac, 12'd5, port, target, lease);
endtask

task automatic run_neighbor_cases();
  int issued;
  int expiry;

  config_regs.nd_learn = 1'b1;
  config_regs.nd_dad_time = 8'd2;

  // Probes install at the second tick after the record, bound or not
  issued = send(probe(5'd7, HOST_C, TARGET + 1), 1'b0, 1'b0, no_options(), REASON_ND_PENDING);
  void'(send(probe(5'd7, HOST_C, TARGET + 2), 1'b1, 1'b0, no_options(), REASON_PROBE));
  void'(send(probe(5'd7, HOST_C, TARGET + 2), 1'b1, 1'b0, no_options(), REASON_PROBE));
  expiry = tick_after(issued + 2 * 3 + VERDICT_LATENCY) + SECOND;
  if (tick_after(issued + VERDICT_LATENCY) + SECOND != expiry) begin
    fail("probes straddle a tick");
  end
  wait_until(expiry - 2);
  expect_no_learn();
  wait_until(expiry + 60);
  expect_nd_install(1'b1, HOST_C, 5'd7, TARGET + 1, 32'hFFFF_FFFF);
  expect_nd_install(1'b1, HOST_C, 5'd7, TARGET + 2, 32'hFFFF_FFFF);
  expect_quiet();

  // A second host probing the same target removes the entry
  void'(send(probe(5'd7, HOST_C, TARGET + 3), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  void'(send(probe(5'd8, HOST_D, TARGET + 3), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  wait_seconds(3);
  expect_event(EVENT_ND_CONFLICT, 1'b1, 1'b0, HOST_C, 12'd5, 5'd7, 32'd0, TARGET + 3);
  expect_quiet();

  // An advertisement from another host removes it, one from the prober does not
  void'(send(probe(5'd7, HOST_C, TARGET + 4), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  void'(send(advert(SERVER_PORT, HOST_D, TARGET + 4), 1'b0, 1'b0, no_options(), REASON_NONE));
  void'(send(probe(5'd7, HOST_C, TARGET + 5), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  void'(send(advert(5'd7, HOST_C, TARGET + 5), 1'b1, 1'b1, no_options(), REASON_BOUND));
  void'(send(probe(5'd9, HOST_A, TARGET + 6), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  void'(send(advert(5'd10, HOST_A, TARGET + 6), 1'b0, 1'b0, no_options(), REASON_NO_BINDING));
  wait_seconds(3);
  expect_event(EVENT_ND_CONFLICT, 1'b1, 1'b0, HOST_C, 12'd5, 5'd7, 32'd0, TARGET + 4);
  expect_event(EVENT_ND_CONFLICT, 1'b1, 1'b0, HOST_A, 12'd5, 5'd9, 32'd0, TARGET + 6);
  expect_nd_install(1'b1, HOST_C, 5'd7, TARGET + 5, 32'hFFFF_FFFF);
  expect_quiet();

  // Eight entries, the ninth probe is lost
  config_regs.nd_lease = 32'd86400;
  for (int i = 0; i < 9; i++) begin
    void'(send(probe(5'd8, HOST_D, TARGET + 16 + 128'(i)), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  end
  wait_seconds(3);
  expect_count(COUNT_ND_LOST, 1);
  for (int i = 0; i < 8; i++) begin
    expect_nd_install(1'b1, HOST_D, 5'd8, TARGET + 16 + 128'(i), 32'd86400);
  end
  expect_quiet();
  config_regs.nd_lease = 32'hFFFF_FFFF;

  // Limited and flushed probes record nothing
  write_rate(1, 8'd1, 24'd0);
  void'(send(probe(5'd7, HOST_C, TARGET + 7), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  void'(send(probe(5'd7, HOST_C, TARGET + 8), 1'b0, 1'b0, no_options(), REASON_RATE_LIMIT));
  drain();
  write_rate(1, 8'd0, 24'd0);
  issued = send(probe(5'd7, HOST_C, TARGET + 9), 1'b0, 1'b0, no_options(), REASON_ND_PENDING);
  flush_header(issued, REASON_ND_PENDING);
  wait_seconds(3);
  expect_nd_install(1'b1, HOST_C, 5'd7, TARGET + 7, 32'hFFFF_FFFF);
  expect_quiet();

  // An install that meets a header's learn request in every phase 2 cycle waits for the first free one
  config_regs.nd_dad_time = 8'd1;
  void'(send(probe(5'd7, HOST_C, TARGET + 12), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  for (int i = 0; i < 140; i++) begin
    void'(send(client(5'd14, HOST_B, 12'd5, 32'hE0 + i, 32'h0A00_0E00 + i), 1'b0, 1'b0, message(DHCP_RELEASE),
               REASON_DHCP_CLIENT));
  end
  wait_seconds(2);
  for (int i = 0; i < 140; i++) begin
    expect_learn(1'b1, 1'b1, ORIGIN_DHCP, 1'b0, HOST_B, 12'd5, 5'd14, 128'h0A00_0E00 + 128'(i), 32'd0);
  end
  expect_nd_install(1'b1, HOST_C, 5'd7, TARGET + 12, 32'hFFFF_FFFF);
  expect_quiet();
  config_regs.nd_dad_time = 8'd2;

  // A probe repeated in the cycle its expiring timer is read keeps the entry for another second
  config_regs.nd_dad_time = 8'd1;
  drain();
  wait_until(tick_after(cycle) + 5);
  expiry = tick_after(cycle);
  void'(send(probe(5'd7, HOST_C, TARGET + 13), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  issued = send_at(expiry - VERDICT_LATENCY, probe(5'd7, HOST_C, TARGET + 13), 1'b0, 1'b0, no_options(),
                   REASON_ND_PENDING);
  if (issued != expiry - VERDICT_LATENCY) begin
    fail("refresh missed its cycle");
  end
  wait_until(expiry + 60);
  expect_no_learn();
  wait_until(expiry + SECOND + 60);
  expect_nd_install(1'b1, HOST_C, 5'd7, TARGET + 13, 32'hFFFF_FFFF);
  expect_quiet();
  config_regs.nd_dad_time = 8'd2;

  // Without ND learning nothing is recorded
  config_regs.nd_learn = 1'b0;
  void'(send(probe(5'd7, HOST_C, TARGET + 10), 1'b0, 1'b0, no_options(), REASON_NO_BINDING));
  wait_seconds(3);
  expect_quiet();
endtask
