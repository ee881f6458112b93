NUM_BANKS ?= 4
# The outline follows the starting utilization of the settings unless UTILIZATION names another.
UTILIZATION ?=
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build
TOOLS_DIR := tools
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# The layout extractor that sign-off runs for LVS crashes at start when HOME is unset (run signoff-10),
# so a run without HOME gets an empty folder of the build's.
ifeq ($(origin HOME),undefined)
export HOME := $(abspath $(BUILD))/home
$(shell mkdir -p $(HOME))
endif

include $(TOOLS_DIR)/tools.mk

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
REPORTS := $(FLOW_DIR)/reports
SDC := constraints/fdb.sdc

# Sessions of the flow time the functional mode at the slow corner, as sign-off names them.
export SIGNOFF_MODE := func
export SIGNOFF_CORNER := ss_100C_1v60
export SIGNOFF_ROLE := slow
export FDB_NUM_BANKS := $(NUM_BANKS)
export FDB_THREADS := $(THREADS)
export FDB_UTILIZATION := $(UTILIZATION)
export FDB_SDC := $(abspath $(SDC))
export FDB_NETLIST := $(abspath $(SYNTH_DIR)/fdb.v)
export FDB_SRAM_LIB := $(abspath $(FLOW_DIR)/macro/sram.lib)
export FDB_SRAM_LEF := $(abspath $(FLOW_DIR)/macro/sram.lef)
export FDB_REPORTS := $(abspath $(REPORTS))
export FDB_OPENROAD := $(OPENROAD)

.PHONY: all synth floorplan pdn taps scan place groute ci ci-flow picture early equivalence check-floorplan check-floorplan-fault model model-fault model-frozen FORCE
all: place

# A stage runs again only when the content of its inputs or settings changes: its stamp holds their hash.
define run_if_changed
	@mkdir -p $(dir $@) $(REPORTS)
	@sum=$$( (cat $(1); echo "$(NUM_BANKS) $(UTILIZATION) $(SIGNOFF_MODE) $(SIGNOFF_CORNER)") | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@.sum 2>/dev/null)" = "$$sum" ]; then echo "$@ is up to date"; else \
	  rm -f $@.sum; echo "making $@"; start=$$(date +%s); \
	  $(2) || exit 1; \
	  echo "$$sum" > $@.sum; echo "$@ took $$(( $$(date +%s) - start )) s"; fi
endef

# Constraint warnings (a name that matches nothing, a command that fails) stop the flow. The SRAM's
# 2.1 derate is meant, so its size warning is passed over.
check_log = ! grep -E "WARNING STA-|Warning: .*(sdc|SDC)" $(1) | grep -v "STA-0469"

