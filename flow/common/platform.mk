# SETTINGS SHARED BY BOTH LEVELS

export PLATFORM = ihp-sg13g2
export DESIGN_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export MAKE_TRACKS = $(DESIGN_FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_FLOW_DIR)/common/route_layers.tcl
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/$(DESIGN_NAME)/outline.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export IO_CONSTRAINTS = $(DESIGN_FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export PDN_TCL = $(DESIGN_FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_FLOW_DIR)/common/floorplan_def.tcl

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_FLOW_DIR)/common/placed_checks.tcl
export OR_SEED = 1

# Clock tree
# The library's fanout limit of 8 binds the tree too. CTS_ARGS replaces the
# flow's own tree options, so the cluster size is repeated there. The skew
# bound keeps the port registers near the mean arrival that the budgets count
# from. No buffer distance is given, because with one the tree came out twice
# as deep.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_FLOW_DIR)/common/cts_timing.tcl
export LAYOUT_SDC = $(SDC_FILE)

# Hold repair keeps a margin in hand for sign-off's extraction. The engine's
# route of commit c7beaa7 read +0.03 ns of hold in the flow and -0.015 ns at
# sign-off, into a memory's data pin.
export HOLD_SLACK_MARGIN = 0.15

# Hold is repaired once more after detailed routing, on extracted wires
# (flow/common/hold_eco.tcl). Sign-off extracts the fast corner with minimum
# RC, about 11% below the flow's nominal rules, which took 12 ps from the
# top's worst hold path, so the repair keeps 0.1 ns in hand.
export ECO_HOLD_MARGIN = 0.1

# Routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/common/grt_timing.tcl
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/common/grid_vias.tcl

# Fill
# Decap cells break rule M1.b, so only plain fill is placed.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FINAL_REPORT_TCL = $(DESIGN_FLOW_DIR)/common/final_timing.tcl
