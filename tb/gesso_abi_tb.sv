// Self-checking top-level testbench of gesso_abi
module gesso_abi_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import abi_pkg::*;
  import abi_tb_frames_pkg::*;
  import abi_tb_model_pkg::*;

  localparam int SERVER_PORT = 23;
  localparam logic [47:0] SERVER_MAC = 48'h02_53_52_56_00_01;
  localparam int APB_TIMEOUT = 2000;
  localparam int MAX_PRINTED_ERRORS = 300;

  // Idle clk_pkt cycles after each DHCP ACK of a bulk bind, so that the learn queue never overflows
  localparam int ACK_SPACING = 7;

  // Past 2^17 and past 166912 seconds, where an expiry field of 17 to 19 bits would have let the 8-day lease lapse
  localparam int LONG_RUN_SECONDS = 170000;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TRUST = 12'h00c;
  localparam logic [11:0] REG_TICK_DIV = 12'h010;
  localparam logic [11:0] REG_SECONDS = 12'h014;
  localparam logic [11:0] REG_DHCP_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_ND_DAD_TIME = 12'h01c;
  localparam logic [11:0] REG_ND_LEASE = 12'h020;
  localparam logic [11:0] REG_RATE_ARP = 12'h024;
  localparam logic [11:0] REG_EVENT_MASK = 12'h030;
  localparam logic [11:0] REG_INJECT = 12'h034;
  localparam logic [11:0] REG_EVQ_DATA0 = 12'h040;
  localparam logic [11:0] REG_EVQ_COUNT = 12'h050;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h054;
  localparam logic [11:0] REG_COUNTERS = 12'h080;
  localparam logic [11:0] REG_BINDINGS = 12'h0a4;
  localparam logic [11:0] REG_TBL_MAC_LO = 12'h100;
  localparam logic [11:0] REG_TBL_MAC_HI = 12'h104;
  localparam logic [11:0] REG_TBL_KEY = 12'h108;
  localparam logic [11:0] REG_TBL_LEASE = 12'h10c;
  localparam logic [11:0] REG_TBL_ADDR0 = 12'h110;
  localparam logic [11:0] REG_TBL_CMD = 12'h120;

  localparam logic [31:0] CTRL_ND_LEARN = 32'h1;
  localparam logic [31:0] CTRL_AGING = 32'h4;
  localparam logic [31:0] CTRL_SCRUB = 32'h8;

  // Clocks and resets
  int core_period;
  int pkt_period;
  logic clk_core;
  logic clk_pkt;
  logic clk_apb;
  logic rst_core_n;
  logic rst_pkt_n;
  logic rst_apb_n;
  int core_phase;
  longint core_cycles;
  longint pkt_edges;
  longint edge_core;

  // Header link
  logic hdr_valid;
  logic hdr_last;
  logic [1023:0] hdr_data;
  logic [63:0] hdr_meta;
  logic hdr_ready;
  logic verdict_valid;
  logic [15:0] verdict_data;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [15:0] scan_out;

