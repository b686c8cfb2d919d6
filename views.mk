# Hand-off views of the final layout

.PHONY: views check-views test-views

# The views are those of the main line's final layout and its sign-off run
VIEWS_DIR ?= $(BUILD)/views
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
FINAL_ODB := $(RESULTS)/6_final.odb
FINAL_DEF := $(RESULTS)/6_final.def
SIGNED_GDS := $(FINISH_DIR)/baotou.gds
VIEWS_SIGNOFF := $(SIGNOFF_OUT)
TIMER = $(OPENROAD) -exit -no_init -threads $(SIDE_THREADS)
comma := ,

VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SHORT_slow_1p08V_125C := slow
SHORT_typ_1p20V_25C := typ
SHORT_fast_1p32V_m40C := fast
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
VIEW_MODES := func shift

# Output port: OCLK forwards CLK40 (25 ns), and a change on the bus must
# land between 1.5 and 7.0 ns after each OCLK edge at the pins. The window
# arcs are tabled over these loads, with OCLK loaded alike.
FORWARDED_CLOCK := OCLK
FORWARDED_PERIOD := 25.0
OUTPUT_WINDOW := 1.5 7.0
FORWARDED_LOADS := 2 4 8 12 20 30

# Read-back tolerance on slacks and arcs against sign-off, in ns
VIEWS_TOLERANCE := 0.002

# The views follow the final layout and the sign-off run by content alone,
# so that asking for them never starts the layout flow or sign-off again
VIEW_LAYOUT = $(FINAL_ODB) $(FINAL_DEF) $(SIGNED_GDS) $(VIEWS_SIGNOFF)/report.json \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef)
VIEWS_STAMP := $(STAMPS)/views_$(notdir $(VIEWS_DIR)).sum

$(VIEWS_STAMP): FORCE
	$(call update_stamp,sha256sum $(VIEW_LAYOUT))

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,baotou.gds baotou.lef baotou.v \
  $(foreach corner,$(VIEW_CORNERS),baotou_$(SHORT_$(corner)).lib baotou_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),baotou_$(mode).sdc))

views: $(VIEW_FILES)
	@$(MAKE) --no-print-directory check-views

# Sealed, filled GDS as judged by sign-off
$(VIEWS_DIR)/baotou.gds: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(SIGNED_GDS) $@

# Die abstract for package design, from the router's final database
$(VIEWS_DIR)/baotou.lef: $(VIEWS_STAMP) flow/views_lef.tcl
	@mkdir -p $(@D)/logs
	@echo "views: die abstract from $(FINAL_ODB)"
	@ODB_FILE=$(FINAL_ODB) LEF_FILE=$@ $(call pnr_script,flow/views_lef.tcl) > $(@D)/logs/lef.log 2>&1 \
	  || { tail -5 $(@D)/logs/lef.log; exit 1; }
	@grep -h "^views_lef:" $(@D)/logs/lef.log

# Final netlist, with the pads, SRAMs and PLL
$(VIEWS_DIR)/baotou.v: $(VIEWS_STAMP) flow/views_netlist.tcl
	@mkdir -p $(@D)/logs
	@echo "views: final netlist from $(FINAL_DEF)"
	@LEF_FILES="$(LEFS)" DEF_FILE=$(FINAL_DEF) VERILOG_FILE=$@ \
	  $(TIMER) flow/views_netlist.tcl > $(@D)/logs/netlist.log 2>&1 || { tail -5 $(@D)/logs/netlist.log; exit 1; }
	@grep -h "^views_netlist:" $(@D)/logs/netlist.log

# Sign-off's extracted parasitics
$(VIEWS_DIR)/baotou_%.spef: $(VIEWS_STAMP)
	@mkdir -p $(@D)
	cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@

# Constraints of each mode, as the timer holds them for the final netlist
$(VIEWS_DIR)/baotou_%.sdc: constraints/%.sdc $(VIEWS_DIR)/baotou.v flow/views_sdc.tcl
	@mkdir -p $(@D)/logs
	@echo "views: $* constraints for the final netlist"
	@LIB_FILES="$(LIBS_slow_1p08V_125C)" LEF_FILES="$(LEFS)" VERILOG_FILE=$(VIEWS_DIR)/baotou.v TOP=baotou \
	  SDC_FILE=$< OUTPUT_FILE=$@ $(TIMER) flow/views_sdc.tcl > $(@D)/logs/sdc_$*.log 2>&1 \
	  || { tail -5 $(@D)/logs/sdc_$*.log; exit 1; }
	@grep -h "^views_sdc:" $(@D)/logs/sdc_$*.log

