# metal-only ECO: pin moves onto spare cells in a copy of the routed layout
METAL_ECO_START ?= $(LAYOUT_DIR)
METAL_ECO_DIR ?= $(BUILD)/metal_eco
METAL_ECO_MOVES ?=
METAL_ECO_THREADS = 4

metal-eco: THREADS = $(METAL_ECO_THREADS)
metal-eco:
	$(if $(METAL_ECO_MOVES),,$(error METAL_ECO_MOVES, the file of pin moves, is not set))
	$(if $(METAL_ECO_DIR),,$(error METAL_ECO_DIR, the output folder, is not set))
	$(if $(filter $(abspath $(METAL_ECO_DIR)),$(abspath $(METAL_ECO_START) $(LAYOUT_DIR))),$(error METAL_ECO_DIR is a layout folder))
	$(if $(PNR),,$(error PNR, the command that runs a layout script, is not set))
	@rm -rf $(METAL_ECO_DIR) && mkdir -p $(METAL_ECO_DIR)/logs
	@echo "layout: metal_eco from $(METAL_ECO_START) with $(METAL_ECO_MOVES) (log in $(METAL_ECO_DIR)/logs/metal_eco.log)"
	@LAYOUT_DIR=$(METAL_ECO_DIR) METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_MOVES=$(METAL_ECO_MOVES) \
	    METAL_ECO_THREADS=$(METAL_ECO_THREADS) $(PNR) flow/metal_eco.tcl > $(METAL_ECO_DIR)/logs/metal_eco.log 2>&1 \
	    || (tail -40 $(METAL_ECO_DIR)/logs/metal_eco.log; exit 1)
	@grep -h "^metal_eco:" $(METAL_ECO_DIR)/logs/metal_eco.log

metal-eco-wiring: flow/wiring_layers.py
	$(PYTHON_EXE) flow/wiring_layers.py $(METAL_ECO_START)/final.def $(METAL_ECO_DIR)/final.def \
	    --touched $(METAL_ECO_DIR)/reports/metal_eco_changes.txt

# the rehearsal: one gated register cloned onto a spare flip-flop
REHEARSAL_MOVES = eco/rehearsal.moves

rehearsal-moves:
	$(PYTHON_EXE) eco/clone_moves.py --netlist $(SYNTH_NETLIST) --def $(LAYOUT_DIR)/final.def --out $(REHEARSAL_MOVES)

REHEARSAL_DIR = $(BUILD)/rehearsal

rehearsal: $(LAYOUT_DIR)/final.odb
	$(MAKE) metal-eco METAL_ECO_MOVES=$(REHEARSAL_MOVES) METAL_ECO_DIR=$(REHEARSAL_DIR)

# the router's own report on the rehearsal's database
rehearsal-check-flow:
	$(PYTHON) scripts/check_flow.py $(REHEARSAL_DIR) signoff/pending metal_eco_drc.rpt metal_eco.txt

# mask layers of the rehearsal against the routed layout
rehearsal-compare-gds:
	$(MAKE) compare-gds GDS_BEFORE=$(LAYOUT_DIR)/cru.gds GDS_AFTER=$(REHEARSAL_DIR)/cru.gds \
	    MASK_REPORT=$(REHEARSAL_DIR)/checks/mask_layers.txt

rehearsal-signoff:
	$(SIGNOFF) run signoff/cru_1g5_rehearsal.toml --out $(BUILD)/signoff/rehearsal

.PHONY: metal-eco metal-eco-wiring rehearsal-moves rehearsal rehearsal-check-flow rehearsal-compare-gds rehearsal-signoff
