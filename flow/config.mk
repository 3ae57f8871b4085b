# Faaborg-XBAR on the asap7 platform (OpenROAD-flow-scripts)

export DESIGN_NAME = faaborg_xbar
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_DIR)/build

# libraries
# The slow corner is the graded copy of the kit's SS files (SS_aged). Synthesis maps to LVT alone,
# so that SLVT only enters where timing repair asks for it. Placement and repair see all three flavours.
export ASAP7_USE_VT = LVT SLVT RVT
GRADE_DIR = $(BUILD_DIR)/grade
graded = $(foreach vt,$(1),\
  $(GRADE_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(GRADE_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(GRADE_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(GRADE_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(GRADE_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib)

export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

export CORNER = SS_AGED
export SS_AGED_NLDM_LIB_FILES = $(call graded,LVT)
export SS_AGED_TEMPERATURE = 100C
export SS_AGED_VOLTAGE = 0.63

export CORNERS = slow fast
export SLOW_LIB_FILES = $(call graded,LVT SLVT RVT) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/xbar_pkg.sv \
  $(filter-out %/xbar_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# floorplan
# floorplan.py writes the die and core areas from the synthesized netlist.
-include $(BUILD_DIR)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(BUILD_DIR)/floorplan/floorplan.tcl
export RESERVED_TRACKS_TCL = $(BUILD_DIR)/floorplan/reserved_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export SKIP_REPORT_METRICS = 1

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# timing repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 5

# clock tree and routing
include $(FLOW_DIR)/backend.mk
