# ===========================================================================
# tools.mk  Tool commands and options of the slice flow
# ===========================================================================

SYNTH_EXE   := gatesyn
LAYOUT_EXE  := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck
FLOW_THREADS := 4

KIT_LIB := $(KIT_DIR)/lib/NLDM

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# SS libraries of the two thresholds that the layout uses, macros last.
SYNTH_VT      := L R
SYNTH_LIBS    := $(foreach vt,$(SYNTH_VT),$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                 $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram_256x128.lib
# The placed netlist may also hold the SLVT cells that timing repair takes.
LAYOUT_LIBS   := $(foreach vt,$(SYNTH_VT) SL,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                 $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram_256x128.lib
SYNTH_TECH_LEF  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_CELL_LEFS := $(foreach vt,$(SYNTH_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram_256x128.lef
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_EFFORT    := high
SYNTH_SCRIPT    := tools/synth_slice.tcl
SYNTH_SCRIPTS   := $(SYNTH_SCRIPT) tools/synth_setup.tcl
SYNTH_SETTINGS   = $(SYNTH_EXE) $(SYNTH_LIBS) $(SYNTH_CELL_LEFS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)

# $(call run_synthesis,TOP,SOURCES,SDC,FOLDER)
# The sources are copied first, so that the equivalence reference is built
# from exactly the text that was synthesized.
define run_synthesis
rm -rf $(4)/stages $(4)/sources && mkdir -p $(4)/stages $(4)/sources
cp $(2) $(4)/sources/
SYNTH_THREADS=$(FLOW_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) \
SYNTH_CELL_LEFS="$(SYNTH_CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_SOURCES="$(addprefix $(4)/sources/,$(notdir $(2)))" SYNTH_SDC=$(3) \
$(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(4)/synth.v.tmp $(4)/stages $(4) > $(4)/synth.log 2>&1 \
  || { tail -n 30 $(4)/synth.log; exit 1; }
mv $(4)/synth.v.tmp $(4)/synth.v
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The stock flow's stages, run by name on its own dependency-free targets.
# $(call run_layout,CONFIG,TARGETS..)
define run_layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) $(2)
endef

# $(call run_layout_script,CONFIG,SCRIPT,LOG,VARIABLES..)
define run_layout_script
$(call run_layout,$(1),run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(4))
endef

# A batch session of the layout tool and its timer, for the project's own
# scripts that read views and timing.
LAYOUT_SESSION := $(LAYOUT_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Its warning that a design linked from Liberty alone can be timed only
LAYOUT_TIMING_ONLY := LPN-0068

# Pictures and the project's own checks read DEF in OpenROAD, since the
# databases of the layout tool are its own.
OPENROAD_EXE_OPEN := openroad
OPENROAD_OPEN     := $(OPENROAD_EXE_OPEN) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
EQCHECK_JOB := tools/eqcheck_slice.yaml

# $(call run_equivalence,TOP,SOURCES,NETLIST,STAGES,FOLDER)
# The checker refuses links and inputs in its working folder, so it runs in
# the real folder with its inputs one level below. Scan outputs leave both
# sides, and scan_en is held at 0 in the job.
# Where the reference names an x (a read past the end of an array, as with
# WALKS not a power of two), that x may take any value, as in simulation;
# held free, it leaves the check without a proof. The findings are printed.
define run_equivalence
rm -rf $(5) && mkdir -p $(5)/in/libs
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || { tail -n 20 $(5)/ref.log; exit 1; }
sed -e '/^module $(1)/,/;/s/\bscan_out\b\s*,\?//' \
  -e 's/^\(\s*\)output\s*\(\[1:0\]\)\?\s*scan_out;/\1wire \2 scan_out;/' $(3) > $(5)/in/net.v
cp -r $(4) $(5)/in/stages
for lib in $(LAYOUT_LIBS); do zcat -f $$lib > $(5)/in/libs/$$(basename $$lib .gz); done
x_rule=free; if grep -E '^(x|undriven|full_case|parallel_case) ' $(5)/in/findings.txt; then x_rule=dont_care; fi; \
sed -e 's/@TOP@/$(1)/g' -e "s|@LIBS@|$$(cd $(5) && ls in/libs/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')|" \
  -e "s/^golden_x: .*/golden_x: $$x_rule/" $(EQCHECK_JOB) > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || { tail -n 30 eqcheck.log; exit 1; }
tail -n 5 $(5)/eqcheck.log
endef
