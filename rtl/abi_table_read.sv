// Read register, SEC-DED correction and response register of one way
module abi_table_read (
  input  logic                         clk,
  input  logic                         bank,
  input  logic [1:0][1:0][127:0]       bank_data,
  input  logic                         read_valid,
  output abi_pkg::abi_binding_t        response_data,
  output logic                         response_corrected,
  output logic                         response_fatal,
  output logic                         response_fatal_word1,
  output logic                         response_empty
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

  // Empty slot
  // A slot whose word 0 is uncorrectable held no binding if that codeword lies within two bit flips of the
  // all-zero word that every clear writes. A binding's word 0 has at least six ones (its valid bit and the three
  // copies, Binding words), so it keeps at least four after a double error. Its valid bit alone would miscount
  // whenever a flip hits it.
  function automatic logic at_most_two_ones(input logic [127:0] word);
    logic [127:0] one;
    logic [127:0] two;
    logic [127:0] three;
    one = word;
    two = '0;
    three = '0;
    for (int level = 1; level <= 7; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        three[i] = three[2*i] | three[2*i+1] | (two[2*i] & one[2*i+1]) | (one[2*i] & two[2*i+1]);
        two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
        one[i] = one[2*i] | one[2*i+1];
      end
    end
    return !three[0];
  endfunction

  logic empty;

  assign empty = fatal[0] ? at_most_two_ones(read_word[0]) : !data[0][0];

  // Response register
  always_ff @(posedge clk) begin
    response_data <= data;
    response_corrected <= read_valid && (corrected[0] || corrected[1]);
    response_fatal <= read_valid && (fatal[0] || fatal[1]);
    response_fatal_word1 <= read_valid && fatal[1];
    response_empty <= empty;
  end

endmodule
