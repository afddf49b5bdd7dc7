// We decide every header's verdict and its side effects: class rules, token buckets, DHCP transactions,
// duplicate-address probes and the resulting learn requests and events. A header moves through three stage
// registers, each held for one clk_pkt cycle (issue to +3, +3 to +6, +6 to +9), so three headers are in flight
// and every table sees them strictly in order. The verdict leaves at issue + 7. Records, frees, ND commits,
// learn requests and counts wait one clk_pkt cycle more in a commit register, until the front end shows that
// the verdict left, so a header whose verdict rst_pkt_n discards has no effect beyond the token it took.
module abi_inspect (
  input  logic clk,
  input  logic rst,
  input  logic flush,
  input  logic [1:0] phase,
  // Aging, scrub and error injection belong to the table.
  /* verilator lint_off UNUSEDSIGNAL */
  input  abi_pkg::abi_config_t config_regs,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  rate_written,
  output logic [31:0] now,
  input  logic        hdr_issue,
  // The source address, its family and the check mode only matter to the table check.
  /* verilator lint_off UNUSEDSIGNAL */
  input  abi_pkg::abi_header_t header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        check_valid,
  input  logic        key_hit,
  input  logic        address_hit,
  input  logic        walk_valid,
  input  abi_pkg::abi_dhcp_options_t dhcp_options,
  output logic        verdict_valid,
  output logic [15:0] verdict_data,
  input  logic        verdict_sent,
  output logic        learn_valid,
  output abi_pkg::abi_learn_t learn,
  input  logic        learn_ready,
  input  logic        learn_event_valid,
  input  abi_pkg::abi_event_t learn_event,
  output logic        event_valid,
  output abi_pkg::abi_event_t event_record,
  input  logic        event_ready,
  output logic [abi_pkg::COUNTERS-1:0] count,
  input  logic        scan_en
);

  import abi_pkg::*;

  // Header age in core cycles
  logic [11:1] stage;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:1], hdr_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!hdr_issue || phase == 2'd0);
      assert (!stage[6] || (check_valid && walk_valid));
    end
  end

  // Lease clock
  logic tick;

  abi_lease_clock lease_clock (
    .clk      (clk),
    .rst      (rst),
    .tick_div (config_regs.tick_div),
    .seconds  (now),
    .tick     (tick)
  );

  // Issue register
  // DHCP and ND fields share one register: {xid, chaddr, ciaddr, yiaddr} for DHCP, the target for ND.
  logic [7:0]   issued_tag;
  logic         issued_bad_port;
  abi_key_t     issued_key;
  logic [PORTS-1:0] issued_port_select;
  abi_class_e   issued_class;
  logic         issued_malformed;
  logic         issued_arp_mac_mismatch;
  logic         issued_src_zero;
  logic         issued_dhcp_server;
  logic         issued_solicit;
  logic         issued_advert;
  logic         issued_nd;
  logic [143:0] issued_detail;

  logic issue_clk;

  abi_clock_gate issue_gate (
    .clk       (clk),
    .enable    (hdr_issue),
    .scan_en   (scan_en),
    .clk_gated (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issued_tag <= header.tag;
    issued_bad_port <= header.bad_port;
    issued_key <= header.key;
    for (int p = 0; p < PORTS; p++) begin
      issued_port_select[p] <= header.key.port == 5'(p);
    end
    issued_class <= header.frame_class;
    issued_malformed <= header.malformed;
    issued_arp_mac_mismatch <= header.arp_mac_mismatch;
    issued_src_zero <= header.src_zero;
    issued_dhcp_server <= header.dhcp_server;
    issued_solicit <= (header.icmp_type == 8'd135);
    issued_advert <= (header.icmp_type == 8'd136);
    issued_nd <= (header.frame_class == CLASS_ND);
    if (header.frame_class == CLASS_ND) begin
      issued_detail <= {16'd0, header.nd_target};
    end else begin
      issued_detail <= {header.dhcp_xid, header.dhcp_chaddr, header.dhcp_ciaddr, header.dhcp_yiaddr};
    end
  end

  // Verdict and buckets
  logic       rate_request;
  logic [2:0] rate_class;
  logic       limited;
  logic       action_record;
  logic       action_retire;
  logic       action_ack;
  logic       action_nak;
  logic       action_dad;
  logic       action_na;
  logic       verdict_rate;

  abi_verdict verdict (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .stage_classify   (stage[1]),
    .stage_rate       (stage[3]),
    .stage_final      (stage[6]),
    .trust            (config_regs.trust),
    .nd_learn         (config_regs.nd_learn),
    .tag              (issued_tag),
    .bad_port         (issued_bad_port),
    .port             (issued_key.port),
    .mac              (issued_key.mac),
    .frame_class      (issued_class),
    .malformed        (issued_malformed),
    .arp_mac_mismatch (issued_arp_mac_mismatch),
    .src_zero         (issued_src_zero),
    .dhcp_server      (issued_dhcp_server),
    .neighbor_solicit (issued_solicit),
    .neighbor_advert  (issued_advert),
    .dhcp_chaddr      (issued_detail[111:64]),
    .rate_request     (rate_request),
    .rate_class       (rate_class),
    .limited          (limited),
    .key_hit          (key_hit),
    .address_hit      (address_hit),
    .walk_failed      (dhcp_options.failed),
    .msg_type         (dhcp_options.msg_type),
    .verdict_valid    (verdict_valid),
    .verdict_data     (verdict_data),
    .action_record    (action_record),
    .action_retire    (action_retire),
    .action_ack       (action_ack),
    .action_nak       (action_nak),
    .action_dad       (action_dad),
    .action_na        (action_na),
    .verdict_rate     (verdict_rate)
  );

  abi_rate_limiter rate_limiter (
    .clk           (clk),
    .rst           (rst),
    .flush         (flush),
    .burst         ({config_regs.dhcp_burst, config_regs.nd_burst, config_regs.arp_burst}),
    .period        ({config_regs.dhcp_period, config_regs.nd_period, config_regs.arp_period}),
    .rate_written  (rate_written),
    .request_valid (rate_request),
    .request_port_select (issued_port_select),
    .request_class (rate_class),
    .limited       (limited),
    .scan_en       (scan_en)
  );

  // Search register
  abi_key_t     search_key;
  logic         search_nd;
  logic [143:0] search_detail;

  logic search_clk;

  abi_clock_gate search_gate (
    .clk       (clk),
    .enable    (stage[3]),
    .scan_en   (scan_en),
    .clk_gated (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_key <= issued_key;
    search_nd <= issued_nd;
    search_detail <= issued_detail;
  end

  // Action register
  // The address is the one each action needs: requested or client address for a record, option 50 for a
  // DECLINE, ciaddr for a RELEASE, yiaddr for an ACK, zero for a NAK, the target for ND. The word is the xid
  // for a record and the lease for an ACK.
  logic [31:0]  option_lease;
  logic [31:0]  dhcp_address;
  logic [31:0]  dhcp_word;
  logic [31:0]  action_xid;
  logic [47:0]  action_mac;
  logic [11:0]  action_vlan;
  logic [4:0]   action_port;
  logic [31:0]  action_word;
  logic [127:0] action_address;

  assign option_lease = dhcp_options.lease_found ? dhcp_options.lease : 32'hFFFF_FFFF;

  always_comb begin
    dhcp_word = option_lease;
    case (dhcp_options.msg_type)
      DHCP_DISCOVER, DHCP_REQUEST: begin
        dhcp_address = dhcp_options.requested_found ? dhcp_options.requested : search_detail[63:32];
        dhcp_word = search_detail[143:112];
      end
      DHCP_DECLINE: dhcp_address = dhcp_options.requested_found ? dhcp_options.requested : 32'd0;
      DHCP_RELEASE: dhcp_address = search_detail[63:32];
      DHCP_ACK: dhcp_address = search_detail[31:0];
      default: dhcp_address = 32'd0;
    endcase
  end

  logic action_clk;

  abi_clock_gate action_gate (
    .clk       (clk),
    .enable    (stage[6]),
    .scan_en   (scan_en),
    .clk_gated (action_clk)
  );

  always_ff @(posedge action_clk) begin
    action_xid <= search_detail[143:112];
    action_mac <= search_nd ? search_key.mac : search_detail[111:64];
    action_vlan <= search_key.vlan;
    action_port <= search_key.port;
    action_word <= dhcp_word;
    action_address <= search_nd ? search_detail[127:0] : {96'd0, dhcp_address};
  end

  // Commit register
  // It holds the header's actions and their operands for the clk_pkt cycle after the verdict, and the
  // commit goes ahead only if verdict_sent, sampled one core cycle after the clk_pkt edge at which the
  // verdict left, shows that it did.
  logic         verdict_left;
  logic         commit;
  logic         committed;
  logic         commit_record;
  logic         commit_retire;
  logic         commit_ack;
  logic         commit_nak;
  logic         commit_dad;
  logic         commit_na;
  logic         commit_drop;
  logic         commit_punt;
  logic         commit_rate;
  logic [47:0]  commit_mac;
  logic [11:0]  commit_vlan;
  logic [4:0]   commit_port;
  logic [31:0]  commit_word;
  logic [127:0] commit_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_left <= 1'b0;
      committed <= 1'b0;
    end else begin
      verdict_left <= verdict_sent;
      committed <= commit;
    end
  end

  assign commit = stage[10] && verdict_left;

  logic commit_clk;

  abi_clock_gate commit_gate (
    .clk       (clk),
    .enable    (stage[9]),
    .scan_en   (scan_en),
    .clk_gated (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_record <= action_record;
    commit_retire <= action_retire;
    commit_ack <= action_ack;
    commit_nak <= action_nak;
    commit_dad <= action_dad;
    commit_na <= action_na;
    commit_drop <= verdict_data[15];
    commit_punt <= verdict_data[8];
    commit_rate <= verdict_rate;
    commit_mac <= action_mac;
    commit_vlan <= action_vlan;
    commit_port <= action_port;
    commit_word <= action_word;
    commit_address <= action_address;
  end

  // DHCP transactions
  logic        record_valid;
  logic        lookup_valid;
  logic        lookup_found;
  logic        found_valid;
  logic [4:0]  found_port;
  logic [31:0] found_requested;
  logic        txn_lost;

  assign record_valid = commit && commit_record;
  assign lookup_valid = commit && (commit_ack || commit_nak);

  abi_txn_table txn_table (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .phase            (phase),
    .tick             (tick),
    .timeout          (config_regs.dhcp_timeout),
    .compare_slice    (stage[9:7]),
    .compare_xid      (action_xid),
    .compare_chaddr   (action_mac),
    .compare_vlan     (action_vlan),
    .compare_port     (action_port),
    .record_valid     (record_valid),
    .record_xid       (commit_word),
    .record_chaddr    (commit_mac),
    .record_vlan      (commit_vlan),
    .record_requested (commit_address[31:0]),
    .lookup_valid     (lookup_valid),
    .lookup_found     (lookup_found),
    .found_valid      (found_valid),
    .found_port       (found_port),
    .found_requested  (found_requested),
    .lost             (txn_lost),
    .scan_en          (scan_en)
  );

  // Duplicate-address probes
  logic         nd_conflict;
  logic         nd_lost;
  logic         nd_install;
  logic         install_blocked;
  abi_key_t     nd_read_key;
  logic [127:0] nd_read_target;
  logic         header_learn;

  abi_nd_pending nd_pending (
    .clk             (clk),
    .rst             (rst),
    .phase           (phase),
    .tick            (tick),
    .dad_time        (config_regs.nd_dad_time),
    .compare_valid   (stage[8]),
    .compare_target  (action_address),
    .compare_key     ({action_mac, action_vlan, action_port}),
    .commit_dad      (commit && commit_dad),
    .commit_na       (commit && commit_na),
    .commit_key      ({commit_mac, commit_vlan, commit_port}),
    .commit_target   (commit_address),
    .conflict        (nd_conflict),
    .lost            (nd_lost),
    .install_blocked (install_blocked),
    .install_valid   (nd_install),
    .read_key        (nd_read_key),
    .read_target     (nd_read_target),
    .scan_en         (scan_en)
  );

  // Learn requests
  // Header requests leave in phase 2 and take precedence there, and an ND install that meets one waits in its
  // table for the next phase 2 cycle. A request refused by a full queue is dropped and reported.
  logic         learn_fail;
  logic         use_pending;
  abi_key_t     request_key;
  logic [127:0] request_address;

  assign header_learn = committed && (commit_retire || found_valid);

  // A due ND entry waits in its table while the learn queue is full, so a burst of entries
  // that expire on one tick is installed in turn rather than dropped.
  assign install_blocked = header_learn || !learn_ready;
  assign learn_valid = header_learn || nd_install;
  assign learn_fail = learn_valid && !learn_ready;

  // Key and address
  // The learn request and our own event share them. The ND table's entry serves an install and a
  // conflict, which it reads in phase 2 and phase 1, and the commit register serves everything else.
  assign use_pending = nd_conflict || (phase == 2'd2 && !header_learn);

  always_comb begin
    if (use_pending) begin
      request_key = nd_read_key;
      request_address = nd_read_target;
    end else begin
      request_key.mac = commit_mac;
      request_key.vlan = commit_vlan;
      request_key.port = (header_learn && !commit_retire) ? found_port : commit_port;
      request_address = (header_learn && commit_nak) ? {96'd0, found_requested} : commit_address;
    end
  end

  always_comb begin
    learn.key = request_key;
    learn.addr = request_address;
    if (header_learn) begin
      learn.retire = commit_retire || commit_nak;
      learn.origin = ORIGIN_DHCP;
      learn.family = 1'b0;
      learn.lease = commit_ack ? commit_word : 32'd0;
    end else begin
      learn.retire = 1'b0;
      learn.origin = ORIGIN_ND;
      learn.family = 1'b1;
      learn.lease = config_regs.nd_lease;
    end
  end

  // Own events
  // A learn can fail only in phase 2 and header events come in phase 1, so one source at most fires.
  logic        ack_missing;
  logic        own_event_valid;
  abi_event_t  own_event;

  assign ack_missing = lookup_valid && !lookup_found;
  assign own_event_valid = learn_fail || ack_missing || nd_conflict;

  always_comb begin
    own_event.key = request_key;
    own_event.addr = request_address;
    if (learn_fail) begin
      own_event.event_type = EVENT_LEARN_FAIL;
      own_event.family = learn.family;
      own_event.is_static = !learn.retire && learn.lease[31];
      own_event.lease = learn.lease;
    end else if (ack_missing) begin
      own_event.event_type = EVENT_ACK_NO_TRANSACTION;
      own_event.family = 1'b0;
      own_event.is_static = 1'b0;
      own_event.lease = commit_word;
    end else begin
      own_event.event_type = EVENT_ND_CONFLICT;
      own_event.family = 1'b1;
      own_event.is_static = 1'b0;
      own_event.lease = 32'd0;
    end
  end

  logic event_lost;
  logic own_event_registered_valid;
  abi_event_t own_event_registered;

  // Own events take one register before the merger: their key and address come through the learn request's
  // multiplexer after the flush and commit gating, which left no time for the merger's select (-148 ps).
  always_ff @(posedge clk) begin
    if (rst) begin
      own_event_registered_valid <= 1'b0;
    end else begin
      own_event_registered_valid <= own_event_valid;
    end
    own_event_registered <= own_event;
  end

  abi_event_merge event_merge (
    .clk               (clk),
    .rst               (rst),
    .event_mask        (config_regs.event_mask),
    .learn_event_valid (learn_event_valid),
    .learn_event       (learn_event),
    .own_event_valid   (own_event_registered_valid),
    .own_event         (own_event_registered),
    .event_valid       (event_valid),
    .event_record      (event_record),
    .event_ready       (event_ready),
    .lost              (event_lost),
    .scan_en           (scan_en)
  );

  // Counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= '0;
      count[COUNT_DROP] <= commit && commit_drop;
      count[COUNT_PUNT] <= commit && commit_punt;
      count[COUNT_RATE] <= commit && commit_rate;
      count[COUNT_LEARN_FAIL] <= learn_fail;
      count[COUNT_TXN_LOST] <= txn_lost;
      count[COUNT_ND_LOST] <= nd_lost;
      count[COUNT_EVENT_LOST] <= event_lost;
    end
  end

endmodule
