# After the clock tree

# Constraints of a built tree
set ::clock_tree_built 1
source $::env(BAOTOU_SDC)

# Latency of a clock pin's rising edge, in ns from the edge of its clock
proc baotou_sink_latency {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "post_cts: no clock arrives at $pin_name"
  }
  if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) } [$path tag] -> clock edge]} {
    error "post_cts: clock tag not understood at $pin_name: [$path tag]"
  }
  set waveform [[get_clocks $clock] waveform]
  set edge_time [lindex $waveform [expr {$edge eq "v"}]]
  return [expr {([$path arrival] - $edge_time) * 1e9}]
}

proc baotou_clock_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend pins [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
    }
  }
  return $pins
}

# Output flops: CLK at the data banks, CLK40 at the OCLK rising-edge flop
proc baotou_output_latency {} {
  set data_pins [concat [baotou_clock_pins u_core.u_out.rise_bank*] [baotou_clock_pins u_core.u_out.fall_bank*]]
  set oclk_pins [baotou_clock_pins u_core.u_out.oclk_rise_q*]
  if {[llength $data_pins] == 0 || [llength $oclk_pins] != 1} {
    error "post_cts: found [llength $data_pins] output data flops and [llength $oclk_pins] OCLK flops"
  }
  set total 0.0
  foreach pin $data_pins {
    set total [expr {$total + [baotou_sink_latency $pin]}]
  }
  return [list [expr {$total / [llength $data_pins]}] [baotou_sink_latency [lindex $oclk_pins 0]] [lindex $oclk_pins 0]]
}

# The PLL's output pins may see at most 60 fF. The tree builder gave the
# CLK40 root an sg13g2_inv_16, which with its trunk loaded the pin with
# 57.7 to 65.2 fF on the final layout; the routed-database ECO then put a
# single-drive buffer before it, which delayed CLK40 at the OCLK flop past
# the output flops by 0.605 ns (run r22). Roots on the PLL's outputs take
# an sg13g2_inv_8 at most, before the OCLK delay chain is sized.
foreach pll_pin {CLK CLK40} {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins u_pll/$pll_pin]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_inv_(16)$} [get_property $cell ref_name]]} {
      puts "post_cts: [get_full_name $cell] on u_pll/$pll_pin from [get_property $cell ref_name] to sg13g2_inv_8"
      replace_cell [get_full_name $cell] sg13g2_inv_8
    }
  }
}

estimate_parasitics -placement
lassign [baotou_output_latency] data_latency oclk_latency ::baotou_oclk_pin
puts [format "post_cts: output data flops at %.3f ns on CLK, OCLK flop at %.3f ns on CLK40" $data_latency $oclk_latency]

# Delay CLK40 at the OCLK flop to the output data flops' CLK latency, so
# that OCLK leaves the pad with the data. The first delay cell is measured,
# and the chain gets as many as come closest.
set step 0
proc baotou_delay_oclk {step} {
  insert_buffer -buffer_cell $::env(CLK40_DELAY_CELL) -load_pins [get_pins $::baotou_oclk_pin] \
    -buffer_name oclk_delay_$step -net_name oclk_delay_net_$step
  estimate_parasitics -placement
}
if {$oclk_latency < $data_latency} {
  set before $oclk_latency
  baotou_delay_oclk 0
  lassign [baotou_output_latency] data_latency oclk_latency
  set cell_delay [expr {$oclk_latency - $before}]
  set count [expr {int(round(($data_latency - $before) / $cell_delay))}]
  puts [format "post_cts: a delay cell adds %.3f ns, the chain takes %d" $cell_delay $count]
  for {set step 1} {$step < min($count, 16)} {incr step} {
    baotou_delay_oclk $step
  }
  lassign [baotou_output_latency] data_latency oclk_latency
}
puts [format "post_cts: OCLK flop at %.3f ns, output skew %.3f ns after %d delay cells" \
  $oclk_latency [expr {$oclk_latency - $data_latency}] $step]

# Bring each SRAM's clock buffer to its clock pin. The tree builder left
# some of them up to 400 um away along the box-sum channels, which gave
# the clock pins slews up to 0.52 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]
  set net [$clock_pin getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength [$net getITerms]] != 2 || [llength $drivers] != 1} {
    puts "post_cts: [$macro getName] shares its clock net [$net getName], left as it is"
    continue
  }
  set buffer [[lindex $drivers 0] getInst]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
    set y [expr {$pin_y + round(2.0 * $dbu)}]
  } else {
    set y [expr {$pin_y - round(6.0 * $dbu)}]
  }
  set old_x [[$buffer getBBox] xMin]
  set old_y [[$buffer getBBox] yMin]
  $buffer setLocation $pin_x $y
  puts [format "post_cts: clock buffer of %s moved %.0f um to its pin" [$macro getName] \
    [expr {(abs($old_x - $pin_x) + abs($old_y - $y)) / double($dbu)}]]
}

# Repair setup and hold with the tree in place
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
