# Limestone-BIRA build and checks. The tool-specific commands are in tools/.

include tools/tools.mk
include tools/pnr.mk

SIGNOFF ?= signoff
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF_JOBS ?= 6

.PHONY: test ci model-test function-engine function-top layout-engine layout-top early check-floorplan

# CI: everything that must hold at every landing
test ci: model-test function-top function-engine layout-engine eq-engine-placed early check-floorplan

model-test:
	$(PYTHON) -m pytest -q tests/model

# RTL, testbench and mutants of each level
function-engine:
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bira_engine.function

function-top:
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/bira_top.function

# Layout through placement, with its own checks
layout-engine: synth-engine
	$(MAKE) pnr-engine

layout-top: layout-engine synth-top
	$(MAKE) pnr-engine-abstract
	$(MAKE) pnr-top

# Constraints and taps of each level before routing. These read the placed
# engine that layout-engine leaves, and place it only if it is missing.
ENGINE_PLACED_DEF = $(ENGINE_RESULTS)/3_place.def

$(ENGINE_PLACED_DEF):
	$(MAKE) layout-engine

early: synth-top | $(ENGINE_PLACED_DEF)
	$(MAKE) pnr-engine-abstract
	$(SIGNOFF) run signoff/bira_engine.toml -j $(SIGNOFF_JOBS) --early $(ENGINE_PLACED_DEF)
	$(SIGNOFF) run signoff/bira_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_NETLIST)

check-floorplan: | $(ENGINE_PLACED_DEF)
	LEVEL=bira_engine $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
