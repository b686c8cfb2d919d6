# Layout to netlist

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the pad ring's fillers, corners and bond pads, which have no function
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $::env(VERILOG_FILE)
