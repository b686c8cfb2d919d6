# Die abstract

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_name [$block getName]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Find the routing layers, top last
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
set top_layer [lindex $routing_layers end]

# Find the bond pads: the cover cells of the pad ring
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}
if {[llength $bond_pads] == 0} {
  error "views_lef: the layout has no bond pads"
}
puts "views_lef: [llength $bond_pads] bond pads in $top_name"

# Name each opening after the port on its net, or after the supply net
# itself where the net has no port (the analog supplies)
set pins [dict create]
foreach inst $bond_pads {
  set iterms [$inst getITerms]
  set pad_pin {}
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      lappend pad_pin $iterm
    }
  }
  if {[llength $pad_pin] != 1} {
    error "views_lef: [$inst getName] joins [llength $pad_pin] nets, not one"
  }
  set net [$pad_pin getNet]
  set bterms [$net getBTerms]
  set use [$net getSigType]
  if {$use in {POWER GROUND}} {
    set name [$net getName]
    set direction INOUT
  } elseif {[llength $bterms] == 1} {
    set name [[lindex $bterms 0] getName]
    set direction [[lindex $bterms 0] getIoType]
    set use [expr {$use eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  } else {
    error "views_lef: [$inst getName] is on net [$net getName] with [llength $bterms] ports"
  }

  # Take the pad pin's shape on the top layer, placed
  set opening {}
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $top_layer} {
        set opening [odb::Rect]
        $opening init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $opening
      }
    }
  }
  if {$opening eq {}} {
    error "views_lef: [$inst getName] has no shape on [$top_layer getName]"
  }
  if {[dict exists $pins $name]} {
    if {[dict get $pins $name use] ne $use} {
      error "views_lef: $name is used as [dict get $pins $name use] and $use"
    }
  } else {
    dict set pins $name [dict create use $use direction $direction openings {}]
  }
  dict with pins $name {
    lappend openings [list [$opening xMin] [$opening yMin] [$opening xMax] [$opening yMax]]
  }
}

# Cut the openings out of the top layer's obstruction, strip by strip
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set edges [list [$die yMin] [$die yMax]]
dict for {name pin} $pins {
  foreach box [dict get $pin openings] {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
}
set edges [lsort -integer -unique $edges]
set strips {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set cuts {}
  dict for {name pin} $pins {
    foreach box [dict get $pin openings] {
      if {[lindex $box 1] <= $bottom && [lindex $box 3] >= $top} {
        lappend cuts [list [lindex $box 0] [lindex $box 2]]
      }
    }
  }
  set gaps {}
  set left [$die xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    if {[lindex $cut 0] > $left} {
      lappend gaps [list $left [lindex $cut 0]]
    }
    set left [expr {max($left, [lindex $cut 1])}]
  }
  if {$left < [$die xMax]} {
    lappend gaps [list $left [$die xMax]]
  }

  # Merge a strip into the one below when their gaps match
  if {[llength $strips] > 0 && [lindex $strips end 2] eq $gaps} {
    lset strips end 1 $top
  } else {
    lappend strips [list $bottom $top $gaps]
  }
}

# Write the abstract
set lef [open $::env(LEF_FILE) w]
puts $lef "# Abstract of the die $top_name, written by flow/views_lef.tcl from [file tail $::env(ODB_FILE)]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top_name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN [um [expr {-[$die xMin]}]] [um [expr {-[$die yMin]}]] ;"
puts $lef "  FOREIGN $top_name 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach name [lsort -dictionary [dict keys $pins]] {
  set pin [dict get $pins $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [dict get $pin direction] ;"
  puts $lef "    USE [dict get $pin use] ;"
  foreach box [lsort -integer -index 1 [lsort -integer -index 0 [dict get $pin openings]]] {
    puts $lef "    PORT"
    puts $lef "      LAYER [$top_layer getName] ;"
    puts $lef "        RECT [join [lmap value $box {um $value}]] ;"
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer [lrange $routing_layers 0 end-1] {
  puts $lef "    LAYER [$layer getName] ;"
  puts $lef "      RECT [join [lmap value $die_box {um $value}]] ;"
}
puts $lef "    LAYER [$top_layer getName] ;"
set obstructions 0
foreach strip $strips {
  lassign $strip bottom top gaps
  foreach gap $gaps {
    puts $lef "      RECT [um [lindex $gap 0]] [um $bottom] [um [lindex $gap 1]] [um $top] ;"
    incr obstructions
  }
}
puts $lef "  END"
puts $lef "END $top_name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

set ports 0
dict for {name pin} $pins {
  incr ports [llength [dict get $pin openings]]
}
puts "views_lef: [dict size $pins] pins with $ports openings on [$top_layer getName], $obstructions obstruction rectangles around them"
puts "views_lef: wrote $::env(LEF_FILE)"
