// PLL model controls

package pll_control_pkg;

  // Drop lock while set; lock returns relock_cycles CLK cycles after it clears
  bit unlock_request = 1'b0;
  int unsigned relock_cycles = 64;

endpackage