# MACRO VIEWS FOR THE FLOW
# The run-time Liberty of the base's flow and of the fix's two stages drops the SRAM's 0.04 ns input
# transition limit, which no cell meets, so that the SDC's design limit holds those pins: the view with
# which they were built. The timer takes a max transition only on clocks, ports and the design, so the
# pins' own limit, the SDC's sram_input_max_transition, is put on every address, data, chip-select,
# write-enable and mask pin in a second view, which the macro pin stage and every stage after it read,
# and which the sign-off configurations give as the macro's timing view, so that the sign-off command's
# electrical check holds those pins to it on every level. The clock pins get none. The run-time LEF
# gives each input pin a gate area, so antenna repair sees them.
SRAM_INPUT_MAX_TRANSITION := $(shell sed -n 's/^set sram_input_max_transition \([0-9.]*\).*/\1/p' $(SDC))
SRAM_PINS_LIB := $(abspath $(FLOW_DIR)/macro/sram_pins.lib)
$(FLOW_DIR)/macro/sram.lib: FORCE
	$(call run_if_changed,$(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib,\
	  sed -E '/max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib > $@)
$(FLOW_DIR)/macro/sram_pins.lib: FORCE
	@test -n "$(SRAM_INPUT_MAX_TRANSITION)" || { echo "no sram_input_max_transition in $(SDC)"; exit 1; }
	$(call run_if_changed,$(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib $(SDC) scripts/sram_view.awk,\
	  awk -v limit=$(SRAM_INPUT_MAX_TRANSITION) -f scripts/sram_view.awk $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib > $@ && \
	  test "$$(grep -c 'max_transition : $(SRAM_INPUT_MAX_TRANSITION) ;' $@)" = 7 || { echo "$@: not every input pin group got its limit"; exit 1; })
$(FLOW_DIR)/macro/sram.lef: FORCE
	$(call run_if_changed,$(SRAM_DIR)/lef/$(SRAM).lef,\
	  awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(SRAM_DIR)/lef/$(SRAM).lef > $@)

# SYNTHESIS
synth: $(SYNTH_DIR)/fdb.v
$(SYNTH_DIR)/fdb.v: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(call run_if_changed,$(RTL_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl flow/settings.tcl,\
	  $(SYNTHESIZE) $(SYNTH_DIR) $(NUM_BANKS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })

# LAYOUT STAGES
stage = $(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { grep -E "ERROR|Error" $(FLOW_DIR)/$(2).log | tail -5; exit 1; }; \
	$(call check_log,$(FLOW_DIR)/$(2).log) || { echo "constraint warnings in $(FLOW_DIR)/$(2).log"; exit 1; }
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(SDC) $(FLOW_DIR)/macro/sram.lib $(FLOW_DIR)/macro/sram.lef

floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_DIR)/fdb.v $(FLOW_DIR)/macro/sram.lib $(FLOW_DIR)/macro/sram.lef FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/floorplan.tcl flow/macro_table.tcl $(SYNTH_DIR)/fdb.v,\
	  FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/1_floorplan) $(call stage,floorplan,1_floorplan))

pdn: $(FLOW_DIR)/2_pdn.odb
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/pdn.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/2_pdn) $(call stage,pdn,2_pdn))

taps: $(FLOW_DIR)/3_taps.odb
$(FLOW_DIR)/3_taps.odb: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/taps.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/3_taps) $(call stage,taps,3_taps))

scan: $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_taps.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/scan_swap.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/4_scan) $(call stage,scan_swap,4_scan))

place: $(FLOW_DIR)/5_place.odb
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_scan.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/place.tcl flow/crossings.tcl flow/scan_stitch.tcl flow/result_region.tcl flow/spare_cells.tcl flow/macro_table.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/5_place) $(call stage,place,5_place))
	@cat $(REPORTS)/placed_timing.txt

# GLOBAL ROUTING ON A COPY OF THE PLACEMENT
groute: $(FLOW_DIR)/5_groute.odb
$(FLOW_DIR)/5_groute.odb: $(FLOW_DIR)/5_place.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/groute.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/5_groute) $(call stage,groute,5_groute))
	@grep -E "^Total|overflow" $(FLOW_DIR)/5_groute.log | tail -3
	@cat $(REPORTS)/groute_timing.txt

# PICTURE
picture: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/5_place.odb
	scripts/layout_picture $(FLOW_DIR)/5_place.def $@
	scripts/layout_picture $(FLOW_DIR)/5_place.def $(FLOW_DIR)/placed_small.png 3.6

# CHECKS
early: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/macro/sram_pins.lib
	signoff run signoff/fdb.toml --early $(FLOW_DIR)/5_place.def

check-floorplan: $(FLOW_DIR)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/5_place.def --floorplan $(FLOW_DIR)/1_floorplan.def --banks $(NUM_BANKS)

# The check must fail on a layout whose first request pin was moved to the west half of the south edge.
check-floorplan-fault: $(FLOW_DIR)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --fault-copy $(FLOW_DIR)/5_place.def $(FLOW_DIR)/fault.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/fault.def --floorplan $(FLOW_DIR)/1_floorplan.def --banks $(NUM_BANKS) > $(FLOW_DIR)/fault.log 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; else grep FAIL $(FLOW_DIR)/fault.log; echo "check-floorplan failed on the moved pin, as it must"; fi

# The last netlist of the flow, placed with its scan flops and repair buffers, against the RTL.
equivalence: $(FLOW_DIR)/5_place.odb
	$(EQUIVALENCE) $(abspath $(BUILD))/equivalence $(abspath $(SYNTH_DIR)) $(abspath $(FLOW_DIR)/5_place.v) $(NUM_BANKS) $(RTL_FILES)

# CI FLOW
# The steps run in order and the first failure stops the target; each step's run time is printed.
CI_STEPS := place equivalence early check-floorplan check-floorplan-fault check-floorplan-chain-fault scan-sim scan-sim-fault
ci-flow:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "ci-flow: $$step failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "ci-flow: $$step took $$(( $$(date +%s) - start )) s"; \
	done

FORCE:

# LANDING CHECKS
ci:
	scripts/ci.sh

# MODEL OF THE UPDATE ORDERING, OUTSIDE CI
model:
	$(MAKE) -C model model

model-fault:
	$(MAKE) -C model model-fault

model-frozen:
	$(MAKE) -C model model-frozen

# CLOCK TREE
cts: $(FLOW_DIR)/6_cts.odb
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_place.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/load_corners.tcl flow/clock_gate_split.tcl flow/clock_distribution.tcl flow/cts.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/6_cts) $(call stage,cts,6_cts))
	@cat $(REPORTS)/cts_timing.txt

# CLOCK TREE CHECK
# Insertion delay and skew of clk_core at every corner. CLOCK_SPEF names a folder of extracted
# parasitics (CORNER.spef) for a routed database; without it the placement's estimates are used.
CLOCK_DB ?= $(FLOW_DIR)/6_cts.odb
CLOCK_SPEF ?=
clock-check: $(CLOCK_DB)
	CLOCK_CHECK_DB=$(abspath $(CLOCK_DB)) CLOCK_CHECK_SPEF=$(CLOCK_SPEF) $(LAYOUT) scripts/clock_check.tcl

# The check must fail on a copy of the tree in which one macro clock pin is reached through added delay cells.
clock-check-fault: $(FLOW_DIR)/6_cts.odb
	CLOCK_FAULT_IN=$(abspath $<) CLOCK_FAULT_OUT=$(abspath $(FLOW_DIR)/clock_fault.odb) $(LAYOUT) scripts/clock_fault.tcl > $(FLOW_DIR)/clock_fault.log 2>&1 || { tail -5 $(FLOW_DIR)/clock_fault.log; exit 1; }
	@if CLOCK_CHECK_DB=$(abspath $(FLOW_DIR)/clock_fault.odb) $(LAYOUT) scripts/clock_check.tcl > $(FLOW_DIR)/clock_fault_check.log 2>&1; then \
	  echo "clock-check passed a delayed sink"; exit 1; \
	elif grep -q "^FAIL .* skew .*u_ram_lo.u_macro/clk1" $(FLOW_DIR)/clock_fault_check.log; then \
	  grep "^FAIL" $(FLOW_DIR)/clock_fault_check.log; echo "clock-check failed on the delayed sink, as it must"; \
	else echo "clock-check failed for another reason"; tail -5 $(FLOW_DIR)/clock_fault_check.log; exit 1; fi
.PHONY: cts clock-check clock-check-fault

