# Detailed route from the wires, in a session of its own
# The repairs route here, in a session that loads the written database, since a detailed route in the
# session that took power via stacks away (remove_marked_power_vias in flow/eco_common.tcl) still sees
# them.
# ROUTE_AGAIN_DB is read and written again, filled and connected; ROUTE_AGAIN_REPORT gets the markers,
# ROUTE_AGAIN_PASSES bounds the passes. The session fails where a net with two or more pins has no wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_AGAIN_DB)] 5_route.sdc
set block [ord::get_db_block]
proc grt::have_routes {} {
    return 1
}
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $::env(ROUTE_AGAIN_REPORT) -verbose 1 -droute_end_iter $::env(ROUTE_AGAIN_PASSES)
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "route again: [llength $unrouted] nets without wires, for example [lrange $unrouted 0 2]"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname [file tail $::env(ROUTE_AGAIN_DB)]]_antennas.log
orfs_write_db $::env(ROUTE_AGAIN_DB)
