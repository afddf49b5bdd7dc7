# Constraints that leave clk_apb out and name a register that does not exist
create_clock -name clk_core -period 853.333 [get_ports clk_core]
create_generated_clock -name clk_pkt -divide_by 3 -source [get_ports clk_core] [get_ports clk_pkt]
set_false_path -to [get_pins no_such_register/D]
