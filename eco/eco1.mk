# ECO 1 on release 1.0: PLL_CFG write guard and revision ID, in metal alone

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DESIGN := $(ECO1)/design.json
ECO1_PATCHES := eco/reg_file.patch $(wildcard eco/testbench.patch eco/documents.patch)
ECO1_COPIED := rtl tb doc design.json

.PHONY: eco1-sources

# Patched copy of the sources, with a design description that names it
$(STAMPS)/eco1_sources.sum: FORCE
	$(call update_stamp,sha256sum $(ECO1_PATCHES) scripts/apply_patch.sh scripts/eco_design.py $$(find $(ECO1_COPIED) -type f | sort))

$(ECO1_DESIGN): $(STAMPS)/eco1_sources.sum
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch_file in $(ECO1_PATCHES); do scripts/apply_patch.sh $$patch_file $(ECO1_SRC) || exit 1; done
	python3 scripts/eco_design.py --design $(ECO1_SRC)/design.json --sources $(ECO1_SRC) --output $@

eco1-sources: $(ECO1_DESIGN)
