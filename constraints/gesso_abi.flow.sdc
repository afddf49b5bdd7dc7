# gesso_abi implementation constraints: functional and shift clocks together (ps, fF)

# The flow times one mode at a time, so we put the shift clocks beside the
# functional ones and leave scan_en and test_mode free. Every path is then set up
# for its functional clock and repaired for hold in both modes, including the
# clock-gated and cross-domain paths that only shift times at the same edge.

# Functional clocks
create_clock -name clk_core -period 853.333 [get_ports clk_core]
create_generated_clock -name clk_pkt -divide_by 3 -source [get_ports clk_core] -master_clock clk_core \
  [get_ports clk_pkt]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 25.6 [get_clocks clk_core]
set_clock_uncertainty -setup 76.8 [get_clocks clk_pkt]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]

# Shift clocks
create_clock -name clk_core_shift -period 10000 -add [get_ports clk_core]
create_clock -name clk_pkt_shift -period 10000 -add [get_ports clk_pkt]
create_clock -name clk_apb_shift -period 10000 -add [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks *_shift]

# The two families never run together.
set_clock_groups -physically_exclusive \
  -group [get_clocks {clk_core clk_pkt clk_apb}] \
  -group [get_clocks {clk_core_shift clk_pkt_shift clk_apb_shift}]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# West edge: header link and verdict
set outside [at_mean_arrival clk_pkt]
set header_inputs [get_ports {hdr_valid hdr_last hdr_data[*] hdr_meta[*]}]
set header_outputs [get_ports {hdr_ready verdict_valid verdict_data[*]}]
set_input_delay {*}$outside -max 1150 $header_inputs
set_input_delay {*}$outside -min 0 $header_inputs
set_output_delay {*}$outside -max 1150 [get_ports hdr_ready]
set_output_delay {*}$outside -max 1020 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -min 0 $header_outputs

set outside [at_mean_arrival clk_pkt_shift]
set_input_delay {*}$outside -max 3000 -add_delay [get_ports rst_pkt_n]
set_input_delay {*}$outside -max 3000 -add_delay $header_inputs
set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_pkt_n]
set_input_delay {*}$outside -min 0 -add_delay $header_inputs
set_output_delay {*}$outside -max 3000 -add_delay $header_outputs
set_output_delay {*}$outside -min 0 -add_delay $header_outputs

# South edge: APB and interrupt
set outside [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

set outside [at_mean_arrival clk_apb_shift]
set_input_delay {*}$outside -max 3000 -add_delay [get_ports rst_apb_n]
set_input_delay {*}$outside -max 3000 -add_delay $apb_inputs
set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_apb_n]
set_input_delay {*}$outside -min 0 -add_delay $apb_inputs
set_output_delay {*}$outside -max 3000 -add_delay $apb_outputs
set_output_delay {*}$outside -min 0 -add_delay $apb_outputs

# South edge: test ports
set outside [at_mean_arrival clk_core]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 256 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 256 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

set outside [at_mean_arrival clk_core_shift]
set_input_delay {*}$outside -max 3000 -add_delay [get_ports rst_core_n]
set_input_delay {*}$outside -max 3000 -add_delay $test_inputs
set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# The scan inputs are repaired for hold 25 ps earlier than shift mode times
# them. Their arrival counts from clk_core's mean, and chains that start in
# clk_pkt see that clock's routed tree come later than the global route's
# estimate of it: in run r25 a path repaired to +9.8 ps there missed by 9.9 ps
# at sign-off (scan_in[14], SS).
set_input_delay {*}$outside -min -25 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 -add_delay [get_ports {scan_out[*]}]

# Test controls
# scan_en and test_mode stay low in function, where the sign-off mode holds them
# by case analysis. Here they are free, so their paths are cut from the
# functional clocks and timed by the shift clocks alone.
set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks {clk_core clk_pkt clk_apb}]

# Resets
# Each reset takes its functional budget and bound as in function. The bound
# names the functional clocks, so that it leaves the shift paths from the same
# port to their own input delay.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 256 -add_delay [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_core_n]
set outside [at_mean_arrival clk_pkt]
set_input_delay {*}$outside -max 768 -add_delay [get_ports rst_pkt_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_pkt_n]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 3000 -add_delay [get_ports rst_apb_n]
set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_apb_n]
set functional [get_clocks {clk_core clk_pkt clk_apb}]
set_max_delay -ignore_clock_latency 853.333 -from [get_ports rst_core_n] -to $functional
set_max_delay -ignore_clock_latency 2560 -from [get_ports rst_pkt_n] -to $functional
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_apb_n] -to $functional
set_false_path -hold -from [get_ports {rst_core_n rst_pkt_n rst_apb_n}] -to $functional

# Both resets reach hdr_ready without a register, through the asynchronous
# clear of their synchronizers and, with test_mode free, through the scan bypass.
# Under the shift input delay this port-to-port path had no budget left (-2,113 ps
# in run r10) and took most of every repair, so the flow leaves it out. The
# sign-off modes time it, function under the reset bound and shift under the
# shift port budgets.
set_false_path -from [get_ports {rst_core_n rst_pkt_n}] -to [get_ports hdr_ready]

# Crossings between clk_apb and the core family
# clk_apb is asynchronous to clk_core and clk_pkt in function. Each crossing is
# bounded by one clk_core period and has no hold check there.
set core_family [get_clocks {clk_core clk_pkt}]
set_max_delay -ignore_clock_latency 853.333 -from [get_clocks clk_apb] -to $core_family
set_max_delay -ignore_clock_latency 853.333 -from $core_family -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to $core_family
set_false_path -hold -from $core_family -to [get_clocks clk_apb]

# Header transfer from clk_pkt to clk_core
# The capture registers never load on the clk_pkt launching edge in function, so
# that hold check moves to the core edge before it. The shift clocks keep the
# same-edge check, since the clock gates pass every edge in shift.
set_multicycle_path -hold -end 1 -from [get_clocks clk_pkt] -to [get_pins *capture_*/D]
