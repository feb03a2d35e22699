# FLAT TIMING
# The routed top with the routed engine netlist and parasitics in each of its
# four places, one layout tool session per corner and mode. The engine alone
# is timed the same way against its own budget, for comparison. Include this
# file after tools/pnr.mk, which names the routed results.
FLAT_DIR ?= build/flat
FLAT_THREADS ?= 4
FLAT_CORNERS = slow typ fast
FLAT_MODES = func shift
FLAT_TOP_NETLIST ?= $(TOP_ROUTED)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_ROUTED)/6_final.spef
FLAT_ENGINE_NETLIST ?= $(ENGINE_ROUTED)/6_final.v
FLAT_ENGINE_SPEF ?= $(ENGINE_ROUTED)/6_final.spef
# Functional clock period of the constraints, when it is not theirs
FLAT_PERIOD ?=
flat_period = $(if $(FLAT_PERIOD),CLK_PERIOD_NS=$(FLAT_PERIOD))

flat_runs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(1)-$(mode)-$(corner)/ports.txt))
FLAT_TOP_REPORTS = $(call flat_runs,bira_top)
FLAT_ENGINE_REPORTS = $(call flat_runs,bira_engine)

.PHONY: flat-timing check-budget

flat-timing: $(FLAT_TOP_REPORTS) $(FLAT_ENGINE_REPORTS)

# Folder names are LEVEL-MODE-CORNER.
$(FLAT_DIR)/%/ports.txt: scripts/flat_timing.tcl constraints/bira_top.sdc constraints/bira_engine.sdc \
    $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF)
	@test -n "$(LAYPNR)" || { echo "flat-timing: laypnr is not on PATH"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	$(flat_period) LEVEL=$(word 1,$(subst -, ,$*)) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) CORNER=$(word 3,$(subst -, ,$*)) \
	  OUT=$(@D) THREADS=$(FLAT_THREADS) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	  $(LAYPNR) -exit scripts/flat_timing.tcl > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; rm -f $@; exit 1; }

check-budget: flat-timing
	$(flat_period) $(or $(PYTHON),python3) scripts/check_budget.py --engine-netlist $(FLAT_ENGINE_NETLIST) \
	  $(FLAT_TOP_REPORTS) --alone $(FLAT_ENGINE_REPORTS)
