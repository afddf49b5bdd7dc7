// Unit testbench of the binding table
module tb_abi_binding_table;
  import abi_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int WAYS = 4;
  parameter int SEED = 1;
  localparam int HALF_PERIOD = 427;
  localparam int LATENCY = 4;
  localparam int INIT_CYCLES = 256;

  // DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic request_read = 1'b0;
  logic request_write = 1'b0;
  logic [WAYS-1:0][8:0] request_index = '0;
  logic [2:0] request_way = '0;
  abi_binding_t request_data = '0;
  abi_config_t config_regs;
  logic inject_done;
  logic response_valid;
  abi_binding_t [WAYS-1:0] response_data;
  logic [WAYS-1:0] response_corrected;
  logic [WAYS-1:0] response_fatal;
  logic [WAYS-1:0] response_fatal_word1;
  logic init_done;

  always #(HALF_PERIOD) clk = ~clk;

  abi_binding_table #(.WAYS(WAYS)) dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .request_read         (request_read),
    .request_write        (request_write),
    .request_index        (request_index),
    .request_way          (request_way),
    .request_data         (request_data),
    .config_regs          (config_regs),
    .inject_done          (inject_done),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_corrected   (response_corrected),
    .response_fatal       (response_fatal),
    .response_fatal_word1 (response_fatal_word1),
    .init_done            (init_done)
  );

  // Register file stand-in: ARM is set by the bench and cleared on inject_done
  logic arm_set = 1'b0;
  logic inject_arm;
  logic inject_word = 1'b0;
  logic [6:0] inject_bit_a = '0;
  logic inject_a_on = 1'b0;
  logic [6:0] inject_bit_b = '0;
  logic inject_b_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst || inject_done) begin
      inject_arm <= 1'b0;
    end else if (arm_set) begin
      inject_arm <= 1'b1;
    end
  end

  always_comb begin
    config_regs = '0;
    config_regs.inject_arm = inject_arm;
    config_regs.inject_word = inject_word;
    config_regs.inject_bit_a = inject_bit_a;
    config_regs.inject_a_on = inject_a_on;
    config_regs.inject_bit_b = inject_bit_b;
    config_regs.inject_b_on = inject_b_on;
  end

  // Reference code, built from the definition of the (128,120) code
  function automatic logic [127:0] reference_encode(logic [119:0] data);
    logic [127:1] hamming;
    logic [6:0] check;
    int j;
    hamming = '0;
    j = 0;
    for (int p = 1; p < 128; p++) begin
      if ((p & (p - 1)) != 0) begin
        hamming[p] = data[j];
        j++;
      end
    end
    for (int k = 0; k < 7; k++) begin
      check[k] = 1'b0;
      for (int p = 1; p < 128; p++) begin
        if (p[k]) begin
          check[k] ^= hamming[p];
        end
      end
    end
    return {^{check, data}, check, data};
  endfunction

  function automatic logic [119:0] random_word();
    return {$urandom(), $urandom(), $urandom(), 24'($urandom())};
  endfunction

  // Scoreboard
  int errors = 0;
  int cycle = 0;
  int responses = 0;
  int corrected_seen = 0;
  int fatal_seen = 0;
  int expected_done_cycle = -1;

  abi_binding_t model [WAYS][512];
  logic [127:0] stored_flip [WAYS][512][2];

  typedef struct {
    int due;
    logic [WAYS-1:0][8:0] index;
    abi_binding_t expected [WAYS];
    int flips [WAYS][2];
  } pending_t;

  pending_t pending [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int count_ones(logic [127:0] value);
    return $countones(value);
  endfunction

  task automatic check_outputs();
    pending_t head;
    logic word_fatal;
    logic any_corrected;
    logic any_fatal;
    if (inject_done !== (cycle == expected_done_cycle)) begin
      fail($sformatf("inject_done %b, expected in cycle %0d", inject_done, expected_done_cycle));
    end
    if (pending.size() > 0 && pending[0].due == cycle) begin
      head = pending.pop_front();
      responses++;
      if (response_valid !== 1'b1) begin
        fail("response_valid missing");
      end
      for (int w = 0; w < WAYS; w++) begin
        any_corrected = 1'b0;
        any_fatal = 1'b0;
        for (int k = 0; k < 2; k++) begin
          word_fatal = head.flips[w][k] >= 2;
          any_corrected |= head.flips[w][k] == 1;
          any_fatal |= word_fatal;
          if (!word_fatal && response_data[w][120*k +: 120] !== head.expected[w][120*k +: 120]) begin
            fail($sformatf("way %0d index %0d word %0d: read %h, expected %h", w, head.index[w], k,
                           response_data[w][120*k +: 120], head.expected[w][120*k +: 120]));
          end
        end
        corrected_seen += int'(any_corrected);
        fatal_seen += int'(any_fatal);
        if (response_corrected[w] !== any_corrected) begin
          fail($sformatf("way %0d index %0d: corrected %b", w, head.index[w], response_corrected[w]));
        end
        if (response_fatal[w] !== any_fatal) begin
          fail($sformatf("way %0d index %0d: fatal %b", w, head.index[w], response_fatal[w]));
        end
        if (response_fatal_word1[w] !== (head.flips[w][1] >= 2)) begin
          fail($sformatf("way %0d index %0d: fatal_word1 %b", w, head.index[w], response_fatal_word1[w]));
        end
      end
    end else if (response_valid !== 1'b0) begin
      fail("unexpected response_valid");
    end
    if (pending.size() > 0 && pending[0].due < cycle) begin
      fail("response overdue");
      void'(pending.pop_front());
    end
  endtask

  // Stimulus
  // Inputs change 1 ps after a rising edge, so the cycle number names the cycle they are held in.
  task automatic step();
    @(posedge clk);
    #1;
    arm_set = 1'b0;
    check_outputs();
  endtask

  task automatic scramble_inputs();
    request_read = 1'b0;
    request_write = 1'b0;
    request_way = 3'($urandom_range(WAYS - 1));
    request_data = {random_word(), random_word()};
    for (int w = 0; w < WAYS; w++) begin
      request_index[w] = 9'($urandom());
    end
  endtask

  task automatic idle(int cycles = 1);
    for (int i = 0; i < cycles; i++) begin
      scramble_inputs();
      step();
    end
  endtask

  task automatic issue_read(logic [WAYS-1:0][8:0] index);
    pending_t entry;
    scramble_inputs();
    request_read = 1'b1;
    request_index = index;
    entry.due = cycle + LATENCY;
    entry.index = index;
    for (int w = 0; w < WAYS; w++) begin
      entry.expected[w] = model[w][index[w]];
      for (int k = 0; k < 2; k++) begin
        entry.flips[w][k] = count_ones(stored_flip[w][index[w]][k]);
      end
    end
    pending.push_back(entry);
    step();
  endtask

  // The bench predicts injection: the first write while ARM is 1 takes it.
  logic inject_expected = 1'b0;

  task automatic issue_write(int way, logic [8:0] index, abi_binding_t data);
    logic [127:0] flip;
    scramble_inputs();
    request_write = 1'b1;
    request_way = 3'(way);
    request_index[way] = index;
    request_data = data;
    model[way][index] = data;
    stored_flip[way][index][0] = '0;
    stored_flip[way][index][1] = '0;
    if (config_regs.inject_arm && cycle != expected_done_cycle) begin
      flip = '0;
      if (config_regs.inject_a_on) begin
        flip[config_regs.inject_bit_a] = 1'b1;
      end
      if (config_regs.inject_b_on) begin
        flip[config_regs.inject_bit_b] = 1'b1;
      end
      stored_flip[way][index][config_regs.inject_word] = flip;
      expected_done_cycle = cycle + 1;
    end
    step();
  endtask

  task automatic arm(logic word, int bit_a, logic a_on, int bit_b, logic b_on);
    inject_word = word;
    inject_bit_a = 7'(bit_a);
    inject_a_on = a_on;
    inject_bit_b = 7'(bit_b);
    inject_b_on = b_on;
    arm_set = 1'b1;
    idle();
  endtask

  function automatic logic [WAYS-1:0][8:0] same_index(logic [8:0] index);
    logic [WAYS-1:0][8:0] result;
    for (int w = 0; w < WAYS; w++) begin
      result[w] = index;
    end
    return result;
  endfunction

  function automatic logic [WAYS-1:0][8:0] random_index(int hot);
    logic [WAYS-1:0][8:0] result;
    for (int w = 0; w < WAYS; w++) begin
      result[w] = hot > 0 ? 9'($urandom_range(hot - 1) * 67) : 9'($urandom());
    end
    return result;
  endfunction

  task automatic drain();
    idle(LATENCY + 1);
    if (pending.size() != 0) begin
      fail("responses still pending");
      pending.delete();
    end
  endtask

  task automatic clear_model();
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < 512; i++) begin
        model[w][i] = '0;
        stored_flip[w][i][0] = '0;
        stored_flip[w][i][1] = '0;
      end
    end
  endtask

  // Macro contents, copied from the simulation models on request
  logic snapshot_request = 1'b0;
  logic [127:0] snapshot [WAYS][2][2][256];

  for (genvar w = 0; w < WAYS; w++) begin : copy_way
    for (genvar b = 0; b < 2; b++) begin : copy_bank
      for (genvar k = 0; k < 2; k++) begin : copy_word
        always @(posedge snapshot_request) begin
          for (int a = 0; a < 256; a++) begin
            snapshot[w][b][k][a] = dut.way[w].bank[b].word[k].u_site.u_sram.u_macro.memory[a];
          end
        end
      end
    end
  end

  task automatic check_memory(string label);
    logic [127:0] expected;
    int mismatches;
    mismatches = 0;
    snapshot_request = 1'b1;
    #1;
    snapshot_request = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < 512; i++) begin
        for (int k = 0; k < 2; k++) begin
          expected = reference_encode(model[w][i][120*k +: 120]) ^ stored_flip[w][i][k];
          if (snapshot[w][i / 256][k][i % 256] !== expected) begin
            mismatches++;
            if (mismatches <= 5) begin
              fail($sformatf("%s: way %0d index %0d word %0d stored %h, expected %h", label, w, i, k,
                             snapshot[w][i / 256][k][i % 256], expected));
            end
          end
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d stored words differ", label, mismatches));
    end
  endtask

  task automatic read_all();
    for (int i = 0; i < 512; i++) begin
      issue_read(same_index(9'(i)));
    end
    drain();
  endtask

  // Reset and initialization, with requests and an armed injection to be ignored
  task automatic reset_and_init(int reset_cycles);
    int start;
    rst = 1'b1;
    pending.delete();
    expected_done_cycle = -1;
    clear_model();
    for (int i = 0; i < reset_cycles; i++) begin
      scramble_inputs();
      request_read = 1'($urandom());
      request_write = !request_read;
      step();
    end
    rst = 1'b0;
    inject_word = 1'b0;
    inject_bit_a = 7'd5;
    inject_a_on = 1'b1;
    inject_b_on = 1'b0;
    arm_set = 1'b1;
    start = cycle;
    while (cycle - start < INIT_CYCLES) begin
      if (init_done !== 1'b0) begin
        fail($sformatf("init_done in cycle %0d of initialization", cycle - start));
      end
      scramble_inputs();
      request_read = 1'($urandom());
      request_write = !request_read;
      step();
    end
    if (init_done !== 1'b1) begin
      fail("init_done missing after 256 cycles");
    end
  endtask

  // Stand-alone code check
  logic [119:0] code_data;
  logic [127:0] code_word;
  logic [127:0] code_received;
  logic [119:0] code_corrected_data;
  logic code_corrected;
  logic code_fatal;

  abi_ecc_encode u_code_encode (
    .data     (code_data),
    .codeword (code_word)
  );

  abi_ecc_decode u_code_decode (
    .codeword  (code_received),
    .data      (code_corrected_data),
    .corrected (code_corrected),
    .fatal     (code_fatal)
  );

  task automatic check_code(logic [127:0] error, int expected_errors);
    code_received = code_word ^ error;
    #1;
    if (expected_errors < 2 && code_corrected_data !== code_data) begin
      fail($sformatf("decode of %0d errors (%h) gives wrong data", expected_errors, error));
    end
    if (code_corrected !== (expected_errors == 1) || code_fatal !== (expected_errors == 2)) begin
      fail($sformatf("decode of %0d errors (%h): corrected %b fatal %b", expected_errors, error,
                     code_corrected, code_fatal));
    end
  endtask

  task automatic code_test();
    int bit_a;
    int bit_b;
    code_data = '0;
    #1;
    if (code_word !== '0) begin
      fail("all-zero data does not encode to zero");
    end
    code_data = 120'd1;
    #1;
    if (code_word !== {8'h83, 120'd1}) begin
      fail($sformatf("data bit 0 encodes to %h", code_word));
    end
    for (int n = 0; n < 300; n++) begin
      code_data = random_word();
      #1;
      if (code_word !== reference_encode(code_data)) begin
        fail($sformatf("encode %h gives %h, expected %h", code_data, code_word, reference_encode(code_data)));
      end
      check_code('0, 0);
      for (int i = 0; i < 128; i++) begin
        check_code(128'd1 << i, 1);
      end
      for (int i = 0; i < 16; i++) begin
        bit_a = $urandom_range(127);
        bit_b = (bit_a + 1 + $urandom_range(126)) % 128;
        check_code((128'd1 << bit_a) | (128'd1 << bit_b), 2);
      end
    end
  endtask

  // Tests
  abi_binding_t value_a;
  abi_binding_t value_b;
  logic [WAYS-1:0][8:0] index;

  initial begin
    void'($urandom(SEED));
    code_test();
    $display("code: %0d errors", errors);

    // Initialization
    reset_and_init(4);
    drain();
    check_memory("after initialization");
    $display("initialization: %0d errors", errors);

    // First cycle after initialization: a write, which takes the injection armed during it
    issue_write(0, 9'd300, {random_word(), random_word()});
    issue_read(same_index(9'd300));
    drain();

    // Every slot reads back as written, per way and bank
    read_all();
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < 512; i += 1) begin
        issue_write(w, 9'(i), {random_word(), random_word()});
      end
    end
    read_all();
    check_memory("after writing every slot");
    $display("write and read per way and bank: %0d errors", errors);

    // Read-after-write order
    for (int w = 0; w < WAYS; w++) begin
      index = random_index(0);
      value_a = {random_word(), random_word()};
      value_b = {random_word(), random_word()};
      issue_write(w, index[w], value_a);
      issue_read(index);
      issue_write(w, index[w], value_b);
      issue_write(w, index[w], value_a);
      issue_read(index);
      issue_write(w, index[w], value_b);
      issue_read(index);
      issue_read(index);
    end
    drain();
    $display("read-after-write order: %0d errors", errors);

    // Single errors in data, check and parity bits of both words, double errors in both words
    for (int k = 0; k < 2; k++) begin
      foreach (index[w]) index[w] = 9'(17 + 100 * k + w);
      for (int b = 0; b < 128; b += 9) begin
        arm(1'(k), b, 1'b1, 0, 1'b0);
        issue_write(k % WAYS, index[k % WAYS], {random_word(), random_word()});
        issue_read(index);
      end
      foreach (index[w]) index[w] = 9'(260 + 100 * k + w);
      arm(1'(k), 126, 1'b0, 127, 1'b1);
      issue_write(WAYS - 1, index[WAYS - 1], {random_word(), random_word()});
      issue_read(index);
      arm(1'(k), 3, 1'b1, 90, 1'b1);
      issue_write(0, index[0], {random_word(), random_word()});
      issue_read(index);
      arm(1'(k), 127, 1'b1, 120, 1'b1);
      issue_write(1, index[1], {random_word(), random_word()});
      issue_read(index);
      arm(1'(k), 44, 1'b1, 44, 1'b1);
      issue_write(0, index[0] + 9'd1, {random_word(), random_word()});
      issue_read(index + {WAYS{9'd1}});
    end
    drain();

    // ARM held over reads and idle cycles, then two writes back to back: only the first is hit
    arm(1'b1, 64, 1'b1, 65, 1'b1);
    issue_read(same_index(9'd33));
    idle(3);
    issue_write(1, 9'd33, {random_word(), random_word()});
    issue_write(1, 9'd34, {random_word(), random_word()});
    issue_read(same_index(9'd33));
    issue_read(same_index(9'd34));
    drain();

    // A clean write over an injected slot
    issue_write(1, 9'd33, {random_word(), random_word()});
    issue_read(same_index(9'd33));
    drain();
    check_memory("after injection");
    $display("injection: %0d errors", errors);

    // Random traffic on a few hot slots and the whole table
    for (int n = 0; n < 20000; n++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 40) begin
        issue_read(random_index(n % 2 == 0 ? 6 : 0));
      end else if (choice < 75) begin
        index = random_index(n % 2 == 0 ? 6 : 0);
        if (choice >= 73 && !config_regs.inject_arm) begin
          arm(1'($urandom()), $urandom_range(127), 1'($urandom()), $urandom_range(127), 1'($urandom()));
        end
        issue_write($urandom_range(WAYS - 1), index[0], {random_word(), random_word()});
      end else begin
        idle();
      end
    end
    drain();
    check_memory("after random traffic");
    $display("random traffic: %0d errors, %0d responses", errors, responses);

    // Reset in mid-traffic, then a read in the first cycle after initialization
    for (int n = 0; n < 40; n++) begin
      if ($urandom_range(1) == 1) begin
        issue_read(random_index(0));
      end else begin
        issue_write($urandom_range(WAYS - 1), 9'($urandom()), {random_word(), random_word()});
      end
    end
    reset_and_init(1);
    issue_read(same_index(9'd0));
    issue_read(random_index(0));
    drain();
    check_memory("after reset in traffic");
    read_all();
    $display("reset in traffic: %0d errors", errors);

    if (errors == 0 && responses > 5000 && corrected_seen > 50 && fatal_seen > 20) begin
      $display("PASS tb_abi_binding_table WAYS=%0d, %0d responses, %0d ways corrected, %0d ways fatal",
               WAYS, responses, corrected_seen, fatal_seen);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_abi_binding_table WAYS=%0d: %0d errors, %0d responses, %0d corrected, %0d fatal",
           WAYS, errors, responses, corrected_seen, fatal_seen);
    end
  end

  // Time-out
  initial begin
    #(2 * HALF_PERIOD * 200000);
    $fatal(1, "FAIL tb_abi_binding_table: time-out");
  end

endmodule
