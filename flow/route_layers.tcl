# Global routing set-up

# Confine the clock trunk
# The global router gives the clock range only to clock nets that drive no register, which is the trunk
# from the root down to the leaf buffers' inputs. Leaf nets route with the signals.
set trunk_layers [dict get $::clock_trunk_layers $::env(DESIGN_NAME)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $trunk_layers -]
puts "Route layers: signals $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), clock trunk [join $trunk_layers -]"

# Lower the capacity derating
# The SRAM channels carry every macro pin and the hold buffers in front of them. At the platform's 25%
# derating about 1,800 channel cells stayed one track over after 15 congestion passes, so a tenth is kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
