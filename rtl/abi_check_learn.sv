// Check and learn share the binding table through a fixed slot schedule: the header check reads in phase 1, the learn
// engine reads in phase 2 and at most one decided write goes out in phase 0. Both read responses pass the same compare
// stage, which takes each way from the forward buffer when a write to that slot was decided but may not yet be in the
// response. An uncorrectable way seen by a check waits in a one-entry retire register for a free write slot, and any
// newer write decided to that slot cancels it.
module abi_check_learn #(
  parameter int WAYS = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             flush,
  input  logic [1:0]                       phase,
  // Only the aging and scrub enables of the configuration and the key, check mode and source address of the header
  // are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  abi_pkg::abi_config_t             config_regs,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                      now,
  // header check
  input  logic                             hdr_issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  abi_pkg::abi_header_t             header,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             check_valid,
  output logic                             key_hit,
  output logic                             address_hit,
  // learn queue
  input  logic                             learn_valid,
  input  abi_pkg::abi_learn_t              learn,
  output logic                             learn_ready,
  // software table command
  input  logic                             table_cmd_valid,
  input  abi_pkg::abi_table_cmd_t          table_cmd,
  output logic                             table_busy,
  output logic                             table_done,
  output abi_pkg::abi_table_result_t       table_result,
  output logic                             learn_busy,
  // table
  output logic                             request_read,
  output logic                             request_write,
  output logic [WAYS-1:0][8:0]             request_index,
  output logic [2:0]                       request_way,
  output abi_pkg::abi_binding_t            request_data,
  input  logic                             response_valid,
  input  abi_pkg::abi_binding_t [WAYS-1:0] response_data,
  input  logic [WAYS-1:0]                  response_corrected,
  input  logic [WAYS-1:0]                  response_fatal,
  input  logic [WAYS-1:0]                  response_fatal_word1,
  input  logic [WAYS-1:0]                  response_empty,
  input  logic                             init_done,
  // events and counts
  output logic                             event_valid,
  output abi_pkg::abi_event_t              event_record,
  output logic                             count_ecc_corrected,
  output logic                             count_ecc_fatal,
  output logic                             count_learn_fail,
  output logic                             bindings_up,
  output logic                             bindings_down
);

  import abi_pkg::*;

  localparam int WAY_BITS = $clog2(WAYS);

  // Hash, shared by the check (phase 0) and the learn engine (phase 1)
  abi_key_t             hash_key;
  abi_key_t             engine_key;
  logic [WAYS-1:0][8:0] hash_index;

  assign hash_key = hdr_issue ? header.key : engine_key;

  abi_hash #(.WAYS(WAYS)) hash (
    .clk,
    .key(hash_key),
    .index(hash_index)
  );

  // Check pipeline, stage i holds a header issued i + 1 cycles ago
  logic [4:0]           check_stage;
  abi_key_t             issued_key;
  abi_check_e           issued_check;
  logic                 issued_family;
  logic [127:0]         issued_addr;
  abi_key_t             compare_key;
  abi_check_e           compare_check;
  logic                 compare_family;
  logic [127:0]         compare_addr;
  logic [WAYS-1:0][8:0] check_index;
  logic [WAYS-1:0][8:0] check_index_late;
  logic                 check_compare;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      check_stage <= '0;
    end else begin
      check_stage <= {check_stage[3:0], hdr_issue};
    end
  end

  // Stage registers load on the delayed issue bits rather than on phase, to keep phase off their wide enables
  always_ff @(posedge clk) begin
    if (hdr_issue) begin
      issued_key <= header.key;
      issued_check <= header.check;
      issued_family <= header.family;
      issued_addr <= header.src_addr;
    end
    if (check_stage[1]) begin
      compare_key <= issued_key;
      compare_check <= issued_check;
      compare_family <= issued_family;
      compare_addr <= issued_addr;
    end
    if (check_stage[0]) begin
      check_index <= hash_index;
    end
    if (check_stage[2]) begin
      check_index_late <= check_index;
    end
  end

  assign check_compare = check_stage[4];

  // Learn queue
  logic       head_valid;
  abi_learn_t head;
  logic       pop;

  abi_learn_queue queue (
    .clk,
    .rst,
    .push(learn_valid),
    .push_request(learn),
    .ready(learn_ready),
    .pop,
    .head_valid,
    .head
  );

  // Forward buffer
  logic                 push;
  logic [2:0]           push_way;
  logic [8:0]           push_index;
  abi_binding_t         push_data;
  logic [WAYS-1:0][8:0] reader_index;
  logic [WAYS-1:0][8:0] engine_read_index;
  logic                 entry_valid;
  logic [2:0]           entry_way;
  logic [8:0]           entry_index;
  abi_binding_t         entry_data;
  logic [WAYS-1:0]      select_next;
  logic [WAYS-1:0]      select;

  assign reader_index = check_stage[3] ? check_index : engine_read_index;

  abi_forward_buffer #(.WAYS(WAYS)) forward (
    .clk,
    .rst,
    .phase,
    .push,
    .push_way,
    .push_index,
    .push_data,
    .reader_index,
    .write_issue(request_write),
    .entry_valid,
    .entry_way,
    .entry_index,
    .entry_data,
    .select_next,
    .select
  );

  // Compare stage
  logic                 engine_compare_next;
  logic                 engine_view;
  logic                 engine_compare_family;
  logic [127:0]         engine_compare_addr;
  abi_key_t             reference_key;
  logic                 reference_family;
  logic [127:0]         reference_addr;
  logic [WAYS-1:0]      stored_live;
  logic [WAYS-1:0]      stored_key_equal;
  logic [WAYS-1:0]      stored_binding_equal;
  logic                 entry_live;
  logic                 entry_key_equal;
  logic                 entry_binding_equal;
  logic [WAYS-1:0]      corrected;
  logic [WAYS-1:0]      fatal;
  logic [WAYS-1:0]      valid;
  logic [WAYS-1:0]      live;
  logic [WAYS-1:0]      key_equal;
  logic [WAYS-1:0]      binding_equal;

  // The reference is loaded a cycle ahead, the check's for phase 2 and the learn engine's for phase 0, so the compare
  // stage starts from registers on both sides
  always_ff @(posedge clk) begin
    if (check_stage[3]) begin
      reference_key <= compare_key;
      reference_family <= compare_family;
      reference_addr <= compare_addr;
    end else if (engine_compare_next) begin
      reference_key <= engine_key;
      reference_family <= engine_compare_family;
      reference_addr <= engine_compare_addr;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    abi_forward_compare compare (
      .binding(response_data[w]),
      .key(reference_key),
      .family(reference_family),
      .addr(reference_addr),
      .now,
      .live(stored_live[w]),
      .key_equal(stored_key_equal[w]),
      .binding_equal(stored_binding_equal[w])
    );
  end

  abi_forward_compare entry_compare (
    .binding(entry_data),
    .key(reference_key),
    .family(reference_family),
    .addr(reference_addr),
    .now,
    .live(entry_live),
    .key_equal(entry_key_equal),
    .binding_equal(entry_binding_equal)
  );

  // A forwarded way takes the entry's result, and its stored word is neither corrected nor retired
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fatal[w] = response_fatal[w] && !select[w];
      corrected[w] = response_corrected[w] && !select[w];
      if (select[w]) begin
        valid[w] = entry_data.word0.valid;
        live[w] = entry_live;
        key_equal[w] = entry_key_equal;
        binding_equal[w] = entry_binding_equal;
      end else begin
        valid[w] = response_data[w].word0.valid;
        live[w] = stored_live[w] && !response_fatal[w];
        key_equal[w] = stored_key_equal[w] && !response_fatal[w];
        binding_equal[w] = stored_binding_equal[w] && !response_fatal[w];
      end
    end
  end

  // Check result
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      key_hit <= 1'b0;
      address_hit <= 1'b0;
    end else begin
      check_valid <= check_compare && !flush;
      key_hit <= check_compare && compare_check != CHECK_NONE && (live & key_equal) != '0;
      address_hit <= check_compare && compare_check == CHECK_ADDRESS && (live & binding_equal) != '0;
    end
  end

  // Learn engine
  logic                 read_setup;
  logic                 read_direct;
  logic [WAYS-1:0][8:0] direct_index;
  logic                 engine_decide_next;
  logic                 engine_deciding;
  logic                 engine_write;
  logic [2:0]           engine_write_way;
  logic [8:0]           engine_write_index;
  abi_binding_t         engine_write_data;
  logic                 retire_write;
  logic                 engine_event_valid;
  abi_event_t           engine_event;
  logic                 engine_corrected;
  logic                 engine_fatal;
  logic                 engine_learn_fail;
  logic                 engine_up;
  logic                 engine_down;

  abi_learn_engine #(.WAYS(WAYS)) engine (
    .clk,
    .rst,
    .phase,
    .init_done,
    .aging(config_regs.aging),
    .scrub(config_regs.scrub),
    .now,
    .head_valid,
    .head,
    .pop,
    .table_cmd_valid,
    .table_cmd,
    .table_busy,
    .table_done,
    .table_result,
    .learn_busy,
    .engine_key,
    .compare_next(engine_compare_next),
    .load_view(engine_view),
    .compare_family(engine_compare_family),
    .compare_addr(engine_compare_addr),
    .read_setup,
    .read_direct,
    .direct_index,
    .request_index,
    .read_index(engine_read_index),
    .response_data,
    .entry_data,
    .select_next,
    .view_corrected(corrected),
    .view_fatal(fatal),
    .view_fatal_word1(response_fatal_word1),
    .view_empty(response_empty),
    .view_valid(valid),
    .view_live(live),
    .view_binding_equal(binding_equal),
    .decide_next(engine_decide_next),
    .deciding(engine_deciding),
    .write_request(engine_write),
    .write_way(engine_write_way),
    .write_index(engine_write_index),
    .write_data(engine_write_data),
    .foreign_write(retire_write),
    .event_valid(engine_event_valid),
    .event_record(engine_event),
    .count_corrected(engine_corrected),
    .count_fatal(engine_fatal),
    .count_learn_fail(engine_learn_fail),
    .bindings_up(engine_up),
    .bindings_down(engine_down)
  );

  // Retire of an uncorrectable slot found by a check
  // Its clear counts a binding lost unless the read found the slot empty.
  logic       retire_pending;
  logic [2:0] retire_way;
  logic [8:0] retire_index;
  logic       retire_word1;
  logic       retire_counted;
  logic       retire_found;
  logic [2:0] found_way;

  always_comb begin
    found_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (fatal[w]) begin
        found_way = 3'(w);
      end
    end
  end

  assign retire_found = check_compare && !flush && fatal != '0;

  // A write decided in the cycle of a learn read would be missed by that read, so the retire waits then
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_write <= 1'b0;
    end else begin
      retire_write <= phase == 2'd1 && retire_pending && !engine_decide_next && !read_setup;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_pending <= 1'b0;
    end else if (retire_pending) begin
      if (retire_write || (engine_write && engine_write_way == retire_way && engine_write_index == retire_index)) begin
        retire_pending <= 1'b0;
      end
    end else if (retire_found) begin
      retire_pending <= !(engine_write && engine_write_way == found_way
                          && engine_write_index == check_index_late[WAY_BITS'(found_way)]);
    end
  end

  always_ff @(posedge clk) begin
    if (!retire_pending && retire_found) begin
      retire_way <= found_way;
      retire_index <= check_index_late[WAY_BITS'(found_way)];
      retire_word1 <= response_fatal_word1[WAY_BITS'(found_way)];
      retire_counted <= !response_empty[WAY_BITS'(found_way)];
    end
  end

  // Write decision, one per clk_pkt cycle
  always_comb begin
    push = engine_write || retire_write;
    if (engine_write) begin
      push_way = engine_write_way;
      push_index = engine_write_index;
      push_data = engine_write_data;
    end else begin
      push_way = retire_way;
      push_index = retire_index;
      push_data = '0;
    end
  end

  // Table requests
  always_ff @(posedge clk) begin
    if (rst) begin
      request_read <= 1'b0;
    end else begin
      request_read <= hdr_issue || read_setup;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (request_write) begin
        request_index[w] = entry_index;
      end else if (read_direct) begin
        request_index[w] = direct_index[w];
      end else begin
        request_index[w] = hash_index[w];
      end
    end
  end

  assign request_way = entry_way;
  assign request_data = entry_data;

  // Events and counts
  logic event_from_retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_from_retire <= 1'b0;
      count_ecc_corrected <= 1'b0;
      count_ecc_fatal <= 1'b0;
      count_learn_fail <= 1'b0;
      bindings_up <= 1'b0;
      bindings_down <= 1'b0;
    end else begin
      event_from_retire <= retire_write;
      count_ecc_corrected <= engine_corrected || (check_compare && !flush && corrected != '0);
      count_ecc_fatal <= engine_fatal || retire_write;
      count_learn_fail <= engine_learn_fail;
      bindings_up <= engine_up;
      bindings_down <= engine_down || (retire_write && retire_counted);
    end
  end

  always_comb begin
    event_valid = engine_event_valid || event_from_retire;
    if (event_from_retire) begin
      event_record = '0;
      event_record.event_type = EVENT_ECC_ERROR;
      event_record.addr[8:0] = retire_index;
      event_record.addr[11:9] = retire_way;
      event_record.addr[12] = retire_word1;
    end else begin
      event_record = engine_event;
    end
  end

  // Schedule checks
  assert property (@(posedge clk) disable iff (rst) hdr_issue |-> phase == 2'd0);
  assert property (@(posedge clk) disable iff (rst) $past(hdr_issue) |-> request_read && phase == 2'd1);
  assert property (@(posedge clk) disable iff (rst) request_write |-> phase == 2'd0 && !request_read);
  assert property (@(posedge clk) disable iff (rst) request_write |=> !request_write);
  assert property (@(posedge clk) disable iff (rst) check_compare |-> response_valid);
  assert property (@(posedge clk) disable iff (rst) $past(read_setup) |-> request_read && phase == 2'd2);
  assert property (@(posedge clk) disable iff (rst) retire_write |-> phase == 2'd2 && !engine_deciding && !request_read);
  assert property (@(posedge clk) disable iff (rst) !(engine_event_valid && event_from_retire));

  // Every write issued in the last four cycles must still be forwarded when a compare stage uses a response
  logic compare_stage;

  assign compare_stage = check_compare || engine_view;

  for (genvar d = 1; d <= 4; d++) begin : g_depth
    assert property (@(posedge clk) disable iff (rst)
      compare_stage && $past(request_write, d)
      |-> entry_valid && entry_way == $past(request_way, d) && entry_index == $past(entry_index, d));
  end

endmodule
