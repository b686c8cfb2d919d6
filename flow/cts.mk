# Clock tree settings

# The cells' fanout limit of 8 holds on the tree too, so leaf clusters take
# at most eight sinks. A fixed distance between buffers is left out: from the
# PLL in the south-east it strung some thirty buffers along the trunk.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 80

# Build the tree of inverters alone. At equal drive an inverter takes about
# a third of a buffer's internal energy in the typical Liberty.
export CTS_BUF_LIST = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Left to pick, the tree builder gave the CLK root an sg13g2_inv_1, which
# drove its 122 fF with a 0.69 ns edge: 1.0 ns of insertion at the slow
# corner, and the most of what the fill added to the tree
export CTS_ROOT_BUF = sg13g2_inv_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUF) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  $(CTS_TOOL_ARGS)

# Timing repair after the tree runs in the hook, with the constraints of a
# built tree (OCLK_FALL, propagated clocks)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export BAOTOU_SDC ?= $(PROJECT_DIR)/constraints/func.sdc

# Cell that delays CLK40 at the OCLK flop to the output data flops
export CLK40_DELAY_CELL = sg13g2_dlygate4sd3_1
