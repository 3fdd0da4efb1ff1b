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
set_wire_rc -clock -layer [lindex [dict get $::clock_trunk_layers $::env(DESIGN_NAME)] 0]
