# =============================================================================
# top.mk  Synthesis and layout targets of umq_top
# =============================================================================

TOP_BUILD   := build/umq_top
TOP_ORFS    := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/umq_top/base
TOP_LOGS    := $(TOP_ORFS)/logs/asap7/umq_top/base
TOP_CONFIG  := $(abspath flow/umq_top/config.mk)
TOP_THREADS ?= 4

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The slices are hardened, so only the spine's own modules are read.
TOP_SOURCES ?= $(filter-out rtl/umq_slice% rtl/umq_sram%,$(wildcard rtl/*.sv))
TOP_SDC     := constraints/umq_top_func.sdc

TOP_SLICE_VIEWS ?= build/umq_slice/views
TOP_SLICE_LEF   ?= $(abspath $(TOP_SLICE_VIEWS)/umq_slice.lef)
TOP_SLICE_SLOW  ?= $(abspath $(TOP_SLICE_VIEWS)/umq_slice_slow.lib)
TOP_SLICE_FAST  ?= $(abspath $(TOP_SLICE_VIEWS)/umq_slice_fast.lib)

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
TOP_VTS   := LVT RVT
TOP_LIBS  := $(foreach vt,$(TOP_VTS), \
               $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
TOP_LEFS  := $(foreach vt,$(patsubst %VT,%,$(TOP_VTS)), \
               $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Layout may also take SLVT, where timing repair needs it
TOP_LAYOUT_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The slice's Liberty comes last, since the first library sets the time unit.
.PHONY: synth-top
synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_SOURCES) $(TOP_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW) tools/synth_slice.tcl tools/synth_setup.tcl
	mkdir -p $(TOP_BUILD)/stages $(TOP_BUILD)/reports
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_LIBS="$(TOP_LIBS) $(TOP_SLICE_SLOW)" \
	SYNTH_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(TOP_LEFS) $(TOP_SLICE_LEF)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_SDC=$(TOP_SDC) \
	SYNTH_EFFORT=high \
	gatesyn tools/synth_slice.tcl umq_top $@ $(TOP_BUILD)/stages $(TOP_BUILD)/reports \
	  > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The stock flow runs with the router's own binary. The netlist and its SDC
# are copied in ahead of it and marked old, so that make does not synthesize
# again; the database that the flow reads them into is removed, since a
# netlist marked old would not renew it. The flow's make does not follow
# changes of the settings or hooks, so every layout target starts again from
# the floorplan.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD)/synth.v) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB_SLOW=$(TOP_SLICE_SLOW) SLICE_LIB_FAST=$(TOP_SLICE_FAST) \
  LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-netlist-in
top-netlist-in: $(TOP_BUILD)/synth.v
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_BUILD)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc

.PHONY: floorplan-top
floorplan-top: top-netlist-in
	$(TOP_FLOW) clean_floorplan clean_place
	$(TOP_FLOW) floorplan

.PHONY: place-top
place-top: top-netlist-in
	$(TOP_FLOW) clean_floorplan clean_place
	$(TOP_FLOW) place place_repair_timing
	cp $(TOP_ORFS)/reports/asap7/umq_top/base/3_placed_summary.rpt $(TOP_BUILD)/placed_summary.rpt
	PICTURE_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LAYOUT_LEFS) $(TOP_SLICE_LEF)" \
	PICTURE_DEF=$(TOP_RESULTS)/3_placed.def PICTURE_PNG=$(abspath $(TOP_BUILD))/placed.png \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/umq_top/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1 || (tail -20 $(TOP_BUILD)/picture.log; exit 1)

# -----------------------------------------------------------------------------
# Clock tree, routing and finishing
# -----------------------------------------------------------------------------
# Each stage starts from the database that the stage before it left.
.PHONY: cts-top route-top final-top
cts-top:
	$(TOP_FLOW) clean_cts
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-4_1_cts do-4_cts

route-top:
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top:
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for ext in odb v spef gds def; do cp $(TOP_RESULTS)/6_final.$$ext $(TOP_BUILD)/final.$$ext; done
	PICTURE_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LAYOUT_LEFS) $(TOP_SLICE_LEF)" \
	PICTURE_DEF=$(abspath $(TOP_BUILD))/final.def PICTURE_PNG=$(abspath $(TOP_BUILD))/final.png \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/umq_top/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1 || (tail -20 $(TOP_BUILD)/picture.log; exit 1)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# One session for each corner, each with only its own libraries and slice
# view loaded, from the constraints without their driving cells.
TOP_VIEWS := $(abspath $(TOP_BUILD))/views

.PHONY: views-top
views-top:
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/umq_top_view.sdc
	for corner in slow typical fast; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/umq_top/abstract.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    TOP_VIEW_CORNER=$$corner TOP_VIEW_DB=$(abspath $(TOP_BUILD))/final.odb \
	    TOP_VIEW_SPEF=$(abspath $(TOP_BUILD))/final.spef TOP_VIEW_SDC=$(TOP_VIEWS)/umq_top_view.sdc \
	    TOP_VIEW_SLICE_LIB=$(abspath $(TOP_SLICE_VIEWS))/umq_slice_$$corner.lib TOP_VIEWS=$(TOP_VIEWS); \
	done
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_VIEWS)/
