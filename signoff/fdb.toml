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
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macro/sram.lef"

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

# SCAN PORTS IN SHIFT MODE
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# SRAM INPUT PINS
[[timing.macro_pin]]
name = ["u_core.g_bank*.u_bank.u_ram_*.u_macro/addr*", "u_core.g_bank*.u_bank.u_ram_*.u_macro/din0*",
        "u_core.g_bank*.u_bank.u_ram_*.u_macro/csb*", "u_core.g_bank*.u_bank.u_ram_*.u_macro/web0",
        "u_core.g_bank*.u_bank.u_ram_*.u_macro/wmask0*"]
reason = "the macro's 0.04 ns input transition limit is met by no kit cell; the SDC's design limit holds these pins"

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
scheme = "other"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["shift"]
reason = "in test mode the reset ports drive every register's reset directly, bypassing the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cmd_wr_gray*", "u_cfg.cmd_rd_gray*", "u_cfg.msg_wr_gray*", "u_cfg.msg_rd_gray*", "u_rst_core.second_stage", "u_rst_mgmt.second_stage", "u_core.clearing"]
reason = "Gray pointers of the command and message FIFOs, each domain's reset and the clear flag cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.command_fifo*", "u_cfg.message_fifo*"]
reason = "FIFO words, read only after the Gray pointer that exposes them has passed its synchronizer"
