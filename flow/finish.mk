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

# Antenna rules on the sign-off GDS. Sign-off's antenna item reads gate areas
# from the LEFs and skips the pins whose LEF gives none (the output pads and
# bond pads), so the kit's antenna deck runs on the whole GDS too, as shipped
# and in a per-layer variant. The shipped deck credits a net with a diode when
# any diffusion joins it on any layer, such as a driver reached only through a
# higher metal; the variant, written into the build folder from the shipped
# deck, counts a diode on a layer only where it joins the net at or below that
# layer, and judges every layer by the limit without a diode otherwise.
# Both run, and a marker in either, or a report that cannot be read, fails.
ANTENNA_DIR := $(FINISH_DIR)/antenna
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# $(call per_layer_antenna_deck,output)
per_layer_antenna_deck = sed -e "s|^ *script_dir = .*|  script_dir = '$(ANTENNA_DECK_DIR)'|" \
  -e "s/{ var => eval(layer.to_s) }/{ 'd' => diode, var => eval(layer.to_s) }/" \
  -e "s|put('\#{ratio_name}', area(\#{var}) / area)|put('\#{ratio_name}', area(d) > 0.16 ? 0 : area(\#{var}) / area)|" \
  -e "s/put('has_diode', area(d) > 0.16 ? 1 : 0)/put('has_diode', 0)/" \
  $(ANTENNA_DECK_DIR)/antenna.drc > $(1)

# $(call antenna_decks,gds,top cell,folder)
define antenna_decks
	@rm -rf $(3) && mkdir -p $(3)
	$(call per_layer_antenna_deck,$(3)/per_layer.drc)
	@grep -q "area(d) > 0.16 ? 0 : area" $(3)/per_layer.drc && grep -q "put('has_diode', 0)" $(3)/per_layer.drc \
	  && grep -q "^  script_dir = '$(ANTENNA_DECK_DIR)'" $(3)/per_layer.drc \
	  || { echo "antenna: the per-layer variant of the deck was not written"; exit 1; }
	@status=0; \
	klayout -b -r $(ANTENNA_DECK_DIR)/antenna.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(3))/shipped.lyrdb > $(3)/shipped.log 2>&1 & shipped=$$!; \
	klayout -b -r $(3)/per_layer.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(3))/per_layer.lyrdb > $(3)/per_layer.log 2>&1 & per_layer=$$!; \
	wait $$shipped || { echo "antenna: the shipped deck failed (see $(3)/shipped.log)"; status=1; }; \
	wait $$per_layer || { echo "antenna: the per-layer deck failed (see $(3)/per_layer.log)"; status=1; }; \
	python3 scripts/deck_markers.py shipped=$(3)/shipped.lyrdb per_layer=$(3)/per_layer.lyrdb || status=1; \
	exit $$status
endef

.PHONY: antenna test-antenna

antenna: $(FINISH_DIR)/baotou.gds
	$(call antenna_decks,$<,baotou,$(ANTENNA_DIR))

# Both decks must mark a gate with a long Metal1 antenna and no diode
test-antenna:
	@mkdir -p $(BUILD)/antenna_case
	$(PYTHON_EXE) tests/cases/antenna_gate.py $(BUILD)/antenna_case/antenna_gate.gds
	@if $(MAKE) --no-print-directory antenna-case > $(BUILD)/antenna_case/run.log 2>&1; then \
	  cat $(BUILD)/antenna_case/run.log; echo "test-antenna: the decks passed a gate with a long antenna"; exit 1; fi
	@grep "^deck_markers" $(BUILD)/antenna_case/run.log
	@grep -q "shipped: [1-9][0-9]* markers" $(BUILD)/antenna_case/run.log && grep -q "per_layer: [1-9][0-9]* markers" $(BUILD)/antenna_case/run.log \
	  || { echo "test-antenna: a deck did not mark the case"; exit 1; }
	@echo "test-antenna: both decks marked the case"

antenna-case:
	$(call antenna_decks,$(BUILD)/antenna_case/antenna_gate.gds,antenna_gate,$(BUILD)/antenna_case/decks)
