# Power grid

# Supply nets of cells, SRAMs, pads and the PLL; the analog pads join
# VDDA and VSSA with their straps after the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Line the TopMetal2 straps up with the PLL's VDD and VSS bands, which
# repeat every 160 um with 40 um between the nets, so that each band needs
# only a short jumper to the strap of its own net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set band_center {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "baotou_pll"} {
    set pll_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    foreach box [[lindex [[[$inst getMaster] findMTerm VDD] getMPins] 0] getGeometry] {
      set center [expr {double([[$inst getBBox] yMin] + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
      if {$band_center eq {} || $center < $band_center} {
        set band_center $center
      }
    }
  }
}
set strap_width 5.0
set strap_pitch 80.0
set strap_offset [expr {fmod($band_center - $strap_width / 2 - $core_y0, $strap_pitch)}]

# Keep the TopMetal1 straps in one place relative to the PLL, 17.92 um
# east of its west edge modulo the pitch, so that the VDDA and VSSA
# straps from the analog pads run up between two of them
set column_offset [expr {fmod($pll_x - $core_x0 - 17.92, $strap_pitch)}]

# Core grid: ring fed by the core pads, TopMetal mesh, Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $column_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -starts_with POWER -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the Metal4 supply pins, tied up to
# TopMetal1; at a 15 um pitch every VDD! pin, which covers only the lower
# 39 um of the macro, still gets straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
