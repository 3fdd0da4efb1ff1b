# Own sign-off checks

CHECK_DIR := build/ownchecks
CHECK_RESULTS ?= build/flow/results/asap7
CHECK_STAGE ?= 6_final
CHECK_LEVELS := sf_slice sf_top
CHECK_MODES := func shift
CHECK_CORNERS := slow fast typ
CHECK_THREADS ?= 4
CHECK_OPENROAD = openroad -exit -no_splash -threads $(CHECK_THREADS)
CHECK_STA = sta -exit -no_splash -threads $(CHECK_THREADS)
CHECK_COMMON = scripts/check_common.tcl

check_db = $(CHECK_RESULTS)/$(1)/base/$(CHECK_STAGE).odb
check_export = $(CHECK_DIR)/export/$(1)/$(CHECK_STAGE)
check_sdc = constraints/$(1)_$(2).sdc $(wildcard constraints/$(1).sdc) constraints/grade.tcl
check_slice_lib = $(if $(filter sf_top,$(1)),$(CHECK_RESULTS)/sf_slice/base/sf_slice_$(2).lib)
check_log = $(CHECK_DIR)/$(1)/$(CHECK_STAGE)

# Log a run and show its own lines
# The tools' info and warning lines go to the log file only.
check_tee = 2>&1 | tee $(1) | { grep -v -e '^\[INFO' -e '^\[WARNING' -e '^Warning' || true; }

# Sum up a check's runs
# A run passes only on a last verdict line of PASS, so a crash or a run that stopped early fails.
check_summary = status=0; for log in $(1); do \
	  verdict=$$(grep -E '^(PASS|FAIL)' $$log | tail -n 1); \
	  [ -n "$$verdict" ] || verdict="FAIL: no verdict, see $$log"; \
	  printf '  %-24s %s\n' $$(basename $$log .log) "$$verdict"; \
	  case "$$verdict" in PASS*) ;; *) status=1 ;; esac; \
	done; exit $$status

.PHONY: own-checks check-floorplan check-clock-slew check-clock-layers check-clock-tree check-flat-timing check-utilization \
	check-scan-shift

# Run every own check
own-checks: check-floorplan check-utilization check-clock-slew check-clock-layers check-clock-tree check-flat-timing \
	check-scan-shift

# Floorplan and scan targets of each placed level
define floorplan_run
$(CHECK_DIR)/floorplan/3_place/$(1).log: $(CHECK_RESULTS)/$(1)/base/2_floorplan.odb $(CHECK_RESULTS)/$(1)/base/3_place.odb \
	flow/$(1)/config.mk scripts/check_floorplan.tcl
	@mkdir -p $$(@D)
	@echo "check-floorplan: $(1)"
	@CHECK_CONFIG=flow/$(1)/config.mk CHECK_FLOORPLAN=$(CHECK_RESULTS)/$(1)/base/2_floorplan.odb \
	  CHECK_PLACED=$(CHECK_RESULTS)/$(1)/base/3_place.odb \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl $(call check_tee,$$@)
endef
FLOORPLAN_LOGS := $(foreach level,$(CHECK_LEVELS),$(CHECK_DIR)/floorplan/3_place/$(level).log)
$(foreach level,$(CHECK_LEVELS),$(eval $(call floorplan_run,$(level))))

check-floorplan: $(FLOORPLAN_LOGS)
	@echo "check-floorplan: 3_place, floorplan and scan targets"
	@$(call check_summary,$^)

# Export a level's netlist and parasitics
$(CHECK_DIR)/export/%/$(CHECK_STAGE)/parasitics.txt: $(CHECK_RESULTS)/%/base/$(CHECK_STAGE).odb scripts/export_level.tcl $(CHECK_COMMON)
	@mkdir -p $(@D)
	@echo "check: exporting $* from $<"
	@CHECK_DB=$< CHECK_OUT=$(@D) CHECK_EXTRA_LIBS="$(call check_slice_lib,$*,typ)" \
	  $(CHECK_OPENROAD) scripts/export_level.tcl > $(@D)/export.log 2>&1 \
	  || { tail -n 20 $(@D)/export.log; echo "check: export of $* failed, see $(@D)/export.log"; exit 1; }
	@grep '^Export:' $(@D)/export.log

