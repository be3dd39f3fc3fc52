# Team tool commands

# Name the tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Give other make files the layout and simulation commands
# Other make files call these, so no tool name or option appears outside tools/.
PNR_EXE := $(LAYPNR)
PNR_RUN := $(LAYPNR) -no_init -no_splash -exit
SIM_EXE := $(POPPY)
sim_run = $(POPPY) sim -f $(1) --top $(2) --seed $(3)
sim_verilate = $(POPPY) verilate $(1)

# Set synthesis inputs
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesize from the run-time platform copy
# The copy holds only the memory views of the macro list, so a reference to
# a withdrawn macro stops synthesis. mk/flow.mk builds it.
SYNTH_PLATFORM_DIR ?= build/dse/platform/asap7
PLATFORM_READY ?= build/dse/platform/ready
SYNTH_DIR ?= build/dse/synth

# Read packages ahead of the modules that import them
SYNTH_RTL ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/dse_1200_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/dse.v

# Set equivalence inputs
# Each product's netlists and proofs are in its own folder, FLOW_DIR.
FLOW_DIR ?= build/dse
EQ_DIR ?= $(FLOW_DIR)/eqcheck
EQ_NETLIST ?= $(FLOW_DIR)/place/dse.v
EQ_FINAL_NETLIST ?= $(FLOW_DIR)/final/dse.v
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4

.PHONY: synth eqcheck eqcheck-synth eqcheck-final equivalence equivalence-synth equivalence-final

# Synthesize dse
synth: $(SYNTH_NETLIST)

# Stop a recipe when the tool in a pipe fails
$(SYNTH_NETLIST) eqcheck eqcheck-synth eqcheck-final: SHELL := /bin/bash
$(SYNTH_NETLIST) eqcheck eqcheck-synth eqcheck-final: .SHELLFLAGS := -o pipefail -ec

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) constraints/dse_func.sdc $(SYNTH_RTL) $(PLATFORM_READY)
	@test -n "$(FLOW_HOME)" || { echo "synth: FLOW_HOME is not set"; exit 1; }
	@test -n "$(SYNTH_RTL)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(SYNTH_PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(SYNTH_RTL)" \
	    $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@ || { echo "synth: no netlist written"; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# Prove the last netlist of the flow equal to the RTL
eqcheck:
	mkdir -p $(dir $(EQ_DIR))
	EQ_DIR=$(EQ_DIR) PLATFORM_DIR=$(ASAP7_DIR) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(EQ_THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(SYNTH_RTL)" \
	    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(EQ_NETLIST) 2>&1 | tee $(EQ_DIR).log

# Prove the synthesized netlist equal to the RTL
eqcheck-synth: $(SYNTH_NETLIST)
	mkdir -p $(dir $(EQ_DIR))
	EQ_DIR=$(EQ_DIR)-synth PLATFORM_DIR=$(ASAP7_DIR) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(EQ_THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(SYNTH_RTL)" \
	    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(SYNTH_NETLIST) 2>&1 | tee $(EQ_DIR)-synth.log

# Prove the final netlist equal to the RTL
# The netlist is taken as the layout left it, so no rule rebuilds it here.
eqcheck-final:
	mkdir -p $(dir $(EQ_DIR))
	EQ_DIR=$(EQ_DIR)-final PLATFORM_DIR=$(ASAP7_DIR) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_THREADS=$(EQ_THREADS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(SYNTH_RTL)" \
	    GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck/run.sh $(EQ_FINAL_NETLIST) 2>&1 | tee $(EQ_DIR)-final.log

# Name the equivalence targets for other make files
equivalence: eqcheck
equivalence-synth: eqcheck-synth
equivalence-final: eqcheck-final
