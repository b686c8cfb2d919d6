# Placement density by floorplan region (design review finding 12)
#
# Splits the core into the regions of the plan's floorplan (doc/plan.rst,
# section Floorplan), found from the placed SRAM stacks: the west band, the
# line-store column below its stack, the channels inside the line-store stack,
# the street between the stacks, the box-sum column below its stack, the
# channels inside the box-sum stack, and the east band. For each region it
# reports the standard-cell area inside it (each cell clipped to the region)
# over the free row area (rows inside the region, less hard placement
# blockages), and fails when a region is fuller than REGION_DENSITY_LIMIT, when
# the regions do not tile the core, when cells lie outside every region, or
# when a region without rows holds more than a sliver of cells. Fill and
# decap cells are not counted.
#
# Inputs (environment): LEF_FILES, DEF_FILE, REGION_DENSITY_LIMIT (a fraction)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(REGION_DENSITY_LIMIT)
set failures 0

proc fail {message} {
  global failures
  puts "region_density: FAIL $message"
  incr failures
}

# Overlap area in dbu^2 of two rectangles {xl yl xh yh}
proc overlap {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set dx [expr {min($axh, $bxh) - max($axl, $bxl)}]
  set dy [expr {min($ayh, $byh) - max($ayl, $byl)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * double($dy)}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc bbox {insts} {
  set xl {}
  foreach inst $insts {
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    if {$xl eq {}} {
      lassign [list $x0 $y0 $x1 $y1] xl yl xh yh
    } else {
      set xl [expr {min($xl, $x0)}]
      set yl [expr {min($yl, $y0)}]
      set xh [expr {max($xh, $x1)}]
      set yh [expr {max($yh, $y1)}]
    }
  }
  return [list $xl $yl $xh $yh]
}

set core [rect [$block getCoreArea]]
lassign $core cxl cyl cxh cyh

# The two SRAM stacks, found by master
source [file join [file dirname [info script]] plan_macros.tcl]
set found [plan_macros $block]
dict with found {}
if {[llength $line_store] != 6 || [llength $box_sums] != 6} {
  fail "expected six SRAMs in each stack, found [llength $line_store] and [llength $box_sums]"
  exit 1
}
lassign [bbox $line_store] lxl lyl lxh lyh
lassign [bbox $box_sums] bxl byl bxh byh
if {!($cxl <= $lxl && $lxh <= $bxl && $bxh <= $cxh)} {
  fail "the stacks are not in the plan's order from west to east"
  exit 1
}

# Regions of the plan, west to east
set regions [list \
  [list "west band" [list $cxl $cyl $lxl $cyh]] \
  [list "line-store column below the stack" [list $lxl $cyl $lxh $lyl]] \
  [list "line-store stack channels" [list $lxl $lyl $lxh $lyh]] \
  [list "line-store column above the stack" [list $lxl $lyh $lxh $cyh]] \
  [list "street between the stacks" [list $lxh $cyl $bxl $cyh]] \
  [list "box-sum column below the stack" [list $bxl $cyl $bxh $byl]] \
  [list "box-sum stack channels" [list $bxl $byl $bxh $byh]] \
  [list "box-sum column above the stack" [list $bxl $byh $bxh $cyh]] \
  [list "east band" [list $bxh $cyl $cxh $cyh]] \
]

# The regions must tile the core
set tiled 0.0
foreach region $regions {
  lassign [lindex $region 1] xl yl xh yh
  if {$xh > $xl && $yh > $yl} {
    set tiled [expr {$tiled + double($xh - $xl) * double($yh - $yl)}]
  }
}
set core_area [expr {double($cxh - $cxl) * double($cyh - $cyl)}]
if {abs($tiled - $core_area) > 1.0} {
  fail [format "the regions cover %.0f um2 of a core of %.0f um2" [expr {$tiled / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
}

# Free row area: rows less hard placement blockages
set rows {}
foreach row [$block getRows] {
  lappend rows [rect [$row getBBox]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [rect [$blockage getBBox]]
  }
}
if {[llength $rows] == 0} {
  fail "the layout has no rows"
  exit 1
}

# Standard cells, clipped to each region
set cells {}
set total_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE* $type] && $type ne "CORE_SPACER" && ![string match sg13g2_fill* [$master getName]] \
      && ![string match sg13g2_decap* [$master getName]]} {
    set box [rect [$inst getBBox]]
    lappend cells $box
    set total_cell_area [expr {$total_cell_area + [overlap $box $box]}]
  }
}

puts [format "region_density: %d standard cells, %.0f um2, in %s; limit %.0f%% in each region" \
  [llength $cells] [expr {$total_cell_area / $dbu / $dbu}] $::env(DEF_FILE) [expr {100.0 * $limit}]]
puts [format "region_density: %-36s %12s %12s %8s" region "cells um2" "free um2" density]
set counted 0.0
foreach region $regions {
  lassign $region name box
  lassign $box xl yl xh yh
  if {$xh <= $xl || $yh <= $yl} {
    puts [format "region_density: %-36s %12s %12s %8s" $name - - "empty"]
    continue
  }
  set free 0.0
  foreach row $rows {
    set part [overlap $row $box]
    if {$part == 0.0} {
      continue
    }
    lassign $row rxl ryl rxh ryh
    set clipped [list [expr {max($rxl, $xl)}] [expr {max($ryl, $yl)}] [expr {min($rxh, $xh)}] [expr {min($ryh, $yh)}]]
    foreach blockage $blockages {
      set part [expr {$part - [overlap $clipped $blockage]}]
    }
    set free [expr {$free + $part}]
  }
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [overlap $cell $box]}]
  }
  set counted [expr {$counted + $area}]
  if {$free <= 0.0} {
    # Global placement is not legal, so a cell may straddle the edge of a
    # region without rows; more than 0.1% of the cell area there fails
    if {$area > 0.001 * $total_cell_area} {
      fail [format "%s holds %.0f um2 of cells and no free row area" $name [expr {$area / $dbu / $dbu}]]
    } else {
      puts [format "region_density: %-36s %12.0f %12.0f %8s" $name [expr {$area / $dbu / $dbu}] 0.0 "no rows"]
    }
    continue
  }
  set density [expr {$area / $free}]
  puts [format "region_density: %-36s %12.0f %12.0f %7.1f%%" $name [expr {$area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100.0 * $density}]]
  if {$density > $limit} {
    fail [format "%s is %.1f%% full, over the limit of %.0f%%" $name [expr {100.0 * $density}] [expr {100.0 * $limit}]]
  }
}
if {abs($counted - $total_cell_area) > 0.01 * $total_cell_area} {
  fail [format "%.0f um2 of cells lie outside every region" [expr {($total_cell_area - $counted) / $dbu / $dbu}]]
}

if {$failures > 0} {
  puts "region_density: FAIL, $failures failures"
  exit 1
}
puts "region_density: PASS, every region within [format %.0f [expr {100.0 * $limit}]]%"
