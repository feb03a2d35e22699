# RELEASE 1.1 FUNCTIONAL ECO
# The patched RTL is synthesized with the release 1.0 script, and the layout
# change is a scripted stage on the routed release 1.0 top, run as the flow
# variant eco. The flow's settings and scripts stay in flow/eco/.

ECO_FLOW_SRC = build/eco_flow/src
ECO_FLOW_PATCHES = eco/rtl.patch
ECO_NETLIST = $(SYNTH_DIR)/bira_top_eco/netlist.v
ECO_VARIANT = eco
TOP_ECO = $(PNR_BUILD)/bira_top/results/ihp-sg13g2/bira_top/$(ECO_VARIANT)
ECO_PATCH_DIR = build/eco_flow/patch

.PHONY: eco eco-synth eco-patch eco-layout eco-final eq-top-eco eq-top-eco-synth

eco: eco-layout
	$(MAKE) --no-print-directory eq-top-eco-synth
	$(MAKE) --no-print-directory eq-top-eco

# SYNTHESIS OF THE PATCHED RTL
eco-synth:
	$(MAKE) --no-print-directory eco-src ECO_SRC=$(ECO_FLOW_SRC) ECO_PATCHES="$(ECO_FLOW_PATCHES)"
	mkdir -p $(dir $(ECO_NETLIST))
	RTL_ROOT=$(ECO_FLOW_SRC)/rtl ENGINE_LIB=$(ENGINE_LIB) $(GATESYN) tools/synth.tcl bira_top $(dir $(ECO_NETLIST)) \
	  > $(dir $(ECO_NETLIST))synth.log 2>&1 || { tail -n 40 $(dir $(ECO_NETLIST))synth.log; exit 1; }
	cat $(dir $(ECO_NETLIST))counts.txt

# FUNCTIONAL PATCH
# The changed cones are found between the release and the patched netlists
# and joined to the release layout's own nets where it already computes them.
ECO_LIBS = --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SYNTH_MEMORIES:%=--macro-lib $(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib) \
  --macro-lib $(ENGINE_ROUTED)/bira_engine_slow.lib

eco-patch: eco-synth
	@test -f $(TOP_ROUTED)/6_final.v || { echo "eco-patch: no routed release top, run route-top first"; exit 1; }
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) scripts/eco_patch.py $(ECO_LIBS) --old $(TOP_NETLIST) --layout $(TOP_ROUTED)/6_final.v \
	  --new $(ECO_NETLIST) --ignore-port 'scan_out*' --out $(ECO_PATCH_DIR)
	cat $(ECO_PATCH_DIR)/patch.rpt | head -n 4

# LAYOUT
# Every stage reads the database that the one before it saved, so a stage
# can be run again alone. The router runs on a fixed thread count, as in the
# release.
top_eco = $(call pnr_flow,bira_top,$(ECO_NETLIST),$(TOP_SDC),$(1),FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_THREADS) \
  ENGINE_VIEWS=$(CURDIR)/$(ENGINE_ROUTED) ECO_PATCH_FILE=$(CURDIR)/$(ECO_PATCH_DIR)/patch.tcl ECO_PREFIX=eco $(2))

# $(1) database that the stage writes, $(2) its script in flow/eco
define eco_stage
	rm -f $(TOP_ECO)/$(1).odb
	$(call top_eco,run,RUN_SCRIPT=$(CURDIR)/flow/eco/$(2) RUN_LOG_NAME_STEM=$(1))
	test -f $(TOP_ECO)/$(1).odb
endef

.PHONY: eco-start eco-place eco-route eco-repair eco-fill

eco-layout: eco-patch
	$(MAKE) --no-print-directory eco-start
	$(MAKE) --no-print-directory eco-place
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-fill
	$(MAKE) --no-print-directory eco-final

eco-start:
	mkdir -p $(TOP_ECO)
	cp $(TOP_ROUTED)/6_final.odb $(TOP_ECO)/6_eco_0_start.odb
	cp $(TOP_ROUTED)/6_final.sdc $(TOP_ECO)/6_eco_0_start.sdc
	cp $(TOP_ROUTED)/6_final.sdc $(TOP_ECO)/5_route.sdc

eco-place:
	$(call eco_stage,6_eco_1_patch,patch.tcl)

eco-route:
	$(call eco_stage,6_eco_2_route,route.tcl)

eco-repair:
	$(call eco_stage,6_eco_3_repair,repair.tcl)

eco-fill:
	$(call eco_stage,6_1_fill,fill.tcl)

eco-final:
	$(call top_eco,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# EQUIVALENCE
# The patched synthesis netlist, and the netlist of the ECO layout, each
# against the patched RTL, with the engines as black boxes as in eq-top. The
# layout has its chains stitched, so scan_en and test_mode are held low and
# scan_out is taken off both sides, as in eq-engine-placed.
ECO_RTL = $(wildcard $(ECO_FLOW_SRC)/rtl/common/*.sv $(ECO_FLOW_SRC)/rtl/engine/*.sv $(ECO_FLOW_SRC)/rtl/top/*.sv)

eq-top-eco-synth:
	$(call equivalence,bira_top_eco_synth,bira_top,$(ECO_NETLIST),$(ECO_RTL),--blackbox bira_engine,control_rule: off)

eq-top-eco:
	@test -f $(TOP_ECO)/6_final.v || { echo "eq-top-eco: no ECO layout, run eco-layout first"; exit 1; }
	$(call equivalence,bira_top_eco,bira_top,$(TOP_ECO)/6_final.v,$(ECO_RTL),--blackbox bira_engine --remove-port scan_out,control_rule: off|constants: {scan_en: 0$(eq_comma) test_mode: 0},$(dir $(ECO_NETLIST))stages,scan_out)

# PICTURE
.PHONY: eco-picture

eco-picture:
	QT_QPA_PLATFORM=offscreen PICTURE=$(CURDIR)/runs/bira_top_eco.png RESOLUTION=3.5 \
	  $(OPENROAD) -exit -no_splash scripts/eco_picture.tcl
