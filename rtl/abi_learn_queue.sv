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
  abi_pkg::abi_learn_t incoming;
  logic                    incoming_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    accept;

  // A request lands in an input register first and enters the queue a cycle later. The requests are
  // decided behind the flush and commit gating of the inspect unit, which left no time for the write
  // enables of every entry (-98 ps after placement). The input register counts against the depth.
  assign ready = (count + (POINTER_BITS + 1)'(incoming_valid)) != (POINTER_BITS + 1)'(DEPTH);
  assign head_valid = count != '0;
  assign head = entries[read_pointer];
  assign accept = incoming_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= push && ready;
    end
    incoming <= push_request;
  end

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
      entries[write_pointer] <= incoming;
    end
  end

  assert property (@(posedge clk) disable iff (rst) pop |-> head_valid);

endmodule
