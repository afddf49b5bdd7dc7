// Integrated clock gate of the ASAP7 kit, test enable on scan_en
module abi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R gate (
    .GCLK(clk_gated),
    .ENA (enable),
    .SE  (scan_en),
    .CLK (clk)
  );

endmodule
