include = "signoff/fdb.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/fdb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fdb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdb.sdc"]

# MACROS
# The SRAM's timing view is the delivered levels' one: the kit's view with its 0.04 ns limit on
# address and mask pins, which no cell meets, replaced by the SDC's sram_input_max_transition on every
# address, data, chip-select, write-enable and mask pin (make writes it, see the Makefile's macro
# views). The electrical check holds those pins to it. The frozen base was built with a view that
# gives them no limit of their own, and misses it (signoff/pending).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macro/sram.lef"
lib = "build/flow/macro/sram_pins.lib"

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# FUNCTIONAL PORTS IN SHIFT MODE
# Shift mode keeps the functional budgets, so that the ports stay timed while the chains run.
[[timing.port]]
name = ["p0_req_*", "p1_req_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["p0_res_*", "p1_res_*"]
modes = ["shift"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["cfg_rx_*", "cfg_tx_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# RESET PORTS IN SHIFT MODE
# The tester changes each reset half a shift period after the rising edge of its clock.
[[timing.port]]
name = ["rst_core_n", "rst_mgmt_n"]
modes = ["shift"]
input_ns = [20.0, 20.0]

# SCAN PORTS
# The chains are timed in both modes, since the timer can't see that scan_en deselects them in
# functional mode.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 8.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout; functional mode holds scan_en low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.second_stage"]
to = ["u_cfg.u_core_reset_sync.first_stage"]
modes = ["func"]
stages = 2
reason = "the synchronized core reset clears the core side of both FIFOs in clk_mgmt"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_mgmt.second_stage"]
to = ["u_cfg.u_mgmt_reset_sync.first_stage"]
modes = ["func"]
stages = 2
reason = "the synchronized management reset clears the management side of both FIFOs in clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["shift"]
reason = "in test mode the reset ports drive every register's reset directly, bypassing the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_engine.clearing"]
to = ["u_cfg.u_clearing_sync.first_stage"]
stages = 2
reason = "the table clear flag is a level that holds for 512 clk_core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_command_fifo.write_gray"]
to = ["u_cfg.u_command_fifo.g_pointer_sync*.u_write_to_read.first_stage"]
stages = 3
reason = "Gray write pointer of the command FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_command_fifo.read_gray"]
to = ["u_cfg.u_command_fifo.g_pointer_sync*.u_read_to_write.first_stage"]
stages = 3
reason = "Gray read pointer of the command FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_message_fifo.write_gray"]
to = ["u_cfg.u_message_fifo.g_pointer_sync*.u_write_to_read.first_stage"]
stages = 3
reason = "Gray write pointer of the message FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_message_fifo.read_gray"]
to = ["u_cfg.u_message_fifo.g_pointer_sync*.u_read_to_write.first_stage"]
stages = 3
reason = "Gray read pointer of the message FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_command_fifo.g_word[*].word", "u_cfg.u_message_fifo.g_word[*].word"]
reason = "FIFO words, read only after the Gray pointer that exposes them has crossed its synchronizer"
