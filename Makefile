# Baotou-ISP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Thread counts: the flow, and side runs beside it
NUM_CORES := 8
SIDE_THREADS := 4

include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps

# Design inputs
DESIGN_JSON := design.json
FUNC_SDC ?= constraints/func.sdc
PLL_DIR ?= pll
PLL_VIEWS := $(PLL_DIR)/baotou_pll.lef $(PLL_DIR)/baotou_pll_slow.lib $(PLL_DIR)/baotou_pll_fast.lib $(PLL_DIR)/baotou_pll_typ.lib
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Slow views for synthesis and placement timing, macros last
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_dummy.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
  $(PLL_DIR)/baotou_pll_slow.lib
# Fast views for hold repair, macros last
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_dummy.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(PLL_DIR)/baotou_pll_fast.lib

# Views of each sign-off corner (signoff/baotou.toml): cells, pads, bond
# pads, SRAMs and PLL, for the timer sessions after sign-off:
# $(call corner_libs,cells,pads,bond pads and PLL,SRAMs)
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  pads/bondpad_70x70_$(3).lib $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(4).lib) \
  $(PLL_DIR)/baotou_pll_$(3).lib
LIBS_slow_1p08V_125C := $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow,slow_1p08V_125C)
LIBS_typ_1p20V_25C := $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ,typ_1p20V_25C)
LIBS_fast_1p32V_m40C := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast,fast_1p32V_m55C)

LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) $(PLL_DIR)/baotou_pll.lef

# Rewrite a content stamp only when the text its command prints changes,
# so that a stage is redone for new content and never for a new date
define update_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all synth synth-counts floorplan place ci-place test-check-floorplan test-check-outline test-check-spares test-region-density equivalence equivalence-release early picture ci cts grt route final signoff release FORCE
all: place

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/baotou.v
RTL_LIST ?= $(SYNTH_DIR)/files.f

$(SYNTH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing, so the RTL file list is unknown"; exit 1; }
	@python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sum: $(RTL_LIST) FORCE
	$(call update_stamp,cat $(RTL_LIST); sha256sum $$(cat $(RTL_LIST)) $(FUNC_SDC) $(SLOW_LIBS) $(LEFS) tools/synth.tcl tools/tools.mk flow/dont_use.txt)

$(NETLIST): $(STAMPS)/synth.sum
	@echo "synth: building the netlist from $(RTL_LIST)"
	@mkdir -p $(SYNTH_DIR) && rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(RTL_LIST),baotou,$(FUNC_SDC),$(SYNTH_DIR),$(SLOW_LIBS),$(LEFS)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call synth_summary,$(SYNTH_DIR))

synth: $(NETLIST)

# Cell counts by unit at 2 and 3 angle lanes, for the choice of ANGLE_LANES.
# Each count builds a copy of isp_core.sv with that default, units kept apart.
UNITS := sensor_rx pixel_fifo clock_reset spi_slave reg_file out_port frame_ctrl line_store \
  guide_box color_sums regress_lane color_store angle_sums stokes

synth-counts: $(RTL_LIST)
	@for lanes in 2 3; do \
	  dir=$(SYNTH_DIR)/lanes_$$lanes; mkdir -p $$dir; \
	  sed "s/parameter int ANGLE_LANES = [0-9]/parameter int ANGLE_LANES = $$lanes/" rtl/isp_core.sv > $$dir/isp_core.sv; \
	  sed "s|^rtl/isp_core.sv$$|$$dir/isp_core.sv|" $(RTL_LIST) > $$dir/files.f; \
	  echo "synth-counts: $$lanes angle lanes"; \
	  $(call synthesize_apart,$$dir/files.f,baotou,$(FUNC_SDC),$$dir,$(SLOW_LIBS),$(LEFS),$(UNITS)) > $$dir/synth.log 2>&1 \
	    || { tail -20 $$dir/synth.log; exit 1; }; \
	  $(call synth_module_counts,$$dir) | tee $$dir/counts.txt; \
	done

# Layout flow, stage by stage
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/baotou/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/baotou/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/baotou/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) SDC_FILE=$(abspath $(FUNC_SDC)) PLL_DIR=$(abspath $(PLL_DIR)) \
  PLL_GDS=$(CURDIR)/$(BUILD)/pll/baotou_pll.gds

