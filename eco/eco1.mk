# ECO 1 on release 1.0: PLL_CFG write guard and revision ID, in metal alone

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DESIGN := $(ECO1)/design.json
ECO1_PATCHES := eco/reg_file.patch $(wildcard eco/testbench.patch eco/documents.patch)
ECO1_COPIED := rtl tb doc design.json

.PHONY: eco1-sources eco1-synth eco1-layout eco1-final eco1-finish

# Patched copy of the sources, with a design description that names it
$(STAMPS)/eco1_sources.sum: FORCE
	$(call update_stamp,sha256sum $(ECO1_PATCHES) scripts/apply_patch.sh scripts/eco_design.py $$(find $(ECO1_COPIED) -type f | sort))

$(ECO1_DESIGN): $(STAMPS)/eco1_sources.sum
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch_file in $(ECO1_PATCHES); do scripts/apply_patch.sh $$patch_file $(ECO1_SRC) || exit 1; done
	python3 scripts/eco_design.py --design $(ECO1_SRC)/design.json --sources $(ECO1_SRC) --output $@

eco1-sources: $(ECO1_DESIGN)

# Synthesis of the patched RTL, for the equivalence of the ECO's netlist
ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/baotou.v

$(ECO1_SYNTH)/files.f: $(ECO1_DESIGN)
	@mkdir -p $(@D)
	@python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/eco1_synth.sum: $(ECO1_SYNTH)/files.f FORCE
	$(call update_stamp,cat $(ECO1_SYNTH)/files.f; sha256sum $$(cat $(ECO1_SYNTH)/files.f) $(FUNC_SDC) $(SLOW_LIBS) $(LEFS) tools/synth.tcl tools/tools.mk flow/dont_use.txt)

$(ECO1_NETLIST): $(STAMPS)/eco1_synth.sum
	@echo "synth: building the ECO 1 netlist from $(ECO1_SYNTH)/files.f"
	@rm -rf $(ECO1_SYNTH)/stages
	$(call synthesize,$(ECO1_SYNTH)/files.f,baotou,$(FUNC_SDC),$(ECO1_SYNTH),$(SLOW_LIBS),$(LEFS)) > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	@$(call synth_summary,$(ECO1_SYNTH))

eco1-synth: $(ECO1_NETLIST)

# The ECO on release 1.0's final database: spare gates connected, touched
# nets routed again, nothing placed. The spares it takes must be those of
# eco/eco1_spares.tsv, the record of the change.
ECO1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/baotou/eco1
ECO1_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/baotou/eco1
ORFS_ECO1 = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco1,$(ORFS))

$(STAMPS)/eco1_layout.sum: FORCE
	$(call update_stamp,sha256sum $(RESULTS)/6_final.def $(RESULTS)/6_final.sdc eco/eco1.tcl eco/eco1_spares.tsv)

$(ECO1_RESULTS)/6_1_fill.odb: $(STAMPS)/eco1_layout.sum $(RESULTS)/6_final.odb
	@rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) && mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1)
	ODB_FILE=$(RESULTS)/6_final.odb OUTPUT_ODB_FILE=$@ SDC_FILE=$(abspath $(FUNC_SDC)) \
	  SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" FLOW_DIR=$(CURDIR)/flow \
	  SPARES_FILE=$(ECO1)/spares.tsv EDITS_FILE=$(ECO1)/edits.tsv \
	  $(call pnr_script,eco/eco1.tcl) > $(ECO1_LOGS)/6_0_eco1.log 2>&1 \
	  || { rm -f $@; tail -5 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }
	@grep -h "^eco1:" $(ECO1_LOGS)/6_0_eco1.log
	@cmp -s $(ECO1)/spares.tsv eco/eco1_spares.tsv \
	  || { rm -f $@; echo "eco1: the spares taken differ from eco/eco1_spares.tsv"; diff $(ECO1)/spares.tsv eco/eco1_spares.tsv; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc

eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb

# Final database, report and merged GDS of the ECO revision
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb $(PLL_GDS)
	@rm -f $(ECO1_RESULTS)/6_final.*
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS_ECO1) do-6_report RCX_RULES=
	$(ORFS_ECO1) do-gds

eco1-final: $(ECO1_RESULTS)/6_final.odb

# Seal ring and fill, as for release 1.0
ECO1_FINISH := $(ECO1)/finish

$(ECO1_FINISH)/baotou.gds: $(ECO1_RESULTS)/6_final.odb flow/finish.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish.py --gds $(ECO1_RESULTS)/6_final.gds --def $(ECO1_RESULTS)/6_final.def --output $@ \
	  --threads $(FINISH_THREADS) 2>&1 | tee $(ECO1_FINISH)/finish.log

eco1-finish: $(ECO1_FINISH)/baotou.gds

