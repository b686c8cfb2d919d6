# Clock gates by test-enable source

.PHONY: clock-gates test-clock-gates

# NETLIST is the synthesized netlist unless given on the command line, and
# neither target builds it, so that a released or final netlist can be named
# without a synthesis run
CLOCK_GATES_NETLIST = $(NETLIST)
CLOCK_GATES_EXPECT ?= 51
CLOCK_GATES_CHECK = python3 scripts/clock_gates.py
CLOCK_GATES_DIR := $(BUILD)/clock_gates

clock-gates:
	@mkdir -p $(CLOCK_GATES_DIR)
	$(CLOCK_GATES_CHECK) --expect-at-least $(CLOCK_GATES_EXPECT) $(CLOCK_GATES_NETLIST) | tee $(CLOCK_GATES_DIR)/check.rpt

# The check must pass the netlist as given and fail each faulty copy that
# the generator derives from it, each with its own message: a message that
# a case must print may appear in no other case's log
CLOCK_GATES_CASES := $(CLOCK_GATES_DIR)/cases

test-clock-gates:
	@rm -rf $(CLOCK_GATES_CASES) && mkdir -p $(CLOCK_GATES_CASES)
	python3 tests/cases/clock_gate_faults.py --netlist $(CLOCK_GATES_NETLIST) --out $(CLOCK_GATES_CASES)
	@for folder in $(CLOCK_GATES_CASES)/*; do \
	  echo "test-clock-gates: $$(basename $$folder): $$(cat $$folder/title)"; \
	  status=0; $(CLOCK_GATES_CHECK) $$(cat $$folder/args) $$folder/netlist.v > $$folder/check.log 2>&1 || status=$$?; \
	  echo $$status > $$folder/status; \
	done
	@total=0; missed=""; \
	for folder in $(CLOCK_GATES_CASES)/*; do \
	  name=$$(basename $$folder); expect=$$(cat $$folder/expect); status=$$(cat $$folder/status); total=$$((total + 1)); \
	  if [ "$$expect" = PASS ]; then \
	    if [ $$status -eq 0 ] && grep -q "^clock_gates: PASS" $$folder/check.log; then echo "test-clock-gates: $$name passed, as it must"; \
	    else echo "test-clock-gates: $$name failed, though it is the netlist as given"; grep "FAIL" $$folder/check.log | head -5; missed="$$missed $$name"; fi; \
	    continue; \
	  fi; \
	  if [ $$status -ne 0 ] && grep "^clock_gates: FAIL " $$folder/check.log | grep -F -- "$$expect"; then :; \
	  else echo "test-clock-gates: $$name was not caught (exit $$status)"; grep "FAIL\|PASS" $$folder/check.log | head -5; missed="$$missed $$name"; continue; fi; \
	  for other in $(CLOCK_GATES_CASES)/*; do \
	    if [ $$other != $$folder ] && grep "^clock_gates: FAIL " $$other/check.log | grep -F -- "$$expect" > /dev/null; then \
	      echo "test-clock-gates: $$name's message appears in case $$(basename $$other) too"; missed="$$missed $$name"; fi; \
	  done; \
	done; \
	if [ -n "$$missed" ]; then echo "test-clock-gates: FAIL, missed:$$missed"; exit 1; fi; \
	echo "test-clock-gates: PASS, $$total cases, the netlist as given passed and every fault was caught with its own message"

# Enables of the clock gates on the final layout, in both modes at the slow
# corner and for hold at the fast one, from the sign-off run's netlist and
# parasitics. Sign-off times each enable by the gate cell's own setup and
# hold arcs, so the enables stand among the endpoints of its setup and hold
# items; this report gives their worst slack apart.
GATE_SLACK_SESSIONS := func:slow_1p08V_125C shift:slow_1p08V_125C func:fast_1p32V_m40C shift:fast_1p32V_m40C

.PHONY: gate-slack
gate-slack:
	@mkdir -p $(CLOCK_GATES_DIR)
	@status=0; for session in $(GATE_SLACK_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session#*:}; \
	  LIB_FILES="$$(case $$corner in slow*) echo "$(LIBS_slow_1p08V_125C)";; *) echo "$(LIBS_fast_1p32V_m40C)";; esac)" \
	  NETLIST=$(SIGNOFF_OUT)/layout/final.v SDC_FILE=constraints/$$mode.sdc SPEF_FILE=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	  MODE=$$mode CORNER=$$corner sta -no_splash -exit -threads 2 scripts/gate_slack.tcl > $(CLOCK_GATES_DIR)/gate_slack_$${mode}_$${corner}.log 2>&1 \
	    || status=1; \
	  grep -h "^gate_slack:" $(CLOCK_GATES_DIR)/gate_slack_$${mode}_$${corner}.log || { echo "gate-slack: no result for $$mode at $$corner"; status=1; }; \
	done; exit $$status

# The report must fail when an enable misses: every late delay three times as long
.PHONY: test-gate-slack
test-gate-slack:
	@mkdir -p $(CLOCK_GATES_DIR)
	@echo "test-gate-slack: mode func at the slow corner with every late delay three times as long"
	@if LIB_FILES="$(LIBS_slow_1p08V_125C)" NETLIST=$(SIGNOFF_OUT)/layout/final.v SDC_FILE=tests/cases/gate_slack_derate.sdc \
	  SPEF_FILE=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef MODE=func CORNER=slow_1p08V_125C \
	  sta -no_splash -exit -threads 2 scripts/gate_slack.tcl > $(CLOCK_GATES_DIR)/gate_slack_case.log 2>&1; then \
	  echo "test-gate-slack: the report passed enables that miss"; exit 1; fi
	@grep "^gate_slack: func slow_1p08V_125C setup: [0-9]* enables, 0 untimed, worst -" $(CLOCK_GATES_DIR)/gate_slack_case.log
	@echo "test-gate-slack: PASS, the report failed"
