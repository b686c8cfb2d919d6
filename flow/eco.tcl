# Routed database ECO

# Both corners, each with its own views, and the typical corner at which
# sign-off bounds the clock slew
define_corners slow fast typ
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires, not their estimate, as sign-off does: the nominal
# extraction with its capacitance scaled at the slow and fast corners by
# sign-off's factors (ECO_CAP_SCALES, 1.12 and 0.88). Timed at nominal, a path of u_csum read +0.146 ns
# here and -0.160 ns in sign-off. The metal fill, which the database does
# not hold, adds about 15% to the nominal capacitance, so the slow corner
# takes that share on top (ECO_FILL_SCALE): with 0.4 ns of setup margin in
# place of it, the repair stopped short of the margin on the lane stages'
# gate enables and the box sums, and the fill took them below zero.
proc baotou_extract {tag} {
  set base [file rootname $::env(OUTPUT_ODB_FILE)]_$tag
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  write_spef $base.spef
  if {[llength $::env(ECO_CAP_SCALES)] != 2} {
    error "eco: ECO_CAP_SCALES holds '$::env(ECO_CAP_SCALES)', not a slow and a fast factor"
  }
  lassign $::env(ECO_CAP_SCALES) slow_scale fast_scale
  set slow_scale [format %.4g [expr {$slow_scale * $::env(ECO_FILL_SCALE)}]]
  foreach {corner scale} [list slow $slow_scale fast $fast_scale typ 1] {
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" ${base}_$corner.spef}]} {
      error "eco: ${base}_$corner.spef has no capacitance unit of $scale PF"
    }
    read_spef -corner $corner ${base}_$corner.spef
    file delete ${base}_$corner.spef
  }
  file delete $base.spef
}
baotou_extract before
puts [format "eco: before, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# Record where every cell stands and what it is, so that the nets of moved
# and resized cells lose their wires
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Typical-corner slew at a pin, the worse of its two edges
proc baotou_typ_slew {pin} {
  sta::redirect_string_begin
  report_slews -corner typ -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "eco: slew report not understood at [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# Keep the clock slew at the clock pins of registers and SRAMs within
# sign-off's limit at the typical corner. The tree builder leaves many
# leaves of CLK on an sg13g2_inv_1, and one of them drove a single register
# 370 um away (226 ps). A leaf inverter is sized up, and a net whose driver
# is at full size or is a clock gate gets a buffer beside the pins over the
# limit. Clock gates' own clock pins are left out: sign-off does not bound
# them, and a buffer at the far end of a long leaf delayed a gate by 0.3 ns,
# which the extracted wires of the ECO do not show. The PLL's outputs and
# the CLK40 branch, whose latency the OCLK delay chain matches to CLK, are
# left alone.
set clock40_nets [dict create]
set pending [list [[$block findInst u_pll] findITerm CLK40]]
while {[llength $pending] > 0} {
  set pending [lassign $pending iterm]
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $clock40_nets [$net getName]]} {
    continue
  }
  dict set clock40_nets [$net getName] 1
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend pending $out
        }
      }
    }
  }
}
set upsize {sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
set clock_slew_cells 0
set clock_slew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set over [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)
        || [get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
      continue
    }
    set slew [baotou_typ_slew $pin]
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
    }
  }
  puts "eco: clock slew round $round, [dict size $over] nets with pins over $::env(ECO_CLOCK_SLEW) ns at the typical corner"
  if {[dict size $over] == 0} {
    break
  }
  dict for {net_name pins} $over {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver getName] eq "u_pll" || [dict exists $clock40_nets $net_name]} {
      puts "eco: clock net $net_name left as it is, [llength $pins] pins over, worst [lindex [lsort -real -decreasing -index 1 $pins] 0]"
      continue
    }
    set master [[$driver getMaster] getName]
    if {[dict exists $upsize $master]} {
      replace_cell [$driver getName] [dict get $upsize $master]
      puts "eco: clock net $net_name, driver [$driver getName] from $master to [dict get $upsize $master]"
      incr clock_slew_cells
      continue
    }
    set groups $pins
    if {[llength $pins] > 4} {
      set groups [list [list [lmap entry $pins {lindex $entry 0}] [lindex [lsort -real -decreasing -index 1 $pins] 0 1]]]
    }
    foreach group $groups {
      lassign $group pin_names slew
      set x 0.0
      set y 0.0
      foreach pin_name $pin_names {
        set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getBBox]
        set x [expr {$x + [$box xMin] / 1000.0 / [llength $pin_names]}]
        set y [expr {$y + [$box yMin] / 1000.0 / [llength $pin_names]}]
      }
      set cell [insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pin_names -location [list $x $y] \
        -buffer_name eco_clock_slew -net_name eco_clock_slew_net]
      puts [format "eco: clock buffer %s before %d pins from %s, worst %.3f ns" [$cell getName] [llength $pin_names] \
        [lindex $pin_names 0] $slew]
      incr clock_slew_buffers
    }
  }
}
puts "eco: clock slew, $clock_slew_cells leaf drivers sized up and $clock_slew_buffers buffers added"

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

# Repair setup on the extracted nets, with the fill's share at the slow
# corner, without swapping pins or cloning gates (flow/place.mk)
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
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
baotou_extract after
puts [format "eco: after, worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(OUTPUT_ODB_FILE)
