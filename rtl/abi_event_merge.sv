// We merge the learn pipeline's events with our own into one stream for the queue writer. Both sources can
// deliver in the same cycle, so a two-entry FIFO takes up to two events per cycle and hands out one. Masked
// types never enter, and every event that finds no room is counted, one pulse per cycle.
module abi_event_merge (
  input  logic                clk,
  input  logic                rst,
  input  logic [15:0]         event_mask,
  input  logic                learn_event_valid,
  input  abi_pkg::abi_event_t learn_event,
  input  logic                own_event_valid,
  input  abi_pkg::abi_event_t own_event,
  output logic                event_valid,
  output abi_pkg::abi_event_t event_record,
  input  logic                event_ready,
  output logic                lost,
  input  logic                scan_en
);

  localparam int DEPTH = 2;

  logic [1:0] used;

  // Admission
  logic take_learn;
  logic take_own;
  logic pop;
  logic room_one;
  logic room_two;
  logic store_learn;
  logic store_own;
  logic [1:0] dropped;

  assign take_learn = learn_event_valid && event_mask[learn_event.event_type];
  assign take_own = own_event_valid && event_mask[own_event.event_type];
  assign pop = event_valid && event_ready;
  assign room_two = (used == 2'd0) || (used == 2'd1 && pop);
  assign room_one = (used != 2'(DEPTH)) || pop;
  assign store_learn = take_learn && room_one;
  assign store_own = take_own && (take_learn ? room_two : room_one);
  assign dropped = {1'b0, take_learn && !store_learn} + {1'b0, take_own && !store_own};

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
    end else begin
      used <= used + {1'b0, store_learn} + {1'b0, store_own} - {1'b0, pop};
    end
  end

  // Head and tail
  // The head register drives event_record directly and the tail moves up when the head is taken. A learn
  // event goes ahead of our own one when both come in the same cycle. The admission decision drives only
  // the two clock gates, so it stays off the wide data path.
  localparam int WIDTH = $bits(abi_pkg::abi_event_t);

  logic             kept_none;
  logic             head_enable;
  logic             tail_enable;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] tail;
  logic [WIDTH-1:0] head_learn;
  logic [WIDTH-1:0] head_own;
  logic [WIDTH-1:0] head_tail;
  logic [WIDTH-1:0] tail_learn;
  logic [WIDTH-1:0] tail_own;

  assign kept_none = room_two;
  assign head_learn = {WIDTH{kept_none && take_learn}};
  assign head_own = {WIDTH{kept_none && !take_learn}};
  assign head_tail = {WIDTH{!kept_none}};
  assign tail_learn = {WIDTH{!kept_none && take_learn}};
  assign tail_own = {WIDTH{kept_none || !take_learn}};
  assign head_enable = (kept_none && (store_learn || store_own)) || (used == 2'd2 && pop);
  assign tail_enable = (kept_none && store_learn && store_own) || (!kept_none && (store_learn || store_own));

  abi_clock_gate head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .clk_gated (head_clk)
  );

  abi_clock_gate tail_gate (
    .clk       (clk),
    .enable    (tail_enable),
    .scan_en   (scan_en),
    .clk_gated (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (learn_event & head_learn) | (own_event & head_own) | (tail & head_tail);
  end

  always_ff @(posedge tail_clk) begin
    tail <= (learn_event & tail_learn) | (own_event & tail_own);
  end

  assign event_valid = (used != 2'd0);
  assign event_record = head;

  // Loss count
  // Two events can be lost in one cycle while the counter takes one pulse, so the surplus waits here.
  logic [1:0] dropped_last;
  logic [3:0] lost_pending;
  logic [4:0] lost_total;

  assign lost_total = {1'b0, lost_pending} + {3'b000, dropped_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_last <= '0;
      lost_pending <= '0;
      lost <= 1'b0;
    end else begin
      dropped_last <= dropped;
      lost <= (lost_total != 5'd0);
      if (lost_total == 5'd0) begin
        lost_pending <= '0;
      end else if (lost_total > 5'd16) begin
        lost_pending <= 4'd15;
      end else begin
        lost_pending <= 4'(lost_total - 5'd1);
      end
    end
  end

endmodule
