// The learn engine runs one table operation at a time: a queued learn or retire, a software command, or one step of
// the aging and scrub walk. Each step reads the slots it needs in the learn-read slot, takes the forwarded view four
// cycles later, plans in phase 1 and decides at most one write in the next phase 2 cycle, looping until the operation
// is done. When every way of a new binding is taken we search a chain of occupants, each of which could move to
// another of its own ways, then execute the moves from the free end so that every binding is copied before its old
// slot is overwritten.
module abi_learn_engine #(
  parameter int WAYS = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [1:0]                       phase,
  input  logic                             init_done,
  input  logic                             aging,
  input  logic                             scrub,
  input  logic [31:0]                      now,
  // learn queue
  input  logic                             head_valid,
  input  abi_pkg::abi_learn_t              head,
  output logic                             pop,
  // software table command
  input  logic                             table_cmd_valid,
  input  abi_pkg::abi_table_cmd_t          table_cmd,
  output logic                             table_busy,
  output logic                             table_done,
  output abi_pkg::abi_table_result_t       table_result,
  output logic                             learn_busy,
  // read request and forwarded view
  output abi_pkg::abi_key_t                engine_key,
  output logic                             compare_next,
  output logic                             load_view,
  output logic                             compare_family,
  output logic [127:0]                     compare_addr,
  output logic                             read_setup,
  output logic                             read_direct,
  output logic [WAYS-1:0][8:0]             direct_index,
  input  logic [WAYS-1:0][8:0]             request_index,
  output logic [WAYS-1:0][8:0]             read_index,
  input  abi_pkg::abi_binding_t [WAYS-1:0] response_data,
  input  abi_pkg::abi_binding_t            entry_data,
  input  logic [WAYS-1:0]                  select_next,
  input  logic [WAYS-1:0]                  view_corrected,
  input  logic [WAYS-1:0]                  view_fatal,
  input  logic [WAYS-1:0]                  view_fatal_word1,
  input  logic [WAYS-1:0]                  view_empty,
  input  logic [WAYS-1:0]                  view_valid,
  input  logic [WAYS-1:0]                  view_live,
  input  logic [WAYS-1:0]                  view_binding_equal,
  // decision
  output logic                             decide_next,
  output logic                             deciding,
  output logic                             write_request,
  output logic [2:0]                       write_way,
  output logic [8:0]                       write_index,
  output abi_pkg::abi_binding_t            write_data,
  input  logic                             foreign_write,
  output logic                             event_valid,
  output abi_pkg::abi_event_t              event_record,
  output logic                             count_corrected,
  output logic                             count_fatal,
  output logic                             count_learn_fail,
  output logic                             bindings_up,
  output logic                             bindings_down
);

  import abi_pkg::*;

  localparam int WAY_BITS = $clog2(WAYS);

  localparam int MAX_CHAIN = 16;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_WAIT,
    STATE_PLAN,
    STATE_DECIDE,
    STATE_PROBE
  } state_e;

  typedef enum logic [2:0] {
    OP_INSTALL,
    OP_RETIRE,
    OP_LOOKUP,
    OP_RAW,
    OP_WALK,
    OP_SEARCH,
    OP_MOVE,
    OP_PLACE
  } op_e;

  typedef enum logic [2:0] {
    NEXT_PLAN,
    NEXT_READ,
    NEXT_PROBE,
    NEXT_DONE,
    NEXT_FAIL
  } next_e;

  typedef enum logic [1:0] {
    DATA_ZERO,
    DATA_REQUEST,
    DATA_FOCUS
  } data_e;

  typedef struct packed {
    logic            write;
    logic [2:0]      way;
    logic [8:0]      index;
    data_e           data;
    logic [3:0]      event_type;
    logic            ecc;
    logic            word1;
    logic            up;
    logic            down;
    logic [WAYS-1:0] clear;
    logic            clear_valid;
    next_e           next;
    logic [2:0]      next_focus;
    logic            next_op_place;
    logic            hit;
    logic            probe_extend;
    logic [2:0]      probe_way;
    logic [8:0]      probe_index;
  } plan_t;

  state_e state;
  op_e    op;
  logic   from_software;
  logic   command_pending;
  abi_table_cmd_t command;
  logic [4:0] wait_stage;
  logic   repeat_read;
  logic   event_sent;
  logic   disturbed;
  logic [2:0] focus;
  logic [2:0] arrival;
  logic [WAYS-1:0] excluded;
  logic       first_move;
  logic [8:0] walk_index;
  logic [15:0] lfsr;
  logic [31:0] expiry;
  logic   is_static;
  logic   result_hit;
  logic   result_fail;
  logic [2:0] result_way;
  logic   result_focus;

  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] live;
  logic [WAYS-1:0] binding_equal;
  logic [WAYS-1:0] fatal;
  logic [WAYS-1:0] fatal_word1;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] corrected;
  abi_binding_t    focus_data;
  logic            focus_fatal;

  plan_t plan;
  plan_t plan_next;

  // The operation is chosen from the retire bit when it starts, so the bit is not read again
  /* verilator lint_off UNUSEDSIGNAL */
  abi_learn_t   request;
  /* verilator lint_on UNUSEDSIGNAL */
  abi_binding_t request_binding;
  logic         start;
  logic         select_queue;
  logic         select_command;
  logic         select_walk;
  logic         event_failed;
  logic         probe_fail;
  logic         probing;
  logic         failing;
  logic         finishing;
  logic         command_finish;
  logic [2:0]   random_any;
  logic [WAYS-1:0] retry_ways;
  logic         probe_retry;

  logic       chain_clear;
  logic       chain_append;
  logic       chain_pop;
  logic [4:0] chain_length;
  logic       chain_found;
  logic [2:0] source_way;
  logic [8:0] source_index;
  logic [2:0] target_way;
  logic [8:0] target_index;

  // Lowest set bit of a way mask
  function automatic logic [2:0] lowest(input logic [WAYS-1:0] mask);
    lowest = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (mask[w]) begin
        lowest = 3'(w);
      end
    end
  endfunction

  function automatic logic [WAYS-1:0] one_hot(input logic [2:0] way);
    one_hot = '0;
    for (int w = 0; w < WAYS; w++) begin
      one_hot[w] = way == 3'(w);
    end
  endfunction

  // Current request
  always_comb begin
    if (from_software) begin
      request.retire = command.op == TABLE_RETIRE;
      request.origin = ORIGIN_SOFTWARE;
      request.family = command.family;
      request.key = command.key;
      request.addr = command.addr;
      request.lease = command.lease;
    end else begin
      request = head;
    end
  end

  always_comb begin
    request_binding = '0;
    request_binding.addr_low = request.addr[119:0];
    request_binding.word0.addr_high = request.addr[127:120];
    request_binding.word0.expiry = expiry;
    request_binding.word0.mac = request.key.mac;
    request_binding.word0.vlan = request.key.vlan;
    request_binding.word0.port = request.key.port;
    request_binding.word0.origin = request.origin;
    request_binding.word0.family = request.family;
    request_binding.word0.is_static = is_static;
    request_binding.word0.valid = 1'b1;
    request_binding.word0.valid_copy = '1;
  end

  assign compare_family = request.family;
  assign compare_addr = request.addr;

  // First way of a mask at or after a random start, for the way choice of the walk
  function automatic logic [2:0] pick(input logic [WAYS-1:0] mask, input logic [2:0] first);
    pick = '0;
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (mask[(int'(first) + i) % WAYS]) begin
        pick = 3'((int'(first) + i) % WAYS);
      end
    end
  endfunction

  assign random_any = 3'(lfsr[7:0] % 8'(WAYS));

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // Software command
  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
    end else if (table_cmd_valid && !command_pending) begin
      command_pending <= 1'b1;
    end else if (command_finish) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_cmd_valid && !command_pending) begin
      command <= table_cmd;
    end
  end

  assign table_busy = command_pending;
  assign learn_busy = head_valid || command_pending;

  // Operation select
  assign start = state == STATE_IDLE && phase == 2'd0 && init_done && !pop;
  assign select_queue = start && head_valid;
  assign select_command = start && !head_valid && command_pending;
  assign select_walk = start && !head_valid && !command_pending && (aging || scrub);

  // Read setup and view
  assign read_setup = state == STATE_SETUP && phase == 2'd1;
  assign load_view = wait_stage[4];
  assign compare_next = wait_stage[3];
  assign decide_next = state == STATE_PLAN && phase == 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_stage <= '0;
      deciding <= 1'b0;
      read_direct <= 1'b0;
    end else begin
      wait_stage <= {wait_stage[3:0], read_setup};
      deciding <= decide_next;
      read_direct <= read_setup && (op == OP_WALK || op == OP_RAW || op == OP_MOVE);
    end
  end

  always_ff @(posedge clk) begin
    if (read_setup) begin
      for (int w = 0; w < WAYS; w++) begin
        if (op == OP_WALK) begin
          direct_index[w] <= walk_index;
        end else if (op == OP_RAW) begin
          direct_index[w] <= command.index;
        end else if (target_way == 3'(w)) begin
          direct_index[w] <= target_index;
        end else begin
          direct_index[w] <= source_index;
        end
      end
    end
    if (wait_stage[0]) begin
      read_index <= request_index;
    end
  end

  // Focus select, registered a cycle ahead so that the wide mux is driven straight from flops
  logic [WAYS-1:0] focus_from_way;
  logic            focus_from_entry;
  abi_binding_t    focus_binding;

  always_ff @(posedge clk) begin
    focus_from_entry <= select_next[WAY_BITS'(focus)];
    for (int w = 0; w < WAYS; w++) begin
      focus_from_way[w] <= focus == 3'(w) && !select_next[w];
    end
  end

  always_comb begin
    focus_binding = focus_from_entry ? entry_data : '0;
    for (int w = 0; w < WAYS; w++) begin
      if (focus_from_way[w]) begin
        focus_binding = focus_binding | response_data[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_view) begin
      valid <= view_valid;
      live <= view_live;
      binding_equal <= view_binding_equal;
      fatal <= view_fatal;
      fatal_word1 <= view_fatal_word1;
      empty <= view_empty;
      corrected <= view_corrected;
      focus_data <= focus_binding;
      focus_fatal <= view_fatal[WAY_BITS'(focus)];
    end else if (deciding) begin
      fatal <= fatal & ~plan.clear;
      binding_equal <= binding_equal & ~plan.clear;
      corrected <= corrected & ~plan.clear;
      if (plan.clear_valid) begin
        valid <= valid & ~plan.clear;
        live <= live & ~plan.clear;
      end
    end
  end

  // Plan
  always_comb begin
    logic [WAYS-1:0] renew;
    logic [WAYS-1:0] free;
    logic [WAYS-1:0] found;
    logic [WAYS-1:0] expire;
    logic [WAYS-1:0] action;
    logic [2:0]      way;
    logic            source_ok;

    plan_next = '0;
    plan_next.next = NEXT_DONE;
    plan_next.probe_way = plan.probe_way;
    renew = live & binding_equal;
    free = ~live;
    found = valid & binding_equal;
    expire = aging ? valid & ~live : '0;
    action = expire | (scrub ? corrected : '0);
    way = '0;
    source_ok = valid[WAY_BITS'(source_way)] && !disturbed && (!first_move || !live[WAY_BITS'(target_way)]);

    if (op != OP_PLACE && fatal != '0) begin
      // An uncorrectable slot is cleared before anything else looks at it
      way = lowest(fatal);
      plan_next.write = 1'b1;
      plan_next.way = way;
      plan_next.index = read_index[WAY_BITS'(way)];
      plan_next.data = DATA_ZERO;
      plan_next.ecc = 1'b1;
      plan_next.word1 = fatal_word1[WAY_BITS'(way)];
      plan_next.down = !empty[WAY_BITS'(way)];
      plan_next.clear = one_hot(way);
      plan_next.clear_valid = 1'b1;
      plan_next.next = NEXT_PLAN;
    end else begin
      case (op)
        OP_INSTALL: begin
          if (renew != '0) begin
            way = lowest(renew);
            plan_next.write = 1'b1;
            plan_next.way = way;
            plan_next.index = read_index[WAY_BITS'(way)];
            plan_next.data = DATA_REQUEST;
            plan_next.event_type = event_sent ? 4'd0 : EVENT_RENEW;
            plan_next.clear = one_hot(way);
            plan_next.next = (renew & ~one_hot(way)) != '0 ? NEXT_PLAN : NEXT_DONE;
            plan_next.hit = 1'b1;
          end else if (free != '0) begin
            way = lowest(free);
            plan_next.write = 1'b1;
            plan_next.way = way;
            plan_next.index = read_index[WAY_BITS'(way)];
            plan_next.data = DATA_REQUEST;
            plan_next.event_type = EVENT_INSTALL;
            plan_next.up = !valid[WAY_BITS'(way)];
          end else begin
            plan_next.next = NEXT_PROBE;
            plan_next.probe_extend = 1'b1;
            plan_next.probe_way = focus;
            plan_next.probe_index = read_index[WAY_BITS'(focus)];
          end
        end
        OP_RETIRE: begin
          if (found != '0) begin
            way = lowest(found);
            plan_next.write = 1'b1;
            plan_next.way = way;
            plan_next.index = read_index[WAY_BITS'(way)];
            plan_next.data = DATA_ZERO;
            plan_next.event_type = event_sent ? 4'd0 : EVENT_RETIRE;
            plan_next.down = 1'b1;
            plan_next.clear = one_hot(way);
            plan_next.clear_valid = 1'b1;
            plan_next.next = (found & ~one_hot(way)) != '0 ? NEXT_PLAN : NEXT_DONE;
            plan_next.hit = 1'b1;
          end
        end
        OP_LOOKUP: begin
          way = lowest(found);
          plan_next.hit = found != '0;
          plan_next.next_focus = way;
          if (found != '0 && way != focus) begin
            plan_next.next = NEXT_READ;
          end
        end
        OP_WALK: begin
          if (action[WAY_BITS'(focus)]) begin
            way = lowest(action & ~one_hot(focus));
            plan_next.write = 1'b1;
            plan_next.way = focus;
            plan_next.index = walk_index;
            plan_next.data = expire[WAY_BITS'(focus)] ? DATA_ZERO : DATA_FOCUS;
            plan_next.event_type = expire[WAY_BITS'(focus)] ? EVENT_EXPIRE : 4'd0;
            plan_next.down = expire[WAY_BITS'(focus)];
            plan_next.next_focus = way;
            if ((action & ~one_hot(focus)) != '0) begin
              plan_next.next = NEXT_READ;
            end
          end else if (action != '0) begin
            plan_next.next_focus = lowest(action);
            plan_next.next = NEXT_READ;
          end
        end
        OP_SEARCH: begin
          plan_next.next = NEXT_PROBE;
          if ((free & ~one_hot(arrival)) != '0) begin
            way = lowest(free & ~one_hot(arrival));
            plan_next.probe_way = way;
            plan_next.probe_index = read_index[WAY_BITS'(way)];
          end else begin
            plan_next.probe_extend = 1'b1;
            plan_next.probe_way = focus;
            plan_next.probe_index = read_index[WAY_BITS'(focus)];
          end
        end
        OP_MOVE: begin
          if (source_ok) begin
            plan_next.write = 1'b1;
            plan_next.way = target_way;
            plan_next.index = target_index;
            plan_next.data = DATA_FOCUS;
            plan_next.up = first_move && !valid[WAY_BITS'(target_way)];
            plan_next.next = chain_length == 5'd2 ? NEXT_PLAN : NEXT_READ;
            plan_next.next_op_place = chain_length == 5'd2;
          end else begin
            plan_next.next = NEXT_FAIL;
          end
        end
        OP_PLACE: begin
          plan_next.write = 1'b1;
          plan_next.way = target_way;
          plan_next.index = target_index;
          plan_next.data = DATA_REQUEST;
          plan_next.event_type = EVENT_INSTALL;
        end
        default: begin
          plan_next.hit = valid[WAY_BITS'(focus)] && !focus_fatal;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_PLAN && phase == 2'd1) begin
      plan <= plan_next;
    end
  end

  // Relocation chain
  // The membership compare runs in the decide cycle and is registered for the probe cycle after it
  logic chain_found_late;

  always_ff @(posedge clk) begin
    chain_found_late <= chain_found;
  end

  // A next slot already on the chain is passed over for another way of the same occupant
  assign retry_ways = ~(excluded | one_hot(plan.probe_way));
  assign probe_retry = plan.probe_extend && chain_found_late && retry_ways != '0;
  assign probe_fail = plan.probe_extend ? chain_length >= 5'(MAX_CHAIN) || (chain_found_late && retry_ways == '0)
                                        : chain_found_late;
  assign chain_clear = select_queue || select_command;
  assign probing = state == STATE_PROBE;
  assign chain_append = probing && !probe_fail && !probe_retry;
  assign chain_pop = deciding && op == OP_MOVE && plan.write;

  abi_relocate_chain chain (
    .clk,
    .rst,
    .clear(chain_clear),
    .push(chain_append),
    .push_way(plan.probe_way),
    .push_index(plan.probe_index),
    .pop(chain_pop),
    .length(chain_length),
    .probe_way(plan.probe_way),
    .probe_index(plan.probe_index),
    .probe_found(chain_found),
    .source_way,
    .source_index,
    .target_way,
    .target_index
  );

  // Decision
  assign write_request = deciding && plan.write;
  assign write_way = plan.way;
  assign write_index = plan.index;

  always_comb begin
    case (plan.data)
      DATA_REQUEST: write_data = request_binding;
      DATA_FOCUS: write_data = focus_data;
      default: write_data = '0;
    endcase
  end

  // Events and counts
  assign failing = (deciding && plan.next == NEXT_FAIL) || (probing && probe_fail);
  assign finishing = (deciding && plan.next == NEXT_DONE) || failing;
  assign command_finish = finishing && (from_software || op == OP_LOOKUP || op == OP_RAW);

  // The record is built in the cycle after the decision, from registers that hold until the next operation starts
  always_ff @(posedge clk) begin
    if (rst) begin
      pop <= 1'b0;
      event_valid <= 1'b0;
      event_failed <= 1'b0;
    end else begin
      pop <= finishing && !from_software && op != OP_WALK && op != OP_LOOKUP && op != OP_RAW;
      event_valid <= (deciding && (plan.ecc || plan.event_type != 4'd0)) || failing;
      event_failed <= failing;
    end
  end

  always_comb begin
    event_record = '0;
    if (plan.ecc) begin
      event_record.event_type = EVENT_ECC_ERROR;
      event_record.addr[8:0] = plan.index;
      event_record.addr[11:9] = plan.way;
      event_record.addr[12] = plan.word1;
    end else if (event_failed) begin
      event_record.event_type = EVENT_LEARN_FAIL;
      event_record.family = request.family;
      event_record.key = request.key;
      event_record.lease = request.lease;
      event_record.addr = request.addr;
    end else if (plan.event_type == EVENT_EXPIRE) begin
      event_record.event_type = EVENT_EXPIRE;
      event_record.family = focus_data.word0.family;
      event_record.is_static = focus_data.word0.is_static;
      event_record.key.mac = focus_data.word0.mac;
      event_record.key.vlan = focus_data.word0.vlan;
      event_record.key.port = focus_data.word0.port;
      event_record.lease = focus_data.word0.expiry;
      event_record.addr = {focus_data.word0.addr_high, focus_data.addr_low};
    end else begin
      event_record.event_type = plan.event_type;
      event_record.family = request.family;
      event_record.is_static = plan.event_type != EVENT_RETIRE && is_static;
      event_record.key = request.key;
      event_record.lease = plan.event_type == EVENT_RETIRE ? 32'd0 : expiry;
      event_record.addr = request.addr;
    end
  end

  assign count_corrected = load_view && !repeat_read && view_corrected != '0;
  assign count_fatal = deciding && plan.ecc;
  assign count_learn_fail = failing;
  assign bindings_up = deciding && plan.up;
  assign bindings_down = deciding && plan.down;

  // Software result
  always_ff @(posedge clk) begin
    if (rst) begin
      table_done <= 1'b0;
    end else begin
      table_done <= command_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      result_hit <= 1'b0;
      result_fail <= 1'b0;
      result_way <= '0;
      result_focus <= 1'b0;
    end else if (deciding || probing) begin
      if ((plan.write && !plan.ecc && !event_sent) || op == OP_LOOKUP || op == OP_RAW) begin
        result_hit <= plan.hit;
        result_way <= op == OP_RAW ? command.way : plan.way;
      end
      if (op == OP_LOOKUP) begin
        result_way <= plan.next_focus;
      end
      result_fail <= failing || (op == OP_RAW && focus_fatal);
      result_focus <= op == OP_LOOKUP || op == OP_RAW;
    end
  end

  assign table_result.hit = result_hit;
  assign table_result.fail = result_fail;
  assign table_result.way = result_way;
  assign table_result.binding = result_focus ? focus_data : request_binding;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      op <= OP_WALK;
      from_software <= 1'b0;
      repeat_read <= 1'b0;
      event_sent <= 1'b0;
      disturbed <= 1'b0;
      focus <= '0;
      arrival <= '0;
      excluded <= '0;
      first_move <= 1'b0;
      walk_index <= '0;
    end else begin
      if (foreign_write && (op == OP_INSTALL || op == OP_SEARCH || op == OP_MOVE)) begin
        disturbed <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (select_queue || select_command) begin
            from_software <= select_command;
            repeat_read <= 1'b0;
            event_sent <= 1'b0;
            disturbed <= 1'b0;
            focus <= random_any;
            state <= STATE_SETUP;
            if (select_queue) begin
              op <= head.retire ? OP_RETIRE : OP_INSTALL;
            end else begin
              case (command.op)
                TABLE_INSTALL: op <= OP_INSTALL;
                TABLE_RETIRE: op <= OP_RETIRE;
                TABLE_LOOKUP: op <= OP_LOOKUP;
                default: op <= OP_RAW;
              endcase
              if (command.op == TABLE_RAW_READ) begin
                focus <= command.way;
              end
            end
          end else if (select_walk) begin
            from_software <= 1'b0;
            repeat_read <= 1'b0;
            op <= OP_WALK;
            focus <= '0;
            state <= STATE_SETUP;
          end
        end

        STATE_SETUP: begin
          if (phase == 2'd1) begin
            if (op == OP_MOVE) begin
              focus <= source_way;
            end
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (load_view) begin
            state <= STATE_PLAN;
          end
        end

        STATE_PLAN: begin
          if (phase == 2'd1) begin
            state <= STATE_DECIDE;
          end
        end

        STATE_PROBE: begin
          if (probe_fail) begin
            state <= STATE_IDLE;
          end else if (probe_retry) begin
            excluded <= excluded | one_hot(plan.probe_way);
            focus <= pick(retry_ways, random_any);
            repeat_read <= 1'b1;
            state <= STATE_SETUP;
          end else if (plan.probe_extend) begin
            op <= OP_SEARCH;
            arrival <= plan.probe_way;
            excluded <= one_hot(plan.probe_way);
            focus <= pick(~one_hot(plan.probe_way), random_any);
            repeat_read <= 1'b0;
            state <= STATE_SETUP;
          end else begin
            op <= OP_MOVE;
            first_move <= 1'b1;
            repeat_read <= 1'b0;
            state <= STATE_SETUP;
          end
        end

        default: begin
          if (deciding) begin
            if (plan.event_type != 4'd0) begin
              event_sent <= 1'b1;
            end
            case (plan.next)
              NEXT_PLAN: begin
                if (plan.next_op_place) begin
                  op <= OP_PLACE;
                end
                state <= STATE_PLAN;
              end
              NEXT_READ: begin
                focus <= plan.next_focus;
                repeat_read <= 1'b1;
                if (op == OP_MOVE) begin
                  first_move <= 1'b0;
                  repeat_read <= 1'b0;
                end
                state <= STATE_SETUP;
              end
              NEXT_PROBE: begin
                state <= STATE_PROBE;
              end
              default: begin
                if (op == OP_WALK && plan.next == NEXT_DONE) begin
                  walk_index <= walk_index + 9'd1;
                end
                state <= STATE_IDLE;
              end
            endcase
          end
        end
      endcase
    end
  end

  // Key to hash
  always_ff @(posedge clk) begin
    if (select_queue) begin
      engine_key <= head.key;
    end else if (select_command) begin
      engine_key <= command.key;
    end else if (chain_append && plan.probe_extend) begin
      engine_key.mac <= focus_data.word0.mac;
      engine_key.vlan <= focus_data.word0.vlan;
      engine_key.port <= focus_data.word0.port;
    end
  end

  // Lease to expiry, added in two halves after the operation starts to keep the carry chains short
  logic [31:0] now_start;
  logic [31:0] lease_start;
  logic [16:0] low_sum;
  logic        low_carry;
  logic [1:0]  add_step;

  assign low_sum = {1'b0, now_start[15:0]} + {1'b0, lease_start[15:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      add_step <= '0;
    end else begin
      add_step <= {add_step[0], select_queue || select_command};
    end
  end

  always_ff @(posedge clk) begin
    if (select_queue || select_command) begin
      now_start <= now;
      lease_start <= select_queue ? head.lease : command.lease;
    end
    if (add_step[0]) begin
      is_static <= lease_start[31];
      expiry[15:0] <= lease_start[31] ? 16'd0 : low_sum[15:0];
      low_carry <= low_sum[16];
    end
    if (add_step[1]) begin
      expiry[31:16] <= is_static ? 16'd0 : now_start[31:16] + lease_start[31:16] + {15'd0, low_carry};
    end
  end

  assert property (@(posedge clk) disable iff (rst) load_view |-> phase == 2'd0);

endmodule
