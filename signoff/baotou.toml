include = "signoff/baotou.limits.toml"
design = "design.json"
patience = 3

# CLK40 is CLK divided by three in the PLL, phase-aligned within 80 ps
related_clocks = [["CLK", "CLK40"]]

# build folder of the layout: signoff run ... -D build=build/r5
[vars]
build = "build"

[files]
synth = "$build/flow/results/ihp-sg13g2/baotou/base/1_2_yosys.v"
def = "$build/flow/results/ihp-sg13g2/baotou/base/6_final.def"
gds = "$build/finish/baotou.gds"

# Release 2.0 target: the workload's power at the typical corner, from
# release 1.1's 176.2 mW
[[goal]]
figure = "power_mw"
max = 155.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# corners, with the pad ring's own Liberty and the bond pads'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "pads/bondpad_70x70_slow.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "pads/bondpad_70x70_typ.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "pads/bondpad_70x70_fast.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PLL black box
[[macro]]
name = "baotou_pll"
lef = "pll/baotou_pll.lef"
lib = { slow = "pll/baotou_pll_slow.lib", typical = "pll/baotou_pll_typ.lib", fast = "pll/baotou_pll_fast.lib" }
model = ["tb/pll_control_pkg.sv", "pll/baotou_pll_model.sv"]

# Pad ring: the kit's I/O cells and the flow's bond pads join the kit's
# views of the standard cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The kit's Liberty gives the analog pad's pin the function of itself,
# which makes a loop in simulation; the model joins nothing
[sim]
models = ["pads/sg13g2_IOPadAnalog.v"]

# Scan chains stitched after placement: D[i] to OQ[i] through the scan
# flops and lockup latches, under SCAN_EN and TEST_MODE, which stand in the RTL
[[inserted]]
hold = { SCAN_EN = 0, TEST_MODE = 0 }
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the ten chains stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock of the flop before them is low; they carry scan data alone"

# Analog supply: VDDA and VSSA enter through analog pads, whose pad pins are
# signal pins, so each is fed where its TopMetal1 strap leaves the pad
[power]
sources.VDDA = [["TopMetal1", 1934.6, 330.0]]
sources.VSSA = [["TopMetal1", 2014.4, 330.0]]

# Timing entries that follow the implementation
[timing]
max_delay_ns = 8.0

# Output banks of u_out and OCLK's falling edges: CLK gated to one edge a CLK40 period
[[timing.clock]]
name = ["CLK_OUT_RISE", "CLK_OUT_FALL", "OCLK_FALL"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "OCLK"
modes = ["func"]
uncertainty_ns = [0.05, 0.25]

# Board clocks
[[timing.clock]]
name = ["PCLK", "SCLK", "REFCLK"]
uncertainty_ns = [0.05, 0.25]

# SPI host load
[[timing.port]]
name = "MISO"
load_ff = 10000

# Tester in scan shift
[[timing.port]]
name = ["D*", "LV", "FV", "PCLK", "SCLK", "CS_N", "MOSI"]
modes = ["shift"]
input_ns = [5.0, 20.0]

[[timing.port]]
name = ["OQ[0]", "OQ[1]", "OQ[2]", "OQ[3]", "OQ[4]", "OQ[5]", "OQ[6]", "OQ[7]", "OQ[8]", "OQ[9]", "MISO"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["OQ*", "OVALID", "OSYNC", "OCLK"]
modes = ["shift"]
load_ff = 8000

# Board loads beyond the pads' own limits
[[timing.macro_pin]]
name = ["u_pad_OQ_*/pad", "u_pad_OVALID/pad", "u_pad_OSYNC/pad", "u_pad_OCLK/pad"]
reason = "the 8 pF board load of the output port is above the 30 mA pad's own max_capacitance (2.63 pF at the slow corner) and inside its delay tables (up to 30 pF)"

[[timing.macro_pin]]
name = ["u_pad_MISO/pad"]
reason = "the 10 pF SPI host load is above the 16 mA pad's own max_capacitance (2.10 pF at the slow corner) and inside its delay tables (up to 15 pF)"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rxfifo.write_gray", "u_core.u_rxfifo.read_gray"]
reason = "Gray-coded pointers of the receive FIFO between PCLK and CLK: one bit changes per word"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rxfifo.storage"]
reason = "FIFO words, written before the write pointer that covers them passes its synchronizer, and read only while that pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.settings_toggle"]
reason = "toggle that marks an SPI write of an image setting, synchronized into CLK"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.angle_order", "u_core.u_regs.eps_color", "u_core.u_regs.eps_angle"]
reason = "SCLK registers copied into the CLK shadows two to three CLK cycles after the synchronized toggle changes, at least 20 SCLK periods before a later write can land, and once after each pipeline reset release, which takes the synchronized toggle as seen, so that a write it catches half way is copied again"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.u_sent_count.gray", "u_core.u_regs.u_dropped_count.gray", "u_core.u_rxfifo.u_overflow_count.gray"]
reason = "Gray-coded event counts read over SPI: one bit changes per event"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_isp.u_frame.frame_active", "u_core.u_out.phase_mismatch", "u_pll.LOCK"]
to = ["u_core.u_regs.u_status_sync.*"]
reason = "single status bits read over SPI"

[[crossing]]
scheme = "reset"
from = ["RST_N", "u_pll.LOCK", "u_core.u_regs.pipe_rst", "u_core.u_regs.rx_rst", "u_core.u_clkrst.u_sync_core.held"]
to = ["u_core.u_clkrst.u_sync_*"]
reason = "resets asserted at once and released through a two-flop reset synchronizer in the CLK, CLK40 and PCLK domains; the FIFO write side follows the pipeline reset"

[[crossing]]
scheme = "other"
from = ["RST_N"]
to = ["u_core.u_regs.*", "u_core.u_spi.*"]
reason = "the SCLK domain releases straight from RST_N: SCLK stops while CS_N is high, and the host keeps CS_N high for at least 100 ns after RST_N rises"
