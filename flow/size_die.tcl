# Die and core size

set block [ord::get_db_block]
set db [ord::get_db]

# Hooks run inside a procedure, so these read the database themselves
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc master_size {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "size_die: master $name is not loaded"
  }
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Sum standard cells, the growth of the scan swap, and macros
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [$master getName] -> q drive]} {
      set twin [$db findMaster sg13g2_sdfrbp${q}_$drive]
      set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
  }
}

# Size the core for the planned utilization of the final layout, cells and
# macros over the core. The clock trees, repair and hold buffers added 10.5%
# to the cell area from the scan netlist to the routed layout in run r6.
set utilization 0.53
set layout_growth 0.105
set final_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $layout_growth)}]
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]

# Take the width from the columns of the plan, west to east
set receiver_band 60.0
set channel 150.0
set east_band 400.0
set line_store_width [lindex [master_size RM_IHPSG13_1P_512x32_c2_bm_bist] 0]
set box_sum_width [lindex [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
set core_width [expr {$receiver_band + $line_store_width + $channel + $box_sum_width + $east_band}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]

# Ring depth from the die edge: seal ring gap, bond pad, pad and a margin for the supply ring
lassign [master_size sg13g2_IOPadIn] pad_width pad_depth
lassign [master_size sg13g2_Corner] corner_size
lassign [master_size bondpad_70x70] bondpad_size
set seal_ring_gap 70.0
set ring_margin 40.0
set pad_row_offset [expr {$seal_ring_gap + $bondpad_size}]
set core_offset [expr {$pad_row_offset + $pad_depth + $ring_margin}]

# Keep the core corner on the grid of the routing tracks and rows
set core_offset [expr {ceil($core_offset / 3.36) * 3.36}]

# The east edge must hold its 25 pads with a filler gap beside each
set east_pads 25
set pad_gap 10.0
set die_height_for_pads [expr {2 * ($pad_row_offset + $corner_size) + $east_pads * $pad_width + ($east_pads + 1) * $pad_gap}]
set core_height_for_pads [expr {$die_height_for_pads - 2 * $core_offset}]
set core_height_for_area [expr {$core_area / $core_width}]
set core_height [expr {max($core_height_for_area, $core_height_for_pads)}]
set core_height [expr {ceil($core_height / 3.78) * 3.78}]

set die_width [expr {$core_width + 2 * $core_offset}]
set die_height [expr {$core_height + 2 * $core_offset}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_offset $core_offset \
  [expr {$core_offset + $core_width}] [expr {$core_offset + $core_height}]]

# Report the basis of the size
puts [format "floorplan: standard cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.2f x %.2f um (height for area %.2f, for the east pads %.2f), die %.2f x %.2f um" \
  $core_width $core_height $core_height_for_area $core_height_for_pads $die_width $die_height]
puts [format "floorplan: utilization %.1f%% now, %.1f%% with the growth to the final layout" \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]
