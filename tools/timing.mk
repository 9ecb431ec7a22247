# ===========================================================================
# timing.mk  Flat timing, threshold share and slice utilization
# ===========================================================================

FLAT_BUILD    ?= build/flat
FLAT_THREADS  ?= 4

# The layout tool's timer, one session a mode and corner: about a minute and
# 3 GB each. The script captures its messages and judges them itself, so the
# tool's own end-of-run checks (--no-guess) are left off.
# OpenSTA runs the same script (FLAT_TIMER="sta -no_init -no_splash -threads
# 4 -exit"), but took 40 minutes and 16 GB a session on top run R31 and
# stopped with a Tcl error ("extra characters after close-quote") once its
# slack was found; that was not traced further.
FLAT_TIMER    ?= laypnr -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast

FLAT_TOP_NETLIST   ?= build/umq_top/final.v
FLAT_TOP_SPEF      ?= build/umq_top/final.spef
FLAT_SLICE_NETLIST ?= build/umq_slice/final.v
FLAT_SLICE_SPEF    ?= build/umq_slice/final.spef

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# One session for each mode and corner, each with one corner's libraries.
# Every session runs, and the target fails if any of them fails.
.PHONY: flat-timing
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
             scripts/flat_timing.tcl
	mkdir -p $(FLAT_BUILD)
	status=0; \
	for session in $(FLAT_SESSIONS); do \
	  rm -f $(FLAT_BUILD)/$$session.table; \
	  FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_LIB_DIR=$(KIT_DIR)/lib/NLDM \
	  FLAT_SDC=constraints/umq_top_$${session%_*}.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  FLAT_REPORT=$(FLAT_BUILD)/$$session.table \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_BUILD)/$$session.log 2>&1 || status=1; \
	  if [ -f $(FLAT_BUILD)/$$session.table ]; then cat $(FLAT_BUILD)/$$session.table; \
	  else echo "$$session: no table, see $(FLAT_BUILD)/$$session.log"; grep '^FAIL' $(FLAT_BUILD)/$$session.log || true; fi; \
	  tail -n 1 $(FLAT_BUILD)/$$session.log; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Threshold flavour share
# ---------------------------------------------------------------------------
VT_SHARE_SLICE_NETLIST ?= build/umq_slice/final.v
VT_SHARE_TOP_NETLIST   ?= build/umq_top/final.v
VT_SHARE_MACROS        := fakeram7_64x256 fakeram_256x128

.PHONY: vt-share vt-share-slice vt-share-top
vt-share: vt-share-slice vt-share-top

vt-share-slice: $(VT_SHARE_SLICE_NETLIST)
	python3 scripts/vt_share.py $< $(addprefix --macro ,$(VT_SHARE_MACROS))

# The slices are counted at their own level.
vt-share-top: $(VT_SHARE_TOP_NETLIST)
	python3 scripts/vt_share.py $< $(addprefix --macro ,$(VT_SHARE_MACROS) umq_slice)

# ---------------------------------------------------------------------------
# Slice utilization
# ---------------------------------------------------------------------------
UTILIZATION_DEF ?= build/umq_slice/final.def

.PHONY: slice-utilization
slice-utilization: $(UTILIZATION_DEF)
	python3 scripts/utilization.py $< $(SLICE_LEFS)
