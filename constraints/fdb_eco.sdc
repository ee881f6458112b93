# ECO REVISION BUDGETS
# Read after fdb.sdc, whose budgets these replace. The ingress parser drops its output register, so
# requests arrive 1.3 ns later, and pipe 1's queue manager moves its input, so results must leave 1.3 ns
# sooner. Every other constraint of the base revision stands.
set core [at_mean_arrival clk_core]

# REQUEST AND RESULT PORTS, CLK_CORE
set requests [get_ports {p0_req_* p1_req_*}]
set results [get_ports {p0_res_* p1_res_*}]
set_input_delay {*}$core -max 5.8 $requests
set_input_delay {*}$core -min 0.0 $requests
set_output_delay {*}$core -max 6.4 $results
set_output_delay {*}$core -min 0.0 $results
