# Abstract views of a routed block

# Load one corner
# Each timing view is written with only its own corner loaded, since with several the fast view gets the
# slow corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
set stage 6_final
if {[info exists ::env(ABSTRACT_STAGE)]} {
    set stage $::env(ABSTRACT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without port drivers
# write_timing_model adds the clock port's driving cell to every arc, which would hide hold at the top.
set ::sdc_port_drivers 0
# The views keep the port budgets without the flow's input margin.
set ::sdc_port_margin 0
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PROJECT_ROOT)/flow/stage_setup.tcl
# Annotate the extracted parasitics
# An earlier stage has no SPEF, and its views then rest on placement estimates.
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Abstract: $::env(DESIGN_NAME)_$corner.lib"

# Write the layout view once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    puts "Abstract: $::env(DESIGN_NAME).lef"
}
