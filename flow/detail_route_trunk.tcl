# Detailed route on the routed trunk
# The platform's detailed route, run on the database that the trunk route wrote (flow/trunk_route.tcl)
# in place of the global route's. The platform script's own load returns at once, since a design is
# loaded, and goes on as it does after the global route: the trunk nets, which hold wires and no guides,
# keep their wires, and every other net is routed from its global-route guides, which the detailed
# router reads from the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_trunk.odb 5_1_grt.sdc

# Report the guides
# The platform script stops unless the global router reports routes, and the router reports none once a
# net has no guides, as the routed trunk nets have none here. The check is made on the guides themselves,
# and the router's answer is replaced by it for the rest of this session, where the layer set-up at the
# top also reads it.
set guided 0
set unguided {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]]} {
        incr guided
    } elseif {[$net getWire] eq "NULL"} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] || !$guided} {
    error "route: [llength $unguided] nets have neither guides nor wires, for example [lrange $unguided 0 2]"
}
puts "Route: $guided nets with guides, the rest routed by the trunk route"
proc grt::have_routes {} {
    return 1
}
source $::env(SCRIPTS_DIR)/detail_route.tcl
