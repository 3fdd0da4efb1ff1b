# Stage setup after the SDC

# Set layer resistance and capacitance
# The platform leaves M8 and M9 without resistance, which stops the drop analysis once straps run there.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Reapply the grade
# Each stage reads an SDC that write_sdc made, which keeps neither the derates nor the transition limits.
source $::env(CONSTRAINTS_DIR)/grade.tcl

# Estimate clock wires on the trunk layer
# The clock keeps the platform's layer values, against which the tree and its balancing were tuned.
set_wire_rc -clock -layer [lindex [dict get $::clock_trunk_layers $::env(DESIGN_NAME)] 0]

# Scale the signal wire capacitance to what routing gives
# Routed nets over 10 fF carried 1.235 times the capacitance of the global route's estimate, and all nets
# 1.134 times, while resistance stayed within 7% (run X-S6, 21,574 slice nets). Repair before routing
# therefore left long nets too slow and with transitions that sign-off found again. The routing layers'
# capacitance, which the global-route estimate reads, and the signal wire value, which placement estimates
# read, are raised by a fifth. Extraction reads its own rules and is not changed.
set signal_cap_scale 1.2
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $stream]
close $stream
set scaled 0
foreach {- layer res cap} [regexp -all -inline -line \
        {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $platform_rc] {
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $signal_cap_scale}]
    incr scaled
}
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $platform_rc - res cap] ||
        $scaled != 6} {
    error "stage setup: the platform's layer values for M2 to M7 and the signal wire were not all found"
}
set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $signal_cap_scale}]
