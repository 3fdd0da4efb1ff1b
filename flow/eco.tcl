# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

source $::env(PROJECT_ROOT)/flow/typ_corner.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start [clock seconds]

# Keep the clock trunk
# The trunk was routed on its own layers by the trunk route stage (flow/trunk_route.tcl). The ECO's
# route keeps its wires: they are not taken away, and their guides are cleared ahead of the detailed
# route, which then leaves a net without guides as it is. Before this, the ECO's full route added about a
# quarter to the trunk's low wire (run R-8). The repairs do not touch clock nets. A level that leaves its
# trunk to the detailed route (TRUNK_ROUTE 0) has its trunk routed again here with the rest, as before.
source $::env(PROJECT_ROOT)/scripts/check_common.tcl
set trunk {}
if {$::env(TRUNK_ROUTE)} {
    set trunk [clock_trunk_nets $block]
}
set trunk_names [dict create]
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    list [$wire length] [$wire count]
}
foreach net $trunk {
    dict set trunk_names [$net getName] [wire_signature $net]
}
puts "ECO: [llength $trunk] trunk nets keep their wires"

proc report_slack {label} {
    foreach scene $::env(CORNERS) {
        puts [format "ECO %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]]]
    }
}

# Annotate the routed wires
# Placement estimates are set as the source first and the SPEF read over them, so that every unchanged net
# keeps its extracted parasitics while a net that repair changes is estimated again. With no source set,
# a net that a new buffer made had its pins' load only (run X-S13), and buffers sized for that drove 60 to
# 90 um of wire in the routed slice (run S-S5).
estimate_parasitics -placement
read_extracted $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before.spef
report_slack before

# Record every cell's place and every net's pins
set places [record_places]
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
remove_fillers

# Margins
# The whole layout is routed again after repair, which moved slack by up to 7 ps elsewhere on this kit, so
# setup and hold are repaired to a margin above that, and transition and capacitance keep the flow's margin.
set eco_margin 10

# Repair transition and capacitance
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
report_slack "after design repair"

# Repair hold at the fast and typical corners
# The margin also covers flat timing, which read hold inside a block a few picoseconds worse than the
# block's own timing did.
repair_timing -hold -hold_margin $eco_margin -setup_margin 0 -verbose
report_slack "after hold repair"

# Repair setup at the slow corner
repair_timing -setup -setup_margin $eco_margin -repair_tns $::env(TNS_END_PERCENT) -verbose
report_slack "after setup repair"

# Mend hold that setup repair took
repair_timing -hold -hold_margin $eco_margin -setup_margin 0 -verbose
report_slack "after repair"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize_new_cells $places

# Count what changed
# A cell swapped to another threshold voltage in place keeps its layout, since the flavours share one.
proc layout_of {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set changed_cells 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $places $name]} {
        incr changed_cells
        continue
    }
    if {[dict get $places $name] eq $now} continue
    lassign [dict get $places $name] x y master
    if {$x == [lindex $now 0] && $y == [lindex $now 1] && [layout_of $master] eq [layout_of [lindex $now 2]]} {
        incr swapped
    } else {
        incr changed_cells
    }
}
set changed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        incr changed_nets
    }
}
puts "ECO: $changed_cells cells new, moved or resized, $swapped swapped to another threshold voltage in place,\
    $changed_nets nets with new pins"

# Route every net again
# An incremental detailed route of the changed nets beside the old wires stalled at a few tens of markers
# (run E-S2), and stopped with DRT-1231 on the top. The incremental global route stopped setup repair
# with GRT-0703 once changed nets were estimated (run X-S9). So the repaired layout is routed globally
# from scratch, every signal wire is taken away, and the router routes the whole layout again, as the
# routing stages do.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $trunk_names [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$route_args -allow_congestion

