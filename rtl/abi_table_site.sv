// One macro site of the binding table: column stage, macro input registers and the macro
module abi_table_site (
  input  logic         clk,
  input  logic         rst,
  input  logic         init_last,
  input  logic [7:0]   init_address,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Initialization state
  // Every site keeps its own copy of the init engine's active flop, so the zeroing of the
  // column stage is driven locally and not by one flop across all sites.
  logic initializing;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
    end else if (init_last) begin
      initializing <= 1'b0;
    end
  end

  // Column stage
  // Every site keeps its own copy of these registers, which synthesis would otherwise merge
  // with the equal ones of the other sites and so pull away from the macro.
  logic column_enable;
  logic column_write;
  logic [7:0] column_address;
  logic [127:0] column_data;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      column_enable <= 1'b0;
      column_write <= 1'b0;
    end else begin
      column_enable <= initializing || enable;
      column_write <= initializing || write;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    column_address <= initializing ? init_address : address;
    column_data <= initializing ? '0 : write_data;
  end

  // Macro input registers
  // Every macro input comes from a falling-edge register, so the macro hold is met by half a
  // cycle instead of by delay cells. Keep any logic out of the path from here to the pins.
  // The enables need no reset of their own: they copy the column stage half a cycle later.
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  logic [127:0] macro_data;

  (* keep *) always_ff @(negedge clk) begin
    macro_enable <= column_enable;
    macro_write <= column_write;
    macro_address <= column_address;
    macro_data <= column_data;
  end

  abi_sram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

endmodule
