# Level netlist and parasitics

source [file dirname [info script]]/check_common.tcl

set database [check_file [check_env CHECK_DB]]
set out_dir [check_env CHECK_OUT]
file mkdir $out_dir
puts "Export: reading $database"
read_db $database
read_corner_libraries typ [expr {[info exists ::env(CHECK_EXTRA_LIBS)] ? $::env(CHECK_EXTRA_LIBS) : ""}]
set block [ord::get_db_block]

# Write the netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "Export: wrote $out_dir/netlist.v"

# Count routed nets
set routed 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
puts "Export: $routed of $signal_nets signal nets are routed"

# Extract or estimate the parasitics
# ASAP7 has one set of extraction rules, so one file serves every corner. A database without detailed
# routing gets wires estimated from placement, with clock wires on the lower trunk layer as the flow
# estimates them.
if {$routed > 0} {
    set rules [check_file [check_env FLOW_HOME]/platforms/asap7/rcx_patterns.rules]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/parasitics.spef
    set origin "extracted from the routed wires"
} else {
    source [check_file [check_env FLOW_HOME]/platforms/asap7/setRC.tcl]
    set clock_layer [dict get {sf_slice M5 sf_top M6} [$block getName]]
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement -spef_file $out_dir/parasitics.spef
    set origin "estimated from placement"
}
set note [open $out_dir/parasitics.txt w]
puts $note $origin
close $note
puts "Export: parasitics $origin, wrote $out_dir/parasitics.spef"
