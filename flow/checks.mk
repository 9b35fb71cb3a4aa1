# Our own checks of scan shift, reset, flat timing and static drop. PNR,
# simulate and the layout folders come from the tool and layout includes.

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
PYTHON ?= python3
LANE_DIR ?= build/vdsp_lane
TOP_DIR ?= build/vdsp_top
SIGNOFF_DIR ?= build/signoff
CELL_MODELS ?= $(CHECKS_DIR)/cells

.PHONY: checks signoff-checks scan-shift scan-shift-lane scan-shift-top scan-shift-lane-verilator \
        scan-shift-top-verilator reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-layout \
        flat-timing flat-timing-slow flat-timing-fast ir-drop ir-drop-lane ir-drop-top

checks: scan-shift reset-xcheck flat-timing ir-drop

# The same checks for sign-off, where a miss that signoff/pending lists under
# the check's target name is open rather than failed.
OWN_CHECKS := scan-shift-lane scan-shift-top reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-layout \
  flat-timing-slow flat-timing-fast ir-drop-lane ir-drop-top
signoff-checks:
	CHECKS_DIR=$(CHECKS_DIR) MAKE="$(MAKE)" bash scripts/own_checks.sh $(OWN_CHECKS)

# scan shift
# Each level's latest layout netlist, by stage number and without supply
# pins, and the chain listing that the stitching writes. Any of them may be
# named on the command line.
SCAN_LANE_NETLIST ?= $(lastword $(sort $(filter-out %_pg.v,$(wildcard $(LANE_DIR)/[0-9]_*.v))))
SCAN_TOP_NETLIST ?= $(lastword $(sort $(filter-out %_pg.v,$(wildcard $(TOP_DIR)/[0-9]_*.v))))
SCAN_LANE_LISTING ?= $(LANE_DIR)/reports/scan_chains.txt
SCAN_TOP_LISTING ?= $(TOP_DIR)/reports/scan_chains.txt
SCAN_SEED ?= 1

SCAN_LANE_ARGS = --top vdsp_lane --netlist $(SCAN_LANE_NETLIST) --listing $(SCAN_LANE_LISTING) \
  --cells $(CELL_MODELS) --seed $(SCAN_SEED)
SCAN_TOP_ARGS = --top vdsp_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
  --listing $(SCAN_TOP_LISTING) --lane-listing $(SCAN_LANE_LISTING) --cells $(CELL_MODELS) \
  --seed $(SCAN_SEED)

# Prepares the bench of one level, runs it in the four-state simulator and
# compares what came out.
define scan_shift
	$(PYTHON) scripts/scan_shift.py prepare $(2) --out $(CHECKS_DIR)/$(1)
	rm -f $(CHECKS_DIR)/$(1)/response.txt
	$(call simulate,$(CHECKS_DIR)/$(1)/files.f,scan_shift_tb,+pattern=$(CHECKS_DIR)/$(1)/pattern.txt \
	  +response=$(CHECKS_DIR)/$(1)/response.txt,$(SCAN_SEED)) > $(CHECKS_DIR)/$(1)/simulation.log 2>&1 \
	  || (tail -20 $(CHECKS_DIR)/$(1)/simulation.log; false)
	$(PYTHON) scripts/scan_shift.py check --out $(CHECKS_DIR)/$(1)
endef

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(call scan_shift,scan_lane,$(SCAN_LANE_ARGS))

scan-shift-top:
	$(call scan_shift,scan_top,$(SCAN_TOP_ARGS))

# The same benches in Verilator, two-state from a random start
scan-shift-lane-verilator:
	$(PYTHON) scripts/scan_shift.py run $(SCAN_LANE_ARGS) --threads $(CHECK_THREADS) \
	  --out $(CHECKS_DIR)/scan_lane_verilator

scan-shift-top-verilator:
	$(PYTHON) scripts/scan_shift.py run $(SCAN_TOP_ARGS) --threads $(CHECK_THREADS) \
	  --out $(CHECKS_DIR)/scan_top_verilator

