# Routing settings

# Repair on global-route parasitics, and antennas after it
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
