# sf_top flow settings

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(PROJECT_ROOT)/flow/sf_top
SLICE_VIEWS = $(WORK_HOME)/results/asap7/sf_slice/base

export PLATFORM = asap7
export DESIGN_NAME = sf_top
export DESIGN_NICKNAME = sf_top

# Sources and constraints
# The slice comes in as its placed abstract, so synthesis takes it from its Liberty view and reads none
# of the slice's own sources.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,sf_pkg.sv sf_sync.sv sf_reset.sv sf_req_queue.sv \
	sf_arbiter.sv sf_crossbar.sv sf_regfile.sv sf_cfg_port.sv sf_top.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/sf_top.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/stage_setup.tcl

# Slice views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/sf_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/sf_slice_slow.lib

# Synthesis
export CORNER = WC
# Logic stays LVT like the flops, since the compare and crossbar paths close only in LVT at SS. The RVT
# library is still read, because the port budgets' driving cell is BUFx2_ASAP7_75t_R, and cells.mk bars
# its cells from synthesis and repair. SLVT is read for repair after the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sf_slice_fast.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pdn_caps.tcl

# Routing layers
# M8 and M9 carry only the supply straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.45
# Repair keeps a fifth of the transition and capacitance limits in hand, which the routed wires take up.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = {clk 16} {clk 17} {clk 18} {cfg_clk 19}
# The top's own clk chains are gated with scan_en at their ports, like the slices' outputs in the RTL.
# The cfg_clk chain is not, since scan_en belongs to clk and would cross into cfg_clk there.
export SCAN_GATE_OUTPUTS = 16 17 18

# Clock tree, routing and finishing
include $(TOP_FLOW)/layout.mk
