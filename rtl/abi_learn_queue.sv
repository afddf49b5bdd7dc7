// Learn requests waiting for the learn engine, in arrival order
module abi_learn_queue (
  input  logic                clk,
  input  logic                rst,
  input  logic                push,
  input  abi_pkg::abi_learn_t push_request,
  output logic                ready,
  input  logic                pop,
  output logic                head_valid,
  output abi_pkg::abi_learn_t head
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = 2;

  abi_pkg::abi_learn_t entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    accept;

  assign ready = count != (POINTER_BITS + 1)'(DEPTH);
  assign head_valid = count != '0;
  assign head = entries[read_pointer];
  assign accept = push && ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(accept) - (POINTER_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_pointer] <= push_request;
    end
  end

  assert property (@(posedge clk) disable iff (rst) pop |-> head_valid);

endmodule
