BUILD ?= ../build/model
THREADS ?= 4
MODEL_FAULT ?=
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS = -O2 -mcx16 -pthread

# Fault numbers as used by FAULT in fdb_update.m
FAULT_none = 0
FAULT_no_history = 1
FAULT_refresh_no_history = 2
FAULT_relocation_no_history = 3
FAULT_no_cancel = 4
FAULT_short_history = 5
FAULT_no_grant_compare = 6

fault_name = $(if $(MODEL_FAULT),$(MODEL_FAULT),none)
fault_number = $(FAULT_$(fault_name))
variant = $(BUILD)/fdb_update_$(fault_name)

.PHONY: model model-fault

model:
	@test -n "$(fault_number)" || { echo "unknown MODEL_FAULT $(MODEL_FAULT)"; exit 1; }
	mkdir -p $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(fault_number);/' fdb_update.m > $(variant).m
	grep -q '^  FAULT: $(fault_number);' $(variant).m
	rumur $(RUMUR_FLAGS) --output $(variant).c $(variant).m
	cc $(CFLAGS) -o $(variant) $(variant).c
	timeout $(TIME_LIMIT) $(variant) > $(variant).log 2>&1; status=$$?; \
	  grep -A3 -e '^Status' -e 'State Space Explored' $(variant).log; \
	  test $$status -eq 0 && grep -q 'No error found' $(variant).log

# Passes only when the model without the written-row history fails with a counterexample.
model-fault:
	! $(MAKE) model MODEL_FAULT=no_history
	grep -q 'learn overwrites a live entry' $(BUILD)/fdb_update_no_history.log
	grep -q 'error trace' $(BUILD)/fdb_update_no_history.log
