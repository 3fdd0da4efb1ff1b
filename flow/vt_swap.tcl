# Threshold voltage swaps on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl

source $::env(PROJECT_ROOT)/flow/typ_corner.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# Annotate the routed wires
# A swap keeps the cell's layout and pins, so the ECO's extraction stays valid.
foreach scene $::env(CORNERS) {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco_after.spef
}

proc worst {scene path_delay} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $path_delay]
}

proc report_slack {label} {
    foreach scene $::env(CORNERS) {
        puts [format "Swap %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $scene \
            [worst $scene max] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
            [worst $scene min]]
    }
}
report_slack before
set ::hold_fast [worst fast min]
set ::hold_typ [worst typ min]

# Collect the candidates
# The routed ECO moves setup by tens of picoseconds when it routes the layout again, so the last setup
# misses are taken here by swapping logic cells on failing paths from LVT to SLVT, which share a layout.
# Flops, clock cells and cells without an SLVT twin stay as they are.
set setup_margin 5.0
set hold_floor 5.0
proc candidates {margin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master - base]} continue
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
        set slack [sta::time_sta_ui [get_property $pin slack_max]]
        if {[catch {expr {$slack < $margin}} failing] || !$failing} continue
        lappend found [list $inst $base $pin $slack]
    }
    lsort -real -index 3 $found
}

# Swap cell by cell
# A swap stays only where setup improves and the fast and typical corners keep their hold floor.
set swapped 0
set reverted 0
for {set pass 1} {$pass <= 4 && [worst slow max] < $setup_margin} {incr pass} {
    set pass_swaps 0
    foreach candidate [candidates $setup_margin] {
        lassign $candidate inst base pin
        set name [$inst getName]
        set before [worst slow max]
        set tns_before [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
        replace_cell $name ${base}_ASAP7_75t_SL
        set hold_ok [expr {[worst fast min] >= min($hold_floor, $::hold_fast) \
            && [worst typ min] >= min($hold_floor, $::hold_typ)}]
        if {!$hold_ok || [worst slow max] < $before \
                || [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] < $tns_before} {
            replace_cell $name ${base}_ASAP7_75t_L
            incr reverted
            continue
        }
        incr swapped
        incr pass_swaps
        if {[worst slow max] >= $setup_margin} break
    }
    puts [format "Swap pass %d: %d cells swapped, setup WNS %.1f ps" $pass $pass_swaps [worst slow max]]
    if {!$pass_swaps} break
}
puts "Swap: $swapped cells swapped to SLVT, $reverted tried and put back, [expr {[clock seconds] - $start}] s"
report_slack after

# Save
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
