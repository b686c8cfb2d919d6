# Routed database ECO

# Both corners, each with its own views
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires, not their estimate. Sign-off scales the nominal
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, which the
# slew margin and the hold margin below cover.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "eco: before, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Record where every cell stands, so that the nets of moved cells lose their wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair slew on the extracted nets. Detailed routing detours some long nets
# round the box-sum channels, past what the global route estimated. The
# clock nets are the tree's and are left out: with the capacitance margin
# the repair once put a single-drive buffer on the CLK40 trunk at the PLL's
# pin, which delayed CLK40 at the OCLK flop past the output flops by
# 0.605 ns (run r22).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "eco: [llength $clock_nets] clock nets left to the tree"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Repair setup on the extracted nets with a margin for the metal fill,
# which the routed database leaves out, without swapping pins or cloning
# gates (flow/place.mk)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
puts [format "eco: after setup repair, worst setup %.3f ns" [sta::worst_slack -max]]

# Delay the pad inputs whose hold slack at the fast corner is short. Their
# minimum input delay counts from the clock pin while their clocks reach the
# flops through a tree, and the repair engine leaves such paths.
set port_hold_cells 0
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_PORT_HOLD_MARGIN)] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set cell [insert_buffer -buffer_cell $::env(ECO_PORT_HOLD_CELL) -load_pins [list $endpoint] \
      -buffer_name eco_port_hold -net_name eco_port_hold_net]
    set_dont_touch [get_cells [$cell getName]]
    incr port_hold_cells
    puts [format "eco: delay cell before %s, hold slack %.3f ns from %s" $endpoint \
      [get_property $path slack] [get_full_name $port]]
  }
}
puts "eco: $port_hold_cells delay cells on pad input paths"

# Repair the remaining hold on the extracted nets
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize, then take the wires off every net of a new or moved cell
detailed_placement
check_placement
set rewired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rewired [$net getName] $net
    }
  }
}
foreach net [dict values $rewired] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rewired] nets to route again"

# Route the changed nets
global_route -start_incremental
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}

# Judge the result on fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "eco: after, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(OUTPUT_ODB_FILE)
