# Spare cells on the final layout

.PHONY: spares-final spares-final-eco1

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
