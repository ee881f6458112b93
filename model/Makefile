BUILD ?= ../build/model
THREADS ?= 4
MODEL_FAULT ?=
MODEL_SIZE ?= one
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
FAULT_no_taken_compare = 7
FAULT_frozen_owner = 8

# Sizes: keys in the table, keys that lookups and adds carry, source lookups, static adds
SIZE_one = 3 3 3 1
SIZE_two = 5 2 3 1

fault_name = $(if $(MODEL_FAULT),$(MODEL_FAULT),none)
fault_number = $(FAULT_$(fault_name))
size = $(SIZE_$(MODEL_SIZE))
variant = $(BUILD)/fdb_update_$(MODEL_SIZE)_$(fault_name)

.PHONY: model model-one model-fault model-frozen

# One relocation at a time with a refresh and a static add, then two relocations at once,
# then the frozen read owners at the second size.
model:
	$(MAKE) model-one MODEL_SIZE=one
	$(MAKE) model-one MODEL_SIZE=two
	$(MAKE) model-frozen

model-one:
	@test -n "$(fault_number)" || { echo "unknown MODEL_FAULT $(MODEL_FAULT)"; exit 1; }
	@test -n "$(size)" || { echo "unknown MODEL_SIZE $(MODEL_SIZE)"; exit 1; }
	mkdir -p $(BUILD)
	set -- $(size); sed -e 's/^  FAULT: 0;/  FAULT: $(fault_number);/' \
	  -e "s/^  NUM_KEYS: 3;/  NUM_KEYS: $$1;/" -e "s/^  LOOKUP_KEYS: 3;/  LOOKUP_KEYS: $$2;/" \
	  -e "s/^  REQUESTS: 3;/  REQUESTS: $$3;/" -e "s/^  ADDS: 1;/  ADDS: $$4;/" fdb_update.m > $(variant).m; \
	  grep -q "^  FAULT: $(fault_number);" $(variant).m && grep -q "^  NUM_KEYS: $$1;" $(variant).m \
	  && grep -q "^  LOOKUP_KEYS: $$2;" $(variant).m && grep -q "^  REQUESTS: $$3;" $(variant).m \
	  && grep -q "^  ADDS: $$4;" $(variant).m
	rumur $(RUMUR_FLAGS) --output $(variant).c $(variant).m
	cc $(CFLAGS) -o $(variant) $(variant).c
	timeout $(TIME_LIMIT) $(variant) > $(variant).log 2>&1; status=$$?; \
	  grep -A3 -e '^Status' -e 'State Space Explored' $(variant).log; \
	  test $$status -eq 0 && grep -q 'No error found' $(variant).log

# Passes only when the model without the written-row history fails with a counterexample.
model-fault:
	! $(MAKE) model-one MODEL_FAULT=no_history
	grep -q 'learn overwrites a live entry' $(BUILD)/fdb_update_one_no_history.log
	grep -q 'error trace' $(BUILD)/fdb_update_one_no_history.log

# Passes only when the frozen read owners let a restarted slot take the stale return and
# write its key over a live entry. The threads report either of two traces of the race: the
# stale victim read taken as free candidates (learn), or the stale candidate read (relocation).
model-frozen:
	! $(MAKE) model-one MODEL_SIZE=two MODEL_FAULT=frozen_owner
	grep -q -E 'Assertion failed: .*(learn|relocation) overwrites a live entry' $(BUILD)/fdb_update_two_frozen_owner.log
	grep -q 'error trace' $(BUILD)/fdb_update_two_frozen_owner.log
