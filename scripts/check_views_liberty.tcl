# Read-back of the interface timing model at one corner

set top $::env(TOP)
set forwarded_clock_port $::env(FORWARDED_CLOCK)
set period $::env(FORWARDED_PERIOD)

read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)
read_liberty $::env(LIB_FILE)
set cell [sta::find_liberty_cell $top]
if {$cell eq "NULL"} {
  puts "check_views_liberty: FAIL $::env(LIB_FILE) has no cell $top"
  exit 1
}

# Put the die on a board of its own signal pins, bus by bus
set master [[ord::get_db] findMaster $top]
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set board [file join $::env(OUTPUT_DIR) board.v]
set output [open $board w]
puts $output "module board ([join [dict keys $directions] {, }]);"
set connections {}
dict for {name direction} $directions {
  set range {}
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $output "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
puts $output "  $top u_die ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $board
link_design board

# Load the outputs as the constraints do
set input [open $::env(SDC_FILE)]
set loads 0
foreach line [split [read $input] \n] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
    set_load $load [get_ports $port]
    incr loads
  }
}
close $input
puts "check_views_liberty: $loads port loads from $::env(SDC_FILE)"

# List the model's arcs; a clock tree arc has no from pin
proc port_name {port} {
  expr {$port eq "NULL" ? "-" : [get_name $port]}
}
foreach arc_set [$cell timing_arc_sets] {
  puts "arcset [port_name [$arc_set from]] [port_name [$arc_set to]] {[$arc_set role]}"
}

# Time the ports against a clock on the forwarded clock pin: each arc is
# the arrival less the launching edge. The clocks are propagated, since the
# timer takes the model's insertion delay of PCLK and SCLK off their
# clock-to-output arcs for an ideal clock.
create_clock -name forwarded -period $period -waveform [list 0 [expr {$period / 2.0}]] \
  [get_pins u_die/$forwarded_clock_port]
set data_ports {}
foreach arc_set [$cell timing_arc_sets] {
  if {[port_name [$arc_set from]] eq $forwarded_clock_port} {
    lappend data_ports [get_name [$arc_set to]]
  }
}
set data_ports [lsort -unique -dictionary $data_ports]
set_propagated_clock [get_clocks forwarded]
set_output_delay 0 -clock forwarded [get_ports $data_ports]
foreach port $data_ports {
  foreach launch {rise fall} {
    set edge_time [expr {$launch eq "rise" ? 0.0 : $period / 2.0}]
    foreach delay {max min} {
      set values {}
      foreach transition {rise fall} {
        set path_end [find_timing_paths -${launch}_from [get_clocks forwarded] -${transition}_to [get_ports $port] \
                        -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_end] != 1} {
          puts "check_views_liberty: FAIL no $delay path from the $launch of $forwarded_clock_port to a $transition of $port"
          exit 1
        }
        lappend values [format %.5f [expr {[$path_end data_arrival_time] * 1e9 - $edge_time}]]
      }
      puts "arc $port [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}] $delay [join $values { }]"
    }
  }
}
puts "check_views_liberty: [llength $data_ports] ports timed against $forwarded_clock_port"

# Time the other clock-to-output arcs from a clock on their board port
foreach arc_set [$cell timing_arc_sets] {
  set from [port_name [$arc_set from]]
  set to [port_name [$arc_set to]]
  if {[$arc_set role] ne "Reg Clk to Q" || $from eq $forwarded_clock_port} {
    continue
  }
  create_clock -name $from -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports $from]
  set_propagated_clock [get_clocks $from]
  set_output_delay 0 -clock $from [get_ports $to]
  foreach launch {rise fall} {
    set edge_time [expr {$launch eq "rise" ? 0.0 : $period / 2.0}]
    set values {}
    foreach transition {rise fall} {
      set path_end [find_timing_paths -${launch}_from [get_clocks $from] -${transition}_to [get_ports $to] \
                      -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_end] == 1} {
        lappend values [format %.5f [expr {[$path_end data_arrival_time] * 1e9 - $edge_time}]]
      }
    }
    if {[llength $values] == 2} {
      puts "clock_arc $from $to [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}] max [join $values { }]"
    }
  }
}
