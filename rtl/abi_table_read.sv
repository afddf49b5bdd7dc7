// Read register, SEC-DED correction and response register of one way
module abi_table_read (
  input  logic                         clk,
  input  logic                         bank,
  input  logic [1:0][1:0][127:0]       bank_data,
  input  logic                         read_valid,
  output abi_pkg::abi_binding_t        response_data,
  output logic                         response_corrected,
  output logic                         response_fatal,
  output logic                         response_fatal_word1
);

  // Read register
  // Nothing is decoded ahead of this register, because the macro output arrives late in the cycle.
  logic [1:0][127:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= bank_data[bank];
  end

  // Correction
  logic [1:0][119:0] data;
  logic [1:0] corrected;
  logic [1:0] fatal;

  for (genvar k = 0; k < 2; k++) begin : word
    abi_ecc_decode u_decode (
      .codeword  (read_word[k]),
      .data      (data[k]),
      .corrected (corrected[k]),
      .fatal     (fatal[k])
    );
  end

  // Response register
  always_ff @(posedge clk) begin
    response_data <= data;
    response_corrected <= read_valid && (corrected[0] || corrected[1]);
    response_fatal <= read_valid && (fatal[0] || fatal[1]);
    response_fatal_word1 <= read_valid && fatal[1];
  end

endmodule
