// Two-clock 128x64 register file macro
module abi_regfile_128x64 (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        test_mode
);

  // The macro stays idle during scan test: patterns never write it or depend on its contents
  fakeregfile_128x64 storage (
    .wclk      (write_clock),
    .waddr_in  (write_address),
    .wen_in    (write_enable & !test_mode),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clock),
    .raddr_in  (read_address),
    .ren_in    (read_enable & !test_mode),
    .rdata_out (read_data)
  );

endmodule