# Interface timing model of each corner, in a session of its own: with
# several corners loaded, the fast view would get the slow delays
$(VIEWS_DIR)/baotou_%.lib: $(VIEWS_STAMP) $(FUNC_SDC) flow/views_liberty.tcl
	@mkdir -p $(@D)/logs
	@echo "views: timing model at $(CORNER_$*) from $(FINAL_DEF)"
	@CORNER=$(CORNER_$*) LIB_FILES="$(LIBS_$(CORNER_$*))" LEF_FILES="$(LEFS)" DEF_FILE=$(FINAL_DEF) \
	  SDC_FILE=$(FUNC_SDC) SPEF_FILE=$(VIEWS_SIGNOFF)/parasitics/$(CORNER_$*).spef LIB_FILE=$@ \
	  FORWARDED_CLOCK=$(FORWARDED_CLOCK) FORWARDED_LOADS="$(FORWARDED_LOADS)" \
	  $(TIMER) flow/views_liberty.tcl > $(@D)/logs/liberty_$*.log 2>&1 || { tail -5 $(@D)/logs/liberty_$*.log; exit 1; }
	@grep -h "^views_liberty:.* pF\|^views_liberty:.*wrote\|driving cell" $(@D)/logs/liberty_$*.log

# Read every view back in the tool that uses it, against sign-off's run:
# $(call check_views,views folder,output folder,checks)
check_views = ROUTER="$(call pnr_script,)" TIMER="$(TIMER)" \
  $(foreach corner,$(VIEW_CORNERS),LIBS_$(corner)="$(LIBS_$(corner))") LEF_FILES="$(LEFS)" \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PYTHON_EXE) scripts/check_views.py --views $(1) --out $(2) --checks $(3) \
  --signoff $(VIEWS_SIGNOFF) --odb $(FINAL_ODB) --def $(FINAL_DEF) \
  --signed-gds $(SIGNED_GDS) --signed-def $(patsubst $(CURDIR)/%,%,$(FINAL_DEF)) --pads doc/pads.rst \
  --corners $(foreach corner,$(VIEW_CORNERS),$(corner)=$(SHORT_$(corner))) --modes $(VIEW_MODES) \
  --forwarded-clock $(FORWARDED_CLOCK) --forwarded-period $(FORWARDED_PERIOD) --window $(OUTPUT_WINDOW) \
  --tolerance $(VIEWS_TOLERANCE)

check-views:
	@echo "check-views: reading back the views in $(VIEWS_DIR)"
	@$(call check_views,$(VIEWS_DIR),$(VIEWS_CHECK_DIR),files$(comma)gds$(comma)lef$(comma)netlist$(comma)liberty$(comma)timing)

# The read-back must fail on views with a pin off its bond pad, a window
# arc 0.2 ns late and a missing SPEF
VIEWS_CASE_DIR := $(BUILD)/views_case

test-views: $(VIEW_FILES)
	@rm -rf $(VIEWS_CASE_DIR) && mkdir -p $(VIEWS_CASE_DIR)
	python3 tests/cases/views_faults.py $(VIEWS_DIR) $(VIEWS_CASE_DIR)/views
	@if $(call check_views,$(VIEWS_CASE_DIR)/views,$(VIEWS_CASE_DIR)/check,files$(comma)lef$(comma)liberty) \
	  > $(VIEWS_CASE_DIR)/check.log 2>&1; then \
	  cat $(VIEWS_CASE_DIR)/check.log; echo "test-views: the read-back passed the faulty views"; exit 1; fi
	@grep "FAIL" $(VIEWS_CASE_DIR)/check.log
	@grep -q "files: FAIL .*spef is missing" $(VIEWS_CASE_DIR)/check.log \
	  && grep -q "check_views_lef: FAIL .* from the centre of bond pad" $(VIEWS_CASE_DIR)/check.log \
	  && grep -q "liberty slow: FAIL OQ\[5\] max arc" $(VIEWS_CASE_DIR)/check.log \
	  || { echo "test-views: the read-back missed one of the three faults"; exit 1; }
	@echo "test-views: the read-back failed on each of the three faults"
