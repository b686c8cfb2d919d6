# Spare cells

# The flow sources this inside a procedure, so the procedures below share
# their figures as globals
global dbu cxl cyl row_spans row_orient row_height site_width blockages obstacles group_width taken

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cxl cyl cxh cyh

# One group: kind, master and count of each spare, with its input pins and
# the level each is tied to. The flop's reset is tied inactive.
set mix {
  nand2 sg13g2_nand2_1  4 {A 0 B 0}
  nor2  sg13g2_nor2_1   4 {A 0 B 0}
  inv   sg13g2_inv_2    4 {A 0}
  buf   sg13g2_buf_2    2 {A 0}
  mux2  sg13g2_mux2_1   1 {A0 0 A1 0 S 0}
  sdff  sg13g2_sdfrbp_1 1 {CLK 0 D 0 SCD 0 SCE 0 RESET_B 1}
}

# Fanout of a tie cell, within the cells' limit of eight
set tie_fanout 8

# Free row area in a logic region for each group, in um2
set area_per_group 140000.0

# Find the stacks as the checks do
source [file join [file dirname [info script]] .. scripts plan_macros.tcl]
set found [plan_macros $block]
dict with found {}
if {[llength $line_store] != 6 || [llength $box_sums] != 6} {
  error "spare_cells: expected six SRAMs in each stack, found [llength $line_store] and [llength $box_sums]"
}

proc bbox {insts} {
  set boxes [lmap inst $insts {$inst getBBox}]
  set xl [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set yl [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set xh [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set yh [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $xl $yl $xh $yh]
}
lassign [bbox $line_store] lxl lyl lxh lyh
lassign [bbox $box_sums] bxl byl bxh byh

# Pin channels of a stack: the gap between each upper macro (R0) and the
# mirrored one below it
proc stack_channels {insts} {
  set ordered [lsort -integer -decreasing -command {apply {{a b} {expr {[[$a getBBox] yMax] - [[$b getBBox] yMax]}}}} $insts]
  set channels {}
  foreach {upper lower} $ordered {
    set box [$upper getBBox]
    lappend channels [list [$box xMin] [[$lower getBBox] yMax] [$box xMax] [$box yMin]]
  }
  return $channels
}

# Logic regions of the floorplan, west to east, and the stack channels
set regions [list \
  "west band" [list $cxl $cyl $lxl $cyh] \
  "line-store column" [list $lxl $cyl $lxh $lyl] \
  "street" [list $lxh $cyl $bxl $cyh] \
  "box-sum column" [list $bxl $cyl $bxh $byl] \
  "east band" [list $bxh $cyl $cxh $cyh] \
]
set channels {}
foreach box [stack_channels $line_store] {
  lappend channels "line-store channel" $box 1
}
foreach box [stack_channels $box_sums] {
  lappend channels "box-sum channel" $box 2
}

# Rows by height, each span with the origin of its sites, and what a spare
# must keep clear of: the hard blockages such as the PLL halo, and every
# fixed instance (macros and pads) with its halo
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set row_spans {}
array set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[[$row getSite] getWidth] != $site_width || [[$row getSite] getHeight] != $row_height
      || [$row getSpacing] != $site_width || [$row getDirection] ne "HORIZONTAL"} {
    error "spare_cells: row [$row getName] is not a plain row of [[[lindex [$block getRows] 0] getSite] getName] sites"
  }
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
  if {[info exists row_orient([$box yMin])] && $row_orient([$box yMin]) ne [$row getOrient]} {
    error "spare_cells: rows at y [expr {double([$box yMin]) / $dbu}] um differ in orientation"
  }
  set row_orient([$box yMin]) [$row getOrient]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set extent [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    lappend obstacles [list [$inst getName] $extent]
  }
}

# Boxes of the groups placed so far, so that no two groups meet
set taken {}

proc overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set dx [expr {min($axh, $bxh) - max($axl, $bxl)}]
  set dy [expr {min($ayh, $byh) - max($ayl, $byl)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc free_area {region} {
  global row_spans row_height blockages
  set area 0.0
  foreach y [array names row_spans] {
    foreach span $row_spans($y) {
      set piece [list [lindex $span 0] $y [lindex $span 1] [expr {$y + $row_height}]]
      set part [overlap $piece $region]
      if {$part > 0.0} {
        lassign $region xl yl xh yh
        set clipped [list [expr {max([lindex $span 0], $xl)}] [expr {max($y, $yl)}] \
          [expr {min([lindex $span 1], $xh)}] [expr {min($y + $row_height, $yh)}]]
        foreach blockage $blockages {
          set part [expr {$part - [overlap $clipped $blockage]}]
        }
        set area [expr {$area + $part}]
      }
    }
  }
  return $area
}

# A group takes three rows about its centre; each must run unbroken under
# the group's width, clear of every hard blockage and of the groups placed
# before it
set group_width [expr {round(24.0 * $dbu)}]
proc group_box {x y} {
  global row_height group_width cyl
  set middle [expr {$cyl + (($y - $cyl) / $row_height) * $row_height}]
  return [list [expr {$x - $group_width / 2}] [expr {$middle - $row_height}] \
    [expr {$x + $group_width / 2}] [expr {$middle + 2 * $row_height}]]
}
proc group_fits {x y} {
  global row_spans row_height blockages group_width cyl taken
  set middle [expr {$cyl + (($y - $cyl) / $row_height) * $row_height}]
  set xl [expr {$x - $group_width / 2}]
  set xh [expr {$x + $group_width / 2}]
  foreach row_y [list [expr {$middle - $row_height}] $middle [expr {$middle + $row_height}]] {
    if {![info exists row_spans($row_y)]} {
      return 0
    }
    set covered 0
    foreach span $row_spans($row_y) {
      if {[lindex $span 0] <= $xl && $xh <= [lindex $span 1]} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  set box [group_box $x $y]
  foreach blockage [concat $blockages $taken] {
    if {[overlap $box $blockage] > 0.0} {
      return 0
    }
  }
  return 1
}

# The free place nearest a point, searched on a 5 um grid within a box
proc nearest_fit {x y box} {
  global dbu
  lassign $box xl yl xh yh
  set step [expr {round(5.0 * $dbu)}]
  set reach [expr {max($xh - $xl, $yh - $yl) / $step + 1}]
  for {set ring 0} {$ring <= $reach} {incr ring} {
    set best {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set px [expr {$x + $i * $step}]
        set py [expr {$y + $j * $step}]
        if {$px < $xl || $px > $xh || $py < $yl || $py > $yh || ![group_fits $px $py]} {
          continue
        }
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq {} || $distance < [lindex $best 2]} {
          set best [list $px $py $distance]
        }
      }
    }
    if {$best ne {}} {
      return [lrange $best 0 1]
    }
  }
  return {}
}

# Group centres: a grid of near-square tiles over each region, one group a
# tile for every area_per_group of free rows, and fixed places along each
# channel
set centres {}
foreach {name box} $regions {
  lassign $box xl yl xh yh
  if {$xh <= $xl || $yh <= $yl} {
    continue
  }
  set count [expr {max(1, round([free_area $box] / $dbu / $dbu / $area_per_group))}]
  set columns [expr {max(1, round(sqrt($count * double($xh - $xl) / ($yh - $yl))))}]
  set tiers [expr {max(1, round(double($count) / $columns))}]
  set width [expr {($xh - $xl) / $columns}]
  set height [expr {($yh - $yl) / $tiers}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set tier 0} {$tier < $tiers} {incr tier} {
      set tile [list [expr {$xl + $column * $width}] [expr {$yl + $tier * $height}] \
        [expr {$xl + ($column + 1) * $width}] [expr {$yl + ($tier + 1) * $height}]]
      set place [nearest_fit [expr {$xl + $column * $width + $width / 2}] [expr {$yl + $tier * $height + $height / 2}] $tile]
      if {$place eq {}} {
        puts "spare_cells: no room for a group in a tile of the $name"
        continue
      }
      lappend centres [list $name {*}$place]
      lappend taken [group_box {*}$place]
    }
  }
}
foreach {name box count} $channels {
  lassign $box xl yl xh yh
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {$xl + ($xh - $xl) * (2 * $k + 1) / (2 * $count)}]
    set place [nearest_fit $x [expr {($yl + $yh) / 2}] $box]
    if {$place eq {}} {
      error "spare_cells: no room for a group in a $name at y [expr {double($yl) / $dbu}] um"
    }
    lappend centres [list $name {*}$place]
    lappend taken [group_box {*}$place]
  }
}

