# Power budget: sign-off's power table by class and unit, and register bank activity

.PHONY: power-split bank-activity power-budget test-power-split test-bank-activity

POWER_DIR ?= $(BUILD)/power

# The sign-off power run to read, release 1.1's by default
POWER_RUN ?= $(BUILD)/releases/1.1/build/signoff/power
POWER_TABLE ?= $(POWER_RUN)/power/instances.tsv
POWER_REPORT ?= $(POWER_RUN)/report.json
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
POWER_REGISTERS ?= $(BUILD)/releases/1.1/build/synth/registers.tsv

power-split:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_split.py --table $(POWER_TABLE) --report $(POWER_REPORT) --netlist $(POWER_NETLIST) \
	  --out $(POWER_DIR)/power_split.rst --tsv $(POWER_DIR)/power_split.tsv

# Steady window of the workload run in microseconds: frame 1 from its first
# pixel at the sensor port to its last pixel at the receiver
BANK_WINDOW ?= 687.4:1307.9

# The banks come from the synthesized netlist of the current RTL, which
# this target reads as it stands and never rebuilds
bank-activity:
	@test -f $(NETLIST) -a -f $(SYNTH_DIR)/registers.tsv || { echo "bank-activity: $(NETLIST) or its register record is missing; run make synth"; exit 1; }
	@mkdir -p $(POWER_DIR)
	python3 scripts/bank_activity.py probe --registers $(SYNTH_DIR)/registers.tsv --netlist $(NETLIST) \
	  --banks $(POWER_DIR)/banks.tsv --members $(POWER_DIR)/members.tsv --probe $(POWER_DIR)/bank_probe.sv
	@{ for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_io/verilog/sg13g2_io.v \
	    sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do echo $(KIT)/$$model; done; \
	  echo tb/pll_control_pkg.sv; echo pll/baotou_pll_model.sv; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join([f for f in d["files"] if not f.endswith("rtl/baotou_pll.sv")] + d["bench"]["files"]))' $(DESIGN_JSON); \
	  echo $(POWER_DIR)/bank_probe.sv; } > $(POWER_DIR)/bank_files.f
	@echo "bank-activity: workload run with a value dump of the CLK banks, log in $(POWER_DIR)/bank_sim.log"
	@$(call simulate_with,$(POWER_DIR)/bank_files.f,baotou_tb bank_probe,$(POWER_DIR)/bank_sim.log,+test=workload +dump=$(POWER_DIR)/banks.vcd) \
	  || { tail -5 $(POWER_DIR)/bank_sim.log; echo "bank-activity: the simulation failed"; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_DIR)/bank_sim.log || { echo "bank-activity: the workload run did not pass"; exit 1; }
	python3 scripts/bank_activity.py count --banks $(POWER_DIR)/banks.tsv --members $(POWER_DIR)/members.tsv \
	  --vcd $(POWER_DIR)/banks.vcd --window $(BANK_WINDOW) --out $(POWER_DIR)/activity.tsv
	@rm -f $(POWER_DIR)/banks.vcd

power-budget:
	@test -f $(POWER_DIR)/activity.tsv || { echo "power-budget: $(POWER_DIR)/activity.tsv is missing; run make bank-activity"; exit 1; }
	python3 scripts/bank_budget.py --activity $(POWER_DIR)/activity.tsv --members $(POWER_DIR)/members.tsv \
	  --registers $(POWER_REGISTERS) --table $(POWER_TABLE) --netlist $(POWER_NETLIST) \
	  --out $(POWER_DIR)/bank_budget.rst --tsv $(POWER_DIR)/bank_budget.tsv

# The split must fail on a line it cannot read, a line whose parts do not
# give its total and a report whose total the table does not give
POWER_CASE := tests/cases/power_split_table.tsv
POWER_CASE_DIR := $(POWER_DIR)/cases

