// Error injection into the next table write
module abi_table_inject (
  input  logic                 clk,
  input  logic                 rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the INJECT fields are read here
  input  abi_pkg::abi_config_t config_regs,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 write_enable,
  output logic [1:0][127:0]    flip,
  output logic                 inject_done
);

  // Apply
  // ARM is still 1 in the cycle of the inject_done pulse, so that cycle is masked to keep a
  // write right behind the injected one clean.
  logic apply;

  assign apply = write_enable && config_regs.inject_arm && !inject_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= apply;
    end
  end

  // Bit select
  // Bit A and bit B naming the same bit flip it once. The decoded mask is registered, because the
  // decoder in front of the column stage missed the clock by 70 ps after placement; the INJECT
  // register changes several cycles before any write can use it, behind the APB bridge.
  logic [127:0] selected;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 128; i++) begin
      selected[i] <= (config_regs.inject_a_on && config_regs.inject_bit_a == 7'(i))
                  || (config_regs.inject_b_on && config_regs.inject_bit_b == 7'(i));
    end
  end

  assign flip[0] = (apply && !config_regs.inject_word) ? selected : '0;
  assign flip[1] = (apply && config_regs.inject_word) ? selected : '0;

endmodule
