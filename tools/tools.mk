# KIT
PDK_ROOT ?= /opt/pdk
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SYNTH_MEMORIES:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)

# SOURCES
RTL_COMMON = $(wildcard rtl/common/*.sv)
RTL_ENGINE = $(wildcard rtl/engine/*.sv)
RTL_TOP = $(wildcard rtl/top/*.sv)

# SYNTHESIS
# MATRIX_N overrides the engine's default, for trial runs only.
# ENGINE_LIB is the engine's Liberty view, read once layout has written one.
GATESYN ?= gatesyn
MATRIX_N ?=
ENGINE_LIB ?=
SYNTH_DIR ?= build/synth
ENGINE_NETLIST := $(SYNTH_DIR)/bira_engine/netlist.v
TOP_NETLIST := $(SYNTH_DIR)/bira_top/netlist.v

.PHONY: synth-engine synth-top
synth-engine: $(ENGINE_NETLIST)
synth-top: $(TOP_NETLIST)

$(ENGINE_NETLIST): tools/synth.tcl constraints/bira_engine.sdc $(RTL_COMMON) $(RTL_ENGINE)
	mkdir -p $(@D)
	MATRIX_N=$(MATRIX_N) $(GATESYN) tools/synth.tcl bira_engine $(@D) > $(@D).log 2>&1 \
	  || { tail -n 40 $(@D).log; exit 1; }
	cat $(@D)/counts.txt

$(TOP_NETLIST): tools/synth.tcl constraints/bira_top.sdc $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP)
	mkdir -p $(@D)
	ENGINE_LIB=$(ENGINE_LIB) $(GATESYN) tools/synth.tcl bira_top $(@D) > $(@D).log 2>&1 \
	  || { tail -n 40 $(@D).log; exit 1; }
	cat $(@D)/counts.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs in in/.
EQCHECK ?= eqcheck
EQ_ROOT = $(shell mkdir -p build/eq && cd build/eq && pwd -P)
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
EQ_LIBS = $(subst $(eq_space),$(eq_comma)$(eq_space),$(strip $(SYNTH_LIBS:%='%')))

.PHONY: eq-engine eq-engine-placed eq-top

eq-engine: $(ENGINE_NETLIST)
	$(call equivalence,bira_engine,bira_engine,$(ENGINE_NETLIST),$(RTL_COMMON) $(RTL_ENGINE),$(if $(MATRIX_N),-G MATRIX_N=$(MATRIX_N)))

# The placed engine has its scan chains stitched, so scan_en and test_mode are
# held low, and scan_out, which the RTL ties low, is taken off both sides.
# Keep the synthesis stages as hints. Without them the search gave no answer
# after 7 minutes on the repaired netlist.
eq-engine-placed: $(ENGINE_NETLIST)
	@test -f $(ENGINE_RESULTS)/3_place.def || { echo "eq-engine-placed: no placed layout, run layout-engine first"; exit 1; }
	LEVEL=bira_engine NETLIST=$(ENGINE_RESULTS)/3_place.v $(OPENROAD) -exit -no_splash scripts/placed_netlist.tcl \
	  > $(ENGINE_RESULTS)/3_place.v.log 2>&1 || { tail -n 20 $(ENGINE_RESULTS)/3_place.v.log; exit 1; }
	$(call equivalence,bira_engine_placed,bira_engine,$(ENGINE_RESULTS)/3_place.v,$(RTL_COMMON) $(RTL_ENGINE),$(if $(MATRIX_N),-G MATRIX_N=$(MATRIX_N)) --remove-port scan_out,constants: {scan_en: 0$(eq_comma) test_mode: 0},$(dir $(ENGINE_NETLIST))stages,scan_out)

# The top has two clocks (clk and the gated axi_clk), and eqcheck's rule
# against new pulses on clocks and resets then stops at registers behind the
# AXI clock gates, so the top's job turns the rule off, as the checker advises
# for several clocks. Glitches on those nets are left to timing there.
eq-top: $(TOP_NETLIST)
	$(call equivalence,bira_top,bira_top,$(TOP_NETLIST),$(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP),--blackbox bira_engine,control_rule: off)

# $(call equivalence,FOLDER,TOP,NETLIST,SOURCES,REFERENCE_OPTIONS,JOB_LINES,STAGES,REMOVED_PORTS)
# Job lines are separated by |. The stages default to those beside the netlist.
# A removed port becomes a wire in the copy of the netlist, as in the reference.
define equivalence
	rm -rf $(EQ_ROOT)/$(1)
	mkdir -p $(EQ_ROOT)/$(1)/in
	$(GATESYN) ref --top $(2) $(SYNTH_LIBS:%=--lib %) $(5) \
	  --findings $(EQ_ROOT)/$(1)/in/findings.txt -o $(EQ_ROOT)/$(1)/in/reference.v $(4) \
	  > $(EQ_ROOT)/$(1)/reference.log 2>&1 || { tail -n 20 $(EQ_ROOT)/$(1)/reference.log; exit 1; }
	cp $(3) $(EQ_ROOT)/$(1)/in/netlist.v
	$(foreach port,$(8),perl -0pi -e 's/,\s*$(port)(?=\s*[,\x29])//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+$(port);/$$1wire$$2 $(port);/m' $(EQ_ROOT)/$(1)/in/netlist.v;)
	cp -r $(or $(7),$(dir $(3))stages) $(EQ_ROOT)/$(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(EQ_LIBS)|" tools/eqcheck/job.yaml > $(EQ_ROOT)/$(1)/job.yaml
	$(if $(6),printf '%s\n' '$(subst |,' ',$(6))' >> $(EQ_ROOT)/$(1)/job.yaml)
	cd $(EQ_ROOT)/$(1) && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck.log; \
	  echo "eqcheck $(1): exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status
endef

# SIMULATION
# The kit's models of the clock gate and the memories are read as libraries,
# and the testbench list tb/bira_tb.f names the RTL and the bench.
POPPY ?= poppy
SIM_TOP ?= bira_tb
SEED ?= 1
SIM_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SYNTH_MEMORIES:%=-v $(KIT)/sg13g2_sram/verilog/%.v) \
              -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_CMD = $(POPPY) sim $(SIM_MODELS) -f tb/bira_tb.f --top $(SIM_TOP)

.PHONY: sim
sim:
	$(SIM_CMD) --seed $(SEED)

include tools/checks.mk
