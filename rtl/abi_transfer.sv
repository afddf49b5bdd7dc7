// Moves accepted beats from the clk_pkt input registers into clk_core and carries the
// verdicts back. We derive the phase of every core cycle from a toggle flop in clk_pkt,
// load the capture registers only at the end of phase 0 through clock gates, and load
// the verdict return register only at the end of phase 1, so neither crossing ever
// launches and captures on the same edge. Each beat crosses with its first-beat bit,
// and a beat that continues no open header is dropped.
module abi_transfer #(
  parameter int FIELD_LOW = 6,
  parameter int FIELD_HIGH = 81,
  parameter int OPTION_LOW = 22
) (
  input  logic                           clk_pkt,
  input  logic                           rst_pkt,
  input  logic                           core_reset_pkt,
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           flush,
  input  logic                           scan_en,
  input  logic                           beat_valid,
  input  logic                           beat_first,
  input  logic                           beat_last,
  input  logic [127:FIELD_LOW][7:0]      beat_data,
  input  logic [7:0]                     beat_port,
  input  logic [11:0]                    beat_vlan,
  input  logic [13:0]                    beat_length,
  input  logic [7:0]                     beat_tag,
  output logic [1:0]                     phase,
  output logic                           first_valid,
  output logic                           last_valid,
  output logic                           last_had_third,
  output logic [FIELD_HIGH:FIELD_LOW][7:0] capture_fields,
  output logic [7:0]                     capture_port,
  output logic [11:0]                    capture_vlan,
  output logic [13:0]                    capture_length,
  output logic [7:0]                     capture_tag,
  output logic [127:OPTION_LOW][7:0]     capture_options,
  output logic                           capture_third_enable,
  input  logic                           verdict_valid,
  input  logic [15:0]                    verdict_data,
  output logic                           return_valid,
  output logic [15:0]                    return_data
);

  localparam int LANE_BYTES = 16;
  localparam int LANES = 128 / LANE_BYTES;

  logic       phase_toggle;
  logic [2:0] toggle_seen;
  logic       header_open;
  logic [1:0] beat_count;
  logic       seen_third;
  logic       take_first;
  logic       take_next;
  logic       take_third;
  logic       capture_first_enable;
  logic       capture_enable;
  logic       meta_clk;

  // Phase toggle
  // Only the two resets together stop it, so the core keeps its phase through either
  // reset alone.
  always_ff @(posedge clk_pkt) begin
    if (rst_pkt && core_reset_pkt) begin
      phase_toggle <= 1'b0;
    end else begin
      phase_toggle <= ~phase_toggle;
    end
  end

  // Phase tracking
  // A core sample that differs from the one before marks phase 1, and the sample after
  // it marks phase 2. These flops have no reset because they only follow the toggle.
  // rst may end on any core edge once the toggle has run for two core cycles.
  always_ff @(posedge clk) begin
    toggle_seen <= {toggle_seen[1:0], phase_toggle};
    if (toggle_seen[0] != toggle_seen[1]) begin
      phase <= 2'd2;
    end else if (toggle_seen[1] != toggle_seen[2]) begin
      phase <= 2'd0;
    end else begin
      phase <= 2'd1;
    end
  end

  // Beat state
  assign take_first = (phase == 2'd0) & beat_valid & beat_first;
  assign take_next = (phase == 2'd0) & beat_valid & ~beat_first & header_open;
  assign take_third = take_next & (beat_count == 2'd2);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      header_open <= 1'b0;
      beat_count <= 2'd0;
      seen_third <= 1'b0;
      first_valid <= 1'b0;
      last_valid <= 1'b0;
      last_had_third <= 1'b0;
    end else begin
      first_valid <= take_first;
      last_valid <= (take_first | take_next) & beat_last;
      last_had_third <= take_third | (seen_third & ~take_first);
      if (take_first) begin
        header_open <= ~beat_last;
        beat_count <= 2'd1;
        seen_third <= 1'b0;
      end else if (take_next) begin
        header_open <= ~beat_last;
        seen_third <= seen_third | take_third;
        if (beat_count != 2'd3) begin
          beat_count <= beat_count + 2'd1;
        end
      end
    end
  end

  // Capture registers
  // One gate per 16-byte lane keeps each gated net beside its own pins on the west edge.
  assign capture_first_enable = take_first;
  assign capture_third_enable = take_third;
  assign capture_enable = capture_first_enable | capture_third_enable;

  // Fields of first beats
  for (genvar lane = 0; lane < LANES; lane++) begin : first_lane
    localparam int LOW = (lane * LANE_BYTES > FIELD_LOW) ? lane * LANE_BYTES : FIELD_LOW;
    localparam int HIGH = (lane * LANE_BYTES + LANE_BYTES - 1 < FIELD_HIGH) ? lane * LANE_BYTES + LANE_BYTES - 1 : FIELD_HIGH;

    if (LOW <= HIGH) begin : used
      logic                 lane_clk;
      logic [HIGH:LOW][7:0] capture_lane;

      abi_clock_gate lane_gate (
        .clk      (clk),
        .enable   (capture_first_enable),
        .scan_en  (scan_en),
        .clk_gated(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        capture_lane <= beat_data[HIGH:LOW];
      end

      assign capture_fields[HIGH:LOW] = capture_lane;
    end
  end

  // Option area of third beats
  for (genvar lane = 0; lane < LANES; lane++) begin : third_lane
    localparam int LOW = (lane * LANE_BYTES > OPTION_LOW) ? lane * LANE_BYTES : OPTION_LOW;
    localparam int HIGH = lane * LANE_BYTES + LANE_BYTES - 1;

    if (LOW <= HIGH) begin : used
      logic                 lane_clk;
      logic [HIGH:LOW][7:0] capture_lane;

      abi_clock_gate lane_gate (
        .clk      (clk),
        .enable   (capture_third_enable),
        .scan_en  (scan_en),
        .clk_gated(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        capture_lane <= beat_data[HIGH:LOW];
      end

      assign capture_options[HIGH:LOW] = capture_lane;
    end
  end

  // Metadata of first beats
  abi_clock_gate meta_gate (
    .clk      (clk),
    .enable   (capture_first_enable),
    .scan_en  (scan_en),
    .clk_gated(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    capture_port <= beat_port;
    capture_vlan <= beat_vlan;
    capture_length <= beat_length;
    capture_tag <= beat_tag;
  end

  // Verdict return
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else if (phase == 2'd1) begin
      return_valid <= verdict_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1 && verdict_valid) begin
      return_data <= verdict_data;
    end
  end

  // Phase rules behind the crossing constraints
  // The capture registers load only at the end of the core cycle that begins at a clk_pkt edge, the one in
  // which the toggle differs from its last core sample. This ties the decode to the clocks themselves.
  assert property (@(posedge clk) disable iff (rst) capture_enable |-> phase_toggle != toggle_seen[0]);

  assert property (@(posedge clk) disable iff (rst) phase == 2'd1 |=> phase == 2'd2);

  assert property (@(posedge clk) disable iff (rst) verdict_valid |-> phase == 2'd1);

endmodule
