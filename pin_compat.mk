# Pin compatibility with release 1.x: the final layout against release
# 1.1's final DEF for the die, the pad ring, the bond pads, the SRAMs, the
# PLL, the PLL's placement blockage and the top-level pins

.PHONY: pin-compat test-pin-compat

PIN_COMPAT_REFERENCE ?= build/releases/1.1/build/flow/results/ihp-sg13g2/baotou/eco1/6_final.def
PIN_COMPAT_FINAL ?= $(RESULTS)/6_final.def
PIN_COMPAT_DIR := $(BUILD)/pin_compat
PIN_COMPAT_CHECK = python3 scripts/pin_compat.py --reference $(PIN_COMPAT_REFERENCE)

pin-compat: $(PIN_COMPAT_FINAL)
	@mkdir -p $(PIN_COMPAT_DIR)
	$(PIN_COMPAT_CHECK) --final $(PIN_COMPAT_FINAL) | tee $(PIN_COMPAT_DIR)/check.rpt

# The check must pass the reference itself and fail each faulty copy that
# the generator derives from it with the messages that the case names
PIN_COMPAT_CASES := $(PIN_COMPAT_DIR)/cases

test-pin-compat:
	@rm -rf $(PIN_COMPAT_CASES) && mkdir -p $(PIN_COMPAT_CASES)
	python3 tests/cases/pin_compat_faults.py --reference $(PIN_COMPAT_REFERENCE) --out $(PIN_COMPAT_CASES)
	@total=0; missed=""; \
	for folder in $(PIN_COMPAT_CASES)/*; do \
	  name=$$(basename $$folder); total=$$((total + 1)); \
	  echo "test-pin-compat: $$name: $$(cat $$folder/title)"; \
	  status=0; $(PIN_COMPAT_CHECK) --final $$folder/final.def > $$folder/check.log 2>&1 || status=$$?; \
	  if [ "$$(cat $$folder/expect)" = PASS ]; then \
	    if [ $$status -eq 0 ] && grep -q "^pin_compat: PASS, " $$folder/check.log; then echo "test-pin-compat: $$name passed, as it must"; \
	    else echo "test-pin-compat: $$name failed, though it is the reference"; grep "FAIL" $$folder/check.log | head -5; missed="$$missed $$name"; fi; \
	    continue; \
	  fi; \
	  if [ $$status -eq 0 ] || ! grep -q "^pin_compat: FAIL, " $$folder/check.log; then \
	    echo "test-pin-compat: $$name passed the check (exit $$status)"; missed="$$missed $$name"; continue; fi; \
	  while read -r expect; do \
	    if grep -F -- "$$expect" $$folder/check.log; then :; \
	    else echo "test-pin-compat: $$name lacks the message '$$expect'"; missed="$$missed $$name"; fi; \
	  done < $$folder/expect; \
	done; \
	if [ -n "$$missed" ]; then echo "test-pin-compat: FAIL, missed:$$missed"; grep -h "FAIL" $(PIN_COMPAT_CASES)/*/check.log | head -20; exit 1; fi; \
	echo "test-pin-compat: PASS, $$total cases, the reference passed and every faulty copy failed with its messages"
