# Placement settings

# Cells fill about a third of the free core, so a moderate target keeps
# each unit together without crowding the channels
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Stitch the scan chains by location after global placement, then add the
# spare cells
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Routing layers: signals on Metal1 to Metal5, the grid above
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Repair margins. The clock gates of the regression lanes' stages take
# their enables from the stages' arithmetic, which the metal fill slows by
# up to 0.38 ns (make fill-timing), so setup is repaired with a margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.2

# Timing repair neither swaps the pins of a cell nor clones gates, so that
# the final netlist keeps the synthesized structure that the equivalence
# check's hints follow: with the swaps of placement repair, the proof of the
# final netlist against the RTL ran out of its 900 s on the products of
# u_guide and the lanes, where the netlist after detailed placement was
# proved in under a minute
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# The stock repair after detailed placement reads neither setting, so the
# project's repair runs before it (flow/place_repair.tcl). That step clears
# the margins above from its environment, so they reach it by other names.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_REPAIR_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export PLACE_REPAIR_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Fill without decaps, which break the Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
