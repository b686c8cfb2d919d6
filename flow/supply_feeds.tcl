# PLL supply feeds

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "baotou_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]

# Shapes of a PLL supply pin on one layer, in die coordinates
proc pin_shapes {inst pin layer} {
  set shapes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

# Fill a rectangle with single-cut vias at a pitch, clear of its edges
proc via_array {swire via_name x0 y0 x1 y1 pitch margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set via [[[ord::get_db] getTech] findVia $via_name]
  set step [expr {round($pitch * $dbu)}]
  set edge [expr {round($margin * $dbu)}]
  set count 0
  for {set x [expr {$x0 + $edge}]} {$x <= $x1 - $edge} {incr x $step} {
    for {set y [expr {$y0 + $edge}]} {$y <= $y1 - $edge} {incr y $step} {
      odb::dbSBox_create $swire $via [expr {$x / 10 * 10}] [expr {$y / 10 * 10}] STRIPE
      incr count
    }
  }
  if {$count == 0} {
    error "supply_feeds: no room for $via_name in ($x0 $y0) ($x1 $y1)"
  }
  return $count
}

# Refuse a new shape that touches a shape of another net on its layer
proc check_clear {net layer x0 y0 x1 y1} {
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
            && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          error "supply_feeds: [$net getName] on $layer would short [$other getName]"
        }
      }
    }
  }
}

# Feed the PLL's VDD and VSS bands on TopMetal2: the grid's straps of the
# same net run at the same height and stop short of the PLL, so a jumper
# across the halo joins each band to its strap
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach band [pin_shapes $pll $supply TopMetal2] {
    lassign $band band_x0 band_y0 band_x1 band_y1
    set strap_end {}
    foreach strap_wire [$net getSWires] {
      foreach box [$strap_wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"
            && [$box xMax] <= $band_x0 && [$box yMin] < $band_y1 && [$box yMax] > $band_y0
            && ($strap_end eq {} || [$box xMax] > $strap_end)} {
          set strap_end [$box xMax]
        }
      }
    }
    if {$strap_end eq {}} {
      error "supply_feeds: no TopMetal2 strap of $supply west of the PLL band at y [expr {double($band_y0) / $dbu}]"
    }
    check_clear $net TopMetal2 $strap_end $band_y0 $band_x0 $band_y1
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {$strap_end - round(2.0 * $dbu)}] $band_y0 $band_x0 $band_y1 STRIPE
    puts [format "supply_feeds: PLL %s band at y %.2f joined to the strap ending at x %.2f" \
      $supply [expr {double($band_y0) / $dbu}] [expr {double($strap_end) / $dbu}]]
  }
}

# Feed VDDA and VSSA from their analog pads: a Metal3 patch on the pad's
# core-side pin, a via stack up to TopMetal1 and a strap on TopMetal1 into
# the PLL's bar. The pads are kept untouched by repair, so lift that while
# their pins join the nets
foreach supply {VDDA VSSA} {
  set net [$block findNet $supply]
  set pad [$block findInst u_pad_$supply]
  $pad setDoNotTouch 0
  [$pad findITerm pad] connect $net
  $pad setDoNotTouch 1
  $net setSpecial

  lassign [lindex [pin_shapes $pll $supply TopMetal1] 0] bar_x0 bar_y0 bar_x1 bar_y1
  set pad_edge [[$pad getBBox] yMax]
  set stack_y0 [expr {$pad_edge + round(0.5 * $dbu)}]
  set stack_y1 [expr {$pad_edge + round(12.0 * $dbu)}]
  set strap_y1 [expr {[$pll_box yMin] + round(10.0 * $dbu)}]
  set swire [odb::dbSWire_create $net ROUTED]

  check_clear $net Metal3 $bar_x0 [expr {$pad_edge - round(0.29 * $dbu)}] $bar_x1 $stack_y1
  odb::dbSBox_create $swire [$tech findLayer Metal3] $bar_x0 [expr {$pad_edge - round(0.29 * $dbu)}] $bar_x1 $stack_y1 STRIPE
  foreach layer {Metal4 Metal5} {
    check_clear $net $layer $bar_x0 $stack_y0 $bar_x1 $stack_y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $bar_x0 $stack_y0 $bar_x1 $stack_y1 STRIPE
  }
  check_clear $net TopMetal1 $bar_x0 $stack_y0 $bar_x1 $strap_y1
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] $bar_x0 $stack_y0 $bar_x1 $strap_y1 STRIPE
  via_array $swire Via3_s $bar_x0 $stack_y0 $bar_x1 $stack_y1 0.48 0.3
  via_array $swire Via4_s $bar_x0 $stack_y0 $bar_x1 $stack_y1 0.48 0.3
  via_array $swire TopVia1EWNS $bar_x0 $stack_y0 $bar_x1 $stack_y1 0.84 0.7
  puts [format "supply_feeds: %s strap %.2f um wide from u_pad_%s to the PLL" $supply \
    [expr {double($bar_x1 - $bar_x0) / $dbu}] $supply]
}

# Check that every supply reaches its pins; repair has already put tie
# cells beside the SRAM pins off the rows, so the core nets are checked
# as a floorplan here and in full after placement
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_power_grid -net VDDA -dont_require_terminals
check_power_grid -net VSSA -dont_require_terminals
