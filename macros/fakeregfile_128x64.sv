// Simulation model of the PDK's fakeregfile_128x64, with the ports of its LEF and Liberty views
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read port, output held while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // A read of the word that the other port is writing returns undefined data in the macro.
  // The model cannot reproduce that across two clocks, so we flag it instead.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in) begin
      assert (raddr_in != waddr_in)
        else $error("fakeregfile_128x64: read of word %0d while it is being written", raddr_in);
    end
  end

endmodule
