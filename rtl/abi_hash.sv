// H3 hash of the binding key into one slot index per way
module abi_hash #(
  parameter int WAYS = 4
) (
  input  logic                 clk,
  input  abi_pkg::abi_key_t    key,
  output logic [WAYS-1:0][8:0] index
);

  import abi_hash_pkg::HASH_MATRIX;
  import abi_hash_pkg::KEY_BITS;

  logic [KEY_BITS-1:0]  key_bits;
  logic [WAYS-1:0][8:0] index_next;

  assign key_bits = key;

  // Each index bit is the parity of the key bits whose matrix row has that bit set
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      index_next[w] = '0;
      for (int i = 0; i < KEY_BITS; i++) begin
        index_next[w] = index_next[w] ^ (HASH_MATRIX[w][i] & {9{key_bits[i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    index <= index_next;
  end

endmodule
