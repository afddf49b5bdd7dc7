// Lease clock in seconds of core time
module abi_lease_clock (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] tick_div,
  output logic [31:0] seconds,
  output logic        tick
);

  logic [31:0] divider;
  logic        divider_zero;

  assign divider_zero = (divider == 32'd0);

  // A new TICK_DIV takes effect at the next reload, so the second in progress keeps its length.
  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= tick_div;
      seconds <= '0;
      tick <= 1'b0;
    end else begin
      tick <= divider_zero;
      if (divider_zero) begin
        divider <= tick_div;
        seconds <= seconds + 32'd1;
      end else begin
        divider <= divider - 32'd1;
      end
    end
  end

endmodule
