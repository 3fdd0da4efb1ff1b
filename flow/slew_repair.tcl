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
# longer or lower than its guides: in run X-S34 two nets laid mostly on M2 and M3 (92.6 um for a 79.7 um
# pin span) left their loads at 137.2 and 128.9 ps at SS, with their drivers already on SLVT. Pins within
# a twentieth of the grade's 120 ps limit (constraints/grade.tcl) are taken too, since sign-off extracts
# the layout again.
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
# The routed wires' parasitics are read again here, after the fillers are gone and the nets are held:
# read only before that, repair_design stopped with EST-0104 (inconsistent parasitics state) at both
# levels of run R-12; read again here, it repaired the slice's two pins (X-S38).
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

# Collect the nets to route again
# A net is routed again where its pins changed or where a cell on it is new, moved or resized.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
if {![dict size $changed]} {
    puts "Slew repair: WARNING repair changed no net, the layout stays as routed"
    exit
}
puts "Slew repair: [dict size $changed] nets to route again"

# Route the changed nets beside the fixed wires, in a session of their own
# The global route gives every net guides. The other nets' guides are cleared, so that the detailed
# router keeps their wires as they are and routes the changed nets alone. The route runs in a session of
# its own (route_again in flow/eco_common.tcl), which reads the written layout, fails where a net with two
# or more pins has no wire, and fills and connects it: counted in this session after its own route, the
# slice of R-12 had 2 such nets, and the layout that the same session wrote had none (X-S38).
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]]} {
        $net clearGuides
    }
}
# The route stops after 10 passes, since a marker against a fixed wire cannot be mended by moving it.
set report $::env(REPORTS_DIR)/5_4_slew_repair_drc.rpt
set repaired $::env(RESULTS_DIR)/5_4_slew_repair.odb
if {[catch {route_again $repaired $report 10} message]} {
    puts "Slew repair: WARNING the route stopped, 5_route.odb stays as routed: $message"
    exit
}
# Markers between two nets that the repair did not route are left out of the guard: their wires are the
# ECO's, whose full route read no marker, and the route beside fixed wires reads markers that the full route
# does not. On a copy of R-12's top (X-T12) it read 34, every one between one of the top's 18 clock nets
# with a non-default rule and a supply or signal net that the repair did not route, where the ECO's route
# of the same wires had read none (E-T9). Sign-off's routing and DRC checks judge the whole layout.
lassign [count_markers_on $report $changed] markers left_out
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
