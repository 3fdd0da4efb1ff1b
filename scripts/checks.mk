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

.PHONY: own-checks check-clock-slew check-clock-layers check-clock-tree check-flat-timing check-utilization check-scan-shift

# Run every own check
own-checks: check-utilization check-clock-slew check-clock-layers check-clock-tree check-flat-timing check-scan-shift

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
