# Interface timing model at one corner

set corner $::env(CORNER)
set forwarded_clock_port $::env(FORWARDED_CLOCK)
set loads $::env(FORWARDED_LOADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set top [$block getName]

# Read the functional constraints as after the tree is built, then the
# sign-off parasitics of this corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Refuse a driving cell on a clock port, which the timer's model would
# count into every arc of that clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set written $::env(LIB_FILE).sdc
write_sdc -no_timestamp $written
set input [open $written]
foreach line [split [read $input] \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    error "views_liberty: the constraints give clock port $port a driving cell"
  }
}
close $input
file delete $written
puts "views_liberty: $corner: no driving cell on the clock ports [join [lsort -unique $clock_ports] {, }]"

# Write the timer's own model
set timer_model $::env(LIB_FILE).timer
write_timing_model -library_name ${top}_$corner $timer_model
puts "views_liberty: $corner: the timer's model in $timer_model"

# Find the clocks on the forwarded clock port, and the output ports timed
# against them
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $forwarded_clock_port} {
      lappend port_clocks [get_name $clock]
    }
  }
}
if {[llength $port_clocks] == 0} {
  error "views_liberty: no clock is defined on port $forwarded_clock_port"
}
set half_period [expr {[get_property [get_clocks [lindex $port_clocks 0]] period] / 2.0}]

set data_ports {}
foreach port [get_ports -filter "direction == output"] {
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 4 -endpoint_path_count 4] {
    if {[get_name [$path_end target_clk]] in $port_clocks} {
      lappend data_ports [get_full_name $port]
      break
    }
  }
}
set data_ports [lsort -dictionary -unique $data_ports]
if {[llength $data_ports] == 0} {
  error "views_liberty: no output port is timed against $forwarded_clock_port"
}
puts "views_liberty: $corner: [llength $data_ports] ports against $forwarded_clock_port ([join $port_clocks {, }]), half period $half_period ns"

# Measure the output window arcs at each load, with the forwarded clock
# loaded alike. An arc's latest change is the window's end less the setup
# slack against the next edge, and its earliest the window's start plus the
# hold slack against the edge it follows, so that the arcs carry the
# sign-off timing's derates and clock uncertainty.
set arcs [dict create]
set slews [dict create]
set loaded [get_ports [concat $data_ports $forwarded_clock_port]]
foreach load $loads {
  set_load $load $loaded

  # The timer keeps the forwarded clock's latency of the earlier load until
  # the parasitics are read again.
  read_spef $::env(SPEF_FILE)

  foreach port $data_ports {
    foreach delay {max min} {
      foreach transition {rise fall} {
        set found 0
        foreach path_end [find_timing_paths -${transition}_to [get_ports $port] -path_delay $delay \
                            -group_path_count 16 -endpoint_path_count 16] {
          if {[get_name [$path_end target_clk]] ni $port_clocks} {
            continue
          }
          set capture [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set slack [expr {[$path_end slack] * 1e9}]
          set external [expr {[$path_end margin] * 1e9}]
          if {$delay eq "max"} {
            set edge [expr {$capture eq "rise" ? "falling_edge" : "rising_edge"}]
            set value [expr {$half_period - $external - $slack}]
          } else {
            set edge [expr {$capture eq "rise" ? "rising_edge" : "falling_edge"}]
            set value [expr {$external + $slack}]
          }
          set key [list $port $edge $delay $transition $load]
          if {![dict exists $arcs $key]
              || ($delay eq "max" && $value > [dict get $arcs $key])
              || ($delay eq "min" && $value < [dict get $arcs $key])} {
            dict set arcs $key $value
          }
          incr found
        }
        if {$found == 0} {
          error "views_liberty: no $delay path ends on a $transition of $port against $forwarded_clock_port at $load pF"
        }
      }
      dict set slews [list $port $delay rise $load] [get_property [get_ports $port] slew_${delay}_rise]
      dict set slews [list $port $delay fall $load] [get_property [get_ports $port] slew_${delay}_fall]
    }
  }
  puts "views_liberty: $corner: measured [llength $data_ports] ports at $load pF"
}

# Print the latest and earliest change over the ports at each load
foreach load $loads {
  set line "views_liberty: $corner: at $load pF"
  foreach edge {rising_edge falling_edge} {
    set latest [tcl::mathfunc::max {*}[lmap key [dict keys $arcs [list * $edge max * $load]] {dict get $arcs $key}]]
    set earliest [tcl::mathfunc::min {*}[lmap key [dict keys $arcs [list * $edge min * $load]] {dict get $arcs $key}]]
    append line [format ", %s %.3f to %.3f ns" $edge $earliest $latest]
  }
  puts $line
}

# Timing groups of one output port
proc window_groups {port indent} {
  global arcs slews loads forwarded_clock_port
  set groups {}
  foreach edge {rising_edge falling_edge} {
    foreach delay {max min} {
      lappend groups "${indent}timing() {"
      lappend groups "${indent}  related_pin : \"$forwarded_clock_port\";"
      lappend groups "${indent}  timing_type : $edge;"
      # Mark the earliest arcs, and give them an SDF condition of their
      # own: the timer merges two arcs of one type between the same pins
      # and times both with the first one's tables.
      if {$delay eq "min"} {
        lappend groups "${indent}  min_delay_flag : true;"
        lappend groups "${indent}  sdf_cond : \"MIN_DELAY\";"
      }
      foreach transition {rise fall} {
        set delays [lmap load $loads {format %.5f [dict get $arcs [list $port $edge $delay $transition $load]]}]
        set ramps [lmap load $loads {format %.5f [dict get $slews [list $port $delay $transition $load]]}]
        lappend groups "${indent}  cell_${transition}(window_load) {"
        lappend groups "${indent}    values(\"[join $delays ,]\");"
        lappend groups "${indent}  }"
        lappend groups "${indent}  ${transition}_transition(window_load) {"
        lappend groups "${indent}    values(\"[join $ramps ,]\");"
        lappend groups "${indent}  }"
      }
      lappend groups "${indent}}"
    }
  }
  return $groups
}

# Supply ports, which the timer writes as inputs
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}

