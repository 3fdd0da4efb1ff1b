# Implementation flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps
PYTHON_EXE ?= python3

include $(FLOW_ROOT)/flow/cells.mk

# Run ORFS on one level
# A second argument marks the stages before the clock tree, which keep SLVT out.
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(if $(2),$(FLOW_DONT_USE_EARLY),$(FLOW_DONT_USE))'

flow_results = $(FLOW_WORK)/results/asap7/$(1)/base
flow_logs = $(FLOW_WORK)/logs/asap7/$(1)/base
flow_reports = $(FLOW_WORK)/reports/asap7/$(1)/base

# Draw a placed level
FLOW_CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
flow_image = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PYTHON_EXE) $(FLOW_ROOT)/flow/layout_image.py \
	$(call flow_results,$(1))/3_place.def $(call flow_reports,$(1))/3_place.png $(FLOW_CELL_LEFS) $(2)

# Report a level after a stage
flow_report = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_stage.tcl \
	RUN_LOG_NAME_STEM=$(2)_report REPORT_STAGE=$(2)

# Draw a routed level
flow_routed_image = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LAYOUT_ROUTING=1 $(PYTHON_EXE) \
	$(FLOW_ROOT)/flow/layout_image.py $(call flow_results,$(1))/6_final.def $(call flow_reports,$(1))/6_final.png \
	$(FLOW_CELL_LEFS) $(2)

# Inputs of each stage
FLOW_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
PROJECT_ROOT ?= $(FLOW_ROOT)
include $(FLOW_ROOT)/flow/sf_slice/rtl.mk
SLICE_CONSTRAINTS = $(wildcard $(FLOW_ROOT)/constraints/sf_slice*.sdc) $(FLOW_ROOT)/constraints/grade.tcl
TOP_CONSTRAINTS = $(wildcard $(FLOW_ROOT)/constraints/sf_top*.sdc) $(FLOW_ROOT)/constraints/grade.tcl
# The recipes here, the stage reports and the pictures are left out of the hashes, so that a new target or
# report rebuilds nothing. The settings that shape every stage's result stand in cells.mk.
FLOW_COMMON = $(FLOW_ROOT)/flow/cells.mk $(FLOW_ROOT)/flow/stage_setup.tcl
SLICE_SYNTH_INPUTS = $(SLICE_RTL_FILES) $(SLICE_CONSTRAINTS) $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/config.mk \
	$(FLOW_ROOT)/flow/sf_slice/rtl.mk
SLICE_FLOORPLAN_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/config.mk $(FLOW_ROOT)/flow/scan_swap.tcl \
	$(FLOW_ROOT)/flow/pdn_caps.tcl \
	$(addprefix $(FLOW_ROOT)/flow/sf_slice/,floorplan.tcl pins.tcl macros.tcl pdn.tcl)
SLICE_PLACE_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/config.mk $(FLOW_ROOT)/flow/scan_stitch.tcl
SLICE_CTS_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/layout.mk $(FLOW_ROOT)/flow/sf_slice/clock.tcl \
	$(FLOW_ROOT)/flow/clock_repair.tcl
