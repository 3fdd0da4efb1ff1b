# Enlarged slice core
# Fault: the core and die are widened by a quarter, so the floorplan lands far below 54%.

set input $::env(BAD_INPUT)
set output $::env(BAD_OUTPUT)
puts "Bad input: reading $input"
read_db $input
set block [ord::get_db_block]

# Widen the core and the die
set core [$block getCoreArea]
set die [$block getDieArea]
set extra [expr {[$core dx] / 4}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
set unit [expr {double([$block getDbUnitsPerMicron])}]
puts [format "Bad input: core widened by %.2f um" [expr {$extra / $unit}]]

write_db $output
puts "Bad input: wrote $output"
