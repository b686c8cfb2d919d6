# PLL views against the datasheet

.PHONY: pll-views pll-doc test-pll-views

PLL_VIEWS_WORK := $(BUILD)/scripts/pll_views
CLOCK_FIGURES := $(BUILD)/scripts/clock/figures.txt

pll-views:
	python3 scripts/pll_views.py

# RUN names the sign-off run whose clock tree figures fill the PLL pin table,
# as RUN="run r12 (commit f8f0529)"
pll-doc:
	@test -n "$(RUN)" || { echo "pll-doc: give RUN=\"run NAME (commit HASH)\" for the figures in $(CLOCK_FIGURES)"; exit 1; }
	python3 scripts/pll_views.py --doc doc/pll.rst --clock-figures $(CLOCK_FIGURES) --run "$(RUN)"

# The view check must fail on 80 fF allowed on CLK40 in the fast Liberty, and
# on a CLK period of 8.0 ns in the functional constraints
test-pll-views:
	@mkdir -p $(PLL_VIEWS_WORK)
	@echo "test-pll-views: 80 fF on CLK40 in the fast Liberty"
	@if python3 scripts/pll_views.py --view fast=tests/cases/pll_views/load_80ff_fast.lib > $(PLL_VIEWS_WORK)/load.log 2>&1; then \
	  echo "test-pll-views: the check passed 80 fF on CLK40"; exit 1; fi
	@grep "FAIL load on CLK40: tests/cases/pll_views/load_80ff_fast.lib:.* gives 80 fF" $(PLL_VIEWS_WORK)/load.log
	@echo "test-pll-views: CLK at 8.0 ns in the functional constraints"
	@sed "s/^create_clock -name CLK -period 8.333 /create_clock -name CLK -period 8.0 /" constraints/func.sdc > $(PLL_VIEWS_WORK)/func.sdc
	@if python3 scripts/pll_views.py --view sdc=$(PLL_VIEWS_WORK)/func.sdc > $(PLL_VIEWS_WORK)/period.log 2>&1; then \
	  echo "test-pll-views: the check passed a CLK of 125 MHz"; exit 1; fi
	@grep "FAIL CLK frequency: .*func.sdc:.* gives 125.000 MHz" $(PLL_VIEWS_WORK)/period.log
	@echo "test-pll-views: PASS, 2 wrong figures failed"
