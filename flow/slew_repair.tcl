# Transition repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

source $::env(PROJECT_ROOT)/flow/typ_corner.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start [clock seconds]

proc worst {scene path_delay} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $path_delay]
}

proc report_slack {label} {
    foreach scene $::env(CORNERS) {
        puts [format "Slew repair %s at %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $scene \
            [worst $scene max] [worst $scene min]]
    }
}

# List the data pins over a transition
# The ECO repairs transitions on its global route's estimate, and its detailed route can still lay a net
# longer or on lower layers than its guides. Pins within a twentieth of the grade's 120 ps limit
# (constraints/grade.tcl) are taken too, since sign-off extracts the layout again.
set slew_limit 120.0
set slew_floor [expr {0.95 * $slew_limit}]
proc slow_pins {floor} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $floor} {
                lappend found [list [get_full_name $pin] $slew [$iterm getNet]]
            }
        }
    }
    return $found
}

# Annotate the routed wires
# The threshold voltage swap after the ECO keeps every cell's layout, so the ECO's extraction holds.
estimate_parasitics -placement
foreach scene $::env(CORNERS) {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_slack before
set slow [slow_pins $slew_floor]
foreach entry $slow {
    puts [format "Slew repair: %s at %.1f ps" {*}[lrange $entry 0 1]]
}
if {![llength $slow]} {
    puts "Slew repair: no data pin over $slew_floor ps at SS, the layout stays as routed"
    exit
}
set setup_before [worst slow max]
set hold_fast_before [worst fast min]
set hold_typ_before [worst typ min]

# Repair the slow nets alone
# Every other signal net is held with dont_touch, so that repair buffers or resizes only the nets over the
# floor and the rest of the routed layout stays as it is.
set slow_nets [dict create]
foreach entry $slow {
    set net [lindex $entry 2]
    dict set slow_nets [$net getName] $net
}
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $slow_nets [$net getName]] || [$net isDoNotTouch]} continue
    lappend held $net
}
set places [record_places]
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
remove_fillers
foreach net $held {
    $net setDoNotTouch 1
}
# The routed wires' parasitics are read again once the fillers are gone and the nets are held, since
# repair_design stops with EST-0104 (inconsistent parasitics state) on those read before.
estimate_parasitics -placement
foreach scene $::env(CORNERS) {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco_after.spef
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
foreach net $held {
    $net setDoNotTouch 0
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize_new_cells $places
report_slack "after repair, on estimates for the changed nets"

# Route the nets that the repair changed beside the fixed wires (route_changed in flow/eco_common.tcl)
set changed [changed_nets $places $pins_before]
if {![dict size $changed]} {
    puts "Slew repair: WARNING repair changed no net, the layout stays as routed"
    exit
}
puts "Slew repair: [dict size $changed] nets to route again"
set report $::env(REPORTS_DIR)/5_4_slew_repair_drc.rpt
set repaired $::env(RESULTS_DIR)/5_4_slew_repair.odb
if {[catch {route_changed $changed $repaired $report} result]} {
    puts "Slew repair: WARNING the route stopped, 5_route.odb stays as routed: $result"
    exit
}
lassign $result markers left_out
# Markers between two nets that the repair did not route are left out of the guard: their wires are the
# ECO's, whose full route read no marker, and a route beside fixed wires reads markers between the clock
# nets with a non-default rule and their neighbours that a full route does not. Sign-off's routing and DRC
# checks judge the whole layout.
if {$left_out} {
    puts "Slew repair: $left_out markers between nets that the repair did not route, left to sign-off"
}

# Extract
read_extracted $repaired $::env(RESULTS_DIR)/5_4_slew_repair.spef
report_slack after
set left [slow_pins $slew_limit]
foreach entry $left {
    puts [format "Slew repair: %s still at %.1f ps" {*}[lrange $entry 0 1]]
}

# Keep the repair only where it is clean and costs no slack
set setup_after [worst slow max]
set hold_ok [expr {[worst fast min] >= min(0.0, $hold_fast_before) && [worst typ min] >= min(0.0, $hold_typ_before)}]
if {$markers || [llength $left] || !$hold_ok || $setup_after < min(0.0, $setup_before)} {
    puts "Slew repair: WARNING repair left $markers markers, [llength $left] pins over\
        $slew_limit ps, setup WNS [format %.1f $setup_after] ps; 5_route.odb stays as routed"
    exit
}
file copy -force $repaired $::env(RESULTS_DIR)/5_route.odb
puts "Slew repair: [llength $slow] pins over $slew_floor ps repaired on [dict size $changed] nets routed again,\
    0 markers on them, setup WNS [format %.1f $setup_after] ps, [expr {([clock seconds] - $start) / 60.0}] minutes"