# reset from an unknown state
# The bench must print its verdict: a run that ends early without it fails.
RESET_BENCH := tb/xcheck/reset_xcheck_tb.sv
RESET_NETLIST ?= build/synth/vdsp_top/vdsp_top.v

define reset_xcheck
	$(call simulate,$(CHECKS_DIR)/$(1)/files.f,reset_xcheck_tb,,1) > $(CHECKS_DIR)/$(1)/simulation.log 2>&1 \
	  || (tail -30 $(CHECKS_DIR)/$(1)/simulation.log; false)
	grep "reset xcheck: passed" $(CHECKS_DIR)/$(1)/simulation.log \
	  || (tail -30 $(CHECKS_DIR)/$(1)/simulation.log; false)
endef

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-layout

reset-xcheck-rtl: $(RESET_BENCH) designs/vdsp_top.json
	mkdir -p $(CHECKS_DIR)/reset_rtl
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + sys.argv[2:]))' \
	  designs/vdsp_top.json $(wildcard rtl/models/*.sv) $(RESET_BENCH) > $(CHECKS_DIR)/reset_rtl/files.f
	$(call reset_xcheck,reset_rtl)

# The top's synthesized netlist, with the lanes as RTL and the cells from
# their Liberty functions
reset-xcheck-netlist: $(RESET_BENCH) designs/vdsp_lane.json
	mkdir -p $(CHECKS_DIR)/reset_netlist
	test -f $(RESET_NETLIST) || (echo "missing $(RESET_NETLIST)"; false)
	$(PYTHON) scripts/scan_shift.py models --cells $(CELL_MODELS) --out $(CHECKS_DIR)/reset_netlist
	$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2:4] + json.load(open(sys.argv[1]))["files"] + sys.argv[4:]))' \
	  designs/vdsp_lane.json $(CELL_MODELS)/cells.v $(wildcard rtl/models/*.sv) $(RESET_NETLIST) $(RESET_BENCH) \
	  > $(CHECKS_DIR)/reset_netlist/files.f
	$(call reset_xcheck,reset_netlist)

# Both levels' latest layout netlists, with the scan swap and the chains,
# held in functional mode
reset-xcheck-layout: $(RESET_BENCH)
	mkdir -p $(CHECKS_DIR)/reset_layout
	$(PYTHON) scripts/scan_shift.py models --cells $(CELL_MODELS) --netlist $(SCAN_LANE_NETLIST) \
	  --netlist $(SCAN_TOP_NETLIST) --out $(CHECKS_DIR)/reset_layout
	printf '%s\n' $(CELL_MODELS)/cells.v $(CELL_MODELS)/clock_gates.v $(CHECKS_DIR)/reset_layout/physical_cells.v \
	  $(wildcard rtl/models/fake*.sv) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(RESET_BENCH) \
	  > $(CHECKS_DIR)/reset_layout/files.f
	$(call reset_xcheck,reset_layout)

# flat timing
# Each level's final netlist and parasitics from its sign-off run, by default.
# The flow's own final outputs may be named instead.
FLAT_TOP_NETLIST ?= $(SIGNOFF_DIR)/vdsp_top/layout/final.v
FLAT_LANE_NETLIST ?= $(SIGNOFF_DIR)/vdsp_lane/layout/final.v
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_DIR)/vdsp_top/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_DIR)/vdsp_top/parasitics/FF.spef
FLAT_LANE_SPEF_slow ?= $(SIGNOFF_DIR)/vdsp_lane/parasitics/SS.spef
FLAT_LANE_SPEF_fast ?= $(SIGNOFF_DIR)/vdsp_lane/parasitics/FF.spef
FLAT_SDC ?= flow/sdc/vdsp_top_func.sdc
FLAT_TIMER ?= $(PNR) -exit

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	CORNER=$* TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF_$*) LANE_SPEF=$(FLAT_LANE_SPEF_$*) SDC_FILE=$(FLAT_SDC) \
	  REPORT_DIR=$(CHECKS_DIR)/flat_timing THREADS=$(CHECK_THREADS) \
	  bash scripts/flat_timing.sh $(FLAT_TIMER)

