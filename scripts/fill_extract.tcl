# Extraction with and without the metal fill

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the fill as special wires of one grounded net. The extractor skips
# dbFill shapes, which leave the parasitics unchanged to the byte, and it
# sees supply wires only as grounded neighbours, so grounded fill bounds the
# capacitance of the floating fill in the GDS from above.
if {$::env(FILL_SHAPES) ne ""} {
  set stream [open $::env(FILL_SHAPES)]
  lassign [gets $stream] word expected units
  if {$word ne "fill" || ![string is integer -strict $expected]} {
    error "fill_extract: $::env(FILL_SHAPES) does not begin with its count of boxes"
  }
  if {$units != [$block getDbUnitsPerMicron]} {
    error "fill_extract: the fill is in $units units per um and the layout in [$block getDbUnitsPerMicron]"
  }
  if {[$block findNet fill_ground] ne "NULL"} {
    error "fill_extract: the layout already has a net named fill_ground"
  }
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set added 0
  while {[gets $stream line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
      if {$layers($name) eq "NULL"} {
        error "fill_extract: the technology has no layer $name"
      }
      set counts($name) 0
    }
    odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
    incr counts($name)
    incr added
  }
  close $stream
  if {$added != $expected} {
    error "fill_extract: read $added of the $expected fill boxes"
  }
  foreach name [lsort [array names counts]] {
    puts "fill_extract: $name $counts($name) fill boxes"
  }
  puts "fill_extract: added $added fill boxes to the grounded net fill_ground"
} else {
  puts "fill_extract: no fill"
}

# Extract with the nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_FILE)
puts "fill_extract: done"
