# Database to netlist

# Leave out the pad ring's fillers, corners and bond pads, which have no function
read_db $::env(ODB_FILE)
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $::env(VERILOG_FILE)