# Write a stage's database as DEF, time it at the slow corner, and check
# its constraints and supplies:
# $(call stage_views,stage,cells legal,parasitics from placement, global_routing or extract)
define stage_views
	ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(call pnr_script,flow/write_def.tcl) > $(LOGS)/$(1)_def.log 2>&1
	ODB_FILE=$(RESULTS)/$(1).odb SDC_FILE=$(abspath $(FUNC_SDC)) LIB_FILES="$(SLOW_LIBS)" \
	  REPORT_FILE=$(REPORTS)/$(1)_timing.rpt SETUP_FILE=$(REPORTS)/$(1)_setup.rpt CELLS_LEGAL=$(2) \
	  PARASITICS=$(or $(3),placement) EXTRACT_ARGS="$(PNR_EXTRACT_ARGS)" \
	  $(call pnr_script,flow/report_stage.tcl) > $(LOGS)/$(1)_report.log 2>&1 || { tail -5 $(LOGS)/$(1)_report.log; exit 1; }
	@grep -h "^timing:" $(REPORTS)/$(1)_timing.rpt
endef

FLOORPLAN_INPUTS := flow/config.mk flow/dont_use.txt flow/floorplan.tcl flow/macros.tcl \
  flow/pads.tcl flow/scan_swap.tcl flow/tracks.tcl flow/fastroute.tcl flow/rows.tcl flow/pdn.tcl flow/supply_feeds.tcl

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call update_stamp,sha256sum $(NETLIST) $(FUNC_SDC) $(PLL_VIEWS) $(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call stage_views,2_floorplan,0)

$(STAMPS)/place_gp.sum: $(STAMPS)/floorplan.sum FORCE
	$(call update_stamp,cat $(STAMPS)/floorplan.sum; sha256sum flow/place.mk flow/post_global_place.tcl flow/place_repair.tcl flow/scan_stitch.tcl flow/spare_cells.tcl scripts/plan_macros.tcl)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place_gp.sum $(RESULTS)/2_floorplan.odb
	@rm -f $(RESULTS)/3_* $(LOGS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_views,3_3_place_gp,0)

$(STAMPS)/place_dp.sum: $(STAMPS)/place_gp.sum FORCE
	$(call update_stamp,cat $(STAMPS)/place_gp.sum)

$(RESULTS)/3_6_place_repair_timing.odb: $(STAMPS)/place_dp.sum $(RESULTS)/3_3_place_gp.odb
	@rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_6_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call stage_views,3_5_place_dp,1)
	$(call stage_views,3_6_place_repair_timing,1)

floorplan: $(RESULTS)/2_floorplan.odb

# Checks on the placed design and on the flow's own logs. The floorplan
# sizes the core for 53% in the final layout, so earlier stages may lie up
# to the reserve below it. Lockup latches, timing-driven placement and
# repair add cells, by up to the allowance given here for each stage.
UTILIZATION_RESERVE := 2.5
GROWTH_2_floorplan := 1.0
GROWTH_3_3_place_gp := 3.0
GROWTH_3_5_place_dp := 6.0
GROWTH_3_6_place_repair_timing := 6.0
CHAINS_2_floorplan := 0
LEGAL_3_5_place_dp := 1
LEGAL_3_6_place_repair_timing := 1

# $(call check_floorplan,DEF,placement settings,growth,chains required,cells legal)
check_floorplan = LEF_FILES="$(LEFS)" DEF_FILE=$(1) PLACE_SETTINGS=$(2) UTILIZATION_GROWTH=$(3) UTILIZATION_RESERVE=$(UTILIZATION_RESERVE) \
  REQUIRE_CHAINS=$(4) CELLS_LEGAL=$(5) $(OPENROAD) -exit -no_init -threads $(SIDE_THREADS) scripts/check_floorplan.tcl

check-floorplan-%: $(RESULTS)/%.odb
	$(call check_floorplan,$(RESULTS)/$*.def,flow/place.mk,$(GROWTH_$*),$(or $(CHAINS_$*),1),$(or $(LEGAL_$*),0)) \
	  | tee $(REPORTS)/$*_floorplan_check.rpt | grep "^check_floorplan"

