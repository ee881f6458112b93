# MACRO PIN STAGE: THIRD STAGE OF THE DELIVERED BASE REVISION
# The SRAM input pins' own transition limit, the SDC's sram_input_max_transition, came after the base and
# both stages of the fix were laid out, whose repair held those pins only to the design's limit. This
# stage repairs the nets into pins over the limit on the relocation stage's routed database, with the
# SRAM view that carries the limit, and holds every other net and cell. It adds no register and
# removes none, so the relocation stage's scan chain files stand for it. Its disturbance counts against
# the relocation stage, and the revision's in total against the frozen base.
PINS_DIR := $(BUILD)/pins
PINS_REPORTS := $(PINS_DIR)/reports
PINS_INPUTS = $(FLOW_COMMON) $(FLOW_DIR)/macro/sram_pins.lib flow/load_corners.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
	eco/macro_pins.tcl eco/settings.tcl eco/scan_inputs.tcl $(TOOLS_DIR)/eco_repair.tcl $(TOOLS_DIR)/timing_extract.tcl \
	$(TOOLS_DIR)/final_checks.tcl $(RELOCATION_DIR)/relocation.odb

.PHONY: pins pins-gds pins-report

pins: $(PINS_DIR)/pins.odb
$(PINS_DIR)/pins.odb: UTILIZATION := $(ROUTED_UTILIZATION)
$(PINS_DIR)/pins.odb: $(FLOW_DIR)/macro/sram_pins.lib FORCE
	$(MAKE) --no-print-directory relocation
	$(call run_if_changed,$(PINS_INPUTS),\
	  FDB_STAGE_IN=$(abspath $(RELOCATION_DIR)/relocation.odb) FDB_STAGE_OUT=$(abspath $(PINS_DIR)/pins) \
	  FDB_SRAM_LIB=$(SRAM_PINS_LIB) FDB_REPORTS=$(abspath $(PINS_REPORTS)) \
	  $(LAYOUT) eco/macro_pins.tcl > $(PINS_DIR)/pins.log 2>&1 || \
	  { grep -E "ERROR|Error" $(PINS_DIR)/pins.log | tail -5; exit 1; }; \
	  $(call check_log,$(PINS_DIR)/pins.log) || { echo "constraint warnings in $(PINS_DIR)/pins.log"; exit 1; })
	@head -1 $(PINS_REPORTS)/pins_before.txt $(PINS_REPORTS)/pins_after.txt; cat $(PINS_REPORTS)/timing_after.txt

# GDS
pins-gds: $(PINS_DIR)/pins.gds
$(PINS_DIR)/pins.gds: $(PINS_DIR)/pins.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(PINS_DIR)/pins.def --top fdb \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(FDB_SRAM_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@

# DISTURBANCE
# The stage against the relocation stage; the revision's total is fix-total-report's. The report's own
# verdict decides the target.
pins-report: $(PINS_DIR)/pins.odb
	$(PYTHON) scripts/eco_report.py --base-def $(RELOCATION_DIR)/relocation.def --base-netlist $(RELOCATION_DIR)/relocation.v \
	  --scan-order $(RELOCATION_REPORTS)/scan_order.txt --cell-lef $(cell_lef) --moved-pins '' \
	  --eco-def $(PINS_DIR)/pins.def --eco-netlist $(PINS_DIR)/pins.v > $(PINS_REPORTS)/disturbance.txt; \
	  status=$$?; cat $(PINS_REPORTS)/disturbance.txt; exit $$status
