# Layout stages of both levels, from the synthesized netlists to placement
# and the top's global route. PNR, and the variables below where set there,
# come from the tool include.

LAYOUT_THREADS ?= 4
SYNTH_DIR ?= build/synth
LANE_DIR ?= build/vdsp_lane
TOP_DIR ?= build/vdsp_top
LANE_NETLIST ?= $(SYNTH_DIR)/vdsp_lane/vdsp_lane.v
TOP_NETLIST ?= $(SYNTH_DIR)/vdsp_top/vdsp_top.v
LANE_SDC ?= flow/sdc/vdsp_lane_func.sdc
TOP_SDC ?= flow/sdc/vdsp_top_func.sdc
TOP_SHIFT_SDC ?= flow/sdc/vdsp_top_shift.sdc
PYTHON ?= python3
OPENROAD ?= openroad
IMAGE_DIR ?= doc/images

LANE_ENV = DESIGN=vdsp_lane BUILD_DIR=$(LANE_DIR) NETLIST=$(LANE_NETLIST) \
  SDC_FILE=$(LANE_SDC) THREADS=$(LAYOUT_THREADS)
TOP_ENV = DESIGN=vdsp_top BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) \
  SDC_FILE=$(TOP_SDC) THREADS=$(LAYOUT_THREADS) LANE_DIR=$(LANE_DIR)
LANE_PLACED_DEF = $(wildcard $(LANE_DIR)/4_place.def)
TOP_PLACED_DEF = $(wildcard $(TOP_DIR)/4_place.def)
LAYOUT_NETLISTS = $(wildcard $(LANE_DIR)/4_place.v $(TOP_DIR)/4_place.v $(LANE_DIR)/8_final.v $(TOP_DIR)/8_final.v)

LANE_COMMON = flow/common.tcl flow/lane_settings.tcl
LANE_VIEWS = $(LANE_DIR)/vdsp_lane.lef $(foreach corner,slow typical fast,$(LANE_DIR)/vdsp_lane_$(corner).lib)
TOP_COMMON = flow/common.tcl flow/top_settings.tcl

# Runs one stage with its log, and shows the log's end when it fails.
define run_stage
	mkdir -p $(2)/logs
	$(1) $(PNR) -exit $(3) > $(2)/logs/$(4).log 2>&1 || (tail -40 $(2)/logs/$(4).log; false)
endef

.PHONY: lane-place lane-cts top-shift-hold lane-groute lane-route lane-final lane-views top-place top-congestion \
  top-cts top-groute top-route top-final layout-images check-floorplan

lane-place: $(LANE_DIR)/4_place.odb
lane-cts: $(LANE_DIR)/5_cts.odb
lane-groute: $(LANE_DIR)/6_groute.odb
lane-route: $(LANE_DIR)/7_route.odb
lane-final: $(LANE_DIR)/8_final.odb
lane-views: $(LANE_VIEWS)
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-shift-hold: $(TOP_DIR)/5_shift.odb
top-groute: $(TOP_DIR)/6_groute.odb
top-route: $(TOP_DIR)/7_route.odb
top-final: $(TOP_DIR)/8_final.odb
top-congestion: $(TOP_DIR)/4_congestion.odb
layout-images: $(IMAGE_DIR)/vdsp_lane_placed.png $(IMAGE_DIR)/vdsp_top_placed.png \
  $(IMAGE_DIR)/vdsp_top_congestion.png

# do-not-use cells
$(LANE_DIR)/dont_use.txt $(TOP_DIR)/dont_use.txt: scripts/banned_cells.py
	mkdir -p $(@D)
	$(PYTHON) scripts/banned_cells.py --where everywhere --names > $@

# lane
$(LANE_DIR)/1_floorplan.odb: $(LANE_NETLIST) $(LANE_SDC) flow/lane_floorplan.tcl \
    flow/pins/vdsp_lane.pins $(LANE_COMMON)
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/lane_floorplan.tcl,1_floorplan)

$(LANE_DIR)/2_scan.odb: $(LANE_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/scan_swap.tcl,2_scan)