# The floorplan check must fail on a cell in the PLL halo and on signals
# allowed above Metal5
BAD_DIR := $(BUILD)/check_floorplan_cases
PLACED_DEF := $(RESULTS)/3_6_place_repair_timing.def

test-check-floorplan: $(RESULTS)/3_6_place_repair_timing.odb
	@mkdir -p $(BAD_DIR)
	LEF_FILES="$(LEFS)" DEF_FILE=$(PLACED_DEF) BAD_DEF_FILE=$(BAD_DIR)/halo.def \
	  $(OPENROAD) -exit -no_init tests/cases/halo_intruder.tcl > $(BAD_DIR)/halo_case.log 2>&1
	@echo "test-check-floorplan: a cell in the PLL halo"
	@if $(call check_floorplan,$(BAD_DIR)/halo.def,flow/place.mk,6.0,1,1) > $(BAD_DIR)/halo.log 2>&1; then \
	  echo "test-check-floorplan: the check passed a cell in the halo"; exit 1; fi
	@grep "FAIL" $(BAD_DIR)/halo.log
	@echo "test-check-floorplan: signals allowed on TopMetal1"
	@if $(call check_floorplan,$(PLACED_DEF),tests/cases/place_wrong_layers.mk,6.0,1,1) > $(BAD_DIR)/layers.log 2>&1; then \
	  echo "test-check-floorplan: the check passed signals above Metal5"; exit 1; fi
	@grep "FAIL" $(BAD_DIR)/layers.log

# The floorplan check must fail on a die or core other than the frozen
# outline, on the placement that CI builds
test-check-outline: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BAD_DIR)
	LEF_FILES="$(LEFS)" DEF_FILE=$(RESULTS)/3_3_place_gp.def BAD_DEF_FILE=$(BAD_DIR)/outline.def \
	  $(OPENROAD) -exit -no_init tests/cases/moved_outline.tcl > $(BAD_DIR)/outline_case.log 2>&1
	@echo "test-check-outline: a die one row taller and a core one row shorter"
	@if $(call check_floorplan,$(BAD_DIR)/outline.def,flow/place.mk,$(GROWTH_3_3_place_gp),1,0) > $(BAD_DIR)/outline.log 2>&1; then \
	  echo "test-check-outline: the check passed a moved outline"; exit 1; fi
	@grep "FAIL die" $(BAD_DIR)/outline.log
	@grep "FAIL core" $(BAD_DIR)/outline.log

# The floorplan check must fail on a lost spare flop and a floating spare input
test-check-spares: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BAD_DIR)
	LEF_FILES="$(LEFS)" DEF_FILE=$(RESULTS)/3_3_place_gp.def BAD_DEF_FILE=$(BAD_DIR)/spares.def \
	  $(OPENROAD) -exit -no_init tests/cases/lost_spares.tcl > $(BAD_DIR)/spares_case.log 2>&1
	@echo "test-check-spares: spare_g00_sdff_0 removed, spare_g01_nand2_0/A floating"
	@if $(call check_floorplan,$(BAD_DIR)/spares.def,flow/place.mk,$(GROWTH_3_3_place_gp),1,0) > $(BAD_DIR)/spares.log 2>&1; then \
	  echo "test-check-spares: the check passed a lost spare flop and a floating spare input"; exit 1; fi
	@grep "FAIL spares: group g00 holds 0 sdff spares" $(BAD_DIR)/spares.log
	@grep "FAIL spares: spare_g01_nand2_0/A is not tied" $(BAD_DIR)/spares.log

# Placement density by floorplan region after global placement (design
# review finding 12). A region at most 65% full after global placement
# reaches at most 72% after the plan's 10.5% growth to the final layout,
# below the 74% that the finding showed to be too full.
REGION_DENSITY_LIMIT := 0.65

# $(call region_density,DEF,limit)
region_density = LEF_FILES="$(LEFS)" DEF_FILE=$(1) REGION_DENSITY_LIMIT=$(2) \
  $(OPENROAD) -exit -no_init -threads $(SIDE_THREADS) scripts/region_density.tcl

region-density-%: $(RESULTS)/%.odb
	@$(call region_density,$(RESULTS)/$*.def,$(REGION_DENSITY_LIMIT)) \
	  | tee $(REPORTS)/$*_region_density.rpt | grep "^region_density"

