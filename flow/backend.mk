# Settings from placement repair to GDS, hashed by the flow's later stages only

# Wire RC of every estimate from placement on
# The platform's values put 5 times the LEF's resistance on each layer and half the extracted
# capacitance on Metal5. These are fitted to an extracted run of this block, with the capacitance
# of sign-off's slow corner: 'make flow-layer-rc'.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Placement repair
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/place_repair_pre.tcl

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, so no leaf buffer drives more than 8 sinks, and a
# clock-gate cluster no more than 8 gates. The stock clustering of the gates (4 over 1,729 um) and
# buffers every 100 um spread the registers over 0.33 ns at placement; these settings gave 0.27.
# At 200 um between buffers, small gated trees had root buffers driving 32 sinks.
# The tree builder's own rules are left off: cts_post.tcl puts the trunk nets on the rule that the
# physical plan derives.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 150 -macro_clustering_size 8 -macro_clustering_max_diameter 200 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC = $(FLOW_DIR)/disparity_estimator_flow.sdc
export SRAM_CLOCK_ADVANCE = 0.5
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export CLOCK_PORT_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_LOAD_BUFFER = sg13g2_buf_4
export CLOCK_PIN_SLEW = 0.13
export CLOCK_LEAF_SPAN = 400
export CLOCK_LEAF_CLUSTER = 150

# Clock buffer sizes and balance, derived in the physical plan (Clock power)
export CLOCK_BUFFER_SIZES = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_TRUNK_MIN_SIZE = sg13g2_buf_8
export CLOCK_BUFFER_SLEW = 0.13
export CLOCK_BALANCE_SPREAD = 0.24
export CLOCK_BALANCE_BUFFER = sg13g2_buf_2
export CLOCK_BALANCE_STEP = 0.09

# Timing repair after the tree and at global route, at both corners
# The estimates take the slow corner's wire capacitance, so the fast corner's hold gets more margin.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.08

# Electrical repair with room for the routed wires
# The SRAM outputs allow 0.06 pF and their inputs a 0.38 ns slew at the fast corner. Slew is held to
# the SDC's 0.64 ns, and repaired to 80% of it because long nets read less before routing than
# once extracted. The ECO repairs what extraction still finds over the limit.
export CAP_MARGIN = 30
export SLEW_MARGIN = 20

# Global route
# The capacities below hold for global route only. The placer reads the floorplan's flat 0.3.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route and fill
# Plain fill cells only: the kit's decap cells break M1.b beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
