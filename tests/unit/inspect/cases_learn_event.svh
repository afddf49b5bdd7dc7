// Learn queue full, event mask, merging and overflow

function automatic abi_event_t pipeline_event(input logic [3:0] event_type, input logic [31:0] lease);
  abi_event_t e;
  e = '0;
  e.event_type = event_type;
  e.key.mac = HOST_B;
  e.key.port = 5'd2;
  e.lease = lease;
  e.addr = 128'h0A00_0100 + 128'(lease);
  return e;
endfunction

task automatic expect_pipeline_event(input logic [3:0] event_type, input logic [31:0] lease);
  expect_event(event_type, 1'b0, 1'b0, HOST_B, 12'd0, 5'd2, lease, 128'h0A00_0100 + 128'(lease));
endtask

task automatic run_learn_event_cases();
  int issued;

  // A full learn queue drops a header's request with a count and an event, while a due ND entry waits
  learn_ready = 1'b0;
  void'(send(client(5'd13, HOST_A, 12'd0, 32'hC1, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(server(12'd0, 32'hC1, HOST_A, 32'h0A00_00C1), 1'b0, 1'b0, ack(32'd7200), REASON_DHCP_SERVER_OK));
  void'(send(client(5'd13, HOST_A, 12'd0, 32'hC2, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(server(12'd0, 32'hC2, HOST_A, 32'h0A00_00C2), 1'b0, 1'b0, message(DHCP_ACK),
             REASON_DHCP_SERVER_OK));
  void'(send(client(5'd13, HOST_A, 12'd0, 32'hC3, 32'h0A00_00C3), 1'b0, 1'b0, message(DHCP_RELEASE),
             REASON_DHCP_CLIENT));
  config_regs.nd_learn = 1'b1;
  void'(send(probe(5'd7, HOST_C, TARGET + 11), 1'b0, 1'b0, no_options(), REASON_ND_PENDING));
  wait_seconds(3);
  config_regs.nd_learn = 1'b0;
  expect_learn(1'b0, 1'b0, ORIGIN_DHCP, 1'b0, HOST_A, 12'd0, 5'd13, 128'h0A00_00C1, 32'd7200);
  expect_learn(1'b0, 1'b0, ORIGIN_DHCP, 1'b0, HOST_A, 12'd0, 5'd13, 128'h0A00_00C2, 32'hFFFF_FFFF);
  expect_learn(1'b0, 1'b1, ORIGIN_DHCP, 1'b0, HOST_A, 12'd0, 5'd13, 128'h0A00_00C3, 32'd0);
  expect_event(EVENT_LEARN_FAIL, 1'b0, 1'b0, HOST_A, 12'd0, 5'd13, 32'd7200, 128'h0A00_00C1);
  expect_event(EVENT_LEARN_FAIL, 1'b0, 1'b1, HOST_A, 12'd0, 5'd13, 32'hFFFF_FFFF, 128'h0A00_00C2);
  expect_event(EVENT_LEARN_FAIL, 1'b0, 1'b0, HOST_A, 12'd0, 5'd13, 32'd0, 128'h0A00_00C3);
  expect_count(COUNT_LEARN_FAIL, 3);
  expect_quiet();
  learn_ready = 1'b1;
  wait_cycles(12);
  expect_nd_install(1'b1, HOST_C, 5'd7, TARGET + 11, 32'hFFFF_FFFF);
  expect_quiet();

  // Masked types never enter
  config_regs.event_mask = 16'h01FE & ~(16'd1 << EVENT_ACK_NO_TRANSACTION) & ~(16'd1 << EVENT_ECC_ERROR);
  void'(send(server(12'd0, 32'hD1, HOST_A, 32'h0A00_00D1), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK));
  scheduled_learn_event[cycle + 5] = pipeline_event(EVENT_ECC_ERROR, 32'd1);
  scheduled_learn_event[cycle + 6] = pipeline_event(EVENT_INSTALL, 32'd2);
  drain();
  expect_pipeline_event(EVENT_INSTALL, 32'd2);
  expect_quiet();
  config_regs.event_mask = 16'h01FE & ~(16'd1 << EVENT_ECC_ERROR);
  issued = send(server(12'd0, 32'hD4, HOST_A, 32'h0A00_00D4), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK);
  scheduled_learn_event[issued + VERDICT_LATENCY] = pipeline_event(EVENT_ECC_ERROR, 32'd5);
  drain();
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_A, 12'd0, SERVER_PORT, 32'd1, 128'h0A00_00D4);
  expect_quiet();
  config_regs.event_mask = 16'h01FE;

  // Our own event and a pipeline event in the same cycle (own events reach the merger a cycle after their decision)
  issued = send(server(12'd0, 32'hD2, HOST_A, 32'h0A00_00D2), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK);
  scheduled_learn_event[issued + VERDICT_LATENCY + 1] = pipeline_event(EVENT_RENEW, 32'd3);
  scheduled_learn_event[issued + VERDICT_LATENCY + 2] = pipeline_event(EVENT_RETIRE, 32'd4);
  drain();
  expect_pipeline_event(EVENT_RENEW, 32'd3);
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_A, 12'd0, SERVER_PORT, 32'd1, 128'h0A00_00D2);
  expect_pipeline_event(EVENT_RETIRE, 32'd4);
  expect_quiet();

  // Two events arrive while the one stored before them leaves
  issued = send(server(12'd0, 32'hD5, HOST_A, 32'h0A00_00D5), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK);
  scheduled_learn_event[issued + VERDICT_LATENCY - 1] = pipeline_event(EVENT_INSTALL, 32'd6);
  scheduled_learn_event[issued + VERDICT_LATENCY] = pipeline_event(EVENT_RENEW, 32'd7);
  drain();
  expect_pipeline_event(EVENT_INSTALL, 32'd6);
  expect_pipeline_event(EVENT_RENEW, 32'd7);
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_A, 12'd0, SERVER_PORT, 32'd1, 128'h0A00_00D5);
  expect_quiet();

  // A writer taking one event every other cycle keeps up with one every other cycle
  event_ready_mode = 2;
  for (int i = 0; i < 6; i++) begin
    scheduled_learn_event[cycle + 4 + 2 * i] = pipeline_event(EVENT_INSTALL, 32'd10 + i);
  end
  wait_cycles(30);
  for (int i = 0; i < 6; i++) begin
    expect_pipeline_event(EVENT_INSTALL, 32'd10 + i);
  end
  expect_quiet();

  // Overflow while the writer stalls: two are kept, the rest counted
  event_ready_mode = 1;
  wait_cycles(2);
  for (int i = 0; i < 5; i++) begin
    scheduled_learn_event[cycle + 4 + i] = pipeline_event(EVENT_EXPIRE, 32'd20 + i);
  end
  issued = send(server(12'd0, 32'hD3, HOST_A, 32'h0A00_00D3), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK);
  scheduled_learn_event[issued + VERDICT_LATENCY] = pipeline_event(EVENT_EXPIRE, 32'd25);
  drain();
  wait_cycles(10);
  event_ready_mode = 0;
  wait_cycles(10);
  expect_pipeline_event(EVENT_EXPIRE, 32'd20);
  expect_pipeline_event(EVENT_EXPIRE, 32'd21);
  expect_count(COUNT_EVENT_LOST, 5);
  expect_quiet();
endtask
