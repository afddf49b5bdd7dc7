// Unit testbench of abi_check_learn against a behavioral table
module tb_check_learn;

  import abi_pkg::*;

  localparam int WAYS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;
  logic [1:0] phase = 2'd0;
  abi_config_t config_regs = '0;
  logic [31:0] now = 32'd100;
  logic hdr_issue = 1'b0;
  abi_header_t header = '0;
  logic check_valid;
  logic key_hit;
  logic address_hit;
  logic learn_valid = 1'b0;
  abi_learn_t learn = '0;
  logic learn_ready;
  logic table_cmd_valid = 1'b0;
  abi_table_cmd_t table_cmd = '0;
  logic table_busy;
  logic table_done;
  abi_table_result_t table_result;
  logic learn_busy;
  logic request_read;
  logic request_write;
  logic [WAYS-1:0][8:0] request_index;
  logic [2:0] request_way;
  abi_binding_t request_data;
  logic response_valid;
  abi_binding_t [WAYS-1:0] response_data;
  logic [WAYS-1:0] response_corrected;
  logic [WAYS-1:0] response_fatal;
  logic [WAYS-1:0] response_fatal_word1;
  logic init_done;
  logic event_valid;
  abi_event_t event_record;
  logic count_ecc_corrected;
  logic count_ecc_fatal;
  logic count_learn_fail;
  logic bindings_up;
  logic bindings_down;

  abi_check_learn #(.WAYS(WAYS)) dut (.*);

  table_model #(.WAYS(WAYS)) table_memory (
    .clk,
    .rst,
    .request_read,
    .request_write,
    .request_index,
    .request_way,
    .request_data,
    .response_valid,
    .response_data,
    .response_corrected,
    .response_fatal,
    .response_fatal_word1,
    .init_done
  );

  always #5 clk = ~clk;

  // Cycle and phase
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
  end

  // Monitors
  int errors = 0;
  int corrected_count = 0;
  int fatal_count = 0;
  int learn_fail_count = 0;
  int bindings = 0;
  abi_event_t events [$];
  int first_fail_bindings = -1;

  typedef struct {
    int cycle;
    abi_key_t key;
    logic family;
    logic [127:0] addr;
    abi_check_e check;
    logic race;
    logic expect_key;
    logic expect_addr;
  } issued_t;

  issued_t issued [$];
  logic installed [abi_key_t];
  int race_write_cycle = -1;
  abi_key_t race_key;

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      if (count_ecc_corrected) corrected_count++;
      if (count_ecc_fatal) fatal_count++;
      if (count_learn_fail) begin
        learn_fail_count++;
        if (first_fail_bindings < 0) first_fail_bindings = bindings;
      end
      if (bindings_up) bindings++;
      if (bindings_down) bindings--;
      if (event_valid) begin
        events.push_back(event_record);
        if (event_record.event_type == EVENT_INSTALL) installed[event_record.key] = 1'b1;
      end
      if (request_write) begin
        if (race_write_cycle < 0 && request_data.word0.valid && request_data.word0.mac == race_key.mac
            && request_data.word0.vlan == race_key.vlan && request_data.word0.port == race_key.port) begin
          race_write_cycle = cycle;
        end
      end
      if (check_valid) begin
        issued_t entry;
        logic expect_key;
        logic expect_addr;
        if (issued.size() == 0) begin
          fail("check_valid without a header");
        end else begin
          entry = issued.pop_front();
          if (cycle != entry.cycle + CHECK_LATENCY) begin
            fail($sformatf("check latency %0d", cycle - entry.cycle));
          end
          expect_key = entry.expect_key;
          expect_addr = entry.expect_addr;
          if (entry.race) begin
            // The compare stage is issue + 5; the write decided one cycle bindings_before its request must be seen
            expect_key = race_write_cycle >= 0 && entry.cycle + 5 >= race_write_cycle;
            expect_addr = expect_key;
          end
          if (key_hit !== expect_key || address_hit !== expect_addr) begin
            fail($sformatf("header issued at %0d: key_hit %0b address_hit %0b, expected %0b %0b",
                           entry.cycle, key_hit, address_hit, expect_key, expect_addr));
          end
        end
      end
    end
  end

  // Helpers
  function automatic logic [8:0] slot_of(input int way, input abi_key_t key);
    logic [64:0] bits;
    logic [8:0] index;
    bits = key;
    index = '0;
    for (int i = 0; i < 65; i++) begin
      if (bits[i]) index = index ^ abi_hash_pkg::HASH_MATRIX[way][i];
    end
    return index;
  endfunction

  function automatic abi_key_t make_key(input logic [47:0] mac, input logic [11:0] vlan, input logic [4:0] port);
    abi_key_t key;
    key.mac = mac;
    key.vlan = vlan;
    key.port = port;
    return key;
  endfunction

  function automatic abi_binding_t make_binding(input abi_key_t key, input logic family, input logic [127:0] addr,
                                                input logic [31:0] expiry, input logic is_static);
    abi_binding_t binding;
    binding = '0;
    binding.word0.valid = 1'b1;
    binding.word0.is_static = is_static;
    binding.word0.family = family;
    binding.word0.origin = ORIGIN_DHCP;
    binding.word0.port = key.port;
    binding.word0.vlan = key.vlan;
    binding.word0.mac = key.mac;
    binding.word0.expiry = expiry;
    binding.word0.addr_high = addr[127:120];
    binding.addr_low = addr[119:0];
    return binding;
  endfunction

  function automatic logic holds(input abi_binding_t binding, input abi_key_t key, input logic family,
                                 input logic [127:0] addr);
    return binding.word0.valid && binding.word0.mac == key.mac && binding.word0.vlan == key.vlan
           && binding.word0.port == key.port && binding.word0.family == family
           && {binding.word0.addr_high, binding.addr_low} == addr;
  endfunction

  function automatic int copies(input abi_key_t key, input logic family, input logic [127:0] addr);
    int found = 0;
    for (int w = 0; w < WAYS; w++) begin
      if (holds(table_memory.memory[w][slot_of(w, key)], key, family, addr)) found++;
    end
    return found;
  endfunction

  function automatic int valid_slots();
    int found = 0;
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < 512; i++) begin
        if (table_memory.memory[w][i].word0.valid) found++;
      end
    end
    return found;
  endfunction

  task automatic wait_phase(input logic [1:0] wanted);
    @(negedge clk);
    while (phase != wanted) @(negedge clk);
  endtask

  task automatic issue_check(input abi_key_t key, input logic family, input logic [127:0] addr,
                             input abi_check_e check, input logic expect_key, input logic expect_addr,
                             input logic race);
    issued_t entry;
    wait_phase(2'd0);
    header = '0;
    header.key = key;
    header.family = family;
    header.src_addr = addr;
    header.check = check;
    hdr_issue = 1'b1;
    entry.cycle = cycle;
    entry.key = key;
    entry.family = family;
    entry.addr = addr;
    entry.check = check;
    entry.race = race;
    entry.expect_key = expect_key;
    entry.expect_addr = expect_addr;
    issued.push_back(entry);
    @(negedge clk);
    hdr_issue = 1'b0;
  endtask

  task automatic push_learn(input logic retire, input abi_key_t key, input logic family, input logic [127:0] addr,
                            input logic [31:0] lease);
    @(negedge clk);
    while (!learn_ready) @(negedge clk);
    learn_valid = 1'b1;
    learn.retire = retire;
    learn.origin = ORIGIN_DHCP;
    learn.family = family;
    learn.key = key;
    learn.addr = addr;
    learn.lease = lease;
    @(negedge clk);
    learn_valid = 1'b0;
  endtask

  task automatic wait_learn_idle();
    @(negedge clk);
    while (learn_busy) @(negedge clk);
    repeat (12) @(negedge clk);
    while (issued.size() != 0) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_command(input abi_table_op_e op, input abi_key_t key, input logic family,
                             input logic [127:0] addr, input logic [31:0] lease, input logic [2:0] way,
                             input logic [8:0] index, output abi_table_result_t result);
    @(negedge clk);
    while (table_busy) @(negedge clk);
    table_cmd = '0;
    table_cmd.op = op;
    table_cmd.key = key;
    table_cmd.family = family;
    table_cmd.addr = addr;
    table_cmd.lease = lease;
    table_cmd.way = way;
    table_cmd.index = index;
    table_cmd_valid = 1'b1;
    @(negedge clk);
    table_cmd_valid = 1'b0;
    while (!table_done) @(negedge clk);
    result = table_result;
    wait_cycles(4);
  endtask

  function automatic int count_events(input logic [3:0] event_type);
    int found = 0;
    foreach (events[i]) begin
      if (events[i].event_type == event_type) found++;
    end
    return found;
  endfunction

  // Tests
  task automatic test_learn_then_check();
    abi_key_t key;
    logic [127:0] addr;
    key = make_key(48'h0011_2233_4455, 12'd5, 5'd3);
    addr = 128'h0A00_0005;
    race_key = key;
    race_write_cycle = -1;
    events.delete();
    // Checks run every clk_pkt cycle while the learn is decided, so one of them lands right after the decision
    fork
      push_learn(1'b0, key, 1'b0, addr, 32'd3600);
      for (int i = 0; i < 16; i++) begin
        issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b1);
      end
    join
    wait_learn_idle();
    if (race_write_cycle < 0) fail("learn was never written");
    if (copies(key, 1'b0, addr) != 1) fail("learned binding not in the table");
    if (count_events(EVENT_INSTALL) != 1) fail("expected one INSTALL event");
    issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b1, 1'b1, 1'b0);
    issue_check(key, 1'b0, addr ^ 128'h1, CHECK_ADDRESS, 1'b1, 1'b0, 1'b0);
    issue_check(key, 1'b0, addr ^ 128'h1, CHECK_KEY, 1'b1, 1'b0, 1'b0);
    issue_check(key, 1'b0, addr, CHECK_NONE, 1'b0, 1'b0, 1'b0);
    issue_check(make_key(48'h0011_2233_4456, 12'd5, 5'd3), 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b0);
    wait_learn_idle();
    $display("learn then check: write in cycle %0d", race_write_cycle);
  endtask

  task automatic test_renew();
    abi_key_t key;
    logic [127:0] addr;
    int way;
    key = make_key(48'h0200_0000_0001, 12'd7, 5'd9);
    addr = {8'h20, 8'h01, 8'h0d, 8'hb8, 96'h10};
    events.delete();
    now = 32'd1000;
    push_learn(1'b0, key, 1'b1, addr, 32'd50);
    wait_learn_idle();
    now = 32'd1020;
    push_learn(1'b0, key, 1'b1, addr, 32'd200);
    wait_learn_idle();
    if (copies(key, 1'b1, addr) != 1) fail("renew made another copy");
    way = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (holds(table_memory.memory[w][slot_of(w, key)], key, 1'b1, addr)) way = w;
    end
    if (way < 0 || table_memory.memory[way][slot_of(way, key)].word0.expiry != 32'd1220) fail("renewed expiry");
    if (count_events(EVENT_INSTALL) != 1 || count_events(EVENT_RENEW) != 1) fail("install and renew events");
    if (events.size() == 2 && events[1].lease != 32'd1220) fail("renew event lease");
    // IPv6 bindings that differ in the top byte are separate
    issue_check(key, 1'b1, addr ^ {8'h01, 120'h0}, CHECK_ADDRESS, 1'b1, 1'b0, 1'b0);
    issue_check(key, 1'b1, addr, CHECK_ADDRESS, 1'b1, 1'b1, 1'b0);
    wait_learn_idle();
    now = 32'd1220;
    issue_check(key, 1'b1, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b0);
    wait_learn_idle();
    now = 32'd1000;
  endtask

  task automatic test_retire_copies();
    abi_key_t key;
    logic [127:0] addr;
    int bindings_before;
    key = make_key(48'h0300_0000_0002, 12'd1, 5'd4);
    addr = 128'h0A01_0203;
    // Two copies, as an aborted relocation can leave them
    table_memory.memory[0][slot_of(0, key)] = make_binding(key, 1'b0, addr, 32'd5000, 1'b0);
    table_memory.memory[2][slot_of(2, key)] = make_binding(key, 1'b0, addr, 32'd5000, 1'b0);
    bindings += 2;
    events.delete();
    bindings_before = bindings;
    issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b1, 1'b1, 1'b0);
    push_learn(1'b1, key, 1'b0, addr, 32'd0);
    wait_learn_idle();
    if (copies(key, 1'b0, addr) != 0) fail("retire left a copy");
    if (count_events(EVENT_RETIRE) != 1) fail("expected one RETIRE event");
    if (bindings != bindings_before - 2) fail("bindings count after retiring two copies");
    issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b0);
    // A retire that finds nothing reports nothing
    events.delete();
    push_learn(1'b1, key, 1'b0, addr, 32'd0);
    wait_learn_idle();
    if (events.size() != 0) fail("retire of a missing binding sent an event");
  endtask

  task automatic test_commands();
    abi_key_t key;
    logic [127:0] addr;
    abi_table_result_t result;
    key = make_key(48'h0400_0000_0003, 12'd2, 5'd6);
    addr = 128'h0A02_0304;
    run_command(TABLE_INSTALL, key, 1'b0, addr, 32'hFFFF_FFFF, 3'd0, 9'd0, result);
    if (result.fail || result.hit) fail("software install result");
    if (copies(key, 1'b0, addr) != 1) fail("software install");
    if (!table_memory.memory[result.way][slot_of(int'(result.way), key)].word0.is_static) fail("infinite lease");
    run_command(TABLE_LOOKUP, key, 1'b0, addr, 32'd0, 3'd0, 9'd0, result);
    if (!result.hit || result.binding.word0.mac != key.mac || !result.binding.word0.is_static) fail("lookup");
    if (!holds(table_memory.memory[result.way][slot_of(int'(result.way), key)], key, 1'b0, addr)) fail("lookup way");
    run_command(TABLE_RAW_READ, key, 1'b0, 128'h0, 32'd0, result.way, slot_of(int'(result.way), key), result);
    if (!result.hit || result.fail || result.binding.word0.origin != ORIGIN_SOFTWARE) fail($sformatf("raw read %0b %0b %0d %h", result.hit, result.fail, result.way, result.binding));
    run_command(TABLE_RETIRE, key, 1'b0, addr, 32'd0, 3'd0, 9'd0, result);
    if (!result.hit || copies(key, 1'b0, addr) != 0) fail("software retire");
    run_command(TABLE_LOOKUP, key, 1'b0, addr, 32'd0, 3'd0, 9'd0, result);
    if (result.hit) fail("lookup after retire");
    wait_learn_idle();
  endtask

  // Fill with random keys while checks of keys already installed run beside the learns and relocations
  task automatic test_fill(input int total);
    abi_key_t keys [];
    logic [127:0] addrs [];
    logic [127:0] addr;
    int missing;
    int fails_before;
    int stored;
    int checked;
    bit filling;
    keys = new[total];
    addrs = new[total];
    events.delete();
    installed.delete();
    fails_before = learn_fail_count;
    for (int i = 0; i < total; i++) begin
      keys[i] = make_key({$urandom(), 16'(i)}, 12'($urandom()), 5'($urandom_range(0, 23)));
      addrs[i] = 128'({$urandom()});
    end
    filling = 1'b1;
    checked = 0;
    fork
      begin
        for (int i = 0; i < total; i++) begin
          push_learn(1'b0, keys[i], 1'b0, addrs[i], 32'd100000);
        end
        @(negedge clk);
        while (learn_busy) @(negedge clk);
        filling = 1'b0;
      end
      while (filling) begin
        int j;
        j = $urandom_range(0, total - 1);
        if (installed.exists(keys[j])) begin
          issue_check(keys[j], 1'b0, addrs[j], CHECK_ADDRESS, 1'b1, 1'b1, 1'b0);
          checked++;
        end else begin
          wait_cycles(1);
        end
      end
    join
    wait_learn_idle();
    missing = 0;
    stored = 0;
    for (int i = 0; i < total; i++) begin
      if (copies(keys[i], 1'b0, addrs[i]) != 0) begin
        stored++;
      end else begin
        missing++;
      end
    end
    $display("fill: %0d requests, %0d stored, %0d learn failures, first at %0d bindings, %0d checks beside",
             total, stored, learn_fail_count - fails_before, first_fail_bindings, checked);
    if (missing != learn_fail_count - fails_before) fail("a binding was lost by relocation");
    if (valid_slots() != bindings) fail($sformatf("bindings count %0d, table holds %0d", bindings, valid_slots()));
    if (count_events(EVENT_INSTALL) != stored) fail("INSTALL events");
    if (count_events(EVENT_LEARN_FAIL) != missing) fail("LEARN_FAIL events");
    for (int i = 0; i < total; i += 7) begin
      addr = addrs[i];
      issue_check(keys[i], 1'b0, addr, CHECK_ADDRESS, copies(keys[i], 1'b0, addr) != 0,
                  copies(keys[i], 1'b0, addr) != 0, 1'b0);
    end
    wait_learn_idle();
  endtask

  // Queue of four, flush, renew of copies, ECC on a slot being retired, scrub against a retire
  task automatic test_queue_and_flush();
    abi_key_t key;
    logic [127:0] addr;
    int accepted;
    addr = 128'h0A05_0001;
    accepted = 0;
    @(negedge clk);
    for (int i = 0; i < 6; i++) begin
      learn_valid = 1'b1;
      learn = '0;
      learn.key = make_key(48'h0700_0000_0000 + 48'(i), 12'd9, 5'd9);
      learn.addr = addr;
      learn.lease = 32'd500;
      if (learn_ready) accepted++;
      @(negedge clk);
    end
    learn_valid = 1'b0;
    if (accepted != 4 && accepted != 5) fail($sformatf("learn queue took %0d of 6 back to back", accepted));
    wait_learn_idle();

    key = make_key(48'h0700_0000_0000, 12'd9, 5'd9);
    wait_phase(2'd0);
    header = '0;
    header.key = key;
    header.src_addr = addr;
    header.check = CHECK_ADDRESS;
    hdr_issue = 1'b1;
    @(negedge clk);
    hdr_issue = 1'b0;
    wait_cycles(2);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    wait_cycles(8);
  endtask

  task automatic test_copies_and_races();
    abi_key_t key;
    logic [127:0] addr;
    int way;
    int index;
    int fatal_before;
    key = make_key(48'h0800_0000_0001, 12'd8, 5'd8);
    addr = 128'h0A08_0001;

    // Renew treats every copy
    table_memory.memory[1][slot_of(1, key)] = make_binding(key, 1'b0, addr, 32'd1500, 1'b0);
    table_memory.memory[3][slot_of(3, key)] = make_binding(key, 1'b0, addr, 32'd1500, 1'b0);
    bindings += 2;
    events.delete();
    now = 32'd1000;
    push_learn(1'b0, key, 1'b0, addr, 32'd900);
    wait_learn_idle();
    if (table_memory.memory[1][slot_of(1, key)].word0.expiry != 32'd1900
        || table_memory.memory[3][slot_of(3, key)].word0.expiry != 32'd1900) fail("renew of two copies");
    if (count_events(EVENT_RENEW) != 1 || events.size() != 1) fail("one RENEW event for two copies");

    // Uncorrectable word in a binding being retired: cleared once, no RETIRE event
    events.delete();
    fatal_before = fatal_count;
    table_memory.memory[3][slot_of(3, key)] = '0;
    bindings--;
    table_memory.upset[1][slot_of(1, key)] = 2'd2;
    push_learn(1'b1, key, 1'b0, addr, 32'd0);
    wait_learn_idle();
    if (fatal_count != fatal_before + 1 || count_events(EVENT_ECC_ERROR) != 1) fail("ECC retire of a retiring slot");
    if (count_events(EVENT_RETIRE) != 0) fail("RETIRE event for an unreadable binding");
    if (valid_slots() != bindings) fail("bindings count after retiring an unreadable slot");

    // A scrub never brings back a retired binding
    push_learn(1'b0, key, 1'b0, addr, 32'd900);
    wait_learn_idle();
    way = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (holds(table_memory.memory[w][slot_of(w, key)], key, 1'b0, addr)) way = w;
    end
    index = slot_of(way, key);
    table_memory.upset[way][index] = 2'd1;
    config_regs.scrub = 1'b1;
    push_learn(1'b1, key, 1'b0, addr, 32'd0);
    wait_cycles(512 * 12);
    config_regs.scrub = 1'b0;
    wait_learn_idle();
    if (copies(key, 1'b0, addr) != 0) fail("scrub restored a retired binding");
    if (valid_slots() != bindings) fail("bindings count after scrub and retire");

    // Raw read of an uncorrectable slot reports the failure
    begin
      abi_table_result_t result;
      table_memory.memory[2][9'd77] = make_binding(key, 1'b0, addr, 32'd5000, 1'b0);
      bindings++;
      table_memory.upset[2][9'd77] = 2'd2;
      run_command(TABLE_RAW_READ, key, 1'b0, 128'h0, 32'd0, 3'd2, 9'd77, result);
      if (!result.fail || result.hit) fail("raw read of an uncorrectable slot");
      if (table_memory.memory[2][9'd77].word0.valid) fail("raw read did not clear the slot");
      if (valid_slots() != bindings) fail("bindings count after raw read");
    end
    now = 32'd1000;
  endtask

  task automatic clear_table();
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < 512; i++) begin
        table_memory.memory[w][i] = '0;
      end
    end
    bindings = 0;
  endtask

  task automatic test_aging();
    abi_key_t short_key;
    abi_key_t static_key;
    logic [127:0] addr;
    int expired = 0;
    addr = 128'h0A03_0001;
    short_key = make_key(48'h0500_0000_0004, 12'd3, 5'd1);
    static_key = make_key(48'h0500_0000_0005, 12'd3, 5'd1);
    now = 32'd2000;
    push_learn(1'b0, short_key, 1'b0, addr, 32'd10);
    push_learn(1'b0, static_key, 1'b0, addr, 32'h8000_0000);
    wait_learn_idle();
    events.delete();
    now = 32'd2010;
    config_regs.aging = 1'b1;
    wait_cycles(512 * 12);
    config_regs.aging = 1'b0;
    wait_learn_idle();
    if (copies(short_key, 1'b0, addr) != 0) fail("expired binding kept");
    if (copies(static_key, 1'b0, addr) != 1) fail("static binding aged");
    foreach (events[i]) begin
      if (events[i].event_type == EVENT_EXPIRE && events[i].key == static_key) fail("EXPIRE of a static binding");
      if (events[i].event_type == EVENT_EXPIRE && events[i].key == short_key) expired++;
    end
    if (expired != 1) fail($sformatf("%0d EXPIRE events for the short lease", expired));
    if (valid_slots() != bindings) fail("bindings count after aging");
  endtask

  task automatic test_ecc();
    abi_key_t key;
    abi_key_t other;
    abi_key_t victim;
    logic [127:0] addr;
    int way;
    int index;
    int fatal_before;
    int corrected_before;
    key = make_key(48'h0600_0000_0006, 12'd4, 5'd2);
    addr = 128'h0A04_0001;
    push_learn(1'b0, key, 1'b0, addr, 32'd100000);
    wait_learn_idle();
    way = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (holds(table_memory.memory[w][slot_of(w, key)], key, 1'b0, addr)) way = w;
    end
    index = slot_of(way, key);

    // Single error: used by the check, written back by the scrub walk
    corrected_before = corrected_count;
    table_memory.upset[way][index] = 2'd1;
    issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b1, 1'b1, 1'b0);
    wait_learn_idle();
    if (corrected_count == corrected_before) fail("corrected read not counted");
    config_regs.scrub = 1'b1;
    wait_cycles(512 * 12);
    config_regs.scrub = 1'b0;
    wait_learn_idle();
    if (table_memory.upset[way][index] != 2'd0) fail("scrub did not write back");
    if (copies(key, 1'b0, addr) != 1) fail("scrub changed the binding");

    // Double error: no binding, slot cleared once, event with way and index
    events.delete();
    fatal_before = fatal_count;
    table_memory.upset[way][index] = 2'd2;
    table_memory.upset_word1[way][index] = 1'b1;
    issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b0);
    issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b0);
    wait_learn_idle();
    if (fatal_count != fatal_before + 1) fail($sformatf("%0d ECC retires", fatal_count - fatal_before));
    if (count_events(EVENT_ECC_ERROR) != 1) fail("ECC_ERROR events");
    else if (events[0].addr[8:0] != 9'(index) || events[0].addr[11:9] != 3'(way) || !events[0].addr[12])
      fail("ECC_ERROR fields");
    if (table_memory.memory[way][index].word0.valid) fail("fatal slot not cleared");
    if (valid_slots() != bindings) fail("bindings count after ECC retire");

    // Double error in the slot a learn is about to take: one retire, and the new binding survives
    other = key;
    events.delete();
    fatal_before = fatal_count;
    table_memory.memory[way][index] = make_binding(make_key(48'h0600_0000_0099, 12'd4, 5'd2), 1'b0, addr,
                                                   32'd100000, 1'b0);
    bindings++;
    table_memory.upset[way][index] = 2'd2;
    table_memory.upset_word1[way][index] = 1'b0;
    fork
      issue_check(key, 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b0);
      push_learn(1'b0, other, 1'b0, addr, 32'd100000);
    join
    wait_learn_idle();
    if (fatal_count != fatal_before + 1) fail($sformatf("%0d ECC retires for one slot", fatal_count - fatal_before));
    if (copies(other, 1'b0, addr) != 1) fail("learn into a cleared slot");
    if (valid_slots() != bindings) fail("bindings count after learn over a fatal slot");
    issue_check(other, 1'b0, addr, CHECK_ADDRESS, 1'b1, 1'b1, 1'b0);
    wait_learn_idle();

    // The same race at every offset between a learn or a retire and a check of the unreadable slot
    for (int offset = 0; offset < 30; offset++) begin
      victim = make_key(48'h0620_0000_0000 + 48'(offset), 12'd4, 5'd2);
      other = make_key(48'h0630_0000_0000 + 48'(offset), 12'd4, 5'd2);
      for (int w = 0; w < WAYS; w++) begin
        if (table_memory.memory[w][slot_of(w, other)].word0.valid) bindings--;
        table_memory.memory[w][slot_of(w, other)] = '0;
      end
      table_memory.memory[0][slot_of(0, other)] = make_binding(victim, 1'b0, addr, 32'd100000, 1'b0);
      bindings++;
      table_memory.upset[0][slot_of(0, other)] = 2'd2;
      fatal_before = fatal_count;
      race_key = other;
      race_write_cycle = -1;
      fork
        push_learn(offset >= 15, other, 1'b0, addr, 32'd100000);
        begin
          wait_cycles(offset % 15);
          issue_check(other, 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b1);
        end
      join
      wait_learn_idle();
      wait_cycles(40);
      if (fatal_count != fatal_before + 1) fail($sformatf("offset %0d: %0d ECC retires", offset, fatal_count - fatal_before));
      if (copies(other, 1'b0, addr) != (offset < 15 ? 1 : 0)) fail($sformatf("offset %0d: learned binding", offset));
      if (valid_slots() != bindings) fail($sformatf("offset %0d: bindings count", offset));
    end

    // Retires found by checks while the walk keeps the learn reads busy
    config_regs.aging = 1'b1;
    for (int i = 0; i < 12; i++) begin
      victim = make_key(48'h0610_0000_0000 + 48'(i), 12'd4, 5'd2);
      fatal_before = fatal_count;
      table_memory.memory[i % WAYS][slot_of(i % WAYS, victim)] = make_binding(victim, 1'b0, addr, 32'd100000, 1'b0);
      bindings++;
      table_memory.upset[i % WAYS][slot_of(i % WAYS, victim)] = 2'd2;
      wait_cycles(i);
      issue_check(victim, 1'b0, addr, CHECK_ADDRESS, 1'b0, 1'b0, 1'b0);
      wait_cycles(60);
      if (fatal_count != fatal_before + 1) fail("ECC retire beside the walk");
    end
    config_regs.aging = 1'b0;
    wait_learn_idle();
    if (valid_slots() != bindings) fail("bindings count after retires beside the walk");
  endtask

  initial begin
    wait_cycles(4);
    rst = 1'b0;
    wait (init_done);
    wait_cycles(6);
    test_learn_then_check();
    test_renew();
    test_retire_copies();
    test_commands();
    test_aging();
    test_ecc();
    test_queue_and_flush();
    test_copies_and_races();
    clear_table();
    test_fill(1900);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