# Clock tree slew at every level, mode and corner
define clock_slew_run
$(call check_log,clock_slew)/$(1)-$(2)-$(3).log: $(call check_export,$(1))/parasitics.txt $(call check_slice_lib,$(1),$(3)) \
	$(call check_sdc,$(1),$(2)) scripts/check_clock_slew.tcl $(CHECK_COMMON)
	@mkdir -p $$(@D)
	@echo "check-clock-slew: $(1) in $(2) at $(3)"
	@CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DB=$(call check_db,$(1)) \
	  CHECK_SPEF=$(call check_export,$(1))/parasitics.spef CHECK_SDC=constraints/$(1)_$(2).sdc \
	  CHECK_EXTRA_LIBS="$(call check_slice_lib,$(1),$(3))" \
	  $(CHECK_OPENROAD) scripts/check_clock_slew.tcl $(call check_tee,$$@)
endef
CLOCK_SLEW_LOGS := $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call check_log,clock_slew)/$(level)-$(mode)-$(corner).log)))
$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_slew_run,$(level),$(mode),$(corner))))))

check-clock-slew: $(CLOCK_SLEW_LOGS)
	@echo "check-clock-slew: $(CHECK_STAGE), limit 60 ps"
	@$(call check_summary,$^)

# Clock trunk layers at every level
define clock_layers_run
$(call check_log,clock_layers)/$(1).log: $(call check_db,$(1)) $(call check_sdc,$(1),func) scripts/check_clock_layers.tcl $(CHECK_COMMON)
	@mkdir -p $$(@D)
	@echo "check-clock-layers: $(1)"
	@CHECK_LEVEL=$(1) CHECK_DB=$(call check_db,$(1)) CHECK_SDC=constraints/$(1)_func.sdc \
	  CHECK_EXTRA_LIBS="$(call check_slice_lib,$(1),typ)" \
	  $(CHECK_OPENROAD) scripts/check_clock_layers.tcl $(call check_tee,$$@)
endef
CLOCK_LAYERS_LOGS := $(foreach level,$(CHECK_LEVELS),$(call check_log,clock_layers)/$(level).log)
$(foreach level,$(CHECK_LEVELS),$(eval $(call clock_layers_run,$(level))))

check-clock-layers: $(CLOCK_LAYERS_LOGS)
	@echo "check-clock-layers: $(CHECK_STAGE), trunks on M5-M6 in the slice and M6-M7 at the top"
	@$(call check_summary,$^)

# Flat runs over both levels
FLAT_INPUTS = $(call check_export,sf_top)/parasitics.txt $(call check_export,sf_slice)/parasitics.txt $(CHECK_COMMON)
flat_env = CHECK_TOP_DIR=$(call check_export,sf_top) CHECK_SLICE_DIR=$(call check_export,sf_slice)

# Flat clock tree at every corner
define clock_tree_run
$(call check_log,clock_tree)/$(1).log: $(FLAT_INPUTS) $(call check_sdc,sf_top,func) scripts/check_clock_tree.tcl
	@mkdir -p $$(@D)
	@echo "check-clock-tree: flat at $(1)"
	@CHECK_CORNER=$(1) CHECK_SDC=constraints/sf_top_func.sdc $(flat_env) \
	  $(CHECK_STA) scripts/check_clock_tree.tcl $(call check_tee,$$@)
endef
CLOCK_TREE_LOGS := $(foreach corner,$(CHECK_CORNERS),$(call check_log,clock_tree)/$(corner).log)
$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_tree_run,$(corner))))

check-clock-tree: $(CLOCK_TREE_LOGS)
	@echo "check-clock-tree: $(CHECK_STAGE), skew at most 100 ps, insertion at most 595 ps"
	@$(call check_summary,$^)

