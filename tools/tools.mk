# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Synthesis: $(call synthesize,file list,top,sdc,output folder,libraries,lefs)
synthesize = $(GATESYN) --run-record $(4)/run.json tools/synth.tcl \
  files $(1) top $(2) sdc $(3) out_dir $(4) threads $(SIDE_THREADS) \
  libs "$(5)" lef "$(6)" dont_use flow/dont_use.txt

# Synthesis for a count by unit, with the units kept apart. Constraints that
# name cells of the flat netlist find nothing there and stay warnings:
# $(call synthesize_apart,file list,top,sdc,output folder,libraries,lefs,units)
synthesize_apart = $(GATESYN) tools/synth.tcl \
  files $(1) top $(2) sdc $(3) out_dir $(4) threads $(SIDE_THREADS) \
  libs "$(5)" lef "$(6)" dont_use flow/dont_use.txt keep "$(7)"

# Cells and area of each module kept apart: $(call synth_module_counts,output folder)
synth_module_counts = awk '/^=== /{module = $$2} / cells$$/{printf "%-28s %7d %12.0f\n", module, $$1, $$2}' $(1)/cells.rpt

# The synthesis summary line of a run's log: $(call synth_summary,output folder)
synth_summary = grep -h "FLOW-040" $(1)/synth.log

# Place and route: the stock flow runs on the router given as its OpenROAD
PNR_EXE = $(LAYPNR)

# Read the router's logs of the given stages: $(call check_flow_logs,stages)
check_flow_logs = python3 tools/check_flow.py $(LOGS) $(REPORTS) $(1)

# A script on a saved database of the router: $(call pnr_script,script)
pnr_script = $(LAYPNR) -exit -no_init -threads $(SIDE_THREADS) $(1)

# Reference for equivalence: $(call equiv_reference,file list,top,output,libraries,black boxes)
equiv_reference = $(GATESYN) ref --top $(2) $(foreach lib,$(4),--lib $(lib)) \
  $(foreach box,$(5),--blackbox $(box)) -o $(3) --findings $(3).findings \
  --threads $(SIDE_THREADS) -f $(1)

# Equivalence inputs in a folder. With 'stages' as the third argument, the
# stages of synthesis guide the search, and each needs the PLL box and the
# pad models, which it does not define. They lead from this RTL to its
# netlist, so they serve only a proof against this RTL; a proof against
# another RTL, or of one netlist against another, runs without them:
# $(call equiv_prepare,folder,libraries,stages or empty)
define equiv_prepare
	cp tools/eqcheck_pads.v $(1)/in/pads.v
	$(if $(3),cp -r $(SYNTH_DIR)/stages $(1)/in/stages)
	$(if $(3),for stage in $(1)/in/stages/*.v; do cat $(1)/in/ref.v.boxes $(1)/in/pads.v >> $$stage; done)
	sed -e "s|@LIBERTY@|$(foreach lib,$(2),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(SIDE_THREADS)|; s|@HINTS@|$(if $(3),'in/stages')|" tools/eqcheck.yaml > $(1)/job.yaml
endef

# Equivalence, run in the real folder of the job with its inputs one below:
# $(call equiv_run,folder)
equiv_run = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml

# The equivalence run passes only on a proved verdict, never on an undecided one:
# $(call equiv_passed,folder)
equiv_passed = grep -h "Verdict: EQUIVALENT" $(1)/run.log

# Clock tree options of the router's own: a skew bound with room under the
# plan's 0.6 ns for routing and the corners, and a clock-pin slew aim at the
# slow corner. The libraries' own aim of 84 ps held most leaves to four
# sinks or fewer. An aim of 180 ps gave clock pins of up to 183 ps at the
# typical corner, over its limit of 150 ps, so 150 ps is kept here.
CTS_TOOL_ARGS = -max_skew 0.3 -max_slew 0.15

# Extraction options of the router's own for the stage reports: the pad
# nets join their bond pads by abutment alone, which the extractor counts
# as opens, so its faults only warn there
PNR_EXTRACT_ARGS = -for_timing

# The testbench in the simulator with more tops beside it, such as a value
# dump of chosen signals, arrays included:
# $(call simulate_with,file list,tops,log,plusargs)
simulate_with = poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --timescale 1ns/1ps \
  -DFUNCTIONAL -nospecify +vcd_arrays --threads $(SIDE_THREADS) --seed 1 $(4) > $(3) 2>&1
