# ===========================================================================
# Makefile  Build and check targets of Cantanhede-UMQ
# ===========================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
SLICE := $(BUILD)/umq_slice

KIT_DIR := $(FLOW_HOME)/platforms/asap7

include $(wildcard tools/*.mk)
-include model/murphi/model.mk

# The includes define rules of their own, so the default goal is named here.
.DEFAULT_GOAL := ci

# ---------------------------------------------------------------------------
# Slice sources and settings
# ---------------------------------------------------------------------------
FROZEN_SLICE_RTL := $(sort $(wildcard rtl/umq_slice*.sv)) rtl/umq_sram_64x256.sv \
                    rtl/umq_sram_256x128.sv rtl/umq_icg.sv
SLICE_RTL        ?= $(FROZEN_SLICE_RTL)
SLICE_SDC      := constraints/umq_slice_func.sdc
SLICE_VIEW_SDC := constraints/umq_slice_abstract.sdc
SLICE_CONFIG   := flow/umq_slice/config.mk
SLICE_SIGNOFF  := signoff/umq_slice.toml

SLICE_FLOW_RESULTS := $(SLICE)/orfs/results/asap7/umq_slice/base

SLICE_LEFS     := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram_256x128.lef

SLICE_FLOORPLAN_HOOKS := $(addprefix flow/umq_slice/,floorplan.tcl pins.tcl macros.tcl \
                           scan_swap.tcl pdn.tcl supply_check.tcl)
SLICE_PLACE_HOOKS     := flow/umq_slice/global_place.tcl flow/umq_slice/placed.tcl flow/spares.tcl

# ---------------------------------------------------------------------------
# Input signatures
# ---------------------------------------------------------------------------
# A stage depends on the signature of its inputs, which is rewritten only
# when their content changes. A stage that rebuilds an identical database
# therefore leaves the later stages alone.

# $(call signature,FILE,INPUT FILES,SETTINGS COMMAND)
define signature
@mkdir -p $(dir $(1))
@{ sha256sum $(2); $(3); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1) changed"; fi
endef

# The settings sections of the layout configuration, by their titles.
config_sections = awk '/^\# -{20}/ {ruled = 1; next} ruled && /^\# [A-Z]/ {keep = /^\# ($(1))/} {ruled = 0} keep' $(SLICE_CONFIG)

# ---------------------------------------------------------------------------
# Slice synthesis
# ---------------------------------------------------------------------------
.PHONY: synth-slice
synth-slice: $(SLICE)/synth.v

$(SLICE)/synth.inputs: FORCE
	$(call signature,$@,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPTS),echo '$(SYNTH_SETTINGS)')

$(SLICE)/synth.v: $(SLICE)/synth.inputs
	$(call run_synthesis,umq_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE))

# ---------------------------------------------------------------------------
# Slice floorplan, scan swap and power grid
# ---------------------------------------------------------------------------
.PHONY: floorplan-slice
floorplan-slice: $(SLICE)/floorplan.odb

$(SLICE)/floorplan.inputs: $(SLICE)/synth.v FORCE
	$(call signature,$@,$< $(SLICE_SDC) $(SLICE_FLOORPLAN_HOOKS),$(call config_sections,Design|Libraries|Floorplan|Power))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	mkdir -p $(SLICE_FLOW_RESULTS)
	cp $(SLICE)/synth.v $(SLICE_FLOW_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_FLOW_RESULTS)/1_2_yosys.sdc
	$(call run_layout,$(SLICE_CONFIG),do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	cp $(SLICE_FLOW_RESULTS)/2_floorplan.odb $@

# ---------------------------------------------------------------------------
# Slice global placement
# ---------------------------------------------------------------------------
.PHONY: place-slice
place-slice: $(SLICE)/placed.def $(SLICE)/placed.png

$(SLICE)/place.inputs: $(SLICE)/floorplan.odb FORCE
	$(call signature,$@,$< $(SLICE_PLACE_HOOKS),$(call config_sections,Placement))

$(SLICE)/placed.def: $(SLICE)/place.inputs
	$(call run_layout,$(SLICE_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp)
	cp $(SLICE_FLOW_RESULTS)/3_5_place_dp.odb $(SLICE)/placed.odb
	cp $(SLICE_FLOW_RESULTS)/3_5_place_dp.v $(SLICE)/placed.v
	cp $(SLICE_FLOW_RESULTS)/3_5_place_dp.def $@

$(SLICE)/placed.png: $(SLICE)/placed.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ LEFS="$(SLICE_LEFS)" \
	  $(OPENROAD_OPEN) scripts/picture.tcl

# ---------------------------------------------------------------------------
# Slice clock tree
# ---------------------------------------------------------------------------
SLICE_CTS_HOOKS := flow/umq_slice/cts.tcl flow/umq_slice/cts_post.tcl flow/umq_slice/scan_reorder.tcl

.PHONY: cts-slice
cts-slice: $(SLICE)/cts.odb

$(SLICE)/cts.inputs: $(SLICE)/placed.def FORCE
	$(call signature,$@,$(SLICE)/placed.odb $(SLICE_CTS_HOOKS) $(SLICE_SDC),$(call config_sections,Clock tree))

$(SLICE)/cts.odb: $(SLICE)/cts.inputs
	$(call run_layout,$(SLICE_CONFIG),do-3_place do-3_place.sdc do-4_1_cts do-4_cts)
	cp $(SLICE_FLOW_RESULTS)/4_cts.odb $@

# ---------------------------------------------------------------------------
# Slice routing and finishing
# ---------------------------------------------------------------------------
# Global and detailed routing, fill, the final report with its extracted
# parasitics, and the GDS.
.PHONY: route-slice final-slice
route-slice: $(SLICE)/route.odb
final-slice: $(SLICE)/final.def $(SLICE)/final.png

$(SLICE)/route.inputs: $(SLICE)/cts.odb FORCE
	$(call signature,$@,$< flow/umq_slice/global_route.tcl flow/umq_slice/routed_repair.tcl,$(call config_sections,Routing))

$(SLICE)/route.odb: $(SLICE)/route.inputs
	$(call run_layout,$(SLICE_CONFIG),do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(SLICE_FLOW_RESULTS)/5_route.odb $@

$(SLICE)/final.def: $(SLICE)/route.odb
	$(call run_layout,$(SLICE_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	for ext in odb v spef gds; do cp $(SLICE_FLOW_RESULTS)/6_final.$$ext $(SLICE)/final.$$ext; done
	cp $(SLICE_FLOW_RESULTS)/6_final.def $@

$(SLICE)/final.png: $(SLICE)/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ LEFS="$(SLICE_LEFS)" \
	  $(OPENROAD_OPEN) scripts/picture.tcl

# ---------------------------------------------------------------------------
# Slice timing views
# ---------------------------------------------------------------------------
# One session for each corner, each with only its own libraries loaded, from
# constraints without a driving cell.
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/umq_slice.lef \
                    $(foreach corner,slow typical fast,$(SLICE_VIEWS)/umq_slice_$(corner).lib)

.PHONY: abstract-slice
abstract-slice: $(SLICE_VIEW_FILES)

$(SLICE)/views.inputs: $(SLICE)/final.def FORCE
	$(call signature,$@,$(SLICE)/final.odb $(SLICE)/final.spef $(SLICE_VIEW_SDC) flow/umq_slice/abstract.tcl,true)

$(SLICE_VIEW_FILES) &: $(SLICE)/views.inputs
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(call run_layout_script,$(SLICE_CONFIG),flow/umq_slice/abstract.tcl,views_$$corner, \
	    SLICE_VIEW_CORNER=$$corner SLICE_VIEW_DB=$(abspath $(SLICE)/final.odb) \
	    SLICE_VIEW_SPEF=$(abspath $(SLICE)/final.spef) \
	    SLICE_VIEW_SDC=$(abspath $(SLICE_VIEW_SDC)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS))); \
	done
	cp $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(SLICE_SDC) $(SLICE_VIEWS)/

# ---------------------------------------------------------------------------
# Slice checks
# ---------------------------------------------------------------------------
.PHONY: check-floorplan check-spares-slice check-spares-final equivalence-slice early-slice ci-flow

check-floorplan: $(SLICE)/placed.def
	DEF=$< NETLIST=$(SLICE)/synth.v CONFIG=$(SLICE_CONFIG) LEFS="$(SLICE_LEFS)" \
	  $(OPENROAD_OPEN) scripts/check_floorplan.tcl

# Spare islands: on the placed slice in CI, and on each routed level, there
# against the placement, in make signoff
SPARE_CHECK = $(OPENROAD_OPEN) scripts/check_spares.tcl

check-spares-slice: $(SLICE)/placed.def
	DEF=$< CONFIG=$(SLICE_CONFIG) LEFS="$(SLICE_LEFS)" $(SPARE_CHECK)

check-spares-final:
	DEF=$(SLICE)/final.def REFERENCE=$(SLICE)/placed.def CONFIG=$(SLICE_CONFIG) LEFS="$(SLICE_LEFS)" $(SPARE_CHECK)
	DEF=$(TOP_BUILD)/final.def REFERENCE=$(TOP_RESULTS)/3_placed.def CONFIG=flow/umq_top/config.mk \
	  LEFS="$(SLICE_LEFS) $(TOP_SLICE_LEF)" $(SPARE_CHECK)

equivalence-slice: $(SLICE)/placed.def
	$(call run_equivalence,umq_slice,$(wildcard $(SLICE)/sources/*.sv),$(SLICE)/placed.v,$(SLICE)/stages,$(SLICE)/equivalence)

early-slice: $(SLICE)/placed.def
	signoff run $(SLICE_SIGNOFF) --early $<

# Synthesis through global placement, then the checks that CI holds it to,
# one after the other on the same database.
.NOTPARALLEL: ci-flow
ci-flow: $(SLICE)/placed.def check-floorplan check-spares-slice equivalence-slice early-slice

.PHONY: ci
ci:
	bash scripts/ci.sh

# Both levels from synthesis to GDS and their views, the sign-off command at
# each level, and the project's own checks. Outside CI. RELEASE=1 runs the
# sign-off command with the release bars, which compare the figures with
# runs/signoff.csv and record nothing.
RELEASE ?= 0

.PHONY: signoff
signoff:
	RELEASE=$(RELEASE) bash scripts/signoff.sh

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(SLICE) $(BUILD)/signoff/umq_slice $(BUILD)/signoff/umq_slice.early

# ---------------------------------------------------------------------------
# Sustained throughput over several draws
# ---------------------------------------------------------------------------
# Sixteen draws of the sustained mix for each warm-up, each measured over
# two windows of 10,000 events back to back, on the RTL. The draws after the
# specification's warm-up (sustained) must hold the target in every window.
THROUGHPUT         := $(BUILD)/throughput
THROUGHPUT_SEEDS   := $(shell seq 101 116)
THROUGHPUT_SCHEMES := empty sustained
THROUGHPUT_DRAWS   := $(foreach scheme,$(THROUGHPUT_SCHEMES),$(addprefix $(scheme)_,$(THROUGHPUT_SEEDS)))

.PHONY: throughput throughput-draws
throughput:
	rm -rf $(THROUGHPUT)
	python3 scripts/throughput_draws.py files --design design.json --kit $(SIM_KIT_MODELS) \
	  --ram-models $(SIM_RAM_MODELS) --out $(THROUGHPUT)
	$(foreach scheme,$(THROUGHPUT_SCHEMES),python3 scripts/throughput_draws.py cases \
	  --scheme $(scheme) --seeds $(THROUGHPUT_SEEDS) --out $(THROUGHPUT)/cases;)
	$(MAKE) -j 4 throughput-draws
	python3 scripts/throughput_draws.py table --runs $(THROUGHPUT) --draws $(THROUGHPUT_DRAWS) --judge sustained

throughput-draws: $(foreach draw,$(THROUGHPUT_DRAWS),$(THROUGHPUT)/$(draw)/sim.status)

$(THROUGHPUT)/%/sim.status:
	mkdir -p $(@D)
	cp $(THROUGHPUT)/files.f $(@D)/files.f
	$(call run_draw,$(@D),$(THROUGHPUT)/cases,$*)

# ---------------------------------------------------------------------------
# Top checks
# ---------------------------------------------------------------------------
.PHONY: early-top
early-top: $(SLICE_VIEW_FILES) $(TOP_BUILD)/synth.v
	signoff run signoff/umq_top.toml --early $(TOP_BUILD)/synth.v

# ---------------------------------------------------------------------------
# Bus plan
# ---------------------------------------------------------------------------
# The routed top against doc/bus_plan.rst, with the testbench's latency
# figure from the last sign-off run of the top.
BUS_PLAN_FIGURE ?= $(BUILD)/signoff/umq_top/report.json

.PHONY: bus-plan
BUS_PLAN_DEF     ?= $(BUILD)/umq_top/final.def
BUS_PLAN_NETLIST ?= $(BUILD)/umq_top/final.v

bus-plan:
	python3 scripts/check_bus_plan.py --plan doc/bus_plan.rst \
	  --def $(BUS_PLAN_DEF) --netlist $(BUS_PLAN_NETLIST) \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(SLICE)/views/umq_slice.lef \
	  --figure $(BUS_PLAN_FIGURE)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Both levels are built to GDS with their views, then every view is copied
# into one folder with a manifest and read back once from there.
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF_DIR)_readback

.PHONY: handoff handoff-collect handoff-readback
# The top's layout targets follow one another without prerequisites, so they
# run one at a time.
handoff:
	$(MAKE) --no-print-directory final-slice abstract-slice
	$(MAKE) --no-print-directory -j1 place-top cts-top route-top final-top views-top
	$(MAKE) --no-print-directory handoff-collect handoff-readback

# The Liberty views must come from constraints without a driving cell, whose
# delay the timing model would otherwise count into every arc.
HANDOFF_VIEW_SDCS := $(SLICE_VIEW_SDC) $(TOP_VIEWS)/umq_top_view.sdc

# Each entry is SOURCE,NAME,LEVEL,VIEW,CORNER OR MODE.
HANDOFF_FILES := \
  $(SLICE_VIEWS)/final.gds,umq_slice.gds,umq_slice,gds,- \
  $(SLICE_VIEWS)/umq_slice.lef,umq_slice.lef,umq_slice,lef,- \
  $(foreach corner,slow typical fast, \
    $(SLICE_VIEWS)/umq_slice_$(corner).lib,umq_slice_$(corner).lib,umq_slice,liberty,$(corner)) \
  $(SLICE_VIEWS)/final.v,umq_slice.v,umq_slice,netlist,- \
  $(SLICE_VIEWS)/final.spef,umq_slice.spef,umq_slice,spef,rc-0 \
  $(foreach mode,func shift,constraints/umq_slice_$(mode).sdc,umq_slice_$(mode).sdc,umq_slice,sdc,$(mode)) \
  $(SLICE_VIEW_SDC),umq_slice_abstract.sdc,umq_slice,sdc,func-views \
  $(TOP_VIEWS)/final.gds,umq_top.gds,umq_top,gds,- \
  $(TOP_VIEWS)/umq_top.lef,umq_top.lef,umq_top,lef,- \
  $(foreach corner,slow typical fast, \
    $(TOP_VIEWS)/umq_top_$(corner).lib,umq_top_$(corner).lib,umq_top,liberty,$(corner)) \
  $(TOP_VIEWS)/final.v,umq_top.v,umq_top,netlist,- \
  $(TOP_VIEWS)/final.spef,umq_top.spef,umq_top,spef,rc-0 \
  $(foreach mode,func shift,constraints/umq_top_$(mode).sdc,umq_top_$(mode).sdc,umq_top,sdc,$(mode)) \
  $(TOP_VIEWS)/umq_top_view.sdc,umq_top_view.sdc,umq_top,sdc,func-views

handoff-collect:
	for sdc in $(HANDOFF_VIEW_SDCS); do \
	  if grep -nE '^\s*set_driving_cell' $$sdc; then echo "FAIL  $$sdc sets a driving cell"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@python3 scripts/handoff_collect.py --folder $(HANDOFF_DIR) \
	  --note "views copied from $(realpath $(SLICE_VIEWS)) and $(realpath $(TOP_VIEWS))" \
	  --note "rc-0: the one extraction corner that the kit's rules provide (model 0), used at every timing corner" \
	  --note "func-views: the func constraints without driving cells, from which the Liberty views were written" \
	  --note "the SRAM macros' cells in both GDS are empty, since the kit ships no layout for them" \
	  $(HANDOFF_FILES)

# Every view is read once from the hand-off folder: each LEF into a fresh
# layout database, each GDS by the layout viewer's Python module against its
# LEF, and each Liberty view and netlist with its SPEF in a timing session
# of one corner under the constraints of each mode. The top's netlist takes
# the slice's Liberty view of the same corner. Every read runs, and the
# target fails if any of them fails.
HANDOFF_PYTHON    ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SRAM_LIBS := $(KIT_DIR)/lib/NLDM/fakeram7_64x256.lib $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib
HANDOFF_SESSION    = READBACK_WORK=$(abspath $(HANDOFF_LOGS)) READBACK_LIB_DIR=$(KIT_DIR)/lib/NLDM \
                     READBACK_TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                     READBACK_BENIGN="$(LAYOUT_TIMING_ONLY)" \
                     $(LAYOUT_SESSION) scripts/handoff_readback.tcl

# The SRAM macros' own views for the slice, the slice's view for the top
handoff_libs = $(if $(filter umq_slice,$(1)),$(HANDOFF_SRAM_LIBS),$(abspath $(HANDOFF_DIR))/umq_slice_$(2).lib)

# The constraints that the Liberty views were written from
handoff_view_sdc = $(HANDOFF_DIR)/$(if $(filter umq_slice,$(1)),umq_slice_abstract.sdc,umq_top_view.sdc)

# $(call handoff_read,NAME,COMMAND)
# Prints the read's last PASS or FAIL line, and counts it as failed unless it
# passed and ended with status 0.
define handoff_read
$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 && status=0 || status=$$?; \
line=$$(grep -E '^(PASS|FAIL)  ' $(HANDOFF_LOGS)/$(1).log | tail -n 1 || true); \
if [ $$status -ne 0 ] || [[ $$line != PASS* ]]; then \
  failed=$$((failed + 1)); line="FAIL  $(1)  exit status $$status: $${line:-no verdict}"; \
fi; \
echo "$$line"; reads=$$((reads + 1));
endef

handoff-readback:
	rm -rf $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_LOGS)
	@reads=0; failed=0; \
	$(foreach level,umq_slice umq_top, \
	  $(call handoff_read,$(level)_lef, \
	    READBACK_KIND=lef READBACK_LEVEL=$(level) READBACK_FILE=$(HANDOFF_DIR)/$(level).lef $(HANDOFF_SESSION)) \
	  $(call handoff_read,$(level)_gds, \
	    $(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_DIR)/$(level).gds \
	      --lef $(HANDOFF_DIR)/$(level).lef --top $(level) --empty 'fakeram*' \
	      $(if $(filter umq_top,$(level)),--child umq_slice=8)) \
	  $(foreach corner,slow typical fast,$(foreach mode,func shift, \
	    $(call handoff_read,$(level)_liberty_$(corner)_$(mode), \
	      READBACK_KIND=liberty READBACK_LEVEL=$(level) READBACK_FILE=$(HANDOFF_DIR)/$(level)_$(corner).lib \
	      READBACK_CORNER=$(corner) READBACK_MODE=$(mode) READBACK_SDC=$(HANDOFF_DIR)/$(level)_$(mode).sdc \
	      READBACK_EXTRA_LIBS="$(call handoff_libs,$(level),$(corner))" $(HANDOFF_SESSION)) \
	    $(call handoff_read,$(level)_netlist_$(corner)_$(mode), \
	      READBACK_KIND=netlist READBACK_LEVEL=$(level) READBACK_FILE=$(HANDOFF_DIR)/$(level).v \
	      READBACK_SPEF=$(HANDOFF_DIR)/$(level).spef \
	      READBACK_CORNER=$(corner) READBACK_MODE=$(mode) READBACK_SDC=$(HANDOFF_DIR)/$(level)_$(mode).sdc \
	      READBACK_EXTRA_LIBS="$(call handoff_libs,$(level),$(corner))" $(HANDOFF_SESSION)))) \
	  $(call handoff_read,$(level)_netlist_slow_views, \
	    READBACK_KIND=netlist READBACK_LEVEL=$(level) READBACK_FILE=$(HANDOFF_DIR)/$(level).v \
	    READBACK_SPEF=$(HANDOFF_DIR)/$(level).spef \
	    READBACK_CORNER=slow READBACK_MODE=func-views READBACK_SDC=$(call handoff_view_sdc,$(level)) \
	    READBACK_EXTRA_LIBS="$(call handoff_libs,$(level),slow)" $(HANDOFF_SESSION))) \
	echo "$$((reads - failed)) of $$reads reads passed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Release 1.2 ECO
# ---------------------------------------------------------------------------
# The frozen design's RTL and tests are copied and patched under build/eco,
# the patched RTL is synthesized as each level's own, and the change is cut
# from that netlist and made on spare cells of each routed base level.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_SLICE   := $(ECO)/umq_slice
ECO_TOP     := $(ECO)/umq_top

ECO_SLICE_RTL := $(subst rtl/,$(ECO_SRC)/rtl/,$(FROZEN_SLICE_RTL))
ECO_TOP_RTL   := $(subst rtl/,$(ECO_SRC)/rtl/,$(filter-out rtl/umq_slice% rtl/umq_sram%,$(wildcard rtl/*.sv)))
ECO_STD_LIBS  := $(filter-out %fakeram7_64x256.lib %fakeram_256x128.lib,$(LAYOUT_LIBS))

ECO_SLICE_RESULTS := $(SLICE)/orfs/results/asap7/umq_slice/eco
ECO_TOP_RESULTS   := $(TOP_ORFS)/results/asap7/umq_top/eco

.PHONY: eco-src eco-synth-slice eco-synth-top eco-derive-slice eco-derive-top
.PHONY: eco-slice eco-top eco-views-slice

$(ECO_SRC)/patched.inputs: FORCE
	$(call signature,$@,$(ECO_PATCHES) $(FROZEN_SLICE_RTL) $(wildcard rtl/*.sv) tb/umq_tb.sv \
	  model/umq_model.py tests/gen_cases.py,true)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.inputs
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL, with each level's own settings and rules
eco-synth-slice: eco-src
	$(MAKE) --no-print-directory synth-slice SLICE=$(ECO_SLICE) SLICE_RTL="$(ECO_SLICE_RTL)"

eco-synth-top: eco-src $(SLICE_VIEW_FILES)
	$(MAKE) --no-print-directory $(ECO_TOP)/synth.v TOP_BUILD=$(ECO_TOP) TOP_SOURCES="$(ECO_TOP_RTL)"

# The edits: changed points, new logic and the spares that take it
eco-derive-slice: eco-synth-slice
	python3 scripts/eco_derive.py --base $(SLICE)/final.v --base-def $(SLICE)/final.def \
	  --patched $(ECO_SLICE)/synth.v --liberty $(ECO_STD_LIBS) \
	  --macro-lef $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram_256x128.lef \
	  --clock clk --out $(ECO_SLICE)/edits.tcl --report $(ECO_SLICE)/derive.rpt

eco-derive-top: eco-synth-top
	python3 scripts/eco_derive.py --base $(TOP_BUILD)/final.v --base-def $(TOP_BUILD)/final.def \
	  --patched $(ECO_TOP)/synth.v --liberty $(ECO_STD_LIBS) --macro-lef $(TOP_SLICE_LEF) \
	  --clock clk pclk --reach 30 --out $(ECO_TOP)/edits.tcl --report $(ECO_TOP)/derive.rpt

# The change on the routed slice, then its report, extraction and GDS as a
# variant of the flow
eco-slice: eco-derive-slice
	rm -rf $(ECO_SLICE_RESULTS) && mkdir -p $(ECO_SLICE_RESULTS)
	$(call run_layout_script,$(SLICE_CONFIG),flow/eco.tcl,eco,FLOW_VARIANT=eco \
	  ECO_START_DB=$(abspath $(SLICE_FLOW_RESULTS)/6_final.odb) ECO_EDITS=$(abspath $(ECO_SLICE)/edits.tcl) \
	  ECO_RECORD=$(abspath $(ECO_SLICE)/eco.rpt) ECO_RESULT_DB=$(abspath $(ECO_SLICE_RESULTS)/6_1_fill.odb))
	cp $(SLICE_FLOW_RESULTS)/6_1_fill.sdc $(SLICE_FLOW_RESULTS)/6_final.sdc $(ECO_SLICE_RESULTS)/
	$(call run_layout,$(SLICE_CONFIG),FLOW_VARIANT=eco do-6_report do-gds)
	for ext in odb v spef gds def; do cp $(ECO_SLICE_RESULTS)/6_final.$$ext $(ECO_SLICE)/final.$$ext; done

ECO_SLICE_VIEWS := $(ECO_SLICE)/views
eco-views-slice:
	mkdir -p $(ECO_SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(call run_layout_script,$(SLICE_CONFIG),flow/umq_slice/abstract.tcl,views_$$corner,FLOW_VARIANT=eco \
	    SLICE_VIEW_CORNER=$$corner SLICE_VIEW_DB=$(abspath $(ECO_SLICE)/final.odb) \
	    SLICE_VIEW_SPEF=$(abspath $(ECO_SLICE)/final.spef) \
	    SLICE_VIEW_SDC=$(abspath $(SLICE_VIEW_SDC)) SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS))); \
	done
	cp $(ECO_SLICE)/final.gds $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef $(SLICE_SDC) $(ECO_SLICE_VIEWS)/

# The top's change takes the changed slice's views and GDS.
eco-top: eco-derive-top
	rm -rf $(ECO_TOP_RESULTS) && mkdir -p $(ECO_TOP_RESULTS)
	$(MAKE) --no-print-directory eco-top-layout TOP_SLICE_VIEWS=$(ECO_SLICE_VIEWS)

.PHONY: eco-top-layout
eco-top-layout:
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco FLOW_VARIANT=eco \
	  SLICE_GDS=$(abspath $(ECO_SLICE)/final.gds) \
	  ECO_START_DB=$(TOP_RESULTS)/6_final.odb ECO_EDITS=$(abspath $(ECO_TOP)/edits.tcl) \
	  ECO_RECORD=$(abspath $(ECO_TOP)/eco.rpt) ECO_RESULT_DB=$(ECO_TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/
	$(TOP_FLOW) FLOW_VARIANT=eco SLICE_GDS=$(abspath $(ECO_SLICE)/final.gds) do-6_report do-gds
	for ext in odb v spef gds def; do cp $(ECO_TOP_RESULTS)/6_final.$$ext $(ECO_TOP)/final.$$ext; done

# The ECO'd top's timing views, from the changed slice's
.PHONY: eco-views-top
eco-views-top:
	$(MAKE) --no-print-directory views-top TOP_BUILD=$(ECO_TOP) TOP_SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS))

# ---------------------------------------------------------------------------
# Own checks of the ECO'd design
# ---------------------------------------------------------------------------
# The same checks as on the base, on the ECO'd netlists, parasitics and
# DEFs, and on the patched RTL and bench where they simulate.
ECO_RTL_FILES := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch 2>/dev/null)

.PHONY: eco-scan-shift-slice eco-scan-shift-top eco-four-state eco-flat-timing eco-vt-share
.PHONY: eco-slice-utilization eco-power-ratio eco-ir-top eco-bus-plan

eco-scan-shift-slice:
	$(MAKE) --no-print-directory scan-shift-slice SCAN_SLICE_NETLIST=$(ECO_SLICE)/final.v \
	  SCAN_SLICE_OUT=$(BUILD)/scan/eco_slice

eco-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO_TOP)/final.v \
	  SCAN_SLICE_NETLIST=$(ECO_SLICE)/final.v SCAN_TOP_OUT=$(BUILD)/scan/eco_top

eco-four-state: eco-src
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(BUILD)/four_state_eco \
	  FOUR_STATE_REPLACE="$(foreach file,$(ECO_RTL_FILES),$(file)=$(ECO_SRC)/$(file))"

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(BUILD)/flat_eco \
	  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE)/final.v FLAT_SLICE_SPEF=$(ECO_SLICE)/final.spef

eco-vt-share:
	$(MAKE) --no-print-directory vt-share VT_SHARE_SLICE_NETLIST=$(ECO_SLICE)/final.v \
	  VT_SHARE_TOP_NETLIST=$(ECO_TOP)/final.v

eco-slice-utilization:
	$(MAKE) --no-print-directory slice-utilization UTILIZATION_DEF=$(ECO_SLICE)/final.def

eco-power-ratio: eco-src
	$(MAKE) --no-print-directory power-ratio POWER_BUILD=$(BUILD)/power_eco \
	  POWER_TOP_NETLIST=$(ECO_TOP)/final.v POWER_TOP_SPEF=$(ECO_TOP)/final.spef \
	  POWER_SLICE_NETLIST=$(ECO_SLICE)/final.v POWER_SLICE_SPEF=$(ECO_SLICE)/final.spef \
	  POWER_SIM_FILES="$(subst tb/umq_tb.sv,$(ECO_SRC)/tb/umq_tb.sv,$(subst rtl/,$(ECO_SRC)/rtl/,$(POWER_SIM_FILES)))"

eco-ir-top:
	$(MAKE) --no-print-directory ir-top IR_BUILD=$(BUILD)/ir_eco IR_DESIGN=$(ECO_TOP)/final.def \
	  IR_TOP_SIGNOFF=$(BUILD)/signoff/umq_top_eco IR_SLICE_SIGNOFF=$(BUILD)/signoff/umq_slice_eco

eco-bus-plan:
	$(MAKE) --no-print-directory bus-plan BUS_PLAN_DEF=$(ECO_TOP)/final.def \
	  BUS_PLAN_NETLIST=$(ECO_TOP)/final.v BUS_PLAN_FIGURE=$(BUILD)/signoff/umq_top_eco/report.json
