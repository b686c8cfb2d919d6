# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 10

# Follow a clock pin back to its root, through buffers, inverters, clock
# gates and the functional side of clock muxes; the root and the number
# of inversions on the way name the clock domain and edge
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list unclocked 0]
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq {}} {
      set ports [$net getBTerms]
      if {[llength $ports] > 0} {
        return [list [[lindex $ports 0] getName] $inverted]
      }
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* { set inverted [expr {1 - $inverted}]; set input A }
      sg13g2_buf_* - sg13g2_dlygate* { set input A }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_mux2_* { set input A0 }
      default {
        return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] is deeper than 64 cells"
}

# Collect the scan flops by clock domain, with their places
set dbu [$block getDbUnitsPerMicron]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set domain [join [clock_domain [$inst findITerm CLK]] :]
    lappend domain_flops($domain) [list $inst [$box xMin] [$box yMin] $domain [regexp {\.meta\M} [$inst getName]]]
    incr flop_count
  }
}
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops for $chain_count chains"
}

# Order the domains west to east by the mean place of their flops
set domains {}
foreach domain [array names domain_flops] {
  set sum 0.0
  foreach flop $domain_flops($domain) {
    set sum [expr {$sum + [lindex $flop 1]}]
  }
  lappend domains [list $domain [expr {$sum / [llength $domain_flops($domain)]}] [llength $domain_flops($domain)]]
}
set domains [lsort -real -index 1 $domains]
set largest [lindex [lsort -integer -decreasing -index 2 $domains] 0 0]
foreach entry $domains {
  puts [format "scan_stitch: domain %-36s %6d flops, mean x %8.1f um" [lindex $entry 0] [lindex $entry 2] [expr {[lindex $entry 1] / $dbu}]]
}

set core [$block getCoreArea]

# Share each domain among the chains by height, south to north, so that
# every chain starts in the receiver's domain beside the D pads and ends in
# the output port's domain beside the OQ pads. The largest domain takes up
# what the others leave uneven, so the chains differ by one flop at most.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_length($chain) 0
}
foreach entry $domains {
  set domain [lindex $entry 0]
  if {$domain ne $largest} {
    set sorted [lsort -integer -index 2 $domain_flops($domain)]
    set count [llength $sorted]
    if {$count < 2 * $chain_count} {
      # A small domain stays whole, in the chain at the height of its flops
      set mean_y [expr {([lindex $sorted 0 2] + [lindex $sorted end 2]) / 2.0}]
      set whole [expr {min($chain_count - 1, int(($mean_y - [$core yMin]) * $chain_count / [$core dy]))}]
      for {set chain 0} {$chain < $chain_count} {incr chain} {
        set share($domain,$chain) [expr {$chain == $whole ? $sorted : {}}]
        incr chain_length($chain) [llength $share($domain,$chain)]
      }
      continue
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set share($domain,$chain) [lrange $sorted [expr {$chain * $count / $chain_count}] [expr {($chain + 1) * $count / $chain_count - 1}]]
      incr chain_length($chain) [llength $share($domain,$chain)]
    }
  }
}
set sorted [lsort -integer -index 2 $domain_flops($largest)]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {($chain + 1) * $flop_count / $chain_count - $chain * $flop_count / $chain_count}]
  set take [expr {$target - $chain_length($chain)}]
  if {$take < 0} {
    error "scan_stitch: the smaller domains alone overfill chain $chain"
  }
  set share($largest,$chain) [lrange $sorted $first [expr {$first + $take - 1}]]
  incr first $take
}

# A part of synchronizer first stages alone cannot end on a plain flop, so
# it trades one of them for a plain flop of the same domain from a part
# that keeps a plain flop after the trade
foreach entry $domains {
  set domain [lindex $entry 0]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set part $share($domain,$chain)
    if {[llength $part] == 0 || [llength [lsearch -all -index 4 -exact $part 0]] > 0} {
      continue
    }
    set traded 0
    for {set other 0} {$other < $chain_count && !$traded} {incr other} {
      set donor $share($domain,$other)
      set plain [lsearch -all -index 4 -exact $donor 0]
      if {[llength $plain] >= 2} {
        set index [lindex $plain 0]
        set flop [lindex $donor $index]
        lset donor $index [lindex $part 0]
        lset part 0 $flop
        set share($domain,$other) $donor
        set share($domain,$chain) $part
        set traded 1
      }
    }
    if {!$traded} {
      error "scan_stitch: no plain flop of $domain to trade into chain $chain"
    }
  }
}

