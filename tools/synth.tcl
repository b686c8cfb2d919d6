# Chip synthesis

# Arguments come as name value pairs from tools.mk
array set arg $argv
foreach name {files top sdc out_dir threads lef libs dont_use} {
  if {![info exists arg($name)]} {
    error "synth.tcl: argument '$name' is missing"
  }
}
set out_dir $arg(out_dir)
file mkdir $out_dir
set_thread_count $arg(threads)

# Read the libraries, standard cells first for the units and macros last
foreach lib $arg(libs) {
  read_liberty $lib
}
foreach lef $arg(lef) {
  read_lef $lef
}

# Bar pads, scan flops and cells the layout must not meet in the netlist
set dont_use {}
set list_file [open $arg(dont_use)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend dont_use $line
  }
}
close $list_file
set_dont_use $dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Read the RTL named by the file list
set sources {}
set list_file [open $arg(files)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
read_rtl -top $arg(top) -blackbox baotou_pll {*}$sources

# Keep every register under its source name and polarity, so that the
# sign-off register check and the scan scripts find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -no_port_buffers

# Keep named units apart for a count by module; the flow's netlist is flat
if {[info exists arg(keep)] && $arg(keep) ne ""} {
  set_keep_hierarchy {*}$arg(keep)
}

# Read the constraints of the functional mode
read_sdc -read_dir /opt/signoff $arg(sdc)

# Keep the pads, PLL and scan taps, which have no logic behind them
set_dont_touch [get_cells u_pad_*]
set_dont_touch [get_cells u_pll]
set scan_taps [get_cells -quiet -hierarchical *u_scan_out_*]
if {[llength $scan_taps] > 0} {
  set_dont_touch $scan_taps
}

# Build and write the netlist
synthesize -stages $out_dir/stages
write_netlist $out_dir/baotou.v
write_register_record $out_dir/registers.tsv

# Report cells, area and the estimate
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
