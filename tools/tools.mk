# Tools of the flow and their common options, included by the Makefile

# tools
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# threads
SYNTH_THREADS ?= 4

# synthesis of one level: $(call synthesize,LEVEL), with build/synth/vdsp_LEVEL/files.txt in place
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) --run-record build/synth/vdsp_$(1)/run.json tools/synth.tcl $(1)

# the router, for the layout stages: $(PNR) -exit SCRIPT
PNR = $(PNR_TOOL)

# one bench run in the simulator: $(call simulate,FILELIST,TOP,PLUSARGS,SEED)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(4) $(3)

# equivalence of a netlist against the RTL: $(call prove,JOB)
prove = $(EQUIV_TOOL) --config $(1)

# equivalence targets
include tools/equiv.mk
