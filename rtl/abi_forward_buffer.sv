// A write is decided in a phase 2 cycle and goes to the table in the next cycle, and the buffer entry is that write
// request. It stays valid until the end of the next phase 2 cycle, which covers every read whose response could miss
// it, as long as no write is decided in the phase 2 cycle of a learn read. We compare the entry's slot with the slots
// of the read whose compare stage comes next and register one select bit per way.
module abi_forward_buffer #(
  parameter int WAYS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            phase,
  input  logic                  push,
  input  logic [2:0]            push_way,
  input  logic [8:0]            push_index,
  input  abi_pkg::abi_binding_t push_data,
  input  logic [WAYS-1:0][8:0]  reader_index,
  output logic                  write_issue,
  output logic                  entry_valid,
  output logic [2:0]            entry_way,
  output logic [8:0]            entry_index,
  output abi_pkg::abi_binding_t entry_data,
  output logic [WAYS-1:0]       select_next,
  output logic [WAYS-1:0]       select
);

  logic       shift;
  logic       next_valid;
  logic [2:0] next_way;
  logic [8:0] next_index;

  assign shift = phase == 2'd2;

  // Entry
  always_ff @(posedge clk) begin
    if (rst) begin
      write_issue <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      write_issue <= push;
      if (shift) begin
        entry_valid <= push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_way <= push_way;
      entry_index <= push_index;
      entry_data <= push_data;
    end
  end

  // Slot select for the next cycle
  assign next_valid = shift ? push : entry_valid;
  assign next_way = shift ? push_way : entry_way;
  assign next_index = shift ? push_index : entry_index;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      select_next[w] = next_valid && next_way == 3'(w) && next_index == reader_index[w];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
    end else begin
      select <= select_next;
    end
  end

  assert property (@(posedge clk) disable iff (rst) push |-> phase == 2'd2);

endmodule