# Number the groups west to east, then south to north
set centres [lsort -integer -index 1 [lsort -integer -index 2 $centres]]

# The row span at a height that holds a stretch of x, or nothing
proc span_holding {row_y xl xh} {
  global row_spans
  if {[info exists row_spans($row_y)]} {
    foreach span $row_spans($row_y) {
      if {[lindex $span 0] <= $xl && $xh <= [lindex $span 1]} {
        return $span
      }
    }
  }
  return {}
}

# Spread a group's cells over its three rows, widest first into the row
# with the least width so far, each row centred on the group. Each cell
# stands on a site of its row, in the row's orientation, and is FIRM, so
# that no later legalizer, repair or ECO moves or mirrors it.
proc place_group {cells x y} {
  global row_height site_width row_orient cyl dbu
  set middle [expr {$cyl + (($y - $cyl) / $row_height) * $row_height}]
  set rows [list [expr {$middle - $row_height}] $middle [expr {$middle + $row_height}]]
  array set filled {0 0 1 0 2 0}
  array set members {0 {} 1 {} 2 {}}
  foreach cell [lsort -integer -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells] {
    set row [lindex [lsort -integer -index 1 [list [list 0 $filled(0)] [list 1 $filled(1)] [list 2 $filled(2)]]] 0 0]
    lappend members($row) $cell
    incr filled($row) [[$cell getMaster] getWidth]
  }
  foreach row {0 1 2} {
    set row_y [lindex $rows $row]
    set span [span_holding $row_y $x $x]
    if {$span eq {}} {
      error "spare_cells: no row at y [expr {double($row_y) / $dbu}] um holds the group at x [expr {double($x) / $dbu}] um"
    }
    set origin [lindex $span 0]
    set at [expr {$origin + int(floor(double($x - $filled($row) / 2 - $origin) / $site_width)) * $site_width}]
    if {[span_holding $row_y $at [expr {$at + $filled($row)}]] eq {}} {
      error "spare_cells: the row at y [expr {double($row_y) / $dbu}] um is too short for the group at x [expr {double($x) / $dbu}] um"
    }
    foreach cell $members($row) {
      $cell setOrient $row_orient($row_y)
      $cell setLocation $at $row_y
      $cell setPlacementStatus FIRM
      incr at [[$cell getMaster] getWidth]
    }
  }
}

