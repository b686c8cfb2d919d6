# Read-back of the netlist, parasitics and constraints at one corner

set corner $::env(CORNER)
set mode $::env(MODE)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(VERILOG_FILE)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Count the drivers that the parasitics leave out. A net that joins a port,
# a pad and its bond pad by abutment alone has no wire, and neither has an
# output without a load; any other net must be annotated.
set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set partial {}
set drivers {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
    set listing 1
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set listing 0
  } elseif {[info exists listing] && $listing && [regexp {^ (\S+)$} $line -> driver]} {
    lappend drivers $driver
  }
}
if {$unannotated eq {} || $partial eq {} || [llength $drivers] != $unannotated} {
  puts "check_views: $mode $corner: FAIL, the parasitic annotation report was not understood:\n$text"
  exit 1
}
set block [ord::get_db_block]
set inside 0
foreach driver $drivers {
  if {[regexp {^(.+)/([^/]+)$} $driver -> instance pin]} {
    # The report escapes brackets in names as the netlist reader may keep them
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\\[ \[ \\\] \]} $instance]]
    }
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  } else {
    set term [$block findBTerm $driver]
  }
  if {$term eq "NULL"} {
    puts "check_views: $mode $corner: FAIL, driver $driver of the annotation report is not in the netlist"
    exit 1
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set type [[[$iterm getInst] getMaster] getType]
    if {[$iterm getIoType] eq "INPUT" && ![string match PAD* $type] && $type ne "COVER"} {
      puts "check_views: $mode $corner: $driver drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] without parasitics"
      incr inside
    }
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "figure %s %s %d %d %d %.6f %.6f" $mode $corner $unannotated $inside $partial $setup $hold]