$(LANE_DIR)/3_pdn.odb: $(LANE_DIR)/2_scan.odb flow/lane_pdn.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/lane_pdn.tcl,3_pdn)

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/3_pdn.odb $(LANE_DIR)/dont_use.txt flow/lane_place.tcl flow/scan_chains.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/lane_place.tcl,4_place)

# lane clock tree, routing and final stage
$(LANE_DIR)/5_cts.odb: $(LANE_DIR)/4_place.odb flow/cts.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/cts.tcl,5_cts)

$(LANE_DIR)/6_groute.odb: $(LANE_DIR)/5_cts.odb flow/groute.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/groute.tcl,6_groute)

$(LANE_DIR)/7_route.odb: $(LANE_DIR)/6_groute.odb flow/route.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/route.tcl,7_route)

$(LANE_DIR)/7_eco.odb: $(LANE_DIR)/7_route.odb flow/eco.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/eco.tcl,7_eco)

$(LANE_DIR)/8_final.odb $(LANE_DIR)/8_final.def $(LANE_DIR)/8_final.v $(LANE_DIR)/8_final.spef &: \
    $(LANE_DIR)/7_eco.odb flow/final.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/final.tcl,8_final)

# The abstract is written in the slow corner's session, and each corner's timing view
# in a session of its own, from the final stage unless LANE_VIEW_STAGE names an
# earlier one, such as 5_cts, for a top that starts before the lane is routed.
LANE_VIEW_STAGE ?= 8_final
LANE_VIEW_ENV = $(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE)
$(LANE_DIR)/vdsp_lane.lef $(LANE_DIR)/vdsp_lane_slow.lib &: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb \
    flow/abstract.tcl $(LANE_SDC)
	$(call run_stage,$(LANE_VIEW_ENV) CORNER=slow,$(LANE_DIR),flow/abstract.tcl,views_slow)

$(LANE_DIR)/vdsp_lane_typical.lib $(LANE_DIR)/vdsp_lane_fast.lib: $(LANE_DIR)/vdsp_lane_%.lib: \
    $(LANE_DIR)/$(LANE_VIEW_STAGE).odb flow/abstract.tcl $(LANE_SDC)
	$(call run_stage,$(LANE_VIEW_ENV) CORNER=$*,$(LANE_DIR),flow/abstract.tcl,views_$*)

# top
$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(LANE_DIR)/vdsp_lane.lef \
    $(LANE_DIR)/vdsp_lane_slow.lib flow/top_floorplan.tcl flow/pins/vdsp_top.pins $(TOP_COMMON)
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_floorplan.tcl,1_floorplan)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/scan_swap.tcl,2_scan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_scan.odb flow/top_pdn.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_pdn.tcl,3_pdn)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/dont_use.txt flow/top_place.tcl flow/scan_chains.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_place.tcl,4_place)

$(TOP_DIR)/4_congestion.odb: $(TOP_DIR)/4_place.odb flow/top_congestion.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_congestion.tcl,4_congestion)

# top clock tree, routing and final stage
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb flow/cts.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/cts.tcl,5_cts)

$(TOP_DIR)/5_shift.odb: $(TOP_DIR)/5_cts.odb flow/shift_hold.tcl $(TOP_SHIFT_SDC)
	$(call run_stage,$(TOP_ENV) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC),$(TOP_DIR),flow/shift_hold.tcl,5_shift)

$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/5_shift.odb flow/groute.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/groute.tcl,6_groute)

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/6_groute.odb flow/route.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/route.tcl,7_route)

$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/7_route.odb flow/eco.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/eco.tcl,7_eco)

$(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.v $(TOP_DIR)/8_final.spef &: \
    $(TOP_DIR)/7_eco.odb flow/final.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/final.tcl,8_final)

# top hand-off views, from the final stage, one corner a session
TOP_VIEWS = $(TOP_DIR)/vdsp_top.lef $(foreach corner,slow typical fast,$(TOP_DIR)/vdsp_top_$(corner).lib)
TOP_VIEW_ENV = $(TOP_ENV) VIEW_STAGE=8_final
$(TOP_DIR)/vdsp_top.lef $(TOP_DIR)/vdsp_top_slow.lib &: $(TOP_DIR)/8_final.odb flow/abstract.tcl $(TOP_SDC)
	$(call run_stage,$(TOP_VIEW_ENV) CORNER=slow,$(TOP_DIR),flow/abstract.tcl,views_slow)

