// Regression lane constants

package regress_pkg;

  // Cycles from in_valid to out_valid of regress_lane
  localparam int REGRESS_LATENCY = 9;

endpackage
