# Timing of one mode and corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Read the mode's constraints as after the clock tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics after the constraints, so that the port loads are timed with them
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# Write the worst slack and every endpoint's slack, then the worst paths in full
set slacks $::env(OUT_DIR)/slacks.txt
set paths $::env(OUT_DIR)/paths.rpt
file delete $slacks $paths
foreach {side check} {max setup min hold} {
  set stream [open $slacks a]
  puts $stream "section $check"
  close $stream
  report_worst_slack -$side -digits 4 >> $slacks
  report_checks -path_delay $side -group_path_count 100000000 -format end -digits 4 >> $slacks
  set stream [open $paths a]
  puts $stream "section $check"
  close $stream
  report_checks -path_delay $side -group_path_count 3 -fields {cap slew net fanout} -digits 4 >> $paths
}
puts "fill_sta: done"
