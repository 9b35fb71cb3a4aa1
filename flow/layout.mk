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
PYTHON ?= python3
OPENROAD ?= openroad
IMAGE_DIR ?= doc/images

LANE_ENV = DESIGN=vdsp_lane BUILD_DIR=$(LANE_DIR) NETLIST=$(LANE_NETLIST) \
  SDC_FILE=$(LANE_SDC) THREADS=$(LAYOUT_THREADS)
TOP_ENV = DESIGN=vdsp_top BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) \
  SDC_FILE=$(TOP_SDC) THREADS=$(LAYOUT_THREADS) LANE_DIR=$(LANE_DIR)
LANE_PLACED_DEF = $(wildcard $(LANE_DIR)/4_place.def)
TOP_PLACED_DEF = $(wildcard $(TOP_DIR)/4_place.def)
LAYOUT_NETLISTS = $(wildcard $(LANE_DIR)/4_place.v $(TOP_DIR)/4_place.v)

LANE_COMMON = flow/common.tcl flow/lane_settings.tcl
LANE_VIEWS = $(LANE_DIR)/vdsp_lane.lef $(foreach corner,slow typical fast,$(LANE_DIR)/vdsp_lane_$(corner).lib)
TOP_COMMON = flow/common.tcl flow/top_settings.tcl

# Runs one stage with its log, and shows the log's end when it fails.
define run_stage
	mkdir -p $(2)/logs
	$(1) $(PNR) -exit $(3) > $(2)/logs/$(4).log 2>&1 || (tail -40 $(2)/logs/$(4).log; false)
endef

.PHONY: lane-place lane-views top-place top-groute layout-images check-floorplan

lane-place: $(LANE_DIR)/4_place.odb
lane-views: $(LANE_VIEWS)
top-place: $(TOP_DIR)/4_place.odb
top-groute: $(TOP_DIR)/5_groute.odb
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

$(LANE_DIR)/4_place.odb: $(LANE_DIR)/3_pdn.odb $(LANE_DIR)/dont_use.txt flow/lane_place.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/lane_place.tcl,4_place)

# The abstract is written in the slow corner's session, and each corner's timing view
# in a session of its own.
$(LANE_DIR)/vdsp_lane.lef $(LANE_DIR)/vdsp_lane_slow.lib &: $(LANE_DIR)/4_place.odb \
    flow/lane_abstract.tcl $(LANE_SDC)
	$(call run_stage,$(LANE_ENV) CORNER=slow,$(LANE_DIR),flow/lane_abstract.tcl,views_slow)

$(LANE_DIR)/vdsp_lane_typical.lib $(LANE_DIR)/vdsp_lane_fast.lib: $(LANE_DIR)/vdsp_lane_%.lib: \
    $(LANE_DIR)/4_place.odb flow/lane_abstract.tcl $(LANE_SDC)
	$(call run_stage,$(LANE_ENV) CORNER=$*,$(LANE_DIR),flow/lane_abstract.tcl,views_$*)

# top
$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(LANE_DIR)/vdsp_lane.lef \
    $(LANE_DIR)/vdsp_lane_slow.lib flow/top_floorplan.tcl flow/pins/vdsp_top.pins $(TOP_COMMON)
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_floorplan.tcl,1_floorplan)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/1_floorplan.odb flow/scan_swap.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/scan_swap.tcl,2_scan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_scan.odb flow/top_pdn.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_pdn.tcl,3_pdn)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/dont_use.txt flow/top_place.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_place.tcl,4_place)

$(TOP_DIR)/5_groute.odb: $(TOP_DIR)/4_place.odb flow/top_groute.tcl
	$(call run_stage,$(TOP_ENV),$(TOP_DIR),flow/top_groute.tcl,5_groute)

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

$(IMAGE_DIR)/vdsp_top_congestion.png: $(TOP_DIR)/5_groute.odb flow/picture.tcl
	$(call draw_picture,$(TOP_ENV) DEF_FILE=$(TOP_DIR)/4_place.def \
	  CONGESTION_FILE=$(TOP_DIR)/reports/5_groute_congestion.rpt,720,$(TOP_DIR),picture_congestion)

# floorplan targets
check-floorplan: $(LANE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --lane $(LANE_DIR)/4_place.def --top $(TOP_DIR)/4_place.def
