# Floorplan: macros, then the pad ring aligned to the PLL

set flow_dir [file dirname [info script]]
source $flow_dir/macros.tcl
source $flow_dir/pads.tcl

# Keep the pads, the PLL and the scan output taps through repair
set_dont_touch [get_cells u_pad_*]
set_dont_touch [get_cells u_pll]
set_dont_touch [get_cells -quiet -hierarchical *u_scan_out_*]
