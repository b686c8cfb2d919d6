# Spare cells on the final layout

.PHONY: spares-final test-spares-final

SPARES_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SPARES_CHECK = python3 scripts/spares_final.py --lef $(SPARES_LEF)
SPARES_DIR := $(BUILD)/spares

# The final layout against the placement written right after the spares
# were inserted. flow/spare_cells.tcl puts every spare FIRM on a site of its
# row in the row's orientation, so no later step moves or mirrors it, and
# the check asks for the same cell, place and orientation, fixed.
SPARES_PLACED ?= $(RESULTS)/3_3_place_gp.def
SPARES_FINAL ?= $(RESULTS)/6_final.def

spares-final: $(SPARES_PLACED) $(SPARES_FINAL)
	@mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) --placement $(SPARES_PLACED) --final $(SPARES_FINAL) | tee $(SPARES_DIR)/final.rpt

# The check must pass the final layout as built and fail each faulty layout
# that the generator derives from it, each with its own message: a message
# that a case must print may appear in no other case's log
SPARES_CASES := $(SPARES_DIR)/cases

test-spares-final: $(SPARES_PLACED) $(SPARES_FINAL)
	@rm -rf $(SPARES_CASES) && mkdir -p $(SPARES_CASES)
	python3 tests/cases/spare_faults.py --placement $(SPARES_PLACED) --final $(SPARES_FINAL) --out $(SPARES_CASES)
	@for folder in $(SPARES_CASES)/*; do \
	  echo "test-spares-final: $$(basename $$folder): $$(cat $$folder/title)"; \
	  status=0; $(SPARES_CHECK) --final $$folder/final.def $$(cat $$folder/args) > $$folder/check.log 2>&1 || status=$$?; \
	  echo $$status > $$folder/status; \
	done
	@total=0; missed=""; \
	for folder in $(SPARES_CASES)/*; do \
	  name=$$(basename $$folder); expect=$$(cat $$folder/expect); status=$$(cat $$folder/status); total=$$((total + 1)); \
	  if [ "$$expect" = PASS ]; then \
	    if [ $$status -eq 0 ] && grep -q "^spares_final: PASS" $$folder/check.log; then echo "test-spares-final: $$name passed, as it must"; \
	    else echo "test-spares-final: $$name failed, though it is the layout as built"; grep "FAIL" $$folder/check.log | head -5; missed="$$missed $$name"; fi; \
	    continue; \
	  fi; \
	  if [ $$status -ne 0 ] && grep "^spares_final: FAIL " $$folder/check.log | grep -F "$$expect"; then :; \
	  else echo "test-spares-final: $$name was not caught (exit $$status)"; grep "FAIL\|PASS" $$folder/check.log | head -5; missed="$$missed $$name"; continue; fi; \
	  for other in $(SPARES_CASES)/*; do \
	    if [ $$other != $$folder ] && grep "^spares_final: FAIL " $$other/check.log | grep -F "$$expect" > /dev/null; then \
	      echo "test-spares-final: $$name's message appears in case $$(basename $$other) too"; missed="$$missed $$name"; fi; \
	  done; \
	done; \
	if [ -n "$$missed" ]; then echo "test-spares-final: FAIL, missed:$$missed"; exit 1; fi; \
	echo "test-spares-final: PASS, $$total cases, the layout as built passed and every fault was caught with its own message"