# Repair on the new global route
# The new global route lays some long nets out at up to two and a half times their first route's length
# (F-S5: net17974 81.0 um in the first route and 181.3 um after this one, for 75.7 um of pin span), which
# the repair above, reading the first route's extraction, could not see: sign-off found 54 pins over the
# transition limit (S-S8). So the layout is repaired again on the new route's estimate, as the global route
# stage does, and the nets that this changes are routed again incrementally. One round left 3 pins over
# (129.4 ps at worst), on nets that the round itself made and that its incremental route then laid out at
# nearly twice their pin span (net18953: 124.3 um for 68 um), so rounds repeat, up to four, until a round
# changes nothing on the route that the last round left. Transition repair alone took setup from +10.2 to
# -105.2 ps in run R-5 (whose slice then failed sign-off at -40.0 ps after the swap) and to -27.5 ps in run
# R-3, since it buffers the long nets without timing them. So each round repairs setup at the slow corner
# first, then hold at the fast and typical corners, and transitions and capacitance last, so that a round's
# last repair is the one against the transition limit.
proc repair_on_route {round margin} {
    estimate_parasitics -global_routing
    set before [record_places]
    repair_timing -setup -setup_margin $margin -repair_tns $::env(TNS_END_PERCENT) -verbose
    repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    if {[record_places] eq $before} {
        puts "ECO: repair round $round on the new global route changed nothing"
        return 0
    }
    global_route -start_incremental
    legalize_new_cells $before
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion_repair.rpt
    puts "ECO: repair round $round on the new global route:\
        [expr {[dict size [record_places]] - [dict size $before]}] cells added"
    report_slack "after repair round $round on the new global route"
    return 1
}
set places [record_places]
estimate_parasitics -global_routing
report_slack "on the new global route"
for {set round 1} {$round <= 4} {incr round} {
    if {![repair_on_route $round $eco_margin]} break
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
        incr added
    }
}
puts "ECO: $added cells added by repair on the new global route"
estimate_parasitics -global_routing
report_slack "after repair on the new global route"
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
# The route stops after 24 passes: the markers that stood beyond that in run X-S36 (3 from about the 15th
# pass to the 49th) were against power via stacks, which the router cannot move. Those stacks are then
# taken away and the layout is routed again from its wires in a session of its own, which mends what is
# left in a few passes, and fills and connects it.
set route_passes 24
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    set route_passes [expr {min($route_passes, $::env(DETAILED_ROUTE_END_ITERATION))}]
}
foreach net $trunk {
    $net clearGuides
}
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $report -verbose 1 -droute_end_iter $route_passes
set markers [count_markers $report]
puts "ECO: $markers markers after $route_passes passes"
set routed_again 0
if {$markers && [remove_marked_power_vias $report]} {
    file copy -force $report $::env(REPORTS_DIR)/5_4_eco_drc_first.rpt
    route_again $::env(RESULTS_DIR)/5_4_eco_again.odb $report 16
    set routed_again 1
}
set moved {}
foreach net $trunk {
    if {[wire_signature $net] ne [dict get $trunk_names [$net getName]]} {
        lappend moved [$net getName]
    }
}
puts "ECO: [expr {[llength $trunk] - [llength $moved]}] of [llength $trunk] trunk nets kept their wires\
    through the route[expr {[llength $moved] ? ", changed: [lrange $moved 0 4]" : ""}]"
set markers [count_markers $report]

# Fill, connect and save
# The layout is written ahead of extraction, which rewrites the wires. A layout routed again is the one
# that its own session wrote; this session's netlist is the same, so its extraction reads here.
if {$routed_again} {
    file copy -force $::env(RESULTS_DIR)/5_4_eco_again.odb $::env(RESULTS_DIR)/5_route.odb
} else {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
read_extracted $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
report_slack after
puts "ECO: $markers markers left, [expr {([clock seconds] - $start) / 60.0}] minutes"

# Swap threshold voltages on the routed layout
# The second route moves setup by tens of picoseconds, which a swap to SLVT takes back without a route.
# It runs in a session of its own, as it was tried: there replace_cell served (run X-S14), while swaps by
# repair_timing stopped in the global router's callback (run X-S12).
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/vt_swap.tcl >@ stdout 2>@ stderr

# Repair transitions on the routed layout
# The repair runs in a session of its own on the swapped layout (flow/slew_repair.tcl) and writes
# 5_route.odb only where it routes clean at no cost in slack. Where it stops, the layout stays as routed
# and sign-off judges its transitions.
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(PROJECT_ROOT)/flow/slew_repair.tcl >@ stdout 2>@ stderr} message]} {
    puts "ECO: WARNING the transition repair stopped, 5_route.odb stays as routed: $message"
}

# Repair port paths to sign-off's budgets
# The port paths of the final layout are timed at each corner and mode as sign-off times them, in sessions
# of their own (flow/port_repair.tcl), and those that miss get threshold voltage swaps on their paths.
# 5_route.odb is written only where every port path then meets.
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(PROJECT_ROOT)/flow/port_repair.tcl >@ stdout 2>@ stderr} message]} {
    puts "ECO: WARNING the port repair stopped, 5_route.odb stays as it was: $message"
}
