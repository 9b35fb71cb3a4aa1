# Equivalence of each level's netlist against the RTL: make equiv-lane|equiv-top [NETLIST=FILE]

EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 2
EQUIV_BUDGET ?= 3600
EQUIV_SCAN ?= auto
PYTHON ?= python3

# last netlist of each level
EQUIV_LANE_NETLISTS = $(SYNTH_DIR)/vdsp_lane/vdsp_lane.v $(LANE_DIR)/4_place.v $(LANE_DIR)/8_final.v
EQUIV_TOP_NETLISTS = $(SYNTH_DIR)/vdsp_top/vdsp_top.v $(TOP_DIR)/4_place.v $(TOP_DIR)/8_final.v

# The top's RTL reads arrays of 3 and 7 entries with indexes that can pass their end,
# which the reference holds as x. The top's proof therefore lets such an x stand for
# any value, while the lane's holds the netlist to every value that an x may take.
EQUIV_GOLDEN_X_lane = free
EQUIV_GOLDEN_X_top = dont_care

# One job per level in its own folder. A layout netlist, which holds scan flip-flops,
# is proved with scan_en held at 0 and scan_out left out of both designs.
define prove_level
	@netlist='$(or $(NETLIST),$(lastword $(wildcard $(2))))'; \
	if [ -z "$$netlist" ]; then echo "equiv-$(1): no netlist of vdsp_$(1) yet"; exit 1; fi; \
	$(PYTHON) tools/equiv.py --level $(1) --netlist "$$netlist" \
	    --stages $(or $(STAGES),$(SYNTH_DIR)/vdsp_$(1)/stages) --work $(EQUIV_DIR)/$(1) \
	    --scan $(EQUIV_SCAN) --golden-x $(EQUIV_GOLDEN_X_$(1)) \
	    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	    --reference-tool $(SYNTH_TOOL) --checker $(EQUIV_TOOL)
endef

.PHONY: equiv-lane equiv-top equiv

equiv-lane:
	$(call prove_level,lane,$(EQUIV_LANE_NETLISTS))

equiv-top:
	$(call prove_level,top,$(EQUIV_TOP_NETLISTS))

equiv: equiv-lane equiv-top
