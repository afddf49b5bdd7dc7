// Compare of one stored or forwarded binding with the key and address being looked up
module abi_forward_compare (
  input  abi_pkg::abi_binding_t binding,
  input  abi_pkg::abi_key_t     key,
  input  logic                  family,
  input  logic [127:0]          addr,
  input  logic [31:0]           now,
  output logic                  live,
  output logic                  key_equal,
  output logic                  binding_equal
);

  logic [127:0] binding_addr;
  logic         low_equal;
  logic         high_equal;
  logic [31:0]  later_generate;
  logic [31:0]  later_propagate;
  logic         later;

  assign binding_addr = {binding.word0.addr_high, binding.addr_low};

  // Expiry after now
  // The expiry is later than now exactly when expiry plus the complement of now carries out of bit 31. The
  // carry is formed by a tree of 2-bit steps, so its depth grows with the log of the width, and the stored
  // expiry meets now in one gate at the leaves.
  always_comb begin
    logic [31:0] step_generate;
    logic [31:0] step_propagate;

    later_generate = binding.word0.expiry & ~now;
    later_propagate = binding.word0.expiry | ~now;
    step_generate = later_generate;
    step_propagate = later_propagate;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 0; i < 32; i = i + 2 * span) begin
        step_generate[i + 2 * span - 1] = step_generate[i + 2 * span - 1]
                                        | (step_propagate[i + 2 * span - 1] & step_generate[i + span - 1]);
        step_propagate[i + 2 * span - 1] = step_propagate[i + 2 * span - 1] & step_propagate[i + span - 1];
      end
    end
    later = step_generate[31];
  end

  assign live = binding.word0.valid && (binding.word0.is_static || later);

  // Key and address
  // An IPv4 binding keeps its address in the low 32 bits, so only those are compared for family 0
  assign key_equal = binding.word0.mac == key.mac && binding.word0.vlan == key.vlan && binding.word0.port == key.port;
  assign low_equal = binding_addr[31:0] == addr[31:0];
  assign high_equal = binding_addr[127:32] == addr[127:32];
  assign binding_equal = key_equal && binding.word0.family == family && low_equal && (high_equal || !family);

endmodule