`ifdef GESSO_ABI_W4
  gesso_abi_w4 dut (
`else
  gesso_abi dut (
`endif
    .clk_core(clk_core),
    .clk_pkt(clk_pkt),
    .rst_core_n(rst_core_n),
    .rst_pkt_n(rst_pkt_n),
    .hdr_valid(hdr_valid),
    .hdr_last(hdr_last),
    .hdr_data(hdr_data),
    .hdr_meta(hdr_meta),
    .hdr_ready(hdr_ready),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Checking state
  abi_model model;
  string test_name;
  int errors;
  int checks;
  logic [31:0] random_state;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS) $display("CHECK FAILED at %0t ps [%s]: %s", $time, test_name, text);
    if (errors == MAX_PRINTED_ERRORS) $display("further failed checks are counted but not printed");
  endfunction

  function automatic void expect_equal(longint actual, longint expected, string what);
    checks++;
    if (actual != expected) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Clock generation: clk_pkt is clk_core divided by three, rising together
  initial begin : clocks
    real period_ns;
    clk_core = 0;
    clk_pkt = 0;
    core_phase = 0;
    core_cycles = 0;
    core_period = 853;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = int'(period_ns * 1000.0 + 0.5);
    pkt_period = 3 * core_period;
    #(1700);
    forever begin
      clk_core = 1;
      if (core_phase == 0) clk_pkt = 1;
      core_cycles++;
      #(core_period / 2);
      clk_core = 0;
      if (core_phase == 1) clk_pkt = 0;
      #(core_period - core_period / 2);
      core_phase = core_phase == 2 ? 0 : core_phase + 1;
    end
  end

  initial begin : apb_clock
    clk_apb = 0;
    #(3300);
    forever begin
      clk_apb = 1;
      #(5000);
      clk_apb = 0;
      #(5000);
    end
  end

  // Header link driver

  typedef struct {
    abi_frame frame;
    longint first_edge;
    longint last_edge;
    longint accept_core;
    int generation;
    verdict_list_t frozen;
  } flight_t;

  abi_frame tx_queue[$];
  abi_frame current_frame;
  int current_beat;
  flight_t in_flight[$];
  int generation;
  int next_tag;
  bit ready_sample;

  // Reset bookkeeping seen by the link checks
  bit pkt_down;
  bit core_down;
  bit link_up;
  longint core_assert_edge;
  longint core_release_cycle;
  longint pkt_release_edge;
  bit awaiting_ready;
  bit core_window;
  bit core_ready_low_seen;

  // Figures
  longint accepted_headers;
  longint window_first_edge;
  longint window_last_edge;
  longint window_headers;
  bit window_open;
  int worst_latency;
  int worst_latency_multi;
  longint verdicts_seen;
  logic [5:0] observed_reason[256];
  longint observed_accept[256];

  function automatic int flight_count();
    return in_flight.size() + ((current_frame != null && current_beat > 0) ? 1 : 0);
  endfunction

  function automatic flight_t freeze_predictions(flight_t entry);
    entry.frozen = model.predict(model.parse(entry.frame), entry.accept_core + 9);
    entry.generation = -1;
    return entry;
  endfunction

  function automatic void accept_beat();
    flight_t entry;
    if (current_beat == 0 && flight_count() >= 8) fail("a header was accepted with 8 headers in flight");
    if (current_beat == current_frame.beats - 1) begin
      entry.frame = current_frame;
      entry.first_edge = pkt_edges - current_beat;
      entry.last_edge = pkt_edges;
      entry.accept_core = edge_core;
      entry.generation = generation;
      entry.frozen = {};
      if (core_window) entry = freeze_predictions(entry);
      in_flight.push_back(entry);
      current_frame = null;
      accepted_headers++;
      if (window_open) begin
        if (window_headers == 0) window_first_edge = pkt_edges;
        window_last_edge = pkt_edges;
        window_headers++;
      end
    end else begin
      current_beat++;
    end
  endfunction

  initial begin : link_driver
    logic [63:0] noise;
    hdr_valid = 0;
    hdr_last = 0;
    hdr_data = '0;
    hdr_meta = '0;
    pkt_edges = 0;
    current_frame = null;
    current_beat = 0;
    forever begin
      @(posedge clk_pkt);
      pkt_edges++;
      edge_core = core_cycles;

      // Handshake at this edge
      if (!rst_pkt_n) begin
        if (!pkt_down) begin
          pkt_down = 1;
          link_up = 0;
          in_flight.delete();
        end
        current_frame = null;
      end else if (hdr_valid && ready_sample && current_frame != null) begin
        accept_beat();
      end

      // Next beat, a quarter period later
      #(pkt_period / 4);
      if (!rst_pkt_n) begin
        hdr_valid = 0;
        hdr_last = 0;
      end else begin
        while (current_frame == null && tx_queue.size() > 0) begin
          current_frame = tx_queue.pop_front();
          current_beat = 0;
          if (current_frame.beats == 0) break;
        end
        if (current_frame != null && current_frame.beats == 0) begin
          current_frame = null;
          hdr_valid = 0;
          hdr_last = 0;
        end else if (current_frame != null) begin
          hdr_valid = 1;
          hdr_data = current_frame.beat(current_beat);
          hdr_last = current_beat == current_frame.beats - 1;
          noise = {random32(), random32()};
          hdr_meta = current_beat == 0 ? current_frame.meta() : noise;
        end else begin
          hdr_valid = 0;
          hdr_last = 0;
        end
      end
    end
  end

  // Verdict monitor

  function automatic void check_verdict(logic [15:0] verdict);
    flight_t entry;
    header_info_t info;
    verdict_list_t allowed;
    int latency;
    string text;
    bit ok;
    verdicts_seen++;
    if (pkt_down) begin
      fail($sformatf("verdict %s while clk_pkt is in reset", verdict_text(verdict)));
      return;
    end
    if (in_flight.size() == 0) begin
      fail($sformatf("verdict %s without a header in flight", verdict_text(verdict)));
      return;
    end
    entry = in_flight.pop_front();
    latency = int'(pkt_edges - entry.last_edge);
    checks++;

    // Old generation: accepted before a core reset
    if (entry.generation != generation) begin
      allowed = entry.frozen;
      allowed.push_back(verdict_word(1, REASON_RESET, 0, entry.frame.tag));
      if (!listed(allowed, verdict)) begin
        text = "";
        foreach (allowed[i]) text = {text, " | ", verdict_text(allowed[i])};
        fail($sformatf("%s header (tag %0d) around a core reset: got %s, allowed%s", entry.frame.label,
                       entry.frame.tag, verdict_text(verdict), text));
      end
      if (verdict[14:9] != REASON_RESET) check_latency(entry, latency);
      return;
    end

    check_latency(entry, latency);
    observed_reason[entry.frame.tag] = verdict[14:9];
    observed_accept[entry.frame.tag] = entry.accept_core;
    info = model.parse(entry.frame);
    allowed = model.predict(info, entry.accept_core + 9);
    if (entry.frame.expected_reason >= 0) begin
      bit modelled;
      checks++;
      if (verdict[14:9] != 6'(entry.frame.expected_reason))
        fail($sformatf("%s header port %0d (tag %0d): got %s, directed expectation %s", entry.frame.label,
                       entry.frame.port, entry.frame.tag, verdict_text(verdict),
                       reason_name(6'(entry.frame.expected_reason))));
      modelled = 0;
      foreach (allowed[i]) if (allowed[i][14:9] == 6'(entry.frame.expected_reason)) modelled = 1;
      if (!modelled) fail($sformatf("reference model does not allow the directed expectation %s (tag %0d)",
                                    reason_name(6'(entry.frame.expected_reason)), entry.frame.tag));
    end
    ok = listed(allowed, verdict);
    if (!ok) begin
      text = "";
      foreach (allowed[i]) text = {text, " | ", verdict_text(allowed[i])};
      fail($sformatf("%s header port %0d vlan %0d (tag %0d): got %s, expected%s", entry.frame.label,
                     entry.frame.port, entry.frame.vlan, entry.frame.tag, verdict_text(verdict), text));
      verdict = allowed[0];
    end
    model.apply(info, verdict, entry.accept_core, entry.accept_core + 90);
  endfunction

  function automatic void check_latency(flight_t entry, int latency);
    if (entry.frame.beats == 1) begin
      if (latency < 4 || latency > 5)
        fail($sformatf("one-beat header (tag %0d) verdict latency %0d clk_pkt cycles, expected 4 or 5",
                       entry.frame.tag, latency));
      if (latency > worst_latency) worst_latency = latency;
    end else begin
      if (latency > 7)
        fail($sformatf("%0d-beat header (tag %0d) verdict latency %0d clk_pkt cycles, above 7",
                       entry.frame.beats, entry.frame.tag, latency));
      if (latency > worst_latency_multi) worst_latency_multi = latency;
    end
  endfunction

  initial begin : verdict_monitor
    forever begin
      @(negedge clk_pkt);
      ready_sample = hdr_ready === 1'b1;
      if (verdict_valid === 1'b1) check_verdict(verdict_data);
      else if (verdict_valid !== 1'b0 && rst_pkt_n && link_up) fail("verdict_valid is unknown");
      check_ready_rules();
    end
  end

  function automatic void check_ready_rules();
    // clk_pkt reset: low from the first edge after assertion
    if (pkt_down && !rst_pkt_n && ready_sample) fail("hdr_ready high while rst_pkt_n is asserted");
    if (pkt_down && rst_pkt_n && ready_sample) begin
      pkt_down = 0;
      if (!core_down) link_up = 1;
    end
    if (pkt_down && rst_pkt_n && !core_down && pkt_edges - pkt_release_edge > 40 && !awaiting_ready) begin
      fail("hdr_ready did not rise within 40 clk_pkt cycles after rst_pkt_n was released");
      awaiting_ready = 1;
    end

    // Core reset: low from the third edge after assertion until initialization is done
    if (core_down) begin
      if (!rst_core_n || core_release_cycle < 0) begin
        if (!ready_sample && !core_ready_low_seen && core_assert_edge > 0) begin
          core_ready_low_seen = 1;
          $display("%0t ps: hdr_ready low from clk_pkt edge %0d after rst_core_n was asserted", $time,
                   pkt_edges - core_assert_edge);
        end
        if (ready_sample && pkt_edges >= core_assert_edge + 3)
          fail($sformatf("hdr_ready high %0d clk_pkt edges after rst_core_n was asserted",
                         pkt_edges - core_assert_edge));
      end else if (ready_sample) begin
        if (core_cycles - core_release_cycle < 256)
          fail($sformatf("hdr_ready rose %0d core cycles after rst_core_n was released, before initialization",
                         core_cycles - core_release_cycle));
        core_down = 0;
        core_window = 0;
        if (!pkt_down) link_up = 1;
      end else if (core_cycles - core_release_cycle > 1500 && !awaiting_ready) begin
        fail("hdr_ready did not rise within 1500 core cycles after rst_core_n was released");
        awaiting_ready = 1;
      end
    end

    // Running: ready whenever fewer than 8 headers are in flight
    if (link_up && !pkt_down && !core_down && rst_pkt_n && rst_core_n && !ready_sample && flight_count() < 7)
      fail($sformatf("hdr_ready low with %0d headers in flight", flight_count()));
  endfunction

  // APB master

  // One process drives every transfer, so the code of a transfer is built once, not at every call.
  int apb_issued;
  int apb_finished;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_completed;

  initial begin : apb_master
    int waits;
    apb_issued = 0;
    apb_finished = 0;
    forever begin
      wait (apb_finished != apb_issued);
      apb_result_completed = 0;
      apb_result_error = 0;
      apb_result_data = '0;
      @(posedge clk_apb);
      #(2000);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : 32'h0;
      @(posedge clk_apb);
      #(2000);
      apb_penable = 1;
      waits = 0;
      forever begin
        @(negedge clk_apb);
        if (!rst_apb_n) break;
        if (apb_pready === 1'b1) begin
          apb_result_completed = 1;
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr === 1'b1;
          if (apb_pslverr === 1'bx || (!apb_request_write && !apb_result_error && $isunknown(apb_prdata)))
            fail($sformatf("APB %s of 0x%03h returns unknown bits", apb_request_write ? "write" : "read",
                           apb_request_address));
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h hangs", apb_request_write ? "write" : "read", apb_request_address));
          break;
        end
      end
      @(posedge clk_apb);
      #(2000);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_finished = apb_issued;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error, output bit completed);
    int ticket;
    while (apb_finished != apb_issued) @(apb_finished);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_issued++;
    ticket = apb_issued;
    while (apb_finished != ticket) @(apb_finished);
    read_data = apb_result_data;
    slave_error = apb_result_error;
    completed = apb_result_completed;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit slave_error;
    bit completed;
    apb_transfer(1, address, value, unused, slave_error, completed);
    checks++;
    if (completed && slave_error) fail($sformatf("PSLVERR on the write of 0x%03h", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit slave_error;
    bit completed;
    apb_transfer(0, address, 32'h0, value, slave_error, completed);
    checks++;
    if (completed && slave_error) fail($sformatf("PSLVERR on the read of 0x%03h", address));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    checks++;
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                     expected, mask));
  endtask

  task automatic expect_slave_error(bit write, logic [11:0] address, string what);
    logic [31:0] value;
    bit slave_error;
    bit completed;
    apb_transfer(write, address, 32'hffff_ffff, value, slave_error, completed);
    checks++;
    if (!completed) fail($sformatf("%s: access to 0x%03h did not complete", what, address));
    else if (!slave_error) fail($sformatf("%s: access to 0x%03h gave no PSLVERR", what, address));
    else if (!write && value != 0) fail($sformatf("%s: erroneous read of 0x%03h returned 0x%08h", what, address,
                                                   value));
  endtask

  // Configuration through the model

  task automatic set_ctrl(logic [31:0] value);
    settle(0);
    reg_write(REG_CTRL, value);
    model.nd_learn = value[0];
    model.aging = value[2];
    model.scrub = value[3];
  endtask

  task automatic set_trust(logic [23:0] ports);
    settle(0);
    reg_write(REG_TRUST, {8'h0, ports});
    model.trust = ports;
  endtask

  task automatic set_tick_div(logic [31:0] value);
    longint start;
    start = core_cycles;
    reg_write(REG_TICK_DIV, value);
    model.set_tick_div(value, start);
    reg_check(REG_TICK_DIV, value, '1, "TICK_DIV written");
  endtask

  task automatic set_rate(int limit_class, int burst, int period);
    settle(0);
    reg_write(REG_RATE_ARP + 12'(4 * limit_class), {24'(period), 8'(burst)});
    model.rate_written(limit_class, burst, period, core_cycles);
  endtask

  task automatic set_event_mask(logic [15:0] mask);
    settle(0);
    reg_write(REG_EVENT_MASK, {16'h0, mask});
    model.event_mask = mask;
  endtask

  // Traffic helpers

  function automatic int send(abi_frame frame, int expected_reason = -1);
    frame.tag = next_tag;
    frame.expected_reason = expected_reason;
    next_tag = (next_tag + 1) & 8'hff;
    tx_queue.push_back(frame);
    return frame.tag;
  endfunction

  function automatic void send_idle(int cycles);
    abi_frame gap;
    for (int i = 0; i < cycles; i++) begin
      gap = new();
      gap.beats = 0;
      tx_queue.push_back(gap);
    end
  endfunction

  task automatic wait_pkt(int cycles);
    repeat (cycles) @(posedge clk_pkt);
  endtask

  task automatic wait_core(longint cycles);
    longint target;
    target = core_cycles + cycles;
    while (core_cycles < target) @(posedge clk_pkt);
  endtask

  task automatic drain();
    int idle;
    longint seen;
    idle = 0;
    seen = verdicts_seen;
    while (tx_queue.size() > 0 || current_frame != null || in_flight.size() > 0) begin
      @(posedge clk_pkt);
      if (!rst_pkt_n || pkt_down || core_down) break;
      if (verdicts_seen != seen || tx_queue.size() > 0 || current_frame != null) begin
        seen = verdicts_seen;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > 100) begin
        fail($sformatf("%0d accepted headers never got a verdict", in_flight.size()));
        in_flight.delete();
      end
    end
  endtask

  // Traffic done and every decided learn written
  task automatic settle(int extra_cycles);
    drain();
    wait_core(LEARN_SETTLE + 60 + extra_cycles);
    model.advance(core_cycles);
  endtask

  function automatic logic [47:0] host_mac(int port, int host);
    return {8'h02, 8'h1a, 8'(port), 8'(host >> 8), 8'(host), 8'h5c};
  endfunction

  function automatic logic [31:0] host_ip(int port, int host);
    return {8'd10, 8'(port), 8'(host >> 8), 8'(host)};
  endfunction

  function automatic logic [127:0] host_ip6(int port, int host);
    return {64'h2001_0db8_0000_0a00, 16'(port), 16'h0, 16'(host), 16'h0010};
  endfunction

  // A MAC from base, changed in its low 24 bits only, whose key lands on the given index of one or two ways
  function automatic logic [47:0] colliding_mac(logic [47:0] base, logic [11:0] vlan, logic [4:0] port, int way_a,
                                                logic [8:0] index_a, int way_b = -1, logic [8:0] index_b = 0);
    logic [47:0] mac;
    logic [8:0] at_a;
    logic [8:0] at_b;
    int flip;
    mac = base;
    at_a = model.hash.index(mac, vlan, port, way_a);
    at_b = way_b >= 0 ? model.hash.index(mac, vlan, port, way_b) : index_b;
    for (int step = 1; step < (1 << 24); step++) begin
      if (at_a == index_a && at_b == index_b) return mac;

      // Gray code order, so each step flips one bit
      flip = $clog2(step & -step);
      mac[flip] = !mac[flip];
      at_a ^= model.hash.matrix[way_a][17 + flip];
      if (way_b >= 0) at_b ^= model.hash.matrix[way_b][17 + flip];
    end
    fail("no MAC lands on the wanted slots");
    return mac;
  endfunction

  function automatic logic [31:0] new_xid();
    return random32();
  endfunction

  // One client message and the server's answer
  function automatic void dhcp_request(int port, int vlan, logic [47:0] mac, logic [31:0] address,
                                       logic [31:0] xid, bit has_lease = 1, logic [31:0] lease = 32'd86400,
                                       int gap = 24);
    send(abi_frames::dhcp_frame(port, vlan, mac, 0, DHCP_REQUEST, xid, mac, 0, 0, 0, 0, 1, address));
    send_idle(gap);
    send(abi_frames::dhcp_frame(SERVER_PORT, vlan, SERVER_MAC, 1, DHCP_ACK, xid, mac, 0, address, 0, 0, has_lease, lease));
  endfunction

  // Events, counters and table commands

  task automatic read_record(output logic [127:0] record);
    logic [31:0] word;
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_EVQ_DATA0 + 12'(4 * i), word);
      record[32*i +: 32] = word;
    end
  endtask

  task automatic read_event(output logic [127:0] a, output logic [127:0] b);
    read_record(a);
    read_record(b);
    checks++;
    if (a[3:0] != b[3:0]) fail($sformatf("event records of one pair have types %0d and %0d", a[3:0], b[3:0]));
    if (a[7:6] != 0 || a[31:25] != 0 || a[127:120] != 0 || b[7:4] != 0)
      fail($sformatf("event of type %0d has reserved bits set: A=%032h B=%032h", a[3:0], a, b));
  endtask

  function automatic string event_text(logic [127:0] a, logic [127:0] b);
    return $sformatf("type %0d family %0d static %0d port %0d vlan %0d mac %012h field 0x%08h address %032h",
                     a[3:0], a[4], a[5], a[12:8], a[24:13], a[79:32], a[111:80], {a[119:112], b[127:8]});
  endfunction

  // Every queued event against the model, in any order
  task automatic drain_events(string where);
    logic [31:0] count_value;
    logic [127:0] a;
    logic [127:0] b;
    int index;
    int pairs;
    reg_read(REG_EVQ_COUNT, count_value);
    expect_equal(count_value, 2 * model.events.size(), {where, ": EVQ_COUNT"});
    pairs = count_value[7:1];
    for (int i = 0; i < pairs; i++) begin
      read_event(a, b);
      index = model.match_event(a, b);
      if (index < 0) fail($sformatf("%s: unexpected event %s", where, event_text(a, b)));
      else model.events.delete(index);
    end
    foreach (model.events[i])
      fail($sformatf("%s: missing event (%s) %s", where, model.events[i].what,
                     event_text(model.events[i].a, model.events[i].b)));
    model.events.delete();
    model.events_queued = 0;
    reg_check(REG_EVQ_COUNT, 0, 32'hff, {where, ": EVQ_COUNT after reading"});
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    string names[COUNTERS] = '{"CNT_DROP", "CNT_PUNT", "CNT_RATE", "CNT_ECC_CORRECTED", "CNT_ECC_UNCORRECTABLE",
                               "CNT_LEARN_FAIL", "CNT_TXN_LOST", "CNT_ND_LOST", "CNT_EVENT_LOST"};
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTERS + 12'(4 * i), value);
      checks++;
      if (longint'(value) < model.count_low[i] || longint'(value) > model.count_high[i])
        fail($sformatf("%s: %s reads %0d, expected %0d..%0d", where, names[i], value, model.count_low[i],
                       model.count_high[i]));
      model.count_cleared(i);
    end
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTERS + 12'(4 * i), value);
      model.count_cleared(i);
    end
  endtask

  task automatic check_bindings(string where);
    logic [31:0] value;
    int expected;
    reg_read(REG_BINDINGS, value);
    expected = model.bindings();
    checks++;
    if (int'(value) < expected - model.bindings_slack || int'(value) > expected + model.bindings_slack)
      fail($sformatf("%s: BINDINGS reads %0d, expected %0d (slack %0d)", where, value, expected,
                     model.bindings_slack));
  endtask

  // One counter read now, with the model advanced to this cycle
  task automatic check_counter(int index, string where);
    logic [31:0] value;
    model.advance(core_cycles);
    reg_read(REG_COUNTERS + 12'(4 * index), value);
    checks++;
    if (longint'(value) < model.count_low[index] || longint'(value) > model.count_high[index])
      fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d..%0d", where, REG_COUNTERS + 12'(4 * index),
                     value, model.count_low[index], model.count_high[index]));
    model.count_cleared(index);
  endtask

  // Returns in the core cycle after a SECONDS read saw the lease clock tick
  task automatic wait_tick(output longint tick_seen);
    logic [31:0] first;
    logic [31:0] value;
    int polls;
    reg_read(REG_SECONDS, first);
    polls = 0;
    do begin
      reg_read(REG_SECONDS, value);
      polls++;
    end while (value == first && polls < 2000);
    checks++;
    if (value == first) fail("SECONDS does not count");
    tick_seen = core_cycles;
  endtask

  // Checkpoints run in their own process for the same reason as the APB transfers
  int checkpoint_issued;
  int checkpoint_finished;
  string checkpoint_where;

  initial begin : checkpoint_runner
    checkpoint_issued = 0;
    checkpoint_finished = 0;
    forever begin
      wait (checkpoint_finished != checkpoint_issued);
      settle(0);
      drain_events(checkpoint_where);
      check_counters(checkpoint_where);
      check_bindings(checkpoint_where);
      $display("%0t ps: %s checked, %0d failed checks so far", $time, checkpoint_where, errors);
      checkpoint_finished = checkpoint_issued;
    end
  end

  task automatic checkpoint(string where);
    int ticket;
    checkpoint_where = where;
    checkpoint_issued++;
    ticket = checkpoint_issued;
    while (checkpoint_finished != ticket) @(checkpoint_finished);
  endtask

  // Software table command; returns the TBL_CMD status word
  task automatic table_command(abi_table_op_e op, logic [47:0] mac, logic [11:0] vlan, logic [4:0] port, bit family,
                               logic [127:0] address, logic [31:0] lease, int way, int index,
                               output logic [31:0] status);
    int polls;
    reg_write(REG_TBL_MAC_LO, mac[31:0]);
    reg_write(REG_TBL_MAC_HI, {16'h0, mac[47:32]});
    reg_write(REG_TBL_KEY, {7'h0, family, 3'h0, port, 4'h0, vlan});
    reg_write(REG_TBL_LEASE, lease);
    for (int i = 0; i < 4; i++) reg_write(REG_TBL_ADDR0 + 12'(4 * i), address[32*i +: 32]);
    reg_write(REG_TBL_CMD, {16'h0, 3'(way), 9'(index), 2'h0, 2'(op)});
    polls = 0;
    do begin
      reg_read(REG_TBL_CMD, status);
      polls++;
    end while (status[31] && polls < 200);
    if (status[31]) fail($sformatf("table command %0d stays busy", op));
  endtask

  // The model takes the command at its start, visible within the command's time
  task automatic table_install(logic [47:0] mac, logic [11:0] vlan, logic [4:0] port, bit family,
                               logic [127:0] address, logic [31:0] lease);
    logic [31:0] status;
    model.learn(mac, vlan, port, family, address, lease, ORIGIN_SOFTWARE, core_cycles, core_cycles + 4000,
                "software");
    table_command(TABLE_INSTALL, mac, vlan, port, family, address, lease, 0, 0, status);
    checks++;
    if (status[29]) fail("software install fails");
  endtask

  task automatic table_retire(logic [47:0] mac, logic [11:0] vlan, logic [4:0] port, bit family,
                              logic [127:0] address);
    logic [31:0] status;
    model.retire(mac, vlan, port, family, address, core_cycles, core_cycles + 4000, "software");
    table_command(TABLE_RETIRE, mac, vlan, port, family, address, 0, 0, 0, status);
  endtask

  // Raw read of the slot that the model places a binding in, field by field
  task automatic check_slot(int entry_index, string where);
    entry_t entry;
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    entry = model.entries[entry_index];
    if (entry.way < 0) return;
    reg_write(REG_TBL_CMD, {16'h0, 3'(entry.way), 9'(entry.index), 2'h0, 2'(TABLE_RAW_READ)});
    polls = 0;
    do begin
      reg_read(REG_TBL_CMD, status);
      polls++;
    end while (status[31] && polls < 200);
    where = $sformatf("%s, raw read of way %0d index %0d", where, entry.way, entry.index);
    reg_check(REG_TBL_MAC_LO, entry.mac[31:0], '1, {where, ": MAC low"});
    reg_check(REG_TBL_MAC_HI, {16'h0, entry.mac[47:32]}, 32'hffff, {where, ": MAC high"});
    reg_check(REG_TBL_KEY, {1'b1, 5'h0, entry.is_static, entry.family, 3'h0, entry.port, 4'h0, entry.vlan},
              32'h831f_0fff, {where, ": key"});
    for (int i = 0; i < 4; i++)
      if (entry.family || i == 0) reg_check(REG_TBL_ADDR0 + 12'(4 * i), entry.address[32*i +: 32], '1,
                                            {where, ": address"});
    reg_read(REG_TBL_LEASE, value);
    checks++;
    if (entry.is_static ? value != 0 : longint'(value) < entry.expiry_low || longint'(value) > entry.expiry_high)
      fail($sformatf("%s: expiry reads %0d, expected %0d..%0d", where, value, entry.expiry_low,
                     entry.expiry_high));
  endtask

  // Resets

  task automatic assert_core_reset();
    core_assert_edge = pkt_edges;
    core_ready_low_seen = 0;
    core_window = 1;
    core_down = 1;
    link_up = 0;
    core_release_cycle = -1;
    awaiting_ready = 0;
    foreach (in_flight[i]) if (in_flight[i].generation == generation) in_flight[i] = freeze_predictions(in_flight[i]);
    generation++;
    rst_core_n = 0;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1;
    core_release_cycle = core_cycles;
    model.reset(core_cycles);
  endtask

  task automatic assert_pkt_reset();
    rst_pkt_n = 0;
    link_up = 0;
    awaiting_ready = 0;
  endtask

  task automatic release_pkt_reset();
    rst_pkt_n = 1;
    pkt_release_edge = pkt_edges;
  endtask

  // Full power-on reset, then wait for hdr_ready
  task automatic power_on();
    rst_core_n = 0;
    rst_pkt_n = 0;
    rst_apb_n = 0;
    pkt_down = 1;
    core_down = 1;
    core_assert_edge = 0;
    core_release_cycle = -1;
    link_up = 0;
    wait_pkt(20);
    rst_apb_n = 1;
    release_pkt_reset();
    release_core_reset();
    wait_link();
  endtask

  task automatic wait_link();
    int guard;
    guard = 0;
    while (!link_up && guard < 4000) begin
      @(posedge clk_pkt);
      guard++;
    end
    if (!link_up) fail("hdr_ready never rose after reset");
  endtask

  // Tests

  // Test helpers

  function automatic int port_vlan(int port);
    return 100 + port;
  endfunction

  function automatic logic [31:0] host_xid(int port, int host);
    return {8'h5a, 8'(port), 16'(host)};
  endfunction

  // DHCP REQUEST and ACK for hosts first..last on the given ports, one open exchange per port at a time
  task automatic bind_hosts(int first_port, int last_port, int first_host, int last_host, bit has_lease = 1,
                            logic [31:0] lease = 32'd86400);
    abi_frame frame;
    int unused;
    for (int h = first_host; h <= last_host; h++) begin
      for (int p = first_port; p <= last_port; p++) begin
        frame = abi_frames::dhcp_frame(p, port_vlan(p), host_mac(p, h), 0, DHCP_REQUEST, host_xid(p, h), host_mac(p, h), 0, 0,
                           1, host_ip(p, h));
        unused = send(frame, REASON_DHCP_CLIENT);
      end
      send_idle(12);
      for (int p = first_port; p <= last_port; p++) begin
        frame = abi_frames::dhcp_frame(SERVER_PORT, port_vlan(p), SERVER_MAC, 1, DHCP_ACK, host_xid(p, h), host_mac(p, h), 0,
                           host_ip(p, h), 0, 0, has_lease, lease);
        unused = send(frame, REASON_DHCP_SERVER_OK);
        send_idle(ACK_SPACING);
      end
      send_idle(12);
    end
    settle(0);
  endtask

  function automatic int send_ipv4(int port, int host, int expected = -1);
    return send(abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, host), host_ip(port, host), 32'h0a63_0001),
                expected);
  endfunction

  function automatic void randomize_payload(abi_frame frame, int first, int last);
    for (int i = first; i < last; i++) frame.put8(i, 8'(random32()));
  endfunction

  // Speed-weighted ingress port: 4x25G, 12x10G, 8x1G
  function automatic int weighted_port();
    int pick;
    pick = random_below(228);
    if (pick < 100) return pick / 25;
    if (pick < 220) return 4 + (pick - 100) / 10;
    return 16 + (pick - 220);
  endfunction

  task automatic expect_seconds(string where);
    logic [31:0] value;
    longint low;
    longint high;
    longint start;
    longint unused;
    start = core_cycles;
    reg_read(REG_SECONDS, value);
    model.seconds_range(start, low, unused);
    model.seconds_range(core_cycles, unused, high);
    checks++;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: SECONDS reads %0d, expected %0d..%0d", where, value, low, high));
  endtask

  task automatic wait_seconds(int seconds);
    wait_core(longint'(seconds) * model.tick_cycles);
  endtask

  // A full walk of the 512 indices takes at most one idle learn slot per index
  task automatic wait_walk();
    wait_pkt(2 * SLOTS + 100);
    model.advance(core_cycles);
  endtask

  task automatic check_reset_values(string where, bit counters);
    reg_check(REG_ID, 32'h4142_4900 + WAYS, '1, {where, ": ID"});
    reg_check(REG_CTRL, 32'h0000_000c, 32'h0000_000d, {where, ": CTRL"});
    reg_check(REG_STATUS, 32'h1, 32'h1, {where, ": STATUS.INIT_DONE"});
    reg_check(REG_TRUST, 0, 32'h00ff_ffff, {where, ": TRUST"});
    reg_check(REG_TICK_DIV, 32'd1171874999, '1, {where, ": TICK_DIV"});
    reg_check(REG_SECONDS, 0, '1, {where, ": SECONDS"});
    reg_check(REG_DHCP_TIMEOUT, 8, 32'hff, {where, ": DHCP_TIMEOUT"});
    reg_check(REG_ND_DAD_TIME, 1, 32'hff, {where, ": ND_DAD_TIME"});
    reg_check(REG_ND_LEASE, 32'hffff_ffff, '1, {where, ": ND_LEASE"});
    for (int i = 0; i < 3; i++) reg_check(REG_RATE_ARP + 12'(4 * i), 0, '1, {where, ": RATE"});
    reg_check(REG_EVENT_MASK, 32'h1fe, 32'hffff, {where, ": EVENT_MASK"});
    reg_check(REG_INJECT, 0, 32'h3_ffff, {where, ": INJECT"});
    reg_check(REG_EVQ_COUNT, 0, 32'hff, {where, ": EVQ_COUNT"});
    reg_check(REG_IRQ_ENABLE, 0, 32'h1, {where, ": IRQ_ENABLE"});
    if (counters)
      for (int i = 0; i < COUNTERS; i++) reg_check(REG_COUNTERS + 12'(4 * i), 0, '1, {where, ": counter"});
    reg_check(REG_BINDINGS, 0, '1, {where, ": BINDINGS"});
    reg_check(REG_TBL_MAC_LO, 0, '1, {where, ": TBL_MAC_LO"});
    reg_check(REG_TBL_KEY, 0, 32'h031f_0fff, {where, ": TBL_KEY"});
    reg_check(REG_TBL_CMD, 0, 32'h8000_0000, {where, ": TBL_CMD busy"});
  endtask

  // Workload

  function automatic abi_frame workload_frame();
    abi_frame frame;
    int port;
    int host;
    int kind;
    port = weighted_port();
    host = 1 + random_below(4);
    kind = random_below(100);
    if (kind < 64) begin
      frame = abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, host), host_ip(port, host),
                         {8'd10, 8'd200, 16'(random32())}, random_below(2) == 0 ? 6 : 17);
      randomize_payload(frame, 38, 60);
    end else if (kind < 74) begin
      frame = abi_frames::ipv6_frame(port, port_vlan(port), host_mac(port, 5), host_ip6(port, 5),
                         {64'h2001_0db8_0000_0b00, random32(), random32()}, 17, 0, 70);
      randomize_payload(frame, 62, 70);
    end else if (kind < 82) begin
      frame = abi_frames::arp_frame(port, port_vlan(port), host_mac(port, host), host_mac(port, host), host_ip(port, host),
                        32'h0a63_0001);
    end else if (kind < 87) begin
      frame = abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, host), host_ip(port, host), 32'h0a63_0001);
      frame.put16(12, 16'h88f7);
      randomize_payload(frame, 14, 60);
      frame.label = "other";
    end else if (kind < 91) begin
      frame = abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, host), host_ip(port, 40 + host), 32'h0a63_0001);
    end else if (kind < 95) begin
      frame = abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, 60 + host), host_ip(port, host), 32'h0a63_0001);
    end else if (kind < 97) begin
      frame = abi_frames::nd_frame(port, port_vlan(port), host_mac(port, 5), host_ip6(port, 5), 135,
                       {64'hfe80_0000_0000_0000, 48'h0, 16'(random32())});
    end else begin
      frame = abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, host), host_ip(port, host), 32'h0a63_0001, 17, 1);
      randomize_payload(frame, 42, 60);
    end
    return frame;
  endfunction

  task automatic test_workload();
    int unused;
    int headers;
    real mpps;

    // Bound hosts: four IPv4 hosts per port through DHCP, one IPv6 host per port by table command
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_INSTALL));
    set_trust(24'(1) << SERVER_PORT);
    bind_hosts(0, 22, 1, 4);
    set_trust(24'(1) << 22);
    for (int h = 1; h <= 4; h++) begin
      unused = send(abi_frames::dhcp_frame(23, port_vlan(23), host_mac(23, h), 0, DHCP_REQUEST, host_xid(23, h),
                               host_mac(23, h), 0, 0, 1, host_ip(23, h)));
      send_idle(12);
      unused = send(abi_frames::dhcp_frame(22, port_vlan(23), SERVER_MAC, 1, DHCP_ACK, host_xid(23, h), host_mac(23, h), 0,
                               host_ip(23, h)));
    end
    settle(0);
    set_trust(0);
    for (int p = 0; p < 24; p++)
      table_install(host_mac(p, 5), 12'(port_vlan(p)), 5'(p), 1, host_ip6(p, 5), 32'hffff_ffff);
    settle(0);
    checkpoint("workload setup");
    set_event_mask(16'h01fe);

    // Sustained minimum-size headers with hdr_valid held high
    window_open = 1;
    headers = 0;
    while (headers < 9000) begin
      if (tx_queue.size() < 6) begin
        unused = send(workload_frame());
        headers++;
      end else begin
        @(posedge clk_pkt);
      end
    end
    drain();
    window_open = 0;
    mpps = window_headers > 1
         ? real'(window_headers - 1) * 1.0e6 / (real'(window_last_edge - window_first_edge) * real'(pkt_period))
         : 0.0;
    $display("workload: %0d headers over %0d clk_pkt edges", window_headers, window_last_edge - window_first_edge);
    if (mpps < 339.0) fail($sformatf("throughput %0.1f Mpps is below 339", mpps));
    checkpoint("workload");
    $display("FIGURE mpps %0.1f", mpps);
    $display("FIGURE verdict_latency %0d", worst_latency);
  endtask

  // DHCP snooping

  task automatic test_dhcp();
    abi_frame frame;
    int unused;
    logic [47:0] mac;
    logic [31:0] xid;
    byte_queue_t prefix;
    byte_queue_t no_options;
    int port;
    int vlan;
    int lengths[$];
    longint tick_seen;

    set_tick_div(9999);
    reg_write(REG_DHCP_TIMEOUT, 2);
    model.dhcp_timeout = 2;
    set_trust(24'(1) << SERVER_PORT);

    // Full exchange: DISCOVER, OFFER, REQUEST, ACK
    port = 3;
    vlan = 30;
    mac = host_mac(port, 1);
    xid = 32'h1234_0001;
    unused = send(abi_frames::dhcp_frame(port, vlan, mac, 0, DHCP_DISCOVER, xid, mac), REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, vlan, SERVER_MAC, 1, DHCP_OFFER, xid, mac, 0, host_ip(port, 1), 0, 0, 1,
                             3600), REASON_DHCP_SERVER_OK);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(port, vlan, mac, 0, DHCP_REQUEST, xid, mac, 0, 0, 1, host_ip(port, 1)),
                  REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, vlan, SERVER_MAC, 1, DHCP_ACK, xid, mac, 0, host_ip(port, 1), 0, 0, 1,
                             3600), REASON_DHCP_SERVER_OK);
    settle(0);
    unused = send(abi_frames::ipv4_frame(port, vlan, mac, host_ip(port, 1), 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::arp_frame(port, vlan, mac, mac, host_ip(port, 1), 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(port, vlan, mac, host_ip(port, 2), 32'h0a63_0001), REASON_ADDRESS_MISMATCH);
    checkpoint("dhcp bind");

    // Renewal: REQUEST from the bound address, ACK with a new lease
    xid = 32'h1234_0002;
    unused = send(abi_frames::dhcp_frame(port, vlan, mac, 0, DHCP_REQUEST, xid, mac, host_ip(port, 1)), REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, vlan, SERVER_MAC, 1, DHCP_ACK, xid, mac, host_ip(port, 1),
                             host_ip(port, 1), 0, 0, 1, 7200), REASON_DHCP_SERVER_OK);
    settle(0);
    unused = send(abi_frames::ipv4_frame(port, vlan, mac, host_ip(port, 1), 32'h0a63_0001), REASON_BOUND);
    checkpoint("dhcp renew");

    // Release
    unused = send(abi_frames::dhcp_frame(port, vlan, mac, 0, DHCP_RELEASE, 32'h1234_0003, mac, host_ip(port, 1)),
                  REASON_DHCP_CLIENT);
    settle(0);
    unused = send(abi_frames::ipv4_frame(port, vlan, mac, host_ip(port, 1), 32'h0a63_0001), REASON_NO_BINDING);
    checkpoint("dhcp release");

    // Probe, conflicting reply from the address's holder, then DECLINE
    dhcp_request(4, 40, host_mac(4, 1), 32'h0a00_2a2a, 32'h2222_0001);
    dhcp_request(5, 40, host_mac(5, 1), 32'h0a00_2a2a, 32'h2222_0002);
    settle(0);
    unused = send(abi_frames::arp_frame(5, 40, host_mac(5, 1), host_mac(5, 1), 32'h0, 32'h0a00_2a2a), REASON_PROBE);
    unused = send(abi_frames::arp_frame(4, 40, host_mac(4, 1), host_mac(4, 1), 32'h0a00_2a2a, 32'h0a00_2a2a, 2), REASON_BOUND);
    send_idle(6);
    unused = send(abi_frames::dhcp_frame(5, 40, host_mac(5, 1), 0, DHCP_DECLINE, 32'h2222_0003, host_mac(5, 1), 0, 0, 1,
                             32'h0a00_2a2a), REASON_DHCP_CLIENT);
    settle(0);
    unused = send(abi_frames::ipv4_frame(5, 40, host_mac(5, 1), 32'h0a00_2a2a, 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::ipv4_frame(4, 40, host_mac(4, 1), 32'h0a00_2a2a, 32'h0a63_0001), REASON_BOUND);
    checkpoint("dhcp decline");

    // NAK retires only the requested address; the host's other binding stays
    mac = host_mac(6, 1);
    dhcp_request(6, 60, mac, 32'h0a00_3c01, 32'h3333_0001);
    dhcp_request(6, 60, mac, 32'h0a00_3c02, 32'h3333_0002);
    settle(0);
    unused = send(abi_frames::ipv4_frame(6, 60, mac, 32'h0a00_3c01, 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(6, 60, mac, 32'h0a00_3c02, 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::dhcp_frame(6, 60, mac, 0, DHCP_REQUEST, 32'h3333_0003, mac, 0, 0, 1, 32'h0a00_3c01),
                  REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 60, SERVER_MAC, 1, DHCP_NAK, 32'h3333_0003, mac), REASON_DHCP_SERVER_OK);
    settle(0);
    unused = send(abi_frames::ipv4_frame(6, 60, mac, 32'h0a00_3c01, 32'h0a63_0001), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::ipv4_frame(6, 60, mac, 32'h0a00_3c02, 32'h0a63_0001), REASON_BOUND);
    checkpoint("dhcp nak");

    // ACK and NAK without a transaction
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 70, SERVER_MAC, 1, DHCP_ACK, 32'h4444_0001, host_mac(7, 1), 0,
                             32'h0a00_4601, 0, 0, 1, 600), REASON_DHCP_SERVER_OK);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 70, SERVER_MAC, 1, DHCP_NAK, 32'h4444_0002, host_mac(7, 2)),
                  REASON_DHCP_SERVER_OK);
    settle(0);
    unused = send(abi_frames::ipv4_frame(7, 70, host_mac(7, 1), 32'h0a00_4601, 32'h0a63_0001), REASON_NO_BINDING);
    checkpoint("dhcp without transaction");

    // Server messages from untrusted ports, chaddr mismatch, option walk failures
    unused = send(abi_frames::dhcp_frame(8, 80, SERVER_MAC, 1, DHCP_OFFER, 32'h5555_0001, host_mac(8, 1), 0, 32'h0a00_5001),
                  REASON_DHCP_SERVER);
    unused = send(abi_frames::dhcp_frame(8, 80, SERVER_MAC, 1, DHCP_ACK, 32'h5555_0002, host_mac(8, 1), 0, 32'h0a00_5001),
                  REASON_DHCP_SERVER);
    unused = send(abi_frames::dhcp_frame(8, 80, host_mac(8, 1), 0, DHCP_DISCOVER, 32'h5555_0003, host_mac(8, 2)),
                  REASON_DHCP_CHADDR_MISMATCH);
    unused = send(abi_frames::dhcp_frame(8, 80, host_mac(8, 1), 0, DHCP_DISCOVER, 32'h5555_0004, host_mac(8, 1), 0, 0, 0, 0, 0,
                             0, 0, no_options, 2), REASON_DHCP_PUNT);
    unused = send(abi_frames::dhcp_frame(8, 80, host_mac(8, 1), 0, DHCP_DISCOVER, 32'h5555_0005, host_mac(8, 1), 0, 0, 0, 0, 0,
                             0, 0, no_options, 3, 1), REASON_DHCP_PUNT);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 80, SERVER_MAC, 1, DHCP_ACK, 32'h5555_0006, host_mac(8, 1), 0,
                             32'h0a00_5001, 0, 0, 0, 0, 0, no_options, 2), REASON_DHCP_PUNT);
    frame = abi_frames::dhcp_frame(8, 80, host_mac(8, 1), 0, DHCP_DISCOVER, 32'h5555_0007, host_mac(8, 1));
    frame.length = 281;
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::dhcp_frame(8, 80, host_mac(8, 1), 0, DHCP_DISCOVER, 32'h5555_0008, host_mac(8, 1), 0, 0, 0, 0, 0, 0, 1);
    frame.length = 285;
    unused = send(frame, REASON_MALFORMED);

    // Options after pads and another option; a tagged frame; a frame whose type option lies past the beat
    prefix = {8'd0, 8'd0, 8'd12, 8'd4, 8'h65, 8'h63, 8'h75, 8'h31, 8'd0};
    dhcp_request(9, 90, host_mac(9, 1), 32'h0a00_5a01, 32'h6666_0001);
    settle(0);
    unused = send(abi_frames::dhcp_frame(9, 90, host_mac(9, 2), 0, DHCP_REQUEST, 32'h6666_0002, host_mac(9, 2), 0, 0, 1,
                             32'h0a00_5a02, 0, 0, 0, prefix), REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 90, SERVER_MAC, 1, DHCP_ACK, 32'h6666_0002, host_mac(9, 2), 0,
                             32'h0a00_5a02, 0, 0, 1, 5000, 0, prefix), REASON_DHCP_SERVER_OK);
    unused = send(abi_frames::dhcp_frame(9, 90, host_mac(9, 3), 0, DHCP_REQUEST, 32'h6666_0003, host_mac(9, 3), 0, 0, 1,
                             32'h0a00_5a03, 0, 0, 1), REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 90, SERVER_MAC, 1, DHCP_ACK, 32'h6666_0003, host_mac(9, 3), 0,
                             32'h0a00_5a03, 0, 0, 1, 5000, 1), REASON_DHCP_SERVER_OK);
    prefix.delete();
    for (int i = 0; i < 102; i++) prefix.push_back(8'd0);
    unused = send(abi_frames::dhcp_frame(9, 90, host_mac(9, 4), 0, DHCP_DISCOVER, 32'h6666_0004, host_mac(9, 4), 0, 0, 0, 0, 0,
                             0, 0, prefix), REASON_DHCP_PUNT);

    // Beats after the third are taken and ignored; a two-beat frame of another class is checked as usual
    frame = abi_frames::dhcp_frame(9, 90, host_mac(9, 5), 0, DHCP_REQUEST, 32'h6666_0005, host_mac(9, 5), 0, 0, 1,
                                   32'h0a00_5a05);
    frame.beats = 4;
    for (int i = 384; i < 512; i++) frame.put8(i, 8'(random32()));
    unused = send(frame, REASON_DHCP_CLIENT);
    send_idle(10);
    frame = abi_frames::dhcp_frame(SERVER_PORT, 90, SERVER_MAC, 1, DHCP_ACK, 32'h6666_0005, host_mac(9, 5), 0,
                                   32'h0a00_5a05);
    frame.beats = 4;
    frame.put8(384, 8'd53);
    unused = send(frame, REASON_DHCP_SERVER_OK);
    frame = abi_frames::ipv4_frame(9, 90, host_mac(9, 1), 32'h0a00_5a01, 32'h0a63_0001);
    frame.beats = 2;
    unused = send(frame, REASON_BOUND);
    frame = abi_frames::arp_frame(9, 90, host_mac(9, 1), host_mac(9, 1), 32'h0a00_5a09, 32'h0a63_0001);
    frame.beats = 3;
    unused = send(frame, REASON_ADDRESS_MISMATCH);
    settle(0);
    unused = send(abi_frames::ipv4_frame(9, 90, host_mac(9, 5), 32'h0a00_5a05, 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(9, 90, host_mac(9, 1), 32'h0a00_5a01, 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(9, 90, host_mac(9, 2), 32'h0a00_5a02, 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(9, 90, host_mac(9, 3), 32'h0a00_5a03, 32'h0a63_0001, 6, 1), REASON_BOUND);
    checkpoint("dhcp parsing");

    // Requested address and lease options ahead of the message type
    dhcp_request(9, 90, host_mac(9, 6), 32'h0a00_5a06, 32'h6666_0006);
    settle(0);
    prefix = {8'd50, 8'd4, 8'h0a, 8'h00, 8'h5a, 8'h06};
    unused = send(abi_frames::dhcp_frame(9, 90, host_mac(9, 6), 0, DHCP_DECLINE, 32'h6666_0007, host_mac(9, 6), 0, 0, 0, 0,
                                         0, 0, 0, prefix), REASON_DHCP_CLIENT);
    prefix = {8'd51, 8'd4, 8'h00, 8'h01, 8'h51, 8'h80};
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 90, SERVER_MAC, 1, DHCP_ACK, 32'h6666_0008, host_mac(9, 7), 0,
                                         32'h0a00_5a07, 0, 0, 0, 0, 0, prefix), REASON_DHCP_SERVER_OK);
    settle(0);
    unused = send(abi_frames::ipv4_frame(9, 90, host_mac(9, 6), 32'h0a00_5a06, 32'h0a63_0001), REASON_NO_BINDING);

    // Requested address as the second to sixth option walked
    for (int i = 0; i < 5; i++) dhcp_request(9, 90, host_mac(9, 8 + i), 32'h0a00_5a08 + 32'(i), 32'h6666_0010 + 32'(i));
    settle(0);
    for (int i = 0; i < 5; i++) begin
      prefix.delete();
      for (int k = 0; k < i; k++) prefix = {prefix, 8'd12, 8'd1, 8'h61};
      unused = send(abi_frames::dhcp_frame(9, 90, host_mac(9, 8 + i), 0, DHCP_DECLINE, 32'h6666_0020 + 32'(i),
                                           host_mac(9, 8 + i), 0, 0, 1, 32'h0a00_5a08 + 32'(i), 0, 0, 0, prefix),
                    REASON_DHCP_CLIENT);
    end
    settle(0);
    for (int i = 0; i < 5; i++)
      unused = send(abi_frames::ipv4_frame(9, 90, host_mac(9, 8 + i), 32'h0a00_5a08 + 32'(i), 32'h0a63_0001),
                    REASON_NO_BINDING);

    // Lease as the sixth option walked
    prefix = {8'd12, 8'd1, 8'h61, 8'd12, 8'd1, 8'h62, 8'd12, 8'd1, 8'h63, 8'd12, 8'd1, 8'h64};
    unused = send(abi_frames::dhcp_frame(9, 90, host_mac(9, 13), 0, DHCP_REQUEST, 32'h6666_0030, host_mac(9, 13), 0, 0, 1,
                                         32'h0a00_5a0d), REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 90, SERVER_MAC, 1, DHCP_ACK, 32'h6666_0030, host_mac(9, 13), 0,
                                         32'h0a00_5a0d, 0, 0, 1, 4000, 0, prefix), REASON_DHCP_SERVER_OK);
    settle(0);
    unused = send(abi_frames::ipv4_frame(9, 90, host_mac(9, 13), 32'h0a00_5a0d, 32'h0a63_0001), REASON_BOUND);
    checkpoint("dhcp options ahead of the type");

    // 46 concurrent exchanges: two hosts on each untrusted port, answered in reverse order
    for (int h = 11; h <= 12; h++)
      for (int p = 0; p < 23; p++)
        unused = send(abi_frames::dhcp_frame(p, port_vlan(p), host_mac(p, h), 0, DHCP_DISCOVER, host_xid(p, h), host_mac(p, h)),
                      REASON_DHCP_CLIENT);
    send_idle(10);
    for (int h = 11; h <= 12; h++)
      for (int p = 0; p < 23; p++)
        unused = send(abi_frames::dhcp_frame(p, port_vlan(p), host_mac(p, h), 0, DHCP_REQUEST, host_xid(p, h), host_mac(p, h), 0,
                                 0, 1, host_ip(p, h)), REASON_DHCP_CLIENT);
    send_idle(10);
    for (int h = 12; h >= 11; h--) begin
      for (int p = 22; p >= 0; p--) begin
        unused = send(abi_frames::dhcp_frame(SERVER_PORT, port_vlan(p), SERVER_MAC, 1, DHCP_ACK, host_xid(p, h), host_mac(p, h),
                                 0, host_ip(p, h), 0, 0, 1, 86400), REASON_DHCP_SERVER_OK);
        send_idle(2);
      end
    end
    settle(0);
    for (int h = 11; h <= 12; h++) for (int p = 0; p < 23; p++) unused = send_ipv4(p, h, REASON_BOUND);
    checkpoint("dhcp concurrent");

    // One port floods DISCOVERs while another port completes its exchange
    for (int i = 0; i < 10; i++) begin
      unused = send(abi_frames::dhcp_frame(10, 110, host_mac(10, 20 + i), 0, DHCP_DISCOVER, host_xid(10, 20 + i),
                               host_mac(10, 20 + i)), REASON_DHCP_CLIENT);
      if (i == 4) unused = send(abi_frames::dhcp_frame(11, 111, host_mac(11, 20), 0, DHCP_REQUEST, host_xid(11, 20),
                                           host_mac(11, 20), 0, 0, 1, host_ip(11, 20)), REASON_DHCP_CLIENT);
    end
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 111, SERVER_MAC, 1, DHCP_ACK, host_xid(11, 20), host_mac(11, 20), 0,
                             host_ip(11, 20)), REASON_DHCP_SERVER_OK);
    for (int i = 0; i < 10; i += 3) begin
      unused = send(abi_frames::dhcp_frame(SERVER_PORT, 110, SERVER_MAC, 1, DHCP_ACK, host_xid(10, 20 + i), host_mac(10, 20 + i),
                               0, host_ip(10, 20 + i)), REASON_DHCP_SERVER_OK);
      send_idle(3);
    end
    settle(0);
    wait_seconds(3);
    unused = send_ipv4(11, 20, REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(10, 110, host_mac(10, 29), host_ip(10, 29), 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(10, 110, host_mac(10, 20), host_ip(10, 20), 32'h0a63_0001), REASON_NO_BINDING);
    checkpoint("dhcp flood");

    // A key holds one binding per way; the next address fails to learn
    mac = host_mac(12, 1);
    for (int i = 1; i <= WAYS + 1; i++) dhcp_request(12, 120, mac, 32'h0a00_7800 + 32'(i), 32'h7777_0000 + 32'(i));
    settle(0);
    for (int i = 1; i <= WAYS + 1; i++)
      unused = send(abi_frames::ipv4_frame(12, 120, mac, 32'h0a00_7800 + 32'(i), 32'h0a63_0001),
                    i <= WAYS ? REASON_BOUND : REASON_ADDRESS_MISMATCH);
    checkpoint("dhcp ways per key");

    // Transaction timeout
    expect_seconds("dhcp lease clock");
    unused = send(abi_frames::dhcp_frame(13, 130, host_mac(13, 1), 0, DHCP_REQUEST, 32'h8888_0001, host_mac(13, 1), 0, 0, 1,
                             host_ip(13, 1)), REASON_DHCP_CLIENT);
    unused = send(abi_frames::dhcp_frame(14, 140, host_mac(14, 1), 0, DHCP_REQUEST, 32'h8888_0002, host_mac(14, 1), 0, 0, 1,
                             host_ip(14, 1)), REASON_DHCP_CLIENT);
    send_idle(20);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 140, SERVER_MAC, 1, DHCP_ACK, 32'h8888_0002, host_mac(14, 1), 0,
                             host_ip(14, 1)), REASON_DHCP_SERVER_OK);
    settle(0);
    wait_seconds(4);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 130, SERVER_MAC, 1, DHCP_ACK, 32'h8888_0001, host_mac(13, 1), 0,
                             host_ip(13, 1)), REASON_DHCP_SERVER_OK);
    settle(0);
    unused = send(abi_frames::ipv4_frame(13, 130, host_mac(13, 1), host_ip(13, 1), 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::ipv4_frame(14, 140, host_mac(14, 1), host_ip(14, 1), 32'h0a63_0001), REASON_BOUND);
    checkpoint("dhcp timeout");

    // Option walk with an option of many lengths at every position before the message type
    lengths = {0, 1, 2, 3, 4, 5, 6, 7, 8, 16, 32, 64};
    mac = host_mac(15, 1);
    for (int tags = 0; tags < 2; tags++) begin
      for (int position = 0; position < 97; position++) begin
        foreach (lengths[k]) begin
          if (position + lengths[k] + 6 > 102 - 4 * tags) continue;
          if (tags && !(lengths[k] inside {1, 4, 7})) continue;
          prefix.delete();
          if (position == 1) prefix.push_back(8'd0);
          if (position >= 2) begin
            prefix.push_back(8'd12);
            prefix.push_back(8'(position - 2 - position % 2));
            for (int i = 0; i < position - 2 - position % 2; i++) prefix.push_back(8'hff);
            if (position % 2 == 1) prefix.push_back(8'd0);
          end
          prefix.push_back(8'd60);
          prefix.push_back(8'(lengths[k]));
          for (int i = 0; i < lengths[k]; i++) prefix.push_back(8'hff);
          frame = abi_frames::dhcp_frame(15, 150, mac, 0, 8, 32'h7e00_0000 + 32'(position), mac, 0, 0, 0, 0, 0, 0,
                                         tags, prefix);
          for (int i = 283 + 4 * tags + prefix.size() + 3; i < THIRD_BEAT_END; i++) frame.put8(i, 8'hff);
          unused = send(frame, REASON_DHCP_CLIENT);
          while (tx_queue.size() > 32) @(posedge clk_pkt);
        end
      end
    end
    checkpoint("dhcp option positions");

    // Every transaction entry times out at the same tick, not a second early
    set_trust(0);
    set_tick_div(2999);
    reg_write(REG_DHCP_TIMEOUT, 2);
    model.dhcp_timeout = 2;
    settle(0);
    clear_counters();
    wait_tick(tick_seen);
    wait_core(600);
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 24; p++)
        unused = send(abi_frames::dhcp_frame(p, port_vlan(p), host_mac(p, 50 + h), 0, DHCP_DISCOVER, host_xid(p, 50 + h),
                                             host_mac(p, 50 + h)), REASON_DHCP_CLIENT);
    drain();
    wait_core(tick_seen + 3250 - core_cycles);
    check_counter(COUNT_TXN_LOST, "transactions a second before their timeout");
    wait_core(tick_seen + 7600 - core_cycles);
    check_counter(COUNT_TXN_LOST, "transactions after their timeout");
    set_trust(24'(1) << SERVER_PORT);
    checkpoint("dhcp timeout of every entry");
    $display("FIGURE verdict_latency %0d", worst_latency_multi > worst_latency ? worst_latency_multi : worst_latency);
  endtask

  // Neighbor discovery

  task automatic test_nd();
    abi_frame frame;
    int unused;
    logic [127:0] target;
    logic [127:0] variant;
    logic [47:0] mac;
    longint tick_seen;

    set_tick_div(1999);
    set_trust(24'(1) << SERVER_PORT);
    reg_write(REG_ND_DAD_TIME, 3);
    model.nd_dad_time = 3;
    set_ctrl(CTRL_ND_LEARN | CTRL_AGING | CTRL_SCRUB);
    expect_seconds("nd lease clock");

    // Learning from a duplicate-address NS
    mac = host_mac(2, 1);
    target = host_ip6(2, 1);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 135, target), REASON_ND_PENDING);
    settle(0);
    unused = send(abi_frames::ipv6_frame(2, 20, mac, target, 128'h2001_0db8_0000_0000_0000_0000_0000_0001), -1);
    wait_seconds(5);
    settle(0);
    unused = send(abi_frames::ipv6_frame(2, 20, mac, target, 128'h2001_0db8_0000_0000_0000_0000_0000_0001), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, target, 136, target), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, target, 133, 128'h0), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, target, 134, 128'h0), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, target, 137, target), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, target ^ 128'h1, 133, 128'h0), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::nd_frame(2, 20, mac, target, 135, host_ip6(2, 9), 1), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 135, target), REASON_PROBE);
    checkpoint("nd learning");
    wait_seconds(5);
    checkpoint("nd probe of a bound key");

    // A DAD NS for an address bound to another host; the owner answers with an NA
    unused = send(abi_frames::nd_frame(3, 20, host_mac(3, 1), 128'h0, 135, target), REASON_ND_PENDING);
    send_idle(8);
    unused = send(abi_frames::nd_frame(2, 20, mac, target, 136, target), REASON_BOUND);
    settle(0);
    wait_seconds(5);
    settle(0);
    unused = send(abi_frames::ipv6_frame(3, 20, host_mac(3, 1), target, 128'h2001_0db8_0000_0000_0000_0000_0000_0001),
                  REASON_NO_BINDING);
    unused = send(abi_frames::ipv6_frame(2, 20, mac, target, 128'h2001_0db8_0000_0000_0000_0000_0000_0001), REASON_BOUND);
    checkpoint("nd conflict by advertisement");

    // Two hosts probe one target
    target = host_ip6(4, 1);
    unused = send(abi_frames::nd_frame(4, 20, host_mac(4, 1), 128'h0, 135, target), REASON_ND_PENDING);
    send_idle(4);
    unused = send(abi_frames::nd_frame(5, 20, host_mac(5, 1), 128'h0, 135, target), REASON_ND_PENDING);
    settle(0);
    wait_seconds(5);
    settle(0);
    unused = send(abi_frames::ipv6_frame(4, 20, host_mac(4, 1), target, 128'h1), REASON_NO_BINDING);
    unused = send(abi_frames::ipv6_frame(5, 20, host_mac(5, 1), target, 128'h1), REASON_NO_BINDING);
    checkpoint("nd conflict by probes");

    // Pending table full
    for (int i = 0; i < 9; i++)
      unused = send(abi_frames::nd_frame(6 + i, 21, host_mac(6 + i, 1), 128'h0, 135, host_ip6(6 + i, 1)), REASON_ND_PENDING);
    settle(0);
    wait_seconds(5);
    settle(0);
    for (int i = 0; i < 9; i++)
      unused = send(abi_frames::ipv6_frame(6 + i, 21, host_mac(6 + i, 1), host_ip6(6 + i, 1), 128'h1), i < 8 ? REASON_BOUND
                                                                                                  : REASON_NO_BINDING);
    checkpoint("nd pending full");

    // Bindings of one key that differ only in address bits 127:120 or 7:0
    mac = host_mac(16, 1);
    target = host_ip6(16, 1);
    unused = send(abi_frames::nd_frame(16, 22, mac, 128'h0, 135, target), REASON_ND_PENDING);
    unused = send(abi_frames::nd_frame(16, 22, mac, 128'h0, 135, {target[127:120] ^ 8'h01, target[119:0]}), REASON_ND_PENDING);
    unused = send(abi_frames::nd_frame(16, 22, mac, 128'h0, 135, {target[127:8], target[7:0] ^ 8'h01}), REASON_ND_PENDING);
    settle(0);
    wait_seconds(5);
    settle(0);
    unused = send(abi_frames::ipv6_frame(16, 22, mac, target, 128'h1), REASON_BOUND);
    unused = send(abi_frames::ipv6_frame(16, 22, mac, {target[127:120] ^ 8'h01, target[119:0]}, 128'h1), REASON_BOUND);
    unused = send(abi_frames::ipv6_frame(16, 22, mac, {target[127:8], target[7:0] ^ 8'h01}, 128'h1), REASON_BOUND);
    for (int i = 0; i < 128; i++) begin
      if (i % 8 == 0 || i >= 120) begin
        variant = target ^ (128'h1 << i);
        if (variant != {target[127:120] ^ 8'h01, target[119:0]} && variant != {target[127:8], target[7:0] ^ 8'h01})
          unused = send(abi_frames::ipv6_frame(16, 22, mac, variant, 128'h1), REASON_ADDRESS_MISMATCH);
      end
    end
    unused = send(abi_frames::ipv6_frame(16, 22, host_mac(16, 2), target, 128'h1), REASON_NO_BINDING);
    checkpoint("nd address bits");

    // Malformed ND, and a trusted NA cancelling a pending entry
    frame = abi_frames::nd_frame(2, 20, mac, host_ip6(2, 1), 135, host_ip6(2, 9));
    frame.length = 77;
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::nd_frame(2, 20, mac, host_ip6(2, 1), 133, 128'h0);
    frame.length = 57;
    unused = send(frame, REASON_MALFORMED);
    target = host_ip6(17, 1);
    unused = send(abi_frames::nd_frame(17, 23, host_mac(17, 1), 128'h0, 135, target), REASON_ND_PENDING);
    send_idle(4);
    unused = send(abi_frames::nd_frame(SERVER_PORT, 23, SERVER_MAC, 128'hfe80_0000_0000_0000_0000_0000_0000_0001, 136, target),
                  REASON_NONE);
    settle(0);
    wait_seconds(5);
    settle(0);
    unused = send(abi_frames::ipv6_frame(17, 23, host_mac(17, 1), target, 128'h1), REASON_NO_BINDING);
    checkpoint("nd trusted advertisement");

    // Learning off
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
    unused = send(abi_frames::nd_frame(18, 24, host_mac(18, 1), 128'h0, 135, host_ip6(18, 1)), REASON_NO_BINDING);
    unused = send(abi_frames::nd_frame(2, 20, host_mac(2, 1), 128'h0, 135, host_ip6(18, 2)), REASON_PROBE);
    settle(0);
    wait_seconds(5);
    settle(0);
    unused = send(abi_frames::ipv6_frame(18, 24, host_mac(18, 1), host_ip6(18, 1), 128'h1), REASON_NO_BINDING);
    checkpoint("nd learning off");

    // ND other than NS from the unspecified address is checked by that address; tagged ND
    mac = host_mac(2, 1);
    target = host_ip6(2, 1);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 133, 128'h0), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 134, 128'h0), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 136, host_ip6(2, 12)), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 137, host_ip6(2, 12)), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 133, 128'h0, 1), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::nd_frame(2, 20, host_mac(2, 7), 128'h0, 133, 128'h0), REASON_NO_BINDING);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 135, host_ip6(2, 12), 1), REASON_PROBE);
    unused = send(abi_frames::nd_frame(2, 20, mac, target, 136, target, 1), REASON_BOUND);
    frame = abi_frames::nd_frame(2, 20, mac, target, 135, host_ip6(2, 12), 1);
    frame.length = 81;
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::nd_frame(2, 20, mac, target, 133, 128'h0, 1);
    frame.length = 61;
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::ipv6_frame(2, 20, mac, target, 128'h1, 17, 1);
    frame.put8(18 + 40, 8'd135);
    unused = send(frame, REASON_BOUND);
    frame = abi_frames::ipv6_frame(2, 20, mac, target, 128'h1, 17);
    frame.put8(14 + 40, 8'd135);
    unused = send(frame, REASON_BOUND);
    checkpoint("nd unspecified source and tags");

    // A binding of the unspecified address passes ND other than NS from it
    table_install(mac, 20, 5'd2, 1, 128'h0, 32'hffff_ffff);
    settle(0);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 133, 128'h0), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 136, host_ip6(2, 12)), REASON_BOUND);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 135, host_ip6(2, 12)), REASON_PROBE);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 133, 128'h0, 1), REASON_BOUND);
    unused = send(abi_frames::ipv6_frame(2, 20, mac, 128'h0, 128'h1), REASON_BOUND);
    table_retire(mac, 20, 5'd2, 1, 128'h0);
    settle(0);
    unused = send(abi_frames::nd_frame(2, 20, mac, 128'h0, 133, 128'h0), REASON_ADDRESS_MISMATCH);
    checkpoint("nd unspecified address bound");

    // Every pending entry installs at the same tick, not a second early
    set_ctrl(CTRL_ND_LEARN | CTRL_AGING | CTRL_SCRUB);
    set_tick_div(2999);
    reg_write(REG_ND_DAD_TIME, 2);
    model.nd_dad_time = 2;
    settle(0);
    wait_tick(tick_seen);
    wait_core(600);
    for (int i = 0; i < 8; i++)
      unused = send(abi_frames::nd_frame(i, 25, host_mac(i, 3), 128'h0, 135, host_ip6(i, 3), i % 2), REASON_ND_PENDING);
    drain();
    wait_core(tick_seen + 3250 - core_cycles);
    for (int i = 0; i < 8; i++)
      unused = send(abi_frames::ipv6_frame(i, 25, host_mac(i, 3), host_ip6(i, 3), 128'h1), REASON_NO_BINDING);
    drain();
    wait_core(tick_seen + 7900 - core_cycles);
    for (int i = 0; i < 8; i++)
      unused = send(abi_frames::ipv6_frame(i, 25, host_mac(i, 3), host_ip6(i, 3), 128'h1), REASON_BOUND);
    checkpoint("nd pending timers");
  endtask

  // ARP and IP sources

  task automatic test_arp_ip();
    abi_frame frame;
    int unused;
    logic [47:0] mac;
    logic [31:0] address;

    set_trust(24'(1) << SERVER_PORT);
    bind_hosts(1, 3, 1, 1);
    table_install(host_mac(2, 1), 12'(port_vlan(2)), 5'd2, 1, host_ip6(2, 1), 32'hffff_ffff);
    settle(0);
    mac = host_mac(1, 1);
    address = host_ip(1, 1);

    // ARP
    unused = send(abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001, 2), REASON_BOUND);
    unused = send(abi_frames::arp_frame(1, 101, mac, mac, host_ip(2, 1), 32'h0a63_0001), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::arp_frame(1, 101, mac, host_mac(2, 1), address, 32'h0a63_0001), REASON_ARP_MAC_MISMATCH);
    unused = send(abi_frames::arp_frame(1, 101, mac, mac, 32'h0, 32'h0a63_0001), REASON_PROBE);
    unused = send(abi_frames::arp_frame(1, 101, host_mac(1, 7), host_mac(1, 7), 32'h0, 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::arp_frame(1, 101, host_mac(1, 7), host_mac(1, 7), address, 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::arp_frame(1, 99, mac, mac, address, 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::arp_frame(4, 101, mac, mac, address, 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::arp_frame(2, 102, host_mac(2, 1), host_mac(2, 1), 32'h0, 32'h0a63_0001), REASON_PROBE);

    // Tagged and malformed ARP
    unused = send(abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001, 1, 1), REASON_BOUND);
    unused = send(abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001, 1, 1, 16'h88a8), REASON_BOUND);
    unused = send(abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001, 1, 2), REASON_NONE);
    frame = abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001);
    frame.put8(18, 8'd5);
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001);
    frame.put8(19, 8'd16);
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001);
    frame.put16(14, 16'd6);
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001);
    frame.put16(16, 16'h86dd);
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001);
    frame.length = 41;
    unused = send(frame, REASON_MALFORMED);
    frame = abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001);
    frame.length = 42;
    unused = send(frame, REASON_BOUND);
    frame = abi_frames::arp_frame(1, 101, mac, mac, address, 32'h0a63_0001, 1, 1);
    frame.length = 45;
    unused = send(frame, REASON_MALFORMED);

    // IPv4 sources
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address, 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address ^ 32'h1, 32'h0a63_0001), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address ^ 32'h8000_0000, 32'h0a63_0001), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::ipv4_frame(1, 101, host_mac(1, 8), address, 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address, 32'h0a63_0001, 17, 1), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address, 32'h0a63_0001, 17, 1, 37), REASON_MALFORMED);
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address, 32'h0a63_0001, 17, 0, 33), REASON_MALFORMED);
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address, 32'h0a63_0001, 17, 0, 34), REASON_BOUND);
    unused = send(abi_frames::ipv4_frame(1, 101, mac, address, 32'h0a63_0001, 17, 2), REASON_NONE);
    frame = abi_frames::ipv4_frame(1, 101, mac, address, 32'h0a63_0001, 17);
    frame.put8(14, 8'h46);
    frame.put16(34, 16'd68);
    frame.put16(36, 16'd67);
    unused = send(frame, REASON_BOUND);
    frame = abi_frames::ipv4_frame(1, 101, mac, address ^ 32'h10, 32'h0a63_0001, 17);
    frame.put8(14, 8'h46);
    frame.put16(34, 16'd67);
    frame.put16(36, 16'd68);
    unused = send(frame, REASON_ADDRESS_MISMATCH);

    // IPv6 sources
    unused = send(abi_frames::ipv6_frame(2, 102, host_mac(2, 1), host_ip6(2, 1), 128'h1), REASON_BOUND);
    unused = send(abi_frames::ipv6_frame(2, 102, host_mac(2, 1), host_ip6(2, 1), 128'h1, 6, 1), REASON_BOUND);
    unused = send(abi_frames::ipv6_frame(2, 102, host_mac(2, 1), host_ip6(2, 1) ^ (128'h1 << 64), 128'h1),
                  REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::ipv6_frame(1, 101, mac, host_ip6(1, 1), 128'h1), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::ipv6_frame(1, 101, mac, {96'h0, address}, 128'h1), REASON_ADDRESS_MISMATCH);
    unused = send(abi_frames::ipv6_frame(2, 102, host_mac(2, 1), host_ip6(2, 1), 128'h1, 17, 0, 53), REASON_MALFORMED);
    unused = send(abi_frames::ipv4_frame(2, 102, host_mac(2, 1), host_ip(2, 1), 32'h0a63_0001), REASON_BOUND);

    // Other traffic, trusted ports and bad ports
    frame = abi_frames::ipv4_frame(1, 101, host_mac(1, 9), address, 32'h0a63_0001);
    frame.put16(12, 16'h88f7);
    unused = send(frame, REASON_NONE);
    frame = abi_frames::ipv4_frame(1, 101, host_mac(1, 9), address, 32'h0a63_0001);
    frame.put16(12, 16'h22f0);
    frame.length = 20;
    unused = send(frame, REASON_NONE);
    unused = send(abi_frames::arp_frame(SERVER_PORT, 5, host_mac(9, 9), host_mac(9, 9), 32'h0a09_0909, 32'h0a63_0001),
                  REASON_NONE);
    unused = send(abi_frames::ipv4_frame(SERVER_PORT, 5, host_mac(9, 9), 32'h0a09_0909, 32'h0a63_0001), REASON_NONE);
    frame = abi_frames::arp_frame(SERVER_PORT, 5, host_mac(9, 9), host_mac(9, 9), 32'h0a09_0909, 32'h0a63_0001);
    frame.length = 30;
    unused = send(frame, REASON_NONE);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 5, host_mac(9, 9), 0, DHCP_DISCOVER, 32'h9999_0001, host_mac(9, 9)),
                  REASON_NONE);
    for (int p = 24; p < 256; p += 29) begin
      frame = abi_frames::ipv4_frame(p, 101, mac, address, 32'h0a63_0001);
      unused = send(frame, REASON_BAD_PORT);
    end
    frame = abi_frames::ipv4_frame(255, 101, mac, address, 32'h0a63_0001);
    unused = send(frame, REASON_BAD_PORT);
    frame = abi_frames::arp_frame(24, 101, mac, mac, address, 32'h0a63_0001);
    frame.length = 20;
    unused = send(frame, REASON_BAD_PORT);
    checkpoint("arp and ip");

    // A port made trusted passes everything and learns nothing
    set_trust((24'(1) << SERVER_PORT) | (24'(1) << 3));
    unused = send(abi_frames::ipv4_frame(3, 103, host_mac(3, 5), 32'h0b0b_0b0b, 32'h0a63_0001), REASON_NONE);
    unused = send(abi_frames::arp_frame(3, 103, host_mac(3, 5), host_mac(3, 6), 32'h0b0b_0b0b, 32'h0a63_0001), REASON_NONE);
    unused = send(abi_frames::dhcp_frame(3, 103, host_mac(3, 5), 0, DHCP_REQUEST, 32'h9999_0002, host_mac(3, 5), 0, 0, 1,
                             32'h0b0b_0b0b), REASON_NONE);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 103, SERVER_MAC, 1, DHCP_ACK, 32'h9999_0002, host_mac(3, 5), 0,
                             32'h0b0b_0b0b), REASON_DHCP_SERVER_OK);
    unused = send(abi_frames::dhcp_frame(3, 103, SERVER_MAC, 1, DHCP_ACK, 32'h9999_0003, host_mac(3, 1), 0, 32'h0b0b_0b0c),
                  REASON_DHCP_SERVER_OK);
    settle(0);
    set_trust(24'(1) << SERVER_PORT);
    unused = send(abi_frames::ipv4_frame(3, 103, host_mac(3, 5), 32'h0b0b_0b0b, 32'h0a63_0001), REASON_NO_BINDING);
    unused = send(abi_frames::ipv4_frame(3, 103, host_mac(3, 1), host_ip(3, 1), 32'h0a63_0001), REASON_BOUND);
    checkpoint("trusted port");

    // Frames of a host from the cycle after its ACK on, and after its RELEASE
    // Aging and scrub are off, so that the bound of LEARN_VISIBLE_CYCLES holds
    set_ctrl(0);
    for (int gap = 0; gap < 9; gap++) begin
      mac = host_mac(10, 20 + gap);
      address = host_ip(10, 20 + gap);
      unused = send(abi_frames::dhcp_frame(10, 110, mac, 0, DHCP_REQUEST, 32'h9a00_0000 + 32'(gap), mac, 0, 0, 1,
                                           address), REASON_DHCP_CLIENT);
      send_idle(12);
      unused = send(abi_frames::dhcp_frame(SERVER_PORT, 110, SERVER_MAC, 1, DHCP_ACK, 32'h9a00_0000 + 32'(gap), mac, 0,
                                           address), REASON_DHCP_SERVER_OK);
      send_idle(gap);
      for (int i = 0; i < 3; i++) begin
        if (gap + 1 + i >= LEARN_VISIBLE_CYCLES)
          unused = send(abi_frames::ipv4_frame(10, 110, mac, address, 32'h0a63_0001), REASON_BOUND);
        else
          unused = send(abi_frames::ipv4_frame(10, 110, mac, address, 32'h0a63_0001));
      end
      send_idle(20);
      unused = send(abi_frames::dhcp_frame(10, 110, mac, 0, DHCP_RELEASE, 32'h9b00_0000 + 32'(gap), mac, address),
                    REASON_DHCP_CLIENT);
      send_idle(gap);
      for (int i = 0; i < 3; i++) begin
        if (gap + 1 + i >= LEARN_VISIBLE_CYCLES)
          unused = send(abi_frames::ipv4_frame(10, 110, mac, address, 32'h0a63_0001), REASON_NO_BINDING);
        else
          unused = send(abi_frames::ipv4_frame(10, 110, mac, address, 32'h0a63_0001));
      end
      send_idle(20);
    end
    checkpoint("learn against check");
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
  endtask

  // Relocation

  typedef struct {
    logic [47:0] mac;
    int port;
    int vlan;
  } host_t;

  logic [31:0] relocation_xid = 32'hd700_0000;

  // A host of its own port whose slot in way_a (and way_b) is the given index
  function automatic host_t slot_host(int port, int vlan, int way_a, logic [8:0] index_a, int way_b = -1,
                                      logic [8:0] index_b = 0);
    host_t host;
    host.port = port;
    host.vlan = vlan;
    host.mac = colliding_mac({8'h02, 8'h7e, random32()}, 12'(vlan), 5'(port), way_a, index_a, way_b, index_b);
    return host;
  endfunction

  function automatic host_t random_host(int port, int vlan);
    host_t host;
    host.port = port;
    host.vlan = vlan;
    host.mac = {8'h02, 8'h7d, random32()};
    return host;
  endfunction

  // A host whose slot in each way of the mask is the given index. Three ways or more are beyond the search in
  // colliding_mac, so MAC bits 39:0 are solved by elimination over the hash rows. Note that at WAYS = 4 the indices
  // of all four ways carry only 32 independent bits, so four ways can be met only where the indices are another
  // key's own.
  function automatic host_t solved_host(int port, int vlan, logic [8:0] indices[WAYS], logic [WAYS-1:0] ways);
    host_t host;
    logic [9*WAYS-1:0] rows[9*WAYS];
    logic [39:0] flips[9*WAYS];
    logic [9*WAYS-1:0] pivots;
    logic [9*WAYS-1:0] column;
    logic [9*WAYS-1:0] target;
    logic [39:0] combination;
    int bits[$];
    int columns[$];
    int b;
    int j;
    bit placed;

    host.port = port;
    host.vlan = vlan;
    host.mac = {8'h02, 8'h7e, random32()};
    pivots = '0;

    // Index bits of the masked ways, highest first, and the MAC bits. The loops below run over these lists rather
    // than over fixed bounds, so that the simulator's compiler does not unroll the elimination into a function of
    // several megabytes.
    for (int w = WAYS - 1; w >= 0; w--)
      if (ways[w])
        for (int i = 8; i >= 0; i--) bits.push_back(9 * w + i);
    for (int i = 0; i < 40; i++) columns.push_back(i);

    // Reduced columns of the MAC bits, one for each leading bit
    foreach (columns[m]) begin
      j = columns[m];
      column = '0;
      for (int w = 0; w < WAYS; w++) if (ways[w]) column[9*w +: 9] = model.hash.matrix[w][17 + j];
      combination = 40'(1) << j;
      placed = 0;
      foreach (bits[n]) begin
        b = bits[n];
        if (!placed && column[b]) begin
          if (pivots[b]) begin
            column ^= rows[b];
            combination ^= flips[b];
          end else begin
            rows[b] = column;
            flips[b] = combination;
            pivots[b] = 1;
            placed = 1;
          end
        end
      end
    end

    // MAC bits that move each index to the wanted one
    target = '0;
    for (int w = 0; w < WAYS; w++) if (ways[w]) target[9*w +: 9] = slot_index(host, w) ^ indices[w];
    combination = '0;
    foreach (bits[n]) begin
      b = bits[n];
      if (target[b] && pivots[b]) begin
        target ^= rows[b];
        combination ^= flips[b];
      end
    end
    host.mac[39:0] ^= combination;
    for (int w = 0; w < WAYS; w++)
      if (ways[w] && slot_index(host, w) != indices[w]) fail("no MAC lands on the wanted slots");
    return host;
  endfunction

  function automatic logic [8:0] slot_index(host_t host, int way);
    return model.hash.index(host.mac, 12'(host.vlan), 5'(host.port), way);
  endfunction

  // Every slot of the hosts is free; a slot that two hosts share by design is counted once
  function automatic bit slots_free(host_t hosts[$]);
    logic [10:0] slots[$];
    logic [10:0] slot;
    foreach (hosts[h]) begin
      for (int w = 0; w < WAYS; w++) begin
        slot = {2'(w), slot_index(hosts[h], w)};
        if (!(slot inside {slots})) slots.push_back(slot);
      end
    end
    foreach (slots[i]) if (model.slot_owner(slots[i] >> 9, slots[i] & 11'h1ff) >= 0) return 0;
    return 1;
  endfunction

  function automatic logic [31:0] relocation_address(int trial, int host, int address);
    return {8'd10, 8'(160 + trial), 8'(host), 8'(address)};
  endfunction

  task automatic bind_address(host_t host, logic [31:0] address, logic [31:0] lease = 32'd86400);
    relocation_xid++;
    dhcp_request(host.port, host.vlan, host.mac, address, relocation_xid, 1, lease);
  endtask

  function automatic void release_address(host_t host, logic [31:0] address);
    relocation_xid++;
    void'(send(abi_frames::dhcp_frame(host.port, host.vlan, host.mac, 0, DHCP_RELEASE, relocation_xid, host.mac,
                                      address), REASON_DHCP_CLIENT));
  endfunction

  function automatic void expect_bound(host_t host, logic [31:0] address);
    void'(send(abi_frames::ipv4_frame(host.port, host.vlan, host.mac, address, 32'h0a63_0001), REASON_BOUND));
  endfunction

  // After the walk the model no longer knows where the moved bindings are, so the case retires every one of its
  // bindings and the model's slots are exact again.
  task automatic release_all(host_t hosts[$], logic [31:0] addresses[$], bit spaced = 0);
    foreach (hosts[i]) begin
      release_address(hosts[i], addresses[i]);
      // Long lists would overrun the four-entry learn queue, so their releases are spaced. At four ways every list is.
      if (spaced || WAYS == 4) send_idle(4);
    end
    settle(0);
    model.positions_exact = 1;
  endtask

  // Stored fields of one slot
  task automatic raw_read(int way, int index, output logic [31:0] key, output logic [47:0] mac,
                          output logic [31:0] address, output logic [31:0] expiry);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int polls;
    reg_write(REG_TBL_CMD, {16'h0, 3'(way), 9'(index), 2'h0, 2'(TABLE_RAW_READ)});
    polls = 0;
    do begin
      reg_read(REG_TBL_CMD, status);
      polls++;
    end while (status[31] && polls < 200);
    reg_read(REG_TBL_KEY, key);
    reg_read(REG_TBL_MAC_LO, low);
    reg_read(REG_TBL_MAC_HI, high);
    mac = {high[15:0], low};
    reg_read(REG_TBL_ADDR0, address);
    reg_read(REG_TBL_LEASE, expiry);
  endtask

  // Copies of one IPv4 binding among the host's slots; each copy's expiry must lie in the given range
  task automatic count_copies(host_t host, logic [31:0] address, longint expiry_low, longint expiry_high,
                              output int copies, input string where);
    logic [31:0] key;
    logic [47:0] mac;
    logic [31:0] stored;
    logic [31:0] expiry;
    copies = 0;
    for (int w = 0; w < WAYS; w++) begin
      raw_read(w, slot_index(host, w), key, mac, stored, expiry);
      if (key[31] && key[24] == 0 && key[20:16] == 5'(host.port) && key[11:0] == 12'(host.vlan) && mac == host.mac
          && stored == address) begin
        copies++;
        checks++;
        if (longint'(expiry) < expiry_low || longint'(expiry) > expiry_high)
          fail($sformatf("%s: copy in way %0d expires at %0d, expected %0d..%0d", where, w, expiry, expiry_low,
                         expiry_high));
      end
    end
  endtask

  // An install whose occupants in ways 1 and 2 can move only to their own way 0
  task automatic relocation_to_way_zero(int trial);
    host_t key;
    host_t occupants[WAYS];
    host_t hosts[$];
    logic [31:0] addresses[$];
    int vlan;
    bit usable;

    vlan = 320 + trial;
    for (int attempt = 0; attempt < 16; attempt++) begin
      key = random_host(13, vlan);
      for (int w = 0; w < WAYS; w++) occupants[w] = slot_host(14 + w, vlan, w, slot_index(key, w));
      usable = slots_free({key, occupants[0], occupants[1], occupants[2]});
`ifdef GESSO_ABI_W4
      usable = usable && slots_free({occupants[3]});
`endif
      if (usable) break;
    end
    checks++;
    if (!usable) fail("way 0 relocation setup: no key set gives distinct free slots");

    // Occupant w sits in way w; occupants 1 and 2 keep their other upper way full and their way 0 free
    bind_address(occupants[0], relocation_address(trial, 0, 1));
    for (int w = 1; w < WAYS; w++) begin
      for (int a = 0; a < WAYS; a++) bind_address(occupants[w], relocation_address(trial, w, a));
      release_address(occupants[w], relocation_address(trial, w, 0));
    end
    settle(0);
    checks++;
    for (int w = 0; w < WAYS; w++)
      if (model.slot_owner(w, slot_index(key, w)) < 0) fail($sformatf("way 0 relocation setup: way %0d is free", w));

    bind_address(key, relocation_address(trial, 3, 1));
    settle(0);
    hosts = {occupants[0], occupants[1], occupants[1], occupants[2], occupants[2], key};
    addresses = {relocation_address(trial, 0, 1), relocation_address(trial, 1, 1), relocation_address(trial, 1, 2),
                 relocation_address(trial, 2, 1), relocation_address(trial, 2, 2), relocation_address(trial, 3, 1)};
`ifdef GESSO_ABI_W4
    // Way 3 copies of occupants 1 to 3
    hosts = {hosts, occupants[1], occupants[2], occupants[3], occupants[3], occupants[3]};
    addresses = {addresses, relocation_address(trial, 1, 3), relocation_address(trial, 2, 3),
                 relocation_address(trial, 3, 1), relocation_address(trial, 3, 2), relocation_address(trial, 3, 3)};
`endif
    foreach (hosts[i]) expect_bound(hosts[i], addresses[i]);
    checkpoint($sformatf("relocation to way 0, trial %0d", trial));
    release_all(hosts, addresses);
  endtask

  // Three occupants whose next slots lead round in a circle: X in way 0 moves on to P's slot, P to Y's and Y back
  // to X's. Each also has an exit (Z, F and G), so a walk that draws again at a slot of its own path always ends in
  // a free slot, while a walk that goes round the circle moves bindings into slots of other keys.
  task automatic relocation_circle(int trial, output host_t hosts[$], output logic [31:0] addresses[$],
                                   input bit install_key = 1);
    host_t key;
    host_t x;
    host_t p;
    host_t y;
    host_t f;
    host_t g;
    host_t z;
`ifdef GESSO_ABI_W4
    host_t r;
`endif
    logic [8:0] k[WAYS];
    int vlan;
    bit usable;

    vlan = 340 + trial;
    for (int attempt = 0; attempt < 16; attempt++) begin
      key = random_host(13, vlan);
      for (int w = 0; w < WAYS; w++) k[w] = slot_index(key, w);
`ifdef GESSO_ABI_W4
      // X, P and Y also take the new key's way 3 slot, which R holds; every other slot of R is on the circle
      x = solved_host(14, vlan, k, 4'b1011);
      p = solved_host(15, vlan, k, 4'b1110);
      y = solved_host(16, vlan, k, 4'b1101);
      r = solved_host(21, vlan, k, 4'b1111);
`else
      x = slot_host(14, vlan, 0, k[0], 1, k[1]);
      p = slot_host(15, vlan, 1, k[1], 2, k[2]);
      y = slot_host(16, vlan, 2, k[2], 0, k[0]);
`endif
      f = slot_host(17, vlan, 0, slot_index(p, 0));
      g = slot_host(18, vlan, 1, slot_index(y, 1));
      z = slot_host(19, vlan, 2, slot_index(x, 2));
      usable = slots_free({key, x, p, y, f, g, z});
      if (usable) break;
    end
    checks++;
    if (!usable) fail("circle relocation setup: no key set gives distinct free slots");

    // X, F, then P behind F, G behind a spare address, Y behind X and G, Z behind two spares
    bind_address(x, relocation_address(trial, 1, 1));
    bind_address(f, relocation_address(trial, 4, 1));
    bind_address(p, relocation_address(trial, 2, 1));
    bind_address(g, relocation_address(trial, 5, 0));
    bind_address(g, relocation_address(trial, 5, 1));
    bind_address(y, relocation_address(trial, 3, 1));
    for (int a = 0; a < WAYS; a++) bind_address(z, relocation_address(trial, 6, a));
    release_address(g, relocation_address(trial, 5, 0));
    release_address(z, relocation_address(trial, 6, 0));
    release_address(z, relocation_address(trial, 6, 1));
`ifdef GESSO_ABI_W4
    // Z keeps only its way 2 copy; R goes in behind X, P and Y
    release_address(z, relocation_address(trial, 6, 3));
    bind_address(r, relocation_address(trial, 8, 1));
`endif
    settle(0);
    checks++;
    if (model.slot_owner(0, k[0]) < 0 || model.slot_owner(1, k[1]) < 0 || model.slot_owner(2, k[2]) < 0
        || model.slot_owner(2, slot_index(x, 2)) < 0 || model.slot_owner(0, slot_index(p, 0)) < 0
        || model.slot_owner(1, slot_index(y, 1)) < 0)
      fail("circle relocation setup: a planned slot is free");
`ifdef GESSO_ABI_W4
    if (model.slot_owner(3, k[3]) < 0) fail("circle relocation setup: the way 3 slot is free");
`endif

    hosts = {x, p, y, f, g, z, key};
    addresses = {relocation_address(trial, 1, 1), relocation_address(trial, 2, 1), relocation_address(trial, 3, 1),
                 relocation_address(trial, 4, 1), relocation_address(trial, 5, 1), relocation_address(trial, 6, 2),
                 relocation_address(trial, 7, 1)};
`ifdef GESSO_ABI_W4
    hosts.push_back(r);
    addresses.push_back(relocation_address(trial, 8, 1));
`endif
    if (install_key) begin
      bind_address(key, relocation_address(trial, 7, 1));
      settle(0);
      foreach (hosts[i]) expect_bound(hosts[i], addresses[i]);
      checkpoint($sformatf("circle relocation, trial %0d", trial));
    end
  endtask

  // A key whose three slots are held by three hosts with an address in each of their own ways: every walk runs
  // into its own path, fails and leaves every binding in place
  task automatic relocation_dead_end();
    host_t key;
    host_t holders[WAYS];
    logic [127:0] address;
    logic [31:0] status;
    expected_event_t record;
    int vlan;
    bit usable;

    vlan = 360;
    for (int attempt = 0; attempt < 16; attempt++) begin
      key = random_host(20, vlan);
      for (int w = 0; w < WAYS; w++) holders[w] = slot_host(14 + w, vlan, w, slot_index(key, w));
      usable = slots_free({key, holders[0], holders[1], holders[2]});
`ifdef GESSO_ABI_W4
      usable = usable && slots_free({holders[3]});
`endif
      if (usable) break;
    end
    checks++;
    if (!usable) fail("dead-end relocation setup: no key set gives distinct free slots");
    for (int w = 0; w < WAYS; w++)
      for (int a = 0; a < WAYS; a++) bind_address(holders[w], relocation_address(20, w, a));
    settle(0);

    // Software install of an IPv6 binding, so that the event carries a full address and a lease
    address = 128'h2001_0db8_5a5a_0000_0000_0000_0000_0000 | {random32(), random32(), random32()};
    address[127:120] = 8'hfd;
    table_command(TABLE_INSTALL, key.mac, 12'(vlan), 5'(key.port), 1, address, 32'd7200, 0, 0, status);
    checks++;
    if (!status[29] || status[30])
      fail($sformatf("install into a dead end: TBL_CMD reads 0x%08h, expected fail set and hit clear", status));
    record = model.event_record(EVENT_LEARN_FAIL, key.mac, 12'(vlan), 5'(key.port), 1, address);
    record.a_mask[111:80] = '1;
    record.a[111:80] = 32'd7200;
    record.a_mask[5] = 1;
    record.what = "dead-end learn fail";
    model.push_event(record);
    model.count(COUNT_LEARN_FAIL);
    void'(send(abi_frames::ipv6_frame(key.port, vlan, key.mac, address, 128'h1), REASON_NO_BINDING));
    for (int w = 0; w < WAYS; w++)
      for (int a = 0; a < WAYS; a++) expect_bound(holders[w], relocation_address(20, w, a));
    checkpoint("dead-end relocation");
    for (int w = 0; w < WAYS; w++)
      for (int a = 0; a < WAYS; a++) begin
        release_address(holders[w], relocation_address(20, w, a));
`ifdef GESSO_ABI_W4
        // Sixteen releases in a row would overrun the four-entry learn queue
        send_idle(4);
`endif
      end
    settle(0);
  endtask

  // A release and two renewals whose learn requests queue behind a walk of two moves or more. A header of the new
  // key accepted 9 clk_pkt cycles or more after its ACK would see the binding without relocation, so NO_BINDING for
  // the header right behind the three requests shows that the walk still runs after they were decided.
  task automatic relocation_with_requests();
    host_t hosts[$];
    logic [31:0] addresses[$];
    host_t key;
    int tags[$];
    int copies;
    int entry;
    logic [31:0] xids[3];

    relocation_circle(8, hosts, addresses, 0);
    key = hosts[6];
    relocation_xid++;
    void'(send(abi_frames::dhcp_frame(key.port, key.vlan, key.mac, 0, DHCP_REQUEST, relocation_xid, key.mac, 0, 0, 1,
                                      addresses[6]), REASON_DHCP_CLIENT));
    for (int i = 1; i <= 2; i++) begin
      xids[i] = ++relocation_xid;
      void'(send(abi_frames::dhcp_frame(hosts[i].port, hosts[i].vlan, hosts[i].mac, 0, DHCP_REQUEST, xids[i],
                                        hosts[i].mac, addresses[i]), REASON_DHCP_CLIENT));
    end
    settle(0);

    // ACK of the new key, then the release of X and the renewals of P and Y in the next three cycles
    void'(send(abi_frames::dhcp_frame(SERVER_PORT, key.vlan, SERVER_MAC, 1, DHCP_ACK, relocation_xid - 2, key.mac, 0,
                                      addresses[6], 0, 0, 1, 86400), REASON_DHCP_SERVER_OK));
    release_address(hosts[0], addresses[0]);
    for (int i = 1; i <= 2; i++)
      void'(send(abi_frames::dhcp_frame(SERVER_PORT, hosts[i].vlan, SERVER_MAC, 1, DHCP_ACK, xids[i], hosts[i].mac,
                                        addresses[i], addresses[i], 0, 0, 1, 600), REASON_DHCP_SERVER_OK));
    tags.push_back(send(abi_frames::ipv4_frame(key.port, key.vlan, key.mac, addresses[6], 32'h0a63_0001)));
    drain();
    checks++;
    if (observed_reason[tags[0]] != REASON_NO_BINDING)
      fail($sformatf("walk not shown in progress: the new key's header behind the requests got %s",
                     reason_name(observed_reason[tags[0]])));
    settle(0);

    // No copy of X is left, and every copy of P and Y carries the renewed lease
    count_copies(hosts[0], addresses[0], 0, 0, copies, "released binding");
    checks++;
    if (copies != 0) fail($sformatf("%0d copies of the binding released during the walk remain", copies));
    for (int i = 1; i <= 2; i++) begin
      entry = -1;
      foreach (model.entries[e])
        if (!model.entries[e].retired && model.key_equal(model.entries[e], hosts[i].mac, 12'(hosts[i].vlan),
                                                         5'(hosts[i].port))) entry = e;
      count_copies(hosts[i], addresses[i], model.entries[entry].expiry_low, model.entries[entry].expiry_high, copies,
                   "binding renewed during the walk");
      checks++;
      if (copies == 0) fail("a binding renewed during the walk has no copy");
    end
    void'(send(abi_frames::ipv4_frame(hosts[0].port, hosts[0].vlan, hosts[0].mac, addresses[0], 32'h0a63_0001),
               REASON_NO_BINDING));
    for (int i = 1; i < 7; i++) expect_bound(hosts[i], addresses[i]);
    checkpoint("requests during a walk");
    hosts.delete(0);
    addresses.delete(0);
    release_all(hosts, addresses);
  endtask

  // Model entry of a binding
  function automatic int binding_entry(host_t host, logic [31:0] address);
    int found;
    found = -1;
    foreach (model.entries[e])
      if (model.key_equal(model.entries[e], host.mac, 12'(host.vlan), 5'(host.port))
          && model.entries[e].address == {96'h0, address}) found = e;
    return found;
  endfunction

  // The walk's first move writes its copy with a double error, while the three exit hosts of the circle are checked
  // in turn, so that a check finds the copy uncorrectable and retires it while the walk still runs. The interface
  // leaves open whether the walk then stops or completes, so either outcome is taken as long as the events, the
  // counters and the other bindings agree with it. The exit that moved first must have lost its binding, because the
  // next move overwrites the original before the retire of the copy is written.
  task automatic relocation_copy_error();
    host_t hosts[$];
    logic [31:0] addresses[$];
    host_t key;
    logic [31:0] value;
    logic [127:0] a;
    logic [127:0] b;
    expected_event_t record;
    int copy_way[3];
    int hit;
    int failed;
    int entry;

    relocation_circle(9, hosts, addresses, 0);
    key = hosts[6];
    set_ctrl(0);
    relocation_xid++;
    void'(send(abi_frames::dhcp_frame(key.port, key.vlan, key.mac, 0, DHCP_REQUEST, relocation_xid, key.mac, 0, 0, 1,
                                      addresses[6]), REASON_DHCP_CLIENT));
    checkpoint("walk with an uncorrectable copy, setup");

    // The model is told that any exit may be gone from now on, and BINDINGS gets a slack of one until the
    // releases, because the exit that moves first is drawn by the walk. Exits F, G and Z sit in ways 0, 1 and 2
    // and move to the lowest of their free ways.
    for (int e = 0; e < 3; e++) begin
      copy_way[e] = e == 0 ? 1 : 0;
      entry = binding_entry(hosts[3 + e], addresses[3 + e]);
      model.entries[entry].retired = 1;
      model.entries[entry].out_low = core_cycles;
      model.entries[entry].out_high = core_cycles + 64'd1_000_000_000;
      model.retired_entries++;
    end
    model.bindings_slack++;

    // Error on the first move
    reg_write(REG_INJECT, {14'h0, 1'b1, 7'd31, 1'b1, 7'd30, 1'b0, 1'b1});
    void'(send(abi_frames::dhcp_frame(SERVER_PORT, key.vlan, SERVER_MAC, 1, DHCP_ACK, relocation_xid, key.mac, 0,
                                      addresses[6], 0, 0, 1, 86400), REASON_DHCP_SERVER_OK));
    for (int i = 0; i < 45; i++)
      void'(send(abi_frames::ipv4_frame(hosts[3 + i % 3].port, hosts[3 + i % 3].vlan, hosts[3 + i % 3].mac,
                                        addresses[3 + i % 3], 32'h0a63_0001), -1));
    settle(0);

    // Events and counters
    hit = -1;
    failed = 0;
    reg_read(REG_EVQ_COUNT, value);
    for (int i = 0; i < value[7:1]; i++) begin
      read_event(a, b);
      if (a[3:0] == EVENT_ECC_ERROR && hit < 0) begin
        for (int e = 0; e < 3; e++)
          if (b[19:17] == 3'(copy_way[e]) && b[16:8] == slot_index(hosts[3 + e], copy_way[e]) && b[20] == 0) hit = e;
        if (hit < 0) fail($sformatf("copy error: ECC_ERROR names no exit's copy slot: %s", event_text(a, b)));
      end else if (a[3:0] == EVENT_LEARN_FAIL && !failed) begin
        failed = 1;
        record = model.event_record(EVENT_LEARN_FAIL, key.mac, 12'(key.vlan), 5'(key.port), 0, {96'h0, addresses[6]});
        record.a_mask[111:80] = '1;
        record.a[111:80] = 86400;
        checks++;
        if (((a ^ record.a) & record.a_mask) != 0 || ((b ^ record.b) & record.b_mask) != 0)
          fail($sformatf("copy error: LEARN_FAIL with wrong fields: %s", event_text(a, b)));
      end else begin
        fail($sformatf("copy error: unexpected event %s", event_text(a, b)));
      end
    end
    checks++;
    if (hit < 0) fail("copy error: no ECC_ERROR for the copy");
    model.events.delete();
    model.events_queued = 0;
    reg_read(REG_COUNTERS + 12'(4 * COUNT_ECC_FATAL), value);
    expect_equal(value, 1, "copy error: CNT_ECC_UNCORRECTABLE");
    model.count_cleared(COUNT_ECC_FATAL);
    reg_read(REG_COUNTERS + 12'(4 * COUNT_LEARN_FAIL), value);
    expect_equal(value, failed, "copy error: CNT_LEARN_FAIL against the LEARN_FAIL event");
    model.count_cleared(COUNT_LEARN_FAIL);
    if (failed) $display("%0t ps: copy error: exit %0d moved first and lost its copy, the walk stopped", $time, hit);
    else $display("%0t ps: copy error: exit %0d moved first and lost its copy, the walk placed the key", $time, hit);

    // Bindings after the walk
    for (int e = 0; e < 3; e++) begin
      entry = binding_entry(hosts[3 + e], addresses[3 + e]);
      if (e == hit) model.entries[entry].out_high = core_cycles;
      else model.entries[entry].retired = 0;
    end
    if (failed) begin
      entry = binding_entry(key, addresses[6]);
      model.entries[entry].retired = 1;
      model.entries[entry].out_low = core_cycles;
      model.entries[entry].out_high = core_cycles;
      model.retired_entries++;
    end
    void'(send(abi_frames::ipv4_frame(key.port, key.vlan, key.mac, addresses[6], 32'h0a63_0001),
               failed ? REASON_NO_BINDING : REASON_BOUND));
    for (int i = 0; i < 6; i++) begin
      if (hit < 0 || i != 3 + hit) expect_bound(hosts[i], addresses[i]);
      else void'(send(abi_frames::ipv4_frame(hosts[i].port, hosts[i].vlan, hosts[i].mac, addresses[i], 32'h0a63_0001),
                      REASON_NO_BINDING));
    end
    checkpoint("walk with an uncorrectable copy");

    // Releases
    if (hit >= 0) begin
      hosts.delete(3 + hit);
      addresses.delete(3 + hit);
    end
    release_all(hosts, addresses);
    model.bindings_slack--;
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
    checkpoint("walk with an uncorrectable copy, released");
  endtask

