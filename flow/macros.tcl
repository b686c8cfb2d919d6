# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find each macro by master and instance name, in index order; the
# database keeps a backslash before each bracket of a flattened name
proc macros_by_name {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  set insts {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

set line_store [macros_by_name RM_IHPSG13_1P_512x32_c2_bm_bist {u_lstore\.u_ram\\?\[([0-9]+)\\?\]}]
set column_sums [macros_by_name RM_IHPSG13_1P_512x64_c2_bm_bist {u_csum\.u_ram\\?\[([0-9]+)\\?\]}]
set color_store [macros_by_name RM_IHPSG13_1P_512x64_c2_bm_bist {u_cstore\.u_ram\\?\[([0-9]+)\\?\]}]
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "baotou_pll"} {
    lappend pll $inst
  }
}
if {[llength $line_store] != 6 || [llength $column_sums] != 4 || [llength $color_store] != 2 || [llength $pll] != 1} {
  error "macros: expected 6 line-store, 4 column-sum and 2 color-store SRAMs and one PLL,\
    found [llength $line_store], [llength $column_sums], [llength $color_store] and [llength $pll]"
}

# Place one macro, snapped to the Metal2 pitch so its pins fall on tracks
proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.42) * 0.42}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-3s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# Stack facing pairs down from the north edge: the upper macro keeps its
# pins on its south edge, the lower one is mirrored to face it, and the
# backs of neighbouring pairs meet across a gap without rows
proc place_stack {insts x top channel back_gap} {
  set height [expr {double([[[lindex $insts 0] getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set y $top
  foreach {upper lower} $insts {
    set y [expr {$y - $height}]
    place_at $upper $x $y R0
    set y [expr {$y - $channel - $height}]
    place_at $lower $x $y MX
    set y [expr {$y - $back_gap}]
  }
}

# Columns west to east: receiver band, line store, channel, box sums, east band
set receiver_band 60.0
set channel 150.0
set back_gap 3.78
set line_store_x [expr {$core_x0 + $receiver_band}]
set line_store_width [expr {double([[[lindex $line_store 0] getMaster] getWidth]) / $dbu}]
set box_sum_x [expr {$line_store_x + $line_store_width + $channel}]

place_stack $line_store $line_store_x $core_y1 50.0 $back_gap

# The box-sum channels hold the read data registers and the column update
# logic among the pin nets of two 64-bit SRAMs. At 80 um the channel between
# u_csum.u_ram[2] and [3] overflowed on Metal3, so these channels are 120 um.
set box_sum_channel 120.0
place_stack [concat $column_sums $color_store] $box_sum_x $core_y1 $box_sum_channel $back_gap

# Put the PLL at the south end of the east band with its halo inside the
# core, clear of the supply ring below it
set pll [lindex $pll 0]
set pll_halo 40.0
set pll_width [expr {double([[$pll getMaster] getWidth]) / $dbu}]
place_at $pll [expr {$core_x1 - $pll_halo - $pll_width}] [expr {$core_y0 + $pll_halo}] R0

# Keep cells out of the PLL halo; wires may still cross it to the PLL pins
set box [$pll getBBox]
set halo [expr {round($pll_halo * $dbu)}]
set blockage [odb::dbBlockage_create $block \
  [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
  [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
puts "macros: PLL halo of $pll_halo um is a placement blockage"