# Every spare on a site of a row in the row's orientation, FIRM, clear of
# the hard blockages, the fixed instances with their halos and each other
proc check_spares {spares} {
  global row_height site_width row_orient blockages obstacles dbu
  set problems {}
  set by_row [dict create]
  foreach inst $spares {
    set name [$inst getName]
    set box [$inst getBBox]
    set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "$name is [$inst getPlacementStatus], not FIRM"
    }
    set span [span_holding $y $x [$box xMax]]
    if {$span eq {} || [$box yMax] - $y != $row_height} {
      lappend problems "$name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um is not within a row"
    } else {
      if {($x - [lindex $span 0]) % $site_width != 0} {
        lappend problems "$name at x [expr {double($x) / $dbu}] um is off the sites of its row"
      }
      if {[$inst getOrient] ne $row_orient($y)} {
        lappend problems "$name is [$inst getOrient] in a row of orientation $row_orient($y)"
      }
    }
    foreach blockage $blockages {
      if {[overlap $extent $blockage] > 0.0} {
        lappend problems "$name overlaps a placement blockage"
      }
    }
    foreach obstacle $obstacles {
      if {[overlap $extent [lindex $obstacle 1]] > 0.0} {
        lappend problems "$name overlaps [lindex $obstacle 0] or its halo"
      }
    }
    dict lappend by_row $y [list [$box xMin] [$box xMax] $name]
  }
  dict for {y cells} $by_row {
    set reach {}
    foreach cell [lsort -integer -index 0 $cells] {
      if {$reach ne {} && [lindex $cell 0] < [lindex $reach 1]} {
        lappend problems "[lindex $cell 2] overlaps [lindex $reach 2]"
      }
      if {$reach eq {} || [lindex $cell 1] > [lindex $reach 1]} {
        set reach $cell
      }
    }
  }
  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 19] {
      puts "spare_cells: $problem"
    }
    error "spare_cells: [llength $problems] spares are not legal and fixed"
  }
}

# Build each group: the spares, then tie cells of at most tie_fanout loads
# for each level, the flop's apart from the gates'
set untouched {}
set group 0
foreach centre $centres {
  lassign $centre region x y
  set prefix [format spare_g%02d $group]
  set cells {}
  array unset loads
  foreach {kind master_name count pins} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: $master_name is not loaded"
    }
    set owner [expr {$kind eq "sdff" ? "flop" : "gates"}]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$n]
      lappend cells $inst
      if {$kind eq "sdff"} {
        lappend untouched $inst
      }
      foreach {pin level} $pins {
        lappend loads($owner,$level) [$inst findITerm $pin]
      }
    }
  }
  set tie_count [dict create 0 0 1 0]
  foreach key [lsort [array names loads]] {
    lassign [split $key ,] owner level
    set tie_master [$db findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie_pin [expr {$level ? "L_HI" : "L_LO"}]
    set kind [expr {$level ? "tiehi" : "tielo"}]
    set pins $loads($key)
    set ties [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
    set share [expr {([llength $pins] + $ties - 1) / $ties}]
    for {set first 0} {$first < [llength $pins]} {incr first $share} {
      set n [dict get $tie_count $level]
      set tie [odb::dbInst_create $block $tie_master ${prefix}_${kind}_$n]
      set net [odb::dbNet_create $block ${prefix}_${kind}_${n}_net]
      [$tie findITerm $tie_pin] connect $net
      foreach pin [lrange $pins $first [expr {$first + $share - 1}]] {
        $pin connect $net
      }
      lappend cells $tie
      dict incr tie_count $level
    }
  }
  place_group $cells $x $y
  puts [format "spare_cells: %s %3d cells at (%8.2f, %8.2f) in the %s" $prefix [llength $cells] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region]
  incr group
}

# Keep the gates and ties through repair. The flops stay free, because a
# dont_touch flop stops the tree builder; nothing else drives or loads them.
set kept {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [lsearch -exact $untouched $inst] < 0} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells $kept]

# Join the new cells to the supply nets
global_connect

# Hold every spare to its site before the flow goes on
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    lappend spares $inst
  }
}
check_spares $spares
puts "spare_cells: $group groups, [llength $spares] cells, each FIRM on a site of its row in the row's orientation,\
  clear of the blockages, the [llength $obstacles] fixed instances and each other; [llength $untouched] spare flops left free of dont_touch"