# Flat timing at every mode and corner
define flat_timing_run
$(call check_log,flat_timing)/$(1)-$(2).log: $(FLAT_INPUTS) $(call check_sdc,sf_top,$(1)) scripts/check_flat_timing.tcl
	@mkdir -p $$(@D)
	@echo "check-flat-timing: $(1) at $(2)"
	@CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=constraints/sf_top_$(1).sdc $(flat_env) \
	  $(CHECK_STA) scripts/check_flat_timing.tcl 2>&1 | tee $$@ | { grep -E '^(Flat timing|FIGURE|PASS|FAIL)' || true; }
endef
FLAT_TIMING_LOGS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call check_log,flat_timing)/$(mode)-$(corner).log))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_timing_run,$(mode),$(corner)))))

check-flat-timing: $(FLAT_TIMING_LOGS)
	@echo "check-flat-timing: $(CHECK_STAGE), setup and hold slack at least 0"
	@$(call check_summary,$^)

# Slice utilization at floorplan and SLVT share at each level
UTILIZATION_LOG := $(call check_log,utilization)/utilization.log
$(UTILIZATION_LOG): $(CHECK_RESULTS)/sf_slice/base/2_floorplan.odb $(foreach level,$(CHECK_LEVELS),$(call check_db,$(level))) scripts/check_utilization.tcl $(CHECK_COMMON)
	@mkdir -p $(@D)
	@echo "check-utilization: slice floorplan, cells at $(CHECK_STAGE)"
	@CHECK_FLOORPLAN_DB=$(CHECK_RESULTS)/sf_slice/base/2_floorplan.odb CHECK_SLICE_DB=$(call check_db,sf_slice) \
	  CHECK_TOP_DB=$(call check_db,sf_top) $(CHECK_OPENROAD) scripts/check_utilization.tcl $(call check_tee,$@)

check-utilization: $(UTILIZATION_LOG)
	@echo "check-utilization: 54% within 1.5 points, SLVT at most 32%"
	@$(call check_summary,$^)

# Scan shift through every chain of each level
SCAN_SHIFT_MODELS := tb/cells/icg_cells.sv tb/macros/fakeram7_64x256.sv scripts/check_scan_shift.py
$(call check_log,scan_shift)/sf_slice.log: $(call check_export,sf_slice)/parasitics.txt $(SCAN_SHIFT_MODELS)
	@mkdir -p $(@D)
	@echo "check-scan-shift: sf_slice"
	@python3 scripts/check_scan_shift.py --level sf_slice --slice-netlist $(call check_export,sf_slice)/netlist.v \
	  --out $(@D)/sf_slice 2>&1 | tee $@

$(call check_log,scan_shift)/sf_top.log: $(call check_export,sf_top)/parasitics.txt $(call check_export,sf_slice)/parasitics.txt $(SCAN_SHIFT_MODELS)
	@mkdir -p $(@D)
	@echo "check-scan-shift: sf_top with its slices"
	@python3 scripts/check_scan_shift.py --level sf_top --slice-netlist $(call check_export,sf_slice)/netlist.v \
	  --top-netlist $(call check_export,sf_top)/netlist.v --out $(@D)/sf_top 2>&1 | tee $@

check-scan-shift: $(foreach level,$(CHECK_LEVELS),$(call check_log,scan_shift)/$(level).log)
	@echo "check-scan-shift: $(CHECK_STAGE), scan_en at 1, 100 MHz"
	@$(call check_summary,$^)

# Own checks on bad inputs
# Each case links the flow's results of BAD_STAGE, replaces one file with a faulty one made by a script
# in scripts/bad, and runs one check on the copy. The target passes only when every case ends in the
# check's own FAIL verdict. A case that cannot run is reported as such and fails.
BAD_DIR := build/ownbad
BAD_INPUTS ?= $(CHECK_RESULTS)
BAD_STAGE ?= $(CHECK_STAGE)
BAD_RTL ?= rtl
BAD_CASES := floorplan utilization-core utilization-slvt clock-slew clock-layers clock-tree flat-timing scan-shift reset4

bad_results = $(BAD_DIR)/$(1)/results
bad_checks = $(BAD_DIR)/$(1)/checks
bad_make = $(MAKE) --no-print-directory CHECK_DIR=$(call bad_checks,$(1)) CHECK_RESULTS=$(call bad_results,$(1)) CHECK_STAGE=$(BAD_STAGE)

