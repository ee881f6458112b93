# RELOCATION FIX: SECOND STAGE OF THE DELIVERED BASE REVISION
# The relocation patch applies after the aging patch to a copy of rtl/ and tb/. Its changed registers'
# cones, synthesized from that copy with the base's settings, are spliced into the aging stage's netlist
# and routed database, so the stage's disturbance counts against the aging stage and the revision's in
# total against the frozen base.
RELOCATION_DIR := $(BUILD)/relocation
RELOCATION_SRC := $(RELOCATION_DIR)/src
RELOCATION_PATCH := eco/relocation_fix.patch
RELOCATION_REGISTERS := eco/relocation_fix_registers.txt
RELOCATION_DESIGN := $(RELOCATION_DIR)/design.json
RELOCATION_RTL_FILES = $(patsubst rtl/%,$(RELOCATION_SRC)/rtl/%,$(RTL_FILES))
RELOCATION_NETLIST := $(RELOCATION_DIR)/fdb.v
RELOCATION_CONE := $(RELOCATION_DIR)/cone.json
RELOCATION_REPORTS := $(RELOCATION_DIR)/reports
RELOCATION_PREFIX := eco_relocation_
# The sign-off configuration includes the frozen table's exceptions against the frozen base, which are
# written once the stage's layout exists. Until then the file lists none.
RELOCATION_FROZEN := $(RELOCATION_DIR)/frozen.toml

.PHONY: sources-fault relocation-sources relocation-synth relocation-netlist relocation-netlist-fault relocation-checks relocation-checks-fault relocation-equivalence relocation relocation-gds \
	relocation-frozen relocation-report fix-total-report

