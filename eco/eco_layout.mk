# release 1.5: the move list on a copy of release 1.4's routed database
ECO_MOVES = eco/release_1_5.moves
ECO_LAYOUT = $(BUILD)/eco/layout
ECO_HANDOFF = $(BUILD)/eco/handoff
ECO_HANDOFF_WORK = $(BUILD)/eco/handoff_work
ECO_LAYOUT_CHECKS = $(BUILD)/eco/layout_checks
ECO_CONFIG = signoff/cru_1g5_eco.toml
ECO_RUN ?= $(basename $(notdir $(lastword $(sort $(wildcard runs/run[0-9]*_eco*.rst)))))

# release 1.4's routed DEF (run 19), which the moves were written against
BASE_DEF_SHA256 = 8d9c8248aaaa1575c592b1df5104c75c9f4a0fc7e92a49f7c880e61f3f67da0d

base-check: $(LAYOUT_DIR)/final.odb
	@echo "$(BASE_DEF_SHA256)  $(LAYOUT_DIR)/final.def" | sha256sum --check --quiet \
	    || { echo "base-check: FAIL $(LAYOUT_DIR)/final.def is not release 1.4's routed DEF"; exit 1; }
	@echo "base-check: $(LAYOUT_DIR)/final.def is release 1.4's routed DEF (sha256 $(BASE_DEF_SHA256))"

# The hand-off and checks of release 1.5 run in a sub-make whose LAYOUT_DIR is
# the ECO's folder, where the finish stage's rule names the same database.
ifneq ($(abspath $(LAYOUT_DIR)),$(abspath $(ECO_LAYOUT)))
$(STAMPS)/eco_layout.sha: FORCE $(LAYOUT_DIR)/final.odb
	$(call content_stamp,$(LAYOUT_DIR)/final.def $(ECO_MOVES) flow/metal_eco.tcl flow/moves.tcl $(LAYOUT_COMMON) $(PNR_HOOKS),$(PNR))

$(ECO_LAYOUT)/final.odb: $(STAMPS)/eco_layout.sha
	@$(MAKE) --no-print-directory base-check
	@$(MAKE) --no-print-directory metal-eco METAL_ECO_START=$(LAYOUT_DIR) METAL_ECO_MOVES=$(ECO_MOVES) \
	    METAL_ECO_DIR=$(ECO_LAYOUT)

endif

eco-layout: $(ECO_LAYOUT)/final.odb

# hand-off views of release 1.5, by the same rules from folders of their own
ECO_PATHS = LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_HANDOFF_WORK) \
    CHECKS_DIR=$(ECO_LAYOUT_CHECKS) SPARE_MOVES=$(ECO_MOVES)

# The sub-make takes the database as built (-o), so that nothing of release
# 1.4 is remade into it, and would therefore keep views of an older database.
$(BUILD)/eco/handoff.done: $(ECO_LAYOUT)/final.odb
	@rm -rf $(ECO_HANDOFF) $(ECO_HANDOFF_WORK) $@
	$(MAKE) -o $(ECO_LAYOUT)/final.odb handoff-folder $(ECO_PATHS) HANDOFF_RUN='$(ECO_RUN)'
	@touch $@

eco-handoff: $(BUILD)/eco/handoff.done

# views/ holds release 1.5's views, views/release_1.4/ those of 1.4
eco-update-views: eco-handoff
	cp $(addprefix $(ECO_HANDOFF)/,cru.lef cru_ss.lib cru_ff.lib) views/

# the router's own report on the changed database
eco-check-flow: $(ECO_LAYOUT)/final.odb
	$(PYTHON) scripts/check_flow.py $(ECO_LAYOUT) signoff/pending metal_eco_drc.rpt metal_eco.txt

eco-check-spares: $(ECO_LAYOUT)/final.odb
	$(MAKE) -o $(ECO_LAYOUT)/final.odb check-spares $(ECO_PATHS)

# Equivalence of the changed layout's netlist and the patched RTL, in two
# steps: the patched synthesis equals the patched RTL (eco-equiv-synth), and
# the changed netlist equals the patched synthesis register by register, with
# each spare flip-flop named after the register that the moves file says it
# holds.
ECO_REGISTERS = $(ECO_DIR)/equiv/registers.txt

$(ECO_DIR)/equiv/final.pass: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/equiv/final.pass: $(ECO_LAYOUT)/final.odb $(ECO_DIR)/equiv/synth.pass
	@rm -f $@ && mkdir -p $(@D)
	@sed -n 's/^# register: \([^ ]*\) holds \([^ ]*\)$$/\1 \2/p' $(ECO_MOVES) > $(ECO_REGISTERS)
	@[ -s $(ECO_REGISTERS) ] || { echo "equivalence: $(ECO_MOVES) names no register on a spare flip-flop"; exit 1; }
	$(call run_netlist_equivalence,$(ECO_DIR)/equiv/final,$(ECO_NETLIST),$(ECO_LAYOUT)/cru_final.v,$(ECO_REGISTERS))
	@touch $@

eco-equiv-final: $(ECO_DIR)/equiv/final.pass

# project checks on release 1.5's database; its floorplan is release 1.4's
eco-layout-checks: eco-handoff
	$(MAKE) -k -o $(ECO_LAYOUT)/final.odb check-slvt check-fanout check-spares stage-fill check-insertion scan-shift \
	    check-abstract check-boundary $(ECO_PATHS) SCAN_DIR=$(ECO_LAYOUT_CHECKS)/scan_shift
	$(MAKE) eco-check-floorplan

eco-check-floorplan: $(ECO_LAYOUT)/final.odb
	CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def CHECK_PLACE_DEF=$(ECO_LAYOUT)/final.def \
	    CHECK_SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# slack, routed length and path of each spare the moves use, on the hand-off parasitics
eco-paths: $(ECO_LAYOUT)/final.odb
	$(MAKE) -o $(ECO_LAYOUT)/final.odb $(ECO_HANDOFF_WORK)/cru.spef $(ECO_PATHS)
	@mkdir -p $(ECO_LAYOUT_CHECKS)
	@for corner in slow fast; do \
	    LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_WORK=$(ECO_HANDOFF_WORK) ECO_PATHS_MOVES=$(ECO_MOVES) ECO_PATHS_CORNER=$$corner \
	        $(OPENROAD) -threads 1 -exit -no_splash scripts/eco_paths.tcl > $(ECO_LAYOUT_CHECKS)/eco_paths_$$corner.log 2>&1 \
	        || { tail -5 $(ECO_LAYOUT_CHECKS)/eco_paths_$$corner.log; exit 1; }; \
	    sed -n '/^eco paths:/,/^==/p' $(ECO_LAYOUT_CHECKS)/eco_paths_$$corner.log | grep -v '^=='; \
	done

# mask layers that differ from release 1.4's
eco-compare-gds: $(ECO_LAYOUT)/final.odb
	$(MAKE) compare-gds GDS_BEFORE=$(LAYOUT_DIR)/cru.gds GDS_AFTER=$(ECO_LAYOUT)/cru.gds \
	    MASK_REPORT=$(ECO_LAYOUT_CHECKS)/mask_layers.txt

eco-project-checks: eco-handoff
	$(MAKE) -k eco-layout-checks eco-xcheck eco-compare-gds eco-paths

eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/cru_eco

.PHONY: base-check eco-layout eco-handoff eco-update-views eco-check-flow eco-check-spares eco-equiv-final eco-layout-checks eco-check-floorplan eco-paths eco-compare-gds eco-project-checks \
    eco-signoff-run
