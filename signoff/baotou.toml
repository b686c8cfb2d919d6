include = "signoff/baotou.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/baotou/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/baotou/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/baotou/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
