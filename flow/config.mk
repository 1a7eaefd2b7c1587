# OpenROAD-flow-scripts settings of disparity_estimator

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = disparity_estimator
export DESIGN_NICKNAME = disparity_estimator
export PLATFORM = ihp-sg13g2
export FLOW_DIR

# Run control
export NUM_CORES = 8
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# Libraries and macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WINDOW_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
RECORD_SRAM = RM_IHPSG13_1P_256x16_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW_SRAM)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(RECORD_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW_SRAM)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(RECORD_SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(WINDOW_SRAM).lef $(SRAM_DIR)/lef/$(RECORD_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(WINDOW_SRAM).gds $(SRAM_DIR)/gds/$(RECORD_SRAM).gds
export WINDOW_SRAM RECORD_SRAM

# Synthesis
# The RTL list comes from design.json, or from FLOW_VERILOG_FILES when flow.mk passes one.
FLOW_VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json 2>/dev/null))
export VERILOG_FILES = $(FLOW_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6734
export SDC_FILE = $(FLOW_DIR)/disparity_estimator_flow.sdc

# Floorplan
# floorplan.py writes the outline and the macro and pin places after synthesis.
export GEOMETRY_DIR = $(WORK_HOME)/geometry
-include $(WORK_HOME)/geometry/geometry.mk
export REMOVE_ABC_BUFFERS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
# First stages of the sync_cell and reset_sync instances, which stay plain flops outside the chains
export SYNC_FIRST_STAGE = (_sync|_reset)/stage1_q
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/place_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/cut_rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# Placement
# Timing-driven placement repairs before the chains exist, so it stays off until scan is stitched.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# Spare groups and shared ties, derived in the physical plan
export SPARE_GRID_PITCH = 150
export SPARE_SRAM_HALO = 40
export TIE_MAX_FANOUT = 8
export TIE_MAX_DISTANCE = 100
export TIE_DISTANCE_MARGIN = 40
# The platform's tie settings are dropped after the floorplan stage, so these carry them on
export TIE_HIGH_CELL_AND_PORT = $(TIEHI_CELL_AND_PORT)
export TIE_LOW_CELL_AND_PORT = $(TIELO_CELL_AND_PORT)

# Later stages
include $(FLOW_DIR)/backend.mk
