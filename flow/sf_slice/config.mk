# sf_slice flow settings

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW = $(PROJECT_ROOT)/flow/sf_slice

export PLATFORM = asap7
export DESIGN_NAME = sf_slice
export DESIGN_NICKNAME = sf_slice

# Sources and constraints
# The slice reads only its own modules, so that a change to the top's RTL leaves its synthesis alone.
include $(SLICE_FLOW)/rtl.mk
export VERILOG_FILES = $(SLICE_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/sf_slice.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/stage_setup.tcl

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis
# The first threshold voltage named gives the flops and clock buffers. The stock adder map and the inner
# ABC pass of synth are left out, since both gave slower logic at this clock.
export CORNER = WC
# Logic stays LVT like the flops, since the compare and crossbar paths close only in LVT at SS. The RVT
# library is still read, because the port budgets' driving cell is BUFx2_ASAP7_75t_R, and cells.mk bars
# its cells from synthesis and repair. SLVT is read for repair after the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Corners for repair
# The fakeram has one typical view, which serves both corners under its own derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner for the abstract's third timing view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_caps.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The standard cells fill about a quarter of the space beside the macros. At a density of 0.62 the placer
# packs them into the lower strip and the channel mouths and leaves the upper third of the strip empty, and
# detailed routing does not converge there. A lower density and a site of padding on each side spread them
# over the strip.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
# Repair keeps a fifth of the transition and capacitance limits in hand, which the routed wires take up.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = {clk 0} {clk 1}

# Clock tree, routing and finishing
include $(SLICE_FLOW)/layout.mk