# FOUR-STATE SIMULATION
# The RTL and the clock tree's netlist start unknown; no control output may stay unknown after reset.
# FOUR_STATE_RTL and FOUR_STATE_NETLIST name another revision's sources and netlist.
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_NETLIST ?= $(FLOW_DIR)/6_cts.v
FOUR_STATE_DIR ?= $(BUILD)/four_state
four-state: $(FLOW_DIR)/6_cts.odb
	SIMULATE="$(SIMULATE)" scripts/four_state.sh $(FOUR_STATE_DIR) rtl $(FOUR_STATE_RTL)
	SIMULATE="$(SIMULATE)" scripts/four_state.sh $(FOUR_STATE_DIR) netlist $(FOUR_STATE_NETLIST)

# Both runs must fail once the transmitter's byte count loses its reset.
four-state-fault: $(FLOW_DIR)/6_cts.odb
	@for kind in rtl netlist; do \
	  if [ $$kind = rtl ]; then files="$(RTL_FILES)"; else files=$(FLOW_DIR)/6_cts.v; fi; \
	  if FAULT=1 SIMULATE="$(SIMULATE)" scripts/four_state.sh $(BUILD)/four_state $$kind $$files > $(BUILD)/four_state/$$kind.fault.out 2>&1; then \
	    cat $(BUILD)/four_state/$$kind.fault.out; echo "four-state passed the $$kind copy without its reset"; exit 1; \
	  elif grep -q "cfg_tx_valid is" $(BUILD)/four_state/$$kind.fault.out; then \
	    head -4 $(BUILD)/four_state/$$kind.fault.out; echo "four-state failed on the $$kind copy without its reset, as it must"; \
	  else cat $(BUILD)/four_state/$$kind.fault.out; echo "four-state failed on the $$kind copy for another reason"; exit 1; fi; \
	done
.PHONY: four-state four-state-fault

# ROUTING
# Global routing must finish without overflow before the detailed router starts.
route: $(FLOW_DIR)/7_route.odb
$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_cts.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/load_corners.tcl flow/route.tcl flow/antenna_check.tcl flow/antenna_repair.tcl $(TOOLS_DIR)/routed_repair.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/7_route) $(call stage,route,7_route))

# CLOCK SKEW ON THE ROUTED WIRES
# clk_core's registers are read on extracted parasitics and brought within the plan's window by delay
# cells and larger drivers, after which the routed repair and the antenna check run again.
skew: $(FLOW_DIR)/8_skew.odb
$(FLOW_DIR)/8_skew.odb: $(FLOW_DIR)/7_route.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/load_corners.tcl flow/skew.tcl flow/antenna_check.tcl flow/antenna_repair.tcl $(TOOLS_DIR)/routed_repair.tcl $(TOOLS_DIR)/timing_extract.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/8_skew) $(call stage,skew,8_skew))
	@cat $(REPORTS)/skew_rounds.txt $(REPORTS)/skew_summary.txt

# FILL, DECAP AND THE FINAL VIEWS
final: $(FLOW_DIR)/final.odb
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/8_skew.odb FORCE
	$(call run_if_changed,$(FLOW_COMMON) flow/final.tcl $(TOOLS_DIR)/final_checks.tcl $<,\
	  FDB_STAGE_IN=$(abspath $<) FDB_STAGE_OUT=$(abspath $(FLOW_DIR)/final) $(call stage,final,final))

# GDS
# The routed DEF is merged with the kit's cell and macro layouts by the layout viewer's Python module.
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_DIR)/final.def --top fdb \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef --lef $(FDB_SRAM_LEF) \
	  --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@
.PHONY: route skew final gds

