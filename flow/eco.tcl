# Hold repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc report_slack {label} {
    foreach scene {slow fast} {
        puts [format "ECO %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
}

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack before

# Record every cell's place and every net's pins
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair hold and keep setup
# Only the new and resized cells may move in legalization, so that the rest of the routing stays. The
# margin covers flat timing, which read hold inside a block a few picoseconds worse than the block alone.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
    if {[lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Reroute the nets that changed
# A net is rerouted when its pins changed or one of its cells moved or changed size.
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: [dict size $changed_cells] cells new, moved or resized, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect

# Report and save
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slack after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
