# Limestone-BIRA build and checks. The tool-specific commands are in tools/.

include tools/tools.mk
include tools/pnr.mk
include tools/flat.mk

SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
# Cores of every sign-off command run, whole or partial (make signoff, make
# release, CI), pinned here so that runs repeat and leave cores free: 6 of the
# host's 15. CI runs two lanes side by side, which ask for at most 12.
SIGNOFF_JOBS = 6

.PHONY: test ci model-test function-engine function-top layout-engine layout-top route-engine route-top \
  early check-floorplan check-floorplan-top check-keepout-faults power-sources power-breakdown handoff strict-antenna signoff release \
  mutant-proof-times

# CI: everything that must hold at every landing
test ci: model-test column-check function-top function-engine route-engine eq-engine-placed early check-floorplan \
  route-top check-floorplan-top check-keepout-faults scan-engine scan-top xprop check-budget

model-test:
	$(PYTHON) -m pytest -q tests/model

# RTL, testbench and mutants of each level
function-engine:
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bira_engine.function
	$(MAKE) --no-print-directory mutant-proof-times MUTANT_RUN=build/signoff/bira_engine.function

function-top:
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bira_top.function

# Layout through placement, with its own checks
layout-engine: synth-engine
	$(MAKE) pnr-engine

layout-top: layout-engine synth-top
	$(MAKE) pnr-engine-abstract
	$(MAKE) pnr-top

# Routed layout of both levels. The top is placed on the routed engine's
# views, which the engine's route writes one corner at a time.
route-engine: layout-engine
	$(MAKE) pnr-engine-route
	$(MAKE) pnr-engine-views

route-top: route-engine synth-top
	$(MAKE) pnr-top-route

# Feed points of both levels' supply nets, from the final layouts
power-sources:
	$(PYTHON) scripts/power_sources.py $(TOP_ROUTED)/6_final.def $(ENGINE_ROUTED)/6_final.def \
	  signoff/bira_top.power.toml signoff/bira_engine.power.toml

# Power of each level's sign-off run summed by unit and by cell class
# (scripts/power_breakdown.py). POWER_RUN names the folder of the runs, as
# build/signoff/NAME; each table is written beside the run's power files.
POWER_RUN ?= build/signoff
POWER_LIBS = --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach memory,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist,\
    --liberty $(KIT)/sg13g2_sram/lib/$(memory)_typ_1p20V_25C.lib)
ENGINE_UNITS = u_front,u_front.u_dedup,u_log,u_reduce,u_compact,u_match,u_cover,u_result,u_ctrl
TOP_UNITS = u_ingress0,u_ingress1,u_ingress2,u_ingress3,u_coll,u_seq,u_stage,u_store,u_fmt,u_axi,u_bridge,u_clkrst
TOP_UNITS := $(TOP_UNITS),u_eng0,u_eng1,u_eng2,u_eng3

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --level bira_engine --clock clk --units $(ENGINE_UNITS) $(POWER_LIBS) \
	  --report $(POWER_RUN)/bira_engine/report.json --instances $(POWER_RUN)/bira_engine/power/instances.tsv \
	  --netlist $(ENGINE_ROUTED)/6_final.v --out $(POWER_RUN)/bira_engine/power/breakdown.txt
	$(PYTHON) scripts/power_breakdown.py --level bira_top --clock clk --units $(TOP_UNITS) $(POWER_LIBS) \
	  --block bira_engine=$(ENGINE_ROUTED)/6_final.v=$(POWER_RUN)/bira_engine/report.json \
	  --report $(POWER_RUN)/bira_top/report.json --instances $(POWER_RUN)/bira_top/power/instances.tsv \
	  --netlist $(TOP_ROUTED)/6_final.v --out $(POWER_RUN)/bira_top/power/breakdown.txt

# Hand-off views of both levels for chip integration, with the engine's budget,
# the flat timing and a manifest. Netlists, parasitics and the constraints of
# each mode come from the sign-off runs, so the target refuses a layout or a
# view that those runs did not read. HANDOFF_UNJUDGED=allow hands them off
# anyway and marks each such file in the manifest.
HANDOFF = build/handoff
HANDOFF_RELEASE = 2.5
HANDOFF_UNJUDGED ?=

handoff:
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) --signoff build/signoff --release $(HANDOFF_RELEASE) \
	  --engine-routed $(ENGINE_ROUTED) --top-routed $(TOP_ROUTED) \
	  --flat-engine-netlist $(FLAT_ENGINE_NETLIST) \
	  --flat-inputs scripts/flat_timing.tcl constraints/bira_top.sdc constraints/bira_engine.sdc \
	    $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) \
	  --flat-top $(FLAT_TOP_REPORTS) --flat-engine $(FLAT_ENGINE_REPORTS) \
	  $(if $(filter allow,$(HANDOFF_UNJUDGED)),--allow-unjudged)

# Constraints and taps of each level before routing. These read the placed
# engine that layout-engine leaves, and place it only if it is missing.
ENGINE_PLACED_DEF = $(ENGINE_RESULTS)/3_place.def

$(ENGINE_PLACED_DEF):
	$(MAKE) layout-engine

