# After global placement

# Stitch the chains first, so that the spare flops stay off them. Each
# script runs in a scope of its own, because both set the same local names.
set flow_dir [file dirname [info script]]
foreach script {scan_stitch.tcl spare_cells.tcl} {
  apply {{file} {source $file}} [file join $flow_dir $script]
}
