# Limestone-BIRA build and checks. The tool-specific commands are in tools/.

include tools/tools.mk
include tools/pnr.mk
include tools/flat.mk
include tools/eco.mk

SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
# Cores of every sign-off command run, whole or partial (make signoff, make
# release, CI), pinned here so that runs repeat and leave cores free: 6 of the
# host's 15. CI runs two lanes side by side, which ask for at most 12.
SIGNOFF_JOBS = 6

.PHONY: test ci model-test function-engine function-top layout-engine layout-top route-engine route-top \
  early check-floorplan check-floorplan-top power-sources handoff strict-antenna signoff release \
  mutant-proof-times

# CI: everything that must hold at every landing
test ci: model-test column-check function-top function-engine route-engine eq-engine-placed early check-floorplan \
  route-top check-floorplan-top scan-engine scan-top xprop check-budget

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

# Hand-off views of both levels for chip integration, with the engine's budget,
# the flat timing and a manifest. Netlists, parasitics and the constraints of
# each mode come from the sign-off runs, so the target refuses a layout or a
# view that those runs did not read. HANDOFF_UNJUDGED=allow hands them off
# anyway and marks each such file in the manifest.
# Release 1.1 by default: the ECO top with the engine's release 1.0 views
# and the flat timing of the ECO top. make handoff-1.0 builds the release
# 1.0 views in their own folder.
HANDOFF = build/handoff
HANDOFF_UNJUDGED ?=

.PHONY: handoff-1.0 handoff-views

handoff:
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=1.1 HANDOFF_TOP_LEVEL=bira_top_eco \
	  HANDOFF_TOP_ROUTED=$(TOP_ECO) $(ECO_FLAT)

handoff-1.0:
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff-1.0 HANDOFF_RELEASE=1.0 \
	  HANDOFF_TOP_LEVEL=bira_top HANDOFF_TOP_ROUTED=$(TOP_ROUTED)

handoff-views:
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) --signoff build/signoff --release $(HANDOFF_RELEASE) \
	  --engine-routed $(ENGINE_ROUTED) --top-routed $(HANDOFF_TOP_ROUTED) --top-level $(HANDOFF_TOP_LEVEL) \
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

# Stricter antenna deck on the top's merged GDS, which sign-off's antenna
# check cannot see into the engines (about 20 minutes on one core)
strict-antenna:
	@test -f $(TOP_ROUTED)/6_final.gds || { echo "strict-antenna: no top GDS, run route-top first"; exit 1; }
	mkdir -p build/antenna
	cp $(TOP_ROUTED)/6_final.gds build/antenna/bira_top.gds
	scripts/strict_antenna.sh build/antenna/bira_top.gds bira_top build/antenna/top

# SIGN-OFF
# Every level from the committed sources to GDS, then the sign-off command on
# the engine and on the release 1.0 top, each whole, the release 1.1 ECO on
# that top and the ECO level whole, and the project's own checks of both
# tops. The strict antenna runs (one core, about 20 minutes each) go beside
# the sign-off runs. Each step runs even if one before it failed, and the
# target fails at the end.
SIGNOFF_FLAGS ?= --record

signoff: route-top
	$(MAKE) power-sources
	status=0; \
	$(MAKE) strict-antenna > build/strict_antenna.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) mutant-proof-times || status=1; \
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco eco-src || status=1; \
	$(MAKE) strict-antenna-eco > build/strict_antenna_eco.log 2>&1 & antenna_eco=$$!; \
	$(SIGNOFF) run signoff/bira_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for step in column-check check-floorplan check-floorplan-top scan-engine scan-top xprop check-budget \
	    check-floorplan-eco scan-eco xprop-eco check-budget-eco; do \
	  $(MAKE) $$step || status=1; done; \
	wait $$antenna || status=1; tail -n 5 build/strict_antenna.log; \
	wait $$antenna_eco || status=1; tail -n 5 build/strict_antenna_eco.log; \
	for step in handoff-1.0 handoff; do $(MAKE) $$step || status=1; done; \
	exit $$status

