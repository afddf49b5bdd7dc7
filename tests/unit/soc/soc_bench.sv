// Self-checking bench for the APB slave, bridge, core registers, event queue and reset control
module soc_bench;

  import abi_pkg::*;

  localparam int WAYS = 4;
  localparam int CORE_HALF = 427;
  localparam int PKT_HALF = 3 * CORE_HALF;
  localparam int PKT_PERIOD = 2 * PKT_HALF;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int APB_TIMEOUT = 400;

  // Minimum reset lengths of the specification: 16 clk_pkt and 4 clk_apb cycles
  int pkt_reset_cycles;
  int apb_reset_cycles;
  int pkt_reset_min;
  int apb_half;
  int apb_reset_min;
  int errors = 0;
  int checks = 0;

  // Clocks, clk_pkt aligned to every third clk_core edge
  logic clk_core = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_apb = 1'b0;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(PKT_HALF) clk_pkt = !clk_pkt;

  initial begin
    if (!$value$plusargs("apb_half=%d", apb_half)) begin
      apb_half = 5003;
    end
    if (!$value$plusargs("pkt_reset_cycles=%d", pkt_reset_cycles)) begin
      pkt_reset_cycles = 16;
    end
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles)) begin
      apb_reset_cycles = 4;
    end
    pkt_reset_min = pkt_reset_cycles * PKT_PERIOD;
    apb_reset_min = apb_reset_cycles * 2 * apb_half;
    #($urandom_range(1, 2 * apb_half));
    forever #(apb_half) clk_apb = !clk_apb;
  end

  // Ports
  logic        test_mode = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_pkt_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        rst_pkt;
  logic        core_reset_pkt;
  logic        rst_core;
  logic        flush;

  abi_config_t         config_regs;
  logic [2:0]          rate_written;
  logic                inject_done = 1'b0;
  logic                init_done = 1'b1;
  logic                learn_busy = 1'b0;
  logic                table_busy = 1'b0;
  logic [31:0]         now = '0;
  logic [COUNTERS-1:0] count = '0;
  logic                count_ecc_corrected = 1'b0;
  logic                count_ecc_fatal = 1'b0;
  logic                count_learn_fail = 1'b0;
  logic                bindings_up = 1'b0;
  logic                bindings_down = 1'b0;
  logic                table_cmd_valid;
  abi_table_cmd_t      table_cmd;
  logic                table_done = 1'b0;
  abi_table_result_t   table_result = '0;
  logic                event_valid = 1'b0;
  abi_event_t          event_record = '0;
  logic                event_ready;
  logic                event_lost;

  soc_slice #(
    .WAYS (WAYS)
  ) slice (
    .clk_core            (clk_core),
    .clk_pkt             (clk_pkt),
    .clk_apb             (clk_apb),
    .rst_core_n          (rst_core_n),
    .rst_pkt_n           (rst_pkt_n),
    .rst_apb_n           (rst_apb_n),
    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .apb_psel            (psel),
    .apb_penable         (penable),
    .apb_pwrite          (pwrite),
    .apb_paddr           (paddr),
    .apb_pwdata          (pwdata),
    .apb_prdata          (prdata),
    .apb_pready          (pready),
    .apb_pslverr         (pslverr),
    .apb_irq             (irq),
    .rst_pkt             (rst_pkt),
    .core_reset_pkt      (core_reset_pkt),
    .rst_core            (rst_core),
    .flush               (flush),
    .config_regs         (config_regs),
    .rate_written        (rate_written),
    .inject_done         (inject_done),
    .init_done           (init_done),
    .learn_busy          (learn_busy),
    .table_busy          (table_busy),
    .now                 (now),
    .count               (count),
    .count_ecc_corrected (count_ecc_corrected),
    .count_ecc_fatal     (count_ecc_fatal),
    .count_learn_fail    (count_learn_fail),
    .bindings_up         (bindings_up),
    .bindings_down       (bindings_down),
    .table_cmd_valid     (table_cmd_valid),
    .table_cmd           (table_cmd),
    .table_done          (table_done),
    .table_result        (table_result),
    .event_valid         (event_valid),
    .event_record        (event_record),
    .event_ready         (event_ready),
    .event_lost          (event_lost)
  );

  // Register addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TRUST = 12'h00C;
  localparam logic [11:0] TICK_DIV = 12'h010;
  localparam logic [11:0] SECONDS = 12'h014;
  localparam logic [11:0] DHCP_TIMEOUT = 12'h018;
  localparam logic [11:0] ND_DAD_TIME = 12'h01C;
  localparam logic [11:0] ND_LEASE = 12'h020;
  localparam logic [11:0] RATE_ARP = 12'h024;
  localparam logic [11:0] RATE_ND = 12'h028;
  localparam logic [11:0] RATE_DHCP = 12'h02C;
  localparam logic [11:0] EVENT_MASK = 12'h030;
  localparam logic [11:0] INJECT = 12'h034;
  localparam logic [11:0] EVQ_DATA0 = 12'h040;
  localparam logic [11:0] EVQ_COUNT = 12'h050;
  localparam logic [11:0] IRQ_ENABLE = 12'h054;
  localparam logic [11:0] CNT_FIRST = 12'h080;
  localparam logic [11:0] CNT_EVENT_LOST = 12'h0A0;
  localparam logic [11:0] BINDINGS = 12'h0A4;
  localparam logic [11:0] TBL_MAC_LO = 12'h100;
  localparam logic [11:0] TBL_MAC_HI = 12'h104;
  localparam logic [11:0] TBL_KEY = 12'h108;
  localparam logic [11:0] TBL_LEASE = 12'h10C;
  localparam logic [11:0] TBL_ADDR0 = 12'h110;
  localparam logic [11:0] TBL_CMD = 12'h120;

  // Checking
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  function automatic bit is_core_address(input logic [11:0] address);
    return address <= INJECT || (address >= CNT_FIRST && address <= BINDINGS) || (address >= TBL_MAC_LO && address <= TBL_CMD);
  endfunction

  // APB master. Signals change 1 ps after the clock edge, so the bench never races the flops.
  // A transfer called right after another one starts its setup phase in the next cycle, back to back.
  // aborted is set when rst_apb_n falls during the transfer.
  bit apb_back_to_back = 1'b0;
  int core_reset_edges = 0;

  always @(posedge clk_apb) begin
    apb_back_to_back = 1'b0;
    if (psel && penable && !pready && slice.reset_ctrl.core_reset_apb) begin
      core_reset_edges++;
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit aborted,
                              output int wait_states);
    if (!apb_back_to_back) begin
      @(posedge clk_apb);
      #1;
    end
    core_reset_edges = 0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    wait_states = 0;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    forever begin
      if (!rst_apb_n) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        @(posedge clk_apb);
        #1;
        break;
      end
      @(posedge clk_apb);
      #1;
      wait_states++;
      if (wait_states > APB_TIMEOUT) begin
        check(1'b0, $sformatf("APB transfer to 0x%03x hangs", address));
        aborted = 1'b1;
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    apb_back_to_back = 1'b1;
    if (!aborted && is_core_address(address)) begin
      check(error || core_reset_edges == 0,
            $sformatf("transfer to 0x%03x completes without PSLVERR although the core reset arrived", address));
      check(core_reset_edges <= 1,
            $sformatf("transfer to 0x%03x ends %0d cycles after the core reset arrived", address, core_reset_edges));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    logic        error;
    bit          aborted;
    int          wait_states;
    apb_transfer(1'b1, address, data, read_data, error, aborted, wait_states);
    check(!aborted && error == expect_error,
          $sformatf("write 0x%03x: PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    logic error;
    bit   aborted;
    int   wait_states;
    apb_transfer(1'b0, address, '0, value, error, aborted, wait_states);
    check(!aborted && error == expect_error,
          $sformatf("read 0x%03x: PSLVERR %0d, expected %0d", address, error, expect_error));
    if (error) begin
      check(value == '0, $sformatf("read 0x%03x with PSLVERR returns 0x%08x", address, value));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    check(value == expected, $sformatf("read 0x%03x = 0x%08x, expected 0x%08x", address, value, expected));
  endtask

  // Resets
  task automatic wait_random(input int span);
    #($urandom_range(0, span));
  endtask

  task automatic core_reset(input int length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pkt_reset(input int length);
    rst_pkt_n = 1'b0;
    #(length);
    rst_pkt_n = 1'b1;
  endtask

  task automatic apb_reset(input int length);
    rst_apb_n = 1'b0;
    #(length);
    rst_apb_n = 1'b1;
  endtask

  // Core and APB sides have left every clear
  task automatic wait_settled();
    repeat (12) @(posedge clk_apb);
    while (slice.reset_ctrl.crossing_clear_core || slice.reset_ctrl.queue_clear_apb || rst_core) begin
      @(posedge clk_apb);
    end
    repeat (2) @(posedge clk_apb);
  endtask

  // Core-side stand-ins: lease clock and table command engine
  int table_latency = 6;
  abi_table_cmd_t last_table_cmd;
  abi_table_result_t next_table_result = '0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      now <= '0;
    end else begin
      now <= now + 32'd3;
    end
  end

  int table_remaining = 0;

  always @(posedge clk_core) begin
    table_done <= 1'b0;
    if (rst_core) begin
      table_busy <= 1'b0;
      table_remaining <= 0;
    end else if (table_cmd_valid) begin
      last_table_cmd <= table_cmd;
      table_busy <= 1'b1;
      table_remaining <= table_latency;
    end else if (table_remaining == 1) begin
      table_result <= next_table_result;
      table_done <= 1'b1;
      table_busy <= 1'b0;
      table_remaining <= 0;
    end else if (table_remaining > 1) begin
      table_remaining <= table_remaining - 1;
    end
  end

  // Reset branches agree
  always @(posedge clk_core) begin
    if (rst_pkt_n && rst_core_n) begin
      check(slice.reset_ctrl.rst_front == rst_core && slice.reset_ctrl.rst_table == rst_core
            && slice.reset_ctrl.rst_check_learn == rst_core && slice.reset_ctrl.rst_inspect == rst_core,
            "core reset branches differ");
      check(slice.reset_ctrl.flush_front == flush && slice.reset_ctrl.flush_check_learn == flush,
            "flush branches differ");
    end
  end

  // Event records as the specification lays them out
  function automatic logic [127:0] record_a(input abi_event_t e);
    logic [127:0] r;
    r = '0;
    r[3:0] = e.event_type;
    r[4] = e.family;
    r[5] = e.is_static;
    r[12:8] = e.key.port;
    r[24:13] = e.key.vlan;
    r[79:32] = e.key.mac;
    r[111:80] = e.lease;
    r[119:112] = e.addr[127:120];
    return r;
  endfunction

  function automatic logic [127:0] record_b(input abi_event_t e);
    logic [127:0] r;
    r = '0;
    r[3:0] = e.event_type;
    r[127:8] = e.addr[119:0];
    return r;
  endfunction

  function automatic abi_event_t random_event();
    abi_event_t e;
    e.event_type = 4'($urandom_range(1, 8));
    e.family = 1'($urandom);
    e.is_static = 1'($urandom);
    e.key.mac = {16'($urandom), $urandom};
    e.key.vlan = 12'($urandom);
    e.key.port = 5'($urandom_range(0, 23));
    e.lease = $urandom;
    e.addr = {$urandom, $urandom, $urandom, $urandom};
    return e;
  endfunction

  // Event source and scoreboard
  abi_event_t expected[$];
  int         events_lost = 0;
  int         clear_epoch = 0;
  int         records_popped_recently = 0;
  bit         check_lost = 1'b1;

  logic clearing;

  // Trace with +trace
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(edge clearing) begin
    if (trace) begin
      $display("%0t clearing %0d", $time, clearing);
    end
  end

  always @(edge rst_core_n or edge rst_apb_n or edge rst_pkt_n) begin
    if (trace) begin
      $display("%0t rst_core_n %0d rst_pkt_n %0d rst_apb_n %0d", $time, rst_core_n, rst_pkt_n, rst_apb_n);
    end
  end

  always @(posedge slice.event_queue.reader.pop_accepted) begin
    if (trace) begin
      $display("%0t pop", $time);
    end
  end

  assign clearing = slice.reset_ctrl.crossing_clear_core || slice.reset_ctrl.queue_clear_apb
                 || slice.reset_ctrl.core_reset_root || slice.reset_ctrl.crossing_clear_apb;

  always @(posedge clk_core) begin
    if (clearing) begin
      clear_epoch++;
    end
    if (slice.reset_ctrl.crossing_clear_core) begin
      expected.delete();
    end
    if (event_valid && event_ready) begin
      if (event_lost) begin
        events_lost++;
        if (check_lost && !slice.reset_ctrl.crossing_clear_core) begin
          check(2 * expected.size() + records_popped_recently >= 127,
                $sformatf("event lost with %0d records queued", 2 * expected.size()));
        end
      end else begin
        check(!slice.reset_ctrl.crossing_clear_core, "event accepted during the clear");
        expected.push_back(event_record);
        if (trace) begin
          $display("%0t push A %032x", $time, record_a(event_record));
        end
      end
    end
  end

  always @(posedge clk_apb) begin
    if (clearing) begin
      clear_epoch++;
    end
  end

  task automatic send_event(input abi_event_t e);
    @(posedge clk_core);
    #1;
    event_record = e;
    event_valid = 1'b1;
    while (!event_ready) begin
      @(posedge clk_core);
      #1;
    end
    @(posedge clk_core);
    #1;
    event_valid = 1'b0;
  endtask

  // Pops in the last 80 ns, which the writer may not see yet
  task automatic note_pop();
    records_popped_recently++;
    fork
      begin
        #80000;
        records_popped_recently--;
      end
    join_none
  endtask

  // Read one record over APB; valid is 0 when a clear overlapped the reads
  task automatic read_record(output logic [127:0] record, output bit valid);
    logic [31:0] word;
    logic        error;
    bit          aborted;
    int          wait_states;
    int          epoch;
    epoch = clear_epoch;
    valid = 1'b1;
    record = '0;
    for (int i = 0; i < 4; i++) begin
      apb_transfer(1'b0, EVQ_DATA0 + 12'(4 * i), '0, word, error, aborted, wait_states);
      if (aborted || error) begin
        valid = 1'b0;
      end
      record[32 * i +: 32] = word;
    end
    note_pop();
    if (epoch != clear_epoch || clearing) begin
      valid = 1'b0;
    end
  endtask

  // Records popped since the last clear of the read pointer; odd means the head is a record B
  bit head_is_second = 1'b0;

  always @(posedge clk_apb) begin
    if (slice.event_queue.reader.pointer_clear) begin
      head_is_second <= 1'b0;
    end else if (slice.event_queue.reader.pop_accepted) begin
      head_is_second <= !head_is_second;
    end
  end

  // After a clear cut a read short, the next record may be the B of the first new event
  task automatic realign();
    logic [127:0] record;
    bit           valid;
    while (clearing) begin
      @(posedge clk_apb);
    end
    @(posedge clk_apb);
    if (head_is_second && rst_apb_n) begin
      read_record(record, valid);
      if (!valid) begin
        realign();
      end else begin
        check(expected.size() > 0, "record B read from a queue the bench thinks empty");
        if (expected.size() > 0) begin
          check(record == record_b(expected[0]),
                $sformatf("record B after a clear 0x%032x, expected 0x%032x", record, record_b(expected[0])));
          void'(expected.pop_front());
        end
      end
    end
  endtask

  // Read one event (two records) and compare it with the oldest expected one
  task automatic read_and_check_event();
    logic [127:0] first;
    logic [127:0] second;
    bit           valid;
    read_record(first, valid);
    if (!valid) begin
      realign();
      return;
    end
    read_record(second, valid);
    if (!valid) begin
      realign();
      return;
    end
    check(expected.size() > 0, "record read from a queue the bench thinks empty");
    if (trace) begin
      $display("%0t pair A %032x B %032x size %0d", $time, first, second, expected.size());
    end
    if (expected.size() > 0) begin
      check(first == record_a(expected[0]),
            $sformatf("record A 0x%032x, expected 0x%032x", first, record_a(expected[0])));
      check(second == record_b(expected[0]),
            $sformatf("record B 0x%032x, expected 0x%032x", second, record_b(expected[0])));
      void'(expected.pop_front());
    end
  endtask

  task automatic read_count(output int value);
    logic [31:0] word;
    apb_read(EVQ_COUNT, word);
    value = int'(word);
  endtask

  // Reset values
  task automatic test_reset_values();
    logic [31:0] value;
    logic        error;
    bit          aborted;
    int          wait_states;
    int          most_waits;
    $display("test: wait states");
    apb_transfer(1'b0, EVQ_COUNT, '0, value, error, aborted, wait_states);
    check(wait_states == 1, $sformatf("local register read takes %0d wait states, expected 1", wait_states));
    most_waits = 0;
    for (int n = 0; n < 40; n++) begin
      apb_transfer(n[0], TRUST, '0, value, error, aborted, wait_states);
      most_waits = wait_states > most_waits ? wait_states : most_waits;
      repeat ($urandom_range(0, 3)) @(posedge clk_apb);
    end
    $display("core-side access: at most %0d wait states", most_waits);
    check(most_waits <= 6, $sformatf("core-side access takes %0d wait states", most_waits));
    $display("test: reset values");
    expect_read(ID, 32'h4142_4900 + WAYS);
    expect_read(CTRL, 32'h0000_000C);
    expect_read(STATUS, 32'h0000_0001);
    expect_read(TRUST, 0);
    expect_read(TICK_DIV, 32'd1171874999);
    apb_read(SECONDS, value);
    check(value > 0 && value < 32'd100000, $sformatf("SECONDS follows now: 0x%08x", value));
    expect_read(DHCP_TIMEOUT, 8);
    expect_read(ND_DAD_TIME, 1);
    expect_read(ND_LEASE, 32'hFFFF_FFFF);
    expect_read(RATE_ARP, 0);
    expect_read(RATE_ND, 0);
    expect_read(RATE_DHCP, 0);
    expect_read(EVENT_MASK, 32'h0000_01FE);
    expect_read(INJECT, 0);
    for (int i = 0; i < 4; i++) begin
      expect_read(EVQ_DATA0 + 12'(4 * i), 0);
    end
    expect_read(EVQ_COUNT, 0);
    expect_read(IRQ_ENABLE, 0);
    for (int i = 0; i < COUNTERS; i++) begin
      expect_read(CNT_FIRST + 12'(4 * i), 0);
    end
    expect_read(BINDINGS, 0);
    for (logic [11:0] address = TBL_MAC_LO; address <= TBL_CMD; address += 4) begin
      expect_read(address, 0);
    end
    check(config_regs.aging && config_regs.scrub && !config_regs.nd_learn, "CTRL fields after reset");
    check(config_regs.event_mask == 16'h01FE && config_regs.nd_lease == 32'hFFFF_FFFF, "config after reset");
  endtask

  // Read and write of every RW register, fields and rate pulses
  logic [2:0] rate_pulses = '0;

  always @(posedge clk_core) begin
    rate_pulses <= rate_pulses | rate_written;
  end

  task automatic test_registers();
    $display("test: register read and write");
    apb_write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h0000_000D);
    apb_write(CTRL, 32'h0000_0001);
    expect_read(CTRL, 32'h0000_0001);
    check(config_regs.nd_learn && !config_regs.aging && !config_regs.scrub, "CTRL fields");
    apb_write(TRUST, 32'hFFFF_FFFF);
    expect_read(TRUST, 32'h00FF_FFFF);
    check(config_regs.trust == 24'hFF_FFFF, "TRUST field");
    apb_write(TICK_DIV, 32'd99);
    expect_read(TICK_DIV, 32'd99);
    apb_write(SECONDS, 32'h1234_5678);
    apb_write(DHCP_TIMEOUT, 32'h0000_0A55);
    expect_read(DHCP_TIMEOUT, 32'h55);
    apb_write(ND_DAD_TIME, 32'h0000_0103);
    expect_read(ND_DAD_TIME, 32'h03);
    apb_write(ND_LEASE, 32'h0001_5180);
    expect_read(ND_LEASE, 32'h0001_5180);
    rate_pulses = '0;
    apb_write(RATE_ARP, 32'h0001_0004);
    repeat (2) @(posedge clk_core);
    check(rate_pulses == 3'b001, $sformatf("RATE_ARP pulse %b", rate_pulses));
    check(config_regs.arp_burst == 8'd4 && config_regs.arp_period == 24'h000100, "RATE_ARP fields");
    apb_write(RATE_ND, 32'h0002_0005);
    apb_write(RATE_DHCP, 32'h0003_0006);
    repeat (2) @(posedge clk_core);
    check(rate_pulses == 3'b111, $sformatf("RATE pulses %b", rate_pulses));
    check(config_regs.nd_burst == 8'd5 && config_regs.dhcp_period == 24'h000300, "RATE_ND and RATE_DHCP fields");
    expect_read(RATE_ND, 32'h0002_0005);
    expect_read(RATE_DHCP, 32'h0003_0006);
    apb_write(EVENT_MASK, 32'hFFFF_0006);
    expect_read(EVENT_MASK, 32'h0000_0006);
    apb_write(INJECT, 32'hFFFF_FFFE);
    expect_read(INJECT, 32'h0003_FFFE);
    check(config_regs.inject_b_on && config_regs.inject_bit_b == 7'h7F && !config_regs.inject_arm, "INJECT fields");
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h1);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(ID, 32'hFFFF_FFFF);
    expect_read(ID, 32'h4142_4900 + WAYS);
    apb_write(EVQ_COUNT, 32'hFF);
    expect_read(EVQ_COUNT, 0);
  endtask

  // Unmapped and misaligned addresses
  task automatic test_decode_errors();
    logic [11:0] unmapped [8] = '{12'h038, 12'h03C, 12'h058, 12'h07C, 12'h0A8, 12'h0FC, 12'h124, 12'hFFC};
    logic [31:0] value;
    $display("test: PSLVERR for unmapped and misaligned addresses");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(TRUST, 32'h0000_0005);
    apb_write(TRUST | 12'h2, 32'h00AA_AAAA, 1'b1);
    apb_read(TRUST | 12'h1, value, 1'b1);
    apb_write(TRUST + 12'h200, 32'h00AA_AAAA, 1'b1);
    apb_write(IRQ_ENABLE | 12'h3, 32'h1, 1'b1);
    expect_read(TRUST, 32'h5);
    expect_read(IRQ_ENABLE, 32'h0);
  endtask

  // Counters: two sources, read clear, and no increment lost at the clear
  task automatic pulse_counter(input int index, input bit first, input bit second);
    @(posedge clk_core);
    #1;
    count[index] = first;
    case (index)
      COUNT_ECC_CORRECTED: count_ecc_corrected = second;
      COUNT_ECC_FATAL: count_ecc_fatal = second;
      COUNT_LEARN_FAIL: count_learn_fail = second;
      default: ;
    endcase
    @(posedge clk_core);
    #1;
    count[index] = 1'b0;
    count_ecc_corrected = 1'b0;
    count_ecc_fatal = 1'b0;
    count_learn_fail = 1'b0;
  endtask

  task automatic test_counters();
    logic [31:0] value;
    logic [31:0] later;
    int          expected_count;
    bit          two_sources;
    $display("test: read-clear counters");
    for (int i = 0; i < COUNTERS; i++) begin
      two_sources = i == COUNT_ECC_CORRECTED || i == COUNT_ECC_FATAL || i == COUNT_LEARN_FAIL;
      expected_count = 0;
      for (int n = 0; n < 20; n++) begin
        bit first = 1'($urandom);
        bit second = two_sources && 1'($urandom);
        pulse_counter(i, first, second);
        expected_count += int'(first) + int'(second);
      end
      repeat (3) @(posedge clk_core);
      expect_read(CNT_FIRST + 12'(4 * i), expected_count);
      expect_read(CNT_FIRST + 12'(4 * i), 0);
    end

    // Increments in every cycle across the read
    fork
      begin
        @(posedge clk_core);
        #1;
        count[COUNT_LEARN_FAIL] = 1'b1;
        count_learn_fail = 1'b1;
        repeat (400) @(posedge clk_core);
        #1;
        count[COUNT_LEARN_FAIL] = 1'b0;
        count_learn_fail = 1'b0;
      end
      begin
        repeat (100) @(posedge clk_core);
        apb_read(CNT_FIRST + 12'(4 * COUNT_LEARN_FAIL), value);
      end
    join
    repeat (4) @(posedge clk_core);
    apb_read(CNT_FIRST + 12'(4 * COUNT_LEARN_FAIL), later);
    check(value + later == 800, $sformatf("increments across a read: %0d + %0d, expected 800", value, later));
    check(value[0] == 1'b0 && later[0] == 1'b0, "two sources add in one cycle");

    // Saturation
    @(posedge clk_core);
    force slice.core_regs.counter[COUNT_DROP] = 32'hFFFF_FFFE;
    @(posedge clk_core);
    release slice.core_regs.counter[COUNT_DROP];
    pulse_counter(COUNT_DROP, 1'b1, 1'b0);
    pulse_counter(COUNT_DROP, 1'b1, 1'b0);
    pulse_counter(COUNT_DROP, 1'b1, 1'b0);
    repeat (3) @(posedge clk_core);
    expect_read(CNT_FIRST + 12'(4 * COUNT_DROP), 32'hFFFF_FFFF);
    expect_read(CNT_FIRST + 12'(4 * COUNT_DROP), 0);
    @(posedge clk_core);
    force slice.core_regs.counter[COUNT_ECC_FATAL] = 32'hFFFF_FFFE;
    @(posedge clk_core);
    release slice.core_regs.counter[COUNT_ECC_FATAL];
    pulse_counter(COUNT_ECC_FATAL, 1'b1, 1'b1);
    repeat (3) @(posedge clk_core);
    expect_read(CNT_FIRST + 12'(4 * COUNT_ECC_FATAL), 32'hFFFF_FFFF);

    // BINDINGS up and down
    @(posedge clk_core);
    #1;
    bindings_up = 1'b1;
    repeat (5) @(posedge clk_core);
    #1;
    bindings_down = 1'b1;
    @(posedge clk_core);
    #1;
    bindings_up = 1'b0;
    @(posedge clk_core);
    #1;
    bindings_down = 1'b0;
    repeat (3) @(posedge clk_core);
    expect_read(BINDINGS, 4);
    expect_read(BINDINGS, 4);
  endtask

  // Table command and injection
  task automatic test_table_command();
    logic [31:0] value;
    $display("test: table command registers");
    apb_write(TBL_MAC_LO, 32'h2233_4455);
    apb_write(TBL_MAC_HI, 32'hFFFF_0011);
    apb_write(TBL_KEY, 32'h0117_0ABC);
    apb_write(TBL_LEASE, 32'h0000_0E10);
    for (int i = 0; i < 4; i++) begin
      apb_write(TBL_ADDR0 + 12'(4 * i), 32'hA000_0000 + 32'(i));
    end
    expect_read(TBL_MAC_HI, 32'h0000_0011);
    expect_read(TBL_KEY, 32'h0117_0ABC & 32'h831F_0FFF);
    next_table_result = '0;
    next_table_result.hit = 1'b1;
    next_table_result.way = 3'd2;
    next_table_result.binding.word0.expiry = 32'h0000_1234;
    table_latency = 400;
    apb_write(TBL_CMD, 32'h0000_4013);
    apb_read(TBL_CMD, value);
    check(value[31], "TBL_CMD busy while the command runs");
    expect_read(STATUS, 32'h0000_0005);
    apb_write(TBL_CMD, 32'h0000_0002);
    check(last_table_cmd.op == TABLE_LOOKUP && last_table_cmd.index == 9'h001 && last_table_cmd.way == 3'd2,
          "table command op, index and way");
    check(last_table_cmd.key.mac == 48'h0011_2233_4455 && last_table_cmd.key.vlan == 12'hABC
          && last_table_cmd.key.port == 5'h17 && last_table_cmd.family, "table command key");
    check(last_table_cmd.lease == 32'h0E10 && last_table_cmd.addr == {32'hA000_0003, 32'hA000_0002, 32'hA000_0001, 32'hA000_0000},
          "table command lease and address");
    repeat (500) @(posedge clk_core);
    expect_read(TBL_CMD, 32'h4000_4000);
    expect_read(TBL_LEASE, 32'h0000_1234);
    check(last_table_cmd.op == TABLE_LOOKUP, "command written while busy was ignored");

    // Raw read loads the stored fields
    table_latency = 6;
    next_table_result = '0;
    next_table_result.way = 3'd1;
    next_table_result.binding.word0.valid = 1'b1;
    next_table_result.binding.word0.is_static = 1'b1;
    next_table_result.binding.word0.family = 1'b0;
    next_table_result.binding.word0.port = 5'd9;
    next_table_result.binding.word0.vlan = 12'h123;
    next_table_result.binding.word0.mac = 48'h0200_0000_0001;
    next_table_result.binding.word0.expiry = 32'h55;
    next_table_result.binding.word0.addr_high = 8'h20;
    next_table_result.binding.addr_low = 120'h01_0DB8_0000_0000_0000_0000_0000_0010;
    apb_write(TBL_CMD, 32'h0000_31F0);
    repeat (20) @(posedge clk_core);
    check(last_table_cmd.op == TABLE_RAW_READ && last_table_cmd.index == 9'h11F && last_table_cmd.way == 3'd1,
          "raw read command fields");
    expect_read(TBL_CMD, 32'h0000_2000);
    expect_read(TBL_MAC_LO, 32'h0000_0001);
    expect_read(TBL_MAC_HI, 32'h0000_0200);
    expect_read(TBL_KEY, 32'h8209_0123);
    expect_read(TBL_LEASE, 32'h55);
    expect_read(TBL_ADDR0, 32'h0000_0010);
    expect_read(TBL_ADDR0 + 12'hC, 32'h2001_0DB8);

    $display("test: injection arm");
    apb_write(INJECT, 32'h0000_0A0D);
    check(config_regs.inject_arm && config_regs.inject_word == 1'b0 && config_regs.inject_bit_a == 7'h03
          && config_regs.inject_a_on, "INJECT fields");
    @(posedge clk_core);
    #1;
    inject_done = 1'b1;
    @(posedge clk_core);
    #1;
    inject_done = 1'b0;
    repeat (2) @(posedge clk_core);
    check(!config_regs.inject_arm, "inject_done clears ARM");
    expect_read(INJECT, 32'h0000_0A0C);
  endtask

  // Event queue, directed
  task automatic test_event_queue();
    int          value;
    logic [31:0] word;
    abi_event_t  e;
    $display("test: event queue records, pop, interrupt");
    check_lost = 1'b1;
    apb_write(IRQ_ENABLE, 32'h1);
    check(!irq, "no interrupt while empty");
    e = random_event();
    send_event(e);
    repeat (8) @(posedge clk_apb);
    read_count(value);
    check(value == 2, $sformatf("EVQ_COUNT after one event: %0d", value));
    check(irq, "interrupt while the queue holds records");
    read_and_check_event();
    repeat (4) @(posedge clk_apb);
    read_count(value);
    check(value == 0, $sformatf("EVQ_COUNT after popping: %0d", value));
    check(!irq, "interrupt clear after the last pop");
    apb_read(EVQ_DATA0 + 12'hC, word);
    check(word == 0, "reading an empty queue returns 0");
    read_count(value);
    check(value == 0, "reading an empty queue pops nothing");

    $display("test: event queue full, events lost, back-to-back events");
    apb_read(CNT_EVENT_LOST, word);
    events_lost = 0;
    for (int n = 0; n < 70; n++) begin
      send_event(random_event());
    end
    repeat (10) @(posedge clk_apb);
    read_count(value);
    check(value == 128, $sformatf("full queue holds %0d records", value));
    check(events_lost == 6, $sformatf("%0d events lost, expected 6", events_lost));
    expect_read(CNT_EVENT_LOST, 6);
    begin
      logic [127:0] record;
      bit           valid;
      read_record(record, valid);
      check(valid && record == record_a(expected[0]), "first record of a full queue");
    end
    repeat (10) @(posedge clk_apb);
    check_lost = 1'b0;
    send_event(random_event());
    check(events_lost == 7, "one free record is not room for an event");
    begin
      logic [127:0] record;
      bit           valid;
      read_record(record, valid);
      check(valid && record == record_b(expected[0]), "second record of a full queue");
      void'(expected.pop_front());
    end
    repeat (10) @(posedge clk_apb);
    send_event(random_event());
    check(events_lost == 7, "two free records take an event");
    check_lost = 1'b1;
    while (expected.size() > 0) begin
      read_and_check_event();
    end
    read_count(value);
    check(value == 0, $sformatf("EVQ_COUNT after draining: %0d", value));
    apb_write(IRQ_ENABLE, 32'h0);
  endtask

  // Bridge under core reset
  task automatic test_bridge_core_reset();
    logic [31:0] value;
    logic        error;
    bit          aborted;
    int          wait_states;
    int          errors_seen;
    $display("test: core-side accesses while the core is in reset");
    apb_write(TRUST, 32'h0000_0077);
    fork
      core_reset(4 * pkt_reset_min);
      begin
        repeat (8) @(posedge clk_apb);
        apb_transfer(1'b0, TRUST, '0, value, error, aborted, wait_states);
        check(error && value == 0, "core-side read during core reset gets PSLVERR");
        check(wait_states <= 2, $sformatf("PSLVERR at once, %0d wait states", wait_states));
        apb_transfer(1'b1, TRUST, 32'h55, value, error, aborted, wait_states);
        check(error, "core-side write during core reset gets PSLVERR");
        apb_write(IRQ_ENABLE, 32'h1);
        expect_read(IRQ_ENABLE, 32'h1);
        expect_read(EVQ_COUNT, 0);
        apb_write(IRQ_ENABLE, 32'h0);
      end
    join
    wait_settled();
    expect_read(TRUST, 0);

    $display("test: core reset in every cycle of a bridge write");
    errors_seen = 0;
    for (int offset = 0; offset < 70000; offset += CORE_PERIOD / 3 + 17) begin
      apb_write(TRUST, 32'h0000_0001);
      fork
        begin
          apb_transfer(1'b1, TRUST, 32'h00AB_CDEF, value, error, aborted, wait_states);
          check(!aborted, "write during core reset completes");
          if (error) begin
            errors_seen++;
          end
        end
        begin
          @(posedge clk_apb);
          #(offset);
          core_reset(pkt_reset_min + int'($urandom_range(0, PKT_PERIOD)));
        end
      join
      wait_settled();
      apb_read(TRUST, value);
      check(value == 0, $sformatf("no write lands after the core reset (offset %0d ps): TRUST 0x%08x", offset, value));
      expect_read(ID, 32'h4142_4900 + WAYS);
    end
    check(errors_seen > 0, "some writes met the core reset");

    $display("test: core-side access in the first cycle after the core reset ends");
    for (int n = 0; n < 20; n++) begin
      int first_ok;
      core_reset(pkt_reset_min + int'($urandom_range(0, PKT_PERIOD)));
      first_ok = -1;
      for (int attempt = 0; attempt < 20 && first_ok < 0; attempt++) begin
        apb_transfer(1'b0, ID, '0, value, error, aborted, wait_states);
        if (!error) begin
          first_ok = attempt;
          check(value == 32'h4142_4900 + WAYS, "ID read right after the core reset");
        end
      end
      check(first_ok >= 0 && first_ok <= 6, $sformatf("core registers answer %0d transfers after the core reset", first_ok));
    end
  endtask

  // APB reset alone
  task automatic test_apb_reset();
    logic [31:0] value;
    logic        error;
    bit          aborted;
    int          wait_states;
    int          records;
    $display("test: APB reset alone");
    apb_write(TRUST, 32'h0000_0042);
    apb_write(IRQ_ENABLE, 32'h1);
    for (int n = 0; n < 5; n++) begin
      send_event(random_event());
    end
    fork
      apb_transfer(1'b0, TRUST, '0, value, error, aborted, wait_states);
      begin
        repeat (3) @(posedge clk_apb);
        #($urandom_range(0, 2 * apb_half));
        apb_reset(apb_reset_min);
      end
    join
    check(aborted, "transfer in flight is abandoned by the APB reset");

    // Setup phase in the first cycle after the reset ends
    apb_transfer(1'b0, TRUST, '0, value, error, aborted, wait_states);
    check(!aborted && !error && value == 32'h42, "access right after the APB reset sees the kept core registers");
    expect_read(IRQ_ENABLE, 0);
    read_count(records);
    check(records == 0, $sformatf("APB reset empties the queue, %0d records left", records));
    check(expected.size() == 0, "core side cleared by the APB reset");
    send_event(random_event());
    repeat (8) @(posedge clk_apb);
    read_count(records);
    check(records == 2, "queue works after the APB reset");
    read_and_check_event();
  endtask

  // Packet reset alone
  task automatic test_pkt_reset();
    int flush_cycles;
    int records;
    $display("test: packet reset alone");
    apb_write(TRUST, 32'h0000_0099);
    send_event(random_event());
    flush_cycles = 0;
    fork
      pkt_reset(pkt_reset_min);
      begin
        repeat (60) begin
          @(posedge clk_core);
          if (flush) begin
            flush_cycles++;
          end
          check(!rst_core && !core_reset_pkt, "packet reset does not reach the core reset");
        end
      end
    join
    check(flush_cycles >= 3 * pkt_reset_cycles - 8, $sformatf("flush held %0d core cycles", flush_cycles));
    expect_read(TRUST, 32'h99);
    read_count(records);
    check(records == 2, "packet reset keeps the queue");
    read_and_check_event();
  endtask

  // A reset at every point of an event write, its pointer crossing and a pop
  task automatic test_queue_reset_sweep();
    int          records;
    logic [31:0] value;
    logic        error;
    bit          aborted;
    int          wait_states;
    $display("test: resets across an event write and a pop");
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 32000; offset += 1013) begin
        send_event(random_event());
        fork
          begin
            send_event(random_event());
            send_event(random_event());
          end
          begin
            #(offset);
            case (kind)
              0: core_reset(pkt_reset_min);
              1: apb_reset(apb_reset_min);
              default: begin
                fork
                  core_reset(pkt_reset_min);
                  apb_reset(apb_reset_min);
                join
              end
            endcase
          end
        join
        wait_settled();
        read_count(records);
        check(records == 0, $sformatf("reset kind %0d at %0d ps after a write leaves %0d records", kind, offset, records));
        check(expected.size() == 0, "bench saw the clear");
        send_event(random_event());
        repeat (6) @(posedge clk_apb);
        read_and_check_event();
        read_count(records);
        check(records == 0, "queue empty after the check");

        // Reset across a pop
        send_event(random_event());
        repeat (6) @(posedge clk_apb);
        fork
          apb_transfer(1'b0, EVQ_DATA0 + 12'hC, '0, value, error, aborted, wait_states);
          begin
            @(posedge clk_apb);
            #(offset / 4);
            case (kind)
              0: core_reset(pkt_reset_min);
              1: apb_reset(apb_reset_min);
              default: begin
                fork
                  core_reset(pkt_reset_min);
                  apb_reset(apb_reset_min);
                join
              end
            endcase
          end
        join
        wait_settled();
        read_count(records);
        check(records == 0, $sformatf("reset kind %0d at %0d ps of a pop leaves %0d records", kind, offset / 4, records));
        send_event(random_event());
        repeat (6) @(posedge clk_apb);
        read_and_check_event();
      end
    end
  endtask

  // Resets at the minimum length, alone and together, in mid-traffic
  bit traffic_on = 1'b0;

  task automatic event_traffic();
    while (traffic_on) begin
      if ($urandom_range(0, 3) == 0) begin
        send_event(random_event());
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  task automatic reader_traffic();
    int          records;
    logic [31:0] value;
    logic        error;
    bit          aborted;
    int          wait_states;
    int          epoch;
    while (traffic_on) begin
      if (!rst_apb_n) begin
        @(posedge clk_apb);
        continue;
      end
      epoch = clear_epoch;
      apb_transfer(1'b0, EVQ_COUNT, '0, value, error, aborted, wait_states);
      records = int'(value);
      if (!aborted && records >= 2 && epoch == clear_epoch) begin
        read_and_check_event();
      end
      apb_transfer(1'b0, ID, '0, value, error, aborted, wait_states);
      if (!aborted && !error) begin
        check(value == 32'h4142_4900 + WAYS, "ID read in mid-traffic");
      end
      repeat ($urandom_range(0, 6)) @(posedge clk_apb);
    end
  endtask

  task automatic test_random_resets(input int rounds);
    int records;
    $display("test: random resets in mid-traffic, %0d rounds", rounds);
    check_lost = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      int choice = $urandom_range(0, 6);
      int core_length = pkt_reset_min + int'($urandom_range(0, pkt_reset_min));
      int pkt_length = pkt_reset_min + int'($urandom_range(0, pkt_reset_min));
      int apb_length = apb_reset_min + int'($urandom_range(0, apb_reset_min));
      traffic_on = 1'b1;
      if (trace) begin
        $display("round %0d choice %0d core %0d apb %0d", round, choice, core_length, apb_length);
      end
      fork
        event_traffic();
        reader_traffic();
        begin
          #($urandom_range(100000, 2000000));
          fork
            if (choice == 0 || choice >= 3) core_reset(core_length);
            if (choice == 1 || choice >= 4) apb_reset(apb_length);
            if (choice == 2 || choice >= 5) begin
              wait_random(20000);
              pkt_reset(pkt_length);
            end
          join
          #($urandom_range(100000, 2000000));
          traffic_on = 1'b0;
        end
      join
      wait_settled();
      while (expected.size() > 0) begin
        read_and_check_event();
      end
      repeat (10) @(posedge clk_apb);
      read_count(records);
      check(records == 0, $sformatf("round %0d: %0d records left when the bench expects none", round, records));
    end
  endtask

  // Resets on a random start state
  task automatic test_power_on();
    $display("test: resets together from the start state");
    fork
      core_reset(pkt_reset_min);
      pkt_reset(pkt_reset_min);
      apb_reset(apb_reset_min);
    join
    wait_settled();
  endtask

  // Scan test: resets follow their ports, the regfile macros stay idle
  task automatic test_scan_mode();
    $display("test: test_mode bypass");
    traffic_on = 1'b0;
    test_mode = 1'b1;
    #1;
    check(!rst_pkt && !slice.reset_ctrl.rst_apb, "resets follow the ports in test_mode");
    rst_pkt_n = 1'b0;
    rst_apb_n = 1'b0;
    #1;
    check(rst_pkt && slice.reset_ctrl.rst_apb, "reset ports reach the domains at once in test_mode");
    rst_pkt_n = 1'b1;
    rst_apb_n = 1'b1;
    #1;
    check(!rst_pkt && !slice.reset_ctrl.rst_apb, "reset release reaches the domains at once in test_mode");
    fork
      repeat (20) send_event(random_event());
      repeat (200) begin
        @(posedge clk_core);
        check(!slice.event_queue.macro_half[0].regfile.storage.wen_in
              && !slice.event_queue.macro_half[1].regfile.storage.wen_in
              && !slice.event_queue.macro_half[0].regfile.storage.ren_in, "regfile enables held low in test_mode");
      end
    join
    test_mode = 1'b0;
  endtask

  initial begin
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 20;
    end
    // Assertions hold from the first reset on, not in the random start state
    $assertoff;
    #($urandom_range(0, 5000));
    test_power_on();
    $asserton;
    test_reset_values();
    test_registers();
    test_decode_errors();
    test_counters();
    test_table_command();
    test_event_queue();
    test_bridge_core_reset();
    wait_settled();
    test_apb_reset();
    wait_settled();
    test_pkt_reset();
    test_queue_reset_sweep();
    test_random_resets(rounds);
    test_scan_mode();
    $display("soc_bench: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "soc_bench FAILED");
    end
    $display("soc_bench PASSED");
    $finish;
  end

  initial begin
    #(2000000000);
    $fatal(1, "soc_bench timed out");
  end

endmodule
