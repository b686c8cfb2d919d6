# Scan flop swap

# Run this before the power grid, since the swap fails once the grid is built
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net behind the SCAN_EN pad
set scan_enable [[[$block findInst u_pad_SCAN_EN] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the SCAN_EN pad drives no net"
}

# List the flops first, then rebuild each as its scan twin under the same
# name: the twin has two more pins, so the database cannot swap the master
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $name]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} {
    error "scan_swap: flop [$inst getName] of $name has no planned scan twin"
  }
}

foreach inst $flops {
  regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [[$inst getMaster] getName] -> q drive
  set twin [$db findMaster sg13g2_sdfrbp${q}_$drive]
  if {$twin eq "NULL"} {
    error "scan_swap: sg13g2_sdfrbp${q}_$drive is not loaded"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

# Keep placement and repair off the scan enable net until the stitching
# builds its buffer tree from the placed loads
$scan_enable setDoNotTouch 1
puts "scan_swap: [llength $flops] flops now scan flops, enabled by [$scan_enable getName]"
