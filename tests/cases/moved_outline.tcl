# Outline moved off the frozen one

# Read a placed design, make the die one row taller and drop the core's
# north row, as a new derivation from the netlist could, and write the
# result as a bad input for the floorplan check
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Grow the die north by one row height
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row_height}]
$block setDieArea $grown

# Remove every row at the top of the core
set top 0
foreach row [$block getRows] {
  set top [expr {max($top, [[$row getBBox] yMax])}]
}
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == $top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "moved_outline: die grown by [expr {double($row_height) / [$block getDbUnitsPerMicron]}] um, $removed rows removed at the north edge of the core"
write_def $::env(BAD_DEF_FILE)
