# gesso_abi functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 853.333 [get_ports clk_core]
set_clock_uncertainty -setup 25.6 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_pkt
# The switch PLL gives clk_pkt at exactly a third of clk_core, phase-aligned, on
# its own pin, so we declare it as clk_core divided by three to time the pair as
# one family.
create_generated_clock -name clk_pkt -divide_by 3 -source [get_ports clk_core] [get_ports clk_pkt]
set_clock_uncertainty -setup 76.8 [get_clocks clk_pkt]
set_clock_uncertainty -hold 10 [get_clocks clk_pkt]

# clk_apb
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [get_clocks clk_apb]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a single typical view, so their own delays get twice the
# derate of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test controls
# Scan shift and the synchronizers' reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# West edge: header link and verdict
set outside [at_mean_arrival clk_pkt]
set header_inputs [get_ports {hdr_valid hdr_last hdr_data[*] hdr_meta[*]}]
set_input_delay {*}$outside -max 1150 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 1150 [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]
set verdict_outputs [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -max 1020 $verdict_outputs
set_output_delay {*}$outside -min 0 $verdict_outputs

# South edge: APB and interrupt
set outside [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# South edge: test ports
# Chain i runs from scan_in[i] to scan_out[i]. The flow gives chains 0 to 13 to
# clk_core, chain 14 to clk_pkt and chain 15 to clk_apb, and the ports of each
# chain take the budget of its own clock, so that no chain crosses a clock at
# its ends.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk_core]
set test_inputs [get_ports [list scan_en test_mode {*}$core_scan_in]]
set_input_delay {*}$outside -max 256 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 256 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set outside [at_mean_arrival clk_pkt]
set_input_delay {*}$outside -max 768 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max 768 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# Resets
# The resets are asynchronous. Each port takes the usual budget on its own
# domain's clock, so that its synchronizer input is a timed endpoint, and is then
# bounded by one period of that domain without a hold check.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 256 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 853.333 -from [get_ports rst_core_n]
set outside [at_mean_arrival clk_pkt]
set_input_delay {*}$outside -max 768 [get_ports rst_pkt_n]
set_input_delay {*}$outside -min 0 [get_ports rst_pkt_n]
set_max_delay -ignore_clock_latency 2560 -from [get_ports rst_pkt_n]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 3000 [get_ports rst_apb_n]
set_input_delay {*}$outside -min 0 [get_ports rst_apb_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports {rst_core_n rst_pkt_n rst_apb_n}]

# Crossings between clk_apb and the core family
# clk_apb is asynchronous to clk_core and clk_pkt, and every crossing goes through
# a synchronizer or a register held stable by a synchronized handshake. We bound
# each crossing by one clk_core period, which also keeps the bus skew of the Gray
# pointers under a cycle, and drop its hold check.
set core_family [get_clocks {clk_core clk_pkt}]
set_max_delay -ignore_clock_latency 853.333 -from [get_clocks clk_apb] -to $core_family
set_max_delay -ignore_clock_latency 853.333 -from $core_family -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to $core_family
set_false_path -hold -from $core_family -to [get_clocks clk_apb]

# Header transfer from clk_pkt to clk_core
# The capture registers load only at the clk_core edge that ends phase 0, one core
# cycle after the clk_pkt edge that launched the beat, never on the launching edge.
# The same-edge hold check is therefore false, and we check hold against the core
# edge before it. Setup stays single-cycle.
set_multicycle_path -hold -end 1 -from [get_clocks clk_pkt] -to [get_pins *capture_*/D]
