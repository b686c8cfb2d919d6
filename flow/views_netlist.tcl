# Final netlist

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the fill cells, the pad ring's fillers and its corners, which
# have no function; the supply pads stay with the other pads
set spacers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
    dict set spacers [$master getName] 1
  }
}
puts "views_netlist: leaving out [join [lsort [dict keys $spacers]] {, }]"
write_verilog -remove_cells [dict keys $spacers] $::env(VERILOG_FILE)
puts "views_netlist: wrote $::env(VERILOG_FILE)"