$(TOP_DIR)/vdsp_top_typical.lib $(TOP_DIR)/vdsp_top_fast.lib: $(TOP_DIR)/vdsp_top_%.lib: \
    $(TOP_DIR)/8_final.odb flow/abstract.tcl $(TOP_SDC)
	$(call run_stage,$(TOP_VIEW_ENV) CORNER=$*,$(TOP_DIR),flow/abstract.tcl,views_$*)

# hand-off constraints
# Each mode's SDC that sign-off judges, one for each corner, with the port
# budgets counted from the reference pin that sign-off's run on the final
# layout chose there, so that they read without the sign-off command's
# helper. The runs must be newer than the layout and the constraints.
SIGNOFF_DIR ?= build/signoff
HANDOFF_CORNERS := SS TT FF
handoff_sdc = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(2)/vdsp_$(1)_$(mode)_$(corner).sdc))
LANE_HANDOFF_SDC = $(call handoff_sdc,lane,$(LANE_DIR))
TOP_HANDOFF_SDC = $(call handoff_sdc,top,$(TOP_DIR))

$(LANE_HANDOFF_SDC) &: $(LANE_DIR)/8_final.def $(LANE_SDC) flow/sdc/vdsp_lane_shift.sdc signoff/vdsp_lane.toml \
    scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --config signoff/vdsp_lane.toml --signoff $(SIGNOFF_DIR)/vdsp_lane \
	  --layout $(LANE_DIR)/8_final.def --corners $(HANDOFF_CORNERS) --out $(LANE_DIR)

$(TOP_HANDOFF_SDC) &: $(TOP_DIR)/8_final.def $(TOP_SDC) $(TOP_SHIFT_SDC) signoff/vdsp_top.toml scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --config signoff/vdsp_top.toml --signoff $(SIGNOFF_DIR)/vdsp_top \
	  --layout $(TOP_DIR)/8_final.def --corners $(HANDOFF_CORNERS) --out $(TOP_DIR)

# Hand-off of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF, and the
# SDC of each mode and corner.
.PHONY: top-views handoff
top-views: $(TOP_VIEWS)
handoff: $(LANE_VIEWS) $(TOP_VIEWS) $(LANE_DIR)/8_final.gds $(TOP_DIR)/8_final.gds \
  $(LANE_HANDOFF_SDC) $(TOP_HANDOFF_SDC)

# pictures
# Cells are drawn only where they span a pixel or more, so each picture is drawn at four
# times its width and shrunk, which shows the cells as shades of grey, and then lightened
# so that sparse cells show.
MAGICK ?= magick
define draw_picture
	mkdir -p $(@D) $(3)/logs
	$(1) IMAGE_WIDTH=$$(($(2) * 4)) IMAGE_FILE=$(3)/$(4).large.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(3)/logs/$(4).log 2>&1 || (tail -20 $(3)/logs/$(4).log; false)
	$(MAGICK) $(3)/$(4).large.png -filter Box -resize $(2)x -gamma 1.8 -colors 32 PNG8:$@
endef

$(IMAGE_DIR)/vdsp_lane_placed.png: $(LANE_DIR)/4_place.odb flow/picture.tcl
	$(call draw_picture,$(LANE_ENV) DEF_FILE=$(LANE_DIR)/4_place.def,540,$(LANE_DIR),picture)

$(IMAGE_DIR)/vdsp_top_placed.png: $(TOP_DIR)/4_place.odb flow/picture.tcl
	$(call draw_picture,$(TOP_ENV) DEF_FILE=$(TOP_DIR)/4_place.def,720,$(TOP_DIR),picture)

$(IMAGE_DIR)/vdsp_top_congestion.png: $(TOP_DIR)/4_congestion.odb flow/picture.tcl
	$(call draw_picture,$(TOP_ENV) DEF_FILE=$(TOP_DIR)/4_place.def \
	  CONGESTION_FILE=$(TOP_DIR)/reports/4_congestion_congestion.rpt,720,$(TOP_DIR),picture_congestion)

# floorplan targets
check-floorplan: $(LANE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --lane $(LANE_DIR)/4_place.def --top $(TOP_DIR)/4_place.def
