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
TOP_COMMON = flow/common.tcl flow/top_settings.tcl

# Runs one stage with its log, and shows the log's end when it fails.
define run_stage
	mkdir -p $(2)/logs
	$(1) $(PNR) -exit $(3) > $(2)/logs/$(4).log 2>&1 || (tail -40 $(2)/logs/$(4).log; false)
endef

.PHONY: lane-place top-place top-groute layout-images check-floorplan

lane-place: $(LANE_DIR)/4_place.odb $(LANE_DIR)/vdsp_lane.lef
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

$(LANE_DIR)/vdsp_lane.lef $(LANE_DIR)/vdsp_lane.lib &: $(LANE_DIR)/4_place.odb flow/lane_abstract.tcl
	$(call run_stage,$(LANE_ENV),$(LANE_DIR),flow/lane_abstract.tcl,abstract)

# top
$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(LANE_DIR)/vdsp_lane.lef \
    flow/top_floorplan.tcl flow/pins/vdsp_top.pins $(TOP_COMMON)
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
$(IMAGE_DIR)/vdsp_lane_placed.png: $(LANE_DIR)/4_place.odb flow/picture.tcl
	mkdir -p $(@D)
	$(LANE_ENV) DEF_FILE=$(LANE_DIR)/4_place.def IMAGE_FILE=$@ IMAGE_WIDTH=540 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1

$(IMAGE_DIR)/vdsp_top_placed.png: $(TOP_DIR)/4_place.odb flow/picture.tcl
	mkdir -p $(@D)
	$(TOP_ENV) DEF_FILE=$(TOP_DIR)/4_place.def IMAGE_FILE=$@ IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

$(IMAGE_DIR)/vdsp_top_congestion.png: $(TOP_DIR)/5_groute.odb flow/picture.tcl
	mkdir -p $(@D)
	$(TOP_ENV) DEF_FILE=$(TOP_DIR)/4_place.def IMAGE_FILE=$@ IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	  CONGESTION_FILE=$(TOP_DIR)/reports/5_groute_congestion.rpt \
	  $(OPENROAD) -exit flow/picture.tcl > $(TOP_DIR)/logs/picture_congestion.log 2>&1

# floorplan targets
check-floorplan: $(LANE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py --lane $(LANE_DIR)/4_place.def --top $(TOP_DIR)/4_place.def
