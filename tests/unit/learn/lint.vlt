`verilator_config
// The shared package carries constants for every unit
lint_off -rule UNUSEDPARAM -file "*abi_pkg.sv"