# Sign-off steps of the ECO revision, beside and after its sign-off run
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/baotou_eco1
ECO1_SIGNOFF_LOGS := $(BUILD)/signoff/steps_eco1
ECO1_BESIDE_STEPS := eco1-equivalence-final eco1-antenna eco1-fill-timing eco1-old-bench
ECO1_AFTER_STEPS := eco1-own-checks spares-final-eco1 views eco1-pad-slack

.PHONY: test-eco1-old-bench eco1-equivalence-final eco1-antenna eco1-fill-timing eco1-old-bench eco1-own-checks eco1-pad-slack

# The final netlist against the patched RTL, guided by its synthesis. The
# steps are those of make equivalence, with the ECO's netlist and RTL.
ECO1_EQ_DIR := $(CURDIR)/$(ECO1)/equivalence_final

eco1-equivalence-final: SYNTH_DIR := $(ECO1_SYNTH)
eco1-equivalence-final: $(ECO1_RESULTS)/6_final.odb $(ECO1_NETLIST)
	@rm -rf $(ECO1_EQ_DIR) && mkdir -p $(ECO1_EQ_DIR)/in
	ODB_FILE=$(ECO1_RESULTS)/6_final.odb VERILOG_FILE=$(ECO1_EQ_DIR)/in/layout.v \
	  $(call pnr_script,flow/write_netlist.tcl) > $(ECO1_EQ_DIR)/netlist.log 2>&1
	$(call equiv_reference,$(ECO1_SYNTH)/files.f,baotou,$(ECO1_EQ_DIR)/in/ref.v,$(REF_LIBS),baotou_pll) > $(ECO1_EQ_DIR)/reference.log 2>&1
	$(call equiv_prepare,$(ECO1_EQ_DIR),$(EQ_LIBS))
	$(call equiv_run,$(ECO1_EQ_DIR)) > $(ECO1_EQ_DIR)/run.log 2>&1 || { tail -5 $(ECO1_EQ_DIR)/run.log; exit 1; }
	@$(call equiv_passed,$(ECO1_EQ_DIR)) || { echo "eco1-equivalence-final: no proof of equivalence in $(ECO1_EQ_DIR)/run.log"; exit 1; }

eco1-antenna: $(ECO1_FINISH)/baotou.gds
	$(call antenna_decks,$<,baotou,$(ECO1)/antenna)

eco1-fill-timing: $(ECO1_FINISH)/baotou.gds
	@$(MAKE) --no-print-directory fill-timing FILL_DEF=$(ECO1_RESULTS)/6_final.def \
	  FILL_GDS=$(abspath $(ECO1_FINISH)/baotou.gds) FILL_TIMING_DIR=$(ECO1)/fill_timing

eco1-own-checks: $(ECO1_RESULTS)/6_final.odb $(ECO1_DESIGN)
	SCRIPTS_OUT=$(ECO1)/scripts XCHECK_OUT=$(ECO1)/xcheck DESIGN_JSON=$(ECO1_DESIGN) SCAN_CHAINS=$(RESULTS)/scan_chains.txt \
	  scripts/own_checks.sh $(ECO1_RESULTS)/6_final.def $(ECO1_SIGNOFF_OUT)/layout/final.v $(ECO1_SIGNOFF_OUT)

eco1-pad-slack:
	@$(MAKE) --no-print-directory pad-slack SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) PAD_SLACK_WORK=$(ECO1)/pad_slack

# Release 1.0's testbench on the ECO's two netlists must fail, and only
# where it meets the new rules: in the checks of the ID and of a refused
# PLL_CFG write
ECO1_OLD_BENCH := $(ECO1)/old_bench

eco1-old-bench: $(ECO1_RESULTS)/6_final.odb $(ECO1_NETLIST)
	@rm -rf $(ECO1_OLD_BENCH) && mkdir -p $(ECO1_OLD_BENCH)
	@if signoff run signoff/baotou_eco1.toml -D build=$(BUILD) -D design=design.json --only gatesim \
	  --out $(ECO1_OLD_BENCH)/signoff > $(ECO1_OLD_BENCH)/signoff.log 2>&1; then \
	  cat $(ECO1_OLD_BENCH)/signoff.log; echo "eco1-old-bench: release 1.0's testbench passed on the ECO's netlists"; exit 1; fi
	python3 scripts/old_bench_failures.py --report $(ECO1_OLD_BENCH)/signoff/report.json --expected eco/eco1_old_bench.txt

# The failure check must fail on a run that fails for another reason
test-eco1-old-bench:
	@echo "test-eco1-old-bench: run test=edges failing on a pixel on the final netlist"
	@if python3 scripts/old_bench_failures.py --report tests/cases/old_bench/edges_fail.json \
	  --expected eco/eco1_old_bench.txt > $(BUILD)/old_bench_case.log 2>&1; then \
	  cat $(BUILD)/old_bench_case.log; echo "test-eco1-old-bench: the check passed it"; exit 1; fi
	@grep "FAIL final test=edges failed, but must pass" $(BUILD)/old_bench_case.log