# Rework the timer's model: the die's area, a template for the window
# arcs, no arcs of the forwarded clock from itself, the window arcs on each
# data port, and no supply pins
set input [open $timer_model]
set lines [split [read $input] \n]
close $input
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]

set output {}
set depth 0
set pin {}
set pin_depth 0
set skipping 0
set reworked 0
foreach line $lines {
  set opened [regexp -all {\{} $line]
  set closed [regexp -all {\}} $line]
  if {$pin eq {} && [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
    set pin $name
    set pin_indent $indent
    set pin_depth $depth
    set skipping [expr {$name in $supplies}]
    if {$name eq $forwarded_clock_port} {
      lappend output $line "$indent  direction : output;" "$indent  capacitance : 0.0000;"
      set skipping 1
      incr reworked
    } elseif {!$skipping} {
      lappend output $line
    }
    incr depth [expr {$opened - $closed}]
    continue
  }
  incr depth [expr {$opened - $closed}]
  if {$pin ne {} && $depth == $pin_depth} {
    if {$pin in $data_ports} {
      lappend output {*}[window_groups $pin "$pin_indent  "]
      incr reworked
    }
    if {$pin eq $forwarded_clock_port || $pin ni $supplies} {
      lappend output $line
    }
    set pin {}
    set skipping 0
    continue
  }
  if {$skipping} {
    continue
  }
  if {[regexp {^(\s*)area : } $line -> indent]} {
    set line [format "%sarea : %.3f;" $indent $die_area]
  }
  if {[regexp {^(\s*)comment\s*: } $line -> indent]} {
    set line "${indent}comment : \"interface timing model of $top at $corner\";"
  }
  if {[regexp {^  cell \(} $line]} {
    lappend output "  lu_table_template(window_load) \{"
    lappend output "    variable_1 : total_output_net_capacitance;"
    lappend output "    index_1(\"[join [lmap load $loads {format %.5f $load}] {, }]\");"
    lappend output "  \}"
  }
  lappend output $line
}
if {$reworked != [llength $data_ports] + 1} {
  error "views_liberty: $reworked pins reworked in the timer's model, for [llength $data_ports] data ports and $forwarded_clock_port"
}

set liberty [open $::env(LIB_FILE) w]
puts $liberty "/* Interface timing model of $top at $corner, written by flow/views_liberty.tcl from the timer's"
puts $liberty "   model and the arcs of the ports against $forwarded_clock_port, measured on [file tail $::env(DEF_FILE)] */"
puts -nonewline $liberty [join $output \n]
close $liberty
file delete $timer_model
puts "views_liberty: $corner: wrote $::env(LIB_FILE)"
