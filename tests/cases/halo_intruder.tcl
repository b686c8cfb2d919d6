# Cell moved into the PLL halo

# Read a placed design, move its first standard cell just north of the
# PLL, inside the 40 um halo, and write the result as a bad input for the
# floorplan check
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set pll_box {}
set victim {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] getName] eq "baotou_pll"} {
    set pll_box [$inst getBBox]
  } elseif {$victim eq {} && $type eq "CORE"} {
    set victim $inst
  }
}
$victim setLocation [expr {[$pll_box xMin] + 50000}] [expr {[$pll_box yMax] + 10000}]
puts "halo_intruder: moved [$victim getName] into the PLL halo"
write_def $::env(BAD_DEF_FILE)
