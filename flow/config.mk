# Baotou-ISP layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = baotou
export DESIGN_NICKNAME = baotou

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/baotou.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
PLL_DIR ?= $(PROJECT_DIR)/pll

# Memories and PLL
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PLL_DIR)/baotou_pll.lef
PLL_GDS ?= $(PROJECT_DIR)/build/pll/baotou_pll.gds
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(PLL_GDS)

# Corners: the pad ring adds the I/O cells' views to each list
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PLL_DIR)/baotou_pll_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PLL_DIR)/baotou_pll_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PLL_DIR)/baotou_pll_typ.lib

# Cells kept out of repair and placement
export DONT_USE_CELLS = $(shell grep -v '^\#' $(FLOW_DIR)/dont_use.txt)

# Die and core, frozen at RTL freeze. Set them here rather than from the
# netlist, so that a change of the RTL leaves the outline where it is.
export DIE_AREA = 0 0 2537.28 3613.68
export CORE_AREA = 362.88 362.88 2174.40 3250.80

# Floorplan: pad ring and macros, scan swap before the grid
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_feeds.tcl
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 0

include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
