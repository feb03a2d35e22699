# GATE-LEVEL AND FOUR-STATE CHECKS
# Both run in the simulator's four-state mode with the kit's cell and memory
# models, without specify blocks. A run passes only on exit 0 with its pass
# line in the log, and one that runs past CHECKS_TIMEOUT seconds fails.
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_SEED ?= 1
CHECKS_TIMEOUT ?= 1800
CHECKS_SIM = timeout $(CHECKS_TIMEOUT) $(POPPY) sim -nospecify --timescale 1ns/1ps $(SIM_MODELS) \
             --seed $(CHECKS_SEED) --threads $(CHECKS_THREADS)

# $(call check_run,NAME,PASS_LINE,SIMULATOR_ARGUMENTS)
define check_run
	mkdir -p $(CHECKS_DIR)/$(1)
	start=$$(date +%s); \
	$(CHECKS_SIM) $(3) > $(CHECKS_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	grep -E '^(ERROR|FATAL)|error:' $(CHECKS_DIR)/$(1)/sim.log | head -n 12; \
	grep -E '^(chain|STATUS|end word|[0-9]+ (chains|cycles))|PASS$$' $(CHECKS_DIR)/$(1)/sim.log; \
	grep -q '^$(2)$$' $(CHECKS_DIR)/$(1)/sim.log || [ $$status -ne 0 ] || status=1; \
	echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status
endef

# SCAN SHIFT
# The routed netlists and the stitch reports are read where layout leaves
# them. The engine's chains are stitched in its placement, which routing
# starts from, so its report is the placement's.
SCAN_ENGINE_NETLIST ?= $(ENGINE_ROUTED)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_ROUTED)/6_final.v
SCAN_ENGINE_REPORT ?= $(PNR_BUILD)/bira_engine/reports/ihp-sg13g2/bira_engine/base/scan_chains.rpt
SCAN_TOP_REPORT ?= $(PNR_BUILD)/bira_top/reports/ihp-sg13g2/bira_top/$(ROUTE_VARIANT)/scan_chains.rpt

.PHONY: scan-engine scan-top

scan-engine:
	@for file in $(SCAN_ENGINE_REPORT) $(SCAN_ENGINE_NETLIST); do \
	  test -f $$file || { echo "scan-engine: $$file is missing, route the engine first"; exit 1; }; done
	mkdir -p $(CHECKS_DIR)/scan_engine
	tclsh tb/scan/chain_lengths.tcl $(SCAN_ENGINE_REPORT) $(SCAN_ENGINE_NETLIST) > $(CHECKS_DIR)/scan_engine/lengths.f
	$(call check_run,scan_engine,SCAN PASS,$(SCAN_ENGINE_NETLIST) tb/scan/scan_tb.sv -f $(CHECKS_DIR)/scan_engine/lengths.f --top scan_tb)

scan-top:
	@for file in $(SCAN_ENGINE_REPORT) $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_TOP_NETLIST); do \
	  test -f $$file || { echo "scan-top: $$file is missing, route both levels first"; exit 1; }; done
	mkdir -p $(CHECKS_DIR)/scan_top
	tclsh tb/scan/chain_lengths.tcl $(SCAN_ENGINE_REPORT) $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_TOP_NETLIST) \
	  > $(CHECKS_DIR)/scan_top/lengths.f
	$(call check_run,scan_top,SCAN PASS,+define+SCAN_TOP $(SCAN_ENGINE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/scan_tb.sv -f $(CHECKS_DIR)/scan_top/lengths.f --top scan_tb)

# FOUR-STATE RUN AFTER RESET
# The netlist run reads both synthesized netlists, with the engine's as the
# module that the top's instantiates. Point the XPROP_ variables, not
# ENGINE_NETLIST or TOP_NETLIST, at other files, because those two are
# synthesis targets and make would write the new netlist there.
XPROP_RTL ?= $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP)
XPROP_ENGINE_NETLIST ?= $(ENGINE_NETLIST)
XPROP_TOP_NETLIST ?= $(TOP_NETLIST)
XPROP_BENCH ?= tb/xprop/xprop_tb.sv

.PHONY: xprop xprop-rtl xprop-netlist

xprop: xprop-rtl xprop-netlist

xprop-rtl:
	$(call check_run,xprop_rtl,XPROP PASS,$(XPROP_RTL) $(XPROP_BENCH) --top xprop_tb)

xprop-netlist: $(XPROP_ENGINE_NETLIST) $(XPROP_TOP_NETLIST)
	$(call check_run,xprop_netlist,XPROP PASS,$(XPROP_ENGINE_NETLIST) $(XPROP_TOP_NETLIST) $(XPROP_BENCH) --top xprop_tb)

