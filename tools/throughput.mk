# ===========================================================================
# throughput.mk  Simulator command of the throughput draws
# ===========================================================================

# The draws run side by side, so each takes one thread.
SIM_DRAW = $(SIM_EXE) sim --threads 1 --build-threads 1

# $(call run_draw,FOLDER,CASE FOLDER,CASE NAME)
define run_draw
$(call run_simulation,$(SIM_DRAW),$(1),umq_tb,--seed 1 +test=$(3) +cases=$(2) +period_ns=0.84)
endef
