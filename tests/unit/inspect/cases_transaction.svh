// DHCP transactions: record, ACK, NAK, replacement, refresh, timeout, flush

function automatic abi_header_t server(input logic [11:0] vlan, input logic [31:0] xid, input logic [47:0] chaddr,
                                       input logic [31:0] yiaddr);
  abi_header_t h;
  h = dhcp(SERVER_PORT, HOST_D, vlan, 1'b1, xid, chaddr);
  h.dhcp_yiaddr = yiaddr;
  return h;
endfunction

function automatic abi_header_t client(input logic [4:0] port, input logic [47:0] mac, input logic [11:0] vlan,
                                       input logic [31:0] xid, input logic [31:0] ciaddr);
  abi_header_t h;
  h = dhcp(port, mac, vlan, 1'b0, xid, mac);
  h.dhcp_ciaddr = ciaddr;
  return h;
endfunction

function automatic abi_dhcp_options_t message(input logic [7:0] msg_type);
  return options(msg_type, 1'b0, '0, 1'b0, '0);
endfunction

function automatic abi_dhcp_options_t ack(input logic [31:0] lease);
  return options(DHCP_ACK, 1'b0, '0, 1'b1, lease);
endfunction

task automatic run_transaction_cases();
  int issued;
  int expiry;

  // ACK right behind its DISCOVER, entry 12 in the first slice
  void'(send(client(5'd6, HOST_A, 12'd7, 32'h1111, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(server(12'd7, 32'h1111, HOST_A, 32'h0A00_0009), 1'b0, 1'b0, ack(32'd3600), REASON_DHCP_SERVER_OK));
  void'(send(server(12'd7, 32'h1111, HOST_A, 32'h0A00_0009), 1'b0, 1'b0, ack(32'd3600), REASON_DHCP_SERVER_OK));
  drain();
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_A, 12'd7, 5'd6, 128'h0A00_0009, 32'd3600);
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_A, 12'd7, SERVER_PORT, 32'd3600, 128'h0A00_0009);
  expect_quiet();

  // NAK retires the requested address, option 50 first, else ciaddr
  void'(send(client(5'd20, HOST_B, 12'd0, 32'h2222, 32'h0A00_0001), 1'b0, 1'b0,
             options(DHCP_REQUEST, 1'b1, 32'h0A00_0014, 1'b0, '0), REASON_DHCP_CLIENT));
  void'(send(server(12'd0, 32'h2222, HOST_B, '0), 1'b0, 1'b0, message(DHCP_NAK), REASON_DHCP_SERVER_OK));
  void'(send(client(5'd9, HOST_C, 12'd2, 32'h3334, 32'h0A00_001E), 1'b0, 1'b0, message(DHCP_REQUEST),
             REASON_DHCP_CLIENT));
  void'(send(server(12'd2, 32'h3334, HOST_C, '0), 1'b0, 1'b0, message(DHCP_NAK), REASON_DHCP_SERVER_OK));
  void'(send(server(12'd2, 32'h3334, HOST_C, '0), 1'b0, 1'b0, message(DHCP_NAK), REASON_DHCP_SERVER_OK));
  drain();
  expect_learn(1'b1, 1'b1, ORIGIN_DHCP, 1'b0, HOST_B, 12'd0, 5'd20, 128'h0A00_0014, 32'd0);
  expect_learn(1'b1, 1'b1, ORIGIN_DHCP, 1'b0, HOST_C, 12'd2, 5'd9, 128'h0A00_001E, 32'd0);
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_C, 12'd2, SERVER_PORT, 32'hFFFF_FFFF, 128'd0);
  expect_quiet();

  // An ACK needs the VLAN of its exchange, and one without option 51 installs an infinite lease
  void'(send(client(5'd10, HOST_D, 12'd3, 32'h4444, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(server(12'd4, 32'h4444, HOST_D, 32'h0A00_0044), 1'b0, 1'b0, message(DHCP_ACK),
             REASON_DHCP_SERVER_OK));
  void'(send(server(12'd3, 32'h4444, HOST_D, 32'h0A00_0044), 1'b0, 1'b0, message(DHCP_ACK),
             REASON_DHCP_SERVER_OK));
  drain();
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_D, 12'd4, SERVER_PORT, 32'hFFFF_FFFF, 128'h0A00_0044);
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_D, 12'd3, 5'd10, 128'h0A00_0044, 32'hFFFF_FFFF);
  expect_quiet();

  // A third exchange on one port replaces the older one
  for (int i = 0; i < 3; i++) begin
    void'(send(client(5'd6, HOST_A, 12'd7, 32'h51 + i, '0), 1'b0, 1'b0, message(DHCP_DISCOVER),
               REASON_DHCP_CLIENT));
  end
  for (int i = 0; i < 3; i++) begin
    void'(send(server(12'd7, 32'h51 + i, HOST_A, 32'h0A00_0051 + i), 1'b0, 1'b0, ack(32'd100),
               REASON_DHCP_SERVER_OK));
  end
  drain();
  expect_count(COUNT_TXN_LOST, 1);
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_A, 12'd7, SERVER_PORT, 32'd100, 128'h0A00_0051);
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_A, 12'd7, 5'd6, 128'h0A00_0052, 32'd100);
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_A, 12'd7, 5'd6, 128'h0A00_0053, 32'd100);
  expect_quiet();

  // A repeated exchange refreshes its entry instead of taking the other one
  void'(send(client(5'd22, HOST_B, 12'd1, 32'h61, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(client(5'd22, HOST_B, 12'd1, 32'h61, '0), 1'b0, 1'b0,
             options(DHCP_REQUEST, 1'b1, 32'h0A00_0061, 1'b0, '0), REASON_DHCP_CLIENT));
  void'(send(client(5'd22, HOST_B, 12'd1, 32'h62, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(server(12'd1, 32'h61, HOST_B, '0), 1'b0, 1'b0, message(DHCP_NAK), REASON_DHCP_SERVER_OK));
  void'(send(server(12'd1, 32'h62, HOST_B, 32'h0A00_0062), 1'b0, 1'b0, ack(32'd5), REASON_DHCP_SERVER_OK));
  drain();
  expect_learn(1'b1, 1'b1, ORIGIN_DHCP, 1'b0, HOST_B, 12'd1, 5'd22, 128'h0A00_0061, 32'd0);
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_B, 12'd1, 5'd22, 128'h0A00_0062, 32'd5);
  expect_quiet();

  // The same exchange on two ports: the lowest entry answers first
  void'(send(client(5'd10, HOST_B, 12'd0, 32'h71, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(client(5'd3, HOST_B, 12'd0, 32'h71, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT));
  void'(send(server(12'd0, 32'h71, HOST_B, 32'h0A00_0071), 1'b0, 1'b0, ack(32'd9), REASON_DHCP_SERVER_OK));
  void'(send(server(12'd0, 32'h71, HOST_B, 32'h0A00_0071), 1'b0, 1'b0, ack(32'd9), REASON_DHCP_SERVER_OK));
  drain();
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_B, 12'd0, 5'd3, 128'h0A00_0071, 32'd9);
  expect_learn(1'b1, 1'b0, ORIGIN_DHCP, 1'b0, HOST_B, 12'd0, 5'd10, 128'h0A00_0071, 32'd9);
  expect_quiet();

  // DECLINE and RELEASE retire
  void'(send(client(5'd6, HOST_A, 12'd7, 32'h81, '0), 1'b0, 1'b0,
             options(DHCP_DECLINE, 1'b1, 32'h0A00_0063, 1'b0, '0), REASON_DHCP_CLIENT));
  void'(send(client(5'd6, HOST_A, 12'd7, 32'h82, 32'h0A00_0065), 1'b0, 1'b0, message(DHCP_DECLINE),
             REASON_DHCP_CLIENT));
  void'(send(client(5'd6, HOST_A, 12'd7, 32'h83, 32'h0A00_0064), 1'b0, 1'b0, message(DHCP_RELEASE),
             REASON_DHCP_CLIENT));
  void'(send(server(12'd7, 32'h83, HOST_A, 32'h0A00_0064), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK));
  drain();
  expect_learn(1'b1, 1'b1, ORIGIN_DHCP, 1'b0, HOST_A, 12'd7, 5'd6, 128'h0A00_0063, 32'd0);
  expect_learn(1'b1, 1'b1, ORIGIN_DHCP, 1'b0, HOST_A, 12'd7, 5'd6, 128'd0, 32'd0);
  expect_learn(1'b1, 1'b1, ORIGIN_DHCP, 1'b0, HOST_A, 12'd7, 5'd6, 128'h0A00_0064, 32'd0);
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_A, 12'd7, SERVER_PORT, 32'd1, 128'h0A00_0064);
  expect_quiet();

  // Client messages from a trusted port record nothing
  void'(send(client(SERVER_PORT, HOST_C, 12'd0, 32'h91, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_NONE));
  void'(send(server(12'd0, 32'h91, HOST_C, 32'h0A00_0091), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK));
  drain();
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_C, 12'd0, SERVER_PORT, 32'd1, 128'h0A00_0091);
  expect_quiet();

  // Timeout at the second tick after the record, with DHCP_TIMEOUT at 2
  config_regs.dhcp_timeout = 8'd2;
  issued = send(client(5'd11, HOST_D, 12'd0, 32'hA1, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT);
  expiry = tick_after(issued + VERDICT_LATENCY) + SECOND;
  wait_until(expiry - 2);
  expect_count(COUNT_TXN_LOST, 0);
  wait_until(expiry + 200);
  expect_count(COUNT_TXN_LOST, 1);
  void'(send(server(12'd0, 32'hA1, HOST_D, 32'h0A00_00A1), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK));
  drain();
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_D, 12'd0, SERVER_PORT, 32'd1, 128'h0A00_00A1);
  expect_quiet();
  config_regs.dhcp_timeout = 8'd8;

  // A flushed DISCOVER leaves no transaction
  issued = send(client(5'd12, HOST_A, 12'd0, 32'hB1, '0), 1'b0, 1'b0, message(DHCP_DISCOVER), REASON_DHCP_CLIENT);
  flush_header(issued, REASON_DHCP_CLIENT);
  drain();
  void'(send(server(12'd0, 32'hB1, HOST_A, 32'h0A00_00B1), 1'b0, 1'b0, ack(32'd1), REASON_DHCP_SERVER_OK));
  drain();
  expect_event(EVENT_ACK_NO_TRANSACTION, 1'b0, 1'b0, HOST_A, 12'd0, SERVER_PORT, 32'd1, 128'h0A00_00B1);
  expect_quiet();
endtask
