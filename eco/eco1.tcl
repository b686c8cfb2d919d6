# ECO 1: PLL_CFG write guard and revision ID, on spare cells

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: instance $name is not in the database"
  }
  return $inst
}

proc master_of {name} {
  return [[[find_inst $name] getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Loads of a net as instance/pin, sorted
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $loads]
}

proc expect {what got wanted} {
  if {$got ne $wanted} {
    error "eco1: $what is '$got', expected '$wanted': the netlist is not the one this ECO was read from"
  }
  puts "eco1: $what: $got"
}

# Check the netlist as synthesis built it. PLL_CFG takes write_data through
# one sg13g2_a22oi_1 a bit, selected by the write enable E (the AND of write,
# the address 5 and the last bit) and its inverse; every load of E is such a
# select or the inverter that gives ~E. write_data[7:0] is
# {shift[6:0], MOSI}, and the read decoder of the same SPI frame already has
# shift[1] & ~|shift[5:2] (its address 4 term), ~shift[0] and ~MOSI.
set pll_enable [find_net _040101_]
expect "driver of the PLL_CFG write enable" [master_of [[driver_of $pll_enable] getName]] sg13g2_and3_1
expect "loads of the PLL_CFG write enable" [loads_of $pll_enable] \
  [lsort {_104213_/A _104216_/B1 _104226_/B2 _104230_/B2 _104232_/B2 _104234_/B2 _104235_/B2}]
expect "driver of shift[1] and not shift[5:2]" [master_of [[driver_of [find_net _025373_]] getName]] sg13g2_nor2b_1
expect "driver of not shift[0]" [master_of [[driver_of [find_net _004692_]] getName]] sg13g2_inv_1
expect "input of the not shift[0] inverter" [[[[find_inst _068818_] findITerm A] getNet] getName] {u_core.u_spi.shift\[0\]}
expect "driver of not MOSI" [master_of [[driver_of [find_net net10616]] getName]] sg13g2_inv_1
expect "driver of shift[6]" [[driver_of [find_net {u_core.u_spi.shift\[6\]}]] getName] {u_core.u_spi.shift\[6\]$_DFFE_PP_}

# The read multiplexer: the address 0 select sets the ones of 0xB701, bit 0
# through B1 of the a21oi of address 2, and bit 1 is a NAND4 of address
# terms, of which the one on D (address 1, rx_rst) can take address 0 as well
set id_select [find_net _025382_]
expect "driver of the address 0 select" [master_of [[driver_of $id_select] getName]] sg13g2_and3_1
expect "loads of the address 0 select" [loads_of $id_select] \
  [lsort {_089506_/B1 _089522_/B1 _089524_/B1 _089528_/B1 _089530_/B1 _089532_/B1 _089534_/B1}]
expect "cell of read_data[0] for addresses 0 and 2" [master_of _089506_] sg13g2_a21oi_1
expect "cell of read_data[1]" [master_of _089517_] sg13g2_nand4_1
set rx_rst_term [find_net _025390_]
expect "loads of the address 1 term of read_data[1]" [loads_of $rx_rst_term] {_089517_/D}

# Free spares by group: a spare is free while every input is on a spare
# tie's net and its output is open
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_g*_tie*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    dict lappend groups $group $inst
  }
}
puts "eco1: [dict size $groups] spare groups"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  global dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Take the group nearest the register file's write enable that holds every
# kind the change needs
set anchor [driver_of $pll_enable]
set needed {nand2 2 nor2 2 mux2 1}
set ranked [lsort -real -index 1 [lmap group [dict keys $groups] {
  set insts [dict get $groups $group]
  set xs [lmap inst $insts {lindex [centre $inst] 0}]
  set ys [lmap inst $insts {lindex [centre $inst] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [centre $anchor] anchor_x anchor_y
  list $group [expr {(abs($x - $anchor_x) + abs($y - $anchor_y)) / double($dbu)}]
}]]
set chosen ""
foreach entry $ranked {
  lassign $entry group distance
  set free [dict create]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]] {
    regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    if {[spare_is_free $inst]} {
      dict lappend free $kind $inst
    }
  }
  set enough 1
  dict for {kind count} $needed {
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} {
      set enough 0
    }
  }
  if {$enough} {
    set chosen $group
    puts [format "eco1: group g%s, %.1f um from %s" $group $distance [$anchor getName]]
    break
  }
}
if {$chosen eq ""} {
  error "eco1: no spare group holds 2 nand2, 2 nor2 and 1 mux2 free"
}
lassign [dict get $free nand2] nand_address nand_data
lassign [dict get $free nor2] nor_shift nor_enable
set mux [lindex [dict get $free mux2] 0]

