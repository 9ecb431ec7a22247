# ===========================================================================
# config.mk  Layout settings of umq_slice by stage
# ===========================================================================

SLICE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export DESIGN_NAME     = umq_slice
export DESIGN_NICKNAME = umq_slice
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_ROOT)/build/umq_slice/orfs

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/umq_slice/synth.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/umq_slice_func.sdc
export SLICE_SDC            = $(SDC_FILE)

export NUM_CORES = 4

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# Synthesis maps to LVT and RVT. Timing repair may swap cells to SLVT, which
# the release 1.1 engine needs at SS (runs/release11.rst, run 33).
export ASAP7_USE_VT = LVT RVT SLVT

# Plain flops must map to DFFHQN, whose scan twin is SDFH. The platform sets
# this list after the design, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

SRAM_NODE   = fakeram7_64x256
SRAM_HEADER = fakeram_256x128
SRAM_LEFS   = $(PLATFORM_DIR)/lef/$(SRAM_NODE).lef $(PLATFORM_DIR)/lef/$(SRAM_HEADER).lef
SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NODE).lib $(PLATFORM_DIR)/lib/NLDM/$(SRAM_HEADER).lib

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core was sized at RTL freeze from the synthesized area (cells and
# macros) at 54% utilization, and its height is set by the ladder of four
# rungs and its two corridors. Since the freeze the core keeps that width,
# 193.05 um (die 195.21 x 223.83 um), whatever the netlist's area.
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export SLICE_UTILIZATION = 54
export SLICE_CORE_WIDTH  = 193.05
export SLICE_MARGIN      = 1.08

# The slice routes on M1 to M5 and leaves M6 and M7 to the top.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Spine edge strip, macro column gap, least ladder channel, corridors and
# passages between rungs, in um. The channel takes the width that the area
# gives beyond these.
export SLICE_STRIP    = 35
export SLICE_GAP      = 1.08
export SLICE_CHANNEL  = 40
export SLICE_CORRIDOR = 9
export SLICE_PASSAGE  = 5.4

# Pins on the west edge, groups listed south to north
export FOOTPRINT_TCL   = $(SLICE_FLOW)/pins.tcl
export SLICE_PIN_ORDER = req_* cmt_* cfg_* rst scan_en scan_in* clk scan_out* sts_* rsp_*
export SLICE_PIN_LAYER = M4

# Scan flops in place of plain flops, before the grid is built
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl

# Walk order of the macros: level names and instance patterns
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export SLICE_MACROS        = SRC *u_source.*      HDR *u_header.* \
                             T1A *level*1*u_low* T1B *level*1*u_high* \
                             T2A *level*2*u_low* T2B *level*2*u_high* \
                             T3A *level*3*u_low* T3B *level*3*u_high* \
                             T4A *level*4*u_low* T4B *level*4*u_high*
export MACRO_PLACE_HALO    = 2.16 1.08
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
export PDN_TCL       = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL  = $(SLICE_FLOW)/supply_check.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Scan chains stitched by location after global placement, then setup
# repair, the checks and the hand-off files on the legal placement
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export SLICE_SCAN_CHAINS     = 2
export SCAN_OUT_BUFFER       = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/placed.tcl

# Spare-cell islands, placed after global placement on a 20 um grid
export SPARE_TCL    = $(PROJECT_ROOT)/flow/spares.tcl
export SPARE_PREFIX = spare
export SPARE_PITCH  = 20 20
export SPARE_ORIGIN = 10 10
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

# Lead of the SRAM clock pins over the register leaves at the slow corner, in
# ps: about 40 ps at the fast corner, scaled by the clock buffers' slow to
# fast delay ratio of 1.7.
export SLICE_SRAM_CLOCK_EARLY = 70

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The SRAM clock pins leave the net before the tree is built and join it
# SLICE_SRAM_CLOCK_LEVELS above the register leaves after it. Repair follows
# the constraints read again with the tree built.
export PRE_CTS_TCL             = $(SLICE_FLOW)/cts.tcl
export POST_CTS_TCL            = $(SLICE_FLOW)/cts_post.tcl
export SLICE_SCAN_REORDER      = $(SLICE_FLOW)/scan_reorder.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export SLICE_SRAM_CLOCK_LEVELS = 2
export SLICE_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_R

# Hold inside a slice reads a few ps worse in flat timing than alone, so
# hold is repaired with a margin, in ps.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# ---------------------------------------------------------------------------
# Routing and finishing
# ---------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1

# Slew and capacitance margin of the design repair after timing repair at
# global routing, in percent
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export SLICE_SLEW_MARGIN     = 15

# Last repair on the routed wires, with the cuts' resistance in ohms. The
# setup margin covers the 11 ps by which sign-off read the top's routed
# paths worse than this repair (top run R34).
export POST_DETAIL_ROUTE_TCL  = $(SLICE_FLOW)/routed_repair.tcl
export SLICE_SHIFT_SDC        = $(PROJECT_ROOT)/constraints/umq_slice_shift.sdc
export ROUTED_SETUP_MARGIN    = 15
export ROUTED_HOLD_MARGIN     = 5
export ROUTED_CUT_RESISTANCE  = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
