# Grid V1 end caps

# Cap the rail vias on M2
# The grid joins the M1 rails to the M5 straps by via stacks whose M2 runs only 5 nm past the outer V1
# cuts. The deck counts a V1 edge as capped only where M2 runs more than 5 nm past it, and an uncapped
# rail cut then stands 28.5 nm corner to corner from the V1 inside an SDFHx1 on the row above, against
# the 30 nm of V1.S.3. Every V1 array of the grid gets an M2 patch on its net that runs 7 nm past its
# outer cuts, which moves the pair under V1.S.4 (27 nm). The patches go in with the grid, since the
# router keeps M2's end-of-line rules only against shapes that stand before it routes.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set cap [expr {round(0.007 * [$block getDbUnitsPerMicron])}]
set patches 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        set boxes {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {$via eq "NULL"} continue
            lassign [$sbox getViaXY] x y
            set cuts {}
            set metal {}
            foreach shape [$via getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer eq "V1"} {
                    lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
                } elseif {$layer eq "M2"} {
                    set metal [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
                }
            }
            if {![llength $cuts] || ![llength $metal]} continue
            set left [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
            set right [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 1}]]
            lappend boxes [list [expr {$left - $cap}] [lindex $metal 0] [expr {$right + $cap}] [lindex $metal 1]]
        }
        foreach box $boxes {
            odb::dbSBox_create $swire $m2 {*}$box "NONE"
            incr patches
        }
    }
}
puts "Grid caps: $patches V1 arrays capped on M2"
