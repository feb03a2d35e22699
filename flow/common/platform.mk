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
