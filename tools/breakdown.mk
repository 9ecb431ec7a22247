# ===========================================================================
# breakdown.mk  Cell counts of both levels by structure
# ===========================================================================

BREAKDOWN_BUILD   ?= build/breakdown
BREAKDOWN_THREADS ?= 4

# Routed netlists that the routed columns are read from
BREAKDOWN_SLICE_FINAL ?= build/umq_slice/final.v
BREAKDOWN_TOP_FINAL   ?= build/umq_top/final.v

# ---------------------------------------------------------------------------
# Synthesis with the hierarchy kept
# ---------------------------------------------------------------------------
# The libraries, rules and effort are those of each level's own synthesis.
# $(call run_breakdown_synthesis,TOP,SOURCES,SDC,LIBS,CELL_LEFS,DONT_USE,FOLDER)
define run_breakdown_synthesis
rm -rf $(7) && mkdir -p $(7)
SYNTH_THREADS=$(BREAKDOWN_THREADS) SYNTH_LIBS="$(4)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
SYNTH_CELL_LEFS="$(5)" SYNTH_DONT_USE="$(6)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
$(SYNTH_EXE) tools/synth_breakdown.tcl $(1) $(7)/synth.v $(7) > $(7)/synth.log 2>&1 \
  || { tail -n 30 $(7)/synth.log; exit 1; }
endef

.PHONY: breakdown-synth-slice breakdown-synth-top
breakdown-synth-slice:
	$(call run_breakdown_synthesis,umq_slice,$(SLICE_RTL),$(SLICE_SDC),$(SYNTH_LIBS),$(SYNTH_CELL_LEFS),$(SYNTH_DONT_USE),$(BREAKDOWN_BUILD)/umq_slice)

breakdown-synth-top: $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW)
	$(call run_breakdown_synthesis,umq_top,$(TOP_SOURCES),$(TOP_SDC),$(TOP_LIBS) $(TOP_SLICE_SLOW),$(TOP_LEFS) $(TOP_SLICE_LEF),$(TOP_DONT_USE),$(BREAKDOWN_BUILD)/umq_top)

# ---------------------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------------------
# The synthesized netlists of this run, then the routed ones as they stand.
SLICE_WALKS := $(shell sed -n 's/^ *parameter int WALKS *= *\([0-9]*\).*/\1/p' rtl/umq_slice.sv)

.PHONY: cell-breakdown
cell-breakdown: breakdown-synth-slice breakdown-synth-top
	status=0; \
	python3 scripts/cell_breakdown.py $(BREAKDOWN_BUILD)/umq_slice/synth.v --level slice --walks $(SLICE_WALKS) \
	  --title "umq_slice synthesized" | tee $(BREAKDOWN_BUILD)/slice_synth.txt || status=1; \
	python3 scripts/cell_breakdown.py $(BREAKDOWN_SLICE_FINAL) --level slice --walks $(SLICE_WALKS) \
	  --title "umq_slice routed" | tee $(BREAKDOWN_BUILD)/slice_routed.txt || status=1; \
	python3 scripts/cell_breakdown.py $(BREAKDOWN_BUILD)/umq_top/synth.v --level top \
	  --title "umq_top synthesized" | tee $(BREAKDOWN_BUILD)/top_synth.txt || status=1; \
	python3 scripts/cell_breakdown.py $(BREAKDOWN_TOP_FINAL) --level top \
	  --title "umq_top routed" | tee $(BREAKDOWN_BUILD)/top_routed.txt || status=1; \
	exit $$status
