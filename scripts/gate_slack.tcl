# Slack of the clock gate enables, one mode and corner

source [file join [file dirname [info script]] final_session.tcl]

# Worst late and early path into each gate's enable
set mode $::env(MODE)
set corner $::env(CORNER)
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
if {[llength $gates] == 0} {
  puts "gate_slack: FAIL no clock gate in $::env(NETLIST)"
  exit 1
}
set status 0
foreach side {max min} {
  set worst ""
  set untimed 0
  foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      incr untimed
      puts "gate_slack: $mode $corner $side: no path to [get_full_name $pin]"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq "" || $untimed > 0 || [lindex $worst 0] < 0} {
    set status 1
  }
  puts [format "gate_slack: %s %s %s: %d enables, %d untimed, worst %.4f ns at %s" $mode $corner $check \
    [llength $gates] $untimed [lindex $worst 0] [lindex $worst 1]]
}
exit $status
