# GDS of both levels, merged from their final DEFs, and the layout pictures drawn from them

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANE_DIR ?= build/vdsp_lane
TOP_DIR ?= build/vdsp_top
IMAGE_DIR ?= doc/images
GDS_STAGE ?= 8_final

KIT_TAGS := R L SL
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(KIT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS = $(foreach tag,$(KIT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The platform has no layout for its fake memories. They are drawn from their LEFs as
# black boxes, with their outline, pins and labels, so that the straps and wires
# that end on their pins land on metal.
BLACK_BOXES := fakeram7_.*|fakeregfile_.*

LANE_GDS = $(LANE_DIR)/$(GDS_STAGE).gds
TOP_GDS = $(TOP_DIR)/$(GDS_STAGE).gds
LANE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE_DIR)/vdsp_lane.lef

# Merges one DEF: $(call merge_gds,DEF,MACRO_LEFS,BLOCK_GDS,LOG)
define merge_gds
	mkdir -p $(@D) $(dir $(4))
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(1) --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --abstract '$(BLACK_BOXES)' \
	  $(addprefix --lef ,$(KIT_LEFS) $(2)) $(addprefix --layout ,$(KIT_GDS) $(3)) \
	  > $(4) 2>&1 || (tail -20 $(4); false)
	grep '^gds_merge: cells' $(4)
endef

.PHONY: lane-gds top-gds gds gds-images

lane-gds: $(LANE_GDS)
top-gds: $(TOP_GDS)
gds: lane-gds top-gds

$(LANE_GDS): $(LANE_DIR)/$(GDS_STAGE).def scripts/gds_merge.py
	$(call merge_gds,$<,$(LANE_MACRO_LEFS),,$(LANE_DIR)/logs/$(GDS_STAGE)_gds.log)

$(TOP_GDS): $(TOP_DIR)/$(GDS_STAGE).def $(LANE_GDS) $(LANE_DIR)/vdsp_lane.lef scripts/gds_merge.py
	$(call merge_gds,$<,$(TOP_MACRO_LEFS),$(LANE_GDS),$(TOP_DIR)/logs/$(GDS_STAGE)_gds.log)

# placed layouts, for the pictures
$(LANE_DIR)/4_place.gds: $(LANE_DIR)/4_place.odb scripts/gds_merge.py
	$(call merge_gds,$(LANE_DIR)/4_place.def,$(LANE_MACRO_LEFS),,$(LANE_DIR)/logs/4_place_gds.log)

$(TOP_DIR)/4_place.gds: $(TOP_DIR)/4_place.odb $(LANE_DIR)/4_place.gds $(LANE_DIR)/vdsp_lane.lef \
    scripts/gds_merge.py
	$(call merge_gds,$(TOP_DIR)/4_place.def,$(TOP_MACRO_LEFS),$(LANE_DIR)/4_place.gds,$(TOP_DIR)/logs/4_place_gds.log)

# pictures
# The placed top is drawn with each lane's own placement in it.
draw_layout = $(KLAYOUT_PYTHON) scripts/layout_picture.py --gds $(1) --out $@ --style $(2) --width $(3) $(4)

gds-images: $(IMAGE_DIR)/vdsp_lane_routed.png $(IMAGE_DIR)/vdsp_top_routed.png \
  $(IMAGE_DIR)/vdsp_top_placed_lanes.png

$(IMAGE_DIR)/vdsp_lane_routed.png: $(LANE_GDS) scripts/layout_picture.py
	$(call draw_layout,$<,routed,540)

# The top's M8 and M9 meshes, a strap every 5.4 um, would cover the picture:
# it is drawn up to M7.
$(IMAGE_DIR)/vdsp_top_routed.png: $(TOP_GDS) scripts/layout_picture.py
	$(call draw_layout,$<,routed,720,--top-metal 70)

$(IMAGE_DIR)/vdsp_top_placed_lanes.png: $(TOP_DIR)/4_place.gds scripts/layout_picture.py
	$(call draw_layout,$<,placed,720)