# PATCHED COPY
relocation-sources: $(RELOCATION_DESIGN)
$(RELOCATION_DESIGN): FORCE
	$(call run_if_changed,$(FIX_PATCH) $(RELOCATION_PATCH) $(DESIGN_JSON) scripts/eco_sources.py $(wildcard rtl/*.sv tb/*.sv tb/*.svh),\
	  $(PYTHON) scripts/eco_sources.py --design $(DESIGN_JSON) --patch $(FIX_PATCH) --patch $(RELOCATION_PATCH) \
	    --out $(RELOCATION_SRC) > $(RELOCATION_DIR)/sources.log 2>&1 || { cat $(RELOCATION_DIR)/sources.log; exit 1; })
	@test -f $(RELOCATION_FROZEN) || printf '# No layout of the relocation stage yet: make relocation-frozen writes the exceptions here.\n[frozen]\nexcept = []\n' > $(RELOCATION_FROZEN)

# The copy's check that every file named by a patch was applied must fail where git takes a
# repository around the copy for its own and skips the patch's files: a copy in a folder of the
# project's work tree, with the ceiling taken off. It needs the project to be a git work tree.
SOURCES_FAULT := .sources-fault
sources-fault:
	@git rev-parse --is-inside-work-tree > /dev/null 2>&1 || { echo "sources-fault needs a git work tree"; exit 1; }
	@rm -rf $(SOURCES_FAULT); mkdir -p $(SOURCES_FAULT) $(BUILD)
	@if $(PYTHON) scripts/eco_sources.py --find-repository --design $(DESIGN_JSON) --patch $(FIX_PATCH) \
	    --patch $(RELOCATION_PATCH) --out $(SOURCES_FAULT)/src > $(BUILD)/sources_fault.log 2>&1; then \
	  rm -rf $(SOURCES_FAULT); echo "the copy's check passed a copy whose patches git skipped"; exit 1; \
	elif grep -q "not applied to" $(BUILD)/sources_fault.log; then \
	  rm -rf $(SOURCES_FAULT); tail -1 $(BUILD)/sources_fault.log; echo "the copy's check failed on skipped files, as it must"; \
	else rm -rf $(SOURCES_FAULT); cat $(BUILD)/sources_fault.log; echo "the copy failed for another reason"; exit 1; fi

# SYNTHESIS OF THE COPY WITH BOTH PATCHES
relocation-synth: $(RELOCATION_DIR)/synth/fdb.v
$(RELOCATION_DIR)/synth/fdb.v: $(RELOCATION_DESIGN) FORCE
	$(call run_if_changed,$(RELOCATION_RTL_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl flow/settings.tcl,\
	  $(SYNTHESIZE) $(RELOCATION_DIR)/synth $(NUM_BANKS) $(RELOCATION_RTL_FILES) > $(RELOCATION_DIR)/synth/synth.log 2>&1 || { tail -20 $(RELOCATION_DIR)/synth/synth.log; exit 1; })

# SPLICED NETLIST
# The cones of the registers in eco/relocation_fix_registers.txt go into the aging stage's spliced
# netlist under the stage's own name prefix, and the gates that then drive nothing are swept.
relocation-netlist: $(RELOCATION_NETLIST)
$(RELOCATION_NETLIST): $(FIX_NETLIST) $(RELOCATION_DIR)/synth/fdb.v FORCE
	$(call run_if_changed,$(FIX_NETLIST) $(RELOCATION_DIR)/synth/fdb.v $(RELOCATION_REGISTERS) scripts/eco_splice.py,\
	  $(PYTHON) scripts/eco_splice.py cone --fresh $(RELOCATION_DIR)/synth/fdb.v --base $(FIX_NETLIST) \
	    --registers $(RELOCATION_REGISTERS) --prefix $(RELOCATION_PREFIX) $(SPLICE_LIBS) --out $(RELOCATION_CONE) && \
	  $(PYTHON) scripts/eco_splice.py netlist --base $(FIX_NETLIST) --cone $(RELOCATION_CONE) \
	    $(SPLICE_LIBS) --out $@ --removed $(RELOCATION_DIR)/swept.txt)

# The splice must fail when the stage takes the aging stage's prefix, whose names its start holds.
relocation-netlist-fault: $(RELOCATION_NETLIST)
	@if $(PYTHON) scripts/eco_splice.py cone --fresh $(RELOCATION_DIR)/synth/fdb.v --base $(FIX_NETLIST) \
	    --registers $(RELOCATION_REGISTERS) --prefix eco_fix_ $(SPLICE_LIBS) --out $(RELOCATION_DIR)/fault_cone.json \
	    > $(RELOCATION_DIR)/fault.log 2>&1; then \
	  echo "the splice took names that its start already holds"; exit 1; \
	elif grep -q "is already in the start netlist" $(RELOCATION_DIR)/fault.log; then \
	  cat $(RELOCATION_DIR)/fault.log; echo "the splice failed on a reused name, as it must"; \
	else cat $(RELOCATION_DIR)/fault.log; echo "the splice failed for another reason"; exit 1; fi

# The spliced netlist against the RTL with both patches, from reset, with the base synthesis's hints.
relocation-equivalence: $(RELOCATION_NETLIST)
	$(EQUIVALENCE) $(abspath $(BUILD))/relocation_equivalence $(abspath $(SYNTH_DIR)) $(abspath $(RELOCATION_NETLIST)) $(NUM_BANKS) $(RELOCATION_RTL_FILES)

# RELOCATION CONTEXT CHECKS
# The bench's checks that a context takes only its current learn's read return, and leaves a wait only
# on it, read the design's hierarchy, so the sign-off bench, which also runs on netlists, leaves them
# out. These targets run the directed run with them, on the copy's RTL, and on the frozen RTL, where
# they must fail.
relocation-checks: $(RELOCATION_DESIGN)
	SIMULATE="$(SIMULATE)" scripts/relocation_checks.sh $(BUILD)/relocation_checks $(RELOCATION_SRC)/tb $(RELOCATION_RTL_FILES)

relocation-checks-fault: $(RELOCATION_DESIGN)
	FAULT=1 SIMULATE="$(SIMULATE)" scripts/relocation_checks.sh $(BUILD)/relocation_checks $(RELOCATION_SRC)/tb $(RTL_FILES)

# LAYOUT STAGE
# The aging stage's routed database has no sign-off parasitics of its own, so the stage times its start
# on the layout tool's extraction. Its database, scan chain files and reports go to $(RELOCATION_DIR).
RELOCATION_INPUTS := $(FLOW_COMMON) flow/load_corners.tcl flow/antenna_check.tcl flow/antenna_repair.tcl \
	eco/fix.tcl eco/settings.tcl eco/scan_inputs.tcl $(TOOLS_DIR)/eco_repair.tcl $(TOOLS_DIR)/timing_extract.tcl \
	$(TOOLS_DIR)/final_checks.tcl $(FIX_DIR)/fix.odb $(RELOCATION_CONE)

relocation: $(RELOCATION_DIR)/relocation.odb
$(RELOCATION_DIR)/relocation.odb: UTILIZATION := $(ROUTED_UTILIZATION)
$(RELOCATION_DIR)/relocation.odb: $(RELOCATION_NETLIST) FORCE
	$(MAKE) --no-print-directory fix
	$(call run_if_changed,$(RELOCATION_INPUTS),\
	  FDB_STAGE_IN=$(abspath $(FIX_DIR)/fix.odb) FDB_STAGE_OUT=$(abspath $(RELOCATION_DIR)/relocation) FDB_SDC=$(abspath $(FIX_SDC)) \
	  FDB_FIX_CONE=$(abspath $(RELOCATION_CONE)) FDB_FIX_SPEF= FDB_FIX_STAGE=relocation FDB_FIX_HOLD_NETS=1 FDB_REPORTS=$(abspath $(RELOCATION_REPORTS)) \
	  FDB_FIX_FROZEN=$(abspath $(RELOCATION_DIR)/stage_frozen.toml) \
	  $(LAYOUT) eco/fix.tcl > $(RELOCATION_DIR)/relocation.log 2>&1 || \
	  { grep -E "ERROR|Error" $(RELOCATION_DIR)/relocation.log | tail -5; exit 1; }; \
	  $(call check_log,$(RELOCATION_DIR)/relocation.log) || { echo "constraint warnings in $(RELOCATION_DIR)/relocation.log"; exit 1; })
	@head -4 $(RELOCATION_REPORTS)/timing_after.txt

# GDS
relocation-gds: $(RELOCATION_DIR)/relocation.gds
$(RELOCATION_DIR)/relocation.gds: $(RELOCATION_DIR)/relocation.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(RELOCATION_DIR)/relocation.def --top fdb \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(FDB_SRAM_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@

# FROZEN EXCEPTIONS AGAINST THE FROZEN BASE
# The revision's frozen table starts from the base's layout, so its exceptions are the base cells that
# any of its three stages removed, moved or resized, found by comparing the four layouts in turn.
relocation-frozen: $(PINS_DIR)/pins.odb
	$(PYTHON) scripts/frozen_except.py --start $(FLOW_DIR)/final.def \
	  --cell-lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	  --stage "aging fix" $(FIX_DIR)/fix.def --stage "relocation fix" $(RELOCATION_DIR)/relocation.def \
	  --stage "macro pin repair" $(PINS_DIR)/pins.def --out $(RELOCATION_FROZEN)

# DISTURBANCE
# The stage against the aging stage, and the revision, with the macro pin stage, in total against the
# frozen base. Neither moves a pin, and each report's own verdict decides its target.
cell_lef := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
relocation-report: $(RELOCATION_DIR)/relocation.odb
	$(PYTHON) scripts/eco_report.py --base-def $(FIX_DIR)/fix.def --base-netlist $(FIX_DIR)/fix.v \
	  --scan-order $(FIX_REPORTS)/scan_order.txt --cell-lef $(cell_lef) --moved-pins '' \
	  --eco-def $(RELOCATION_DIR)/relocation.def --eco-netlist $(RELOCATION_DIR)/relocation.v > $(RELOCATION_REPORTS)/disturbance.txt; \
	  status=$$?; cat $(RELOCATION_REPORTS)/disturbance.txt; exit $$status

fix-total-report: $(PINS_DIR)/pins.odb
	$(PYTHON) scripts/eco_report.py --base-def $(FLOW_DIR)/final.def --base-netlist $(FLOW_DIR)/final.v \
	  --scan-order $(REPORTS)/scan_order.txt --cell-lef $(cell_lef) --moved-pins '' \
	  --eco-def $(PINS_DIR)/pins.def --eco-netlist $(PINS_DIR)/pins.v > $(PINS_REPORTS)/disturbance_total.txt; \
	  status=$$?; cat $(PINS_REPORTS)/disturbance_total.txt; exit $$status
