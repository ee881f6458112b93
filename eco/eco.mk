# ECO REVISION
# The ECO works on a routed start at the routed build's utilization, with the parasitics that the
# start's sign-off extracted. Its database, views and reports go to $(ECO_DIR). ECO_START names the
# start: pins, the layout of all three stages of the delivered base revision, relocation, its first two
# stages, fix, the aging stage alone, or base, the frozen release. The ECO reads the SRAM view with the
# pins' own transition limit.
ECO_START ?= pins
ECO_DIR := $(BUILD)/eco
ECO_REPORTS := $(ECO_DIR)/reports
ECO_SDC := constraints/fdb_eco.sdc
ifeq ($(ECO_START),pins)
ECO_BASE := $(PINS_DIR)/pins.odb
ECO_BASE_TARGET := pins
ECO_SPEF ?= $(FIX_SIGNOFF_OUT)/parasitics
ECO_BASE_NETLIST := $(PINS_DIR)/pins.v
ECO_SCAN_ORDER := $(RELOCATION_REPORTS)/scan_order.txt
else ifeq ($(ECO_START),relocation)
ECO_BASE := $(RELOCATION_DIR)/relocation.odb
ECO_BASE_TARGET := relocation
ECO_SPEF ?= $(FIX_SIGNOFF_OUT)/parasitics
ECO_BASE_NETLIST := $(RELOCATION_DIR)/relocation.v
ECO_SCAN_ORDER := $(RELOCATION_REPORTS)/scan_order.txt
else ifeq ($(ECO_START),fix)
ECO_BASE := $(FIX_DIR)/fix.odb
ECO_BASE_TARGET := fix
ECO_SPEF ?= $(FIX_SIGNOFF_OUT)/parasitics
ECO_BASE_NETLIST := $(FIX_DIR)/fix.v
ECO_SCAN_ORDER := $(FIX_DIR)/reports/scan_order.txt
else
ECO_BASE := $(FLOW_DIR)/final.odb
ECO_BASE_TARGET := $(FLOW_DIR)/final.odb
ECO_SPEF ?= $(SIGNOFF_OUT)/parasitics
ECO_BASE_NETLIST := $(FLOW_DIR)/final.v
ECO_SCAN_ORDER := $(REPORTS)/scan_order.txt
endif
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco
ECO_INPUTS := $(FLOW_COMMON) $(FLOW_DIR)/macro/sram_pins.lib flow/load_corners.tcl eco/eco.tcl eco/settings.tcl eco/scan_inputs.tcl $(ECO_SDC) \
	$(TOOLS_DIR)/eco_repair.tcl $(TOOLS_DIR)/final_checks.tcl $(ECO_BASE) $(ECO_SPEF)/ss_100C_1v60.spef $(ECO_SPEF)/ff_n40C_1v95.spef

.PHONY: eco eco-base eco-gds eco-report eco-report-fault eco-signoff

# The start is made, or found up to date, at the routed build's utilization.
eco-base:
	$(MAKE) --no-print-directory $(ECO_BASE_TARGET) UTILIZATION=$(ROUTED_UTILIZATION)
	@test -f $(ECO_SPEF)/ss_100C_1v60.spef -a -f $(ECO_SPEF)/ff_n40C_1v95.spef || \
	  { echo "no parasitics of the start in $(ECO_SPEF): sign off the start first"; exit 1; }

# The stamp counts the routed build's utilization, whatever the caller's, so that the ECO is made once.
eco: $(ECO_DIR)/eco.odb
$(ECO_DIR)/eco.odb: UTILIZATION := $(ROUTED_UTILIZATION)
$(ECO_DIR)/eco.odb: eco-base $(FLOW_DIR)/macro/sram_pins.lib
	$(call run_if_changed,$(ECO_INPUTS),\
	  FDB_STAGE_IN=$(abspath $(ECO_BASE)) FDB_STAGE_OUT=$(abspath $(ECO_DIR)/eco) FDB_ECO_SDC=$(abspath $(ECO_SDC)) FDB_SRAM_LIB=$(SRAM_PINS_LIB) \
	  FDB_ECO_SPEF=$(abspath $(ECO_SPEF)) FDB_ECO_REPORTS=$(abspath $(ECO_REPORTS)) FDB_ECO_FROZEN=$(abspath $(ECO_DIR)/frozen.toml) \
	  $(LAYOUT) eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || \
	  { grep -E "ERROR|Error" $(ECO_DIR)/eco.log | tail -5; exit 1; }; \
	  $(call check_log,$(ECO_DIR)/eco.log) || { echo "constraint warnings in $(ECO_DIR)/eco.log"; exit 1; })
	@head -6 $(ECO_REPORTS)/timing_after.txt

# GDS
eco-gds: $(ECO_DIR)/eco.gds
$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_DIR)/eco.def --top fdb \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(FDB_SRAM_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@

# DISTURBANCE AGAINST THE LIMITS
# Cells moved, resized, added and removed, new flops with their clock leaf and chain, and moved pins.
# The report's own verdict decides the target, and its text is kept.
eco_report = $(PYTHON) scripts/eco_report.py --base-def $(ECO_BASE:.odb=.def) --base-netlist $(ECO_BASE_NETLIST) \
	--scan-order $(ECO_SCAN_ORDER) --cell-lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	--moved-pins 'p1_res_*'

eco-report: $(ECO_DIR)/eco.odb
	$(eco_report) --eco-def $(ECO_DIR)/eco.def --eco-netlist $(ECO_DIR)/eco.v > $(ECO_REPORTS)/disturbance.txt; \
	  status=$$?; cat $(ECO_REPORTS)/disturbance.txt; exit $$status

# The report must fail on a copy of the ECO in which one request pin moved too.
eco-report-fault: $(ECO_DIR)/eco.odb
	$(PYTHON) scripts/eco_report.py --fault-copy $(ECO_DIR)/eco.def $(ECO_DIR)/fault.def --fault-pin 'p0_req_valid'
	@if $(eco_report) --eco-def $(ECO_DIR)/fault.def --eco-netlist $(ECO_DIR)/eco.v > $(ECO_DIR)/fault.log 2>&1; then \
	  echo "eco-report passed a moved request pin"; exit 1; \
	elif grep -q "^FAIL pin p0_req_valid" $(ECO_DIR)/fault.log; then \
	  grep "^FAIL" $(ECO_DIR)/fault.log; echo "eco-report failed on the moved request pin, as it must"; \
	else cat $(ECO_DIR)/fault.log; echo "eco-report failed for another reason"; exit 1; fi

# SIGN-OFF OF THE ECO
eco-signoff: $(ECO_DIR)/eco.gds
	signoff run signoff/fdb_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT)
