# Testbench builds and runs

BENCH_DIR := build/tb
BENCH_RTL ?= rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv))
# The register port crossing checks are bound into the design here only, since the sign-off bench may not
# reach inside it.
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/sf_top_tb.sv tb/checks/sf_port_crossing_check.sv
BENCH_BINARY := $(BENCH_DIR)/verilator/Vsf_top_tb
BENCH_TESTS ?= workload latency sameset evict burst backpressure registers counter reset cfgreset random directed
BENCH_PERIOD ?= 1.111
BENCH_FLAGS ?=

RESET4_DIR := $(BENCH_DIR)/reset4
RESET4_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) tb/sf_reset4_tb.sv

.PHONY: bench bench-build sim-reset4

bench-build: $(BENCH_BINARY)

# Build once with Verilator
$(BENCH_BINARY): $(BENCH_SOURCES) tests/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(notdir $@) with Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module sf_top_tb -O3 -CFLAGS -O1 -j 4 -Mdir $(BENCH_DIR)/verilator -o Vsf_top_tb \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# Run each test; a run passes only on a last line of BENCH PASS, a zero
# exit and no failure, error or assertion message anywhere in its log.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/logs/$$test.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$test $(BENCH_FLAGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf 'bench: %-13s %s in %3d.%01d s' $$test $$verdict $$((ms / 1000)) $$((ms % 1000 / 100)); \
	  grep -h '^FIGURE' $$log | tr '\n' ' ' | sed 's/^/  /'; echo; \
	  if [ $$verdict = FAIL ]; then grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset run with Icarus: no control output may be X or Z
sim-reset4: $(RESET4_SOURCES)
	@mkdir -p $(RESET4_DIR)
	@echo "sim-reset4: building with Icarus"
	@iverilog -g2012 -o $(RESET4_DIR)/sim -s sf_reset4_tb $(RESET4_SOURCES) > $(RESET4_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(RESET4_DIR)/build.log; echo "sim-reset4: build failed, see $(RESET4_DIR)/build.log"; exit 1; }
	@vvp -n $(RESET4_DIR)/sim > $(RESET4_DIR)/run.log 2>&1; status=$$?; \
	cat $(RESET4_DIR)/run.log; \
	last=$$(grep -v -e '^[[:space:]]*$$' -e 'finish called at' $(RESET4_DIR)/run.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(RESET4_DIR)/run.log; then \
	  echo "1 passed, 0 failed"; \
	else \
	  echo "0 passed, 1 failed"; exit 1; \
	fi
