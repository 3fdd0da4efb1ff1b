# Top floorplan figures

# Widths across the die
# A 25 um west column holds the queues, crossbar, arbiters, register file and reset logic. A 5 um east
# strip holds the result ports' buffers.
set column 25.0
set strip 5.0

# Heights along the stack
# The slices stack eight high with 5.4 um channels, which take the clock trunk's taps at each slice's
# north-edge clock pin. A 10.8 um margin at each end leaves room for the south edge's pins to fan out.
set channel 5.4
set end_margin 10.8

# Measure the slice
set slice_master [[ord::get_db] findMaster sf_slice]
set slice_width [expr {[$slice_master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_height [expr {[$slice_master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slice_pitch [expr {$slice_height + $channel}]
