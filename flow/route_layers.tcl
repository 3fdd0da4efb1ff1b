# Global routing set-up

# Confine the clock trunk
# The global router gives the clock range only to clock nets that drive no register, which is the trunk
# from the root down to the leaf buffers' inputs. Leaf nets route with the signals.
set trunk_layers [dict get $::clock_trunk_layers $::env(DESIGN_NAME)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $trunk_layers -]
puts "Route layers: signals $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock trunk [join $trunk_layers -]"

# Open the top layer over the slices
# With M7 as its top layer, the global router gives M7 no capacity over a hardened slice, although the
# slice's abstract blocks only M1 to M6, so every wire across the stack went round the slices. The top
# names the layer above as its top layer and takes all of that layer's capacity away, which leaves M7
# open over the slices and keeps every wire on M7 or below.
if {$::env(DESIGN_NAME) eq "sf_top"} {
    set tech [ord::get_db_tech]
    set above [[$tech findRoutingLayer [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] + 1}]] getName]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$above -clock [join $trunk_layers -]
    set_global_routing_layer_adjustment $above 1.0
    puts "Route layers: $above named as the top layer with no capacity"
}

# Lower the capacity derating
# The SRAM channels carry every macro pin and the hold buffers in front of them. At the platform's 25%
# derating about 1,800 channel cells stayed one track over after 15 congestion passes, so a tenth is kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
