# ENABLE FAULTS
# Each patch in tests/faults narrows one clock gate enable. The bench must fail
# every copy with that gate's check and pass the unchanged copy.
ENABLE_FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))
ENABLE_FAULT_DIR     := $(RESULTS)/enable_faults
ENABLE_FAULT_JOBS    := 4

.PHONY: enable-faults
enable-faults: check-models
	@test -n "$(ENABLE_FAULT_PATCHES)" || { echo "enable-faults: no patch in tests/faults"; exit 1; }
	python3 scripts/enable_faults.py --patches $(ENABLE_FAULT_PATCHES) --out $(ENABLE_FAULT_DIR) --design $(GRADE_DESIGN) \
	  --simulator '$(call SIM_BENCH_CMD,{files},{top})' --scope '$(SIM_ASSERTION_SCOPE)' \
	  --models $(MACRO_MODELS) --cells $(CELL_MODELS)/*.v --jobs $(ENABLE_FAULT_JOBS)