SLICE_GRT_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/layout.mk $(FLOW_ROOT)/flow/route_layers.tcl
TRUNK_INPUTS = $(FLOW_ROOT)/flow/trunk_route.tcl $(FLOW_ROOT)/flow/route_layers.tcl $(FLOW_ROOT)/scripts/check_common.tcl
SLICE_TRUNK_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/layout.mk $(TRUNK_INPUTS)
SLICE_ROUTE_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/layout.mk $(FLOW_ROOT)/flow/detail_route_trunk.tcl
SLICE_ECO_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/layout.mk $(FLOW_ROOT)/flow/eco.tcl \
	$(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/slew_repair.tcl $(FLOW_ROOT)/flow/port_repair.tcl \
	$(FLOW_ROOT)/flow/port_check.tcl $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/route_again.tcl \
	$(FLOW_ROOT)/flow/route_layers.tcl $(FLOW_ROOT)/flow/vt_swap.tcl $(FLOW_ROOT)/flow/typ_corner.tcl \
	$(FLOW_ROOT)/scripts/check_common.tcl
SLICE_FINAL_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/layout.mk
SLICE_ABSTRACT_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_slice/config.mk $(FLOW_ROOT)/flow/abstract.tcl
TOP_CTS_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/layout.mk $(FLOW_ROOT)/flow/sf_top/clock.tcl \
	$(FLOW_ROOT)/flow/sf_top/clock_balance.tcl $(FLOW_ROOT)/flow/clock_repair.tcl
TOP_GRT_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/layout.mk $(FLOW_ROOT)/flow/route_layers.tcl
TOP_TRUNK_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/layout.mk $(TRUNK_INPUTS)
TOP_ROUTE_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/layout.mk $(FLOW_ROOT)/flow/route_layers.tcl \
	$(FLOW_ROOT)/flow/detail_route_trunk.tcl
TOP_ECO_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/layout.mk $(FLOW_ROOT)/flow/eco.tcl \
	$(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/slew_repair.tcl $(FLOW_ROOT)/flow/port_repair.tcl \
	$(FLOW_ROOT)/flow/port_check.tcl $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/route_again.tcl \
	$(FLOW_ROOT)/flow/route_layers.tcl $(FLOW_ROOT)/flow/vt_swap.tcl $(FLOW_ROOT)/flow/typ_corner.tcl \
	$(FLOW_ROOT)/scripts/check_common.tcl
TOP_FINAL_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/layout.mk
TOP_SYNTH_INPUTS = $(FLOW_RTL) $(TOP_CONSTRAINTS) $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/config.mk
TOP_FLOORPLAN_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/config.mk $(FLOW_ROOT)/flow/scan_swap.tcl \
	$(FLOW_ROOT)/flow/pdn_caps.tcl \
	$(addprefix $(FLOW_ROOT)/flow/sf_top/,plan.tcl floorplan.tcl pins.tcl macros.tcl pdn.tcl)
TOP_PLACE_INPUTS = $(FLOW_COMMON) $(FLOW_ROOT)/flow/sf_top/config.mk $(FLOW_ROOT)/flow/scan_stitch.tcl

# Hash a stage's inputs
# A stage's hash file is rewritten only when the hash changes, so make redoes the stage on a change of
# content and never on a new date alone.
define flow_hash
$(FLOW_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@cd $(FLOW_ROOT) && sha256sum $$(patsubst $(FLOW_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Flow: inputs of $(1) changed"; fi
endef

$(eval $(call flow_hash,slice-synth,$(SLICE_SYNTH_INPUTS)))
$(eval $(call flow_hash,slice-floorplan,$(SLICE_FLOORPLAN_INPUTS)))
$(eval $(call flow_hash,slice-place,$(SLICE_PLACE_INPUTS)))
$(eval $(call flow_hash,slice-cts,$(SLICE_CTS_INPUTS)))
$(eval $(call flow_hash,slice-grt,$(SLICE_GRT_INPUTS)))
$(eval $(call flow_hash,slice-trunk,$(SLICE_TRUNK_INPUTS)))
$(eval $(call flow_hash,slice-route,$(SLICE_ROUTE_INPUTS)))
$(eval $(call flow_hash,slice-eco,$(SLICE_ECO_INPUTS)))
$(eval $(call flow_hash,slice-final,$(SLICE_FINAL_INPUTS)))
$(eval $(call flow_hash,slice-abstract,$(SLICE_ABSTRACT_INPUTS)))
$(eval $(call flow_hash,top-synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call flow_hash,top-floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call flow_hash,top-place,$(TOP_PLACE_INPUTS)))
$(eval $(call flow_hash,top-cts,$(TOP_CTS_INPUTS)))
$(eval $(call flow_hash,top-grt,$(TOP_GRT_INPUTS)))
$(eval $(call flow_hash,top-trunk,$(TOP_TRUNK_INPUTS)))
$(eval $(call flow_hash,top-route,$(TOP_ROUTE_INPUTS)))
$(eval $(call flow_hash,top-eco,$(TOP_ECO_INPUTS)))
$(eval $(call flow_hash,top-final,$(TOP_FINAL_INPUTS)))

# Repair after routing
# The ECO of flow/eco.tcl runs between detailed routing and the final stage. It repairs transition,
# capacitance, hold and setup on the routed database and routes the whole layout again in detail from the
# global routes, since an incremental route of the changed nets stalls. Transitions still over
# the limit after that route are repaired on the routed layout by flow/slew_repair.tcl, which routes only
# the nets it changes. FLOW_ECO= (empty) leaves the ECO out.
FLOW_ECO ?= 1
FLOW_LAST_ROUTE = $(if $(FLOW_ECO),eco,route)

# Slice stages
$(FLOW_STAMPS)/slice-synth.done: $(FLOW_STAMPS)/slice-synth.hash
	$(call flow_orfs,sf_slice,early) clean_synth
	$(call flow_orfs,sf_slice,early) synth
	@touch $@

$(FLOW_STAMPS)/slice-floorplan.done: $(FLOW_STAMPS)/slice-floorplan.hash $(FLOW_STAMPS)/slice-synth.done
	$(call flow_orfs,sf_slice,early) do-floorplan
	@touch $@

$(FLOW_STAMPS)/slice-place.done: $(FLOW_STAMPS)/slice-place.hash $(FLOW_STAMPS)/slice-floorplan.done
	$(call flow_orfs,sf_slice,early) do-place
	$(call flow_report,sf_slice,3_place)
	$(call flow_image,sf_slice,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef)
	@touch $@

$(FLOW_STAMPS)/slice-cts.done: $(FLOW_STAMPS)/slice-cts.hash $(FLOW_STAMPS)/slice-place.done
	$(call flow_orfs,sf_slice) do-cts
	$(call flow_report,sf_slice,4_cts)
	@touch $@

$(FLOW_STAMPS)/slice-grt.done: $(FLOW_STAMPS)/slice-grt.hash $(FLOW_STAMPS)/slice-cts.done
	$(call flow_orfs,sf_slice) do-grt
	$(call flow_report,sf_slice,5_1_grt)
	@touch $@

# The clock trunk is routed alone ahead of the detailed route (flow/trunk_route.tcl), which then reads its
# database.
$(FLOW_STAMPS)/slice-trunk.done: $(FLOW_STAMPS)/slice-trunk.hash $(FLOW_STAMPS)/slice-grt.done
	$(call flow_orfs,sf_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk
	@touch $@

$(FLOW_STAMPS)/slice-route.done: $(FLOW_STAMPS)/slice-route.hash $(FLOW_STAMPS)/slice-trunk.done
	$(call flow_orfs,sf_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/detail_route_trunk.tcl RUN_LOG_NAME_STEM=5_2_route
	$(call flow_orfs,sf_slice) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_report,sf_slice,5_route)
	@touch $@

$(FLOW_STAMPS)/slice-eco.done: $(FLOW_STAMPS)/slice-eco.hash $(FLOW_STAMPS)/slice-route.done
	$(call flow_orfs,sf_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call flow_report,sf_slice,5_route)
	@touch $@

$(FLOW_STAMPS)/slice-final.done: $(FLOW_STAMPS)/slice-final.hash $(FLOW_STAMPS)/slice-$(FLOW_LAST_ROUTE).done
	$(call flow_orfs,sf_slice) do-finish
	$(call flow_orfs,sf_slice) do-gds
	$(call flow_report,sf_slice,6_final)
	$(call flow_routed_image,sf_slice,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef)
	@touch $@

$(FLOW_STAMPS)/slice-abstract.done: $(FLOW_STAMPS)/slice-abstract.hash $(FLOW_STAMPS)/slice-final.done
	$(foreach corner,slow fast typ,$(call flow_orfs,sf_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) &&) true
	@touch $@

# Slice views for the top
# TOP_SLICE_VIEWS = grt builds the top's floorplan, placement and clock tree on views written from the
# slice's global route, so that the top can start while the slice is in detailed routing. The top's ECO and
# final stages then read whatever views the slice has by then. A release build keeps the default, final.
TOP_SLICE_VIEWS ?= final
ifeq ($(TOP_SLICE_VIEWS),grt)
TOP_VIEWS_DONE = $(FLOW_STAMPS)/slice-abstract-grt.done
TOP_CTS_VIEWS = SLICE_CLOCK_INSERTION_FILE=$(call flow_results,sf_slice)/5_1_grt_clock_insertion.txt
else
TOP_VIEWS_DONE = $(FLOW_STAMPS)/slice-abstract.done
TOP_CTS_VIEWS =
endif

$(FLOW_STAMPS)/slice-abstract-grt.done: $(FLOW_STAMPS)/slice-abstract.hash $(FLOW_STAMPS)/slice-grt.done
	$(foreach corner,slow fast typ,$(call flow_orfs,sf_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_grt_$(corner) ABSTRACT_STAGE=5_1_grt ABSTRACT_CORNER=$(corner) &&) true
	@touch $@

# Top stages
# Synthesis needs only the slice's pins and arcs, so where no views exist yet it writes them from the placed
# slice, and CI synthesizes the top without routing the slice. The top's floorplan waits for the routed views.
$(FLOW_STAMPS)/top-synth.done: $(FLOW_STAMPS)/top-synth.hash $(FLOW_STAMPS)/slice-place.done
	@if [ ! -f $(call flow_results,sf_slice)/sf_slice_slow.lib ]; then \
	  echo "Flow: no slice views yet, writing them from the placed slice"; \
	  $(foreach corner,slow fast typ,$(call flow_orfs,sf_slice) run RUN_SCRIPT=$(FLOW_ROOT)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_placed_$(corner) ABSTRACT_STAGE=3_place ABSTRACT_CORNER=$(corner) &&) true; \
	fi
	$(call flow_orfs,sf_top,early) clean_synth
	$(call flow_orfs,sf_top,early) synth
	@touch $@

# The synthesized database holds the slice's abstract that synthesis read, so it is written again from the
# netlist with the views that the floorplan is built on.
$(FLOW_STAMPS)/top-floorplan.done: $(FLOW_STAMPS)/top-floorplan.hash $(FLOW_STAMPS)/top-synth.done $(TOP_VIEWS_DONE)
	$(call flow_orfs,sf_top,early) do-1_synth do-floorplan
	@touch $@

$(FLOW_STAMPS)/top-place.done: $(FLOW_STAMPS)/top-place.hash $(FLOW_STAMPS)/top-floorplan.done
	$(call flow_orfs,sf_top,early) do-place
	$(call flow_report,sf_top,3_place)
	$(call flow_image,sf_top,$(call flow_results,sf_slice)/sf_slice.lef)
	@touch $@

$(FLOW_STAMPS)/top-cts.done: $(FLOW_STAMPS)/top-cts.hash $(FLOW_STAMPS)/top-place.done
	$(call flow_orfs,sf_top) $(TOP_CTS_VIEWS) do-cts
	$(call flow_report,sf_top,4_cts)
	@touch $@

$(FLOW_STAMPS)/top-grt.done: $(FLOW_STAMPS)/top-grt.hash $(FLOW_STAMPS)/top-cts.done
	$(call flow_orfs,sf_top) do-grt
	$(call flow_report,sf_top,5_1_grt)
	@touch $@

# The clock trunk is routed alone ahead of the detailed route (flow/trunk_route.tcl), which then reads its
# database.
$(FLOW_STAMPS)/top-trunk.done: $(FLOW_STAMPS)/top-trunk.hash $(FLOW_STAMPS)/top-grt.done
	$(call flow_orfs,sf_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk
	@touch $@

$(FLOW_STAMPS)/top-route.done: $(FLOW_STAMPS)/top-route.hash $(FLOW_STAMPS)/top-trunk.done
	$(call flow_orfs,sf_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/detail_route_trunk.tcl RUN_LOG_NAME_STEM=5_2_route
	$(call flow_orfs,sf_top) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_report,sf_top,5_route)
	@touch $@

$(FLOW_STAMPS)/top-eco.done: $(FLOW_STAMPS)/top-eco.hash $(FLOW_STAMPS)/top-route.done
	$(call flow_orfs,sf_top) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call flow_report,sf_top,5_route)
	@touch $@

$(FLOW_STAMPS)/top-final.done: $(FLOW_STAMPS)/top-final.hash $(FLOW_STAMPS)/top-$(FLOW_LAST_ROUTE).done
	$(call flow_orfs,sf_top) do-finish
	$(call flow_orfs,sf_top) do-gds
	$(call flow_report,sf_top,6_final)
	$(call flow_routed_image,sf_top,$(call flow_results,sf_slice)/sf_slice.lef)
	@touch $@

# Write the top's supply feed points for sign-off
# The points follow the top's M9 straps, so they are written again whenever the floorplan changes.
signoff/sf_top_bumps.toml: $(FLOW_STAMPS)/top-floorplan.done $(FLOW_ROOT)/flow/sf_top/bumps.tcl
	BUMPS_DB=$(call flow_results,sf_top)/2_floorplan.odb BUMPS_OUT=$@ \
		openroad -exit -no_splash -threads 1 $(FLOW_ROOT)/flow/sf_top/bumps.tcl

# Build every level to GDS
# The slice's routed views come first, since the top is synthesized, placed and timed against them.
.PHONY: flow-all
flow-all: slice-abstract top-final signoff/sf_top_bumps.toml

# Check a placed level against its floorplan and scan targets
flow_check = CHECK_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	CHECK_FLOORPLAN=$(call flow_results,$(1))/2_floorplan.odb \
	CHECK_PLACED=$(call flow_results,$(1))/3_place.odb \
	openroad -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

.PHONY: slice-check top-check
slice-check: $(FLOW_STAMPS)/slice-place.done
	$(call flow_check,sf_slice)

top-check: $(FLOW_STAMPS)/top-place.done
	$(call flow_check,sf_top)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-trunk slice-route slice-eco slice-final slice-abstract
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-trunk top-route top-eco top-final
slice-synth slice-floorplan slice-place slice-cts slice-grt slice-trunk slice-route slice-eco slice-final slice-abstract: %: $(FLOW_STAMPS)/%.done
top-synth top-floorplan top-place top-cts top-grt top-trunk top-route top-eco top-final: %: $(FLOW_STAMPS)/%.done

.PHONY: FORCE
FORCE:
