// DHCP option walker for the third beat. While the beat waits in the clk_pkt input
// register (phase 0) we work out, for every byte of the option area at once, where the
// next option would start and whether an option 53, 50 or 51 of the expected length
// starts there, and capture these links with the beat. The first two options are known at the
// capture; the walk then follows one link per core cycle for five cycles, which reaches six
// options, and AND-OR reads on the first positions found, decoded
// one-hot, take the three values from the captured beat in the three cycles after. The
// result is presented with walk_valid exactly WALK_LATENCY cycles after the header's hdr_issue.
module abi_dhcp_walker #(
  parameter int OPTION_LOW = 22
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         flush,
  input  logic                         scan_en,
  input  logic                         capture_third_enable,
  input  logic [127:OPTION_LOW][7:0]   beat_data,
  input  logic [127:OPTION_LOW][7:0]   capture_options,
  input  logic                         vlan_tagged,
  input  logic                         hdr_issue,
  input  logic                         issue_had_third,
  output logic                         walk_valid,
  output abi_pkg::abi_dhcp_options_t   dhcp_options
);

  // Option area: frame bytes 282 to 383 untagged (beat bytes 26 to 127), four bytes
  // later when tagged. Positions count from beat byte 26.
  localparam int AREA_LOW = 26;
  localparam int POSITIONS = 128 - AREA_LOW;
  localparam int OUTSIDE = POSITIONS;
  localparam int LAST = POSITIONS - 1;
  localparam int TYPE_POSITIONS = POSITIONS - 2;
  localparam int VALUE_POSITIONS = POSITIONS - 5;
  localparam logic [6:0] STOP = 7'd127;
  localparam int TAGGED_BYTE = 4;
  localparam logic [6:0] TAGGED_START = 7'(TAGGED_BYTE);
  localparam logic [2:0] WALK_CYCLES = 3'd5;
  localparam logic [31:0] MAGIC_COOKIE = 32'h63825363;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_TYPE = 2'd1;
  localparam logic [1:0] KIND_REQUESTED = 2'd2;
  localparam logic [1:0] KIND_LEASE = 2'd3;

  function automatic logic [31:0] network32(input logic [3:0][7:0] bytes);
    for (int i = 0; i < 4; i++) begin
      network32[8*(3-i) +: 8] = bytes[i];
    end
  endfunction

  // One-hot form of a position in the area
  function automatic logic [POSITIONS-1:0] one_hot(input logic [6:0] position);
    for (int p = 0; p < POSITIONS; p++) begin
      one_hot[p] = position == 7'(p);
    end
  endfunction

  // One-hot link of the option at area position p, taken from the beat by compares on the
  // type and length bytes instead of by decoding the sum of position and length.
  function automatic logic [OUTSIDE:0] start_link(input int p, input logic [7:0] option_type, input logic [7:0] option_length);
    logic skip;
    logic stop;
    skip = option_type == 8'd0;
    stop = option_type == 8'd255;
    for (int q = 0; q < POSITIONS; q++) begin
      if (q == p + 1) begin
        start_link[q] = skip;
      end else if (q >= p + 2) begin
        start_link[q] = !skip && !stop && option_length == 8'(q - p - 2);
      end else begin
        start_link[q] = 1'b0;
      end
    end
    start_link[OUTSIDE] = stop || (!skip && {1'b0, option_length} >= 9'(POSITIONS - p - 2));
  endfunction

  logic [POSITIONS-1:0][6:0] next_start;
  logic [POSITIONS-1:0][1:0] kind_start;
  logic [LAST-1:0][6:0] capture_next;
  logic        capture_last_stop;
  logic [VALUE_POSITIONS-1:0][1:0] capture_kind;
  logic [TYPE_POSITIONS-1:VALUE_POSITIONS] capture_type;
  logic [127:0][6:0] next_view;
  logic [POSITIONS-1:0][1:0] kind_view;
  logic        table_clk;
  logic [2:0]  walk_cycles;
  logic        extract_first;
  logic        extract_second;
  logic        extract_third;
  logic [6:0]  first_position;
  logic [6:0]  second_position;
  logic [6:0]  third_position;
  logic [POSITIONS-1:0] first_select;
  logic [OUTSIDE:0] second_select;
  logic [OUTSIDE:0] untagged_link;
  logic [OUTSIDE:0] tagged_link;
  logic [POSITIONS-1:0] type_start;
  logic [POSITIONS-1:0] requested_start;
  logic [POSITIONS-1:0] lease_start;
  logic        first_type;
  logic        first_requested;
  logic        first_lease;
  logic        second_type;
  logic        second_requested;
  logic        second_lease;
  logic        cookie_ok;
  logic        type_found;
  logic        requested_found;
  logic        lease_found;
  logic [6:0]  type_position;
  logic [6:0]  requested_position;
  logic [6:0]  lease_position;
  logic [POSITIONS-1:0] type_select;
  logic [POSITIONS-1:0] value_select;
  logic [7:0]  type_value;
  logic [31:0] value;
  logic [7:0]  message_type;
  logic [31:0] requested;
  logic [31:0] lease;
  logic [abi_pkg::WALK_LATENCY-1:0] issue_delay;
  logic [abi_pkg::WALK_LATENCY-1:0] third_delay;

  // Option links
  for (genvar p = 0; p < POSITIONS; p++) begin : position
    logic [7:0] option_type;
    logic [7:0] option_length;
    logic [8:0] option_end;

    assign option_type = beat_data[AREA_LOW + p];

    // The last byte has no length byte in the beat, and 255 makes any option there run past the end.
    if (p + 1 < POSITIONS) begin : length_byte
      assign option_length = beat_data[AREA_LOW + p + 1];
    end else begin : no_length_byte
      assign option_length = 8'd255;
    end

    assign option_end = 9'(p + 2) + {1'b0, option_length};

    // Ends past position 127 saturate there. A position from 102 on has no option and
    // leads to STOP, so the walk ends at the end of the beat.
    assign next_start[p] = (option_type == 8'd0) ? 7'(p + 1)
                         : (option_type == 8'd255 || option_end[8:7] != 2'd0) ? STOP
                         : option_end[6:0];

    assign kind_start[p] = (p < TYPE_POSITIONS && option_type == 8'd53 && option_length == 8'd1) ? KIND_TYPE
                         : (p < VALUE_POSITIONS && option_type == 8'd50 && option_length == 8'd4) ? KIND_REQUESTED
                         : (p < VALUE_POSITIONS && option_type == 8'd51 && option_length == 8'd4) ? KIND_LEASE
                         : KIND_NONE;
  end

  // Link tables
  abi_clock_gate table_gate (
    .clk      (clk),
    .enable   (capture_third_enable),
    .scan_en  (scan_en),
    .clk_gated(table_clk)
  );

  // Only bits that can change are captured. The last byte links to POSITIONS or STOP,
  // and no option 50 or 51 fits in the last five bytes nor an option 53 in the last two.
  // Synthesis ties a register with a constant next value to that constant, and as these
  // have no reset, the netlist would differ from the RTL until the first third beat.
  always_ff @(posedge table_clk) begin
    capture_next <= next_start[LAST-1:0];
    capture_last_stop <= next_start[LAST] == STOP;
    capture_kind <= kind_start[VALUE_POSITIONS-1:0];
    for (int p = VALUE_POSITIONS; p < TYPE_POSITIONS; p++) begin
      capture_type[p] <= kind_start[p] == KIND_TYPE;
    end
  end

  for (genvar p = 0; p < 128; p++) begin : view
    if (p < LAST) begin : area
      assign next_view[p] = capture_next[p];
    end else if (p == LAST) begin : last
      assign next_view[p] = capture_last_stop ? STOP : 7'(POSITIONS);
    end else begin : outside
      assign next_view[p] = STOP;
    end
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : kind
    if (p < VALUE_POSITIONS) begin : any_option
      assign kind_view[p] = capture_kind[p];
    end else if (p < TYPE_POSITIONS) begin : type_option
      assign kind_view[p] = capture_type[p] ? KIND_TYPE : KIND_NONE;
    end else begin : no_option
      assign kind_view[p] = KIND_NONE;
    end
  end

  // Start links
  assign untagged_link = start_link(0, beat_data[AREA_LOW], beat_data[AREA_LOW + 1]);
  assign tagged_link = start_link(TAGGED_BYTE, beat_data[AREA_LOW + TAGGED_BYTE], beat_data[AREA_LOW + TAGGED_BYTE + 1]);

  // Walk
  // One link per cycle: the lookup is an AND-OR tree on the one-hot second position rather
  // than a 128:1 multiplexer on a binary one, because binary selects fan out to every link.
  // Two chained lookups a cycle missed the clock by about 230 ps after placement.
  always_comb begin
    third_position = '0;
    for (int p = 0; p <= OUTSIDE; p++) begin
      third_position |= {7{second_select[p]}} & next_view[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      walk_cycles <= 3'd0;
      extract_first <= 1'b0;
      extract_second <= 1'b0;
      extract_third <= 1'b0;
    end else begin
      extract_first <= walk_cycles == 3'd1;
      extract_second <= extract_first;
      extract_third <= extract_second;
      if (capture_third_enable) begin
        walk_cycles <= WALK_CYCLES;
      end else if (walk_cycles != 3'd0) begin
        walk_cycles <= walk_cycles - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_third_enable) begin
      first_position <= vlan_tagged ? TAGGED_START : 7'd0;
      second_position <= vlan_tagged ? next_start[TAGGED_START] : next_start[0];
      first_select <= vlan_tagged ? one_hot(TAGGED_START) : one_hot(7'd0);
      second_select <= vlan_tagged ? tagged_link : untagged_link;
    end else begin
      first_position <= second_position;
      second_position <= third_position;
      first_select <= second_select[POSITIONS-1:0];
      second_select <= {third_position >= 7'(POSITIONS), one_hot(third_position)};
    end
  end

  // Kinds at both positions
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      type_start[p] = kind_view[p] == KIND_TYPE;
      requested_start[p] = kind_view[p] == KIND_REQUESTED;
      lease_start[p] = kind_view[p] == KIND_LEASE;
    end
  end

  assign first_type = |(first_select & type_start);
  assign first_requested = |(first_select & requested_start);
  assign first_lease = |(first_select & lease_start);
  assign second_type = |(second_select[POSITIONS-1:0] & type_start);
  assign second_requested = |(second_select[POSITIONS-1:0] & requested_start);
  assign second_lease = |(second_select[POSITIONS-1:0] & lease_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      type_found <= 1'b0;
      requested_found <= 1'b0;
      lease_found <= 1'b0;
    end else if (capture_third_enable) begin
      type_found <= 1'b0;
      requested_found <= 1'b0;
      lease_found <= 1'b0;
    end else if (walk_cycles != 3'd0) begin
      if (!type_found && (first_type || second_type)) begin
        type_found <= 1'b1;
        type_position <= first_type ? first_position : second_position;
      end
      if (!requested_found && (first_requested || second_requested)) begin
        requested_found <= 1'b1;
        requested_position <= first_requested ? first_position : second_position;
      end
      if (!lease_found && (first_lease || second_lease)) begin
        lease_found <= 1'b1;
        lease_position <= first_lease ? first_position : second_position;
      end
    end
  end

  // Cookie
  always_ff @(posedge clk) begin
    if (rst) begin
      cookie_ok <= 1'b0;
    end else if (walk_cycles == WALK_CYCLES) begin
      cookie_ok <= vlan_tagged ? network32(capture_options[AREA_LOW +: 4]) == MAGIC_COOKIE
                               : network32(capture_options[AREA_LOW - 4 +: 4]) == MAGIC_COOKIE;
    end
  end

  // Values
  // We decode the select of the address and the lease a cycle ahead, to keep the
  // decoder off the read. The positions hold until then, because the next third beat
  // comes at least nine cycles later.
  assign type_select = one_hot(type_position);

  always_ff @(posedge clk) begin
    if (extract_first) begin
      value_select <= one_hot(requested_position);
    end else if (extract_second) begin
      value_select <= one_hot(lease_position);
    end
  end

  always_comb begin
    type_value = '0;
    value = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (p + 2 < POSITIONS) begin
        type_value |= capture_options[AREA_LOW + p + 2] & {8{type_select[p]}};
      end
      for (int k = 0; k < 4; k++) begin
        if (p + 2 + k < POSITIONS) begin
          value[8*(3-k) +: 8] |= capture_options[AREA_LOW + p + 2 + k] & {8{value_select[p]}};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (extract_first) begin
      message_type <= type_value;
    end
    if (extract_second) begin
      requested <= value;
    end
    if (extract_third) begin
      lease <= value;
    end
  end

  // Alignment with hdr_issue
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[abi_pkg::WALK_LATENCY-2:0], hdr_issue};
    end
  end

  always_ff @(posedge clk) begin
    third_delay <= {third_delay[abi_pkg::WALK_LATENCY-2:0], issue_had_third};
  end

  assign walk_valid = issue_delay[abi_pkg::WALK_LATENCY-1];

  always_comb begin
    dhcp_options.failed = ~third_delay[abi_pkg::WALK_LATENCY-1] | ~cookie_ok | ~type_found;
    dhcp_options.msg_type = message_type;
    dhcp_options.requested_found = requested_found;
    dhcp_options.requested = requested;
    dhcp_options.lease_found = lease_found;
    dhcp_options.lease = lease;
  end

endmodule
