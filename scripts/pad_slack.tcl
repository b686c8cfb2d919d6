# Slack at every port, one mode and corner

source [file join [file dirname [info script]] final_session.tcl]
puts "pad_slack: $::env(MODE) $::env(CORNER): constraints and parasitics read"

set mode $::env(MODE)
set corner $::env(CORNER)
set records [open $::env(RECORD_FILE) w]
puts $records "# records of scripts/pad_slack.tcl, mode $mode at $corner"

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# Worst path from each input and to each output, by path group, late and early
set names {}
foreach pin [get_ports *] {
  lappend names [get_full_name $pin]
}
set count 0
foreach port [lsort -dictionary $names] {
  set pin [get_ports $port]
  set direction [get_property $pin direction]
  set value [sta::pin_sim_logic_value [sta::get_port_pin $pin]]
  set clock [expr {[sta::is_clock [sta::get_port_pin $pin]] ? 1 : 0}]
  puts $records "port $mode $corner $port $direction $clock $value"
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
      puts $records "none $mode $corner $port $side"
    }
    foreach end $ends {
      if {$direction eq "input"} {
        set reference [clock_name [get_property $end startpoint_clock]]
      } else {
        set reference [clock_name [get_property $end endpoint_clock]]
      }
      if {[$end is_path_delay]} {
        set role ${side}_delay
      } else {
        set role [string map {" " _} [$end check_role]]
      }
      puts $records [format "path %s %s %s %s %.4f %s %s" $mode $corner $port $side [get_property $end slack] $role $reference]
    }
  }
  incr count
}
puts $records "end $mode $corner $count"
close $records
puts "pad_slack: $mode $corner: $count ports"
