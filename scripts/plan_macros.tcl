# The plan's macros in a block, found by master (doc/plan.rst, section
# Memories): a dict with the lists line_store (512x32 SRAMs), box_sums
# (512x64 SRAMs) and pll. Sourced by the floorplan and region density checks,
# which judge the counts themselves.
proc plan_macros {block} {
  set macros [dict create line_store {} box_sums {} pll {}]
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      RM_IHPSG13_1P_512x32_c2_bm_bist { dict lappend macros line_store $inst }
      RM_IHPSG13_1P_512x64_c2_bm_bist { dict lappend macros box_sums $inst }
      baotou_pll { dict lappend macros pll $inst }
    }
  }
  return $macros
}
