# Core utilization

set def_file $::env(DEF_FILE)
set target 53.0
set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

# Count the sections that the DEF declares, to hold the database to them
if {![file readable $def_file] || [file size $def_file] == 0} {
  fail "$def_file is missing or empty"
}
set handle [open $def_file]
set text [read $handle]
close $handle
set declared [dict create]
foreach section {COMPONENTS PINS NETS} {
  if {[regexp -line "^$section (\\d+) ;" $text -> count]} {
    dict set declared $section $count
  }
}
set ended [regexp -line {^END DESIGN} $text]
unset text
if {!$ended} {
  fail "$def_file has no END DESIGN, so it is cut short"
}
if {![dict exists $declared COMPONENTS]} {
  fail "$def_file has no COMPONENTS section"
}

# Read the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
puts "utilization: reading $def_file"
if {[catch {read_def $def_file} message]} {
  fail "$def_file cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$def_file gave no design"
}
set read_counts [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]] NETS [llength [$block getNets]]]
# Supply nets of SPECIALNETS add to the nets of NETS
dict for {section count} $declared {
  set found [dict get $read_counts $section]
  if {$found < $count || ($found > $count && $section ne "NETS")} {
    fail "$def_file declares $count $section and $found were read"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline of the die and the core, which the rows span
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] <= 0 || [$die dy] <= 0} {
  fail "$def_file has no die area"
}
if {[llength [$block getRows]] == 0 || [$core dx] <= 0 || [$core dy] <= 0} {
  fail "$def_file has no rows, so no core"
}
foreach {name box} [list die $die core $core] {
  puts [format "utilization: %-4s %9.2f %9.2f %9.2f %9.2f um, %.2f x %.2f um, %.0f um2" $name \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um [$box dx]] [um [$box dy]] \
    [expr {[um [$box dx]] * [um [$box dy]]}]]
}

# Sort the instances by master class
set groups {cells macros fill tap pads other}
foreach group $groups {
  set members($group) 0
  set area($group) 0.0
}
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  switch -glob $type {
    CORE_SPACER { set group fill }
    CORE_WELLTAP { set group tap }
    CORE* { set group cells }
    BLOCK* { set group macros }
    PAD* - COVER* - ENDCAP* { set group pads }
    default { set group other }
  }
  incr members($group)
  set area($group) [expr {$area($group) + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$group in {cells macros}} {
    if {![$inst isPlaced]} {
      fail "[$inst getName] ([$master getName]) is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
}
if {$members(cells) == 0} {
  fail "$def_file holds no standard cells"
}
if {[llength $outside] > 0} {
  fail "[llength $outside] cells or macros lie outside the core, such as [lrange $outside 0 4]"
}

# Report what is counted and what is not
set labels {
  cells  "standard cells, counted"
  macros "macros (SRAMs, PLL), counted"
  fill   "fill and decap cells, not counted"
  tap    "tap cells, not counted"
  pads   "pads, corners, I/O fillers and bond pads, not counted"
  other  "other classes, not counted"
}
foreach group $groups {
  puts [format "utilization: %7d %-55s %12.0f um2" $members($group) [dict get $labels $group] $area($group)]
}

# Judge the figure against the plan's target. The plan gives no tolerance,
# so the band is this check's own and UTILIZATION_TOLERANCE can set it.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set figure [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
set summary [format "%.2f%% of the core (cells %.0f um2 and macros %.0f um2 over %.0f um2), target %.0f%% +/- %.1f points" \
  $figure $area(cells) $area(macros) $core_area $target $tolerance]
if {abs($figure - $target) > $tolerance} {
  fail "$summary, off by [format %+.2f [expr {$figure - $target}]] points in $def_file"
}
puts "utilization: PASS, $summary in $def_file"