# static drop
# Each level's final layout, at its sign-off power where a run has given one,
# else at the estimate of the lane's run. The top takes the lane's figure in
# the same way for each lane copy.
IR_LANE_DEF ?= $(LANE_DIR)/8_final.def
IR_TOP_DEF ?= $(TOP_DIR)/8_final.def
IR_LANE_SPEF ?=
IR_TOP_SPEF ?=
IR_BUMP_PITCH ?= 50
signoff_power = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(SIGNOFF_DIR)/$(1)/report.json 2>/dev/null)
IR_LANE_POWER_MW ?= $(call signoff_power,vdsp_lane)
IR_TOP_POWER_MW ?= $(call signoff_power,vdsp_top)

ir-drop: ir-drop-lane ir-drop-top

ir-drop-lane:
	LEVEL=lane DEF_FILE=$(IR_LANE_DEF) SDC_FILE=$(LANE_SDC) SPEF_FILE=$(IR_LANE_SPEF) \
	  POWER_MW=$(IR_LANE_POWER_MW) LIMIT_PCT=1.0 REPORT_DIR=$(CHECKS_DIR)/ir_drop THREADS=$(CHECK_THREADS) \
	  bash scripts/ir_drop.sh $(PNR) -exit

ir-drop-top:
	LEVEL=top DEF_FILE=$(IR_TOP_DEF) SDC_FILE=$(TOP_SDC) SPEF_FILE=$(IR_TOP_SPEF) LANE_DIR=$(LANE_DIR) \
	  POWER_MW=$(IR_TOP_POWER_MW) \
	  LANE_POWER_MW=$(or $(IR_LANE_POWER_MW),$(shell cat $(CHECKS_DIR)/ir_drop/lane_power_mw.txt 2>/dev/null)) \
	  BUMP_PITCH=$(IR_BUMP_PITCH) LIMIT_PCT=2.0 REPORT_DIR=$(CHECKS_DIR)/ir_drop THREADS=$(CHECK_THREADS) \
	  bash scripts/ir_drop.sh $(PNR) -exit

# grid study of the top
# The top's routed layout with its supply grid laid again under changed
# settings of flow/top_settings.tcl, and the drop of VDD and VSS on each, in
# OpenROAD's drop analysis (scripts/grid_study.tcl). Each lane draws the
# figure of the lane's whole sign-off run.
GRID_STUDY_DEF ?= $(TOP_DIR)/8_final.def
GRID_STUDY_LANE_MW ?= 141.0
GRID_STUDY_TOOL ?= openroad -no_splash -threads $(CHECK_THREADS) -exit
# Each variant states every grid setting that the variants change: old is
# the grid of commit 5dbe9c2, flow the one that flow/top_settings.tcl gives.
grid_old = m5_strap_pitch 10.8 m7_strap_pitch 21.6 mesh_width 1.6 mesh_pitch 25.0
GRID_STUDY_VARIANTS = flow old mesh_2u_10u8 m7_10u8 m5_5u4 mesh_5u4 mesh_1u6_5u4 m7_offset_10u4 m7_pitch_5u4
grid_study_settings_flow =
grid_study_settings_old = $(grid_old)
grid_study_settings_mesh_2u_10u8 = $(grid_old) mesh_width 2.0 mesh_pitch 10.8
grid_study_settings_m7_10u8 = $(grid_old) mesh_width 2.0 mesh_pitch 10.8 m7_strap_pitch 10.8
grid_study_settings_m5_5u4 = $(grid_old) mesh_width 2.0 mesh_pitch 10.8 m7_strap_pitch 10.8 m5_strap_pitch 5.4
grid_study_settings_mesh_5u4 = $(grid_old) mesh_width 2.0 mesh_pitch 5.4 m7_strap_pitch 10.8 m5_strap_pitch 5.4
# The deck wants 1 um between M8 (and M9) shapes with edges over 1 um long
# (M8.S.8), which 2 um straps every 5.4 um do not leave.
grid_study_settings_mesh_1u6_5u4 = $(grid_old) mesh_pitch 5.4 m7_strap_pitch 10.8 m5_strap_pitch 5.4
# Two variants of the flow's grid: its M7 straps with VDD and VSS swapped,
# and twice as many.
grid_study_settings_m7_offset_10u4 = m7_strap_offset 10.4
grid_study_settings_m7_pitch_5u4 = m7_strap_pitch 5.4