# The region check must fail on a placement that crowds the east band
test-region-density: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BAD_DIR)
	LEF_FILES="$(LEFS)" DEF_FILE=$(RESULTS)/3_3_place_gp.def BAD_DEF_FILE=$(BAD_DIR)/crowded.def \
	  $(OPENROAD) -exit -no_init tests/cases/crowd_east_band.tcl > $(BAD_DIR)/crowd_case.log 2>&1
	@echo "test-region-density: every cell below the box-sum stack moved into the east band"
	@if $(call region_density,$(BAD_DIR)/crowded.def,$(REGION_DENSITY_LIMIT)) > $(BAD_DIR)/crowded.log 2>&1; then \
	  echo "test-region-density: the check passed a crowded east band"; exit 1; fi
	@grep "FAIL" $(BAD_DIR)/crowded.log

place: $(RESULTS)/3_6_place_repair_timing.odb
	@status=0; \
	$(call check_flow_logs,3_3_place_gp 3_5_place_dp 3_6_place_repair_timing) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-3_6_place_repair_timing || status=1; \
	exit $$status

ci-place: $(RESULTS)/3_3_place_gp.odb
	@status=0; \
	$(call check_flow_logs,3_3_place_gp) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-3_3_place_gp || status=1; \
	$(MAKE) --no-print-directory region-density-3_3_place_gp || status=1; \
	exit $$status

# Equivalence of the last netlist of the CI flow against the RTL
EQ_DIR := $(CURDIR)/$(BUILD)/equivalence
EQ_STAGE := 3_3_place_gp
REF_LIBS := $(filter-out %/baotou_pll_slow.lib,$(SLOW_LIBS))
EQ_LIBS := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib %/sg13g2_io_dummy.lib,$(REF_LIBS))

equivalence: $(RESULTS)/$(EQ_STAGE).odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	ODB_FILE=$(RESULTS)/$(EQ_STAGE).odb VERILOG_FILE=$(EQ_DIR)/in/layout.v \
	  $(call pnr_script,flow/write_netlist.tcl) > $(EQ_DIR)/netlist.log 2>&1
	$(call equiv_reference,$(RTL_LIST),baotou,$(EQ_DIR)/in/ref.v,$(REF_LIBS),baotou_pll) > $(EQ_DIR)/reference.log 2>&1
	$(call equiv_prepare,$(EQ_DIR),$(EQ_LIBS),stages)
	$(call equiv_run,$(EQ_DIR)) > $(EQ_DIR)/run.log 2>&1 || { tail -5 $(EQ_DIR)/run.log; exit 1; }
	@$(call equiv_passed,$(EQ_DIR)) || { echo "equivalence: no proof of equivalence in $(EQ_DIR)/run.log"; exit 1; }

# Equivalence with release 1.1's function (design review finding 18). The
# checker reads no RTL on the candidate side, so the proof goes through this
# RTL's synthesized netlist: release 1.1's RTL against that netlist here, and
# the netlist against this RTL in make equivalence. Release 1.1's RTL is the
# folded one of commit 9a7bd11, taken from the history, with the one change
# of function that release 2.0 makes, the settings copy at a pipeline reset
# release, applied from a patch. Synthesis's stages lead from this RTL, not
# release 1.1's, so the search runs without them.
RELEASE_1_1_RTL := 9a7bd11
RELEASE_1_1_PATCH := scripts/release_1.1_settings_copy.patch
EQ_RELEASE_DIR := $(CURDIR)/$(BUILD)/equivalence_release_1.1