early: synth-top | $(ENGINE_PLACED_DEF)
	@test -f $(ENGINE_ROUTED)/bira_engine_slow.lib || { echo "early: the top reads the routed engine's views, run route-engine first"; exit 1; }
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) --early $(ENGINE_PLACED_DEF)
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST)

check-floorplan: | $(ENGINE_PLACED_DEF)
	LEVEL=bira_engine $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-top:
	@test -f $(TOP_ROUTED)/3_place.def || { echo "check-floorplan-top: no placed top, run route-top first"; exit 1; }
	LEVEL=bira_top VARIANT=$(ROUTE_VARIANT) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
	LEVEL=bira_top VARIANT=$(ROUTE_VARIANT) FINAL=1 PLACED_DEF=$(TOP_ROUTED)/6_final.def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# The keep-out checks on two bad layouts: a wire on the first track inside
# the west face of the final top, and the placed top with its obstructions
# 1 um inside the faces. Each must fail with its message.
KEEPOUT_FAULTS = build/keepout_faults
check-keepout-faults:
	@test -f $(TOP_ROUTED)/6_final.def || { echo "check-keepout-faults: no final top, run route-top first"; exit 1; }
	mkdir -p $(KEEPOUT_FAULTS)
	FAULT=band_wire IN_DEF=$(TOP_ROUTED)/6_final.def OUT_DEF=$(KEEPOUT_FAULTS)/band_wire.def \
	  $(OPENROAD) -exit -no_splash tests/cases/keepout_faults.tcl
	FAULT=seam_obstruction IN_DEF=$(TOP_ROUTED)/3_place.def OUT_DEF=$(KEEPOUT_FAULTS)/seam_obstruction.def \
	  $(OPENROAD) -exit -no_splash tests/cases/keepout_faults.tcl
	! LEVEL=bira_top VARIANT=$(ROUTE_VARIANT) FINAL=1 PLACED_DEF=$(KEEPOUT_FAULTS)/band_wire.def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(KEEPOUT_FAULTS)/band_wire.log
	grep -q "FAIL net fuse_data\[0\] on Metal2 reaches into the keep-out" $(KEEPOUT_FAULTS)/band_wire.log
	! LEVEL=bira_top VARIANT=$(ROUTE_VARIANT) PLACED_DEF=$(KEEPOUT_FAULTS)/seam_obstruction.def \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(KEEPOUT_FAULTS)/seam_obstruction.log
	grep -q "FAIL keep-out open on Metal1" $(KEEPOUT_FAULTS)/seam_obstruction.log
	grep -h "keep-out" $(KEEPOUT_FAULTS)/band_wire.log $(KEEPOUT_FAULTS)/seam_obstruction.log

# Flat timing and budgets at the specification's clock, which release 2.0
# meets with the time that a longer period leaves inside
.PHONY: check-budget-spec
check-budget-spec:
	$(MAKE) --no-print-directory check-budget FLAT_DIR=build/flat_spec FLAT_PERIOD=8.51

# Stricter antenna deck on the top's merged GDS, which sign-off's antenna
# check cannot see into the engines (about 20 minutes on one core)
strict-antenna:
	@test -f $(TOP_ROUTED)/6_final.gds || { echo "strict-antenna: no top GDS, run route-top first"; exit 1; }
	mkdir -p build/antenna
	cp $(TOP_ROUTED)/6_final.gds build/antenna/bira_top.gds
	scripts/strict_antenna.sh build/antenna/bira_top.gds bira_top build/antenna/top

# SIGN-OFF
# Both levels from the committed sources to GDS, then the sign-off command on
# the engine and on the top, each whole, and the project's own checks. The
# RTL compare (make rtl-compare) checked release 2.2 against 2.1 and runs
# at a0bebbc; releases 2.3 and 2.4 change the function, so it is not run here. The
# strict antenna run (one core, about 20 minutes) goes beside the sign-off
# runs. Each step runs even if one before it failed, and the target fails at
# the end.
SIGNOFF_FLAGS ?= --record

signoff: route-top
	$(MAKE) power-sources
	status=0; \
	$(MAKE) strict-antenna > build/strict_antenna.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) mutant-proof-times || status=1; \
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for step in column-check check-floorplan check-floorplan-top check-keepout-faults scan-engine scan-top xprop check-budget \
	    check-budget-spec power-breakdown; do \
	  $(MAKE) $$step || status=1; done; \
	wait $$antenna || status=1; tail -n 5 build/strict_antenna.log; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Release runs on the layout that make signoff built: both levels whole with
# the release bars, the top whatever the engine's run gives, the column
# counter check that stands in for the engine's open mutant proof (with the
# formatter collision check in the same runs), the power breakdown of both
# runs, then the hand-off views from these runs.
release:
	status=0; \
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	$(MAKE) mutant-proof-times || status=1; \
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	$(MAKE) column-check || status=1; \
	$(MAKE) power-breakdown || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# CPU time of the engine's equivalence proofs of the mutant that drops column
# 254's counter reset, from the last engine run (the pending row's item)
MUTANT_RUN ?= build/signoff/bira_engine

mutant-proof-times:
	$(PYTHON) scripts/mutant_proof_times.py $(MUTANT_RUN) 'u_front.g_column[254].counter_q is never reset'
