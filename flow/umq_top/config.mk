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
# the pins and the intake, result and APB logic. The die follows the slice
# outline in the LEF: x on a 1.08 um step, y on the 2.16 um step on which
# rows and M4 tracks coincide.
export SPINE_WIDTH   = 40
export SLICE_CHANNEL = 2.16
export SOUTH_STRIP   = 21.6

SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF) 2>/dev/null)
ifeq ($(words $(SLICE_SIZE)),2)
DIE_SIZE := $(shell awk -v w=$(word 1,$(SLICE_SIZE)) -v h=$(word 2,$(SLICE_SIZE)) \
  -v spine=$(SPINE_WIDTH) -v channel=$(SLICE_CHANNEL) -v strip=$(SOUTH_STRIP) \
  'function up(v, s) { return s * int(v / s + 0.999999) } \
   BEGIN { pitch = up(h + channel, 2.16); \
           printf "%.2f %.2f", up(2 * w + spine + 2.16, 1.08), up(strip + 3 * pitch + h + 4.32, 2.16) }')
export DIE_AREA  = 0 0 $(DIE_SIZE)
export CORE_AREA = 1.08 2.16 $(shell awk -v size="$(DIE_SIZE)" \
  'BEGIN { split(size, d, " "); printf "%.2f %.2f", d[1] - 1.08, d[2] - 2.16 }')
endif

export MACRO_PLACEMENT_TCL = $(UMQ_TOP_DIR)/floorplan.tcl
export SOUTH_END_HEIGHT    = 100
export SOUTH_END_WIDTH     = 120
export SOUTH_END_MODULES   = u_intake u_result u_verdict u_order_queue u_local_queue g_reply_queue \
                             u_apb u_counters u_reset u_load_sync
