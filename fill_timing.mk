# Timing with the metal fill

FILL_TIMING_DIR := $(BUILD)/fill_timing
FILL_JOBS ?= 2
FILL_MIN_SLACK ?= 0.0
FILL_TIMEOUT := 3600

# The layout as it stands. Both paths are absolute so that make finds no
# rule for them and never rebuilds the flow or the finish step from here.
FILL_DEF ?= $(RESULTS)/6_final.def
FILL_GDS ?= $(abspath $(BUILD)/finish/baotou.gds)

# Sign-off's views, modes and corners (signoff/baotou.toml); the Liberty
# views of each corner are the Makefile's LIBS_CORNER
FILL_MODES := func shift
FILL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_io/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) $(PLL_DIR)/baotou_pll.lef

# The kit's RC rules are nominal only. Each corner scales the capacitance by
# the spread of the kit's max and min rule sets, as sign-off does.
FILL_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_SCALE_slow_1p08V_125C := 1.12
FILL_SCALE_fast_1p32V_m40C := 0.88

.PHONY: fill-timing fill-timing-sessions test-fill-timing

# Fill boxes of the sign-off GDS
$(FILL_TIMING_DIR)/fill_shapes.txt: $(FILL_GDS) scripts/fill_shapes.py flow/finish.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_shapes.py --gds $(FILL_GDS) --output $@ > $(FILL_TIMING_DIR)/fill_shapes.log 2>&1 \
	  || { cat $(FILL_TIMING_DIR)/fill_shapes.log; exit 1; }
	@grep "^fill_shapes" $(FILL_TIMING_DIR)/fill_shapes.log

# Nominal extraction, once without fill and once with it
# $(call fill_extract,variant,fill boxes or nothing)
define fill_extract
	@mkdir -p $(@D)
	@echo "fill-timing: extracting $(1)"
	LEF_FILES="$(FILL_LEFS)" DEF_FILE=$(FILL_DEF) FILL_SHAPES=$(2) RC_RULES=$(FILL_RC_RULES) SPEF_FILE=$@ \
	  timeout $(FILL_TIMEOUT) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/fill_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -5 $(@D)/extract.log; rm -f $@; exit 1; }
	@grep -q "^fill_extract: done" $(@D)/extract.log || { echo "fill-timing: extraction of $(1) did not finish"; rm -f $@; exit 1; }
	@grep -h "^fill_extract: added\|^fill_extract: no fill\|RCX-0045" $(@D)/extract.log
endef

$(FILL_TIMING_DIR)/bare/nominal.spef: $(FILL_DEF) scripts/fill_extract.tcl
	$(call fill_extract,bare,)

$(FILL_TIMING_DIR)/filled/nominal.spef: $(FILL_DEF) $(FILL_TIMING_DIR)/fill_shapes.txt scripts/fill_extract.tcl
	$(call fill_extract,filled,$(FILL_TIMING_DIR)/fill_shapes.txt)

# Corner parasitics: the nominal ones with the capacitance unit scaled
# $(call fill_corner,variant,corner)
define fill_corner
$(FILL_TIMING_DIR)/$(1)/$(2).spef: $(FILL_TIMING_DIR)/$(1)/nominal.spef
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $(FILL_SCALE_$(2)) PF/' $$< > $$@
	@grep -q "^\*C_UNIT $(FILL_SCALE_$(2)) PF$$$$" $$@ || { echo "fill-timing: $$@ has no scaled capacitance unit"; rm -f $$@; exit 1; }
endef

# One timing session: $(call fill_session,variant,mode,corner)
define fill_session
$(FILL_TIMING_DIR)/$(1)/$(2)/$(3)/slacks.txt: $(FILL_TIMING_DIR)/$(1)/$(3).spef constraints/$(2).sdc $(FILL_DEF) scripts/fill_sta.tcl
	@mkdir -p $$(@D)
	@echo "fill-timing: timing $(2) at $(3), $(1)"
	LIB_FILES="$(LIBS_$(3))" LEF_FILES="$(FILL_LEFS)" DEF_FILE=$(FILL_DEF) SDC_FILE=constraints/$(2).sdc \
	  SPEF_FILE=$(FILL_TIMING_DIR)/$(1)/$(3).spef OUT_DIR=$$(@D) \
	  timeout $(FILL_TIMEOUT) $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/fill_sta.tcl > $$(@D)/sta.log 2>&1 \
	  || { tail -5 $$(@D)/sta.log; rm -f $$@; exit 1; }
	@grep -q "^fill_sta: done" $$(@D)/sta.log || { echo "fill-timing: timing of $(2) at $(3), $(1), did not finish"; rm -f $$@; exit 1; }
endef

FILL_SESSIONS := $(foreach variant,bare filled,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(FILL_TIMING_DIR)/$(variant)/$(mode)/$(corner)/slacks.txt)))
$(foreach variant,bare filled,$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_corner,$(variant),$(corner)))))
$(foreach variant,bare filled,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(eval $(call fill_session,$(variant),$(mode),$(corner))))))

fill-timing-sessions: $(FILL_SESSIONS)

# Every session, then the comparison, which fails on a slack below the bound
fill-timing:
	@$(MAKE) --no-print-directory -j $(FILL_JOBS) fill-timing-sessions
	python3 scripts/fill_report.py --run $(FILL_TIMING_DIR) --modes $(FILL_MODES) \
	  --corners $(foreach corner,$(FILL_CORNERS),$(corner)=$(FILL_SCALE_$(corner))) \
	  --min-slack $(FILL_MIN_SLACK) --output $(FILL_TIMING_DIR)/report.txt

# The step must fail on fill drawn at the routing layers' minimum spacing
FILL_CLOSE_DIR := $(BUILD)/fill_close

test-fill-timing:
	@mkdir -p $(FILL_CLOSE_DIR)
	@echo "test-fill-timing: fill at the minimum metal spacing"
	$(PYTHON_EXE) tests/cases/fill_close.py --gds $(FINISH_GDS) --def $(FINISH_DEF) --output $(FILL_CLOSE_DIR)/baotou.gds \
	  --threads $(FINISH_THREADS) > $(FILL_CLOSE_DIR)/finish.log 2>&1 || { tail -5 $(FILL_CLOSE_DIR)/finish.log; exit 1; }
	@if $(MAKE) --no-print-directory fill-timing FILL_GDS=$(abspath $(FILL_CLOSE_DIR)/baotou.gds) \
	  FILL_TIMING_DIR=$(FILL_CLOSE_DIR)/timing > $(FILL_CLOSE_DIR)/run.log 2>&1; then \
	  grep "^fill_timing" $(FILL_CLOSE_DIR)/run.log; echo "test-fill-timing: the step passed fill at the minimum spacing"; exit 1; fi
	@grep "^fill_timing: FAIL \(setup\|hold\) slack" $(FILL_CLOSE_DIR)/run.log \
	  || { tail -20 $(FILL_CLOSE_DIR)/run.log; echo "test-fill-timing: the step failed for another reason"; exit 1; }
	@echo "test-fill-timing: the step failed on the close fill"
