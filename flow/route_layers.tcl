# Routing layer set-up

set trunk_layers [dict get $::clock_trunk_layers $::env(DESIGN_NAME)]
set signal_top $::env(MAX_ROUTING_LAYER)

# Give the global router a layer above the top
# The global router copies a macro's blockage on the layer just below its top routing layer up onto the
# top layer. The slice's abstract blocks M6 over its whole area, so with M7 on top the top had no M7 over
# any slice. With M8 named above it and all M8 capacity taken away, M7 keeps its tracks over the slices.
# The detailed router reads the same range from the block, so a session that holds routes already, such
# as the detailed route or an ECO, keeps M7 as the top layer.
if {$::env(DESIGN_NAME) eq "sf_top" && ![grt::have_routes]} {
    set tech [ord::get_db_tech]
    set level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set signal_top [[$tech findRoutingLayer [expr {$level + 1}]] getName]
}

# Confine the clock trunk
# The global router gives the clock range only to clock nets that drive no register, which is the trunk
# from the root down to the leaf buffers' inputs. Leaf nets route with the signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$signal_top -clock [join $trunk_layers -]
puts "Route layers: signals $::env(MIN_ROUTING_LAYER)-$signal_top, clock trunk [join $trunk_layers -]"

# Lower the capacity derating
# The SRAM channels carry every macro pin and the hold buffers in front of them. At the platform's 25%
# derating about 1,800 channel cells stayed one track over after 15 congestion passes, so a tenth is kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
if {$signal_top ne $::env(MAX_ROUTING_LAYER)} {
    set_global_routing_layer_adjustment $signal_top 1.0
    puts "Route layers: $signal_top holds no global routing capacity"
}
