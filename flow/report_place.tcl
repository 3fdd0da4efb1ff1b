# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and area
set cells 0
set buffers 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match BUFx* [$master getName]]} {
            incr buffers
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "Cells %d, without buffers %d, taps %d" $cells [expr {$cells - $buffers}] $taps]
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.1f x %.1f um" \
    $cell_area $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "Utilization %.1f%% (cells, taps and macros over the core), %.1f%% (cells and taps outside the macros)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]

# Report setup at the slow corner
set report $::env(REPORTS_DIR)/3_place_setup.rpt
puts [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 3 -sort_by_slack] {
    puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
puts "Worst paths in $report"

# Report hold at the fast corner
puts [format "Hold at fast: WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]

# Check the constraints
check_setup -verbose

# Write the placement for its picture
write_def $::env(RESULTS_DIR)/3_place.def