equivalence-release: $(NETLIST) $(RELEASE_1_1_PATCH)
	@rm -rf $(EQ_RELEASE_DIR) && mkdir -p $(EQ_RELEASE_DIR)/in $(EQ_RELEASE_DIR)/src
	git archive $(RELEASE_1_1_RTL) rtl design.json | tar -x -C $(EQ_RELEASE_DIR)/src
	patch -d $(EQ_RELEASE_DIR)/src -p1 --forward --no-backup-if-mismatch < $(RELEASE_1_1_PATCH)
	python3 -c 'import json,sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(EQ_RELEASE_DIR)/src/design.json $(EQ_RELEASE_DIR)/src > $(EQ_RELEASE_DIR)/files.f
	cp $(NETLIST) $(EQ_RELEASE_DIR)/in/layout.v
	$(call equiv_reference,$(EQ_RELEASE_DIR)/files.f,baotou,$(EQ_RELEASE_DIR)/in/ref.v,$(REF_LIBS),baotou_pll) > $(EQ_RELEASE_DIR)/reference.log 2>&1
	$(call equiv_prepare,$(EQ_RELEASE_DIR),$(EQ_LIBS),)
	$(call equiv_run,$(EQ_RELEASE_DIR)) > $(EQ_RELEASE_DIR)/run.log 2>&1 || { tail -5 $(EQ_RELEASE_DIR)/run.log; exit 1; }
	@$(call equiv_passed,$(EQ_RELEASE_DIR)) || { echo "equivalence-release: no proof against release 1.1's RTL in $(EQ_RELEASE_DIR)/run.log"; exit 1; }
	@echo "equivalence-release: release 1.1's RTL ($(RELEASE_1_1_RTL)) with $(RELEASE_1_1_PATCH) proved equal to $(NETLIST) in mode func"

# Sign-off's early check of constraints on the placed design
EARLY_STAGE ?= 3_6_place_repair_timing

early: $(RESULTS)/$(EARLY_STAGE).odb
	signoff run signoff/baotou.toml --early $(RESULTS)/$(EARLY_STAGE).def --out $(BUILD)/signoff/early

# Picture of the final layout
picture: doc/layout.png

doc/layout.png: $(RESULTS)/6_final.odb flow/picture.tcl
	LEF_FILES="$(LEFS)" DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(REPORTS)/layout.png IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(REPORTS)/layout.png -colors 16 -strip $@
	@ls -l $@

# Model self-checks and unit runners, as unittest tests
.PHONY: unit
unit:
	python3 -m unittest -v tests/test_checks.py

# Continuous integration: the sign-off command's fast checks, placement
# through global placement with its checks, equivalence with this RTL and
# with release 1.1's, the early check,
# the region density, outline and spares cases, the antenna case, then the
# model self-checks and unit runners. Every step runs after a failure too,
# and the last line counts the steps that passed.
ci:
	@passed=0; total=0; failed=""; \
	run_step() { \
	  name=$$1; shift; total=$$((total + 1)); echo "ci: $$name: $$*"; \
	  if "$$@"; then passed=$$((passed + 1)); else failed="$$failed $$name"; echo "ci: $$name FAILED"; fi; \
	}; \
	run_step sign-off signoff run signoff/baotou.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci; \
	run_step placement $(MAKE) --no-print-directory ci-place; \
	if [ -f $(RESULTS)/3_3_place_gp.odb ]; then \
	  run_step equivalence $(MAKE) --no-print-directory equivalence; \
	  run_step equivalence-release $(MAKE) --no-print-directory equivalence-release; \
	  run_step early $(MAKE) --no-print-directory early EARLY_STAGE=3_3_place_gp; \
	  run_step region-density-case $(MAKE) --no-print-directory test-region-density; \
	  run_step outline-case $(MAKE) --no-print-directory test-check-outline; \
	  run_step spares-case $(MAKE) --no-print-directory test-check-spares; \
	else \
	  total=$$((total + 6)); failed="$$failed equivalence equivalence-release early region-density-case outline-case spares-case"; \
	  echo "ci: equivalence, equivalence-release, early and the region density, outline and spares cases not run, because placement left no database"; \
	fi; \
	run_step antenna-case $(MAKE) --no-print-directory test-antenna; \
	run_step unit $(MAKE) --no-print-directory unit; \
	echo "ci: $$passed of $$total checks passed$${failed:+, failed:$$failed}"; \
	test $$passed -eq $$total

# Clock trees
$(STAMPS)/cts.sum: $(STAMPS)/place_dp.sum FORCE
	$(call update_stamp,cat $(STAMPS)/place_dp.sum; sha256sum flow/cts.mk flow/post_cts.tcl flow/shift_hold.tcl constraints/shift.sdc; echo "$(CTS_TOOL_ARGS)")

