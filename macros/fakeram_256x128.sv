// Simulation model of the ASAP7 fakeram_256x128 macro that stores wd_in on a write (the kit's model ORs it in)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // On a write cycle rd_out returns the word as it was before the write, as the kit's model
  // does. The Liberty states no read-during-write behavior, so the table never uses rd_out
  // after a write cycle. With ce_in low, rd_out holds.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
