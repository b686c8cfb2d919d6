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

# Repair margins
export HOLD_SLACK_MARGIN = 0.1

# Fill without decaps, which break the Metal1 rules
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
