// Random back-to-back DHCP traffic against a transaction model

typedef struct {
  logic        valid;
  logic [31:0] xid;
  logic [47:0] chaddr;
  logic [11:0] vlan;
  logic [31:0] requested;
  int          order;
} exchange_t;

task automatic run_random_cases(input int headers);
  exchange_t   exchanges [48];
  abi_learn_t  want_learn [$];
  abi_event_t  want_event [$];
  int          order;
  int          replaced;
  logic [4:0]  client_ports [4];
  logic [47:0] hosts [2];

  client_ports = '{5'd0, 5'd2, 5'd9, 5'd23};
  hosts = '{HOST_A, HOST_B};
  order = 0;
  replaced = 0;
  foreach (exchanges[i]) begin
    exchanges[i].valid = 1'b0;
  end
  config_regs.dhcp_timeout = 8'd255;

  for (int n = 0; n < headers; n++) begin
    int          kind;
    logic [4:0]  port;
    logic [47:0] host;
    logic [11:0] vlan;
    logic [31:0] xid;
    logic [31:0] address;
    logic        with_option;
    abi_learn_t  request;
    abi_event_t  report;

    kind = $urandom_range(0, 9);
    port = client_ports[$urandom_range(0, 3)];
    host = hosts[$urandom_range(0, 1)];
    vlan = 12'($urandom_range(0, 1));
    xid = 32'($urandom_range(1, 3));
    address = 32'h0A00_0000 + 32'($urandom_range(0, 255));
    with_option = 1'($urandom_range(0, 1));
    request = '0;
    report = '0;

    if (kind < 4) begin
      // DISCOVER or REQUEST, recorded like the table does
      int slot;
      slot = -1;
      for (int e = 2 * port; e < 2 * port + 2; e++) begin
        if (slot < 0 && exchanges[e].valid && exchanges[e].xid == xid && exchanges[e].chaddr == host) begin
          slot = e;
        end
      end
      for (int e = 2 * port; e < 2 * port + 2; e++) begin
        if (slot < 0 && !exchanges[e].valid) begin
          slot = e;
        end
      end
      if (slot < 0) begin
        slot = (exchanges[2 * port].order < exchanges[2 * port + 1].order) ? 2 * port : 2 * port + 1;
        replaced++;
      end
      order++;
      exchanges[slot] = '{1'b1, xid, host, vlan, with_option ? address : 32'h0A00_0100, order};
      void'(send(client(port, host, vlan, xid, 32'h0A00_0100), 1'b0, 1'b0,
                 options(kind < 2 ? DHCP_DISCOVER : DHCP_REQUEST, with_option, address, 1'b0, '0),
                 REASON_DHCP_CLIENT));
    end else if (kind < 8) begin
      // ACK or NAK, lowest matching entry first
      int found;
      logic nak;
      nak = (kind >= 7);
      found = -1;
      for (int e = 0; e < 48; e++) begin
        if (found < 0 && exchanges[e].valid && exchanges[e].xid == xid && exchanges[e].chaddr == host &&
            exchanges[e].vlan == vlan) begin
          found = e;
        end
      end
      if (found >= 0) begin
        request.retire = nak;
        request.origin = ORIGIN_DHCP;
        request.key.mac = host;
        request.key.vlan = vlan;
        request.key.port = 5'(found / 2);
        request.addr = nak ? 128'(exchanges[found].requested) : 128'(address);
        request.lease = nak ? 32'd0 : 32'd600;
        want_learn.push_back(request);
        exchanges[found].valid = 1'b0;
      end else begin
        report.event_type = EVENT_ACK_NO_TRANSACTION;
        report.key.mac = host;
        report.key.vlan = vlan;
        report.key.port = SERVER_PORT;
        report.lease = nak ? 32'hFFFF_FFFF : 32'd600;
        report.addr = nak ? 128'd0 : 128'(address);
        want_event.push_back(report);
      end
      void'(send(server(vlan, xid, host, address), 1'b0, 1'b0,
                 nak ? message(DHCP_NAK) : ack(32'd600), REASON_DHCP_SERVER_OK));
    end else begin
      // RELEASE retires ciaddr and leaves the transactions alone
      request.retire = 1'b1;
      request.origin = ORIGIN_DHCP;
      request.key.mac = host;
      request.key.vlan = vlan;
      request.key.port = port;
      request.addr = 128'(address);
      want_learn.push_back(request);
      void'(send(client(port, host, vlan, xid, address), 1'b0, 1'b0, message(DHCP_RELEASE), REASON_DHCP_CLIENT));
    end
  end

  drain();
  while (want_learn.size() != 0) begin
    abi_learn_t want;
    want = want_learn.pop_front();
    expect_learn(1'b1, want.retire, want.origin, want.family, want.key.mac, want.key.vlan, want.key.port, want.addr,
                 want.lease);
  end
  while (want_event.size() != 0) begin
    abi_event_t want;
    want = want_event.pop_front();
    expect_event(want.event_type, want.family, want.is_static, want.key.mac, want.key.vlan, want.key.port,
                 want.lease, want.addr);
  end
  expect_count(COUNT_TXN_LOST, replaced);
  expect_quiet();

  // Free what is left with one NAK per open entry, so no timer runs out later
  foreach (exchanges[e]) begin
    if (exchanges[e].valid) begin
      void'(send(server(exchanges[e].vlan, exchanges[e].xid, exchanges[e].chaddr, '0), 1'b0, 1'b0,
                 message(DHCP_NAK), REASON_DHCP_SERVER_OK));
      exchanges[e].valid = 1'b0;
    end
  end
  drain();
  learn_seen.delete();
  expect_quiet();
  config_regs.dhcp_timeout = 8'd8;
endtask
