# Release 1.1: the lock rule as an ECO on release 1.0's routed database.
# The patch applies to a copy of the sources under build/, so that release
# 1.0's sources, and the database that they rebuild, stay as they are.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/lock_rule.patch
ECO_COPIED = design.json rtl tb sim model tests/cases tests/xcheck_tb.sv
ECO_REGISTERS = u_smoother.lock$$_DFFE_PP_
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/cru.v
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_HANDOFF = $(ECO_DIR)/handoff
ECO_CONFIG = signoff/cru_eco.toml

# read once the copy exists, so that the lists follow the patch
eco_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); v = $(1); print(*(v if isinstance(v, list) else [v]))')

# patched copy of the sources
$(STAMPS)/eco_src.sha: FORCE
	$(call content_stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_COPIED))

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r design.json rtl tb sim model $(ECO_SRC)/
	@cp -r tests/cases tests/xcheck_tb.sv $(ECO_SRC)/tests/
	@patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) applied to $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/applied

# resynthesis of the patched RTL, the netlist that the ECO's cones come from
$(STAMPS)/eco_synth.sha: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(call eco_design,d["files"]) $(FLOW_SDC) $(SYNTH_TOOL_FILES),$(SYNTH_VERSION) $(SYNTH_COMMAND))

$(ECO_SYNTH_DIR)/synth.done: private RTL_FILES = $(call eco_design,d["files"])
$(ECO_SYNTH_DIR)/synth.done: $(STAMPS)/eco_synth.sha
	$(call run_synthesis,$(ECO_SYNTH_DIR)/run)
	$(call install_changed,$(ECO_SYNTH_DIR)/run/$(TOP).v,$(ECO_NETLIST))
	@cp $(ECO_SYNTH_DIR)/run/cells.txt $(ECO_SYNTH_DIR)/run/synth.log $(ECO_SYNTH_DIR)/
	@touch $@

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.done ;

eco-synth: $(ECO_SYNTH_DIR)/synth.done

# layout: the cones, their edit into the routed database, then fill and stream out
ECO_LAYOUT_ENV = LAYOUT_DIR=$(ECO_LAYOUT) SYNTH_NETLIST=$(ECO_NETLIST) ECO_REGISTERS='$(ECO_REGISTERS)' \
    ECO_CONE=$(ECO_LAYOUT)/cone.tcl ECO_START=$(LAYOUT_DIR)/final.odb ECO_START_DIR=$(LAYOUT_DIR)

# $(1): stage script
define eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "eco: $(1) (log in $(ECO_LAYOUT)/logs/$(1).log)"
	@$(ECO_LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(1).log 2>&1 \
	    || (tail -40 $(ECO_LAYOUT)/logs/$(1).log; exit 1)
endef

$(STAMPS)/eco_cone.sha: FORCE $(ECO_NETLIST)
	$(call content_stamp,$(ECO_NETLIST) flow/eco_cone.tcl $(LAYOUT_COMMON) $(PNR_HOOKS),$(PNR) $(ECO_REGISTERS))

$(ECO_LAYOUT)/cone.tcl: $(STAMPS)/eco_cone.sha
	$(call eco_stage,eco_cone)

$(STAMPS)/eco_route.sha: FORCE $(ECO_LAYOUT)/cone.tcl $(LAYOUT_DIR)/final.odb
	$(call content_stamp,$(ECO_LAYOUT)/cone.tcl $(LAYOUT_DIR)/final.def flow/functional_eco.tcl $(LAYOUT_COMMON) $(PNR_HOOKS),$(PNR))

$(ECO_LAYOUT)/eco.odb: $(STAMPS)/eco_route.sha
	$(call eco_stage,functional_eco)

$(STAMPS)/eco_finish.sha: FORCE $(ECO_LAYOUT)/eco.odb
	$(call content_stamp,$(ECO_LAYOUT)/eco.def flow/finish.tcl flow/merge_gds.py $(LAYOUT_COMMON) $(PNR_HOOKS),$(PNR))

$(ECO_LAYOUT)/final.odb: $(STAMPS)/eco_finish.sha
	$(call eco_stage,finish)
	@cp $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt

eco-layout: $(ECO_LAYOUT)/final.odb

.PHONY: eco-src eco-synth eco-layout

# equivalence of the ECO's netlist and the patched RTL; most of the netlist
# is release 1.0's, so 1.0's synthesis stages are the hints. The RTL list is
# private: inherited by the prerequisites, it resynthesized and relaid release
# 1.0 from the patched RTL whenever this target came first.
$(ECO_DIR)/equiv/final.pass: private RTL_FILES = $(call eco_design,d["files"])
$(ECO_DIR)/equiv/final.pass: $(ECO_LAYOUT)/final.odb
	@rm -f $@
	$(call run_equivalence,$(ECO_DIR)/equiv/final,$(ECO_LAYOUT)/cru_final.v,$(SYNTH_DIR)/run/stages)
	@touch $@

eco-equiv: $(ECO_DIR)/equiv/final.pass

# hand-off views of release 1.1, built by the same rules from a folder of their own
ECO_HANDOFF_WORK = $(ECO_DIR)/handoff_work
ECO_PATHS = LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_HANDOFF_WORK)

$(ECO_DIR)/handoff.done: $(ECO_LAYOUT)/final.odb
	@rm -rf $(ECO_HANDOFF) $(ECO_HANDOFF_WORK) $@
	$(MAKE) -o $(ECO_LAYOUT)/final.odb handoff $(ECO_PATHS) HANDOFF_RUN='$(ECO_RUN)'
	@touch $@

ECO_RUN ?= $(basename $(notdir $(lastword $(sort $(wildcard runs/run[0-9]*eco*.rst)))))
eco-handoff: $(ECO_DIR)/handoff.done

# project checks on the ECO's database; the floorplan is release 1.0's
ECO_CHECKS = $(ECO_DIR)/checks
eco-checks: eco-layout eco-handoff
	$(MAKE) -k -o $(ECO_LAYOUT)/final.odb check-slvt check-fanout stage-fill check-insertion check-abstract xcheck scan-shift \
	    $(ECO_PATHS) CHECKS_DIR=$(ECO_CHECKS) XCHECK_DESIGN=$(ECO_SRC)/design.json XCHECK_DIR=$(ECO_CHECKS)/xcheck \
	    SCAN_DIR=$(ECO_CHECKS)/scan_shift
	CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/floorplan.def CHECK_PLACE_DEF=$(ECO_LAYOUT)/final.def \
	    CHECK_SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.txt $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/cru_eco

.PHONY: eco-equiv eco-handoff eco-checks eco-signoff-run

eco-check-flow: $(ECO_LAYOUT)/final.odb
	$(PYTHON) scripts/check_flow.py $(ECO_LAYOUT) signoff/pending eco_drc.rpt

.PHONY: eco-check-flow

# views/ holds release 1.1's views, views/release_1.0/ those of 1.0
eco-update-views: eco-handoff
	cp $(addprefix $(ECO_HANDOFF)/,cru.lef cru_ss.lib cru_ff.lib) views/

.PHONY: eco-update-views
