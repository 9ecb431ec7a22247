# ===========================================================================
# power.mk  Idle over full-load power of umq_top
# ===========================================================================

POWER_BUILD     := $(BUILD)/power
POWER_THREADS   := 4
POWER_LIMIT     := 15
POWER_PERIOD_NS := 0.84

POWER_TOP_NETLIST   ?= $(BUILD)/umq_top/final.v
POWER_TOP_SPEF      ?= $(BUILD)/umq_top/final.spef
POWER_SLICE_NETLIST ?= $(BUILD)/umq_slice/final.v
POWER_SLICE_SPEF    ?= $(BUILD)/umq_slice/final.spef
POWER_SDC           := constraints/umq_top_func.sdc

# A placed DEF instead of a SPEF, as POWER_TOP_DEF or POWER_SLICE_DEF, gives
# parasitics estimated from placement, and the result is then an estimate.
# POWER_OPTIONS may name an earlier run's activity, as --activity idle=FILE.
POWER_TOP_DEF   ?=
POWER_SLICE_DEF ?=
POWER_OPTIONS   ?=

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# The script fills in the fields in braces: the macro models are its copies
# of these, which hold their read data. The window run stops at the window's
# end, and activity starts at its start (times in ps ticks).
POWER_SIM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv
POWER_SIM_FILES  := $(sort $(wildcard rtl/*.sv)) tb/umq_tb.sv \
                    $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_SIM := poppy sim $(POWER_SIM_FILES) {models} -nospecify --top umq_tb --seed 1 \
             --threads $(POWER_THREADS) --status {status} --status-ended +test={test} +period_ns=$(POWER_PERIOD_NS)
POWER_SIM_WINDOW   := --activity {activity} --activity-scope umq_tb.dut \
                      --activity-from {start_ps} -timeout {end_ps} +vcd_arrays
POWER_SIM_FINISHED := finish
POWER_SIM_CUT      := timeout

# ---------------------------------------------------------------------------
# Parasitic estimate and power
# ---------------------------------------------------------------------------
# The layout tool runs both steps. OpenSTA (sta -no_init -no_splash -exit)
# runs the power step too, some fifty times slower on the whole top.
POWER_ANALYZER := laypnr -threads $(POWER_THREADS) -exit

POWER_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_TT_nldm_211120.lib.gz \
                INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
                SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz, \
                $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
POWER_MACRO_LIBS := $(KIT_DIR)/lib/NLDM/fakeram7_64x256.lib $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib
POWER_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram_256x128.lef
POWER_BLOCK_LEFS := $(BUILD)/umq_slice/views/umq_slice.lef
POWER_RC := $(KIT_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Ratio
# ---------------------------------------------------------------------------
power_level = $(if $(POWER_$(1)_DEF),--$(2)-def $(POWER_$(1)_DEF),--$(2)-netlist $(POWER_$(1)_NETLIST) --$(2)-spef $(POWER_$(1)_SPEF))

.PHONY: power-ratio
power-ratio:
	mkdir -p $(POWER_BUILD)
	@POWER_SIM='$(POWER_SIM)' POWER_SIM_WINDOW='$(POWER_SIM_WINDOW)' POWER_SIM_MODELS='$(POWER_SIM_MODELS)' \
	POWER_SIM_FINISHED=$(POWER_SIM_FINISHED) POWER_SIM_CUT=$(POWER_SIM_CUT) \
	POWER_ANALYZER='$(POWER_ANALYZER)' POWER_RC=$(POWER_RC) \
	POWER_LIBS='$(POWER_LIBS)' POWER_MACRO_LIBS='$(POWER_MACRO_LIBS)' \
	POWER_LEFS='$(POWER_LEFS)' POWER_BLOCK_LEFS='$(POWER_BLOCK_LEFS)' \
	python3 scripts/power_ratio.py --out $(POWER_BUILD) --sdc $(POWER_SDC) --limit-pct $(POWER_LIMIT) \
	  --period-ns $(POWER_PERIOD_NS) \
	  $(call power_level,TOP,top) $(call power_level,SLICE,slice) $(POWER_OPTIONS)
