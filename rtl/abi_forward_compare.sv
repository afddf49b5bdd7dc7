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

  assign binding_addr = {binding.word0.addr_high, binding.addr_low};
  assign live = binding.word0.valid && (binding.word0.is_static || binding.word0.expiry > now);
  assign key_equal = binding.word0.mac == key.mac && binding.word0.vlan == key.vlan && binding.word0.port == key.port;

  // An IPv4 binding keeps its address in the low 32 bits, so only those are compared for family 0
  assign low_equal = binding_addr[31:0] == addr[31:0];
  assign high_equal = binding_addr[127:32] == addr[127:32];
  assign binding_equal = key_equal && binding.word0.family == family && low_equal && (high_equal || !family);

endmodule
