// Header link receiver in clk_pkt. We register each beat at the west edge, keep the
// tag of every header whose first beat was taken until its verdict leaves, and drive
// hdr_ready from that count and from the state of both resets. While the core is in
// reset we answer the headers still in flight ourselves, oldest first, with a RESET
// verdict, and drop whatever the core still returns. The core commits a header's
// effects only once verdict_sent shows that its verdict left.
module abi_header_rx #(
  parameter int FIELD_LOW = 6
) (
  input  logic                           clk_pkt,
  input  logic                           rst_pkt,
  input  logic                           core_reset_pkt,
  input  logic                           hdr_valid,
  input  logic                           hdr_last,
  // Only port, VLAN, length and tag of hdr_meta are defined, and the destination MAC
  // (bytes 0 to 5) is never inspected, so those input bits stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0][7:0]              hdr_data,
  input  logic [63:0]                    hdr_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                           hdr_ready,
  output logic                           verdict_valid_out,
  output logic [15:0]                    verdict_data_out,
  input  logic                           init_done,
  output logic                           beat_valid,
  output logic                           beat_first,
  output logic                           beat_last,
  output logic [127:FIELD_LOW][7:0]      beat_data,
  output logic [7:0]                     beat_port,
  output logic [11:0]                    beat_vlan,
  output logic [13:0]                    beat_length,
  output logic [7:0]                     beat_tag,
  input  logic                           return_valid,
  input  logic [15:0]                    return_data,
  output logic                           verdict_sent
);

  import abi_pkg::*;

  localparam int DEPTH = 8;

  logic       ready_q;
  logic       accept;
  logic       header_open;
  logic       init_done_pkt;
  logic       push;
  logic       pop;
  logic       reset_answer;
  logic       core_answer;
  logic [7:0] tags [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;
  logic [7:0] head_tag;

  // Handshake
  // Both resets also gate hdr_ready directly, so no beat is taken at the first edge
  // where either of them is seen, one edge before ready_q could fall.
  assign hdr_ready = ready_q & ~core_reset_pkt & ~rst_pkt;
  assign accept = hdr_valid & hdr_ready;

  // Input registers
  always_ff @(posedge clk_pkt) begin
    beat_data <= hdr_data[127:FIELD_LOW];
    beat_port <= hdr_meta[7:0];
    beat_vlan <= hdr_meta[19:8];
    beat_length <= hdr_meta[45:32];
    beat_tag <= hdr_meta[55:48];
    beat_last <= hdr_last;
    beat_first <= ~header_open;
  end

  always_ff @(posedge clk_pkt) begin
    if (rst_pkt) begin
      beat_valid <= 1'b0;
      header_open <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        header_open <= ~hdr_last;
      end
    end
  end

  // Tags in flight
  assign push = accept & ~header_open;
  assign reset_answer = core_reset_pkt & (in_flight != 4'd0);
  assign core_answer = ~core_reset_pkt & return_valid & (in_flight != 4'd0);
  assign pop = reset_answer | core_answer;
  assign in_flight_next = in_flight + {3'd0, push} - {3'd0, pop};
  assign head_tag = tags[read_pointer];

  always_ff @(posedge clk_pkt) begin
    if (push) begin
      tags[write_pointer] <= hdr_meta[55:48];
    end
  end

  always_ff @(posedge clk_pkt) begin
    if (rst_pkt) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      in_flight <= 4'd0;
      init_done_pkt <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      in_flight <= in_flight_next;
      init_done_pkt <= init_done;
      ready_q <= ~core_reset_pkt & init_done_pkt & ~in_flight_next[3];
    end
  end

  // Verdict output
  always_ff @(posedge clk_pkt) begin
    if (rst_pkt) begin
      verdict_valid_out <= 1'b0;
      verdict_data_out <= 16'd0;
    end else begin
      verdict_valid_out <= pop;
      if (reset_answer) begin
        verdict_data_out <= {1'b1, REASON_RESET, 1'b0, head_tag};
      end else if (core_answer) begin
        verdict_data_out <= return_data;
      end
    end
  end

  // Core verdicts that left
  // A separate copy of the output register's load, so the output port keeps its own flop.
  always_ff @(posedge clk_pkt) begin
    if (rst_pkt) begin
      verdict_sent <= 1'b0;
    end else begin
      verdict_sent <= core_answer;
    end
  end

  // Verdicts return in acceptance order
  assert property (@(posedge clk_pkt) disable iff (rst_pkt) core_answer |-> return_data[7:0] == head_tag);

  assert property (@(posedge clk_pkt) disable iff (rst_pkt) in_flight <= 4'(DEPTH));

  // The shortest core reset outlasts the answers to a full set of tags
  assert property (@(posedge clk_pkt) disable iff (rst_pkt) $fell(core_reset_pkt) |-> in_flight == 4'd0);

endmodule
