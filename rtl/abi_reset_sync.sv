// Reset synchronizer: asserts at once, releases on the second clock edge
module abi_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan test takes the reset straight from the port to control it from the patterns
  assign reset = test_mode ? !reset_n : !second_stage;

endmodule
