# Swapped scan links
# Fault: the scan inputs of the 3rd and 8th flops of chain BAD_CHAIN (0 where unset) are swapped, which
# closes flops 3 to 7 into a loop.

set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
puts "Bad input: reading $input"
read_db $input
set block [ord::get_db_block]

# Find the next scan input behind a net
# Hold and placement buffers hang on a link beside the functional loads, so every buffer tree is searched.
proc next_scan_input {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

# Follow the chain from scan_in
set chain [expr {[info exists ::env(BAD_CHAIN)] ? $::env(BAD_CHAIN) : 0}]
set bterm [$block findBTerm "scan_in\[$chain\]"]
if {$bterm eq "NULL"} {
    puts "Bad input: no port scan_in\[$chain\]"
    exit 1
}
set net [$bterm getNet]
set flops {}
while {[llength $flops] < 8} {
    set iterm [next_scan_input $net]
    if {$iterm eq ""} {
        puts "Bad input: chain $chain ends after [llength $flops] flops"
        exit 1
    }
    set inst [$iterm getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
}

# Swap the scan inputs of the 3rd and 8th flops
set first [[lindex $flops 2] findITerm SI]
set second [[lindex $flops 7] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Bad input: swapped SI of [[lindex $flops 2] getName] and [[lindex $flops 7] getName] in chain $chain"

write_db $output
puts "Bad input: wrote $output"
