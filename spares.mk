# Spare cells on the final layout

.PHONY: spares-final spares-final-eco1 test-spares-final

SPARES_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SPARES_CHECK = python3 scripts/spares_final.py --lef $(SPARES_LEF)
SPARES_DIR := $(BUILD)/spares

# Release 1.0 against its placement. Detailed placement and the later repair
# steps legalize every spare, moving each by up to 19.3 um in release 1.0, so
# a spare may stand within one group width (24 um) of where it was inserted.
SPARES_PLACED ?= $(RESULTS)/3_3_place_gp.def
SPARES_FINAL ?= $(RESULTS)/6_final.def
SPARES_MOVE_LIMIT := 24

spares-final: $(SPARES_PLACED) $(SPARES_FINAL)
	@mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --reference $(SPARES_PLACED) --final $(SPARES_FINAL) --move-limit $(SPARES_MOVE_LIMIT) \
	  | tee $(SPARES_DIR)/final.rpt

# ECO 1 against release 1.0's final layout, with no spare moved by a site
SPARES_ECO1_START ?= $(RESULTS)/6_final.def
SPARES_ECO1_FINAL ?= $(FLOW_WORK)/results/ihp-sg13g2/baotou/eco1/6_final.def
SPARES_ECO1_TABLE ?= eco/eco1_spares.tsv

spares-final-eco1: $(SPARES_ECO1_START) $(SPARES_ECO1_FINAL) $(SPARES_ECO1_TABLE)
	@mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --reference $(SPARES_ECO1_START) --final $(SPARES_ECO1_FINAL) --table $(SPARES_ECO1_TABLE) \
	  | tee $(SPARES_DIR)/final_eco1.rpt

# The check must pass the good ECO case and fail each faulty layout and
# table that the generator derives from release 1.0's final layout
SPARES_CASES := $(SPARES_DIR)/cases

test-spares-final: $(SPARES_PLACED) $(SPARES_FINAL)
	@rm -rf $(SPARES_CASES) && mkdir -p $(SPARES_CASES)
	python3 tests/cases/spare_faults.py --placement $(SPARES_PLACED) --final $(SPARES_FINAL) \
	  --tables tests/cases --move-limit $(SPARES_MOVE_LIMIT) --out $(SPARES_CASES)
	@total=0; missed=""; \
	for folder in $(SPARES_CASES)/*; do \
	  name=$$(basename $$folder); expect=$$(cat $$folder/expect); total=$$((total + 1)); \
	  echo "test-spares-final: $$name: $$(cat $$folder/title)"; \
	  status=0; $(SPARES_CHECK) --final $$folder/final.def $$(cat $$folder/args) > $$folder/check.log 2>&1 || status=$$?; \
	  if [ "$$expect" = PASS ]; then \
	    if [ $$status -eq 0 ] && grep -q "^spares_final: PASS" $$folder/check.log; then echo "test-spares-final: $$name passed, as it must"; \
	    else echo "test-spares-final: $$name failed, though it is a good layout"; grep "FAIL" $$folder/check.log | head -5; missed="$$missed $$name"; fi; \
	  elif [ $$status -ne 0 ] && grep "^spares_final: FAIL " $$folder/check.log | grep -F "$$expect"; then :; \
	  else echo "test-spares-final: $$name was not caught (exit $$status)"; grep "FAIL\|PASS" $$folder/check.log | head -5; missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "test-spares-final: FAIL, missed:$$missed"; exit 1; fi; \
	echo "test-spares-final: PASS, $$total cases, the good ECO passed and every fault was caught"
