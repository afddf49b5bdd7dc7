// (128,120) SEC-DED encoder of one table word
module abi_ecc_encode (
  input  logic [119:0] data,
  output logic [127:0] codeword
);

  // Hamming position of data bit j: the (j+1)-th integer from 3 up that is not a power of two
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

  // Check bit masks
  function automatic logic [839:0] check_masks();
    logic [839:0] masks;
    for (int j = 0; j < 120; j++) begin
      for (int k = 0; k < 7; k++) begin
        masks[120*k + j] = POSITION[7*j + k];
      end
    end
    return masks;
  endfunction

  // The overall parity also covers the check bits. Folding them in leaves the data bits
  // whose position has an even number of ones, so parity is one tree on the data, not a
  // tree behind the check trees.
  function automatic logic [119:0] parity_mask();
    logic [119:0] mask;
    for (int j = 0; j < 120; j++) begin
      mask[j] = ~^POSITION[7*j +: 7];
    end
    return mask;
  endfunction

  localparam logic [839:0] CHECK_MASK = check_masks();
  localparam logic [119:0] PARITY_MASK = parity_mask();

  // Check bits and parity
  logic [6:0] check;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & CHECK_MASK[120*k +: 120]);
    end
  end

  assign codeword = {^(data & PARITY_MASK), check, data};

endmodule
