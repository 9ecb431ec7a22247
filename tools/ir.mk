# ===========================================================================
# ir.mk  Static IR drop of umq_top
# ===========================================================================

IR_BUILD   := $(BUILD)/ir
IR_THREADS := 4

# The top's share of the 2 % budget; the slice keeps 0.5 %.
IR_LIMIT_PCT := 1.5
IR_SUPPLY_V  := 0.7

IR_DESIGN ?= $(BUILD)/umq_top/final.def
IR_LEFS   := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(BUILD)/umq_slice/views/umq_slice.lef

# Per-instance power of the top's cells and the slice's total, from the
# sign-off runs of both levels. IR_SLICE_MW, if set, replaces the latter.
IR_TOP_SIGNOFF   ?= $(BUILD)/signoff/umq_top
IR_SLICE_SIGNOFF ?= $(BUILD)/signoff/umq_slice
IR_CELL_POWER    ?= $(IR_TOP_SIGNOFF)/power/instances.tsv
IR_SLICE_REPORT  ?= $(IR_SLICE_SIGNOFF)/report.json
IR_SLICE_MW      ?=

IR_SLICE_MASTER  := umq_slice
IR_SINK_PITCH_UM ?= 5.4

.PHONY: ir-top
ir-top:
	mkdir -p $(IR_BUILD)
	IR_DESIGN=$(IR_DESIGN) IR_LEFS="$(IR_LEFS)" IR_OUT=$(IR_BUILD) \
	IR_CELL_POWER=$(IR_CELL_POWER) IR_SLICE_REPORT=$(IR_SLICE_REPORT) IR_SLICE_MW=$(IR_SLICE_MW) \
	IR_SLICE_MASTER=$(IR_SLICE_MASTER) IR_SINK_PITCH_UM=$(IR_SINK_PITCH_UM) \
	IR_SUPPLY_V=$(IR_SUPPLY_V) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	openroad -exit -no_init -no_splash -threads $(IR_THREADS) scripts/ir_top.tcl \
	  2>&1 | tee $(IR_BUILD)/ir_top.log | grep -v '^\[WARNING'

