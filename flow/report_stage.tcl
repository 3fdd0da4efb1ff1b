# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Annotate parasitics for the stage
# Placed and clocked stages use placement estimates, the global route its guides, and routed stages the
# extracted SPEF.
if {$stage eq "3_place"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
        read_spef $::env(RESULTS_DIR)/$stage.spef
    } elseif {$stage eq "5_1_grt"} {
        read_guides $::env(RESULTS_DIR)/route.guide
        estimate_parasitics -global_routing
    } elseif {$stage eq "5_route"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
    } else {
        estimate_parasitics -placement
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and area
set cells 0
set buffers 0
set taps 0
set fill 0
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
    } elseif {[$master isFiller]} {
        incr fill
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
puts [format "Cells %d, without buffers %d, taps %d, fill %d" $cells [expr {$cells - $buffers}] $taps $fill]
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.1f x %.1f um" \
    $cell_area $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "Utilization %.1f%% (cells, taps and macros over the core), %.1f%% (cells and taps outside the macros)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]

# Report setup at the slow corner
set report $::env(REPORTS_DIR)/${stage}_setup.rpt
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
puts [format "Hold at fast: WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold.rpt

# Report the clock tree
# Insertion runs from the clk port to each register's clock pin, at each corner.
if {$stage ne "3_place"} {
    foreach scene {slow fast} {
        report_clock_latency -clocks [get_clocks clk] -scenes $scene -digits 1
    }
    set clock_pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set worst 0.0
    set over 0
    foreach name $clock_pins {
        set slew [get_property [get_pins $name] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 60.0} {
            incr over
        }
    }
    puts [format "Clock pins %d, worst slew %.1f ps, %d over 60 ps" [llength $clock_pins] $worst $over]

    # Record the mean register insertion
    # The top balances its own register branch against a slice's pin plus this figure.
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "Register insertion at slow: %.1f to %.1f ps, mean %.1f ps" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    set record [open $::env(RESULTS_DIR)/${stage}_clock_insertion.txt w]
    puts $record [format %.1f $mean]
    close $record
}

# Report routing
if {$stage ne "3_place" && $stage ne "4_cts"} {
    foreach line [split [read [open $::env(LOG_DIR)/5_1_grt.log]] "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+} $line] || [string match "*Total overflow*" $line]} {
            puts "Global route: $line"
        }
    }
    if {$stage ne "5_1_grt"} {
        set markers [llength [regexp -all -inline {violation type} [read [open $::env(REPORTS_DIR)/5_route_drc.rpt]]]]
        puts "Detailed route: $markers markers left"
    }
}

# Check the constraints
check_setup -verbose

# Write the layout for its picture
write_def $::env(RESULTS_DIR)/$stage.def
