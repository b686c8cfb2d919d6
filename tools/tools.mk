# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Synthesis: $(call synthesize,file list,top,sdc,output folder,libraries,lefs)
synthesize = $(GATESYN) --run-record $(4)/run.json tools/synth.tcl \
  files $(1) top $(2) sdc $(3) out_dir $(4) threads $(SIDE_THREADS) \
  libs "$(5)" lef "$(6)" dont_use flow/dont_use.txt

# Place and route: the stock flow runs on the router given as its OpenROAD
PNR_EXE = $(LAYPNR)

# Read the router's logs of the given stages: $(call check_flow_logs,stages)
check_flow_logs = python3 tools/check_flow.py $(LOGS) $(REPORTS) $(1)

# A script on a saved database of the router: $(call pnr_script,script)
pnr_script = $(LAYPNR) -exit -no_init -threads $(SIDE_THREADS) $(1)

# Reference for equivalence: $(call eqcheck_reference,file list,top,output,libraries,removed ports)
eqcheck_reference = $(GATESYN) ref --top $(2) $(foreach lib,$(4),--lib $(lib)) \
  $(foreach port,$(5),--remove-port $(port)) -o $(3) --findings $(3).findings \
  --threads $(SIDE_THREADS) -f $(1)

# Equivalence: $(call eqcheck_run,job file)
eqcheck_run = $(EQCHECK) --config $(1)
