# HAND-OFF VIEWS
# The views of one revision are written from its routed database, netlist and GDS, the folder of its
# extracted parasitics (CORNER.spef) and its SDC files, into build/views/REVISION. The defaults name the
# delivered base revision, the fix with its three stages, after make signoff, whose sign-off run
# extracted the parasitics. The views are written again on every call, and nothing of the flow is rebuilt for them.
VIEWS_REVISION ?= base
VIEWS_DB ?= $(BUILD)/pins/pins.odb
VIEWS_NETLIST ?= $(BUILD)/pins/pins.v
VIEWS_GDS ?= $(BUILD)/pins/pins.gds
VIEWS_SPEF_DIR ?= $(BUILD)/signoff/fix/parasitics
VIEWS_SDC ?= $(SDC)
VIEWS_DIR ?= $(BUILD)/views/$(VIEWS_REVISION)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift

# The ECO revision's layout comes from its script in eco/, its parasitics from its own sign-off run, and
# its constraints are the base's with the ECO's budgets read after them.
VIEWS_ECO_DB ?= $(BUILD)/eco/eco.odb
VIEWS_ECO_NETLIST ?= $(BUILD)/eco/eco.v
VIEWS_ECO_GDS ?= $(BUILD)/eco/eco.gds
VIEWS_ECO_SPEF_DIR ?= $(BUILD)/signoff/eco/parasitics
VIEWS_ECO_SDC ?= constraints/fdb.sdc constraints/fdb_eco.sdc

VIEWS_INPUTS := $(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_NETLIST:.v=_power.v) $(VIEWS_GDS) $(FDB_SRAM_LIB) $(FDB_SRAM_LEF) \
	$(VIEW_CORNERS:%=$(VIEWS_SPEF_DIR)/%.spef) $(VIEWS_SDC)
VIEWS_LOGS := $(VIEWS_DIR)/logs

# One session of the layout tool for each view. A constraint warning fails it, as it fails a stage.
view_session = VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF_DIR=$(abspath $(VIEWS_SPEF_DIR)) $(LAYOUT) $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 \
	|| { grep -E "ERROR|Error" $(VIEWS_LOGS)/$(2).log | tail -5; exit 1; }; \
	$(call check_log,$(VIEWS_LOGS)/$(2).log) || { echo "constraint warnings in $(VIEWS_LOGS)/$(2).log"; exit 1; }

.PHONY: views views-eco views-check views-check-fault

# GDS, netlists and parasitics are copies. The parasitics are sign-off's own extraction of the same
# layout (max, nom and min calibre rules for ss, tt and ff).
# The timing models are of the functional mode, from an SDC without set_driving_cell, because the model
# would count the port driver into every arc.
views:
	@for file in $(VIEWS_INPUTS); do \
	  test -f $$file || { echo "views: $$file is missing; build and sign off the revision first"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/spef $(VIEWS_DIR)/sdc $(VIEWS_LOGS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/fdb.gds
	cp $(VIEWS_NETLIST) $(VIEWS_DIR)/fdb.v
	cp $(VIEWS_NETLIST:.v=_power.v) $(VIEWS_DIR)/fdb_power.v
	for corner in $(VIEW_CORNERS); do cp $(VIEWS_SPEF_DIR)/$$corner.spef $(VIEWS_DIR)/spef/fdb_$$corner.spef; done
	VIEWS_OUT=$(abspath $(VIEWS_DIR))/fdb.lef $(call view_session,flow/abstract.tcl,abstract)
	sed '/^set_driving_cell/d' $(VIEWS_SDC) > $(VIEWS_LOGS)/model.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "Liberty at $$corner"; \
	  VIEWS_KIND=liberty VIEWS_MODE=func VIEWS_CORNER=$$corner VIEWS_SDC=$(abspath $(VIEWS_LOGS))/model.sdc \
	  VIEWS_OUT=$(abspath $(VIEWS_DIR))/lib/fdb_$$corner.lib $(call view_session,flow/timing_views.tcl,liberty_$$corner); \
	done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "SDC of $$mode at $$corner"; \
	  VIEWS_KIND=sdc VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SDC="$(abspath $(VIEWS_SDC))" \
	  VIEWS_OUT=$(abspath $(VIEWS_DIR))/sdc/fdb_$${mode}_$$corner.sdc $(call view_session,flow/timing_views.tcl,sdc_$${mode}_$$corner); \
	done; done
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_DIR)

views-eco:
	$(MAKE) --no-print-directory views VIEWS_REVISION=eco VIEWS_DB=$(VIEWS_ECO_DB) VIEWS_NETLIST=$(VIEWS_ECO_NETLIST) \
	  VIEWS_GDS=$(VIEWS_ECO_GDS) VIEWS_SPEF_DIR=$(VIEWS_ECO_SPEF_DIR) VIEWS_SDC="$(VIEWS_ECO_SDC)"

# Reads every view back: pins, layers and obstructions of the LEF, ports of the netlist, pins and arcs of
# the three models, each SDC's clock and each SPEF's design.
views-check:
	VIEWS_CHECK_DIR=$(abspath $(VIEWS_DIR)) $(OPENROAD) -no_splash -threads 1 -exit scripts/check_views.tcl

# The check must fail on a copy of the views whose LEF blocks met5 over the whole macro and whose fast
# model is the slow one under the fast library's name.
VIEWS_FAULT := $(BUILD)/views/$(VIEWS_REVISION)_fault
views-check-fault:
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)/lib
	for name in fdb.gds fdb.v fdb_power.v spef sdc lib/fdb_ss_100C_1v60.lib lib/fdb_tt_025C_1v80.lib; do \
	  ln -s $(abspath $(VIEWS_DIR))/$$name $(VIEWS_FAULT)/$$name; done
	awk '/^  OBS$$/ { print; print "    LAYER met5 ;"; print "      RECT 0 0 10 10 ;"; next } { print }' \
	  $(VIEWS_DIR)/fdb.lef > $(VIEWS_FAULT)/fdb.lef
	sed 's/^library (fdb_ss_100C_1v60)/library (fdb_ff_n40C_1v95)/' $(VIEWS_DIR)/lib/fdb_ss_100C_1v60.lib \
	  > $(VIEWS_FAULT)/lib/fdb_ff_n40C_1v95.lib
	@if VIEWS_CHECK_DIR=$(abspath $(VIEWS_FAULT)) $(OPENROAD) -no_splash -threads 1 -exit scripts/check_views.tcl \
	  > $(VIEWS_FAULT)/check.log 2>&1; then \
	  echo "views-check passed the faulty views"; exit 1; \
	elif grep -q "^FAIL met5 obstructed" $(VIEWS_FAULT)/check.log && grep -q "^FAIL .* not faster at each faster corner" $(VIEWS_FAULT)/check.log; then \
	  grep "^FAIL" $(VIEWS_FAULT)/check.log | head -5; echo "views-check failed on the met5 obstruction and the slow fast model, as it must"; \
	else tail -5 $(VIEWS_FAULT)/check.log; echo "views-check failed for another reason"; exit 1; fi