# Hold in scan shift is repaired after the functional repair, on the tree
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum $(RESULTS)/3_6_place_repair_timing.odb flow/shift_hold.tcl
	@rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_*
	$(ORFS) do-cts
	ODB_FILE=$(RESULTS)/4_1_cts.odb OUTPUT_ODB_FILE=$(RESULTS)/4_cts.odb SHIFT_SDC=$(abspath constraints/shift.sdc) \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" DONT_USE_CELLS="$$(grep -v '^#' flow/dont_use.txt)" \
	  HOLD_SLACK_MARGIN=0.1 $(call pnr_script,flow/shift_hold.tcl) > $(LOGS)/4_2_shift_hold.log 2>&1 \
	  || { tail -5 $(LOGS)/4_2_shift_hold.log; exit 1; }
	@grep -h "^shift_hold:" $(LOGS)/4_2_shift_hold.log
	$(call stage_views,4_1_cts,1,placement)

cts: $(RESULTS)/4_cts.odb
	@$(call check_flow_logs,4_1_cts)

# Global routing, with repair on its parasitics and antenna repair
$(STAMPS)/grt.sum: $(STAMPS)/cts.sum FORCE
	$(call update_stamp,cat $(STAMPS)/cts.sum; sha256sum flow/route.mk $(wildcard flow/pre_grt.tcl flow/post_grt.tcl))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum $(RESULTS)/4_cts.odb
	@rm -f $(RESULTS)/5_* $(LOGS)/5_* $(REPORTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-grt
	$(call stage_views,5_1_grt,1,global_routing)

grt: $(RESULTS)/5_1_grt.odb
	@$(call check_flow_logs,5_1_grt)

# Detailed routing, the ECO on the routed database and fill cells. The ECO
# times the extracted wires with sign-off's corner scaling of their
# capacitance and repairs what the global route's estimate missed: clock
# slew at the typical corner, within 0.135 ns against sign-off's 0.15 ns,
# slew on nets that detailed routing detoured, setup, hold on the pad
# inputs and the remaining hold. The slew and capacitance margins of 40%
# cover the metal fill, which adds up to half again to the capacitance of
# a long net: at 15% a long net from a single-drive gate came within the
# limit before fill and lost 0.94 ns with it. At the slow corner the
# timing also takes the fill's share of the capacitance, 15% at nominal
# (92.6 pF on 623.3 pF), which cost the enables of the lane stages' clock
# gates and the box sums up to 0.39 ns, and setup is repaired with 0.1 ns
# of margin on top.
ECO_SETTINGS := ECO_SLEW_MARGIN=40 ECO_CAP_MARGIN=40 ECO_FILL_SCALE=1.15 ECO_SETUP_MARGIN=0.1 ECO_PORT_HOLD_MARGIN=0.2 \
  ECO_PORT_HOLD_CELL=sg13g2_dlygate4sd3_1 HOLD_SLACK_MARGIN=0.1 ECO_CLOCK_SLEW=0.135 ECO_CLOCK_BUFFER=sg13g2_buf_8

# Sign-off's capacitance factors at the slow and fast corners, which
# fill_timing.mk gives; expanded when the ECO runs
ECO_CAP_SCALES = $(FILL_SCALE_slow_1p08V_125C) $(FILL_SCALE_fast_1p32V_m40C)

# Typical views, at which sign-off bounds the clock slew to 150 ps. The
# corner and filler pads have only the dummy view. It is read ahead of the
# kit's typical one, since the delays of a cell in both come from the last.
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_dummy.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) \
  $(PLL_DIR)/baotou_pll_typ.lib

# The ECO runs once in each mode: scan shift paths between domains pass
# lockup latches, and their hold at the fast corner can also fall short once
# the wires are routed.
SHIFT_SDC := constraints/shift.sdc

# $(call eco_run,database in,database out,constraints,log,label of its lines)
define eco_run
	ODB_FILE=$(1) OUTPUT_ODB_FILE=$(2) SDC_FILE=$(abspath $(3)) \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TYP_LIB_FILES="$(TYP_LIBS)" \
	  DONT_USE_CELLS="$$(grep -v '^#' flow/dont_use.txt)" \
	  FLOW_DIR=$(CURDIR)/flow ECO_CAP_SCALES="$(ECO_CAP_SCALES)" $(ECO_SETTINGS) $(call pnr_script,flow/eco.tcl) > $(4) 2>&1 \
	  || { tail -5 $(4); exit 1; }
	@grep -h "^eco:" $(4) | grep -v "delay cell before" | sed "s/^eco:/$(5):/"
