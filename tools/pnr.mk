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

# ROUTING
# The routed stages run as a variant of their own, so that the placement above
# stays as CI leaves it. The clock tree starts from the repaired placement,
# which the flow would otherwise skip. The thread count is fixed because the
# router's result depends on it.
ROUTE_VARIANT = route
ROUTE_THREADS = 4
ENGINE_ROUTED = $(PNR_BUILD)/bira_engine/results/ihp-sg13g2/bira_engine/$(ROUTE_VARIANT)
engine_route = $(call pnr_flow,bira_engine,$(ENGINE_NETLIST),$(ENGINE_SDC),$(1),FLOW_VARIANT=$(ROUTE_VARIANT) NUM_CORES=$(ROUTE_THREADS) $(2))

.PHONY: pnr-engine-route pnr-engine-cts pnr-engine-grt pnr-engine-drt pnr-engine-final pnr-engine-views

pnr-engine-route:
	$(MAKE) --no-print-directory pnr-engine-cts
	$(MAKE) --no-print-directory pnr-engine-grt
	$(MAKE) --no-print-directory pnr-engine-drt
	$(MAKE) --no-print-directory pnr-engine-final

pnr-engine-cts:
	mkdir -p $(ENGINE_ROUTED)
	cp $(ENGINE_RESULTS)/3_6_place_repair_timing.odb $(ENGINE_ROUTED)/3_place.odb
	cp $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_ROUTED)/3_place.sdc
	$(call engine_route,do-4_1_cts do-4_cts)

pnr-engine-grt:
	$(call engine_route,do-5_1_grt)

pnr-engine-drt:
	$(call engine_route,do-5_2_route)
	$(call route_eco,$(ENGINE_ROUTED),engine_route)
	$(call engine_route,do-5_3_fillcell do-5_route do-5_route.sdc)

# Hold is repaired again on the routed database with extracted parasitics
# (flow/common/hold_eco.tcl). The routed database before the repair is kept
# beside it. $(1) results folder, $(2) flow macro of the level
define route_eco
	rm -f $(1)/5_2_route_eco.odb
	cp $(1)/5_2_route.odb $(1)/5_2_route_pre_eco.odb
	$(call $(2),run,RUN_SCRIPT=$(CURDIR)/flow/common/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco)
	test -f $(1)/5_2_route_eco.odb
	cp $(1)/5_2_route_eco.odb $(1)/5_2_route.odb
endef

# The DEF for sign-off and the GDS both come from the final database.
pnr-engine-final:
	$(call engine_route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Views of the routed engine, one session per corner, from its extracted
# parasitics and constraints without port drivers.
pnr-engine-views:
	sed '/set_driving_cell/d' $(ENGINE_ROUTED)/6_final.sdc > $(ENGINE_ROUTED)/6_views.sdc
	ln -sf 6_final.odb $(ENGINE_ROUTED)/6_views.odb
	ln -sf 6_final.spef $(ENGINE_ROUTED)/6_views.spef
	$(call engine_route,do-generate_abstract,ABSTRACT_SOURCE=6_views CORNERS=slow)
	$(call engine_route,do-generate_abstract,ABSTRACT_SOURCE=6_views CORNERS=fast)
	$(call engine_route,do-generate_abstract,ABSTRACT_SOURCE=6_views CORNERS=typ)

# TOP ON THE ROUTED ENGINE
# The top is placed again as a variant of its own on the routed engine's
# views, so that the placement on the placed views, which CI checks, stays as
# it is. The flow copies the unrepaired placement to 3_place, so the repaired
# one is put in its place before the clock tree.
TOP_ROUTED = $(PNR_BUILD)/bira_top/results/ihp-sg13g2/bira_top/$(ROUTE_VARIANT)
top_route = $(call pnr_flow,bira_top,$(TOP_NETLIST),$(TOP_SDC),$(1),FLOW_VARIANT=$(ROUTE_VARIANT) NUM_CORES=$(ROUTE_THREADS) ENGINE_VIEWS=$(CURDIR)/$(ENGINE_ROUTED) $(2))

.PHONY: pnr-top-place-route pnr-top-route pnr-top-cts pnr-top-grt pnr-top-drt pnr-top-final

pnr-top-place-route:
	@test -f $(ENGINE_ROUTED)/bira_engine_slow.lib || { echo "pnr-top-place-route: no routed engine views, run pnr-engine-route pnr-engine-views first"; exit 1; }
	mkdir -p $(TOP_ROUTED)
	cp $(TOP_NETLIST) $(TOP_ROUTED)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_ROUTED)/1_2_yosys.sdc
	$(call top_route,$(PNR_PLACE_STEPS))
	cp $(TOP_ROUTED)/3_6_place_repair_timing.odb $(TOP_ROUTED)/3_place.odb

pnr-top-route:
	$(MAKE) --no-print-directory pnr-top-place-route
	$(MAKE) --no-print-directory pnr-top-cts
	$(MAKE) --no-print-directory pnr-top-grt
	$(MAKE) --no-print-directory pnr-top-drt
	$(MAKE) --no-print-directory pnr-top-final

pnr-top-cts:
	$(call top_route,do-4_1_cts do-4_cts)

pnr-top-grt:
	$(call top_route,do-5_1_grt)

pnr-top-drt:
	$(call top_route,do-5_2_route)
	$(call route_eco,$(TOP_ROUTED),top_route)
	$(call top_route,do-5_3_fillcell do-5_route do-5_route.sdc)

pnr-top-final:
	$(call top_route,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
