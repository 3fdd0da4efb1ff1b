# Gerfalcon-SF build

NUM_CORES ?= 4
SIGNOFF ?= signoff

.PHONY: all test ci lint signoff-function signoff-early signoff

all: test

include model/check.mk
include model/model.mk
include tests/bench.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

# Run the project's own tests
test: model-check bench sim-reset4

# Run what CI runs
ci:
	bash scripts/ci.sh

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sf_top rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv))) tb/macros/*.sv tb/cells/*.sv

# Sign off the function of both levels
signoff-function:
	$(SIGNOFF) run signoff/sf_slice.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff-function/sf_slice
	$(SIGNOFF) run signoff/sf_top.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff-function/sf_top

# Hold each level's constraints to its limits before routing
signoff-early: slice-place top-synth
	$(SIGNOFF) run signoff/sf_slice.toml --early $(call flow_results,sf_slice)/3_place.odb -j $(NUM_CORES)
	$(SIGNOFF) run signoff/sf_top.toml --early $(call flow_results,sf_top)/1_2_yosys.v -j $(NUM_CORES)

# Rebuild every level to GDS and sign it off
# The slice is signed off while the top is laid out, on a quarter of the cores. Where the slice's stages
# fail at first, flow-all tries them again and the slice is signed off after it. The top is then signed off
# on every core, since its DRC windows take most of its time and run one to a core, and the own checks and
# the bad-input runs follow, CHECK_THREADS (4) threads to a run. Both sign-off runs and every own check run
# even when one of them fails, and the target fails after.
CHECK_JOBS = $(shell n=$$(( $(NUM_CORES) / 4 )); [ $$n -ge 1 ] || n=1; echo $$n)
SIGNOFF_LOGS = build/signoff-logs
signoff_slice = $(SIGNOFF) run signoff/sf_slice.toml -j $(CHECK_JOBS) --record > $(SIGNOFF_LOGS)/sf_slice.log 2>&1
signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; slice=; \
	if $(MAKE) slice-abstract; then \
	  echo "signoff: sf_slice, log in $(SIGNOFF_LOGS)/sf_slice.log"; \
	  $(signoff_slice) & slice=$$!; \
	else \
	  status=1; \
	fi; \
	$(MAKE) flow-all || status=1; \
	if [ -n "$$slice" ]; then \
	  wait $$slice || status=1; \
	else \
	  echo "signoff: sf_slice, log in $(SIGNOFF_LOGS)/sf_slice.log"; \
	  $(signoff_slice) || status=1; \
	fi; \
	cat $(SIGNOFF_LOGS)/sf_slice.log; \
	echo "signoff: sf_top, log in $(SIGNOFF_LOGS)/sf_top.log"; \
	$(SIGNOFF) run signoff/sf_top.toml -j $(NUM_CORES) --record > $(SIGNOFF_LOGS)/sf_top.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/sf_top.log; \
	$(MAKE) -k -j $(CHECK_JOBS) own-checks sim-reset4 own-checks-bad || status=1; \
	exit $$status
