# ===========================================================================
# sim.mk  Simulator commands of the scan and reset checks
# ===========================================================================

SIM_EXE     := poppy
SIM_THREADS := 4
SIM_TIMEOUT := 3600

# Gate-level runs take the cells' zero-delay function, without timing checks.
SIM_GATES = $(SIM_EXE) sim --threads $(SIM_THREADS) -nospecify
SIM_RTL   = $(SIM_EXE) sim --threads $(SIM_THREADS)

SIM_KIT_MODELS := $(KIT_DIR)/verilog/stdcell
SIM_RAM_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv

# $(call run_simulation,COMMAND,FOLDER,TESTBENCH TOP,OPTIONS)
# The exit status and the seconds taken go to FOLDER/sim.status, which the
# checking script reads, so a run that fails or times out is reported there.
define run_simulation
start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(1) -f $(2)/files.f --top $(3) $(4) > $(2)/sim.log 2>&1 \
  && status=0 || status=$$?; \
echo "$$status $$(( $$(date +%s) - start ))" > $(2)/sim.status
endef

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
SCAN_BUILD         := $(BUILD)/scan
SCAN_TESTBENCH     := tb/scan/scan_shift_tb.sv
SCAN_SEED          ?= 1
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/umq_slice/final.v) $(BUILD)/umq_slice/placed.v)
SCAN_TOP_NETLIST   ?= $(firstword $(wildcard $(BUILD)/umq_top/final.v) $(BUILD)/umq_top/placed.v)
SCAN_SLICE_OUT     ?= $(SCAN_BUILD)/slice
SCAN_TOP_OUT       ?= $(SCAN_BUILD)/top

# $(call run_scan_shift,TOP,NETLISTS,CLOCK PORTS,FOLDER)
define run_scan_shift
python3 scripts/scan_shift.py prepare --top $(1) $(addprefix --netlist ,$(2)) \
  --kit $(SIM_KIT_MODELS) --ram-models $(SIM_RAM_MODELS) --clocks $(3) \
  --testbench $(SCAN_TESTBENCH) --seed $(SCAN_SEED) --out $(4)
$(call run_simulation,$(SIM_GATES),$(4),scan_shift_tb,--seed $(SCAN_SEED))
python3 scripts/scan_shift.py check --out $(4)
endef

comma := ,

.PHONY: scan-shift-slice scan-shift-top
scan-shift-slice:
	$(call run_scan_shift,umq_slice,$(SCAN_SLICE_NETLIST),clk,$(SCAN_SLICE_OUT))

# Every slice instance takes the one slice netlist.
scan-shift-top:
	$(call run_scan_shift,umq_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),clk$(comma)pclk,$(SCAN_TOP_OUT))

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------
FOUR_STATE_OUT       ?= $(BUILD)/four_state
FOUR_STATE_TESTBENCH := tb/reset/four_state_tb.sv
FOUR_STATE_SEED      ?= 1

# A file of the design may be replaced by a copy, as FILE=COPY.
FOUR_STATE_REPLACE ?=

.PHONY: four-state
four-state:
	python3 scripts/four_state.py prepare --design design.json --kit $(SIM_KIT_MODELS) \
	  --ram-models $(SIM_RAM_MODELS) --testbench $(FOUR_STATE_TESTBENCH) \
	  $(addprefix --replace ,$(FOUR_STATE_REPLACE)) --out $(FOUR_STATE_OUT)
	$(call run_simulation,$(SIM_RTL),$(FOUR_STATE_OUT),four_state_tb,--seed $(FOUR_STATE_SEED))
	python3 scripts/four_state.py check --out $(FOUR_STATE_OUT)

# ---------------------------------------------------------------------------
# Mutant comparison: every output of the top, with and without each mutant
# ---------------------------------------------------------------------------
MUTANT_DIFF_OUT  ?= $(BUILD)/mutant_diff
MUTANT_DIFF_LIST ?= tests/mutants/release11_survivors.toml
MUTANT_DIFF_ONLY ?=
SIM_VERILATE     := $(SIM_EXE) verilate

.PHONY: mutant-diff
mutant-diff:
	python3 scripts/mutant_diff.py --design design.json --list $(MUTANT_DIFF_LIST) \
	  --out $(MUTANT_DIFF_OUT) --verilate "$(SIM_VERILATE)" $(addprefix --only ,$(MUTANT_DIFF_ONLY))
