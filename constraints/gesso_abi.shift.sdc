# gesso_abi scan shift mode (ps, fF)

# Shift clocks
# The tester pulses every clock port together at 100 MHz, so the three clocks
# are one synchronous family here; each chain stays within one clock domain.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pkt -period 10000 [get_ports clk_pkt]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_pkt clk_apb}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_pkt clk_apb}]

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
# Shift selects the scan inputs of every flop, opens every clock gate and lets
# the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
# The scan ports are driven only once the flow has stitched the chains.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Test controls and core reset
set core_inputs [get_ports {scan_en test_mode rst_core_n}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs

# West edge: header link, verdict and packet reset
set outside [at_mean_arrival clk_pkt]
set header_inputs [get_ports {hdr_valid hdr_last hdr_data[*] hdr_meta[*] rst_pkt_n}]
set_input_delay {*}$outside -max 3000 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set header_outputs [get_ports {hdr_ready verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -max 3000 $header_outputs
set_output_delay {*}$outside -min 0 $header_outputs

# South edge: APB, interrupt and APB reset
set outside [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] rst_apb_n}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 3000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 3000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
