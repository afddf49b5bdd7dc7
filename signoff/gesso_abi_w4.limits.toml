# Gesso-ABI at WAYS = 4 (16 table macros, 2,048 slots), a derivative of the same RTL: the specification's limits.
# Its outline joins them when the derivative's floorplan is frozen.
kind = "block"
kit = "asap7"
cells = 98000                       # twice the planned 49,000 cells

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.0

# Functional mode: clk_core is three times clk_pkt; clk_apb is asynchronous to both.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.010, 0.0256]

[[timing.clock]]
name = ["clk_pkt"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.010, 0.0256]

# Scan shift: every flop at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# West edge: header link and verdict, timed to clk_pkt.
[[timing.port]]
name = ["hdr_valid", "hdr_last", "hdr_data*", "hdr_meta*"]
modes = ["func"]
input_ns = [0.0, 1.15]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["hdr_ready"]
modes = ["func"]
output_ns = [0.0, 1.15]
load_ff = 5.0

[[timing.port]]
name = ["verdict_*"]
modes = ["func"]
output_ns = [0.0, 1.02]
load_ff = 5.0

# South edge: APB and the event interrupt, timed to clk_apb.
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every other port in functional mode (clocks, resets, scan pins).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput at minimum frame size and verdict latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_mpps"
min = 339.0

[[goal]]
figure = "bench_max_verdict_latency"
max = 7
