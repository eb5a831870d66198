# Shrink the core to its south half, so the cells and macros crowd half the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
puts "core now ends at y = [expr {$middle / double([$block getDbUnitsPerMicron])}] um"
