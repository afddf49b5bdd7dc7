// Self-checking unit testbench of abi_inspect, driving the header, check and walk inputs directly
module tb_abi_inspect;

  import abi_pkg::*;

  localparam int TICK_DIV = 299;
  localparam int SECOND = TICK_DIV + 1;
  localparam logic [4:0] SERVER_PORT = 5'd1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;
  logic [1:0] phase = 2'd0;
  abi_config_t config_regs;
  logic [2:0] rate_written = '0;
  logic [31:0] now;
  logic hdr_issue = 1'b0;
  abi_header_t header = '0;
  logic check_valid = 1'b0;
  logic key_hit = 1'b0;
  logic address_hit = 1'b0;
  logic walk_valid = 1'b0;
  abi_dhcp_options_t dhcp_options = '0;
  logic verdict_valid;
  logic [15:0] verdict_data;
  logic learn_valid;
  abi_learn_t learn;
  logic learn_ready = 1'b1;
  logic learn_event_valid = 1'b0;
  abi_event_t learn_event = '0;
  logic event_valid;
  abi_event_t event_record;
  logic event_ready = 1'b1;
  logic [COUNTERS-1:0] count;
  logic scan_en = 1'b0;

  abi_inspect dut (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .phase             (phase),
    .config_regs       (config_regs),
    .rate_written      (rate_written),
    .now               (now),
    .hdr_issue         (hdr_issue),
    .header            (header),
    .check_valid       (check_valid),
    .key_hit           (key_hit),
    .address_hit       (address_hit),
    .walk_valid        (walk_valid),
    .dhcp_options      (dhcp_options),
    .verdict_valid     (verdict_valid),
    .verdict_data      (verdict_data),
    .learn_valid       (learn_valid),
    .learn             (learn),
    .learn_ready       (learn_ready),
    .learn_event_valid (learn_event_valid),
    .learn_event       (learn_event),
    .event_valid       (event_valid),
    .event_record      (event_record),
    .event_ready       (event_ready),
    .count             (count),
    .scan_en           (scan_en)
  );

  always #1 clk = !clk;

  // Schedule, by core cycle
  abi_header_t       scheduled_header [int];
  logic [1:0]        scheduled_check [int];
  abi_dhcp_options_t scheduled_walk [int];
  logic [15:0]       expected_verdict [int];
  logic              scheduled_flush [int];
  logic [2:0]        scheduled_rate_written [int];
  abi_event_t        scheduled_learn_event [int];

  int cycle = 0;
  int reset_from = 0;
  int reset_until = 10;
  int last_issue = 0;
  int errors = 0;
  int verdicts_checked = 0;
  int learns_checked = 0;
  int events_checked = 0;
  int expected_drop = 0;
  int expected_punt = 0;
  int expected_rate = 0;
  int event_ready_mode = 0;
  int counted [COUNTERS];

  typedef struct {
    logic       accepted;
    abi_learn_t request;
  } learn_seen_t;

  learn_seen_t learn_seen [$];
  abi_event_t  events_seen [$];

  // Outputs of the cycle that ends, then inputs of the next one
  always @(posedge clk) begin
    if (verdict_valid) begin
      if (!expected_verdict.exists(cycle)) begin
        $display("ERROR cycle %0d: unexpected verdict %h", cycle, verdict_data);
        errors++;
      end else if (verdict_data !== expected_verdict[cycle]) begin
        $display("ERROR cycle %0d: verdict %h, expected %h", cycle, verdict_data, expected_verdict[cycle]);
        errors++;
      end
    end else if (expected_verdict.exists(cycle)) begin
      $display("ERROR cycle %0d: missing verdict %h", cycle, expected_verdict[cycle]);
      errors++;
    end
    if (expected_verdict.exists(cycle)) begin
      expected_verdict.delete(cycle);
      verdicts_checked++;
    end
    if (learn_valid) begin
      learn_seen.push_back('{learn_ready, learn});
    end
    if (event_valid && event_ready) begin
      events_seen.push_back(event_record);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counted[i] += int'(count[i]);
    end
    if (cycle >= reset_until && now !== 32'((cycle - reset_until) / SECOND)) begin
      $display("ERROR cycle %0d: SECONDS %0d, expected %0d", cycle, now, (cycle - reset_until) / SECOND);
      errors++;
    end

    cycle = cycle + 1;

    rst <= (cycle >= reset_from && cycle < reset_until);
    phase <= 2'(cycle % 3);
    hdr_issue <= scheduled_header.exists(cycle);
    header <= scheduled_header.exists(cycle) ? scheduled_header[cycle] : '0;
    check_valid <= scheduled_check.exists(cycle);
    key_hit <= scheduled_check.exists(cycle) ? scheduled_check[cycle][1] : 1'b0;
    address_hit <= scheduled_check.exists(cycle) ? scheduled_check[cycle][0] : 1'b0;
    walk_valid <= scheduled_walk.exists(cycle);
    dhcp_options <= scheduled_walk.exists(cycle) ? scheduled_walk[cycle] : '0;
    flush <= scheduled_flush.exists(cycle);
    rate_written <= scheduled_rate_written.exists(cycle) ? scheduled_rate_written[cycle] : 3'd0;
    learn_event_valid <= scheduled_learn_event.exists(cycle);
    learn_event <= scheduled_learn_event.exists(cycle) ? scheduled_learn_event[cycle] : '0;
    case (event_ready_mode)
      1: event_ready <= 1'b0;
      2: event_ready <= (cycle % 2 == 0);
      default: event_ready <= 1'b1;
    endcase
  end

  // Header builders
  logic [7:0] next_tag = 8'd1;

  function automatic abi_header_t frame(input abi_class_e frame_class, input logic [4:0] port,
                                        input logic [47:0] mac, input logic [11:0] vlan);
    abi_header_t h;
    h = '0;
    h.tag = next_tag;
    next_tag = next_tag + 8'd1;
    h.key.mac = mac;
    h.key.vlan = vlan;
    h.key.port = port;
    h.frame_class = frame_class;
    return h;
  endfunction

  function automatic abi_header_t dhcp(input logic [4:0] port, input logic [47:0] mac, input logic [11:0] vlan,
                                       input logic server, input logic [31:0] xid, input logic [47:0] chaddr);
    abi_header_t h;
    h = frame(CLASS_DHCP, port, server ? 48'h02_00_00_00_00_FE : mac, vlan);
    h.dhcp_server = server;
    h.dhcp_xid = xid;
    h.dhcp_chaddr = chaddr;
    return h;
  endfunction

  function automatic abi_header_t neighbor(input logic [4:0] port, input logic [47:0] mac, input logic [11:0] vlan,
                                           input logic [7:0] icmp_type, input logic [127:0] target);
    abi_header_t h;
    h = frame(CLASS_ND, port, mac, vlan);
    h.icmp_type = icmp_type;
    h.nd_target = target;
    h.src_zero = (icmp_type == 8'd135);
    return h;
  endfunction

  function automatic abi_dhcp_options_t options(input logic [7:0] msg_type, input logic requested_found,
                                                input logic [31:0] requested, input logic lease_found,
                                                input logic [31:0] lease);
    abi_dhcp_options_t o;
    o.failed = 1'b0;
    o.msg_type = msg_type;
    o.requested_found = requested_found;
    o.requested = requested;
    o.lease_found = lease_found;
    o.lease = lease;
    return o;
  endfunction

  function automatic abi_dhcp_options_t walk_failed();
    abi_dhcp_options_t o;
    o = '0;
    o.failed = 1'b1;
    return o;
  endfunction

  function automatic abi_dhcp_options_t no_options();
    return '0;
  endfunction

  // Issue one header in the next free phase 0 cycle with its check, walk and expected verdict
  function automatic int send_at(input int at, input abi_header_t h, input logic hit, input logic hit_address,
                                 input abi_dhcp_options_t walk, input logic [5:0] reason);
    int c;
    c = (cycle + 3 > last_issue + 3) ? cycle + 3 : last_issue + 3;
    c = (at > c) ? at : c;
    while (c % 3 != 0) begin
      c++;
    end
    last_issue = c;
    scheduled_header[c] = h;
    scheduled_check[c + CHECK_LATENCY] = {hit, hit_address};
    scheduled_walk[c + WALK_LATENCY] = walk;
    expected_verdict[c + VERDICT_LATENCY] = {|reason[5:4], reason, reason == REASON_DHCP_PUNT, h.tag};
    expected_drop += int'(|reason[5:4]);
    expected_punt += int'(reason == REASON_DHCP_PUNT);
    expected_rate += int'(reason == REASON_RATE_LIMIT);
    return c;
  endfunction

  function automatic int send(input abi_header_t h, input logic hit, input logic hit_address,
                              input abi_dhcp_options_t walk, input logic [5:0] reason);
    return send_at(0, h, hit, hit_address, walk, reason);
  endfunction

  // SECONDS steps at the end of cycle 309 + k * SECOND, so the tick is seen from the next cycle
  function automatic int tick_after(input int c);
    int t;
    t = 10 + SECOND;
    while (t <= c) begin
      t += SECOND;
    end
    return t;
  endfunction

  task automatic wait_until(input int c);
    while (cycle < c) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain();
    while (cycle < last_issue + 14) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_seconds(input int n);
    drain();
    wait_cycles(n * SECOND + 200);
  endtask

  // Checks
  task automatic fail(input string what);
    $display("ERROR cycle %0d: %s", cycle, what);
    errors++;
  endtask

  task automatic expect_learn(input logic accepted, input logic retire, input logic [1:0] origin,
                              input logic family, input logic [47:0] mac, input logic [11:0] vlan,
                              input logic [4:0] port, input logic [127:0] addr, input logic [31:0] lease);
    abi_learn_t want;
    learn_seen_t got;
    want.retire = retire;
    want.origin = origin;
    want.family = family;
    want.key.mac = mac;
    want.key.vlan = vlan;
    want.key.port = port;
    want.addr = addr;
    want.lease = lease;
    if (learn_seen.size() == 0) begin
      fail($sformatf("no learn request, expected %h", want));
      return;
    end
    got = learn_seen.pop_front();
    learns_checked++;
    if (got.accepted !== accepted || got.request !== want) begin
      fail($sformatf("learn %0d %h, expected %0d %h", got.accepted, got.request, accepted, want));
    end
  endtask

  task automatic expect_no_learn();
    while (learn_seen.size() != 0) begin
      fail($sformatf("unexpected learn request %h", learn_seen.pop_front().request));
    end
  endtask

  task automatic expect_event(input logic [3:0] event_type, input logic family, input logic is_static,
                              input logic [47:0] mac, input logic [11:0] vlan, input logic [4:0] port,
                              input logic [31:0] lease, input logic [127:0] addr);
    abi_event_t want;
    abi_event_t got;
    want.event_type = event_type;
    want.family = family;
    want.is_static = is_static;
    want.key.mac = mac;
    want.key.vlan = vlan;
    want.key.port = port;
    want.lease = lease;
    want.addr = addr;
    if (events_seen.size() == 0) begin
      fail($sformatf("no event, expected %h", want));
      return;
    end
    got = events_seen.pop_front();
    events_checked++;
    if (got !== want) begin
      fail($sformatf("event %h, expected %h", got, want));
    end
  endtask

  task automatic expect_no_event();
    while (events_seen.size() != 0) begin
      fail($sformatf("unexpected event %h", events_seen.pop_front()));
    end
  endtask

  task automatic expect_count(input int index, input int n);
    if (counted[index] != n) begin
      fail($sformatf("counter %0d pulsed %0d times, expected %0d", index, counted[index], n));
    end
    counted[index] = 0;
  endtask

  // A flush over the whole pipeline of one header, which must be the only one in flight
  task automatic flush_header(input int issue_cycle, input logic [5:0] reason);
    scheduled_flush[issue_cycle + 4] = 1'b1;
    expected_verdict.delete(issue_cycle + VERDICT_LATENCY);
    expected_drop -= int'(|reason[5:4]);
    expected_punt -= int'(reason == REASON_DHCP_PUNT);
    expected_rate -= int'(reason == REASON_RATE_LIMIT);
  endtask

  task automatic expect_verdict_counts();
    expect_count(COUNT_DROP, expected_drop);
    expect_count(COUNT_PUNT, expected_punt);
    expect_count(COUNT_RATE, expected_rate);
    expected_drop = 0;
    expected_punt = 0;
    expected_rate = 0;
  endtask

  task automatic expect_quiet();
    expect_no_learn();
    expect_no_event();
    expect_verdict_counts();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_count(i, 0);
    end
  endtask

  task automatic clear_counts();
    for (int i = 0; i < COUNTERS; i++) begin
      counted[i] = 0;
    end
  endtask

  task automatic write_rate(input int class_index, input logic [7:0] burst, input logic [23:0] period);
    int c;
    case (class_index)
      0: begin
        config_regs.arp_burst = burst;
        config_regs.arp_period = period;
      end
      1: begin
        config_regs.nd_burst = burst;
        config_regs.nd_period = period;
      end
      default: begin
        config_regs.dhcp_burst = burst;
        config_regs.dhcp_period = period;
      end
    endcase
    c = cycle + 1;
    scheduled_rate_written[c] = 3'd1 << class_index;
    wait_cycles(4);
  endtask

  // Hosts
  localparam logic [47:0] HOST_A = 48'h02_00_00_00_0A_01;
  localparam logic [47:0] HOST_B = 48'h02_00_00_00_0B_02;
  localparam logic [47:0] HOST_C = 48'h02_00_00_00_0C_03;
  localparam logic [47:0] HOST_D = 48'h02_00_00_00_0D_04;
  localparam logic [127:0] TARGET = 128'h2001_0db8_0000_0000_0000_0000_0000_0010;

  `include "cases_verdict.svh"
  `include "cases_rate.svh"
  `include "cases_transaction.svh"
  `include "cases_neighbor.svh"
  `include "cases_learn_event.svh"
  `include "cases_random.svh"
  `include "cases_reset.svh"

  initial begin
    config_regs = '0;
    config_regs.trust = 24'd1 << SERVER_PORT;
    config_regs.nd_learn = 1'b0;
    config_regs.tick_div = TICK_DIV;
    config_regs.dhcp_timeout = 8'd8;
    config_regs.nd_dad_time = 8'd1;
    config_regs.nd_lease = 32'hFFFF_FFFF;
    config_regs.event_mask = 16'h01FE;
    wait_cycles(20);
    clear_counts();

    run_verdict_cases();
    run_rate_cases();
    run_transaction_cases();
    run_neighbor_cases();
    run_learn_event_cases();
    run_random_cases(600);
    run_reset_cases();

    drain();
    if (expected_verdict.size() != 0) begin
      fail($sformatf("%0d verdicts never checked", expected_verdict.size()));
    end
    $display("checked %0d verdicts, %0d learn requests, %0d events", verdicts_checked, learns_checked,
             events_checked);
    if (errors == 0) begin
      $display("PASS abi_inspect unit testbench");
    end else begin
      $display("FAIL abi_inspect unit testbench: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL abi_inspect unit testbench: time-out");
    $fatal(1);
  end

endmodule
