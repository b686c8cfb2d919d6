# Stage report: timing at the slow corner, constraint coverage, supplies

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set stage [file rootname [file tail $::env(ODB_FILE)]]

# Constraints as the stage saw them: from the clock tree on, propagated
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(SDC_FILE)

# Parasitics by stage
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extract {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  }
  default {
    error "report_stage: unknown parasitics '$::env(PARASITICS)'"
  }
}
puts "report_stage: $stage timed with parasitics from $::env(PARASITICS)"

# Summary line first, then the worst paths by group
set report [open $::env(REPORT_FILE) w]
puts $report [format "timing: %s wns %.3f tns %.3f hold %.3f" $stage \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
foreach group {CLK CLK40 CLK_OUT_RISE CLK_OUT_FALL OCLK PCLK SCLK REFCLK asynchronous} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
  if {[llength $paths] > 0} {
    puts $report [format "timing: %s group %s worst setup slack %.3f" $stage $group [get_property [lindex $paths 0] slack]]
  }
}

# Worst setup path from each of the 25 worst startpoints, over all groups
array set worst_from {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {![info exists worst_from($start)] || $slack < [lindex $worst_from($start) 0]} {
    set worst_from($start) [list $slack $start [get_full_name [get_property $path endpoint]]]
  }
}
set worst {}
foreach start [array names worst_from] {
  lappend worst $worst_from($start)
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 24] {
  puts $report [format "path: %8.3f %s -> %s" {*}$entry]
}
close $report
report_checks -path_delay max -group_path_count 30 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(REPORT_FILE)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(REPORT_FILE)

# Constraint coverage. check_setup also lists endpoints that only an
# unclocked start reaches under a set_max_delay, and the port that a
# forwarded clock is defined on, so each listed endpoint is timed again:
# it counts as unconstrained only where no path to it has a required time
check_setup -verbose > $::env(SETUP_FILE)
set setup [open $::env(SETUP_FILE)]
set listed {}
set in_list 0
foreach line [split [read $setup] "\n"] {
  if {[regexp {unconstrained endpoints?\.$} $line]} {
    set in_list 1
  } elseif {$in_list && [string match "  *" $line]} {
    lappend listed [string trim $line]
  } else {
    set in_list 0
  }
}
close $setup
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set setup [open $::env(SETUP_FILE) a]
foreach name [lsort -unique $listed] {
  set object [get_ports -quiet $name]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $name]
  }
  if {$name in $clock_sources} {
    puts $setup "coverage: clock source $name"
  } elseif {[llength $object] == 0} {
    puts $setup "coverage: unconstrained endpoint $name (not found again)"
  } else {
    set paths [find_timing_paths -to $object -path_delay max -unconstrained]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
      puts $setup "coverage: unconstrained endpoint $name"
    } else {
      puts $setup "coverage: timed by an exception $name"
    }
  }
}
close $setup

# Every supply pin of a cell, macro or pad is on a net
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "report_stage: [llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
}
puts "report_stage: every supply pin is on a net"

# Supplies reach every cell and macro; cells sit on the rails only once
# they are legalized, so a global placement gets the grid check alone
set grid_only [expr {$::env(CELLS_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_only -error_file [file rootname $::env(REPORT_FILE)]_$net.txt
}
foreach net {VDDA VSSA} {
  check_power_grid -net $net -dont_require_terminals -error_file [file rootname $::env(REPORT_FILE)]_$net.txt
}
puts "report_stage: supplies connected"
