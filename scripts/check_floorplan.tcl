# Floorplan and scan check

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Die and core against the outline frozen at RTL freeze, in um
proc outline {x0 y0 x1 y1} {
  return [format "%.2f x %.2f um at (%.2f, %.2f)" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

set frozen [dict create die {0 0 2537.28 3613.68} core {362.88 362.88 2174.40 3250.80}]
foreach {name box} [list die $die core $core] {
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set planned [dict get $frozen $name]
  if {$placed ne [lmap value $planned {expr {round($value * $dbu)}}]} {
    fail "$name [outline {*}[lmap value $placed {um $value}]] differs from the frozen [outline {*}$planned]"
  } else {
    pass "$name [outline {*}$planned], as frozen"
  }
}

# Utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The core leaves room for the growth from the clock trees and repair, so
# placed stages lie up to that reserve below the planned figure
set planned 53.0
set growth $::env(UTILIZATION_GROWTH)
set reserve $::env(UTILIZATION_RESERVE)
if {$utilization < $planned - 1.0 - $reserve || $utilization > $planned + $growth} {
  fail [format "utilization %.1f%% lies outside %.1f%% to %.1f%% (planned %.0f%%, reserve %.1f points, growth allowed at this stage %.1f points)" \
    $utilization [expr {$planned - 1.0 - $reserve}] [expr {$planned + $growth}] $planned $reserve $growth]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
}

# Macros by master, found by query
source [file join [file dirname [info script]] plan_macros.tcl]
set found [plan_macros $block]
dict with found {}
if {[llength $line_store] != 6 || [llength $box_sums] != 6 || [llength $pll] != 1} {
  fail "expected 6 SRAMs of 512x32, 6 of 512x64 and one PLL, found [llength $line_store], [llength $box_sums] and [llength $pll]"
}

# Each stack: one column, flush with the north edge, facing pairs with their
# pin channel between them, horizontal strips only
proc check_stack {name insts channel} {
  set core [[ord::get_db_block] getCoreArea]
  set by_height {}
  foreach inst $insts {
    lappend by_height [list $inst [[$inst getBBox] yMax]]
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 1 $by_height] {
    lappend ordered [lindex $entry 0]
  }
  set column [[[lindex $ordered 0] getBBox] xMin]
  set problems {}
  foreach inst $ordered {
    if {[[$inst getBBox] xMin] != $column} {
      lappend problems "[$inst getName] leaves the column"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
  }
  set top [um [expr {[$core yMax] - [[[lindex $ordered 0] getBBox] yMax]}]]
  if {$top > 5.0} {
    lappend problems [format "the stack starts %.1f um below the north edge" $top]
  }
  foreach {upper lower} $ordered {
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
      lappend problems "pair [$upper getName] ([$upper getOrient]) and [$lower getName] ([$lower getOrient]) do not face each other (R0 over MX)"
    }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {abs($gap - $channel) > 1.0} {
      lappend problems [format "pin channel of %.1f um under [$upper getName], planned %.0f um" $gap $channel]
    }
  }
  if {[llength $problems] > 0} {
    foreach problem $problems {
      fail "$name: $problem"
    }
  } else {
    pass "$name: [llength $ordered] macros in facing pairs at x [format %.2f [um $column]], $channel um channels, flush north"
  }
  return $column
}
set line_store_x [check_stack "line-store stack" $line_store 50.0]
set box_sum_x [check_stack "box-sum stack" $box_sums 120.0]
if {$line_store_x >= $box_sum_x} {
  fail "the line-store column is not west of the box-sum column"
}

# No macro overlaps another or leaves the core
set macros [concat $line_store $box_sums $pll]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# PLL: south end of the east band, pins north, halo free of cells
set pll [lindex $pll 0]
set pll_box [$pll getBBox]
set halo 40.0
if {[$pll getOrient] ne "R0"} {
  fail "the PLL is turned ([$pll getOrient]), so its pins do not face north"
}
if {[um [expr {[$pll_box yMin] - [$core yMin]}]] > $halo + 1.0 || [um [expr {[$core xMax] - [$pll_box xMax]}]] > $halo + 1.0} {
  fail "the PLL is not at the south end of the east band"
} else {
  pass "PLL at ([format %.2f [um [$pll_box xMin]]] [format %.2f [um [$pll_box yMin]]]), south-east, pins north"
}
set halo_box [odb::Rect]
$halo_box init [expr {[$pll_box xMin] - round($halo * $dbu)}] [expr {[$pll_box yMin] - round($halo * $dbu)}] \
  [expr {[$pll_box xMax] + round($halo * $dbu)}] [expr {[$pll_box yMax] + round($halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[string match CORE* [[$inst getMaster] getType]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box xMax] > [$halo_box xMin] && [$box xMin] < [$halo_box xMax] && [$box yMax] > [$halo_box yMin] && [$box yMin] < [$halo_box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= max([$halo_box xMin], [$core xMin]) && [$box yMin] <= max([$halo_box yMin], [$core yMin])
      && [$box xMax] >= min([$halo_box xMax], [$core xMax]) && [$box yMax] >= min([$halo_box yMax], [$core yMax])} {
    set covered 1
  }
}
if {!$covered} {
  fail "no hard placement blockage covers the PLL halo"
}

# Global placement leaves cells unlegalized, and the legalizer moves them
# out of the blockage, so only a legal placement is held to an empty halo
if {[llength $intruders] > 0 && $::env(CELLS_LEGAL)} {
  fail "[llength $intruders] cells in the PLL halo, such as [lrange $intruders 0 4]"
} elseif {[llength $intruders] > 0} {
  puts "check_floorplan: note [llength $intruders] unlegalized cells overlap the PLL halo, such as [lrange $intruders 0 4]"
} elseif {$covered} {
  pass "PLL halo of $halo um is a placement blockage and holds no cell"
}

# Pads on their planned sides
set sides {
  west {PCLK LV FV D_0 D_1 D_2 D_3 D_4 D_5 D_6 D_7 D_8 D_9 IOVDD_W IOVSS_W VDD_W VSS_W}
  east {OCLK OVALID OSYNC OQ_0 OQ_1 OQ_2 OQ_3 OQ_4 OQ_5 OQ_6 OQ_7 OQ_8 OQ_9 OQ_10 OQ_11 OQ_12
        OQ_13 OQ_14 OQ_15 OQ_16 OQ_17 IOVDD_E0 IOVSS_E0 IOVDD_E1 IOVSS_E1}
  south {REFCLK RST_N TEST_MODE SCAN_EN VDDA VSSA IOVDD_S IOVSS_S VDD_S VSS_S}
  north {SCLK CS_N MOSI MISO IOVDD_N IOVSS_N VDD_N0 VSS_N0 VDD_N1 VSS_N1}
}
set pad_count 0
set misplaced {}
foreach {side names} $sides {
  set row {}
  foreach name $names {
    set pad [$block findInst u_pad_$name]
    if {$pad eq "NULL"} {
      lappend misplaced "u_pad_$name missing"
      continue
    }
    incr pad_count
    set box [$pad getBBox]
    set distance [dict create \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$nearest ne $side} {
      lappend misplaced "u_pad_$name on the $nearest side, planned $side"
    }
    lappend row [list $name [expr {$side in {west east} ? [$box yMin] : [$box xMin]}] \
      [expr {$side in {west east} ? [$box yMax] : [$box xMax]}]]
  }
  set row [lsort -integer -index 1 $row]
  set order_$side $row
  for {set k 1} {$k < [llength $row]} {incr k} {
    if {[lindex $row $k 1] - [lindex $row [expr {$k - 1}] 2] < round(1.0 * $dbu)} {
      lappend misplaced "u_pad_[lindex $row $k 0] abuts u_pad_[lindex $row [expr {$k - 1}] 0] with no filler between"
    }
  }
}
set names_south [lmap entry $order_south {lindex $entry 0}]
set refclk_at [lsearch $names_south REFCLK]
if {[lindex $names_south [expr {$refclk_at + 1}]] ne "VDDA" || [lindex $names_south [expr {$refclk_at + 2}]] ne "VSSA"} {
  lappend misplaced "the south edge does not run REFCLK, VDDA, VSSA west to east"
}
foreach name {VDDA VSSA} {
  set box [[$block findInst u_pad_$name] getBBox]
  if {[$box xMax] < [$pll_box xMin] || [$box xMin] > [$pll_box xMax]} {
    lappend misplaced "u_pad_$name is not under the PLL"
  }
}
if {[llength $misplaced] > 0} {
  foreach problem $misplaced {
    fail "pads: $problem"
  }
} elseif {$pad_count != 62} {
  fail "pads: $pad_count pads, planned 62"
} else {
  pass "pads: 62 on their planned sides, REFCLK beside VDDA and VSSA under the PLL, a filler beside every pad"
}

# Routing layers of the flow's settings and of any wire already drawn
set settings [open $::env(PLACE_SETTINGS)]
set text [read $settings]
close $settings
if {![regexp -line {^export MIN_ROUTING_LAYER = Metal2$} $text] || ![regexp -line {^export MAX_ROUTING_LAYER = Metal5$} $text]} {
  fail "routing layers: the flow's settings do not keep signals on Metal2 to Metal5"
} else {
  pass "routing layers: signals on Metal2 to Metal5 by the flow's settings"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  fail "routing layers: $high_wires signal wire shapes above Metal5"
}

# Scan: every scan flop enabled by SCAN_EN, ten chains from D[i] to OQ[i]
# The net behind repair buffers and inverter pairs, and the inversions on the way
proc trace_through_buffers {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_* { set net [[$inst findITerm A] getNet]; set inverted [expr {1 - $inverted}] }
      default { break }
    }
  }
  return [list $net $inverted]
}

proc clock_root {iterm} {
  global root_of
  set start [$iterm getNet]
  if {$start eq "NULL"} {
    return "unclocked"
  }
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  set net $start
  set inverted 0
  set root "unknown:0"
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "[$net getName]:$inverted"
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_inv_* { set inverted [expr {1 - $inverted}]; set net [[$inst findITerm A] getNet] }
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
      default { set root "[$inst getName]:$inverted"; break }
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set root_of($start) $root
  return $root
}

# The next chain element behind a net, searched through repair buffers,
# delay cells and inverters
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  for {set k 0} {$k < [llength $nets] && $k < 64} {incr k} {
    foreach pin [[lindex $nets $k] getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$pin getMTerm] getName]
      if {([string match sg13g2_sdf* $master] && $pin_name eq "SCD")
          || ([string match sg13g2_dllrq* $master] && $pin_name eq "D")
          || ([regexp {u_scan_out_[0-9]+$} [$inst getName]] && $pin_name eq "A")} {
        lappend found $inst
      } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin_name eq "A"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master] && $pin_name eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The spare flops are scan flops that no chain holds
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set scan_enable [[[$block findInst u_pad_SCAN_EN] findITerm p2c] getNet]
set stitched 0
set unenabled {}
foreach inst $scan_flops {
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [trace_through_buffers $enable] ne [list $scan_enable 0]} {
    lappend unenabled [$inst getName]
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {[llength $scan_flops] == 0} {
  fail "scan: no scan flops"
} elseif {[llength $unenabled] > 0} {
  fail "scan: [llength $unenabled] scan flops not enabled by SCAN_EN, such as [lrange $unenabled 0 2]"
} else {
  pass "scan: [llength $scan_flops] scan flops, all enabled by SCAN_EN"
}

if {$stitched == 0 && !$::env(REQUIRE_CHAINS)} {
  puts "check_floorplan: skip scan chains, not stitched before global placement"
} else {
  set visited 0
  array set seen {}
  set lengths {}
  set chain_problems {}
  for {set chain 0} {$chain < 10} {incr chain} {
    set net [[[$block findInst u_pad_D_$chain] findITerm p2c] getNet]
    set length 0
    set previous {}
    set latch {}
    set ended 0
    while {!$ended} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        lappend chain_problems "chain $chain breaks after $length flops ([llength $next] next elements)"
        break
      }
      set inst [lindex $next 0]
      set master [[$inst getMaster] getName]
      if {[info exists seen($inst)]} {
        lappend chain_problems "chain $chain meets [$inst getName] a second time"
        break
      }
      set seen($inst) $chain
      if {[regexp {u_scan_out_([0-9]+)$} [$inst getName] -> tap]} {
        if {$tap != $chain} {
          lappend chain_problems "chain $chain ends at the tap of chain $tap"
        }
        if {[regexp {\.meta\M} [$previous getName]]} {
          lappend chain_problems "chain $chain ends on the synchronizer stage [$previous getName]"
        }
        set ended 1
      } elseif {[string match sg13g2_dllrq* $master]} {
        if {$previous eq {} || [[$inst findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet]} {
          lappend chain_problems "lockup latch [$inst getName] is not gated by the clock of the flop before it"
        }
        set reset [[$inst findITerm RESET_B] getNet]
        set tied 0
        foreach pin [$reset getITerms] {
          if {[string match sg13g2_tiehi [[[$pin getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend chain_problems "lockup latch [$inst getName] has RESET_B not tied high"
        }
        set latch $inst
        set net [[$inst findITerm Q] getNet]
      } else {
        if {$previous ne {} && $latch eq {} && [clock_root [$inst findITerm CLK]] ne [clock_root [$previous findITerm CLK]]} {
          lappend chain_problems "chain $chain crosses from [clock_root [$previous findITerm CLK]] to [clock_root [$inst findITerm CLK]] at [$inst getName] without a lockup latch"
        }
        set previous $inst
        set latch {}
        incr length
        set net [[$inst findITerm Q] getNet]
      }
      if {$net eq "NULL"} {
        lappend chain_problems "chain $chain stops at [$inst getName]"
        break
      }
    }
    lappend lengths $length
    incr visited $length
  }
  set shortest [lindex [lsort -integer $lengths] 0]
  set longest [lindex [lsort -integer $lengths] end]
  if {$visited != [llength $scan_flops]} {
    lappend chain_problems "the chains hold $visited of [llength $scan_flops] scan flops"
  }
  if {$longest - $shortest > 1} {
    lappend chain_problems "chain lengths run from $shortest to $longest"
  }
  if {[llength $chain_problems] > 0} {
    foreach problem [lrange $chain_problems 0 19] {
      fail "scan: $problem"
    }
  } else {
    pass "scan: 10 chains of $shortest to $longest flops from D\[i\] to u_scan_out_i, lockup latches at every domain change"
  }
}

# Spare cells: every group holds the planned mix, each input is tied to a
# tie cell of its level, and each output is left open
set spare_groups 33
set spare_mix {nand2 sg13g2_nand2_1 4 nor2 sg13g2_nor2_1 4 inv sg13g2_inv_2 4 buf sg13g2_buf_2 2 mux2 sg13g2_mux2_1 1 sdff sg13g2_sdfrbp_1 1}
set tied_high {RESET_B}
array set planned_master {}
foreach {kind master count} $spare_mix {
  set planned_master($kind) $master
}
array set spare_count {}
set spare_problems {}
set spare_total 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} {
    continue
  }
  incr spare_total
  if {$kind in {tielo tiehi}} {
    continue
  }
  incr spare_count($group,$kind)
  if {![info exists planned_master($kind)] || [[$inst getMaster] getName] ne $planned_master($kind)} {
    lappend spare_problems "[$inst getName] is a [[$inst getMaster] getName], not a planned spare"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set tie [expr {$pin in $tied_high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie} {
        lappend spare_problems "[$inst getName]/$pin is not tied by a $tie"
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend spare_problems "[$inst getName]/$pin drives [$net getName]"
    }
  }
}
set groups [lsort -unique [lmap key [array names spare_count] {lindex [split $key ,] 0}]]
foreach group $groups {
  foreach {kind master count} $spare_mix {
    set found [expr {[info exists spare_count($group,$kind)] ? $spare_count($group,$kind) : 0}]
    if {$found != $count} {
      lappend spare_problems "group g$group holds $found $kind spares, planned $count"
    }
  }
}
if {[llength $groups] != $spare_groups} {
  lappend spare_problems "[llength $groups] spare groups, planned $spare_groups"
}
if {[llength $spare_problems] > 0} {
  foreach problem [lrange $spare_problems 0 19] {
    fail "spares: $problem"
  }
} else {
  pass "spares: $spare_groups groups of the planned mix, $spare_total cells with their ties, inputs tied and outputs open"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures in $::env(DEF_FILE)"
  exit 1
}
puts "check_floorplan: all checks pass on $::env(DEF_FILE)"
