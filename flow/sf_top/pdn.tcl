# Top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the middle of the slices' supply pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sf_slice"} { set slice $inst }
}
set pin [lindex [[lindex [[[$slice getMaster] findMTerm VSS] getMPins] 0] getGeometry] 0]
set pin_middle [expr {[lindex [$slice getLocation] 0] + ([$pin xMin] + [$pin xMax]) / 2}]
set core_left [[$block getCoreArea] xMin]

# Build the cell grid
# Rails follow the rows on M1 in the column, the strip and the channels, and M5 and M6 straps join them to
# M7. M7, M8 and M9 straps run over the whole die, with the supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.16

# Add an M7 pair over the middle of the slices
# Sign-off's drop analysis draws each slice's current from the middle of every M6 pin, so the VSS strap
# stands on that line and the VDD strap beside it. Without them the slices read 1.9% on VSS.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 200.0 -starts_with POWER \
    -offset [format %.3f [expr {($pin_middle - $core_left) / double($dbu) - 0.64}]]

# Place the upper straps
# M8 and M9 come at twice the density of a plain mesh, because the slices draw nearly all of the top's
# power. The M9 offset puts two straps of each rail under every 16 um bump.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 12.5 -offset 4.17
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts
# Every via array above M6 gets its own cut pitch, because pdngen's defaults break the kit's cut spacing
# between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices
# Each slice's supply pins are its M6 straps, which the M7 straps cross. Keep the halo at 0.5 um, because at
# 1 um the M5 straps missed the lowest rail of some channels, which was then fed only at its two ends.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells sf_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
