# Weak slice clock buffer
# Fault: the clock buffer with the largest fanout is swapped for the weakest buffer of the kit.

set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
set weak_name HB1xp67_ASAP7_75t_L
puts "Bad input: reading $input"
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

# Walk the clock tree from the clock port
set queue [list [[$block findBTerm clk] getNet]]
set buffers {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CLKBUF|ICG)} $master]} continue
        if {[regexp {^BUF} $master]} {
            lappend buffers $inst
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
}
puts "Bad input: [llength $buffers] clock buffers"
if {![llength $buffers]} {
    puts "Bad input: no clock buffer found"
    exit 1
}

# Pick the buffer with the most loads
set chosen ""
set most 0
foreach inst $buffers {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set loads [expr {[llength [[$pin getNet] getITerms]] - 1}]
            if {$loads > $most} {
                set most $loads
                set chosen $inst
            }
        }
    }
}

# Swap it for the weak buffer
set old [[$chosen getMaster] getName]
if {![$chosen swapMaster [$db findMaster $weak_name]]} {
    puts "Bad input: could not swap [$chosen getName]"
    exit 1
}
puts "Bad input: [$chosen getName] ($old, $most loads) is now $weak_name"

write_db $output
puts "Bad input: wrote $output"
