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

# Join two layers over a rectangle with one via of many cuts. The kit asks
# for two cuts or more on any wire wider than 1.4 um, so single-cut vias
# side by side do not count.
proc via_block {swire name bottom cut top x0 y0 x1 y1 size spacing enclosure} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set size_dbu [expr {round($size * $dbu)}]
  set spacing_dbu [expr {round($spacing * $dbu)}]
  set enclosure_dbu [expr {round($enclosure * $dbu)}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure_dbu + $spacing_dbu) / ($size_dbu + $spacing_dbu)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure_dbu + $spacing_dbu) / ($size_dbu + $spacing_dbu)}]
  if {$columns < 2 || $rows < 1} {
    error "supply_feeds: no room for two cuts of $cut in ($x0 $y0) ($x1 $y1)"
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $size_dbu
  $params setYCutSize $size_dbu
  $params setXCutSpacing $spacing_dbu
  $params setYCutSpacing $spacing_dbu
  $params setXBottomEnclosure $enclosure_dbu
  $params setYBottomEnclosure $enclosure_dbu
  $params setXTopEnclosure $enclosure_dbu
  $params setYTopEnclosure $enclosure_dbu
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  set center_x [expr {($x0 + $x1) / 2 / 10 * 10}]
  set center_y [expr {($y0 + $y1) / 2 / 10 * 10}]
  odb::dbSBox_create $swire $via $center_x $center_y STRIPE
  return [expr {$rows * $columns}]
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
  set bond [$block findInst IO_BOND_u_pad_$supply]
  if {$bond ne "NULL"} {
    $bond setDoNotTouch 0
    [$bond findITerm pad] connect $net
    $bond setDoNotTouch 1
  }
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
  via_block $swire feed_via3_$supply Metal3 Via3 Metal4 $bar_x0 $stack_y0 $bar_x1 $stack_y1 0.19 0.29 0.3
  via_block $swire feed_via4_$supply Metal4 Via4 Metal5 $bar_x0 $stack_y0 $bar_x1 $stack_y1 0.19 0.29 0.3
  via_block $swire feed_topvia1_$supply Metal5 TopVia1 TopMetal1 $bar_x0 $stack_y0 $bar_x1 $stack_y1 0.42 0.42 0.7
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
