// Event queue: 128 records of 128 bits in two regfile macros, written on clk_core, read on clk_apb
module abi_event_queue (
  input  logic                clk,
  input  logic                rst,
  input  logic                event_valid,
  input  abi_pkg::abi_event_t event_record,
  output logic                event_ready,
  output logic                event_lost,
  input  logic                clk_apb,
  input  logic                rst_apb,
  // scan_en has no load here because the queue has no clock gate
  // verilator lint_off UNUSEDSIGNAL
  input  logic                scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                test_mode,
  input  logic                pop,
  output logic [127:0]        head,
  output logic [7:0]          count
);

  logic [6:0]   write_pointer_gray;
  logic [6:0]   write_pointer_synchronized;
  logic [7:0]   read_pointer_gray;
  logic [7:0]   read_pointer_synchronized;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [127:0] read_data;

  abi_event_queue_writer writer (
    .clk                (clk),
    .rst                (rst),
    .event_valid        (event_valid),
    .event_record       (event_record),
    .event_ready        (event_ready),
    .event_lost         (event_lost),
    .read_pointer_gray  (read_pointer_synchronized),
    .write_pointer_gray (write_pointer_gray),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  abi_sync #(
    .WIDTH (7)
  ) write_pointer_sync (
    .clk (clk_apb),
    .d   (write_pointer_gray),
    .q   (write_pointer_synchronized)
  );

  abi_sync #(
    .WIDTH (8)
  ) read_pointer_sync (
    .clk (clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_synchronized)
  );

  abi_event_queue_reader reader (
    .clk_apb            (clk_apb),
    .rst_apb            (rst_apb),
    .write_pointer_gray (write_pointer_synchronized),
    .read_pointer_gray  (read_pointer_gray),
    .pop                (pop),
    .head               (head),
    .count              (count),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data)
  );

  // Macro input registers
  // They load on the falling edge to meet the macro's hold by half a cycle instead of by buffers.
  // The macro still acts on the rising edge that ends the cycle, as if it were driven directly.
  logic         macro_write_enable;
  logic [6:0]   macro_write_address;
  logic [127:0] macro_write_data;
  logic         macro_read_enable;
  logic [6:0]   macro_read_address;

  always_ff @(negedge clk) begin
    if (rst) begin
      macro_write_enable <= 1'b0;
    end else begin
      macro_write_enable <= write_enable;
    end
    macro_write_address <= write_address;
    macro_write_data <= write_data;
  end

  always_ff @(negedge clk_apb) begin
    if (rst_apb) begin
      macro_read_enable <= 1'b0;
    end else begin
      macro_read_enable <= read_enable;
    end
    macro_read_address <= read_address;
  end

  // Record bits 63:0 and 127:64
  for (genvar half = 0; half < 2; half++) begin : macro_half
    abi_regfile_128x64 regfile (
      .write_clock   (clk),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (macro_write_data[64 * half +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clock    (clk_apb),
      .read_enable   (macro_read_enable),
      .read_address  (macro_read_address),
      .read_data     (read_data[64 * half +: 64]),
      .test_mode     (test_mode)
    );
  end

endmodule