# COLUMN COUNTER CHECK
# Every run of the testbench, as the engine's design file lists them, on the
# RTL in the simulator, with the checks that tb/bira_tb.f binds into the
# design: the column counter check into each engine's front end and, since
# release 2.1, the formatter collision check, and since release 2.2 the store
# read check. The sign-off command's own
# bench cannot hold them, because its design check refuses a bench that
# reaches inside the design. A run passes only on exit 0, with no ERROR line and BENCH PASS
# as its last line; the target fails unless all twelve runs pass.
COLUMN_DIR ?= $(CHECKS_DIR)/column
COLUMN_RUNS ?= 12
COLUMN_TIMEOUT ?= 300

.PHONY: column-check

column-check:
	rm -rf $(COLUMN_DIR); mkdir -p $(COLUMN_DIR)
	$(PYTHON) scripts/bench_plusargs.py designs/bira_engine.json > $(COLUMN_DIR)/runs.txt
	@status=0; count=0; start=$$(date +%s); \
	while read -r args; do \
	  count=$$((count + 1)); log=$(COLUMN_DIR)/run$$count.log; \
	  timeout $(COLUMN_TIMEOUT) $(SIM_CMD) --seed 1 $$args > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && ! grep -q '^ERROR' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "column-check: run $$count ($$args) passed"; \
	  else \
	    echo "column-check: run $$count ($$args) FAILED, exit $$rc, log $$log"; \
	    grep '^ERROR' $$log | head -n 3; status=1; \
	  fi; \
	done < $(COLUMN_DIR)/runs.txt; \
	if [ $$count -ne $(COLUMN_RUNS) ]; then echo "column-check: $$count runs, expected $(COLUMN_RUNS)"; status=1; fi; \
	echo "column-check: exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status

# RTL COMPARE WITH A RELEASE
# Every testbench run, as the engine's design file lists them, on the
# current RTL and on the RTL of the reference release (RTL_REF, taken from
# the repository's history), with tb/compare/bira_out_trace.sv bound into
# both: each engine's outputs, the top's outputs, the bank status table and
# every access of the log memories, the result store and the staging memory,
# at every clock edge where any bit changes. Both sides must pass, and their
# traces must be the same and not empty. RTL_COMPARE_PATCH plants a patch in
# the current RTL's copy, to see the check fail.
RTL_REF ?= ca10d38
RTL_COMPARE_PATCH ?=
COMPARE_DIR ?= $(CHECKS_DIR)/compare
COMPARE_RUNS ?= 12

.PHONY: rtl-compare

rtl-compare:
	rm -rf $(COMPARE_DIR); mkdir -p $(COMPARE_DIR)/ref $(COMPARE_DIR)/new
	git archive $(RTL_REF) rtl | tar -x -C $(COMPARE_DIR)/ref
	cp -r rtl $(COMPARE_DIR)/new/
	$(if $(RTL_COMPARE_PATCH),patch -s -d $(COMPARE_DIR)/new -p1 < $(RTL_COMPARE_PATCH))
	for side in ref new; do sed "s#^rtl/#$(COMPARE_DIR)/$$side/rtl/#" tb/bira_tb.f > $(COMPARE_DIR)/$$side.f; done
	$(PYTHON) scripts/bench_plusargs.py designs/bira_engine.json > $(COMPARE_DIR)/runs.txt
	@status=0; count=0; start=$$(date +%s); \
	while read -r args; do \
	  count=$$((count + 1)); \
	  for side in ref new; do \
	    log=$(COMPARE_DIR)/$$side$$count.log; \
	    timeout $(COLUMN_TIMEOUT) $(POPPY) sim $(SIM_MODELS) -f $(COMPARE_DIR)/$$side.f tb/compare/bira_out_trace.sv \
	      --top $(SIM_TOP) --seed 1 $$args > $$log 2>&1; rc=$$?; \
	    grep '^TRACE' $$log > $(COMPARE_DIR)/$$side$$count.trace; \
	    if [ $$rc -ne 0 ] || grep -q '^ERROR' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	      echo "rtl-compare: run $$count ($$args) on the $$side RTL FAILED, exit $$rc, log $$log"; status=1; \
	    fi; \
	    if [ ! -s $(COMPARE_DIR)/$$side$$count.trace ]; then \
	      echo "rtl-compare: run $$count on the $$side RTL printed no trace"; status=1; fi; \
	  done; \
	  if cmp -s $(COMPARE_DIR)/ref$$count.trace $(COMPARE_DIR)/new$$count.trace; then \
	    echo "rtl-compare: run $$count ($$args): $$(wc -l < $(COMPARE_DIR)/new$$count.trace) trace lines, the same"; \
	  else \
	    echo "rtl-compare: run $$count ($$args): traces DIFFER, first at:"; \
	    diff $(COMPARE_DIR)/ref$$count.trace $(COMPARE_DIR)/new$$count.trace | head -n 4; status=1; \
	  fi; \
	done < $(COMPARE_DIR)/runs.txt; \
	if [ $$count -ne $(COMPARE_RUNS) ]; then echo "rtl-compare: $$count runs, expected $(COMPARE_RUNS)"; status=1; fi; \
	echo "rtl-compare: exit $$status in $$(( $$(date +%s) - start )) s against $(RTL_REF)"; exit $$status
