# ----------------------------------------------------------------------
# simulation.mk
# Simulator command line of the block's own checks
# ----------------------------------------------------------------------

CELL_MODEL_DIR     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS        = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
SIMULATION_TIMEOUT ?= 900

# Four states, from unknown, with the kit's functional cell models and no
# timing. The design's own sources and the run's plusargs come last.
# $(call run_simulation,TOP,SOURCES,PLUSARGS,LOG)
run_simulation = timeout $(SIMULATION_TIMEOUT) $(SIMULATOR) sim --top $(1) --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    -D FUNCTIONAL -D UNIT_DELAY= -nospecify $(CELL_MODELS) $(2) $(3) > $(4) 2>&1
