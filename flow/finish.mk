# Seal ring, fill and density of the sign-off GDS

FINISH_DIR := $(BUILD)/finish
FINISH_DB ?= $(RESULTS)/6_final.odb
FINISH_GDS ?= $(RESULTS)/6_final.gds
FINISH_DEF ?= $(RESULTS)/6_final.def
FINISH_THREADS ?= 4
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: finish density

finish: $(FINISH_DIR)/baotou.gds

# Seal ring from the kit's generator and fill on every layer with a density rule,
# on the merged GDS and the DEF that the final stage writes beside its database
$(FINISH_DIR)/baotou.gds: $(FINISH_DB) flow/finish.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish.py --gds $(FINISH_GDS) --def $(FINISH_DEF) --output $@ \
	  --threads $(FINISH_THREADS) 2>&1 | tee $(FINISH_DIR)/finish.log

# The kit's density rules on the whole die, then the report and map of windows.
# Both always run, and either failing fails the target.
density: $(FINISH_DIR)/baotou.gds
	@rm -rf $(FINISH_DIR)/density && mkdir -p $(FINISH_DIR)/density
	@status=0; \
	echo "density: kit deck on $<"; \
	$(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $<) --topcell=baotou --density_only \
	  --density_thr=$(FINISH_THREADS) --run_dir=$(abspath $(FINISH_DIR)/density) \
	  > $(FINISH_DIR)/density/deck.log 2>&1 || { echo "density: the kit's deck failed (see $(FINISH_DIR)/density/deck.log)"; status=1; }; \
	$(PYTHON_EXE) flow/density_map.py --gds $< --run-dir $(FINISH_DIR)/density --output $(FINISH_DIR)/density.txt \
	  --png $(FINISH_DIR)/density.png --threads $(FINISH_THREADS) || status=1; \
	exit $$status
