# Clock tree figures at one corner

# Read the views of this corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Read the functional constraints as after the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Take parasitics from the SPEF, or estimate them from placement
if {$::env(SPEF_FILE) eq "estimate"} {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement"
} else {
  read_spef $::env(SPEF_FILE)
  puts "clock_tree: parasitics from $::env(SPEF_FILE)"
}

# Measure nominal delays: the output window budget takes the 5% derate apart.
# The generated clocks on the gates are dropped so that every sink reports
# the edge of CLK or CLK40 that reaches it, with the same tree delays.
unset_timing_derate
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set_propagated_clock [all_clocks]
sta::find_timing -full_update

# Edge times of each clock in ns
set edge_times {}
foreach clock [all_clocks] {
  set waveform [$clock waveform]
  dict set edge_times [get_name $clock] [list [expr {[lindex $waveform 0] * 1e9}] [expr {[lindex $waveform 1] * 1e9}]]
}

# Latency of the rising edge at a sink pin, as {clock latency_ns}. The pins
# on the way from CLK and CLK40 are kept, to check their parasitics.
set clock_network [dict create]
proc sink_latency {pin} {
  global edge_times
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  set tag [$path tag]
  if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) } $tag -> clock edge]} {
    error "clock_tree.tcl: tag not understood at [get_full_name $pin]: $tag"
  }
  if {$clock in {CLK CLK40}} {
    foreach path_pin [$path pins] {
      dict set ::clock_network [get_full_name $path_pin] 1
    }
  }
  if {![dict exists $edge_times $clock]} {
    error "clock_tree.tcl: clock $clock at [get_full_name $pin] not defined"
  }
  set edge_time [lindex [dict get $edge_times $clock] [expr {$edge eq "v"}]]
  return [list $clock [expr {[$path arrival] * 1e9 - $edge_time}]]
}

# Sinks: edge-triggered registers and the SRAMs' clock pins
set sinks [all_registers -edge_triggered -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]] {
  if {[get_property $pin is_register_clock]} {
    lappend sinks $pin
  }
}

# Latency of every sink of CLK and of CLK40
set latency [dict create CLK {} CLK40 {}]
set unclocked 0
foreach pin $sinks {
  set found [sink_latency $pin]
  if {$found eq {}} {
    incr unclocked
    continue
  }
  lassign $found clock value
  if {[dict exists $latency $clock]} {
    dict lappend latency $clock [list $value [get_full_name $pin]]
  }
}
puts "clock_tree: [llength $sinks] sinks, [llength [dict get $latency CLK]] on CLK, [llength [dict get $latency CLK40]] on CLK40, $unclocked without a clock"

proc extremes {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

foreach clock {CLK CLK40} {
  if {[llength [dict get $latency $clock]] == 0} {
    error "clock_tree.tcl: no sink of $clock"
  }
  lassign [extremes [dict get $latency $clock]] early late
  puts [format "figure %s_insertion_ns %.3f %s" $clock [lindex $late 0] [lindex $late 1]]
  puts [format "figure %s_earliest_ns %.3f %s" $clock [lindex $early 0] [lindex $early 1]]
  puts [format "figure %s_skew_ns %.3f" $clock [expr {[lindex $late 0] - [lindex $early 0]}]]
}

# Every driver on the CLK and CLK40 paths must have parasitics from the SPEF
if {$::env(SPEF_FILE) ne "estimate"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      puts "clock_tree: $count $kind drivers in the design"
    } elseif {[dict exists $clock_network [string trim $line]]} {
      lappend missing [string trim $line]
    }
  }
  if {[llength $missing] > 0} {
    error "clock_tree.tcl: [llength $missing] clock drivers without parasitics in $::env(SPEF_FILE), such as [lrange $missing 0 4]"
  }
}

# Output registers: CLK at the data banks and the OCLK falling-edge flop,
# CLK40 at the OCLK rising-edge flop
proc output_flops {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $pins
}
set data_pins [concat [output_flops u_core.u_out.rise_bank*] [output_flops u_core.u_out.fall_bank*] \
  [output_flops u_core.u_out.oclk_fall_q*]]
set oclk_pins [output_flops u_core.u_out.oclk_rise_q*]
if {[llength $data_pins] == 0 || [llength $oclk_pins] != 1} {
  error "clock_tree.tcl: found [llength $data_pins] CLK output flops and [llength $oclk_pins] OCLK rising-edge flops"
}
lassign [sink_latency [lindex $oclk_pins 0]] oclk_clock oclk_latency
if {$oclk_clock ne "CLK40"} {
  error "clock_tree.tcl: the OCLK rising-edge flop is clocked by '$oclk_clock', not CLK40"
}
set data_latency {}
foreach pin $data_pins {
  lassign [sink_latency $pin] clock value
  if {$clock ne "CLK"} {
    error "clock_tree.tcl: output flop [get_full_name $pin] is clocked by '$clock', not CLK"
  }
  lappend data_latency [list $value [get_full_name $pin]]
}
lassign [extremes $data_latency] early late
set skew [expr {max(abs([lindex $late 0] - $oclk_latency), abs([lindex $early 0] - $oclk_latency))}]
puts [format "figure output_flops %d" [llength $data_pins]]
puts [format "figure output_CLK_ns %.3f %.3f" [lindex $early 0] [lindex $late 0]]
puts [format "figure output_CLK40_ns %.3f" $oclk_latency]
puts [format "figure output_skew_ns %.3f" $skew]

# PLL pins, held by the sign-off electrical check through the PLL's Liberty
foreach pin_name {u_pll/CLK u_pll/CLK40} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set load [expr {[$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max]}]
  puts [format "figure load_%s_fF %.1f" [string map {/ _} $pin_name] [expr {$load * 1e15}]]
}
set ref_slew 0.0
foreach edge {rise fall} {
  set ref_slew [expr {max($ref_slew, [get_property [get_pins u_pll/REF] slew_max_$edge])}]
}
puts [format "figure slew_u_pll_REF_ns %.3f" $ref_slew]
