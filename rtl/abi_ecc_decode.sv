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
  // The syndrome is split into a high and a low one-hot group first, so each syndrome bit
  // drives a few decoder gates instead of all 120 compares.
  logic [7:0] syndrome_high;
  logic [15:0] syndrome_low;

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      syndrome_high[h] = syndrome[6:4] == 3'(h);
    end
    for (int l = 0; l < 16; l++) begin
      syndrome_low[l] = syndrome[3:0] == 4'(l);
    end
  end

  always_comb begin
    for (int j = 0; j < 120; j++) begin
      data[j] = codeword[j] ^ (syndrome_high[POSITION[7*j + 4 +: 3]] & syndrome_low[POSITION[7*j +: 4]]);
    end
  end

  // Error class
  assign corrected = parity_error;
  assign fatal = !parity_error && (syndrome != 7'd0);

endmodule