# Walk a set of flops in strips 40 um high, turning at the end of each
# strip, starting at the end nearest the point where the chain stands
proc serpentine {flops from_x from_y} {
  set strip [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set y_min [lindex [lsort -integer -index 2 $flops] 0 2]
  set y_max [lindex [lsort -integer -index 2 $flops] end 2]
  array set strips {}
  foreach flop $flops {
    lappend strips([expr {([lindex $flop 2] - $y_min) / $strip}]) $flop
  }
  set rows [lsort -integer [array names strips]]
  if {abs($from_y - $y_max) < abs($from_y - $y_min)} {
    set rows [lreverse $rows]
  }
  set first_row [lsort -integer -index 1 $strips([lindex $rows 0])]
  set eastward [expr {abs($from_x - [lindex $first_row 0 1]) <= abs($from_x - [lindex $first_row end 1])}]
  set walk {}
  foreach row $rows {
    set row_flops [lsort -integer -index 1 $strips($row)]
    if {!$eastward} {
      set row_flops [lreverse $row_flops]
    }
    lappend walk {*}$row_flops
    set eastward [expr {!$eastward}]
  }
  return $walk
}

# End no part of a chain on a synchronizer's first stage: a lockup latch or
# the scan output follows the last flop of each part, and a first stage
# must feed nothing but its second
proc end_off_synchronizer {part chain} {
  set end [expr {[llength $part] - 1}]
  if {![lindex $part $end 4]} {
    return $part
  }
  for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
    if {![lindex $part $k 4]} {
      set swap [lindex $part $k]
      lset part $k [lindex $part $end]
      lset part $end $swap
      return $part
    }
  }
  error "scan_stitch: a part of chain $chain holds only synchronizer first stages"
}

# Order each chain from its scan input pad, domain by domain
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad_box [[$block findInst u_pad_D_$chain] getBBox]
  set at_x [$pad_box xMax]
  set at_y [$pad_box yMin]
  set order {}
  foreach entry $domains {
    set part $share([lindex $entry 0],$chain)
    if {[llength $part] > 0} {
      set part [end_off_synchronizer [serpentine $part $at_x $at_y] $chain]
      lappend order {*}$part
      set at_x [lindex $part end 1]
      set at_y [lindex $part end 2]
    }
  }

  lappend chains $order
}

# Join a pin to the net of another, making the net where there is none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Put a lockup latch after a flop, open while its clock is low, so that
# the flop's data are held through its clock's high phase
proc add_lockup {name previous source} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  foreach cell [list $latch $tie] {
    $cell setLocation [lindex $previous 1] [lindex $previous 2]
    $cell setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
  [$latch findITerm D] connect $source
  return [net_of [$latch findITerm Q] ${name}_q]
}

# Stitch each chain: scan input pad, flops in order with a lockup latch
# wherever the domain or edge changes, then the scan output tap
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [net_of [[$block findInst u_pad_D_$chain] findITerm p2c] scan_in_$chain]
  set source $scan_in
  set previous {}
  set latches 0
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y domain
    if {$previous ne {} && [lindex $previous 3] ne $domain} {
      set name scan_lockup_${chain}_$latches
      set source [add_lockup $name $previous $source]
      puts $order_file "chain $chain latch $name"
      incr latches
    }
    [$inst findITerm SCD] connect $source
    set source [net_of [$inst findITerm Q] scan_${chain}_${position}_q]
    incr position
    puts $order_file "chain $chain flop [$inst getName] $domain"
    set previous $flop
  }

  # A chain that ends on a falling-edge flop would change the scan output
  # half a period late, so a lockup latch moves that change to the rising edge
  if {[string match *:1 [lindex $previous 3]]} {
    set name scan_lockup_${chain}_$latches
    set source [add_lockup $name $previous $source]
    puts $order_file "chain $chain latch $name"
    incr latches
  }

  # Move the scan output tap from its tie cell to the end of the chain
  set tap {}
  foreach inst [$block getInsts] {
    if {[regexp "u_scan_out_${chain}\$" [$inst getName]]} {
      set tap $inst
    }
  }
  if {$tap eq {}} {
    error "scan_stitch: no scan output tap u_scan_out_$chain"
  }
  set tap_input [$tap findITerm A]
  set tie_net [$tap_input getNet]
  $tap setDoNotTouch 0
  $tap_input disconnect
  $tap_input connect $source
  $tap setDoNotTouch 1
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength [lindex $chains $chain]]
  incr latch_count $latches
  puts $report [format "chain %d: %d flops, %d lockup latches, in D\[%d\], out %s" $chain $length $latches $chain [$tap getName]]
  puts [format "scan_stitch: chain %d has %d flops and %d lockup latches" $chain $length $latches]
}
puts $report "total: $flop_count flops, $latch_count lockup latches"
close $report
close $order_file

# Build the scan enable tree: split its loads across their longer spread
# into groups of at most eight, as few as that allows, drive each group from
# a buffer at its middle, and repeat on the buffers up to the SCAN_EN pad
proc split_loads {loads} {
  set count [llength $loads]
  if {$count <= 8} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set groups [expr {($count + 7) / 8}]
  set first [expr {$groups / 2 * 8}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]]] [split_loads [lrange $sorted $first end]]]
}

set root [[[$block findInst u_pad_SCAN_EN] findITerm p2c] getNet]
$root setDoNotTouch 0
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set buffer_master [$db findMaster sg13g2_buf_4]
set level 0
set leaf_nets {}
set buffer_count 0
while {[llength $loads] > 8} {
  set next {}
  set group_index 0
  foreach group [split_loads $loads] {
    set name scan_enable_${level}_$group_index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend next [list [$buffer findITerm A] $x $y]
    if {$level == 0} {
      lappend leaf_nets $net
    }
    incr group_index
    incr buffer_count
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $root
}

# Keep repair from regrouping the loads, which already meet the library's
# fanout limit; the upper nets stay open to repair, which may buffer their
# long wires
foreach net $leaf_nets {
  $net setDoNotTouch 1
}
puts "scan_stitch: scan enable tree of $buffer_count buffers in $level levels"

# Join the new latches, tie cells and buffers to the supplies
global_connect