# SIGN-OFF, OUTSIDE CI
# Every result is built again from the sources, then the sign-off command runs whole and records its
# figures and the project's own checks run, for each level in turn: the frozen base (fdb), the fix on
# its routed database in three stages, aging, relocation and the macro pin repair (fdb_fix, the
# delivered base revision), and the neighbour ECO on the fix's routed database (fdb_eco). Each ECO reads
# its start's sign-off parasitics, but for the relocation and macro pin stages, which start from the
# stage before and time it on the layout tool's extraction. The hand-off views of both delivered
# revisions are written and read back. Each step runs even when one before it failed, and the target
# fails when any did.
# At the specification's 46% the global routes overflow (design review row I6), so the layout that
# goes to sign-off is built at the utilization below. 20.5% routes clean with the tree of run route-13,
# but with the tree balanced on its global routes setup fails there by 0.113 ns (run cts-42), and 20%
# closes (route_9.rst, cts_4.rst).
ROUTED_UTILIZATION := 0.20
SIGNOFF_OUT := $(BUILD)/signoff/fdb
FIX_SIGNOFF_OUT := $(BUILD)/signoff/fix
# A released aging stage's final DEF, when at hand, which the rebuilt aging stage must equal.
FIX_RELEASED_DEF ?=
signoff:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(SIGNOFF_OUT) $(BUILD)/scan_sim $(BUILD)/four_state $(FIX_DIR) $(FIX_SIGNOFF_OUT) \
	  $(BUILD)/fix_equivalence $(RELOCATION_DIR) $(BUILD)/relocation_equivalence $(BUILD)/scan_sim_fix $(BUILD)/four_state_fix \
	  $(PINS_DIR) $(ECO_DIR) $(ECO_SIGNOFF_OUT) $(BUILD)/scan_sim_eco
	@failed=""; \
	$(MAKE) --no-print-directory gds UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed gds"; \
	$(MAKE) --no-print-directory $(FLOW_DIR)/macro/sram_pins.lib || failed="$$failed macro-views"; \
	signoff run signoff/fdb.toml -j $(THREADS) --record || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-floorplan UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FLOW_DIR)/final.v UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory four-state UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed clock-check"; \
	$(MAKE) --no-print-directory fix-equivalence UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed fix-equivalence"; \
	$(MAKE) --no-print-directory fix UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed fix"; \
	$(MAKE) --no-print-directory fix-report UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed fix-report"; \
	if [ -n "$(FIX_RELEASED_DEF)" ]; then \
	  if cmp $(FIX_DIR)/fix.def $(FIX_RELEASED_DEF); then echo "aging stage: final DEF equals $(FIX_RELEASED_DEF)"; \
	  else echo "aging stage: final DEF differs from $(FIX_RELEASED_DEF)"; failed="$$failed fix-released"; fi; fi; \
	$(MAKE) --no-print-directory relocation-netlist-fault UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed relocation-netlist-fault"; \
	$(MAKE) --no-print-directory relocation-checks || failed="$$failed relocation-checks"; \
	$(MAKE) --no-print-directory relocation-checks-fault || failed="$$failed relocation-checks-fault"; \
	$(MAKE) --no-print-directory relocation-equivalence UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed relocation-equivalence"; \
	$(MAKE) --no-print-directory relocation-gds UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed relocation"; \
	$(MAKE) --no-print-directory pins-gds UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed pins"; \
	$(MAKE) --no-print-directory relocation-frozen UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed relocation-frozen"; \
	signoff run signoff/fdb_fix.toml -j $(THREADS) --record --out $(FIX_SIGNOFF_OUT) || failed="$$failed fix-signoff"; \
	$(MAKE) --no-print-directory relocation-report UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed relocation-report"; \
	$(MAKE) --no-print-directory pins-report UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed pins-report"; \
	$(MAKE) --no-print-directory fix-total-report UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed fix-total-report"; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(PINS_DIR)/pins.v SCAN_CHAINS=$(RELOCATION_REPORTS)/scan_chains.txt SCAN_SIM=$(BUILD)/scan_sim_fix UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed fix-scan-sim"; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL="$(RELOCATION_RTL_FILES)" FOUR_STATE_NETLIST=$(PINS_DIR)/pins.v FOUR_STATE_DIR=$(BUILD)/four_state_fix UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed fix-four-state"; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(PINS_DIR)/pins.odb CLOCK_SPEF=$(FIX_SIGNOFF_OUT)/parasitics UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed fix-clock-check"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory eco-gds || failed="$$failed eco"; \
	signoff run signoff/fdb_eco.toml -j $(THREADS) --record --out $(ECO_SIGNOFF_OUT) || failed="$$failed eco-signoff"; \
	$(MAKE) --no-print-directory eco-report || failed="$$failed eco-report"; \
	$(MAKE) --no-print-directory eco-report-fault || failed="$$failed eco-report-fault"; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_DIR)/eco.v SCAN_CHAINS=$(RELOCATION_REPORTS)/scan_chains.txt SCAN_SIM=$(BUILD)/scan_sim_eco UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed eco-scan-sim"; \
	$(MAKE) --no-print-directory clock-check CLOCK_DB=$(ECO_DIR)/eco.odb CLOCK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics UTILIZATION=$(ROUTED_UTILIZATION) || failed="$$failed eco-clock-check"; \
	$(MAKE) --no-print-directory views-eco || failed="$$failed views-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed"
