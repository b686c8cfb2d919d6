# Pad ring

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Join the pads' supply pins to their nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring gap and the bond pads
set pad_master [[ord::get_db] findMaster sg13g2_IOPadIn]
set pad_width [expr {double([$pad_master getWidth]) / $dbu}]
set pad_depth [expr {double([$pad_master getHeight]) / $dbu}]
set bondpad_size [expr {double([[[ord::get_db] findMaster bondpad_70x70] getWidth]) / $dbu}]
set seal_ring_gap 70.0
set row_offset [expr {$seal_ring_gap + $bondpad_size}]
set corner_end [expr {$row_offset + $pad_depth}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $row_offset

# Spread pads evenly between two points of a row, leaving equal gaps
proc spread_pads {row pads from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]) / $dbu}]
  set count [llength $pads]
  set gap [expr {($to - $from - $count * $width) / ($count + 1)}]
  if {$gap < 10.0} {
    error "pads: $row leaves only [format %.2f $gap] um between pads, below the 10 um filler"
  }
  set position [expr {$from + $gap}]
  foreach pad $pads {
    place_pad -row $row -location [expr {round($position)}] $pad
    set position [expr {$position + $width + $gap}]
  }
}

# West: sensor port, scan inputs on D, PCLK between the core supply pair
spread_pads IO_WEST {
  u_pad_IOVDD_W u_pad_D_0 u_pad_D_1 u_pad_D_2 u_pad_D_3 u_pad_D_4 u_pad_LV
  u_pad_VDD_W u_pad_PCLK u_pad_VSS_W
  u_pad_FV u_pad_D_5 u_pad_D_6 u_pad_D_7 u_pad_D_8 u_pad_D_9 u_pad_IOVSS_W
} $corner_end [expr {$die_height - $corner_end}]

# East: output port with OCLK in the middle and an I/O pair among each group of outputs
spread_pads IO_EAST {
  u_pad_OQ_0 u_pad_OQ_1 u_pad_OQ_2 u_pad_OQ_3 u_pad_IOVDD_E0 u_pad_IOVSS_E0
  u_pad_OQ_4 u_pad_OQ_5 u_pad_OQ_6 u_pad_OQ_7 u_pad_OQ_8
  u_pad_OVALID u_pad_OCLK u_pad_OSYNC
  u_pad_OQ_9 u_pad_OQ_10 u_pad_OQ_11 u_pad_OQ_12 u_pad_OQ_13
  u_pad_IOVDD_E1 u_pad_IOVSS_E1 u_pad_OQ_14 u_pad_OQ_15 u_pad_OQ_16 u_pad_OQ_17
} $corner_end [expr {$die_height - $corner_end}]

# North: SPI between the I/O pair, a core pair at each end
spread_pads IO_NORTH {
  u_pad_VDD_N0 u_pad_VSS_N0 u_pad_IOVDD_N u_pad_SCLK u_pad_CS_N u_pad_MOSI u_pad_MISO
  u_pad_IOVSS_N u_pad_VDD_N1 u_pad_VSS_N1
} $corner_end [expr {$die_width - $corner_end}]

# South: put the analog pads under the PLL's VDDA and VSSA bars, each bar
# within the pad's core-side pin, 10 um apart, and REFCLK just west of them
set pll [$block findInst u_pll]
set analog_master [[ord::get_db] findMaster sg13g2_IOPadAnalog]
foreach supply {VDDA VSSA} {
  set bar [lindex [[lindex [[[$pll getMaster] findMTerm $supply] getMPins] 0] getGeometry] 0]
  set bar_left($supply) [expr {double([[$pll getBBox] xMin] + [$bar xMin]) / $dbu}]
  set bar_right($supply) [expr {double([[$pll getBBox] xMin] + [$bar xMax]) / $dbu}]
  set bar_center($supply) [expr {($bar_left($supply) + $bar_right($supply)) / 2}]
}
set port_min 1e9
set port_max -1e9
foreach geometry [[lindex [[$analog_master findMTerm pad] getMPins] 0] getGeometry] {
  if {[$geometry yMax] == [$analog_master getHeight]} {
    set port_min [expr {min($port_min, double([$geometry xMin]) / $dbu)}]
    set port_max [expr {max($port_max, double([$geometry xMax]) / $dbu)}]
  }
}
set port_center [expr {($port_min + $port_max) / 2}]
set aligned_gap [expr {$bar_center(VSSA) - $bar_center(VDDA) - $pad_width}]
set shift [expr {max(0.0, (10.0 - $aligned_gap) / 2)}]
set vdda_x [expr {round($bar_center(VDDA) - $port_center - $shift)}]
set vssa_x [expr {round($bar_center(VSSA) - $port_center + $shift)}]
place_pad -row IO_SOUTH -location $vdda_x u_pad_VDDA
place_pad -row IO_SOUTH -location $vssa_x u_pad_VSSA
place_pad -row IO_SOUTH -location [expr {$vdda_x - 10 - $pad_width}] u_pad_REFCLK

# Check each bar against the placed pad's core-side pin
foreach supply {VDDA VSSA} {
  set pad [$block findInst u_pad_$supply]
  set found 0
  foreach shape [[$pad findITerm pad] getGeometries] {
    set box [lindex $shape 1]
    if {[$box yMax] == [[$pad getBBox] yMax] && [$box xMin] <= $bar_left($supply) * $dbu && [$box xMax] >= $bar_right($supply) * $dbu} {
      set found 1
    }
  }
  if {!$found} {
    error "pads: the PLL's $supply bar does not lie over the core-side pin of u_pad_$supply"
  }
}

spread_pads IO_SOUTH {
  u_pad_IOVDD_S u_pad_RST_N u_pad_TEST_MODE u_pad_VDD_S u_pad_VSS_S u_pad_SCAN_EN u_pad_IOVSS_S
} $corner_end [expr {$vdda_x - 10 - $pad_width}]

# Close the ring: corners, fillers, abutted supply rails and bond pads
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
place_io_terminals u_pad_*/pad

# Keep each signal port on the pad cell's Metal2 pin at its outer edge,
# where the bond pad abuts. Signal nets then stay at Metal5 and below, and
# the bond pad joins each net through its own pin.
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pad_pin {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq {}} {
    error "pads: port [$bterm getName] reaches no pad"
  }
  set edge {}
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $metal2 && ($edge eq {} || [$box yMin] < [$edge yMin])} {
        set edge $box
      }
    }
  }
  set rect [odb::Rect]
  $rect init [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]
  [[$pad_pin getInst] getTransform] apply $rect
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal2 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  $bpin setPlacementStatus FIRM
}
remove_io_rows