endef

$(STAMPS)/route.sum: $(STAMPS)/grt.sum FORCE
	$(call update_stamp,cat $(STAMPS)/grt.sum; sha256sum flow/eco.tcl $(SHIFT_SDC) $(TYP_LIBS); echo "$(ECO_SETTINGS) ECO_CAP_SCALES=$(ECO_CAP_SCALES)")

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum $(RESULTS)/5_1_grt.odb
	@rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb
	$(call eco_run,$(RESULTS)/5_2_route_pre_eco.odb,$(RESULTS)/5_2_route_func_eco.odb,$(FUNC_SDC),$(LOGS)/5_2_eco.log,eco)
	$(call eco_run,$(RESULTS)/5_2_route_func_eco.odb,$(RESULTS)/5_2_route.odb,$(SHIFT_SDC),$(LOGS)/5_2_eco_shift.log,eco$(comma) shift)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_views,5_route,1,extract)

route: $(RESULTS)/5_route.odb
	@$(call check_flow_logs,5_route)

# Final database, report and merged GDS
# PLL placeholder layout for the GDS merge
PLL_GDS := $(CURDIR)/$(BUILD)/pll/baotou_pll.gds

$(PLL_GDS): pll/make_gds.py pll/baotou_pll.lef
	@mkdir -p $(@D)
	$(PYTHON_EXE) pll/make_gds.py $@

# The flow's own final report is left without extraction: the pad nets
# join their bond pads by abutment, which its extractor refuses as opens.
# Sign-off extracts the final layout itself.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(PLL_GDS)
	@rm -f $(RESULTS)/6_*
	$(ORFS) do-finish RCX_RULES=
	$(ORFS) do-gds

final: $(RESULTS)/6_final.odb

# Seal ring, fill and density
include flow/finish.mk

# Timing with the metal fill
include fill_timing.mk

# Sign-off of the sealed, filled layout. The steps that read nothing of the
# sign-off run go beside it: the equivalence of the final netlist with the
# RTL, the kit's antenna deck, the fill's effect on timing and the PLL views
# against the datasheet. The steps that read its output follow it: the own
# checks, the spare cells, the PLL pin table, the pad slack table and the
# hand-off views. Every step runs, and any failing fails the target. make
# release runs the sign-off command with its release bars, which compare the
# figures with runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/baotou
SIGNOFF_LOGS := $(BUILD)/signoff/steps
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS :=
BESIDE_STEPS := equivalence-final antenna fill-timing pll-views
AFTER_STEPS := own-checks spares-final pin-compat-release gate-slack pll-doc pad-slack views
# The run that the generated tables of the pad list and the PLL page name.
# Set it once, because make expands an exported variable anew for every
# command, which would run git for each.
ifeq ($(origin RUN),undefined)
RUN := the build of commit $(shell git rev-parse --short HEAD)
endif
export RUN
# The steps take the layout as built, so that side runs never redo its stamps at once
STEP_MAKE = $(MAKE) --no-print-directory -o $(RESULTS)/6_final.odb -o $(FINISH_DIR)/baotou.gds

.PHONY: release equivalence-final own-checks

# The final netlist against the RTL, in two proofs whose claims chain: the
# netlist after global placement against the RTL (make equivalence, in a
# folder of its own), and the final netlist against that netlist. The
# placement repair and the later stages size, buffer and add cells, and the
# checker left the final netlist against the RTL undecided at its budget
# (run r23), while the final netlist against the placed one is decided in
# seconds.
EQ_FINAL_PLACED_DIR := $(CURDIR)/$(BUILD)/equivalence_final_placed
EQ_FINAL_DIR := $(CURDIR)/$(BUILD)/equivalence_final

