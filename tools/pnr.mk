# LAYOUT FLOW
# OpenROAD-flow-scripts runs each level with laypnr as its OpenROAD. Only this
# file names the layout tool; the flow's settings stay in flow/.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
PNR_THREADS ?= 4
PNR_BUILD ?= build/flow

ENGINE_NETLIST ?= build/synth/bira_engine/netlist.v
ENGINE_SDC ?= constraints/bira_engine.sdc
TOP_NETLIST ?= build/synth/bira_top/netlist.v
TOP_SDC ?= constraints/bira_top.sdc

PNR_PLACE_STEPS = do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop \
  do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
  do-3_6_place_repair_timing

# $(1) level, $(2) netlist, $(3) SDC, $(4) targets, $(5) extra variables
define pnr_flow
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/$(PNR_BUILD)/$(1) \
	  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
	  SDC_FILE=$(abspath $(3)) $(5) $(4)
endef

# The netlist comes from synthesis, so the flow's own synthesis is skipped by
# copying it into place.
define pnr_inputs
	mkdir -p $(PNR_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
	cp $(2) $(PNR_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp $(3) $(PNR_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
endef

ENGINE_RESULTS = $(PNR_BUILD)/bira_engine/results/ihp-sg13g2/bira_engine/base

.PHONY: pnr-engine pnr-engine-abstract pnr-top

pnr-engine:
	$(call pnr_inputs,bira_engine,$(ENGINE_NETLIST),$(ENGINE_SDC))
	$(call pnr_flow,bira_engine,$(ENGINE_NETLIST),$(ENGINE_SDC),$(PNR_PLACE_STEPS))

# One session per corner, so that each view keeps its own corner's delays.
# The views are written without port drivers, which would name the slow
# library in the fast session and add the clock driver to every arc.
pnr-engine-abstract:
	sed '/set_driving_cell/d' $(ENGINE_RESULTS)/3_place.sdc > $(ENGINE_RESULTS)/3_6_place_repair_timing.sdc
	$(call pnr_flow,bira_engine,$(ENGINE_NETLIST),$(ENGINE_SDC),do-generate_abstract,ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=slow)
	$(call pnr_flow,bira_engine,$(ENGINE_NETLIST),$(ENGINE_SDC),do-generate_abstract,ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=fast)
	$(call pnr_flow,bira_engine,$(ENGINE_NETLIST),$(ENGINE_SDC),do-generate_abstract,ABSTRACT_SOURCE=3_6_place_repair_timing CORNERS=typ)

pnr-top:
	$(call pnr_inputs,bira_top,$(TOP_NETLIST),$(TOP_SDC))
	$(call pnr_flow,bira_top,$(TOP_NETLIST),$(TOP_SDC),$(PNR_PLACE_STEPS),ENGINE_VIEWS=$(CURDIR)/$(ENGINE_RESULTS))
