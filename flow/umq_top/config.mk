# =============================================================================
# config.mk  Layout settings of umq_top
# =============================================================================

UMQ_TOP_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(UMQ_TOP_DIR)/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME     = umq_top
export DESIGN_NICKNAME = umq_top
export PLATFORM        = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/umq_top/synth.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/umq_top_func.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# Synthesis maps to LVT and RVT; SLVT is left to timing repair, which takes
# it only where slack needs it.
export ASAP7_USE_VT = LVT RVT SLVT

# Hardened slice views, written by the slice's own flow
SLICE_VIEWS    ?= $(PROJECT_ROOT)/build/umq_slice/views
SLICE_LEF      ?= $(SLICE_VIEWS)/umq_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/umq_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/umq_slice_fast.lib

export ADDITIONAL_LEFS += $(SLICE_LEF)
export ADDITIONAL_LIBS += $(SLICE_LIB_SLOW)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Four slice pairs beside the spine, pair 0 above a south strip that holds
# the pins and the intake, result and APB logic.
export DIE_AREA  = 0 0 410.04 860.04
export CORE_AREA = 1.08 2.16 408.96 857.88

export MACRO_PLACEMENT_TCL = $(UMQ_TOP_DIR)/floorplan.tcl
export SLICE_CHANNEL       = 4.32
export SOUTH_END_HEIGHT    = 100
export SOUTH_END_WIDTH     = 120
export SOUTH_END_MODULES   = u_intake u_result u_order_queue u_local_queue g_reply_queue \
                             u_apb u_counters u_reset u_load_sync
export NEAR_STATION_MODULES = u_station_near
export FAR_STATION_MODULES  = u_station_mid
export STATION_LANE_WIDTH   = 20
export STATION_LANE_HEIGHT  = 200
export REGION_DEPTH         = 3

# Rows stop 2.16 um short of every slice, so the channels between stacked
# slices carry wires only.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16

export PRE_IO_PLACEMENT_TCL = $(UMQ_TOP_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PLACE_PINS_ARGS      = -exclude left:* -exclude right:* -exclude top:*

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
export PDN_TCL              = $(UMQ_TOP_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(UMQ_TOP_DIR)/upper_rc.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(UMQ_TOP_DIR)/placed_report.tcl