export NEAR_STATION_MODULES = u_station_near
export FAR_STATION_MODULES  = u_station_mid
export FAR_REPLY_CELLS      = u_station_mid.g_reply* u_station_mid.rsp_valid*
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
# Scan
# -----------------------------------------------------------------------------
# Flops become scan flops after the floorplan, and the spine's two chains
# (16 on clk, 17 on pclk) are stitched by location after the first global
# placement.
export POST_FLOORPLAN_TCL             = $(UMQ_TOP_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(UMQ_TOP_DIR)/scan_stitch.tcl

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
# Buffers that timing-driven placement adds while cells still move keep the
# shape of a tree drawn for places the cells later leave, and some station
# buses then ran twice along the spine. They are kept virtual, so that the
# buffers are built once the cells have settled.
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Repairs keep slews 10% under Liberty's limits: the scan enable's tree
# ended 1.5% over the scan flops' limit of 320 ps at SS once extracted.
export SLEW_MARGIN            = 10

# Slice port budgets in ps, held by placement and repair
export SLICE_INPUT_BUDGET  = 336
export SLICE_WAKE_BUDGET   = 200
export SLICE_OUTPUT_BUDGET = 504
export PRE_GLOBAL_PLACE_TCL              = $(UMQ_TOP_DIR)/slice_budget.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(UMQ_TOP_DIR)/slice_budget.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(UMQ_TOP_DIR)/placed_report.tcl

# Spare-cell islands after global placement: one column along the spine and
# one row in the south strip, on a grid of 40 by 45 um
export POST_GLOBAL_PLACE_TCL = $(UMQ_TOP_DIR)/global_place.tcl
export SPARE_TCL    = $(abspath $(UMQ_TOP_DIR)/../spares.tcl)
export SPARE_PREFIX = spare
export SPARE_PITCH  = 40 45
export SPARE_ORIGIN = 16.5 12.96
export SPARE_REACH  = 4
export SPARE_TIE    = TIELOx1_ASAP7_75t_R
export SPARE_CELLS  = inv_0 INVx1_ASAP7_75t_R inv_1 INVx1_ASAP7_75t_R \
                      buf_0 BUFx2_ASAP7_75t_R \
                      nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R \
                      nor_0 NOR2x1_ASAP7_75t_R nor_1 NOR2x1_ASAP7_75t_R \
                      and_0 AND2x2_ASAP7_75t_R or_0 OR2x2_ASAP7_75t_R \
                      aoi_0 AOI21x1_ASAP7_75t_R oai_0 OAI21x1_ASAP7_75t_R \
                      ao22_0 AO22x1_ASAP7_75t_R xor_0 XOR2x1_ASAP7_75t_R \
                      flop_0 DFFHQNx1_ASAP7_75t_R flop_1 DFFHQNx1_ASAP7_75t_R

# Ahead of the detailed placement the core reset's synchronizer goes beside
# the rst_n pin and the regions are released.
export PRE_DETAIL_PLACE_TCL = $(UMQ_TOP_DIR)/detail_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The trunk, its taps and the padding that balances them are built in the
# hook ahead of the tree step, which then keeps them. A slice's registers
# lie SLICE_INSERTION ps (SS) behind its clock pin. Every pair is balanced
# with the spine: with pairs 2 and 3 left late, the far station's control
# gate enable from slice 6 missed by 55 ps at SS.
export PRE_CTS_TCL           = $(UMQ_TOP_DIR)/cts.tcl
export CTS_ARGS              = -keep_tree -apply_ndr none
export CLOCK_ROOT_CELL       = BUFx16f_ASAP7_75t_R
export CLOCK_TRUNK_CELL      = INVx13_ASAP7_75t_R
export CLOCK_TRUNK_STEP      = 150
export CLOCK_TAP_BUFFER      = BUFx6f_ASAP7_75t_R
export CLOCK_TAP_INVERTER    = INVx4_ASAP7_75t_R
export CLOCK_PAD_CELL        = BUFx4f_ASAP7_75t_R
export CLOCK_PAD_STEP        = 25
export CLOCK_GATE_REACH      = 100
export CLOCK_BALANCED_PAIRS  = 0 1 2 3
export SLICE_INSERTION       = 380

# Repair follows the constraints read again with the tree built.
export POST_CTS_TCL           = $(UMQ_TOP_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(SDC_FILE)
export TOP_SHIFT_SDC          = $(PROJECT_ROOT)/constraints/umq_top_shift.sdc
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export SCAN_SLEW_MARGIN       = 20

# Delay of the stated driving cell on an event input at SS, in ps, by which
# the event inputs' hold is repaired beyond the constraints
export TOP_EVENT_DRIVER_DELAY = 55

# -----------------------------------------------------------------------------
# Spine buses
# -----------------------------------------------------------------------------
# Once the global route stage has repaired, delay cells with hold slack to
# spare are taken off the buses, bus nets that can carry a long run are held
# to the bus plan's long-run layers, and the nets that changed are routed
# globally again. Buffers that later repairs add pass the hold on to the
# nets behind them. Spans are in um.
export POST_GLOBAL_ROUTE_TCL = $(UMQ_TOP_DIR)/spine_buses.tcl
export BUS_DELAY_CELL_SPAN   = 20
export BUS_HOLD_GUARD        = 2.5
export BUS_LAYERS            = M4-M7
export BUS_LAYER_SPAN        = 40

# -----------------------------------------------------------------------------
# Routing and finishing
# -----------------------------------------------------------------------------
# Last repair on the routed wires, with the cuts' resistance in ohms
export POST_DETAIL_ROUTE_TCL = $(UMQ_TOP_DIR)/eco.tcl
# Sign-off reads the event inputs' paths about 11 ps worse than this repair
# does (top run R34: -4.5 ps against +7.0 ps), since it loads one corner at a
# time and picks its port reference register for that corner alone, and a
# spine path of weak cells on long wires 25 ps worse (top run R56: -9.8 ps
# against +15.7 ps).
export ECO_SETUP_MARGIN      = 30
export ECO_HOLD_MARGIN       = 5
export ECO_CUT_RESISTANCE    = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

export SKIP_REPORT_METRICS = 1
SLICE_GDS                 ?= $(PROJECT_ROOT)/build/umq_slice/final.gds
export ADDITIONAL_GDS      = $(SLICE_GDS)
