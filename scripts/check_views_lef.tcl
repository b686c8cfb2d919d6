# Read-back of the die abstract

set tolerance 0.001
set failures 0
proc fail {text} {
  global failures
  puts "check_views_lef: FAIL $text"
  incr failures
}

# Read the final layout for the bond pads' places, then the abstract
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "check_views_lef: FAIL $::env(LEF_FILE) has no macro [$block getName]"
  exit 1
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Read the pad list: edge, instance, cell and the port or supply it carries
set supply_names {{I/O supply} IOVDD {I/O ground} IOVSS {core supply} VDD {core ground} VSS}
set pad_list {}
set input [open $::env(PAD_LIST)]
set edge {}
foreach line [split [read $input] \n] {
  if {[regexp {^(West|East|North|South) edge$} $line -> heading]} {
    set edge [string tolower $heading]
  } elseif {$edge ne {} && [regexp {^\d+\s+(u_pad_\S+)\s+(sg13g2_\S+)\s+(.+)$} $line -> instance cell function]} {
    set words [string trim [lindex [split $function ,] 0]]
    if {[dict exists $supply_names $words]} {
      set name [dict get $supply_names $words]
    } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$} $words]} {
      set name $words
    } else {
      fail "pad list row '$line' names no port or supply"
      continue
    }
    lappend pad_list [list $edge $instance $name]
  }
}
close $input
if {[llength $pad_list] == 0} {
  puts "check_views_lef: FAIL no pad rows read from $::env(PAD_LIST)"
  exit 1
}

# Outline and class
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
  fail "the macro is of class [$master getType], not BLOCK"
}
if {abs($width - [um [$die dx]]) > $tolerance || abs($height - [um [$die dy]]) > $tolerance} {
  fail "the macro measures $width x $height um, the die [um [$die dx]] x [um [$die dy]] um"
}

# Collect the pins' openings, with the layer of each
set top_layer {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_layer $layer
  }
}
set openings {}
set pin_count 0
foreach mterm [$master getMTerms] {
  incr pin_count
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $top_layer} {
        fail "[$mterm getName] has a shape on [[$box getTechLayer] getName], below the openings' [$top_layer getName]"
        continue
      }
      lappend openings [list [$mterm getName] [$mterm getSigType] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
puts "check_views_lef: $pin_count pins with [llength $openings] openings in $::env(LEF_FILE), [llength $pad_list] pads in $::env(PAD_LIST)"
if {[llength $openings] != [llength $pad_list]} {
  fail "[llength $openings] openings for [llength $pad_list] pads"
}

# Side of the die nearest to a point
proc side {x y} {
  global width height
  set distances [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  return $nearest
}

# Order of the openings along each side against the pad list
foreach side_name {west east south north} {
  set listed {}
  foreach row $pad_list {
    if {[lindex $row 0] eq $side_name} {
      lappend listed [lindex $row 2]
    }
  }
  set found {}
  foreach opening $openings {
    lassign $opening name use x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[side $x $y] eq $side_name} {
      lappend found [list $name [expr {$side_name in {west east} ? $y : $x}]]
    }
  }
  set found [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
  if {$found ne $listed} {
    fail "$side_name side holds {$found}, the pad list {$listed}"
  } else {
    puts "check_views_lef: $side_name side: [llength $found] openings in the order of the pad list"
  }
}

# Each opening at the centre of the bond pad beside its pad
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}
set worst 0.0
foreach row $pad_list {
  lassign $row side_name instance name
  set pad [$block findInst $instance]
  if {$pad eq "NULL"} {
    fail "pad $instance of the pad list is not in the layout"
    continue
  }
  set pad_box [$pad getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0}]
  set nearest {}
  set nearest_distance 1e30
  foreach bond_pad $bond_pads {
    set box [$bond_pad getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pad_x, ([$box yMin] + [$box yMax]) / 2.0 - $pad_y)}]
    if {$distance < $nearest_distance} {
      set nearest $bond_pad
      set nearest_distance $distance
    }
  }
  set box [$nearest getBBox]
  set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set best {}
  foreach opening $openings {
    lassign $opening opening_name use x0 y0 x1 y1
    if {$opening_name ne $name} {
      continue
    }
    set error [expr {hypot(($x0 + $x1) / 2 - $centre_x, ($y0 + $y1) / 2 - $centre_y)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error [expr {$x1 - $x0}] [expr {$y1 - $y0}] $use]
    }
  }
  if {$best eq {}} {
    fail "$name of pad $instance has no pin in the abstract"
    continue
  }
  lassign $best error opening_width opening_height use
  set worst [expr {max($worst, $error)}]
  if {$error > $tolerance} {
    fail "$name of pad $instance lies [format %.3f $error] um from the centre of bond pad [$nearest getName] at ([format %.3f $centre_x], [format %.3f $centre_y])"
  }
  if {abs($opening_width - [um [$box dx]]) > $tolerance || abs($opening_height - [um [$box dy]]) > $tolerance} {
    fail "$name of pad $instance is $opening_width x $opening_height um, its bond pad [um [$box dx]] x [um [$box dy]] um"
  }
  set supply [expr {$name in [dict values $supply_names] || [string match sg13g2_IOPadAnalog [[$pad getMaster] getName]]}]
  if {$supply != ($use in {POWER GROUND})} {
    fail "$name of pad $instance is used as $use"
  }
}
puts "check_views_lef: largest distance of an opening from its bond pad centre [format %.4f $worst] um (tolerance $tolerance um)"

# Obstructions: the die on every layer below the openings, and on their
# layer the die outside the openings
set covered [dict create]
set top_area 0.0
set overlaps 0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict set covered [$layer getName] 1
  if {$layer eq $top_layer} {
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set top_area [expr {$top_area + ($x1 - $x0) * ($y1 - $y0)}]
    foreach opening $openings {
      lassign $opening name use px0 py0 px1 py1
      if {min($x1, $px1) - max($x0, $px0) > $tolerance && min($y1, $py1) - max($y0, $py0) > $tolerance} {
        incr overlaps
      }
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
    fail "no obstruction on [$layer getName]"
  }
}
set opening_area 0.0
foreach opening $openings {
  lassign $opening name use x0 y0 x1 y1
  set opening_area [expr {$opening_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set die_area [expr {$width * $height}]
if {$overlaps > 0} {
  fail "$overlaps obstructions on [$top_layer getName] overlap an opening"
}
if {abs($top_area + $opening_area - $die_area) > 1.0} {
  fail "obstructions and openings on [$top_layer getName] cover [format %.1f [expr {$top_area + $opening_area}]] um2 of the die's [format %.1f $die_area] um2"
}
puts "check_views_lef: [$top_layer getName] holds [format %.1f $opening_area] um2 of openings and [format %.1f $top_area] um2 of obstruction"

if {$failures > 0} {
  puts "check_views_lef: FAIL, $failures faults"
  exit 1
}
puts "check_views_lef: PASS"
