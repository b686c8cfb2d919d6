# Functional mode

# Find one leaf cell of the flat netlist by its source path
proc baotou_leaf {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "func.sdc: '$pattern' matches [llength $cells] cells, not one"
  }
  return $cells
}

proc baotou_leaf_output {pattern} {
  get_pins -of_objects [baotou_leaf $pattern] -filter "direction == output"
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set pll_clk_pin [get_pins u_pll/CLK]
set pll_clk40_pin [get_pins u_pll/CLK40]

# PLL clocks
# CLK40 is given as exactly three CLK periods (24.999 ns), so that the two
# clocks share one common period and every CLK40 rising edge meets a CLK one.
create_clock -name CLK -period 8.333 -waveform {0 4.1665} $pll_clk_pin
create_clock -name CLK40 -period 24.999 -waveform {0 12.4995} $pll_clk40_pin

# Output bank update edges
# The sequencer of u_out opens each output clock gate for one CLK edge in a
# CLK40 period: the rising bank on the third rising edge (16.67 ns), the
# falling bank on the first falling edge (4.17 ns), behind the clock inverter.
# These clocks give the timer exactly those edges, so that no other CLK edge
# launches toward the pins. out_port.sv asserts the update pattern.
create_generated_clock -name CLK_OUT_RISE -source $pll_clk_pin -master_clock CLK \
  -edges {5 6 11} [baotou_leaf_output *u_out.u_gate_rise.u_cell]
create_generated_clock -name CLK_OUT_FALL -source $pll_clk_pin -master_clock CLK \
  -edges {2 3 8} [baotou_leaf_output *u_out.u_gate_fall.u_cell]

# Forwarded output clock
# OCLK leaves through the same flop, XOR, multiplexer and pad type as the data,
# and its edge at the pin must carry that path. The timer traces a generated
# clock only from a propagated master. CLK40 reaches just the OCLK rising-edge
# flop, so CLK40 and OCLK are propagated from the start.
create_generated_clock -name OCLK -source $pll_clk40_pin -master_clock CLK40 \
  -edges {1 2 3} [get_ports OCLK]
set_propagated_clock [get_clocks {CLK40 OCLK}]

# OCLK's falling edges leave from a CLK falling-edge flop (12.5 ns), so OCLK's
# own falling edge has no path from CLK40. OCLK_FALL gives the timer those
# edges on the same port, with CLK as master. The tree builder stops on two
# clocks at one pin, so this clock and its checks come once the tree is built.
if {$tree_built} {
  create_generated_clock -name OCLK_FALL -source $pll_clk_pin -master_clock CLK \
    -edges {1 4 7} -add [get_ports OCLK]
}

# Interface clocks
create_clock -name PCLK -period 55.556 [get_ports PCLK]
create_clock -name SCLK -period 100.0 [get_ports SCLK]
create_clock -name REFCLK -period 50.0 [get_ports REFCLK]
set_clock_uncertainty -setup 0.25 [get_clocks {PCLK SCLK REFCLK}]
set_clock_uncertainty -hold 0.05 [get_clocks {PCLK SCLK REFCLK}]

# Propagate every clock once the tree is built, since clocks created again
# when this file is read after the tree would otherwise be ideal.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PLL clock uncertainty
# Setup takes 0.25 ns, which holds the PLL's 120 ps period jitter and, between
# CLK and CLK40, its 80 ps phase error. Hold takes 0.05 ns, or 0.13 ns between
# CLK and CLK40, where the phase error adds. The PLL allows 50% +/- 2% duty
# cycle, so a falling edge may move by 2% of its period (0.167 ns on CLK,
# 0.5 ns on CLK40). That shift is added where a path starts and ends on
# different kinds of PLL edge. Each entry gives the PLL output behind the
# clock, its duty shift and the clock edge that is a PLL falling edge.
set pll_clocks {
  CLK          {CLK   0.167 fall}
  CLK_OUT_RISE {CLK   0.167 fall}
  CLK_OUT_FALL {CLK   0.167 rise}
  CLK40        {CLK40 0.5   fall}
  OCLK         {CLK40 0.5   fall}
  OCLK_FALL    {CLK   0.167 fall}
}
if {!$tree_built} {
  dict unset pll_clocks OCLK_FALL
}
set_clock_uncertainty -setup 0.25 [get_clocks [dict keys $pll_clocks]]
set_clock_uncertainty -hold 0.05 [get_clocks [dict keys $pll_clocks]]
foreach {from from_info} $pll_clocks {
  lassign $from_info from_output from_duty from_shifted
  foreach {to to_info} $pll_clocks {
    lassign $to_info to_output to_duty to_shifted
    foreach from_edge {rise fall} {
      set from_shift [expr {$from_edge eq $from_shifted ? $from_duty : 0.0}]
      foreach to_edge {rise fall} {
        set to_shift [expr {$to_edge eq $to_shifted ? $to_duty : 0.0}]
        if {$from_output eq $to_output} {
          set duty [expr {abs($from_shift - $to_shift)}]
          set hold [expr {0.05 + $duty}]
        } else {
          set duty [expr {$from_shift + $to_shift}]
          set hold [expr {0.13 + $duty}]
        }
        set_clock_uncertainty -${from_edge}_from $from -${to_edge}_to $to \
          -setup [expr {0.25 + $duty}]
        set_clock_uncertainty -${from_edge}_from $from -${to_edge}_to $to \
          -hold $hold
      }
    }
  }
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
# TEST_MODE low selects the PLL, PCLK and SCLK roots at the clock
# multiplexers, the synchronized resets and the output XORs.
set_case_analysis 0 [get_ports TEST_MODE]

# The timer builds its clock network without the case analysis, so it would
# still count REFCLK at every register behind the root multiplexers. Cut their
# REFCLK inputs, which TEST_MODE low deselects anyway.
foreach root {u_mux_clk u_mux_clk40 u_mux_pclk u_mux_sclk} {
  set_disable_timing -from A1 -to X [baotou_leaf *u_clkrst.$root.u_cell]
}

# SCAN_EN low keeps the scan flops on their functional inputs and leaves the
# clock gates to their enables.
set_case_analysis 0 [get_ports SCAN_EN]

# Board loads and transitions
set_load 8.0 [get_ports {OQ[*] OVALID OSYNC OCLK}]
set_load 10.0 [get_ports MISO]
set_input_transition 1.0 [get_ports {PCLK LV FV D[*] REFCLK RST_N SCLK CS_N MOSI}]

# Sensor port
set sensor_inputs [get_ports {LV FV D[*]}]
set_input_delay -clock PCLK -max 25.0 $sensor_inputs
set_input_delay -clock PCLK -min 2.0 $sensor_inputs

# Output port, both edges of OCLK
set output_data [get_ports {OQ[*] OVALID OSYNC}]
set_output_delay -clock OCLK -max 5.5 $output_data
set_output_delay -clock OCLK -min -1.5 $output_data
if {$tree_built} {
  set_output_delay -clock OCLK_FALL -clock_fall -max 5.5 -add_delay $output_data
  set_output_delay -clock OCLK_FALL -clock_fall -min -1.5 -add_delay $output_data
}

# SPI port
# MISO leaves on the falling edge of SCLK and must be valid 20 ns after it,
# which leaves the host 30 ns before the next rising edge.
set spi_inputs [get_ports {CS_N MOSI}]
set_input_delay -clock SCLK -max 45.0 $spi_inputs
set_input_delay -clock SCLK -min 0.0 $spi_inputs
set_output_delay -clock SCLK -max 30.0 [get_ports MISO]
set_output_delay -clock SCLK -min 0.0 [get_ports MISO]

# Clock-domain crossings
# PCLK, SCLK and CLK are asynchronous. Every path between them ends in a
# two-flop synchronizer, the Gray pointers of u_rxfifo, a reset synchronizer
# or a register that a synchronized signal qualifies. The bound keeps each
# bundle within one CLK period, so a Gray count or a held word arrives whole.
foreach {from to} {PCLK CLK  CLK PCLK  SCLK CLK  CLK SCLK  PCLK SCLK  SCLK PCLK} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# PLL lock
# LOCK is asynchronous: it resets the CLK and CLK40 domains through their
# reset synchronizers and reaches STATUS through a two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_pins u_pll/LOCK]

# PLL setting
# CFG is a static setting of the PLL and has no capture clock. The bound keeps
# the route from the register file short.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins u_pll/CFG*]

# Chip reset
# RST_N asserts every reset asynchronously. The CLK, CLK40 and PCLK domains
# release through reset synchronizers. The SCLK domain releases straight from
# RST_N because SCLK stops while CS_N is high, and the host keeps CS_N high for
# at least 100 ns after RST_N rises, so no SCLK edge comes near the release.
# The release by CS_N keeps its recovery and removal checks against SCLK.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports RST_N]

# Design rules
set_max_fanout 8 [current_design]
