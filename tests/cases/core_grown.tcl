# Slice layout whose core is 10% taller than its outline

read_db $::env(CASE_ODB_IN)
set block [ord::get_db_block]

# Raise the top edge of the core and the die
set core [$block getCoreArea]
set die [$block getDieArea]
set rise [expr {[$core dy] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $rise}]]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
puts "core_grown: core raised by [expr {$rise / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(CASE_ODB_OUT)
