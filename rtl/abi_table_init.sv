// Initialization engine of the binding table: one pass over the 256 macro addresses
module abi_table_init (
  input  logic       clk,
  input  logic       rst,
  output logic       active,
  output logic       last,
  output logic [7:0] address
);

  assign last = active && address == 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b1;
      address <= 8'd0;
    end else if (active) begin
      address <= address + 8'd1;
      if (last) begin
        active <= 1'b0;
      end
    end
  end

endmodule