.PHONY: signoff

# SCAN CHAINS
.PHONY: scan-timing scan-sim scan-sim-fault check-floorplan-chain-fault

# Shift mode at the slow corner on the placed layout, with the fanout and slew of the scan_en tree.
scan-timing: $(FLOW_DIR)/5_place.odb
	SIGNOFF_MODE=shift FDB_STAGE_IN=$(abspath $<) $(call stage,scan_timing,shift_timing)
	@cat $(REPORTS)/shift_timing.txt

# Every chain shifts a pattern of its length and more through the kit's functional cell models, with
# the SRAMs as stubs outside the chains. SCAN_NETLIST=FILE runs it on a later netlist of the flow.
SCAN_NETLIST ?= $(FLOW_DIR)/5_place.v
SCAN_SIM ?= $(BUILD)/scan_sim
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
scan_run = $(PYTHON) scripts/scan_sim.py run --chains $(SCAN_CHAINS) --sram-lef $(FLOW_DIR)/macro/sram.lef \
	--cell-models $(CELL_MODELS) --simulator $(SIMULATE)

scan-sim: $(FLOW_DIR)/5_place.odb
	$(scan_run) --netlist $(SCAN_NETLIST) --out $(SCAN_SIM)/shift

# The same run on a copy of the netlist in which chain 3 skips one flop must fail on chain 3 alone.
scan-sim-fault: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(SCAN_SIM)/fault
	$(PYTHON) scripts/scan_sim.py break --order $(REPORTS)/scan_order.txt --netlist $(SCAN_NETLIST) --chain 3 \
	  --copy $(SCAN_SIM)/fault/netlist.v
	$(scan_run) --netlist $(SCAN_SIM)/fault/netlist.v --out $(SCAN_SIM)/fault --expect-broken 3

# The floorplan check must fail on a layout in which chain 2 lost the driver of its scan output.
check-floorplan-chain-fault: $(FLOW_DIR)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --chain-fault-copy $(FLOW_DIR)/5_place.def $(FLOW_DIR)/chain_fault.def
	@if $(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/chain_fault.def --floorplan $(FLOW_DIR)/1_floorplan.def --banks $(NUM_BANKS) > $(FLOW_DIR)/chain_fault.log 2>&1; then \
	  echo "check-floorplan passed an open chain"; exit 1; \
	elif grep -q "^FAIL chain 2 connected" $(FLOW_DIR)/chain_fault.log; then \
	  grep FAIL $(FLOW_DIR)/chain_fault.log; echo "check-floorplan failed on the open chain, as it must"; \
	else grep FAIL $(FLOW_DIR)/chain_fault.log; echo "check-floorplan failed, but not on the open chain"; exit 1; fi

include flow/views.mk

# AGING FIX
include eco/fix_sources.mk
include eco/fix.mk
include eco/macro_pins.mk
include eco/relocation.mk

# ECO REVISION
include eco/eco.mk
