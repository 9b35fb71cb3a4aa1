# Cluny-VDSP build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

SYNTH_DIR := build/synth
LANE_NETLIST := $(SYNTH_DIR)/vdsp_lane/vdsp_lane.v
TOP_NETLIST := $(SYNTH_DIR)/vdsp_top/vdsp_top.v

# The layout is timed in the functional mode.
LANE_SDC := flow/sdc/vdsp_lane_func.sdc
TOP_SDC := flow/sdc/vdsp_top_func.sdc

.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/layout.mk
-include flow/gds.mk
-include flow/checks.mk

RTL := $(wildcard rtl/*/*.sv)
BENCH := $(wildcard tb/*.sv)

.PHONY: all synth synth-lane synth-top sim check check-netlists signoff-design signoff-bench \
        signoff-early signoff-lane signoff-top signoff-build signoff clean-synth ci-layout \
        ci-early-lane ci-early-top

all: synth

# do-not-use cells
$(SYNTH_DIR)/dont_use.txt: scripts/banned_cells.py
	mkdir -p $(@D)
	$(PYTHON) scripts/banned_cells.py --names > $@.tmp
	mv $@.tmp $@

# Synthesis reads the design files in their order, without the macros' models.
$(SYNTH_DIR)/%/files.txt: designs/%.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $< > $@

# synthesis
$(LANE_NETLIST): $(SYNTH_DIR)/dont_use.txt $(SYNTH_DIR)/vdsp_lane/files.txt tools/synth.tcl \
                 flow/sdc/vdsp_lane_func.sdc $(RTL)
	$(call synthesize,lane)

# The top is built against the lane's slow timing view once the layout has written one,
# else with the lane as a black box with the ports of its RTL. LANE_LIB names another
# view, or builds the lane's layout first where it names the slow view before it exists.
LANE_LIB ?= $(wildcard $(LANE_DIR)/vdsp_lane_slow.lib)
$(TOP_NETLIST): $(SYNTH_DIR)/dont_use.txt $(SYNTH_DIR)/vdsp_top/files.txt tools/synth.tcl \
                flow/sdc/vdsp_top_func.sdc $(RTL) $(LANE_LIB)
	LANE_LIB=$(LANE_LIB) $(call synthesize,top)

synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)
synth: synth-lane synth-top

# bench runs in the simulator, with the period that sign-off adds
SIM_DIR := build/sim
$(SIM_DIR)/files.f: designs/vdsp_top.json $(RTL) $(BENCH)
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sorted(set(sys.argv[2:]) - set(d["files"])) + d["bench"]["files"]))' \
	    $< $(wildcard rtl/models/*.sv) > $@

sim: $(SIM_DIR)/files.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/vdsp_top.json"))["bench"]["plusargs"]))' | \
	while read -r plusargs; do \
	    echo "== $$plusargs"; \
	    $(call simulate,$<,vdsp_tb,$$plusargs +period_ns=0.8695,1) || exit 1; \
	done

# checks held on every netlist and placement
check: check-netlists check-floorplan

check-netlists: $(LANE_NETLIST) $(TOP_NETLIST) $(LAYOUT_NETLISTS)
	$(PYTHON) scripts/banned_cells.py --check $^

# sign-off, by parts and whole
signoff-design:
	$(SIGNOFF) run signoff/vdsp_lane.toml --only lock,design --out build/signoff/design-lane
	$(SIGNOFF) run signoff/vdsp_top.toml --only lock,design --out build/signoff/design-top

signoff-bench:
	$(SIGNOFF) run signoff/vdsp_top.toml --only bench --out build/signoff/bench-top

# The early run takes each level's placed DEF where the layout flow names one, else its
# synthesized netlist.
signoff-early: $(LANE_NETLIST) $(TOP_NETLIST)
	$(SIGNOFF) run signoff/vdsp_lane.toml --early $(or $(LANE_PLACED_DEF),$(LANE_NETLIST)) \
	    --out build/signoff/early-lane
	$(SIGNOFF) run signoff/vdsp_top.toml --early $(or $(TOP_PLACED_DEF),$(TOP_NETLIST)) \
	    --out build/signoff/early-top

# Layout check for CI, from an empty build folder: both levels synthesized, placed,
# given their clock trees and routed in detail, the top on the lane's final views;
# the early sign-off run of each level on its placed DEF, the top's with the lane's
# views written, beside the stages that follow; then the floorplan and cell checks,
# the sign-off checks of constraints, macros, supplies, routing and slack on each
# routed level, and the proof of each level's last netlist against the RTL. A miss
# fails unless signoff/pending lists it.
LANE_SLOW_VIEW := $(LANE_DIR)/vdsp_lane_slow.lib
LAYOUT_CHECKS := constrained,exceptions,sdc,placement,macros,grid,routing,slack,electrical,clocks
# The top's routed checks of constraints, exceptions and clocks rest on a timing audit of
# each mode that took some 60 minutes a mode, one after the other (whole run at 76c9df7),
# and its routing check takes some 40 minutes of its own (--only run on the layout of
# da6c5d6), while the last CI run already took 130 of its 180 minutes. Its early run
# judges constraints, exceptions and SDC on the placed DEF.
TOP_LAYOUT_CHECKS := placement,macros,grid,slack,electrical
# The lane's checks run while the top is laid out.
ci-layout:
	$(MAKE) lane-place
	$(MAKE) ci-early-lane > build/signoff-ci-lane-early.log 2>&1 & early=$$!; \
	$(MAKE) lane-final lane-views lane-gds; built=$$?; \
	wait $$early; early=$$?; cat build/signoff-ci-lane-early.log; \
	[ $$built -eq 0 ] && [ $$early -eq 0 ]
	$(SIGNOFF) run signoff/vdsp_lane.toml --only $(LAYOUT_CHECKS) -j 2 --out build/signoff/ci-lane-layout \
	    > build/signoff-ci-lane-layout.log 2>&1 & lane=$$!; \
	$(MAKE) LANE_LIB=$(LANE_SLOW_VIEW) top-place; top=$$?; \
	$(MAKE) ci-early-top > build/signoff-ci-top-early.log 2>&1 & early=$$!; \
	[ $$top -eq 0 ] && $(MAKE) LANE_LIB=$(LANE_SLOW_VIEW) top-final top-congestion && \
	$(MAKE) LANE_LIB=$(LANE_SLOW_VIEW) check-floorplan check-netlists && \
	$(SIGNOFF) run signoff/vdsp_top.toml --only $(TOP_LAYOUT_CHECKS) -j 2 --out build/signoff/ci-top-layout; \
	top=$$?; wait $$lane; lane=$$?; wait $$early; early=$$?; \
	cat build/signoff-ci-lane-layout.log build/signoff-ci-top-early.log; \
	[ $$top -eq 0 ] && [ $$lane -eq 0 ] && [ $$early -eq 0 ]
	$(MAKE) equiv-lane equiv-top

# early runs on the placed DEFs, as they stand
ci-early-lane:
	$(SIGNOFF) run signoff/vdsp_lane.toml --early $(LANE_DIR)/4_place.def -j 2 --out build/signoff/ci-lane-early

ci-early-top:
	$(SIGNOFF) run signoff/vdsp_top.toml --early $(TOP_DIR)/4_place.def -j 2 --out build/signoff/ci-top-early

signoff-lane:
	$(SIGNOFF) run signoff/vdsp_lane.toml -j 4

signoff-top: signoff-lane
	$(SIGNOFF) run signoff/vdsp_top.toml -j 4

# Whole sign-off: each level built to GDS, the top on the lane's final views, as
# far as the build is out of date (from a clean checkout, all of it); the sign-off
# command on both levels; and our own checks on what those runs extracted. A miss
# of our own checks fails unless signoff/pending lists it.
signoff-build:
	$(MAKE) lane-final lane-views lane-gds
	$(MAKE) LANE_LIB=$(LANE_SLOW_VIEW) top-final top-gds

signoff: signoff-build
	status=0; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-checks || status=1; \
	exit $$status

clean-synth:
	rm -rf $(SYNTH_DIR)

# CI: the model's own test, the RTL checks of both levels with mutants, and the layout
# check, side by side. Each part writes its log under build/ci.
CI_DIR := build/ci
CI_PARTS := ci-model ci-function-lane ci-function-top ci-layout

.PHONY: ci $(CI_PARTS)

ci-model:
	$(PYTHON) tests/test_model.py
	$(PYTHON) model/gen_cases.py --check

ci-function-lane:
	$(SIGNOFF) run signoff/vdsp_lane.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-lane

ci-function-top:
	$(SIGNOFF) run signoff/vdsp_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-top

ci:
	CI_DIR=$(CI_DIR) bash scripts/ci_parts.sh $(CI_PARTS)