`ifdef GESSO_ABI_W4
  // Way of slot j of the line in relocation_revisit: ways 1, 3 and 2 in turn
  function automatic int line_way(int j);
    case (((j % 3) + 3) % 3)
      0: return 1;
      1: return 3;
      default: return 2;
    endcase
  endfunction
`else
  // Way of slot j of the line in relocation_revisit: ways 1 and 2 in turn
  function automatic int line_way(int j);
    return j % 2 == 1 ? 1 : 2;
  endfunction
`endif

  // A slot that no binding holds and that the case has not planned yet
  function automatic bit slot_unused(int way, logic [8:0] index, logic [10:0] planned[$]);
    logic [10:0] slot;
    slot = {2'(way), index};
    return !(slot inside {planned}) && model.slot_owner(way, index) < 0;
  endfunction

  // A host on the given slots whose slot in the remaining way is unused. Each solution starts from another random
  // MAC, and its slot in the remaining way varies with it.
  function automatic bit draw_host(int port, int vlan, logic [8:0] indices[WAYS], logic [WAYS-1:0] ways, int way,
                                   logic [10:0] planned[$], output host_t host);
    for (int i = 0; i < 32; i++) begin
      host = solved_host(port, vlan, indices, ways);
      if (slot_unused(way, slot_index(host, way), planned)) return 1;
    end
    return 0;
  endfunction

  // Installs of a key that has no room, each with a lease clock pulse soon after the command, then lookups of every
  // binding of the case. The holder's spare binding has a one-second lease, which each pulse lets lapse while the
  // walk runs. Every install must fail.
  task automatic revisit_installs(host_t key, host_t holder, host_t hosts[$], logic [31:0] addresses[$],
                                  int installs);
    // Above the gap to the write that restores TICK_DIV (82 core cycles) and below the count since the last pulse
    // (351 or more), so that each pulse ticks exactly once
    localparam logic [31:0] PULSE_DIV = 32'd150;
    logic [31:0] status;
    int polls;
    int slack;

    reg_write(REG_TBL_MAC_LO, key.mac[31:0]);
    reg_write(REG_TBL_MAC_HI, {16'h0, key.mac[47:32]});
    reg_write(REG_TBL_KEY, {11'h0, 5'(key.port), 4'h0, 12'(key.vlan)});
    reg_write(REG_TBL_LEASE, 32'd86400);
    reg_write(REG_TBL_ADDR0, relocation_address(21, 41, 1));
    for (int i = 1; i < 4; i++) reg_write(REG_TBL_ADDR0 + 12'(4 * i), 32'h0);
    for (int install = 0; install < installs; install++) begin
      reg_write(REG_TBL_CMD, {30'h0, 2'(TABLE_INSTALL)});
      reg_write(REG_TICK_DIV, PULSE_DIV);
      reg_write(REG_TICK_DIV, 32'(DEFAULT_TICK - 1));
      model.second_pulse(core_cycles);

      // The spare binding's renewal waits in the learn queue until the walk ends. It is expired, so the model
      // takes the renewal as an install over it and widens the slack of BINDINGS, which stays exact with aging off.
      slack = model.bindings_slack;
      if (install < installs - 1) bind_address(holder, relocation_address(21, 0, 2), 32'd1);
      polls = 0;
      do begin
        reg_read(REG_TBL_CMD, status);
        polls++;
      end while (status[31] && polls < 200);
      checks++;
      if (status[31] || !status[29] || status[30])
        fail($sformatf("walk back to its first slot, install %0d: TBL_CMD reads 0x%08h, expected fail set, hit clear",
                       install, status));
      model.count(COUNT_LEARN_FAIL);
      drain();
      model.bindings_slack = slack;
    end
    expect_seconds("walk back to its first slot, lease clock pulses");

    // Lookups after the installs
    foreach (hosts[i]) expect_bound(hosts[i], addresses[i]);
    void'(send(abi_frames::ipv4_frame(holder.port, holder.vlan, holder.mac, relocation_address(21, 0, 2),
                                      32'h0a63_0001), REASON_ADDRESS_MISMATCH));
    void'(send(abi_frames::ipv4_frame(key.port, key.vlan, key.mac, relocation_address(21, 41, 1), 32'h0a63_0001),
               REASON_NO_BINDING));
    checkpoint("walk back to its first slot");
  endtask

`ifdef GESSO_ABI_W4
  // A walk that starts at the new key's way 0 slot A and draws A again at its 15th slot. Every host of a line
  // holds its own slot and has A and its two neighbours' slots, so a walk that has entered the line through A can
  // only go on along it, and its 15th host always has A. Each end of the line points back onto the line, where the
  // likeliest walks stop at exactly 15 slots. The key's other slots belong to a host with an address in each of
  // its ways, where a walk stops after four slots.
  //
  // No slot is free, so every install must fail. The holder of A also holds a spare slot with a one-second lease,
  // which a TICK_DIV pulse lets lapse while the walk runs. A walk that took A again as its 16th slot would find the
  // spare slot free and place the key. Only about one install in five starts at A and draws A before a slot further
  // on, so we repeat the install.
  task automatic relocation_revisit();
    localparam int FIRST = -13;
    localparam int LAST = 14;
    localparam int INSTALLS = 24;
    localparam int PORT = 22;
    localparam int VLAN = 380;
    host_t key;
    host_t holder;
    host_t clique;
    host_t line[LAST - FIRST + 1];
    logic [8:0] slot[LAST - FIRST + 1];
    logic [8:0] start;
    logic [8:0] spare;
    logic [8:0] indices[WAYS];
    logic [10:0] planned[$];
    host_t hosts[$];
    logic [31:0] addresses[$];
    int owner;
    bit usable;

    usable = 0;
    for (int attempt = 0; attempt < 16 && !usable; attempt++) begin
      usable = 1;
      planned.delete();

      // The new key and the host of its other slots
      key = random_host(PORT, VLAN);
      for (int w = 0; w < WAYS; w++) begin
        indices[w] = slot_index(key, w);
        usable = usable && slot_unused(w, indices[w], planned);
        planned.push_back({2'(w), indices[w]});
      end
      start = indices[0];
      usable = usable && draw_host(PORT, VLAN, indices, 4'b1110, 0, planned, clique);
      planned.push_back({2'd0, slot_index(clique, 0)});

      // Line, from slots 0 and 1 both ways
      for (int j = 0; j <= 1; j++) begin
        for (int i = 0; i < 32; i++) begin
          slot[j - FIRST] = 9'(random32());
          if (slot_unused(line_way(j), slot[j - FIRST], planned)) break;
        end
        usable = usable && slot_unused(line_way(j), slot[j - FIRST], planned);
        planned.push_back({2'(line_way(j)), slot[j - FIRST]});
      end
      for (int j = 1; j < LAST && usable; j++) begin
        indices[0] = start;
        indices[line_way(j - 1)] = slot[j - 1 - FIRST];
        indices[line_way(j)] = slot[j - FIRST];
        usable = draw_host(PORT, VLAN, indices, 4'(1 | (1 << line_way(j - 1)) | (1 << line_way(j))), line_way(j + 1),
                           planned, line[j - FIRST]);
        slot[j + 1 - FIRST] = slot_index(line[j - FIRST], line_way(j + 1));
        planned.push_back({2'(line_way(j + 1)), slot[j + 1 - FIRST]});
      end
      for (int j = 0; j > FIRST && usable; j--) begin
        indices[0] = start;
        indices[line_way(j)] = slot[j - FIRST];
        indices[line_way(j + 1)] = slot[j + 1 - FIRST];
        usable = draw_host(PORT, VLAN, indices, 4'(1 | (1 << line_way(j)) | (1 << line_way(j + 1))), line_way(j - 1),
                           planned, line[j - FIRST]);
        slot[j - 1 - FIRST] = slot_index(line[j - FIRST], line_way(j - 1));
        planned.push_back({2'(line_way(j - 1)), slot[j - 1 - FIRST]});
      end
      if (!usable) continue;

      // The ends point back to slots 6 and -2, in the ways of slots 15 and -14. Four slots belong to a key only
      // if four parity bits of their indices agree, and along the line these repeat every three slots, so A and any
      // three line slots of different ways belong to one.
      indices[0] = start;
      indices[line_way(LAST - 1)] = slot[LAST - 1 - FIRST];
      indices[line_way(LAST)] = slot[LAST - FIRST];
      indices[line_way(6)] = slot[6 - FIRST];
      line[LAST - FIRST] = solved_host(PORT, VLAN, indices, 4'b1111);
      indices[line_way(-2)] = slot[-2 - FIRST];
      indices[line_way(FIRST)] = slot[0];
      indices[line_way(FIRST + 1)] = slot[1];
      line[0] = solved_host(PORT, VLAN, indices, 4'b1111);

      // Holder of A, with slots 0 and 1 of the line and the spare slot
      indices[line_way(0)] = slot[0 - FIRST];
      indices[line_way(1)] = slot[1 - FIRST];
      usable = draw_host(PORT, VLAN, indices, 4'(1 | (1 << line_way(0)) | (1 << line_way(1))), line_way(2), planned,
                         holder);
      spare = slot_index(holder, line_way(2));
    end
    checks++;
    if (!usable) fail("walk back to its first slot, setup: no key set gives distinct free slots");

    // The holder takes A first. The line follows by way, so that each host finds its lower ways held, and the
    // spare slot comes last.
    set_ctrl(0);
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_INSTALL) & ~(16'h1 << EVENT_LEARN_FAIL) & ~(16'h1 << EVENT_RETIRE));
    hosts = {holder};
    addresses = {relocation_address(21, 0, 1)};
    for (int w = 1; w < WAYS; w++)
      for (int j = FIRST; j <= LAST; j++)
        if (line_way(j) == w) begin
          hosts.push_back(line[j - FIRST]);
          addresses.push_back(relocation_address(21, j - FIRST + 1, 1));
        end
    for (int a = 0; a < WAYS; a++) begin
      hosts.push_back(clique);
      addresses.push_back(relocation_address(21, 40, a));
    end
    foreach (hosts[i]) bind_address(hosts[i], addresses[i]);
    bind_address(holder, relocation_address(21, 0, 2), 32'd1);
    settle(0);
    checks++;
    for (int j = FIRST; j <= LAST; j++) begin
      owner = model.slot_owner(line_way(j), slot[j - FIRST]);
      if (owner < 0 || model.entries[owner].mac != line[j - FIRST].mac)
        fail($sformatf("walk back to its first slot, setup: line slot %0d is not its host's", j));
    end
    owner = model.slot_owner(0, start);
    if (owner < 0 || model.entries[owner].mac != holder.mac) fail("walk back to its first slot, setup: A is not held");
    owner = model.slot_owner(line_way(2), spare);
    if (owner < 0 || model.entries[owner].mac != holder.mac)
      fail("walk back to its first slot, setup: the spare slot is not held");
    for (int w = 1; w < WAYS; w++)
      if (model.slot_owner(w, slot_index(key, w)) < 0)
        fail($sformatf("walk back to its first slot, setup: way %0d of the new key is free", w));

    revisit_installs(key, holder, hosts, addresses, INSTALLS);
    hosts.push_back(holder);
    addresses.push_back(relocation_address(21, 0, 2));
    release_all(hosts, addresses);
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_INSTALL));
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
  endtask
`else
  // A walk that starts at the new key's way 0 slot A and draws A again at its 15th slot. The holder of A has the
  // first line slot and a spare slot. Every host of the line holds its own slot and has A and the next host's slot,
  // and the last host has the one before it instead, so a walk on the line can only go on along it. A walk from A
  // straight onto the line holds 15 slots at the last host, where A is all that is left, and one through the spare
  // slot holds 15 a host earlier, where A is one of two draws. The key's other slots belong to a host with an
  // address in each of its ways, where a walk stops after a few slots.
  //
  // No slot is free, so every install must fail. The spare slot holds the holder's second address with a
  // one-second lease, which the pulse of each install lets lapse while the walk runs. A walk that took A again would
  // find the spare slot free and place the key. About one install in four starts at A and draws A at its 15th slot,
  // so we repeat the install.
  task automatic relocation_revisit();
    localparam int LINE = 14;
    localparam int INSTALLS = 16;
    localparam int PORT = 22;
    localparam int VLAN = 380;
    host_t key;
    host_t holder;
    host_t clique;
    host_t line[1:LINE];
    logic [8:0] slot[1:LINE];
    logic [8:0] spare;
    logic [8:0] indices[WAYS];
    logic [10:0] planned[$];
    host_t hosts[$];
    logic [31:0] addresses[$];
    int owner;
    bit usable;

    usable = 0;
    for (int attempt = 0; attempt < 16 && !usable; attempt++) begin
      usable = 1;
      planned.delete();

      // The new key and the host of its other slots
      key = random_host(PORT, VLAN);
      for (int w = 0; w < WAYS; w++) begin
        indices[w] = slot_index(key, w);
        usable = usable && slot_unused(w, indices[w], planned);
        planned.push_back({2'(w), indices[w]});
      end
      usable = usable && draw_host(PORT, VLAN, indices, 3'b110, 0, planned, clique);
      planned.push_back({2'd0, slot_index(clique, 0)});

      // Line slots, then the spare slot
      for (int j = 1; j <= LINE; j++) begin
        for (int i = 0; i < 32; i++) begin
          slot[j] = 9'(random32());
          if (slot_unused(line_way(j), slot[j], planned)) break;
        end
        usable = usable && slot_unused(line_way(j), slot[j], planned);
        planned.push_back({2'(line_way(j)), slot[j]});
      end
      for (int i = 0; i < 32; i++) begin
        spare = 9'(random32());
        if (slot_unused(2, spare, planned)) break;
      end
      usable = usable && slot_unused(2, spare, planned);
    end
    checks++;
    if (!usable) fail("walk back to its first slot, setup: no key set gives distinct free slots");

    // Holder of A, then the line
    indices[0] = slot_index(key, 0);
    indices[1] = slot[1];
    indices[2] = spare;
    holder = solved_host(PORT, VLAN, indices, 3'b111);
    for (int j = 1; j <= LINE; j++) begin
      indices[line_way(j)] = slot[j];
      indices[line_way(j + 1)] = j < LINE ? slot[j + 1] : slot[j - 1];
      line[j] = solved_host(PORT, VLAN, indices, 3'b111);
    end

    // The holder takes A first. The line follows by way, so that each host finds its lower ways held, and the
    // spare slot comes last.
    set_ctrl(0);
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_INSTALL) & ~(16'h1 << EVENT_LEARN_FAIL) & ~(16'h1 << EVENT_RETIRE));
    hosts = {holder};
    addresses = {relocation_address(21, 0, 1)};
    for (int w = 1; w < WAYS; w++)
      for (int j = 1; j <= LINE; j++)
        if (line_way(j) == w) begin
          hosts.push_back(line[j]);
          addresses.push_back(relocation_address(21, j, 1));
        end
    for (int a = 0; a < WAYS; a++) begin
      hosts.push_back(clique);
      addresses.push_back(relocation_address(21, 40, a));
    end
    foreach (hosts[i]) bind_address(hosts[i], addresses[i]);
    bind_address(holder, relocation_address(21, 0, 2), 32'd1);
    settle(0);
    checks++;
    for (int j = 1; j <= LINE; j++) begin
      owner = model.slot_owner(line_way(j), slot[j]);
      if (owner < 0 || model.entries[owner].mac != line[j].mac)
        fail($sformatf("walk back to its first slot, setup: line slot %0d is not its host's", j));
    end
    owner = model.slot_owner(0, slot_index(key, 0));
    if (owner < 0 || model.entries[owner].mac != holder.mac) fail("walk back to its first slot, setup: A is not held");
    owner = model.slot_owner(2, spare);
    if (owner < 0 || model.entries[owner].mac != holder.mac)
      fail("walk back to its first slot, setup: the spare slot is not held");
    for (int w = 1; w < WAYS; w++)
      if (model.slot_owner(w, slot_index(key, w)) < 0)
        fail($sformatf("walk back to its first slot, setup: way %0d of the new key is free", w));

    revisit_installs(key, holder, hosts, addresses, INSTALLS);
    hosts.push_back(holder);
    addresses.push_back(relocation_address(21, 0, 2));
    release_all(hosts, addresses, 1);
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_INSTALL));
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
  endtask
`endif

  task automatic relocation_cases();
    host_t hosts[$];
    logic [31:0] addresses[$];
    for (int trial = 0; trial < 3; trial++) relocation_to_way_zero(trial);
    for (int trial = 0; trial < 4; trial++) begin
      relocation_circle(trial, hosts, addresses);
      release_all(hosts, addresses);
    end
    relocation_dead_end();
    relocation_with_requests();
    relocation_copy_error();
    relocation_revisit();
  endtask

  // Rate limiter

  task automatic test_rate();
    int unused;
`ifdef GESSO_ABI_W4
    logic [47:0] keys[8];
`else
    logic [47:0] keys[6];
`endif
    logic [8:0] key_index[WAYS];
    logic [10:0] planned[$];
    bit usable;
    int relocation_order[5] = '{1, 2, 4, 5, 3};
    int tags[$];
    int passed;
    logic [47:0] mac;
    abi_frame frame;
    int class_burst[3] = '{2, 3, 1};
    int class_period[3] = '{400, 550, 750};
    string class_names[3] = '{"ARP", "ND", "DHCP"};
    int class_tags[3][$];
    int class_sent[3];
    int class_passed[3];
    longint class_first[3];
    longint class_last[3];
    longint window;
    longint low;
    longint high;
    string text;

    set_trust(24'(1) << SERVER_PORT);
    bind_hosts(4, 6, 1, 1);
    mac = host_mac(4, 1);

    // Buckets without refill
    set_rate(CLASS_LIMIT_ARP, 3, 0);
    for (int i = 0; i < 5; i++)
      unused = send(abi_frames::arp_frame(4, 104, mac, mac, host_ip(4, 1), 32'h0a63_0001), i < 3 ? REASON_BOUND
                                                                                    : REASON_RATE_LIMIT);
    unused = send(abi_frames::ipv4_frame(4, 104, mac, host_ip(4, 1), 32'h0a63_0001), REASON_BOUND);
    for (int i = 0; i < 2; i++)
      unused = send(abi_frames::arp_frame(5, 105, host_mac(5, 1), host_mac(5, 1), host_ip(5, 1), 32'h0a63_0001), REASON_BOUND);
    for (int i = 0; i < 3; i++) begin
      frame = abi_frames::arp_frame(5, 105, host_mac(5, 1), host_mac(5, 1), host_ip(5, 1), 32'h0a63_0001);
      frame.length = 30;
      unused = send(frame, REASON_MALFORMED);
    end
    unused = send(abi_frames::arp_frame(5, 105, host_mac(5, 1), host_mac(5, 1), host_ip(5, 1), 32'h0a63_0001), REASON_BOUND);
    unused = send(abi_frames::arp_frame(5, 105, host_mac(5, 1), host_mac(5, 1), host_ip(5, 1), 32'h0a63_0001),
                  REASON_RATE_LIMIT);
    for (int i = 0; i < 5; i++)
      unused = send(abi_frames::arp_frame(SERVER_PORT, 5, host_mac(9, 9), host_mac(9, 9), 32'h0a09_0909, 32'h0a63_0001),
                    REASON_NONE);
    for (int i = 0; i < 2; i++)
      unused = send(abi_frames::arp_frame(4, 104, mac, host_mac(4, 2), host_ip(4, 1), 32'h0a63_0001), REASON_RATE_LIMIT);
    checkpoint("rate arp");

    set_rate(CLASS_LIMIT_ND, 2, 0);
    for (int i = 0; i < 3; i++)
      unused = send(abi_frames::nd_frame(4, 104, mac, host_ip6(4, 1), 135, host_ip6(4, 9)), i < 2 ? REASON_ADDRESS_MISMATCH
                                                                                      : REASON_RATE_LIMIT);
    unused = send(abi_frames::ipv6_frame(4, 104, mac, host_ip6(4, 1), 128'h1), REASON_ADDRESS_MISMATCH);
    set_rate(CLASS_LIMIT_DHCP, 1, 0);
    unused = send(abi_frames::dhcp_frame(6, 106, host_mac(6, 3), 0, DHCP_REQUEST, 32'h0606_0001, host_mac(6, 3), 0, 0, 1,
                             host_ip(6, 3)), REASON_DHCP_CLIENT);
    unused = send(abi_frames::dhcp_frame(6, 106, host_mac(6, 4), 0, DHCP_REQUEST, 32'h0606_0002, host_mac(6, 4), 0, 0, 1,
                             host_ip(6, 4)), REASON_RATE_LIMIT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 106, SERVER_MAC, 1, DHCP_ACK, 32'h0606_0001, host_mac(6, 3), 0,
                             host_ip(6, 3)), REASON_DHCP_SERVER_OK);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 106, SERVER_MAC, 1, DHCP_ACK, 32'h0606_0002, host_mac(6, 4), 0,
                             host_ip(6, 4)), REASON_DHCP_SERVER_OK);
    unused = send(abi_frames::dhcp_frame(6, 106, SERVER_MAC, 1, DHCP_OFFER, 32'h0606_0003, host_mac(6, 4), 0, host_ip(6, 4)),
                  REASON_DHCP_SERVER);
    settle(0);
    unused = send_ipv4(6, 3, REASON_BOUND);
    unused = send_ipv4(6, 4, REASON_NO_BINDING);
    checkpoint("rate nd and dhcp");

    // Rewriting the register refills every bucket of its class
    set_rate(CLASS_LIMIT_ARP, 3, 0);
    for (int i = 0; i < 4; i++)
      unused = send(abi_frames::arp_frame(4, 104, mac, mac, host_ip(4, 1), 32'h0a63_0001), i < 3 ? REASON_BOUND
                                                                                    : REASON_RATE_LIMIT);
    checkpoint("rate rewrite");

    // Refill every 300 core cycles, burst 2
    set_rate(CLASS_LIMIT_ARP, 2, 300);
    for (int i = 0; i < 6; i++) begin
      unused = send(abi_frames::arp_frame(4, 104, mac, mac, host_ip(4, 1), 32'h0a63_0001), REASON_BOUND);
      send_idle(150);
    end
    send_idle(400);
    tags.delete();
    for (int i = 0; i < 12; i++) tags.push_back(send(abi_frames::arp_frame(4, 104, mac, mac, host_ip(4, 1), 32'h0a63_0001)));
    drain();
    passed = 0;
    foreach (tags[i]) if (observed_reason[tags[i]] == REASON_BOUND) passed++;
    checks++;
    if (passed < 2 || passed > 3) fail($sformatf("burst of 12 on a full bucket of 2 passed %0d, expected 2..3", passed));
    send_idle(1000);
    tags.delete();
    for (int i = 0; i < 240; i++) tags.push_back(send(abi_frames::arp_frame(4, 104, mac, mac, host_ip(4, 1), 32'h0a63_0001)));
    drain();
    passed = 0;
    foreach (tags[i]) if (observed_reason[tags[i]] == REASON_BOUND) passed++;
    checks++;
    if (passed < 2 + 2 || passed > 2 + 3 + 1)
      fail($sformatf("240 headers over 720 core cycles passed %0d, expected 4..6", passed));
    checkpoint("rate refill");

    // Burst 0 turns limiting off
    set_rate(CLASS_LIMIT_ARP, 0, 300);
    for (int i = 0; i < 10; i++) unused = send(abi_frames::arp_frame(4, 104, mac, mac, host_ip(4, 1), 32'h0a63_0001), REASON_BOUND);
    checkpoint("rate off");

    // An install whose three slots are all held: the occupant of way 0 can move at once, the second address of
    // a key in way 1 can move to its way 2, and the occupant of way 2 only after one of its own occupants moves.
    // Keys: 0 the new one, 1 and 2 in ways 0 and 1, 3 in way 2, 4 and 5 in the way 0 and way 1 slots of key 3.
    set_rate(CLASS_LIMIT_DHCP, 0, 0);
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_INSTALL));
    relocation_cases();
    for (int attempt = 0; attempt < 16; attempt++) begin
      keys[0] = {8'h02, 8'hc0, random32()};
      for (int w = 0; w < WAYS; w++) key_index[w] = model.hash.index(keys[0], 111, 5'd11, w);
      for (int k = 1; k <= 3; k++) keys[k] = colliding_mac({8'h02, 8'(8'hc0 + k), random32()}, 111, 5'd11, k - 1,
                                                           key_index[k - 1]);
      for (int k = 4; k <= 5; k++) keys[k] = colliding_mac({8'h02, 8'(8'hc0 + k), random32()}, 111, 5'd11, k - 4,
                                                           model.hash.index(keys[3], 111, 5'd11, k - 4));
`ifdef GESSO_ABI_W4
      // Keys 6 and 7 hold the way 3 slots of keys 0 and 3, and each can move at once
      keys[6] = colliding_mac({8'h02, 8'hc6, random32()}, 111, 5'd11, 3, key_index[3]);
      keys[7] = colliding_mac({8'h02, 8'hc7, random32()}, 111, 5'd11, 3, model.hash.index(keys[3], 111, 5'd11, 3));
`endif

      // Every slot of keys 1, 2, 4 and 5 and key 3's way 2 slot must differ and be free
      planned.delete();
      for (int k = 1; k <= 5; k++)
        for (int w = 0; w < WAYS; w++)
          if (k != 3 || w == 2) planned.push_back({2'(w), model.hash.index(keys[k], 111, 5'd11, w)});
`ifdef GESSO_ABI_W4
      for (int k = 6; k <= 7; k++)
        for (int w = 0; w < WAYS; w++) planned.push_back({2'(w), model.hash.index(keys[k], 111, 5'd11, w)});
`endif
      usable = 1;
      foreach (planned[i]) begin
        if (model.slot_owner(planned[i] >> 9, planned[i] & 11'h1ff) >= 0) usable = 0;
        for (int j = 0; j < i; j++) if (planned[j] == planned[i]) usable = 0;
      end
      if (usable) break;
    end
    checks++;
    if (!usable) fail("relocation setup: no key set gives distinct free slots");
    foreach (relocation_order[i]) begin
      int k;
      k = relocation_order[i];
      for (int a = 1; a <= (k == 2 || k == 5 ? 2 : 1); a++)
        dhcp_request(11, 111, keys[k], {8'd10, 8'd111, 8'(k), 8'(a)}, 32'hcc00_0000 + 32'(4 * k + a));
    end
`ifdef GESSO_ABI_W4
    // Keys 6 and 7 fill their four ways and keep only the way 3 copy
    for (int k = 6; k <= 7; k++) begin
      for (int a = 1; a <= 4; a++)
        dhcp_request(11, 111, keys[k], {8'd10, 8'd111, 8'(k), 8'(a)}, 32'hcc00_0000 + 32'(4 * k + a));
      for (int a = 1; a <= 3; a++)
        unused = send(abi_frames::dhcp_frame(11, 111, keys[k], 0, DHCP_RELEASE, 32'hcd00_0000 + 32'(4 * k + a),
                                             keys[k], {8'd10, 8'd111, 8'(k), 8'(a)}), REASON_DHCP_CLIENT);
    end
`endif
    settle(0);
    checks++;
    for (int w = 0; w < WAYS; w++)
      if (model.slot_owner(w, key_index[w]) < 0) fail($sformatf("relocation setup: way %0d of the new key is free", w));
    dhcp_request(11, 111, keys[0], {8'd10, 8'd111, 8'd0, 8'd1}, 32'hcc00_0001);
    settle(0);
    for (int k = 0; k <= 5; k++)
      for (int a = 1; a <= (k == 2 || k == 5 ? 2 : 1); a++)
        unused = send(abi_frames::ipv4_frame(11, 111, keys[k], {8'd10, 8'd111, 8'(k), 8'(a)}, 32'h0a63_0001),
                      REASON_BOUND);
`ifdef GESSO_ABI_W4
    for (int k = 6; k <= 7; k++)
      unused = send(abi_frames::ipv4_frame(11, 111, keys[k], {8'd10, 8'd111, 8'(k), 8'd4}, 32'h0a63_0001), REASON_BOUND);
`endif
    checkpoint("rate relocation chain");
    set_event_mask(16'h01fe);

    // Every bucket of every port emptied exactly, with unlimited frames between the limited ones
    set_rate(CLASS_LIMIT_ARP, 3, 0);
    set_rate(CLASS_LIMIT_ND, 2, 0);
    set_rate(CLASS_LIMIT_DHCP, 1, 0);
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 23; p++) begin
        mac = host_mac(p, 30);
        unused = send(abi_frames::arp_frame(p, port_vlan(p), mac, mac, host_ip(p, 30), 32'h0a63_0001),
                      round < 3 ? REASON_NO_BINDING : REASON_RATE_LIMIT);
        unused = send(abi_frames::ipv4_frame(p, port_vlan(p), mac, host_ip(p, 30), 32'h0a63_0001), REASON_NO_BINDING);
        if (round < 3) begin
          unused = send(abi_frames::nd_frame(p, port_vlan(p), mac, host_ip6(p, 30), 135, host_ip6(p, 31)),
                        round < 2 ? REASON_NO_BINDING : REASON_RATE_LIMIT);
          unused = send(abi_frames::ipv4_frame(p, port_vlan(p), mac, host_ip(p, 30), 32'h0a63_0001),
                        REASON_NO_BINDING);
        end
        if (round < 2) begin
          unused = send(abi_frames::dhcp_frame(p, port_vlan(p), mac, 0, 8, 32'h0b0b_0000 + 32'(p), mac),
                        round < 1 ? REASON_DHCP_CLIENT : REASON_RATE_LIMIT);
          unused = send(abi_frames::ipv4_frame(p, port_vlan(p), mac, host_ip(p, 30), 32'h0a63_0001),
                        REASON_NO_BINDING);
        end
      end
    end
    checkpoint("rate every bucket");

    // Refill per class
    foreach (class_period[c]) set_rate(c, class_burst[c], class_period[c]);
    mac = host_mac(7, 30);
    foreach (class_sent[c]) begin
      class_sent[c] = 0;
      class_passed[c] = 0;
      class_first[c] = -1;
    end
    for (int batch = 0; batch < 4; batch++) begin
      foreach (class_tags[c]) class_tags[c].delete();
      for (int round = 0; round < 75; round++) begin
        class_tags[CLASS_LIMIT_ARP].push_back(send(abi_frames::arp_frame(7, port_vlan(7), mac, mac, host_ip(7, 30),
                                                                         32'h0a63_0001)));
        class_tags[CLASS_LIMIT_ND].push_back(send(abi_frames::nd_frame(7, port_vlan(7), mac, host_ip6(7, 30), 135,
                                                                       host_ip6(7, 31))));
        class_tags[CLASS_LIMIT_DHCP].push_back(send(abi_frames::dhcp_frame(7, port_vlan(7), mac, 0, 8,
                                                                           32'h0c0c_0000 + 32'(75 * batch + round),
                                                                           mac)));
        send_idle(15);
      end
      drain();
      foreach (class_tags[c]) begin
        foreach (class_tags[c][i]) begin
          class_sent[c]++;
          if (observed_reason[class_tags[c][i]] != REASON_RATE_LIMIT) class_passed[c]++;
          if (class_first[c] < 0) class_first[c] = observed_accept[class_tags[c][i]];
          class_last[c] = observed_accept[class_tags[c][i]];
        end
      end
    end

    // No refill is lost, since each bucket gets a header more often than once a period. A token is taken
    // between the header's first beat and its verdict, at most 9 clk_pkt cycles apart, so the window of
    // refills is known to within 27 core cycles.
    foreach (class_period[c]) begin
      window = class_last[c] - class_first[c];
      low = class_burst[c] + (window - 27) / class_period[c];
      high = class_burst[c] + (window + 27 + class_period[c] - 1) / class_period[c];
      text = $sformatf("%s refill: %0d of %0d headers passed over %0d core cycles, expected %0d..%0d",
                       class_names[c], class_passed[c], class_sent[c], window, low, high);
      checks++;
      if (class_passed[c] < low || class_passed[c] > high) fail(text);
      else $display("%0t ps: %s", $time, text);
    end
    checkpoint("rate refill per class");
  endtask

  // Leases and aging

  task automatic test_lease();
    int unused;
    logic [31:0] status;
    logic [31:0] value;
    longint low;
    longint high;
    longint install_low;
    longint install_high;
    longint unused_bound;
    int polls;
    longint tick_seen;
    logic [31:0] second;

    set_tick_div(4999);
    set_trust(24'(1) << SERVER_PORT);
    wait_core(3000);
    expect_seconds("lease clock running");

    // Finite, renewed, infinite, static and 8-day leases
    dhcp_request(1, 101, host_mac(1, 1), host_ip(1, 1), 32'hab00_0001, 1, 6);
    dhcp_request(2, 102, host_mac(2, 1), host_ip(2, 1), 32'hab00_0002, 1, 4);
    dhcp_request(3, 103, host_mac(3, 1), host_ip(3, 1), 32'hab00_0003, 0);
    dhcp_request(4, 104, host_mac(4, 1), host_ip(4, 1), 32'hab00_0004, 1, 32'hffff_ffff);
    dhcp_request(5, 105, host_mac(5, 1), host_ip(5, 1), 32'hab00_0005, 1, 32'h8000_0000);
    dhcp_request(6, 106, host_mac(6, 1), host_ip(6, 1), 32'hab00_0006, 1, 32'h7fff_ffff);
    model.seconds_range(core_cycles, install_low, unused_bound);
    dhcp_request(7, 107, host_mac(7, 1), host_ip(7, 1), 32'hab00_0007, 1, 691200);
    settle(0);
    model.seconds_range(core_cycles, unused_bound, install_high);
    table_install(host_mac(8, 1), 108, 5'd8, 0, {96'h0, host_ip(8, 1)}, 5);
    for (int p = 1; p <= 8; p++) unused = send_ipv4(p, 1, REASON_BOUND);
    checkpoint("lease install");

    // Renewal before expiry
    unused = send(abi_frames::dhcp_frame(2, 102, host_mac(2, 1), 0, DHCP_REQUEST, 32'hab00_0012, host_mac(2, 1), host_ip(2, 1)),
                  REASON_DHCP_CLIENT);
    send_idle(10);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, 102, SERVER_MAC, 1, DHCP_ACK, 32'hab00_0012, host_mac(2, 1),
                             host_ip(2, 1), host_ip(2, 1), 0, 0, 1, 30), REASON_DHCP_SERVER_OK);
    checkpoint("lease renew");

    // Expiry and aging
    wait_seconds(9);
    settle(0);
    for (int p = 1; p <= 8; p++) unused = send_ipv4(p, 1, p == 1 || p == 8 ? REASON_NO_BINDING : REASON_BOUND);
    wait_walk();
    checkpoint("lease expiry");

    // Aging off keeps an expired binding counted until aging resumes
    set_ctrl(CTRL_SCRUB);
    dhcp_request(9, 109, host_mac(9, 1), host_ip(9, 1), 32'hab00_0009, 1, 3);
    settle(0);
    unused = send_ipv4(9, 1, REASON_BOUND);
    wait_seconds(6);
    unused = send_ipv4(9, 1, REASON_NO_BINDING);
    wait_walk();
    checkpoint("lease aging off");
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
    wait_walk();
    checkpoint("lease aging on");

    // In the second that equals its expiry a binding no longer matches, in each of the three ways
    set_ctrl(CTRL_SCRUB);
    wait_tick(tick_seen);
    reg_read(REG_SECONDS, value);
    for (int a = 1; a <= WAYS; a++)
      dhcp_request(10, 110, host_mac(10, 1), {8'd10, 8'd10, 8'd0, 8'(a)}, 32'hab00_0100 + 32'(a), 1, 2, 4);
    polls = 0;
    do begin
      reg_read(REG_SECONDS, second);
      polls++;
    end while (second < value + 2 && polls < 1000);
    checks++;
    if (second != value + 2) fail($sformatf("SECONDS went from %0d to %0d while waiting for the expiry", value, second));
    for (int a = 1; a <= WAYS; a++)
      unused = send(abi_frames::ipv4_frame(10, 110, host_mac(10, 1), {8'd10, 8'd10, 8'd0, 8'(a)}, 32'h0a63_0001),
                    REASON_NO_BINDING);
    set_ctrl(CTRL_AGING | CTRL_SCRUB);

    // Lookup returns the stored expiry of the 8-day lease
    table_command(TABLE_LOOKUP, host_mac(7, 1), 107, 5'd7, 0, {96'h0, host_ip(7, 1)}, 0, 0, 0, status);
    checks++;
    if (!status[30]) fail("lookup of the 8-day binding misses");
    reg_read(REG_TBL_LEASE, value);
    checks++;
    if (longint'(value) < install_low + 691200 || longint'(value) > install_high + 691200)
      fail($sformatf("8-day binding expiry reads %0d, expected %0d..%0d", value, install_low + 691200,
                     install_high + 691200));
    table_command(TABLE_LOOKUP, host_mac(7, 1), 107, 5'd7, 0, {96'h0, host_ip(7, 2)}, 0, 0, 0, status);
    checks++;
    if (status[30]) fail("lookup of an unbound address hits");

    // One second per core cycle; the 8-day lease must still hold
    set_tick_div(0);
    wait_core(4000);
    expect_seconds("TICK_DIV written in service");
    reg_read(REG_SECONDS, value);
    if (value > 1000) begin
      polls = 0;
      do begin
        wait_core(LONG_RUN_SECONDS + 50 - longint'(value));
        reg_read(REG_SECONDS, value);
        polls++;
      end while (value < LONG_RUN_SECONDS && polls < 20);
      checks++;
      if (value < LONG_RUN_SECONDS) fail($sformatf("SECONDS reached only %0d with TICK_DIV 0", value));
      model.advance(core_cycles);
      for (int p = 2; p <= 7; p++) unused = send_ipv4(p, 1, p == 2 ? REASON_NO_BINDING : REASON_BOUND);
      wait_walk();
      checkpoint("lease long run");
    end
  endtask

  // Table capacity

  task automatic test_capacity();
    int unused;
    int installed;
    int round_size;
    logic [31:0] status;
    int polls;
    int index;
    int hosts[$];

    set_trust(24'(1) << SERVER_PORT);
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_INSTALL));
    installed = 0;
    while (installed < CAPACITY) begin
      round_size = CAPACITY - installed < 23 ? CAPACITY - installed : 23;
      hosts.delete();
      for (int i = 0; i < round_size; i++) hosts.push_back(installed + i);
      foreach (hosts[i]) begin
        index = hosts[i];
        unused = send(abi_frames::dhcp_frame(index % 23, 1 + (index * 7) % 4000, host_mac(index % 23, 1 + index / 23), 0,
                                 DHCP_REQUEST, 32'hca00_0000 + 32'(index), host_mac(index % 23, 1 + index / 23), 0, 0,
                                 1, 32'h0a80_0000 + 32'(index)), REASON_DHCP_CLIENT);
      end
      send_idle(8);
      foreach (hosts[i]) begin
        index = hosts[i];
        unused = send(abi_frames::dhcp_frame(SERVER_PORT, 1 + (index * 7) % 4000, SERVER_MAC, 1, DHCP_ACK,
                                 32'hca00_0000 + 32'(index), host_mac(index % 23, 1 + index / 23), 0,
                                 32'h0a80_0000 + 32'(index)), REASON_DHCP_SERVER_OK);
        send_idle(ACK_SPACING);

        // Near the end every learn may relocate, so each waits for the one before
        if (installed > 1400) begin
          drain();
          polls = 0;
          do begin
            reg_read(REG_STATUS, status);
            polls++;
          end while (status[1] && polls < 400);
        end
      end
      installed += round_size;

      // A release and a renewal while relocations run
      if (installed >= CAPACITY - 46 && installed < CAPACITY - 22) begin
        unused = send(abi_frames::dhcp_frame(5, 1 + (5 * 7) % 4000, host_mac(5, 1), 0, DHCP_RELEASE, 32'hcb00_0001,
                                 host_mac(5, 1), 32'h0a80_0005), REASON_DHCP_CLIENT);
        unused = send(abi_frames::dhcp_frame(7, 1 + (7 * 7) % 4000, host_mac(7, 1), 0, DHCP_REQUEST, 32'hcb00_0002,
                                 host_mac(7, 1), 32'h0a80_0007), REASON_DHCP_CLIENT);
        send_idle(6);
        unused = send(abi_frames::dhcp_frame(SERVER_PORT, 1 + (7 * 7) % 4000, SERVER_MAC, 1, DHCP_ACK, 32'hcb00_0002,
                                 host_mac(7, 1), 32'h0a80_0007, 32'h0a80_0007, 0, 0, 1, 172800), REASON_DHCP_SERVER_OK);
      end
      drain();
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[1] && polls < 400);
      if (status[1]) fail("learning stays busy");
    end
    settle(0);
    $display("capacity: %0d exchanges sent, model holds %0d bindings", CAPACITY, model.bindings());
    checkpoint("capacity fill");

    // Every binding still checks
    for (int i = 0; i < CAPACITY; i++) begin
      unused = send(abi_frames::ipv4_frame(i % 23, 1 + (i * 7) % 4000, host_mac(i % 23, 1 + i / 23), 32'h0a80_0000 + 32'(i),
                               32'h0a63_0001), i == 5 ? REASON_NO_BINDING : REASON_BOUND);
      if (tx_queue.size() > 64) drain();
    end
    checkpoint("capacity check");
  endtask

  // ECC errors

  // Quick arming only waits for the last install, with no other learn and no scrub write pending
  task automatic arm_injection(bit word, int bit_a, int bit_b = -1, bit quick = 0);
    if (quick) begin
      drain();
      wait_core(200);
      model.advance(core_cycles);
    end else begin
      settle(0);
    end
    reg_write(REG_INJECT, {14'h0, bit_b >= 0, 7'(bit_b >= 0 ? bit_b : 0), 1'b1, 7'(bit_a), word, 1'b1});
    model.inject_armed = 1;
    model.inject_word = word;
    model.inject_bits = bit_b >= 0 ? 2 : 1;
  endtask

  task automatic expect_corrected(longint low, longint high);
    model.count_low[COUNT_ECC_CORRECTED] = low;
    model.count_high[COUNT_ECC_CORRECTED] = high;
  endtask

  task automatic test_ecc();
    int unused;
    logic [47:0] mac;
    host_t holder;
    host_t neighbour;

    set_trust(24'(1) << SERVER_PORT);
    bind_hosts(1, 2, 1, 1);
    checkpoint("ecc setup");

    // Single error in the slot being learned: used corrected, then scrubbed
    arm_injection(0, 40);
    dhcp_request(3, 103, host_mac(3, 1), host_ip(3, 1), 32'hecc0_0001);
    settle(0);
    for (int i = 0; i < 8; i++) unused = send_ipv4(3, 1, REASON_BOUND);
    settle(0);
    expect_corrected(1, 64'h7fff_ffff);
    checkpoint("ecc single learned");
    wait_walk();
    wait_walk();
    clear_counters();
    for (int i = 0; i < 8; i++) unused = send_ipv4(3, 1, REASON_BOUND);
    wait_walk();
    expect_corrected(0, 0);
    checkpoint("ecc single scrubbed");

    // Without scrubbing every read of the slot corrects again
    set_ctrl(CTRL_AGING);
    clear_counters();
    arm_injection(1, 125);
    dhcp_request(4, 104, host_mac(4, 1), host_ip(4, 1), 32'hecc0_0002);
    settle(0);
    for (int i = 0; i < 10; i++) unused = send_ipv4(4, 1, REASON_BOUND);
    settle(0);
    expect_corrected(10, 10 + 40);
    checkpoint("ecc single without scrub");
    arm_injection(0, 127);
    dhcp_request(4, 104, host_mac(4, 2), host_ip(4, 2), 32'hecc0_0003);
    settle(0);
    for (int i = 0; i < 4; i++) unused = send_ipv4(4, 2, REASON_BOUND);
    settle(0);
    expect_corrected(4, 4 + 40);
    checkpoint("ecc parity bit");
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
    wait_walk();
    wait_walk();
    clear_counters();

    // Double error in the slot being learned, in word 0 and in word 1
    arm_injection(0, 30, 31);
    dhcp_request(5, 105, host_mac(5, 1), host_ip(5, 1), 32'hecc0_0004);
    settle(0);
    for (int i = 0; i < 4; i++) unused = send_ipv4(5, 1, -1);
    settle(0);
    unused = send_ipv4(5, 1, REASON_NO_BINDING);
    wait_walk();
    checkpoint("ecc double word 0");
    arm_injection(1, 3, 100);
    dhcp_request(6, 106, host_mac(6, 1), host_ip(6, 1), 32'hecc0_0005);
    wait_walk();
    unused = send_ipv4(6, 1, REASON_NO_BINDING);
    checkpoint("ecc double word 1");

    // Errors in the slot being retired, with reads of it before and after
    mac = host_mac(7, 1);
    dhcp_request(7, 107, mac, host_ip(7, 1), 32'hecc0_0006);
    settle(0);
    arm_injection(0, 45);
    for (int i = 0; i < 3; i++) unused = send_ipv4(7, 1, REASON_BOUND);
    unused = send(abi_frames::dhcp_frame(7, 107, mac, 0, DHCP_RELEASE, 32'hecc0_0007, mac, host_ip(7, 1)), REASON_DHCP_CLIENT);
    for (int i = 0; i < 6; i++) unused = send_ipv4(7, 1, -1);
    settle(0);
    unused = send_ipv4(7, 1, REASON_NO_BINDING);
    wait_walk();
    wait_walk();
    unused = send_ipv4(7, 1, REASON_NO_BINDING);
    expect_corrected(0, 64'h7fff_ffff);
    checkpoint("ecc single retired");
    mac = host_mac(8, 1);
    dhcp_request(8, 108, mac, host_ip(8, 1), 32'hecc0_0008);
    settle(0);
    arm_injection(1, 9, 70);
    unused = send(abi_frames::dhcp_frame(8, 108, mac, 0, DHCP_RELEASE, 32'hecc0_0009, mac, host_ip(8, 1)), REASON_DHCP_CLIENT);
    for (int i = 0; i < 6; i++) unused = send_ipv4(8, 1, -1);
    wait_walk();
    unused = send_ipv4(8, 1, REASON_NO_BINDING);
    checkpoint("ecc double retired");

    // A corrected binding retired while traffic reads it must stay retired after scrubbing
    mac = host_mac(9, 1);
    arm_injection(0, 60);
    dhcp_request(9, 109, mac, host_ip(9, 1), 32'hecc0_000a);
    settle(0);
    for (int i = 0; i < 3; i++) unused = send_ipv4(9, 1, REASON_BOUND);
    unused = send(abi_frames::dhcp_frame(9, 109, mac, 0, DHCP_RELEASE, 32'hecc0_000b, mac, host_ip(9, 1)), REASON_DHCP_CLIENT);
    for (int i = 0; i < 12; i++) unused = send_ipv4(9, 1, -1);
    wait_walk();
    wait_walk();
    unused = send_ipv4(9, 1, REASON_NO_BINDING);
    unused = send_ipv4(1, 1, REASON_BOUND);
    unused = send_ipv4(2, 1, REASON_BOUND);
    expect_corrected(1, 64'h7fff_ffff);
    checkpoint("ecc scrub after retire");

    // Single errors in word 0 of the second way, one for each low syndrome value
    set_ctrl(CTRL_AGING);
    clear_counters();
    for (int i = 0; i < 16; i++)
      dhcp_request(12 + i / 2, port_vlan(12 + i / 2), host_mac(12 + i / 2, 20 + i % 2), {8'd10, 8'd77, 8'(i), 8'd1},
                   32'hecc1_0000 + 32'(i));
    for (int i = 0; i < 16; i++)
      unused = send(abi_frames::dhcp_frame(12 + i / 2, port_vlan(12 + i / 2), host_mac(12 + i / 2, 20 + i % 2), 0,
                                           DHCP_REQUEST, 32'hecc1_0100 + 32'(i), host_mac(12 + i / 2, 20 + i % 2), 0, 0,
                                           1, {8'd10, 8'd77, 8'(i), 8'd2}), REASON_DHCP_CLIENT);
    send_idle(12);
    for (int i = 0; i < 16; i++) begin
      arm_injection(0, 41 + i, -1, 1);
      unused = send(abi_frames::dhcp_frame(SERVER_PORT, port_vlan(12 + i / 2), SERVER_MAC, 1, DHCP_ACK,
                                           32'hecc1_0100 + 32'(i), host_mac(12 + i / 2, 20 + i % 2), 0,
                                           {8'd10, 8'd77, 8'(i), 8'd2}, 0, 0, 1, 86400), REASON_DHCP_SERVER_OK);
    end
    settle(0);
    for (int i = 0; i < 16; i++)
      for (int a = 1; a <= 2; a++)
        unused = send(abi_frames::ipv4_frame(12 + i / 2, port_vlan(12 + i / 2), host_mac(12 + i / 2, 20 + i % 2),
                                             {8'd10, 8'd77, 8'(i), 8'(a)}, 32'h0a63_0001), REASON_BOUND);
    settle(0);
    expect_corrected(32, 64'h7fff_ffff);
    checkpoint("ecc single in the second way");

    // Double errors in word 0 and word 1 of the third way
    for (int i = 0; i < 2; i++) begin
      if (i == 0) arm_injection(0, 50, 90);
      else arm_injection(1, 7, 60);
      dhcp_request(12 + i / 2, port_vlan(12 + i / 2), host_mac(12 + i / 2, 20 + i % 2), {8'd10, 8'd77, 8'(i), 8'd3},
                   32'hecc1_0200 + 32'(i));
      settle(0);
      unused = send(abi_frames::ipv4_frame(12 + i / 2, port_vlan(12 + i / 2), host_mac(12 + i / 2, 20 + i % 2),
                                           {8'd10, 8'd77, 8'(i), 8'd3}, 32'h0a63_0001));
    end
    for (int i = 0; i < 2; i++)
      for (int a = 1; a <= 3; a++)
        unused = send(abi_frames::ipv4_frame(12 + i / 2, port_vlan(12 + i / 2), host_mac(12 + i / 2, 20 + i % 2),
                                             {8'd10, 8'd77, 8'(i), 8'(a)}, 32'h0a63_0001),
                      a < 3 ? REASON_BOUND : REASON_ADDRESS_MISMATCH);
    expect_corrected(0, 64'h7fff_ffff);
    checkpoint("ecc double in the third way");

    // Double error written by the retire that empties a slot, from an empty table
    core_reset_pulse(0, 20 * pkt_period, 0);
    wait_link();
    set_ctrl(0);
    mac = host_mac(4, 40);
    table_install(mac, 12'(port_vlan(4)), 5'd4, 0, {96'h0, host_ip(4, 40)}, 32'hffff_ffff);
    table_retire(mac, 12'(port_vlan(4)), 5'd4, 0, {96'h0, host_ip(4, 40)});
    settle(0);
    reg_check(REG_BINDINGS, 0, '1, "BINDINGS after an install and its retire");
    table_install(mac, 12'(port_vlan(4)), 5'd4, 0, {96'h0, host_ip(4, 40)}, 32'hffff_ffff);
    arm_injection(0, 3, 77);
    table_retire(mac, 12'(port_vlan(4)), 5'd4, 0, {96'h0, host_ip(4, 40)});
    unused = send_ipv4(4, 40, REASON_NO_BINDING);
    settle(0);
    drain_events("ecc double in an empty slot");
    check_counters("ecc double in an empty slot");
    reg_check(REG_BINDINGS, 0, '1, "BINDINGS after an uncorrectable word 0 in an empty slot");

    // Install beside a slot that a check has cleared
    // The header above cleared H's way 0 slot, and H is bound there again. Another host's install then writes its
    // own way 0 slot while H's headers go in every cycle, so that some of them are compared while that write waits
    // in the forward buffer. None of them may take it for H's slot.
    table_install(mac, 12'(port_vlan(4)), 5'd4, 0, {96'h0, host_ip(4, 40)}, 32'hffff_ffff);
    set_trust(24'(1) << SERVER_PORT);
    holder = '{mac: mac, port: 4, vlan: port_vlan(4)};
    neighbour = '{mac: host_mac(5, 40), port: 5, vlan: port_vlan(5)};
    for (int host = 41; slot_index(neighbour, 0) == slot_index(holder, 0); host++) neighbour.mac = host_mac(5, host);
    dhcp_request(5, port_vlan(5), neighbour.mac, host_ip(5, 40), 32'hecc2_0001);
    for (int i = 0; i < 16; i++) unused = send_ipv4(4, 40, REASON_BOUND);
    settle(0);
    void'(send(abi_frames::ipv4_frame(5, port_vlan(5), neighbour.mac, host_ip(5, 40), 32'h0a63_0001), REASON_BOUND));
    checkpoint("ecc install beside a cleared slot");

    // Double error in a binding with a zero key, zero expiry and software origin
    // With a zero key and expiry, word 0 has few ones, and two flips can bring it near the all-zero word of an empty slot.
    core_reset_pulse(0, 20 * pkt_period, 0);
    wait_link();
    set_ctrl(0);
    table_install(48'h0, 12'h0, 5'd0, 0, {96'h0, host_ip(0, 41)}, 0);
    table_retire(48'h0, 12'h0, 5'd0, 0, {96'h0, host_ip(0, 41)});
    settle(0);
    reg_check(REG_BINDINGS, 0, '1, "BINDINGS after a zero-key install and its retire");
    arm_injection(0, 0, 4);
    table_install(48'h0, 12'h0, 5'd0, 0, {96'h0, host_ip(0, 41)}, 0);
    settle(0);
    reg_check(REG_SECONDS, 0, '1, "SECONDS at the zero-key install");
    reg_check(REG_BINDINGS, 1, '1, "BINDINGS after a zero-key install with a double error");
    unused = send(abi_frames::ipv4_frame(0, 0, 48'h0, host_ip(0, 41), 32'h0a63_0001), REASON_NO_BINDING);
    settle(0);
    drain_events("ecc double in a zero-key binding");
    check_counters("ecc double in a zero-key binding");
    reg_check(REG_BINDINGS, 0, '1, "BINDINGS after an uncorrectable zero-key binding");
    unused = send(abi_frames::ipv4_frame(0, 0, 48'h0, host_ip(0, 41), 32'h0a63_0001), REASON_NO_BINDING);
    settle(0);
    checkpoint("ecc double in a zero-key binding, read again");
    reg_check(REG_BINDINGS, 0, '1, "BINDINGS after a second read of the cleared zero-key slot");
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
  endtask

  // Event queue and registers

  task automatic test_events();
    int unused;
    logic [31:0] value;
    logic [31:0] first;
    logic [127:0] a;
    logic [127:0] b;
    longint drop_reads;
    logic [31:0] status;
    logic [11:0] unmapped[$];
    int hash_ports[3] = '{15, 22, 0};
    logic [11:0] hash_vlans[3] = '{12'hfff, 12'hfff, 12'h000};
    logic [47:0] hash_macs[3] = '{48'hffff_ffff_ffff, 48'hffff_ffff_ffff, 48'h0};

    // Reset values, read-write fields, slave errors
    check_reset_values("after power-on", 1);
    reg_write(REG_TRUST, 32'hffff_ffff);
    reg_check(REG_TRUST, 32'h00ff_ffff, 32'h00ff_ffff, "TRUST write");
    reg_write(REG_TRUST, 32'h0);
    reg_write(REG_DHCP_TIMEOUT, 32'h5a);
    reg_check(REG_DHCP_TIMEOUT, 32'h5a, 32'hff, "DHCP_TIMEOUT write");
    reg_write(REG_DHCP_TIMEOUT, 8);
    reg_write(REG_ND_LEASE, 32'h1234_5678);
    reg_check(REG_ND_LEASE, 32'h1234_5678, '1, "ND_LEASE write");
    reg_write(REG_ND_LEASE, 32'hffff_ffff);
    reg_write(REG_TBL_ADDR0 + 12'h8, 32'hdead_beef);
    reg_check(REG_TBL_ADDR0 + 12'h8, 32'hdead_beef, '1, "TBL_ADDR2 write");
    reg_write(REG_IRQ_ENABLE, 1);
    reg_check(REG_IRQ_ENABLE, 1, 1, "IRQ_ENABLE write");
    reg_write(REG_IRQ_ENABLE, 0);
    unmapped = {12'h038, 12'h03c, 12'h058, 12'h07c, 12'h0a8, 12'h0fc, 12'h124, 12'h200, 12'h400, 12'hffc};
    foreach (unmapped[i]) begin
      expect_slave_error(0, unmapped[i], "unmapped read");
      expect_slave_error(1, unmapped[i], "unmapped write");
    end
    expect_slave_error(0, 12'h001, "misaligned read");
    expect_slave_error(1, 12'h00e, "misaligned write");
    expect_slave_error(0, 12'h0a7, "misaligned read");
    expect_slave_error(1, 12'h00d, "misaligned write");
    reg_check(REG_TRUST, 0, 32'h00ff_ffff, "TRUST after a misaligned write");

    // Event records, pairs, interrupt
    set_trust(24'(1) << SERVER_PORT);
    for (int i = 0; i < 3; i++)
      unused = send(abi_frames::dhcp_frame(SERVER_PORT, 200 + i, SERVER_MAC, 1, DHCP_ACK, 32'hee00_0000 + 32'(i), host_mac(20, i),
                               0, 32'h0a14_0000 + 32'(i), 0, 0, 1, 1000 + i), REASON_DHCP_SERVER_OK);
    settle(0);
    reg_check(REG_EVQ_COUNT, 6, 32'hff, "EVQ_COUNT with three events");
    checks++;
    if (apb_irq !== 1'b0) fail("apb_irq high while IRQ_ENABLE is 0");
    reg_write(REG_IRQ_ENABLE, 1);
    repeat (3) @(posedge clk_apb);
    checks++;
    if (apb_irq !== 1'b1) fail("apb_irq low with events queued and IRQ_ENABLE set");
    reg_read(REG_EVQ_DATA0, first);
    reg_read(REG_EVQ_DATA0, value);
    expect_equal(value, first, "EVQ_DATA0 read twice");
    reg_read(REG_EVQ_DATA0 + 12'h4, value);
    reg_check(REG_EVQ_COUNT, 6, 32'hff, "EVQ_COUNT after reads without a pop");
    for (int i = 0; i < 3; i++) begin
      read_event(a, b);
      checks++;
      if (model.events.size() == 0 || model.match_event(a, b) != 0)
        fail($sformatf("event %0d out of order or unexpected: %s", i, event_text(a, b)));
      else model.events.delete(0);
    end
    model.events_queued = 0;
    reg_check(REG_EVQ_COUNT, 0, 32'hff, "EVQ_COUNT after reading three events");
    repeat (3) @(posedge clk_apb);
    checks++;
    if (apb_irq !== 1'b0) fail("apb_irq high with an empty queue");
    for (int i = 0; i < 4; i++) reg_check(REG_EVQ_DATA0 + 12'(4 * i), 0, '1, "empty queue read");
    reg_check(REG_EVQ_COUNT, 0, 32'hff, "EVQ_COUNT after reading an empty queue");
    checkpoint("events basic");

    // Overflow: 70 events into 64 places
    for (int i = 0; i < 70; i++)
      unused = send(abi_frames::dhcp_frame(SERVER_PORT, 300, SERVER_MAC, 1, DHCP_NAK, 32'hef00_0000 + 32'(i), host_mac(21, i)),
                    REASON_DHCP_SERVER_OK);
    settle(0);
    reg_check(REG_EVQ_COUNT, 128, 32'hff, "EVQ_COUNT when full");
    for (int i = 0; i < 64; i++) begin
      read_event(a, b);
      checks++;
      if (model.events.size() == 0 || model.match_event(a, b) != 0)
        fail($sformatf("event %0d of a full queue out of order or unexpected: %s", i, event_text(a, b)));
      else model.events.delete(0);
    end
    model.events_queued = 0;
    checkpoint("events overflow");

    // Masked types are neither queued nor lost
    set_event_mask(16'h01fe & ~(16'h1 << EVENT_ACK_NO_TRANSACTION));
    for (int i = 0; i < 3; i++)
      unused = send(abi_frames::dhcp_frame(SERVER_PORT, 300, SERVER_MAC, 1, DHCP_NAK, 32'hef80_0000 + 32'(i), host_mac(21, i)),
                    REASON_DHCP_SERVER_OK);
    checkpoint("events masked");
    set_event_mask(16'h01fe);
    reg_write(REG_IRQ_ENABLE, 0);

    // Table commands and counter reads against traffic
    bind_hosts(0, 7, 1, 2);
    checkpoint("events table setup");
    drop_reads = 0;
    fork
      begin
        for (int i = 0; i < 1500; i++) begin
          int port;
          port = random_below(8);
          if (random_below(4) == 0) unused = send_ipv4(port, 1 + random_below(2), -1);
          else unused = send(abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, 1 + random_below(2)),
                                        host_ip(port, 30), 32'h0a63_0001), -1);
          if (tx_queue.size() > 8) @(posedge clk_pkt);
        end
        drain();
      end
      begin
        for (int i = 0; i < 6; i++) begin
          reg_read(REG_COUNTERS, value);
          drop_reads += value;
          table_command(TABLE_LOOKUP, host_mac(i, 1), 12'(port_vlan(i)), 5'(i), 0, {96'h0, host_ip(i, 1)}, 0, 0, 0,
                        status);
          checks++;
          if (!status[30]) fail($sformatf("lookup of host %0d misses during traffic", i));
          table_command(TABLE_LOOKUP, host_mac(i, 1), 12'(port_vlan(i)), 5'(i), 0, {96'h0, host_ip(i, 3)}, 0, 0, 0,
                        status);
          checks++;
          if (status[30]) fail($sformatf("lookup of an unbound address of host %0d hits", i));
        end
        table_install(host_mac(8, 1), 12'(port_vlan(8)), 5'd8, 0, {96'h0, host_ip(8, 1)}, 32'hffff_ffff);
        table_install(host_mac(9, 1), 12'(port_vlan(9)), 5'd9, 1, host_ip6(9, 1), 3600);
        table_retire(host_mac(0, 2), 12'(port_vlan(0)), 5'd0, 0, {96'h0, host_ip(0, 2)});
      end
    join
    settle(0);
    reg_read(REG_COUNTERS, value);
    drop_reads += value;
    expect_equal(drop_reads, model.count_low[COUNT_DROP], "drops counted across reads during traffic");
    model.count_cleared(COUNT_DROP);
    unused = send_ipv4(8, 1, REASON_BOUND);
    unused = send(abi_frames::ipv6_frame(9, port_vlan(9), host_mac(9, 1), host_ip6(9, 1), 128'h1), REASON_BOUND);
    unused = send_ipv4(0, 2, REASON_NO_BINDING);
    unused = send_ipv4(0, 1, REASON_BOUND);
    checkpoint("events table against traffic");

    // Raw read of the slot that a lookup found
    table_command(TABLE_LOOKUP, host_mac(9, 1), 12'(port_vlan(9)), 5'd9, 1, host_ip6(9, 1), 0, 0, 0, status);
    checks++;
    if (!status[30]) fail("lookup of the software IPv6 binding misses");
    begin
      int way;
      int index;
      way = status[15:13];
      index = model.hash.index(host_mac(9, 1), 12'(port_vlan(9)), 5'd9, way);
      table_command(TABLE_RAW_READ, 48'h0, 12'h0, 5'h0, 0, 128'h0, 0, way, index, status);
      reg_check(REG_TBL_MAC_LO, host_mac(9, 1) & 32'hffff_ffff, '1, "raw read MAC low");
      reg_check(REG_TBL_MAC_HI, host_mac(9, 1) >> 32, 32'hffff, "raw read MAC high");
      reg_check(REG_TBL_KEY, {1'b1, 5'h0, 1'b0, 1'b1, 3'h0, 5'd9, 4'h0, 12'(port_vlan(9))}, 32'h831f_0fff,
                "raw read key");
      for (int i = 0; i < 4; i++)
        reg_check(REG_TBL_ADDR0 + 12'(4 * i), host_ip6(9, 1) >> (32 * i), '1, "raw read address");
      reg_check(REG_TBL_LEASE, 3600, '1, "raw read expiry");
    end

    // Keys of all ones and all zeros, one address per way, read back from the slots of their hash
    for (int k = 0; k < 3; k++) begin
      for (int a = 1; a <= WAYS; a++)
        dhcp_request(hash_ports[k], hash_vlans[k], hash_macs[k], {8'd10, 8'(90 + k), 8'd0, 8'(a)},
                     32'hfa00_0000 + 32'(8 * k + a), 1, 32'(7200 * a));
    end
    settle(0);
    foreach (model.entries[i]) begin
      for (int k = 0; k < 3; k++)
        if (!model.entries[i].retired && model.key_equal(model.entries[i], hash_macs[k], hash_vlans[k], hash_ports[k]))
          check_slot(i, "hash key");
    end
    for (int k = 0; k < 3; k++)
      for (int a = 1; a <= WAYS; a++)
        unused = send(abi_frames::ipv4_frame(hash_ports[k], hash_vlans[k], hash_macs[k], {8'd10, 8'(90 + k), 8'd0, 8'(a)},
                                             32'h0a63_0001), REASON_BOUND);
    checkpoint("events hash keys");
    events_behind_kept_event();
  endtask

  // Two learn events three core cycles apart, from an install that first clears an uncorrectable slot, while
  // advertisements raise an ND conflict in every clk_pkt cycle. The second learn event then meets a conflict
  // event that the merger keeps while the writer is busy with record B of the first one.
  task automatic events_behind_kept_event();
    logic [47:0] mac;
    int vlan;
    int unused;

    // Aging and scrub are turned off, so that only the install's own read finds the planted error. The DAD time
    // is raised to eight seconds, because one second could end at the next tick.
    set_ctrl(CTRL_ND_LEARN);
    reg_write(REG_ND_DAD_TIME, 8);
    model.nd_dad_time = 8;
    mac = host_mac(10, 1);
    vlan = port_vlan(10);
    for (int a = 1; a <= 2; a++)
      unused = send(abi_frames::dhcp_frame(10, vlan, mac, 0, DHCP_REQUEST, 32'hee60_0000 + 32'(a), mac, 0, 0, 1,
                                           host_ip(10, a)), REASON_DHCP_CLIENT);
    for (int i = 0; i < 8; i++)
      unused = send(abi_frames::nd_frame(11 + i, port_vlan(11 + i), host_mac(11 + i, 1), 128'h0, 135,
                                         host_ip6(11 + i, 1)), REASON_ND_PENDING);

    // Planted double error
    arm_injection(0, 30, 31);
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, vlan, SERVER_MAC, 1, DHCP_ACK, 32'hee60_0001, mac, 0,
                                         host_ip(10, 1), 0, 0, 1, 86400), REASON_DHCP_SERVER_OK);
    settle(0);

    // Second address, then advertisements
    unused = send(abi_frames::dhcp_frame(SERVER_PORT, vlan, SERVER_MAC, 1, DHCP_ACK, 32'hee60_0002, mac, 0,
                                         host_ip(10, 2), 0, 0, 1, 86400), REASON_DHCP_SERVER_OK);
    for (int i = 0; i < 8; i++)
      unused = send(abi_frames::nd_frame(11 + i, port_vlan(11 + i), host_mac(11 + i, 2), host_ip6(11 + i, 2), 136,
                                         host_ip6(11 + i, 1)), REASON_NO_BINDING);
    settle(0);
    for (int a = 1; a <= 2; a++)
      unused = send(abi_frames::ipv4_frame(10, vlan, mac, host_ip(10, a), 32'h0a63_0001),
                    a == 1 ? REASON_ADDRESS_MISMATCH : REASON_BOUND);
    checkpoint("events behind a kept event");
    reg_write(REG_ND_DAD_TIME, 1);
    model.nd_dad_time = 1;
    set_ctrl(CTRL_AGING | CTRL_SCRUB);
  endtask

  // Resets

  function automatic void queue_reset_traffic(int count);
    int unused;
    int port;
    for (int i = 0; i < count; i++) begin
      port = random_below(8);
      case (random_below(4))
        0: unused = send(abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, 1), host_ip(port, 1), 32'h0a63_0001));
        1: unused = send(abi_frames::arp_frame(port, port_vlan(port), host_mac(port, 1), host_mac(port, 1), host_ip(port, 1),
                                   32'h0a63_0001));
        2: unused = send(abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, 7), host_ip(port, 1), 32'h0a63_0001));
        default: unused = send(abi_frames::ipv4_frame(port, port_vlan(port), host_mac(port, 1), host_ip(port, 9),
                                          32'h0a63_0001));
      endcase
    end
  endfunction

  task automatic reset_setup();
    set_trust(24'(1) << SERVER_PORT);
    bind_hosts(0, 7, 1, 1);
    checkpoint("reset setup");
  endtask

  // Wait for a clk_pkt edge, then move into the wanted core phase
  task automatic align_phase(int phase, int offset);
    @(posedge clk_pkt);
    #(phase * core_period + offset);
  endtask

  task automatic core_reset_pulse(int phase, int length_ps, bit check_apb);
    logic [31:0] value;
    bit slave_error;
    bit completed;
    align_phase(phase, 150);
    assert_core_reset();
    if (check_apb) begin
      wait_pkt(3);
      expect_slave_error(0, REG_TRUST, "core-side read during rst_core_n");
      apb_transfer(0, REG_EVQ_COUNT, 0, value, slave_error, completed);
      checks++;
      if (!completed || slave_error || value[7:0] != 0) fail("EVQ_COUNT during rst_core_n");
    end
    #(length_ps);
    release_core_reset();
  endtask

  // An access in the first APB cycle after the core reset ends; either answer is allowed, with no effect on error
  task automatic apb_after_core_reset();
    logic [31:0] value;
    bit slave_error;
    bit completed;
    apb_transfer(1, REG_DHCP_TIMEOUT, 32'h21, value, slave_error, completed);
    checks++;
    if (!completed) fail("write right after rst_core_n does not complete");
    reg_read(REG_DHCP_TIMEOUT, value);
    checks++;
    if (value[7:0] != (slave_error ? 8'd8 : 8'h21))
      fail($sformatf("DHCP_TIMEOUT reads 0x%0h after a write in the first cycle after reset (PSLVERR %0d)", value,
                     slave_error));
    reg_write(REG_DHCP_TIMEOUT, 8);
  endtask

  task automatic test_reset_core();
    int unused;
    int length_ps;
    length_ps = 20 * pkt_period;
    reset_setup();
    for (int phase = 0; phase < 3; phase++) begin
      queue_reset_traffic(200);
      wait_pkt(40 + phase);
      fork
        core_reset_pulse(phase, length_ps, 1);
      join
      fork
        apb_after_core_reset();
      join
      wait_link();
      drain();
      check_reset_values("after rst_core_n", 0);
      reset_setup();
      queue_reset_traffic(40);
      checkpoint($sformatf("reset_core phase %0d", phase));
    end
    checkpoint("reset_core end");
  endtask

  task automatic pkt_reset_pulse(int phase, int length_ps);
    align_phase(phase, 150);
    assert_pkt_reset();
    #(length_ps);
    release_pkt_reset();
  endtask

  // Back-to-back drops from an unbound host, cut by rst_pkt_n at several edges and core phases
  task automatic pkt_reset_drop_counts();
    int unused;
    longint start;
    set_trust(0);
    for (int edge_count = 19; edge_count < 21; edge_count++) begin
      for (int phase = 0; phase < 3; phase++) begin
        start = accepted_headers;
        for (int i = 0; i < 32; i++)
          unused = send(abi_frames::ipv4_frame(5, port_vlan(5), host_mac(5, 50), host_ip(5, 50), 32'h0a63_0001, 6, 0,
                                               114), REASON_NO_BINDING);
        do begin
          @(posedge clk_pkt);
          #(1);
        end while (accepted_headers == start);
        wait_pkt(edge_count - 2);
        pkt_reset_pulse(phase, 17 * pkt_period);
        wait_link();
        drain();
        settle(0);
        check_counters($sformatf("reset_pkt drops, edge %0d phase %0d", edge_count, phase));
      end
    end
    set_trust(24'(1) << SERVER_PORT);
  endtask

  // rst_pkt_n for 17 cycles, half_cycles clk_pkt half periods after the frame's last beat is accepted
  task automatic pkt_reset_after_last_beat(abi_frame frame, int expected_reason, int half_cycles,
                                           output bit verdict_seen);
    int tag;
    tag = send(frame, expected_reason);
    observed_reason[tag] = 6'h3f;
    do begin
      @(posedge clk_pkt);
      #(1);
    end while (!(in_flight.size() > 0 && in_flight[$].frame.tag == tag));
    #(half_cycles * pkt_period / 2 + 149);
    assert_pkt_reset();
    #(17 * pkt_period);
    release_pkt_reset();
    wait_link();
    drain();
    settle(0);
    verdict_seen = observed_reason[tag] != 6'h3f;
  endtask

  function automatic abi_frame long_request(int port, logic [47:0] mac, logic [31:0] address, logic [31:0] xid);
    return abi_frames::dhcp_frame(port, port_vlan(port), mac, 0, DHCP_REQUEST, xid, mac, .has_requested(1),
                                  .requested(address), .length(350));
  endfunction

  // A DHCP ACK, then a REQUEST, whose verdict may be lost to rst_pkt_n: their effects must go with the verdict
  task automatic pkt_reset_dhcp_commits();
    int unused;
    int half_cycles;
    bit seen;
    string where;
    logic [31:0] status;
    logic [47:0] mac;
    logic [31:0] address;
    logic [31:0] xid;
    logic [47:0] macs[3];
    logic [31:0] addresses[3];
    logic [31:0] xids[3];

    // ACK. Spacings 0 to 3 cycles lose the verdict, 4.5 cycles lets the monitor sample it before the reset falls.
    for (int spacing = 0; spacing < 5; spacing++) begin
      half_cycles = spacing < 4 ? 2 * spacing : 9;
      where = $sformatf("reset_pkt %0d.%0d cycles after an ACK", half_cycles / 2, 5 * (half_cycles % 2));
      mac = host_mac(3, 30 + spacing);
      address = host_ip(3, 30 + spacing);
      xid = 32'hdc00_0000 + 32'(spacing);
      unused = send(long_request(3, mac, address, xid), REASON_DHCP_CLIENT);
      for (int i = 0; i < 12; i++) unused = send_ipv4(i % 8, 1, REASON_BOUND);
      pkt_reset_after_last_beat(abi_frames::dhcp_frame(SERVER_PORT, port_vlan(3), SERVER_MAC, 1, DHCP_ACK, xid, mac, 0,
                                                       address), REASON_DHCP_SERVER_OK, half_cycles, seen);
      $display("%0t ps: %s, verdict %s", $time, where, seen ? "seen" : "lost");
      drain_events(where);
      table_command(TABLE_LOOKUP, mac, 12'(port_vlan(3)), 5'd3, 0, {96'h0, address}, 0, 0, 0, status);
      checks++;
      if (seen && !status[30]) fail($sformatf("%s: the ACK got its verdict, yet its binding is not found", where));
      if (!seen && status[30]) fail($sformatf("%s: the ACK got no verdict, yet its binding is found", where));

      // The transaction must still be open for a second ACK
      if (!seen)
        unused = send(abi_frames::dhcp_frame(SERVER_PORT, port_vlan(3), SERVER_MAC, 1, DHCP_ACK, xid, mac, 0, address),
                      REASON_DHCP_SERVER_OK);
      checkpoint({where, ", second ACK"});
    end

    // REQUEST, with both transactions of its port open, so that one it records replaces the older
    for (int spacing = 0; spacing < 5; spacing++) begin
      half_cycles = spacing < 4 ? 2 * spacing : 9;
      where = $sformatf("reset_pkt %0d.%0d cycles after a REQUEST", half_cycles / 2, 5 * (half_cycles % 2));
      for (int h = 0; h < 3; h++) begin
        macs[h] = host_mac(4, 40 + 3 * spacing + h);
        addresses[h] = host_ip(4, 40 + 3 * spacing + h);
        xids[h] = 32'hdc10_0000 + 32'(3 * spacing + h);
      end
      for (int h = 0; h < 2; h++)
        unused = send(long_request(4, macs[h], addresses[h], xids[h]), REASON_DHCP_CLIENT);
      for (int i = 0; i < 12; i++) unused = send_ipv4(i % 8, 1, REASON_BOUND);
      pkt_reset_after_last_beat(long_request(4, macs[2], addresses[2], xids[2]), REASON_DHCP_CLIENT, half_cycles,
                                seen);
      $display("%0t ps: %s, verdict %s", $time, where, seen ? "seen" : "lost");
      for (int h = 2; h >= 0; h--) begin
        unused = send(abi_frames::dhcp_frame(SERVER_PORT, port_vlan(4), SERVER_MAC, 1, DHCP_ACK, xids[h], macs[h], 0,
                                             addresses[h]), REASON_DHCP_SERVER_OK);
        send_idle(ACK_SPACING);
      end
      checkpoint({where, ", ACKs"});
    end
  endtask

  task automatic test_reset_pkt_apb();
    int unused;
    int length_ps;
    logic [31:0] value;
    bit slave_error;
    bit completed;
    length_ps = 20 * pkt_period;
    reset_setup();

    // clk_pkt reset alone in mid-traffic, in each core phase
    for (int phase = 0; phase < 3; phase++) begin
      queue_reset_traffic(200);
      wait_pkt(40 + phase);
      fork
        pkt_reset_pulse(phase, length_ps);
        begin
          wait_pkt(4);
          reg_check(REG_TRUST, 32'(1) << SERVER_PORT, 32'h00ff_ffff, "TRUST during rst_pkt_n");
        end
      join
      wait_link();
      drain();
      settle(0);
      clear_counters();
      reg_check(REG_TRUST, 32'(1) << SERVER_PORT, 32'h00ff_ffff, "TRUST after rst_pkt_n");
      for (int p = 0; p < 8; p++) unused = send_ipv4(p, 1, REASON_BOUND);
      checkpoint($sformatf("reset_pkt phase %0d", phase));
    end

    // clk_pkt reset between the beats of a DHCP frame, then a spoofed one-beat frame
    for (int phase = 0; phase < 3; phase++) begin
      unused = send(abi_frames::dhcp_frame(2, port_vlan(2), host_mac(2, 1), 0, DHCP_REQUEST, 32'hdd00_0000 + 32'(phase),
                               host_mac(2, 1), 0, 0, 1, host_ip(2, 1)));
      unused = send(abi_frames::ipv4_frame(3, port_vlan(3), host_mac(3, 9), host_ip(3, 1), 32'h0a63_0001), REASON_NO_BINDING);
      do begin
        @(posedge clk_pkt);
        #(1);
      end while (!(current_frame != null && current_frame.beats == 3 && current_beat == 2));
      #(phase * core_period + 149);
      assert_pkt_reset();
      #(length_ps);
      release_pkt_reset();
      wait_link();
      drain();
      unused = send(abi_frames::ipv4_frame(3, port_vlan(3), host_mac(3, 9), host_ip(3, 1), 32'h0a63_0001), REASON_NO_BINDING);
      unused = send(abi_frames::arp_frame(4, port_vlan(4), host_mac(4, 9), host_mac(4, 9), host_ip(4, 1), 32'h0a63_0001),
                    REASON_NO_BINDING);
      unused = send_ipv4(2, 1, REASON_BOUND);
      drain();
    end
    settle(0);
    clear_counters();
    checkpoint("reset_pkt dhcp cut");

    // Headers discarded by rst_pkt_n after their verdict was decided in the core
    pkt_reset_drop_counts();
    pkt_reset_dhcp_commits();

    // APB reset alone, with events queued, an access in flight and traffic running
    for (int i = 0; i < 2; i++)
      unused = send(abi_frames::dhcp_frame(SERVER_PORT, 400, SERVER_MAC, 1, DHCP_NAK, 32'hde00_0000 + 32'(i), host_mac(22, i)),
                    REASON_DHCP_SERVER_OK);
    settle(0);
    reg_write(REG_IRQ_ENABLE, 1);
    queue_reset_traffic(300);
    fork
      begin
        apb_transfer(0, REG_TRUST, 0, value, slave_error, completed);
      end
      begin
        @(posedge clk_apb);
        #(7000);
        rst_apb_n = 0;
        #(60000);
        rst_apb_n = 1;
      end
    join
    model.clear_events();
    apb_transfer(0, REG_ID, 0, value, slave_error, completed);
    checks++;
    if (!completed || (!slave_error && value != 32'h4142_4900 + WAYS))
      fail($sformatf("ID read in the first cycle after rst_apb_n: completed %0d PSLVERR %0d data 0x%08h", completed,
                     slave_error, value));
    reg_check(REG_IRQ_ENABLE, 0, 1, "IRQ_ENABLE after rst_apb_n");
    reg_check(REG_EVQ_COUNT, 0, 32'hff, "EVQ_COUNT after rst_apb_n");
    checks++;
    if (apb_irq !== 1'b0) fail("apb_irq after rst_apb_n");
    reg_check(REG_TRUST, 32'(1) << SERVER_PORT, 32'h00ff_ffff, "TRUST after rst_apb_n");
    drain();
    checkpoint("reset_apb");
  endtask

  task automatic test_reset_min();
    int unused;
    int pkt_min;
    int apb_min;
    logic [31:0] value;
    bit slave_error;
    bit completed;
    pkt_min = 16 * pkt_period > 40960 ? 16 * pkt_period : 40960;
    apb_min = 40000;
    reset_setup();

    for (int round = 0; round < 4; round++) begin
      queue_reset_traffic(100 + random_below(100));
      wait_pkt(20 + random_below(40));
      #(random_below(pkt_period));
      case (round)
        0: begin
          assert_pkt_reset();
          #(pkt_min);
          release_pkt_reset();
        end
        1: begin
          assert_core_reset();
          #(pkt_min);
          release_core_reset();
        end
        2: begin
          rst_apb_n = 0;
          #(apb_min);
          rst_apb_n = 1;
          model.clear_events();
        end
        default: begin
          assert_pkt_reset();
          assert_core_reset();
          rst_apb_n = 0;
          #(apb_min);
          rst_apb_n = 1;
          #(pkt_min - apb_min);
          release_pkt_reset();
          release_core_reset();
        end
      endcase
      apb_transfer(0, REG_ID, 0, value, slave_error, completed);
      checks++;
      if (!completed || (!slave_error && value != 32'h4142_4900 + WAYS))
        fail($sformatf("ID read right after a minimum-length reset (round %0d)", round));
      wait_link();
      drain();
      settle(0);
      if (round == 0 || round == 2) clear_counters();
      if (round == 1 || round == 3) begin
        check_reset_values("after a minimum-length core reset", 0);
        reset_setup();
      end
      for (int p = 0; p < 8; p++) unused = send_ipv4(p, 1, REASON_BOUND);
      checkpoint($sformatf("reset_min round %0d", round));
    end

    // Each reset in each core cycle of a beat's transfer
    for (int which = 0; which < 2; which++) begin
      for (int cycle = 0; cycle < 3; cycle++) begin
        drain();
        unused = send_ipv4(1, 1);
        wait (current_frame != null);
        @(posedge clk_pkt);
        #(cycle * core_period + 100);
        if (which == 0) assert_pkt_reset();
        else assert_core_reset();
        #(pkt_min);
        if (which == 0) release_pkt_reset();
        else release_core_reset();
        wait_link();
        drain();
        settle(0);
        if (which == 0) begin
          clear_counters();
        end else begin
          reset_setup();
        end
        for (int p = 0; p < 8; p++) unused = send_ipv4(p, 1, REASON_BOUND);
        checkpoint($sformatf("reset_min %s in transfer cycle %0d", which == 0 ? "rst_pkt_n" : "rst_core_n", cycle));
      end
    end

    // Each reset of the register bridge's two sides while a core-register read crosses it
    for (int which = 0; which < 2; which++) begin
      for (int step = 0; step < 6; step++) begin
        fork
          apb_transfer(0, REG_TRUST, 0, value, slave_error, completed);
          begin
            @(posedge clk_apb);
            #(2000 + step * 7000);
            if (which == 0) begin
              rst_apb_n = 0;
              #(apb_min);
              rst_apb_n = 1;
              model.clear_events();
            end else begin
              assert_core_reset();
              #(pkt_min);
              release_core_reset();
            end
          end
        join
        checks++;
        if (which == 1 && !completed) fail($sformatf("core-register read across rst_core_n (step %0d) never completes",
                                                     step));
        wait_link();
        apb_transfer(0, REG_TRUST, 0, value, slave_error, completed);
        checks++;
        if (!completed || slave_error || value[23:0] != (which == 0 ? 24'(1) << SERVER_PORT : 24'h0))
          fail($sformatf("TRUST read after %s during a bridge read (step %0d): completed %0d PSLVERR %0d data 0x%08h",
                         which == 0 ? "rst_apb_n" : "rst_core_n", step, completed, slave_error, value));
        if (which == 1) reset_setup();
      end
    end
    checkpoint("reset_min bridge");
  endtask

  // Each test runs in its own process, which keeps the generated code of one process small
  bit test_started;
  bit test_finished;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : run_dhcp
    wait (test_started);
    if (test_name == "dhcp") begin
      test_dhcp();
      test_finished = 1;
    end
  end

  initial begin : run_nd
    wait (test_started);
    if (test_name == "nd") begin
      test_nd();
      test_finished = 1;
    end
  end

  initial begin : run_arp_ip
    wait (test_started);
    if (test_name == "arp_ip") begin
      test_arp_ip();
      test_finished = 1;
    end
  end

  initial begin : run_rate
    wait (test_started);
    if (test_name == "rate") begin
      test_rate();
      test_finished = 1;
    end
  end

  initial begin : run_lease
    wait (test_started);
    if (test_name == "lease") begin
      test_lease();
      test_finished = 1;
    end
  end

  initial begin : run_capacity
    wait (test_started);
    if (test_name == "capacity") begin
      test_capacity();
      test_finished = 1;
    end
  end

  initial begin : run_ecc
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      test_finished = 1;
    end
  end

  initial begin : run_events
    wait (test_started);
    if (test_name == "events") begin
      test_events();
      test_finished = 1;
    end
  end

  initial begin : run_reset_core
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1;
    end
  end

  initial begin : run_reset_pkt_apb
    wait (test_started);
    if (test_name == "reset_pkt_apb") begin
      test_reset_pkt_apb();
      test_finished = 1;
    end
  end

  initial begin : run_reset_min
    wait (test_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      test_finished = 1;
    end
  end

  // Main

  initial begin : main
    longint watchdog_ns;
    errors = 0;
    checks = 0;
    test_started = 0;
    test_finished = 0;
    random_state = 32'h2545_f491;
    next_tag = 1;
    generation = 0;
    accepted_headers = 0;
    window_open = 0;
    window_headers = 0;
    worst_latency = 0;
    worst_latency_multi = 0;
    verdicts_seen = 0;
    pkt_down = 1;
    core_down = 1;
    link_up = 0;
    core_window = 0;
    awaiting_ready = 0;
    pkt_release_edge = 0;
    ready_sample = 0;
    rst_core_n = 0;
    rst_pkt_n = 0;
    rst_apb_n = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    watchdog_ns = test_name == "lease" ? 1500000 : 400000;
    fork
      begin
        #(watchdog_ns * 1000);
        fail($sformatf("watchdog: the run did not finish within %0d ns", watchdog_ns));
        finish_run();
      end
    join_none
    power_on();
    if (!(test_name inside {"workload", "dhcp", "nd", "arp_ip", "rate", "lease", "capacity", "ecc", "events",
                            "reset_core", "reset_pkt_apb", "reset_min"})) fail($sformatf("unknown test %s", test_name));
    else begin
      test_started = 1;
      wait (test_finished);
    end
    drain();
    wait_pkt(20);
    foreach (model.errors[i]) fail(model.errors[i]);
    finish_run();
  end

  function automatic void finish_run();
    $display("%0d checks, %0d verdicts, %0d headers accepted, %0d failed checks", checks, verdicts_seen,
             accepted_headers, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
