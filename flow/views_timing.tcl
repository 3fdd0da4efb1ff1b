# Hand-off timing views read back

source $::env(PROJECT_ROOT)/scripts/check_common.tcl

set views [check_env VIEWS_DIR]
set level [check_env VIEWS_LEVEL]
set mode [check_env VIEWS_MODE]
set corner [check_env VIEWS_CORNER]
set platform [check_env FLOW_HOME]/platforms/asap7
puts "Views: $level in $mode at $corner, from $views"

# Read the layout views
# The top reads the slice through its abstract only, as an integrator would.
read_lef [check_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [check_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
if {$level eq "sf_top"} {
    read_lef [check_file $views/sf_slice.lef]
} else {
    read_lef [check_file $platform/lef/fakeram7_64x256.lef]
}

# Read the corner's timing views
set slice_library sf_slice_$corner
if {$level eq "sf_top"} {
    read_corner_libraries $corner [list $views/$slice_library.lib]
} else {
    read_corner_libraries $corner
}

# Link the post-route netlist
read_verilog [check_file $views/$level.v]
link_design $level
set block [ord::get_db_block]
puts "Views: $level.v linked, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Match the abstract, its Liberty and the netlist
# Every signal pin of the LEF macro must be a port of the Liberty cell, and every slice instance must take
# the LEF macro, so that a renamed or missing pin in either view stops the read-back.
if {$level eq "sf_top"} {
    set master [[ord::get_db] findMaster sf_slice]
    if {$master eq "NULL" || ![$master isBlock]} {
        check_fail "sf_slice.lef holds no block macro sf_slice"
    }
    set lib_cell [get_lib_cells -quiet $slice_library/sf_slice]
    if {![llength $lib_cell]} {
        check_fail "$slice_library.lib holds no cell sf_slice"
    }
    set signal_pins 0
    set missing {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signal_pins
        if {![llength [get_lib_pins -quiet $slice_library/sf_slice/[$mterm getName]]]} {
            lappend missing [$mterm getName]
        }
    }
    if {[llength $missing]} {
        check_fail "[llength $missing] of the $signal_pins signal pins of sf_slice.lef are missing from $slice_library.lib, for example [lrange $missing 0 2]"
    }
    set arcs [llength [$lib_cell timing_arc_sets]]
    if {!$arcs} {
        check_fail "$slice_library.lib gives sf_slice no timing arcs"
    }
    set slices [get_cells -quiet -filter "ref_name==sf_slice" *]
    if {[llength $slices] != 8} {
        check_fail "the top netlist holds [llength $slices] sf_slice instances, not 8"
    }
    set placed 0
    foreach instance [$block getInsts] {
        if {[$instance getMaster] eq $master} {
            incr placed
        }
    }
    if {$placed != [llength $slices]} {
        check_fail "$placed of [llength $slices] slice instances are linked to the LEF macro sf_slice"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Views: sf_slice.lef macro %.3f x %.3f um, %d signal pins, all in %s.lib, %d timing arc sets" \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] $signal_pins \
        $slice_library $arcs]
    puts "Views: [llength $slices] slice instances linked to the LEF macro and the Liberty cell"
}

# Read the parasitics and the mode's constraints
# The SDC counts port budgets from the mean clock arrival, which needs the tree's wires, and a load that
# it sets is timed wrongly until the parasitics are read again, so the SPEF is read on both sides of it.
# CONSTRAINTS_DIR is cleared so that the SDC sources the copied grade script beside it.
unset -nocomplain ::env(CONSTRAINTS_DIR)
read_mode [check_file $views/${level}_$mode.sdc] [list [check_file $views/$level.spef]]

# Hold the scan flops' SE in shift
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave every gated
# register untimed. The case moves from scan_en onto the scan flops' SE pins, as in the flat timing check.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name==SE"]

    # Time no path from scan_en
    # Sign-off holds scan_en at 1 in shift, so it starts no path there. Freed here, it would reach scan_out
    # through the top's chain output gates on a path that shift never has. The flat timing check does the
    # same.
    set_false_path -from [get_ports scan_en]
}

# Check the annotation
# Unused input ports and the tree builder's dummy loads drive no pin and have no wire, so only a driver
# with loads must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_ports -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
if {[llength $unannotated]} {
    check_fail "$level.spef leaves [llength $unannotated] loaded drivers unannotated, for example [lrange $unannotated 0 2]"
}
puts "Views: $level.spef annotates every driver with a load, and $unloaded drivers without one have no wire"

# Report the clock arrival that the port budgets count from
set clocks [expr {$level eq "sf_top" ? {clk cfg_clk} : {clk}}]
foreach clock $clocks {
    puts [format "Views: mean %s arrival at its registers %.1f ps" $clock [mean_clock_arrival $clock]]
}

# Report slack
# The read-back judges only that the views load and time. Slack is printed for comparison with the run
# records and does not decide the result.
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        check_fail "the timer found no constrained path ($value)"
    }
}
puts [format "Views: %s %s %s setup WNS %.1f ps, hold WNS %.1f ps" $level $mode $corner $setup_wns $hold_wns]
report_checks -path_delay max -format end -group_path_count 3
puts "PASS: $level views read and timed in $mode at $corner"
