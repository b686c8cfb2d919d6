# East band crowded with cells from the box-sum column

# Read a placed design, move every movable standard cell that lies below
# the box-sum stack into the east band, spread over its rows, and write the
# result as a bad input for the region density check. The spare cells are
# fixed, and the database refuses to move them.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set xl {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set box [$inst getBBox]
    if {$xl eq {}} {
      set xl [$box xMin]; set xh [$box xMax]; set yl [$box yMin]
    } else {
      set xl [expr {min($xl, [$box xMin])}]
      set xh [expr {max($xh, [$box xMax])}]
      set yl [expr {min($yl, [$box yMin])}]
    }
  }
}
set east_xl [expr {$xh + 5000}]
set east_xh [expr {[$core xMax] - 10000}]
set east_yl [expr {[$core yMin] + 5000}]
set east_yh [expr {[$core yMax] - 5000}]
set moved 0
set seen 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$cx < $xl || $cx > $xh || $cy > $yl} {
    continue
  }
  incr seen
  # Spread over the east band on a fixed pattern, so that the case repeats
  set x [expr {$east_xl + ($moved * 7919) % ($east_xh - $east_xl)}]
  set y [expr {$east_yl + ($moved * 104729) % ($east_yh - $east_yl)}]
  $inst setLocation $x $y
  incr moved
}
puts "crowd_east_band: moved $moved of $seen cells below the box-sum stack into the east band"
write_def $::env(BAD_DEF_FILE)
