`verilator_config
// The package's constants serve the whole block, so most are unused within the table alone
lint_off -rule UNUSEDPARAM -file "*/rtl/abi_pkg.sv"