# Release runs on the layout that make signoff built: every level whole with
# the release bars, each top whatever the engine's run gives, the column
# counter check that stands in for the engine's open mutant proof, then the
# hand-off views of both releases from these runs.
release:
	status=0; \
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	$(MAKE) mutant-proof-times || status=1; \
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	$(MAKE) eco-src || status=1; \
	$(SIGNOFF) run signoff/bira_top_eco.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	$(MAKE) column-check || status=1; \
	$(MAKE) handoff-1.0 || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# CPU time of the engine's equivalence proofs of the mutant that drops column
# 254's counter reset, from the last engine run (the pending row's item)
MUTANT_RUN ?= build/signoff/bira_engine

mutant-proof-times:
	$(PYTHON) scripts/mutant_proof_times.py $(MUTANT_RUN) 'u_front.g_column[254].counter_q is never reset'

# RELEASE 1.1 ECO LEVEL
# The ECO stage (make eco) writes the flow variant eco of the top. The project's own
# checks run on it as on the release 1.0 top, each with its own folder.
ECO_FLAT = FLAT_DIR=build/flat_eco FLAT_TOP_NETLIST=$(TOP_ECO)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO)/6_final.spef

.PHONY: function-eco check-floorplan-eco scan-eco xprop-eco check-budget-eco strict-antenna-eco eco-checks

# Lock, design and testbench of the ECO level on the patched copy (in CI)
function-eco: eco-src
	$(SIGNOFF) run signoff/bira_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bira_top_eco.function

# The ECO has no placement DEF of its own, so the check reads its final DEF
# beside the release floorplan and the routed engine's abstract.
check-floorplan-eco:
	@test -f $(TOP_ECO)/6_final.def || { echo "check-floorplan-eco: no ECO top, run make eco first"; exit 1; }
	LEVEL=bira_top VARIANT=$(ROUTE_VARIANT) FINAL=1 PLACED_DEF=$(TOP_ECO)/6_final.def \
	  FLOORPLAN_DEF=$(TOP_ROUTED)/2_floorplan.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

scan-eco:
	$(MAKE) --no-print-directory scan-top CHECKS_DIR=build/checks_eco SCAN_TOP_NETLIST=$(TOP_ECO)/6_final.v \
	  SCAN_TOP_REPORT=$(PNR_BUILD)/bira_top/reports/ihp-sg13g2/bira_top/$(ECO_VARIANT)/scan_chains.rpt

xprop-eco: eco-src
	$(MAKE) --no-print-directory xprop CHECKS_DIR=build/checks_eco XPROP_BENCH=$(ECO_SRC)/tb/xprop/xprop_tb.sv \
	  XPROP_RTL="$(wildcard $(ECO_SRC)/rtl/*/*.sv)" XPROP_TOP_NETLIST=$(TOP_ECO)/6_final.v

check-budget-eco:
	$(MAKE) --no-print-directory check-budget $(ECO_FLAT)

strict-antenna-eco:
	@test -f $(TOP_ECO)/6_final.gds || { echo "strict-antenna-eco: no ECO GDS, run make eco first"; exit 1; }
	mkdir -p build/antenna
	cp $(TOP_ECO)/6_final.gds build/antenna/bira_top_eco.gds
	scripts/strict_antenna.sh build/antenna/bira_top_eco.gds bira_top build/antenna/top_eco

eco-checks:
	status=0; \
	for step in check-floorplan-eco scan-eco xprop-eco check-budget-eco strict-antenna-eco; do \
	  $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

# RELEASE 1.1 ECO SOURCES
# The release 1.1 change is kept as patches in eco/. They are applied to a
# copy of the sources under build/eco/src, so the committed RTL, testbench
# and model stay those of release 1.0, which make signoff still rebuilds.
ECO_SRC = build/eco/src
ECO_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco-src

eco-src:
	@case "$(ECO_SRC)" in build/?*) ;; *) echo "eco-src: ECO_SRC must be a folder under build/"; exit 1;; esac
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests constraints design.json designs $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"
