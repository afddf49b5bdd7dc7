// Lease clock in seconds of core time
module abi_lease_clock (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] tick_div,
  output logic [31:0] seconds,
  output logic        tick
);

  logic [31:0] count;
  logic        second_done;

  // Comparing against TICK_DIV, rather than loading it into a down-counter, lets a new value
  // take effect at once: software that shortens the second does not wait out the old one.
  assign second_done = (count >= tick_div);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      seconds <= '0;
      tick <= 1'b0;
    end else begin
      tick <= second_done;
      if (second_done) begin
        count <= '0;
        seconds <= seconds + 32'd1;
      end else begin
        count <= count + 32'd1;
      end
    end
  end

endmodule
