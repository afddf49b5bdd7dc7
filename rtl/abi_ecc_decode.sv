// (128,120) SEC-DED decoder and corrector of one table word
module abi_ecc_decode (
  input  logic [127:0] codeword,
  output logic [119:0] data,
  output logic         corrected,
  output logic         fatal
);

  // Hamming position of data bit j, as in abi_ecc_encode
  // The tables are flat vectors because Icarus, used for the four-state run, takes no packed
  // array parameters.
  function automatic logic [839:0] positions();
    logic [839:0] result;
    int j;
    j = 0;
    for (int p = 3; p < 128; p++) begin
      if ((p & (p - 1)) != 0) begin
        result[7*j +: 7] = 7'(p);
        j++;
      end
    end
    return result;
  endfunction

  localparam logic [839:0] POSITION = positions();

  // Syndrome
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the recomputed check bits are used
  logic [127:0] expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] syndrome;
  logic parity_error;

  abi_ecc_encode u_encode (
    .data     (codeword[119:0]),
    .codeword (expected)
  );

  assign syndrome = expected[126:120] ^ codeword[126:120];
  assign parity_error = ^codeword;

  // Correction
  // We flip on the syndrome alone and leave the 128-input parity tree out of the data path.
  // Only a double error can then flip a wrong bit, and that word is reported fatal and not used.
  always_comb begin
    for (int j = 0; j < 120; j++) begin
      data[j] = codeword[j] ^ (syndrome == POSITION[7*j +: 7]);
    end
  end

  // Error class
  assign corrected = parity_error;
  assign fatal = !parity_error && (syndrome != 7'd0);

endmodule
