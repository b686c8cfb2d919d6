# Hold repair in scan shift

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
read_sdc $::env(SHIFT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# In shift every flop runs on REFCLK, so the paths into the CLK40 flops
# behind the OCLK delay cells and the crossings that the functional mode
# cuts get hold checks of one clock. Delay cells serve here, although
# repair elsewhere keeps to buffers.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  if {![string match sg13g2_dlygate* $pattern]} {
    lappend dont_use $pattern
  }
}
set_dont_use $dont_use
puts [format "shift_hold: worst hold slack before repair %.3f ns" [sta::worst_slack -min]]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Keep the new hold cells through the later repair, which times mode func
# alone and would size the delay cells down to buffers: one such swap took
# 0.25 ns off a lockup latch path into u_out and failed hold in shift.
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added] > 0} {
  set_dont_touch [get_cells $added]
}
puts "shift_hold: [llength $added] hold cells kept with dont_touch"
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "shift_hold: worst hold slack after repair %.3f ns" [sta::worst_slack -min]]
write_db $::env(OUTPUT_ODB_FILE)