grid-study: $(addprefix grid-study-,$(GRID_STUDY_VARIANTS))

$(addprefix grid-study-,$(GRID_STUDY_VARIANTS)): grid-study-%:
	NAME=$* SETTINGS="$(grid_study_settings_$*)" DEF_FILE=$(GRID_STUDY_DEF) SDC_FILE=$(TOP_SDC) \
	  LANE_DIR=$(LANE_DIR) LANE_POWER_MW=$(GRID_STUDY_LANE_MW) REPORT_DIR=$(CHECKS_DIR)/grid_study \
	  bash scripts/grid_study.sh $(GRID_STUDY_TOOL)

# port window probe of the top
# The routed top extracted in OpenROAD (scripts/probe_extract.tcl), then the
# setup at SS and the hold at FF of the host port paths in the router's timer,
# as routed and with the flavour swaps that PORT_PROBE_SWAPS names
# (scripts/probe_port_window.tcl). A probe between sign-off runs, which
# saves nothing; its figures are the router's timer's, not sign-off's.
PORT_PROBE_DIR ?= $(CHECKS_DIR)/port_probe
PORT_PROBE_PORTS ?= host_*
PORT_PROBE_SWAPS ?= SWAP_HOLD_VT=SL SWAP_CLOCK_VT=R CLOCK_SHARE=0.6
PORT_PROBE_ENV = DESIGN=vdsp_top BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/8_final.v \
  SDC_FILE=$(TOP_SDC) LANE_DIR=$(LANE_DIR) THREADS=1 STAGE=8_final \
  SPEF=$(PORT_PROBE_DIR)/vdsp_top.spef PORTS='$(PORT_PROBE_PORTS)' $(PORT_PROBE_SWAPS)
.PHONY: port-probe
# It reads the layout as it stands and builds nothing.
port-probe:
	for f in $(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.def $(LANE_DIR)/vdsp_lane.lef; do \
	  test -f $$f || { echo "port probe: $$f is missing"; exit 1; }; done
	mkdir -p $(PORT_PROBE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE_DIR)/vdsp_lane.lef" \
	  DEF=$(TOP_DIR)/8_final.def SPEF=$(PORT_PROBE_DIR)/vdsp_top.spef \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/probe_extract.tcl \
	  > $(PORT_PROBE_DIR)/extract.log 2>&1 || (tail -20 $(PORT_PROBE_DIR)/extract.log; false)
	grep -q "^probe extraction: done" $(PORT_PROBE_DIR)/extract.log
	for corner in slow fast; do \
	  CORNER=$$corner $(PORT_PROBE_ENV) $(PNR) -exit scripts/probe_port_window.tcl \
	    > $(PORT_PROBE_DIR)/window_$$corner.log 2>&1 || { tail -20 $(PORT_PROBE_DIR)/window_$$corner.log; exit 1; }; \
	  grep -q "^port window $$corner: done" $(PORT_PROBE_DIR)/window_$$corner.log || exit 1; \
	  grep "^port window" $(PORT_PROBE_DIR)/window_$$corner.log; \
	done
