# Timing repair after detailed placement, before the stock step's own.
# It repairs with the margins of flow/place.mk and neither swaps pins nor
# clones gates, so that the netlist keeps the synthesized structure that the
# equivalence check's hints follow; the stock repair that follows, which
# would swap pins, then finds no violation left.
estimate_parasitics -placement
repair_timing -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(PLACE_REPAIR_SETUP_MARGIN) \
  -hold_margin $::env(PLACE_REPAIR_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
