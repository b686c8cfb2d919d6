# Scan shift mode

# Shift clock
create_clock -name REFCLK -period 50.0 [get_ports REFCLK]
set_clock_uncertainty -setup 0.25 [get_clocks REFCLK]
set_clock_uncertainty -hold 0.05 [get_clocks REFCLK]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The analog pads have a typical view only, which takes 10% each way.
set analog_pads [get_lib_cells -quiet */sg13g2_IOPadAnalog]
if {[llength $analog_pads] > 0} {
  set_timing_derate -early 0.90 -cell_delay $analog_pads
  set_timing_derate -late 1.10 -cell_delay $analog_pads
}

# Mode pins
# TEST_MODE high puts REFCLK on every clock root, bypasses the PLL, takes every
# reset straight from RST_N and switches OQ[9:0] to the scan outputs.
set_case_analysis 1 [get_ports TEST_MODE]
# SCAN_EN high shifts the chains and opens every clock gate.
set_case_analysis 1 [get_ports SCAN_EN]
# RST_N stays high for the whole of a shift, so no reset is released in this mode.
set_case_analysis 1 [get_ports RST_N]

# Board loads and transitions
set_load 8.0 [get_ports {OQ[*] OVALID OSYNC OCLK}]
set_load 10.0 [get_ports MISO]
set_input_transition 1.0 [get_ports {PCLK LV FV D[*] REFCLK SCLK CS_N MOSI}]

# Tester inputs: scan data on D[9:0], the other inputs held
set tester_inputs [get_ports {D[*] LV FV PCLK SCLK CS_N MOSI}]
set_input_delay -clock REFCLK -max 20.0 $tester_inputs
set_input_delay -clock REFCLK -min 5.0 $tester_inputs

# Tester strobes: scan data on OQ[9:0]
set scan_outputs [get_ports {OQ[0] OQ[1] OQ[2] OQ[3] OQ[4] OQ[5] OQ[6] OQ[7] OQ[8] OQ[9]}]
set_output_delay -clock REFCLK -max 20.0 $scan_outputs
set_output_delay -clock REFCLK -min 0.0 $scan_outputs

# MISO carries no scan data but still follows its flop, which shifts on the
# falling edge of REFCLK in this mode, so it is timed against that edge.
set_output_delay -clock REFCLK -clock_fall -max 20.0 [get_ports MISO]
set_output_delay -clock REFCLK -clock_fall -min 0.0 [get_ports MISO]

# PLL lock
# LOCK is asynchronous to REFCLK too: it still reaches STATUS through a
# two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_pins u_pll/LOCK]

# PLL setting
# CFG is a static setting of the PLL and has no capture clock. The bound keeps
# the route from the register file short.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins u_pll/CFG*]

# Design rules
set_max_fanout 8 [current_design]
