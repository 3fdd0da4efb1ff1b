# Stage setup after the SDC

# Set layer resistance and capacitance
# The platform leaves M8 and M9 without resistance, which stops the drop analysis once straps run there.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Reapply the grade
# Each stage reads an SDC that write_sdc made, which keeps neither the derates nor the transition limits.
source $::env(CONSTRAINTS_DIR)/grade.tcl

# Time the slices' outputs early at the top
# The slice's timing view gives its min clock-to-output arcs about 7 ps more at FF than flat timing of the
# same layouts, so hold met at the top on the view can still miss in flat timing. The top's flow therefore
# gives the slice instances' cell arcs an early derate of 0.91 in place of the grade's 0.95, about 8 ps
# less on such an arc, so that hold repair leaves the margin that flat timing needs. Sign-off and the
# own checks read the grade alone.
if {$::env(DESIGN_NAME) eq "sf_top"} {
    set slice_cells [get_cells -quiet g_slice*]
    if {[llength $slice_cells] != 8} {
        error "stage setup: found [llength $slice_cells] slice instances at the top, not 8"
    }
    set_timing_derate -early -cell_delay 0.91 $slice_cells
}

# Estimate clock wires on the trunk layer
# The clock keeps the platform's layer values, against which the tree and its balancing were tuned.
set_wire_rc -clock -layer [lindex [dict get $::clock_trunk_layers $::env(DESIGN_NAME)] 0]

# Scale the signal wire capacitance to what routing gives
# Routed slice nets over 10 fF carry 1.235 times the capacitance of the global route's estimate, and all
# nets 1.134 times, while resistance stays within 7%. Unscaled, repair before routing leaves long nets too
# slow and with transitions that sign-off finds again. The routing layers'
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