# Copy the inputs and plant one fault
# Arguments: case, level, file, script. Unchanged files are links to the inputs.
define bad_plant
rm -rf $(BAD_DIR)/$(1) && mkdir -p $(call bad_results,$(1))/sf_slice/base $(call bad_results,$(1))/sf_top/base && \
ln -s $(abspath $(BAD_INPUTS))/sf_slice/base/* $(call bad_results,$(1))/sf_slice/base/ && \
ln -s $(abspath $(BAD_INPUTS))/sf_top/base/* $(call bad_results,$(1))/sf_top/base/ && \
rm $(call bad_results,$(1))/$(2)/base/$(3) && \
echo "own-checks-bad: $(1), planting $(notdir $(4)) into $(2) $(3)" && \
( BAD_INPUT=$(BAD_INPUTS)/$(2)/base/$(3) BAD_OUTPUT=$(call bad_results,$(1))/$(2)/base/$(3) \
  $(CHECK_OPENROAD) $(4) > $(BAD_DIR)/$(1)/plant.log 2>&1; status=$$?; grep '^Bad input' $(BAD_DIR)/$(1)/plant.log; exit $$status )
endef

# Record a case's verdict
# Arguments: case, check, bad input, log. The verdict is the last PASS or FAIL line of the check's log.
define bad_record
verdict=$$(grep -E '^(PASS|FAIL)' $(4) 2>/dev/null | tail -n 1); \
[ -n "$$verdict" ] || verdict="none, the check did not run, see $(BAD_DIR)/$(1)"; \
printf '%s\t%s\t%s\n' "$(2)" "$(3)" "$$verdict" > $(BAD_DIR)/$(1)/verdict.txt
endef

.PHONY: own-checks-bad $(addprefix bad-,$(BAD_CASES))

# Run every own check on a bad input
own-checks-bad: $(addprefix bad-,$(BAD_CASES))
	@echo "own-checks-bad: every check must fail on its bad input"
	@status=0; for case in $(BAD_CASES); do \
	  file=$(BAD_DIR)/$$case/verdict.txt; \
	  if [ -f $$file ]; then IFS='	' read -r check input verdict < $$file; else check=$$case; input="?"; verdict="none, no record"; fi; \
	  case "$$verdict" in FAIL*) result=caught ;; PASS*) result=MISSED; status=1 ;; *) result="NOT RUN"; status=1 ;; esac; \
	  printf '  %-7s %-18s %-46s %s\n' "$$result" "$$check" "$$input" "$$verdict"; \
	done; exit $$status

# Top with two links of a gated chain swapped
bad-floorplan:
	@export BAD_CHAIN=16 && $(call bad_plant,floorplan,sf_top,3_place.odb,scripts/bad/swapped_scan_links.tcl) && \
	  $(call bad_make,floorplan) $(call bad_checks,floorplan)/floorplan/3_place/sf_top.log || true
	@$(call bad_record,floorplan,check-floorplan,top chain 16 with two links swapped,$(call bad_checks,floorplan)/floorplan/3_place/sf_top.log)

# Slice floorplan with a larger core
bad-utilization-core:
	@$(call bad_plant,utilization-core,sf_slice,2_floorplan.odb,scripts/bad/core_area.tcl) && \
	  $(call bad_make,utilization-core) $(call bad_checks,utilization-core)/utilization/$(BAD_STAGE)/utilization.log || true
	@$(call bad_record,utilization-core,check-utilization,slice core widened by a quarter,$(call bad_checks,utilization-core)/utilization/$(BAD_STAGE)/utilization.log)

# Slice with SLVT cells
bad-utilization-slvt:
	@$(call bad_plant,utilization-slvt,sf_slice,$(BAD_STAGE).odb,scripts/bad/slvt_cells.tcl) && \
	  $(call bad_make,utilization-slvt) $(call bad_checks,utilization-slvt)/utilization/$(BAD_STAGE)/utilization.log || true
	@$(call bad_record,utilization-slvt,check-utilization,slice LVT cells swapped to SLVT,$(call bad_checks,utilization-slvt)/utilization/$(BAD_STAGE)/utilization.log)

# Slice with a weak clock buffer
bad-clock-slew:
	@$(call bad_plant,clock-slew,sf_slice,$(BAD_STAGE).odb,scripts/bad/weak_clock_buffer.tcl) && \
	  $(call bad_make,clock-slew) $(call bad_checks,clock-slew)/clock_slew/$(BAD_STAGE)/sf_slice-func-typ.log || true
	@$(call bad_record,clock-slew,check-clock-slew,slice clock buffer swapped for HB1xp67,$(call bad_checks,clock-slew)/clock_slew/$(BAD_STAGE)/sf_slice-func-typ.log)

# Slice with a trunk segment on M3
bad-clock-layers:
	@$(call bad_plant,clock-layers,sf_slice,$(BAD_STAGE).odb,scripts/bad/low_clock_trunk.tcl) && \
	  $(call bad_make,clock-layers) $(call bad_checks,clock-layers)/clock_layers/$(BAD_STAGE)/sf_slice.log || true
	@$(call bad_record,clock-layers,check-clock-layers,slice clock trunk with 20 um on M3,$(call bad_checks,clock-layers)/clock_layers/$(BAD_STAGE)/sf_slice.log)

# Top with delay buffers before one slice's clock pin
bad-clock-tree:
	@$(call bad_plant,clock-tree,sf_top,$(BAD_STAGE).odb,scripts/bad/slice_clock_delay.tcl) && \
	  $(call bad_make,clock-tree) $(call bad_checks,clock-tree)/clock_tree/$(BAD_STAGE)/fast.log || true
	@$(call bad_record,clock-tree,check-clock-tree,24 buffers before a slice clock pin,$(call bad_checks,clock-tree)/clock_tree/$(BAD_STAGE)/fast.log)

# Slice with a lengthened data path
bad-flat-timing:
	@$(call bad_plant,flat-timing,sf_slice,$(BAD_STAGE).odb,scripts/bad/long_data_path.tcl) && \
	  $(call bad_make,flat-timing) $(call bad_checks,flat-timing)/flat_timing/$(BAD_STAGE)/func-typ.log || true
	@$(call bad_record,flat-timing,check-flat-timing,100 buffers before a slice register,$(call bad_checks,flat-timing)/flat_timing/$(BAD_STAGE)/func-typ.log)

# Slice with two scan links swapped
bad-scan-shift:
	@$(call bad_plant,scan-shift,sf_slice,$(BAD_STAGE).odb,scripts/bad/swapped_scan_links.tcl) && \
	  $(call bad_make,scan-shift) $(call bad_checks,scan-shift)/scan_shift/$(BAD_STAGE)/sf_slice.log || true
	@$(call bad_record,scan-shift,check-scan-shift,slice chain 0 with two links swapped,$(call bad_checks,scan-shift)/scan_shift/$(BAD_STAGE)/sf_slice.log)

# RTL with an unreset result valid
# The bench's own last line is its verdict, so BENCH PASS and BENCH FAIL are read as PASS and FAIL.
bad-reset4:
	@rm -rf $(BAD_DIR)/reset4 && mkdir -p $(BAD_DIR)/reset4
	@echo "own-checks-bad: reset4, planting unreset_result_valid.py into a copy of $(BAD_RTL)"
	@python3 scripts/bad/unreset_result_valid.py $(BAD_RTL) $(BAD_DIR)/reset4/rtl && \
	  rtl=$(BAD_DIR)/reset4/rtl && \
	  $(MAKE) --no-print-directory sim-reset4 RESET4_DIR=$(BAD_DIR)/reset4/sim \
	    BENCH_RTL="$$rtl/sf_pkg.sv $$(ls $$rtl/*.sv | grep -v '/sf_pkg.sv$$' | tr '\n' ' ')" | sed -n '1,12p' || true
	@grep -E '^BENCH (PASS|FAIL)' $(BAD_DIR)/reset4/sim/run.log 2>/dev/null | tail -n 1 | sed 's/^BENCH //' > $(BAD_DIR)/reset4/verdict.log || true
	@$(call bad_record,reset4,sim-reset4,result queue valid without reset,$(BAD_DIR)/reset4/verdict.log)
