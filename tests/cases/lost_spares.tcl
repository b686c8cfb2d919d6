# Spare flop removed and spare input left floating

# Read a placed design, remove the spare flop of group g00, as a repair that
# drops unloaded cells would, take input A of spare_g01_nand2_0 off its tie,
# and write the result as a bad input for the floorplan check
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set flop [$block findInst spare_g00_sdff_0]
set gate [$block findInst spare_g01_nand2_0]
if {$flop eq "NULL" || $gate eq "NULL"} {
  error "lost_spares: the placed design has no spare_g00_sdff_0 or spare_g01_nand2_0"
}
odb::dbInst_destroy $flop
[$gate findITerm A] disconnect
puts "lost_spares: removed spare_g00_sdff_0 and left spare_g01_nand2_0/A floating"
write_def $::env(BAD_DEF_FILE)
