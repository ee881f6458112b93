# AGING FIX: PATCHED SOURCES AND NETLIST
# The frozen rtl/ and tb/ stay as released. The fix is a patch that make applies to a copy, and the
# changed registers' fan-in cones, synthesized from the copy with the base's settings, are spliced
# into the base's own synthesized netlist.
FIX_DIR := $(BUILD)/fix
FIX_SRC := $(FIX_DIR)/src
FIX_PATCH := eco/aging_fix.patch
FIX_REGISTERS := eco/aging_fix_registers.txt
FIX_DESIGN := $(FIX_DIR)/design.json
FIX_RTL_FILES = $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(RTL_FILES))
FIX_NETLIST := $(FIX_DIR)/fdb.v
# The sign-off configuration includes the frozen table's exceptions, which the layout stage writes.
# Until the layout exists the file lists none, so that the function checks can run without it.
FIX_FROZEN := $(FIX_DIR)/frozen.toml
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SPLICE_LIBS := --liberty $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	--liberty $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --macro $(SRAM)

.PHONY: fix-sources fix-synth fix-netlist fix-equivalence

# PATCHED COPY
fix-sources: $(FIX_DESIGN)
$(FIX_DESIGN): FORCE
	$(call run_if_changed,$(FIX_PATCH) $(DESIGN_JSON) scripts/eco_sources.py $(wildcard rtl/*.sv tb/*.sv tb/*.svh),\
	  $(PYTHON) scripts/eco_sources.py --design $(DESIGN_JSON) --patch $(FIX_PATCH) --out $(FIX_SRC) > $(FIX_DIR)/sources.log 2>&1 || { cat $(FIX_DIR)/sources.log; exit 1; })
	@test -f $(FIX_FROZEN) || printf '# No layout of the fix yet: its layout stage writes the exceptions here.\n[frozen]\nexcept = []\n' > $(FIX_FROZEN)

# SYNTHESIS OF THE PATCHED RTL
fix-synth: $(FIX_DIR)/synth/fdb.v
$(FIX_DIR)/synth/fdb.v: $(FIX_DESIGN) FORCE
	$(call run_if_changed,$(FIX_RTL_FILES) $(SDC) $(TOOLS_DIR)/synth.tcl flow/settings.tcl,\
	  $(SYNTHESIZE) $(FIX_DIR)/synth $(NUM_BANKS) $(FIX_RTL_FILES) > $(FIX_DIR)/synth/synth.log 2>&1 || { tail -20 $(FIX_DIR)/synth/synth.log; exit 1; })

# SPLICED NETLIST
# The cones of the registers that the patch changes, as eco/aging_fix_registers.txt lists them, are
# taken from the patched synthesis, and the base's gates that then drive nothing are swept.
fix-netlist: $(FIX_NETLIST)
$(FIX_NETLIST): $(SYNTH_DIR)/fdb.v $(FIX_DIR)/synth/fdb.v FORCE
	$(call run_if_changed,$(SYNTH_DIR)/fdb.v $(FIX_DIR)/synth/fdb.v $(FIX_REGISTERS) scripts/eco_splice.py,\
	  $(PYTHON) scripts/eco_splice.py cone --fresh $(FIX_DIR)/synth/fdb.v --base $(SYNTH_DIR)/fdb.v \
	    --registers $(FIX_REGISTERS) $(SPLICE_LIBS) --out $(FIX_DIR)/cone.json && \
	  $(PYTHON) scripts/eco_splice.py netlist --base $(SYNTH_DIR)/fdb.v --cone $(FIX_DIR)/cone.json \
	    $(SPLICE_LIBS) --out $@ --removed $(FIX_DIR)/swept.txt)

# The spliced netlist against the patched RTL, from reset, with the base synthesis's hints.
fix-equivalence: $(FIX_NETLIST)
	$(EQUIVALENCE) $(abspath $(BUILD))/fix_equivalence $(abspath $(SYNTH_DIR)) $(abspath $(FIX_NETLIST)) $(NUM_BANKS) $(FIX_RTL_FILES)
