# Constraints for the final netlist

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(VERILOG_FILE)
link_design $::env(TOP)

# Read the mode's constraints as after the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write what the timer holds
set written $::env(OUTPUT_FILE).written
write_sdc -no_timestamp -digits 6 $written
set input [open $written]
set text [read $input]
close $input
file delete $written

# Name library cells in any library, so that the file serves every corner.
# The writer names the library of this session's corner.
set renamed [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
puts "views_sdc: $renamed library cell references made independent of the corner"

set output [open $::env(OUTPUT_FILE) w]
puts $output "# Constraints of $::env(TOP) for its final netlist, written by flow/views_sdc.tcl from $::env(SDC_FILE) with the clock tree built"
puts -nonewline $output $text
close $output
puts "views_sdc: wrote $::env(OUTPUT_FILE)"
