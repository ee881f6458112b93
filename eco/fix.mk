# FUNCTIONAL FIX
# The fix patches the routed base with the new fan-in cones of the changed registers, on the parasitics
# that the base's sign-off extracted. FIX_CONE names the cone file. The database, views, scan chain
# files and reports go to $(FIX_DIR).
FIX_DIR := $(BUILD)/fix
FIX_REPORTS := $(FIX_DIR)/reports
FIX_BASE := $(FLOW_DIR)/final.odb
FIX_CONE ?= $(FIX_DIR)/cone.json
FIX_SDC := $(SDC)
FIX_SPEF ?= $(SIGNOFF_OUT)/parasitics
FIX_INPUTS := $(FLOW_COMMON) flow/load_corners.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
	eco/fix.tcl eco/settings.tcl eco/scan_inputs.tcl $(TOOLS_DIR)/eco_repair.tcl $(TOOLS_DIR)/timing_extract.tcl \
	$(TOOLS_DIR)/final_checks.tcl $(FIX_BASE) $(FIX_CONE) $(FIX_SPEF)/ss_100C_1v60.spef $(FIX_SPEF)/ff_n40C_1v95.spef

.PHONY: fix fix-base fix-gds fix-report

# The base is made, or found up to date, at the routed build's utilization.
fix-base:
	$(MAKE) --no-print-directory $(FIX_BASE) UTILIZATION=$(ROUTED_UTILIZATION)
	@test -f $(FIX_SPEF)/ss_100C_1v60.spef -a -f $(FIX_SPEF)/ff_n40C_1v95.spef || \
	  { echo "no base parasitics in $(FIX_SPEF): sign off the base first"; exit 1; }
	@test -f $(FIX_CONE) || { echo "no cone file $(FIX_CONE)"; exit 1; }

fix: $(FIX_DIR)/fix.odb
$(FIX_DIR)/fix.odb: UTILIZATION := $(ROUTED_UTILIZATION)
$(FIX_DIR)/fix.odb: $(FIX_NETLIST) fix-base FORCE
	$(call run_if_changed,$(FIX_INPUTS),\
	  FDB_STAGE_IN=$(abspath $(FIX_BASE)) FDB_STAGE_OUT=$(abspath $(FIX_DIR)/fix) FDB_SDC=$(abspath $(FIX_SDC)) \
	  FDB_FIX_CONE=$(abspath $(FIX_CONE)) FDB_FIX_SPEF=$(abspath $(FIX_SPEF)) FDB_REPORTS=$(abspath $(FIX_REPORTS)) \
	  FDB_FIX_FROZEN=$(abspath $(FIX_DIR)/frozen.toml) \
	  $(LAYOUT) eco/fix.tcl > $(FIX_DIR)/fix.log 2>&1 || \
	  { grep -E "ERROR|Error" $(FIX_DIR)/fix.log | tail -5; exit 1; }; \
	  $(call check_log,$(FIX_DIR)/fix.log) || { echo "constraint warnings in $(FIX_DIR)/fix.log"; exit 1; })
	@head -4 $(FIX_REPORTS)/timing_after.txt

# GDS
fix-gds: $(FIX_DIR)/fix.gds
$(FIX_DIR)/fix.gds: $(FIX_DIR)/fix.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FIX_DIR)/fix.def --top fdb \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(FDB_SRAM_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@

# DISTURBANCE AGAINST THE LIMITS
# The fix moves no pin. The report's own verdict decides the target, and its text is kept.
fix-report: $(FIX_DIR)/fix.odb
	$(PYTHON) scripts/eco_report.py --base-def $(FLOW_DIR)/final.def --base-netlist $(FLOW_DIR)/final.v \
	  --scan-order $(REPORTS)/scan_order.txt --cell-lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --moved-pins '' --eco-def $(FIX_DIR)/fix.def --eco-netlist $(FIX_DIR)/fix.v > $(FIX_REPORTS)/disturbance.txt; \
	  status=$$?; cat $(FIX_REPORTS)/disturbance.txt; exit $$status
