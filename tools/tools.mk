# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = gatesyn --version
# The summary line of cells, area and estimated slack
SYNTHESIS_SUMMARY = FLOW-040

# PLACE AND ROUTE
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_VERSION = laypnr -version
# Global-route overflow and detailed-route violation counts, for the stage summaries
LAYOUT_SUMMARY = GRT-9038\|DRT-0199

# EQUIVALENCE
# $(call reference,TOP,LIBS,OUTPUT TO LEAVE OUT,REFERENCE FILE,SOURCES)
reference = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(2),--lib $(lib)) --remove-port $(3) \
            --findings $(4).findings -o $(4) $(5)
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = python3 tools/equivalence_job.py
EQUIVALENCE_BUDGET_S = 1800
EQUIVALENCE_VERSION = eqcheck --version

# SIMULATION
# $(call simulate,FILE LIST,TOP,SEED) runs in four states from X and fails on an error or a failed assertion.
# Netlists take the kit's cell models without their timing.
SIMULATOR = poppy sim --threads 1 --build-threads 2
simulate = $(SIMULATOR) -f $(1) --top $(2) --seed $(3)
simulate_netlist = $(call simulate,$(1),$(2),$(3)) -nospecify
SIMULATOR_VERSION = poppy --version

# The commands and messages that the ECO layout stage needs
export LAYOUT_HOOKS = tools/layout_eco.tcl
