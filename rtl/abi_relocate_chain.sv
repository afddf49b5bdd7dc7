// Slots of a relocation walk, kept as a stack: the search pushes each slot it visits, and every executed move copies
// the binding in the slot below the top into the top slot and then pops it.
module abi_relocate_chain (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear,
  input  logic       push,
  input  logic [2:0] push_way,
  input  logic [8:0] push_index,
  input  logic       pop,
  output logic [4:0] length,
  input  logic [2:0] probe_way,
  input  logic [8:0] probe_index,
  output logic       probe_found,
  output logic [2:0] source_way,
  output logic [8:0] source_index,
  output logic [2:0] target_way,
  output logic [8:0] target_index
);

  localparam int SLOTS = 17;

  logic [SLOTS-1:0]      used;
  logic [SLOTS-1:0][2:0] slot_way;
  logic [SLOTS-1:0][8:0] slot_index;
  logic [SLOTS-1:0]      slot_equal;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      used <= '0;
      length <= '0;
    end else if (push) begin
      used <= {used[SLOTS-2:0], 1'b1};
      length <= length + 5'd1;
    end else if (pop) begin
      used <= {1'b0, used[SLOTS-1:1]};
      length <= length - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_way <= {slot_way[SLOTS-2:0], push_way};
      slot_index <= {slot_index[SLOTS-2:0], push_index};
    end else if (pop) begin
      slot_way <= {3'd0, slot_way[SLOTS-1:1]};
      slot_index <= {9'd0, slot_index[SLOTS-1:1]};
    end
  end

  // Membership of the probe slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_equal[i] = used[i] && slot_way[i] == probe_way && slot_index[i] == probe_index;
    end
  end

  assign probe_found = slot_equal != '0;
  assign target_way = slot_way[0];
  assign target_index = slot_index[0];
  assign source_way = slot_way[1];
  assign source_index = slot_index[1];

  assert property (@(posedge clk) disable iff (rst) push |-> !used[SLOTS-1]);
  assert property (@(posedge clk) disable iff (rst) pop |-> used[0] && !push);

endmodule
