kind = "block"
kit = "sky130hd"
cells = 37000                        # the specification's planned size

[limits]
ir_drop_pct = 3.0

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[routing]
top_layer = "met4"                   # met5 belongs to the top

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.8                     # 78.125 MHz
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 20.0                     # 50 MHz
uncertainty_ns = [0.05, 0.38]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["clk_core", "clk_mgmt"]
modes = ["shift"]
period_ns = 40.0                     # 25 MHz
uncertainty_ns = [0.05, 0.38]

# FUNCTIONAL PORT BUDGETS OF THE ECO
[[timing.port]]
name = ["p0_req_*", "p1_req_*"]
modes = ["func"]
input_ns = [0.0, 5.8]                # the ECO's budget, after the ingress parser drops its output register

[[timing.port]]
name = ["p0_res_*", "p1_res_*"]
modes = ["func"]
output_ns = [0.0, 6.4]               # the ECO's budget, after pipe 1's queue manager moves its input

[[timing.port]]
name = ["cfg_rx_*", "cfg_tx_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookups_per_cycle"   # both pipes together at full rate
min = 2.0

[[goal]]
figure = "bench_learn_interval_cycles"   # both pipes at line rate
max = 4.0

[[goal]]
figure = "bench_learn_interval_full_cycles"   # the same at high table fill
max = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 7

# OUTLINE
# The L at 46% starting utilization of the netlist frozen at RTL freeze: 414,033 um2 of cells with
# scan flops over the core less eight macros of 284,539 um2, one row and site of margin round the core.
[[goal]]
figure = "die_area_um2"
max = 3720000
