`verilator_config
// abi_pkg also holds constants that only the other units use
lint_off -rule UNUSEDPARAM -file "*abi_pkg.sv"
