# ----------------------------------------------------------------------
# equivalence.mk
# Equivalence of the placed netlist and the RTL with eqcheck
# ----------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/.
EQUIVALENCE_DIR    = $(shell mkdir -p $(CHECKS_DIR)/equivalence && cd $(CHECKS_DIR)/equivalence && pwd -P)
EQUIVALENCE_STAGES ?= build/dfc/synth/stages
EQUIVALENCE_DEF    ?= $(PLACED_DEF)
EQUIVALENCE_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_LIBS     = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB     ?= $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_512_LIB = $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_256_LIB = $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: check-equivalence

check-equivalence: check-place
	test -n "$(EQUIVALENCE_RTL)"
	test -d $(EQUIVALENCE_STAGES)
	test -d "$(EQUIVALENCE_DIR)"
	rm -rf $(EQUIVALENCE_DIR)/*
	mkdir -p $(EQUIVALENCE_DIR)/in
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages
	gatesyn ref --top dfc --lib $(CELL_LIB) --lib $(SRAM_512_LIB) --lib $(SRAM_256_LIB) \
	  --remove-port scan_out --threads $(CHECK_THREADS) \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v $(EQUIVALENCE_RTL)
	CHECK_LEFS="$(CHECK_LEFS)" PLACED_DEF=$(EQUIVALENCE_DEF) NETLIST_OUT=$(EQUIVALENCE_DIR)/in/net.v \
	  $(CHECK_OPENROAD) checks/equivalence_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_512_LIB@|$(SRAM_512_LIB)|' -e 's|@SRAM_256_LIB@|$(SRAM_256_LIB)|' \
	  tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then tail -20 run.log; echo "equivalence: eqcheck exit $$status, and only 0 passes"; exit 1; fi; }
	tail -5 $(EQUIVALENCE_DIR)/run.log
