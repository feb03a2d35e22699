export DESIGN_NAME = bira_engine
export DESIGN_NICKNAME = bira_engine

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# Clock tree
# The tree keeps skew on purpose only while its planned skew is within
# -max_skew. For the release 2.5 netlist, at 0.2 the nearest such tree passed
# it by 28 ps, and the balanced tree built instead keeps to one buffer
# family: sign-off read a mean register arrival of 1.809 ns (target 1.4 ns,
# Engine port budgets, section Clock latency target) and 11.10 mW. At 0.25
# the tree keeps skew on purpose within 136 ps; sign-off's clock, slack, electrical and power checks read
# 1.403 ns, clock skew 0.199 ns (0.204 at 0.2), port registers within
# 0.114 ns of the mean, setup +0.385 and hold +0.130 ns, and 10.51 mW.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.25

# Floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.1       # height over width, for the corridor at the top level
export CORE_MARGIN = 6
export MACRO_CHANNEL = 40            # least space between memories
export MACRO_PLACE_HALO = 10 10

# Pins and layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Scan
export SCAN_CHAINS = 2

# Placement
export PLACE_DENSITY = 0.60
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_FLOW_DIR)/common/placed_timing.tcl

# Routing
# Setup repair keeps 0.3 ns in hand, because sign-off's slow corner takes
# 1.12 times the nominal capacitance that the flow extracts. The route of
# commit c7beaa7 read +0.33 ns in the flow and -0.09 ns at sign-off.
export SETUP_SLACK_MARGIN = 0.3

export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/common/port_diodes.tcl
