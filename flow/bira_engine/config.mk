export DESIGN_NAME = bira_engine
export DESIGN_NICKNAME = bira_engine

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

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
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/common/port_diodes.tcl
