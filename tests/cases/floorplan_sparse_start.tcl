# Negative case for the floorplan check: die and core grown from their
# south-west corners until the core starts at 46%, so the die is larger than
# both the pad rows and a 50% core need

read_db $::env(BUILD_DIR)/6_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set start_area [expr {[[odb::dbDoubleProperty_find $block synth_cell_area] getValue] + $macro_area}]

set core [$block getCoreArea]
set die [$block getDieArea]
set growth [expr {round(sqrt($start_area / 0.46) * $dbu) - [$core dx]}]
$block setCoreArea [odb::Rect core [$core xMin] [$core yMin] \
  [expr {[$core xMax] + $growth}] [expr {[$core yMax] + $growth}]]
$block setDieArea [odb::Rect die [$die xMin] [$die yMin] \
  [expr {[$die xMax] + $growth}] [expr {[$die yMax] + $growth}]]
puts [format "die %.2f um, core %.2f x %.2f um" [expr {double([$die dx] + $growth) / $dbu}] \
  [expr {double([$core dx] + $growth) / $dbu}] [expr {double([$core dy] + $growth) / $dbu}]]

file mkdir $::env(BUILD_DIR)/negative
write_db $::env(BUILD_DIR)/negative/6_dpl_sparse.odb
