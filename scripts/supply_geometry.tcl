# Supply net shapes

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GEOMETRY_FILE) w]

proc box_um {box} {
  global dbu
  return [format "%.4f\t%.4f\t%.4f\t%.4f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# A master's shape in die coordinates. The transform takes points here, so
# the two corners are moved apart and sorted again.
proc placed_box {transform shape} {
  global dbu
  set xs {}
  set ys {}
  foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
    set point [odb::Point]
    $point setX $x
    $point setY $y
    $transform apply $point
    lappend xs [expr {double([$point getX]) / $dbu}]
    lappend ys [expr {double([$point getY]) / $dbu}]
  }
  return [format "%.4f\t%.4f\t%.4f\t%.4f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Cut layer and number of cuts of a via, from its shapes
proc via_cuts {via} {
  set layer {}
  set cuts 0
  foreach shape [$via getBoxes] {
    set shape_layer [$shape getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getType] eq "CUT"} {
      set layer [$shape_layer getName]
      incr cuts
    }
  }
  return [list $layer $cuts]
}

foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "supply_geometry.tcl: no net $name in $::env(DEF_FILE)"
  }

  # Special wires and their vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_cuts $via] cut_layer cuts
        puts $out "via\t$name\t$cut_layer\t$cuts\t[box_um $box]\t[$via getName]"
      } else {
        puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[box_um $box]"
      }
    }
  }

  # Pins of the pads and macros on the net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        puts $out "pin\t$name\t[$layer getName]\t[placed_box $transform $shape]\t[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        puts $out "pin\t$name\t[[$shape getTechLayer] getName]\t[box_um $shape]\t[$bterm getName]"
      }
    }
  }
}
close $out
puts "supply_geometry: shapes of $::env(NETS) written to $::env(GEOMETRY_FILE)"