test-power-split:
	@mkdir -p $(POWER_CASE_DIR)
	@echo "test-power-split: the case table as written"
	@python3 scripts/power_split.py --table $(POWER_CASE) --out $(POWER_CASE_DIR)/good.rst > $(POWER_CASE_DIR)/good.log 2>&1 \
	  || { cat $(POWER_CASE_DIR)/good.log; echo "test-power-split: the case table failed"; exit 1; }
	@grep -q "^flops and latches  *2  *0.01" $(POWER_CASE_DIR)/good.rst || { echo "test-power-split: the case table split wrongly"; exit 1; }
	@echo "test-power-split: a line with a field missing"
	@sed '4s/\t[^\t]*$$//' $(POWER_CASE) > $(POWER_CASE_DIR)/short.tsv
	@if python3 scripts/power_split.py --table $(POWER_CASE_DIR)/short.tsv --out $(POWER_CASE_DIR)/short.rst \
	  > $(POWER_CASE_DIR)/short.log 2>&1; then echo "test-power-split: the split passed a short line"; exit 1; fi
	@grep "FAIL: .*:4: 5 fields, 6 expected" $(POWER_CASE_DIR)/short.log
	@echo "test-power-split: a line whose parts do not give its total"
	@sed '6s/\t[^\t]*$$/\t0.5/' $(POWER_CASE) > $(POWER_CASE_DIR)/sum.tsv
	@if python3 scripts/power_split.py --table $(POWER_CASE_DIR)/sum.tsv --out $(POWER_CASE_DIR)/sum.rst \
	  > $(POWER_CASE_DIR)/sum.log 2>&1; then echo "test-power-split: the split passed a wrong total"; exit 1; fi
	@grep "FAIL: .*:6: internal, switching and leakage do not add up" $(POWER_CASE_DIR)/sum.log
	@echo "test-power-split: a report whose total differs from the table's"
	@echo '{"figures": {"power_mw": 176.2}}' > $(POWER_CASE_DIR)/report.json
	@if python3 scripts/power_split.py --table $(POWER_CASE) --report $(POWER_CASE_DIR)/report.json --out $(POWER_CASE_DIR)/report.rst \
	  > $(POWER_CASE_DIR)/report.log 2>&1; then echo "test-power-split: the split passed a total unlike the report's"; exit 1; fi
	@grep "FAIL: the table gives" $(POWER_CASE_DIR)/report.log
	@echo "test-power-split: PASS, 3 bad inputs failed"

# The count must fail on a dump that lacks a bank's register and on a line it
# cannot read
BANK_CASE := tests/cases/bank_activity
test-bank-activity:
	@mkdir -p $(POWER_CASE_DIR)
	@echo "test-bank-activity: the case dump as written"
	@python3 scripts/bank_activity.py count --banks $(BANK_CASE)/banks.tsv --members $(BANK_CASE)/members.tsv \
	  --vcd $(BANK_CASE)/dump.vcd --window 0:1 --out $(POWER_CASE_DIR)/activity.tsv > $(POWER_CASE_DIR)/activity.log 2>&1 \
	  || { cat $(POWER_CASE_DIR)/activity.log; echo "test-bank-activity: the case dump failed"; exit 1; }
	@diff $(BANK_CASE)/activity.tsv $(POWER_CASE_DIR)/activity.tsv
	@echo "test-bank-activity: a dump without the register of a bank"
	@sed 's/ count \[3:0\]/ counter [3:0]/' $(BANK_CASE)/dump.vcd > $(POWER_CASE_DIR)/missing.vcd
	@if python3 scripts/bank_activity.py count --banks $(BANK_CASE)/banks.tsv --members $(BANK_CASE)/members.tsv \
	  --vcd $(POWER_CASE_DIR)/missing.vcd --window 0:1 --out $(POWER_CASE_DIR)/missing.tsv > $(POWER_CASE_DIR)/missing.log 2>&1; \
	  then echo "test-bank-activity: the count passed a missing register"; exit 1; fi
	@grep "FAIL: register u_core.u_isp.u_frame.count\[0\] is not in the dump" $(POWER_CASE_DIR)/missing.log
	@echo "test-bank-activity: a line that the count cannot read"
	@sed '0,/^#20/s/^#20/@20/' $(BANK_CASE)/dump.vcd > $(POWER_CASE_DIR)/unread.vcd
	@if python3 scripts/bank_activity.py count --banks $(BANK_CASE)/banks.tsv --members $(BANK_CASE)/members.tsv \
	  --vcd $(POWER_CASE_DIR)/unread.vcd --window 0:1 --out $(POWER_CASE_DIR)/unread.tsv > $(POWER_CASE_DIR)/unread.log 2>&1; \
	  then echo "test-bank-activity: the count passed an unread line"; exit 1; fi
	@grep "FAIL: unparsed dump line: @20" $(POWER_CASE_DIR)/unread.log
	@echo "test-bank-activity: PASS, 2 bad inputs failed"
