# Abstract views of a placed block

# Load one corner
# Each timing view is written with only its own corner loaded, since with several the fast view gets the
# slow corner's clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without port drivers
# write_timing_model adds the clock port's driving cell to every arc, which would hide hold at the top.
set ::sdc_port_drivers 0
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_ROOT)/flow/stage_setup.tcl
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "Abstract: $::env(DESIGN_NAME)_$corner.lib"

# Write the layout view once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
    puts "Abstract: $::env(DESIGN_NAME).lef"
}