equivalence-final: $(RESULTS)/6_final.odb $(RESULTS)/$(EQ_STAGE).odb
	@$(MAKE) --no-print-directory equivalence EQ_DIR=$(EQ_FINAL_PLACED_DIR)
	@rm -rf $(EQ_FINAL_DIR) && mkdir -p $(EQ_FINAL_DIR)/in
	cp $(EQ_FINAL_PLACED_DIR)/in/layout.v $(EQ_FINAL_DIR)/in/ref.v
	cp $(EQ_FINAL_PLACED_DIR)/in/ref.v.boxes $(EQ_FINAL_DIR)/in/ref.v.boxes
	ODB_FILE=$(RESULTS)/6_final.odb VERILOG_FILE=$(EQ_FINAL_DIR)/in/layout.v \
	  $(call pnr_script,flow/write_netlist.tcl) > $(EQ_FINAL_DIR)/netlist.log 2>&1
	$(call equiv_prepare,$(EQ_FINAL_DIR),$(EQ_LIBS),)
	$(call equiv_run,$(EQ_FINAL_DIR)) > $(EQ_FINAL_DIR)/run.log 2>&1 || { tail -5 $(EQ_FINAL_DIR)/run.log; exit 1; }
	@$(call equiv_passed,$(EQ_FINAL_DIR)) || { echo "equivalence-final: no proof of the final netlist against the placed one in $(EQ_FINAL_DIR)/run.log"; exit 1; }
	@echo "equivalence-final: the netlist of $(EQ_STAGE) proved equal to the RTL, and the final netlist to that netlist, in mode func"

own-checks: $(RESULTS)/6_final.odb
	scripts/own_checks.sh $(RESULTS)/6_final.def $(SIGNOFF_OUT)/layout/final.v $(SIGNOFF_OUT)

# A level's sign-off with its steps; every line it prints names the level.
# Each step's exit status is kept, so that a failing step stops no other
# (the recipe shell runs with -e):
# $(call signoff_lane,configuration,output,step logs,beside steps,after steps,sign-off arguments)
define signoff_lane
	@rm -rf $(3) && mkdir -p $(3)
	@status=0; level=$$(basename $(1) .toml); \
	for step in $(4); do \
	  echo "$$level: $$step beside the sign-off command, log in $(3)/$$step.log"; \
	  { result=0; $(STEP_MAKE) $$step > $(3)/$$step.log 2>&1 || result=$$?; echo $$result > $(3)/$$step.status; } & \
	done; \
	signoff run $(1) -D build=$(BUILD) --out $(2) $(6) 2>&1 | sed -u "s/^/$$level: /" || status=1; \
	for step in $(5); do \
	  echo "$$level: $$step, log in $(3)/$$step.log"; \
	  result=0; $(STEP_MAKE) $$step > $(3)/$$step.log 2>&1 || result=$$?; echo $$result > $(3)/$$step.status; \
	done; \
	wait; \
	for step in $(4) $(5); do \
	  result=$$(cat $(3)/$$step.status 2>/dev/null || echo none); \
	  if [ "$$result" = 0 ]; then echo "$$level: $$step PASS"; \
	  else echo "$$level: $$step FAIL (exit $$result)"; tail -5 $(3)/$$step.log | sed "s/^/$$level: /"; status=1; fi; \
	done; \
	exit $$status
endef

signoff release: $(RESULTS)/6_final.odb $(FINISH_DIR)/baotou.gds
	$(call signoff_lane,signoff/baotou.toml,$(SIGNOFF_OUT),$(SIGNOFF_LOGS),$(BESIDE_STEPS),$(AFTER_STEPS),$(if $(filter release,$@),--release) $(SIGNOFF_ARGS))

# Releases 1.0 and 1.1 rebuilt from their own commits, each in a worktree
# under build/releases, with their final DEFs held to the digests in
# runs/release_digests.sha256: make rebuild-release REL=1.0
.PHONY: rebuild-release

rebuild-release:
	@test -n "$(REL)" || { echo "rebuild-release: give REL=1.0 or REL=1.1"; exit 1; }
	scripts/rebuild_release.sh $(REL)

# Pads, macros and PLL held to release 1.1's layout, rebuilt from its commit
.PHONY: pin-compat-release
pin-compat-release:
	@$(MAKE) --no-print-directory rebuild-release REL=1.1
	@$(MAKE) --no-print-directory pin-compat

# Pad list and PLL view tables, and their cases
include pads.mk
include pll.mk

# Hand-off views
include views.mk
include spares.mk
include pin_compat.mk
include power.mk
include clock_gates.mk