# Release the chosen spares, which the flow placed as dont_touch
foreach inst [list $nand_address $nand_data $nor_shift $nor_enable $mux] {
  $inst setDoNotTouch 0
}

# Timing of the touched registers before the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set touched_pins [get_pins -regexp {u_core\.u_(regs\.pll_cfg|spi\.read_shift)\[[0-9]+\]\$_DFF.*/D}]
proc report_touched {when} {
  global touched_pins
  foreach {corner delay} {slow max fast min} {
    set worst [lindex [find_timing_paths -to $::touched_pins -path_delay $delay -corner $corner \
      -group_path_count 1 -sort_by_slack] 0]
    puts [format "eco1: %s, worst %s slack into PLL_CFG and read_shift, %s: %.3f ns at %s" $when \
      [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }
  puts [format "eco1: %s, worst setup %.3f ns, worst hold %.3f ns" $when [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_touched before

# Edit the netlist with the router tracking what changes
global_route -start_incremental
set edits {}
set touched [dict create]

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc connect {inst pin net} {
  global edits
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend edits [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists already"
  }
  return $net
}

# Guard the write enable: E' = E & (write_data[7:0] == 6)
set address_and_bits [new_net eco1_pll_guard_upper]
set low_bits [new_net eco1_pll_guard_shift]
set data_bits [new_net eco1_pll_guard_lower]
set guarded [new_net eco1_pll_enable]
set old_loads {}
foreach iterm [$pll_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend old_loads $iterm
  }
}
connect $nand_address A $pll_enable
connect $nand_address B [find_net _025373_]
connect $nand_address Y $address_and_bits
connect $nor_shift A [find_net _004692_]
connect $nor_shift B [find_net {u_core.u_spi.shift\[6\]}]
connect $nor_shift Y $low_bits
connect $nand_data A $low_bits
connect $nand_data B [find_net net10616]
connect $nand_data Y $data_bits
connect $nor_enable A $address_and_bits
connect $nor_enable B $data_bits
connect $nor_enable Y $guarded
foreach iterm $old_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $guarded
}

# ID 0xB702: drop address 0 from bit 0, and force bit 1's address 1 term low at address 0
set mux_tie [[$mux findITerm A1] getNet]
set read_bit_one [new_net eco1_id_bit1_term]
connect [find_inst _089506_] B1 $mux_tie
connect $mux S $id_select
connect $mux A0 $rx_rst_term
connect $mux X $read_bit_one
connect [find_inst _089517_] D $read_bit_one
puts "eco1: the mux's A1 stays on [$mux_tie getName], a logic 0"

# Take the wires off every touched net and route them again
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $edits] pin edits, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
set antenna_nets [check_antennas]
if {$antenna_nets} {
  error "eco1: $antenna_nets nets break the antenna rules after routing"
}

# Write the record of the change
set record [open $::env(SPARES_FILE) w]
puts $record "# Spares of ECO 1 and their nets, as eco/eco1.tcl writes them"
puts $record "# spare\tpin\tnet"
foreach inst [list $nand_address $nor_shift $nand_data $nor_enable $mux] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      puts $record "[$inst getName]\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
    }
  }
}
set tie [driver_of $mux_tie]
foreach iterm [$tie getITerms] {
  if {[$iterm isOutputSignal]} {
    puts $record "[$tie getName]\t[[$iterm getMTerm] getName]\t[$mux_tie getName]"
  }
}
puts $record "_089506_\tB1\t[$mux_tie getName]"
close $record

set edit_file [open $::env(EDITS_FILE) w]
puts $edit_file "# instance\tpin\tnet before\tnet after"
foreach edit $edits {
  puts $edit_file [join $edit "\t"]
}
close $edit_file
foreach inst [list $nand_address $nor_shift $nand_data $nor_enable $mux] {
  set pin [expr {$inst eq $mux ? "S" : "A"}]
  set input [[$inst findITerm $pin] getNet]
  puts [format "eco1: %s used, %.1f um from %s" [$inst getName] [distance_um $inst [driver_of $input]] \
    [[driver_of $input] getName]]
}

# Timing of the touched registers after the change, on fresh extraction,
# and of the paths through each new gate
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_touched after
foreach inst [list $nand_address $nor_shift $nand_data $nor_enable $mux] {
  set output [expr {$inst eq $mux ? "X" : "Y"}]
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -through [get_pins "[$inst getName]/$output"] -path_delay $delay \
      -corner $corner -group_path_count 1] 0]
    puts [format "eco1: after, worst %s slack through %s, %s: %.3f ns from %s to %s" \
      [expr {$delay eq "max" ? "setup" : "hold"}] [$inst getName] $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
write_db $::env(OUTPUT_ODB_FILE)
