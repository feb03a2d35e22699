export DESIGN_NAME = bira_top
export DESIGN_NICKNAME = bira_top

SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# Engine views, from the engine's placed layout unless the routed one is named
ENGINE_VIEWS ?= $(DESIGN_FLOW_DIR)/../build/flow/bira_engine/results/ihp-sg13g2/bira_engine/base
export ADDITIONAL_LEFS += $(ENGINE_VIEWS)/bira_engine.lef
export ADDITIONAL_SLOW_LIBS += $(ENGINE_VIEWS)/bira_engine_slow.lib
export ADDITIONAL_FAST_LIBS += $(ENGINE_VIEWS)/bira_engine_fast.lib
export ADDITIONAL_GDS += $(wildcard $(ENGINE_VIEWS)/6_final.gds)

# Floorplan
export DIE_ASPECT_RATIO = 1.3        # width over height
export KEEPOUT_WIDTH = 0.25          # share of the die width, northeast corner
export KEEPOUT_HEIGHT = 0.30         # share of the die height
export KEEPOUT_CLEARANCE = 0.32     # um that the obstructions stand back beside a fuse pin and along the cut rows
export ENGINE_CHANNEL = 40         # vertical channel between the engine columns
export ENGINE_CHANNEL_H = 40       # horizontal channel between the engine rows
export ENGINE_EDGE = 20             # north and south of the engine grid
export ENGINE_EDGE_WEST = 60        # room for quadrant 0 and 1 stages beside their engines
export CORE_MARGIN = 10
export MACRO_PLACE_HALO = 10 10
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/bira_top/floorplan_post.tcl
export POST_TAPCELL_TCL = $(DESIGN_FLOW_DIR)/bira_top/channel_rows.tcl

# Pins and layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Scan
export SCAN_CHAINS = 8

# Placement
# Scan is stitched, and each engine output gets a fixed buffer beside its pin,
# after the first global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/bira_top/engine_outputs.tcl
export ENGINE_OUTPUT_BUFFER = sg13g2_buf_4
export PLACE_DENSITY = 0.50
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(DESIGN_FLOW_DIR)/common/placed_timing.tcl

# Repair aims 30% below the constraints' 0.75 ns slew limit, because
# sign-off's slow corner takes 1.12 times the capacitance that the flow
# extracts, and the engines' outputs land on it exactly.
export SLEW_MARGIN = 30

# Ports that the layout mode holds by case analysis, with their values: the
# routed ECO stage repairs their nets for slew once more without it.
export ECO_CASE_PORTS = test_mode 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/bira_top/edge_diodes.tcl
