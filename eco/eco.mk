# Release 1.5 changes function in metal only on release 1.4's routed database.
# Its RTL, model, benches and cases are a patch on a copy of the sources under
# build/, so that release 1.4's sources, and the database they rebuild, stay
# as they are.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/release_1_5.patch
ECO_COPIED = design.json rtl tb sim model tests/cases tests/xcheck_tb.sv
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/cru.v

# read once the copy exists, so that the lists follow the patch
eco_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); v = $(1); print(*(v if isinstance(v, list) else [v]))')
ECO_RTL_FILES = $(call eco_design,d["files"])

# patched copy of the sources
$(STAMPS)/eco_src.sha: FORCE
	$(call content_stamp,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort),$(ECO_COPIED))

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r design.json rtl tb sim model $(ECO_SRC)/
	@cp -r tests/cases tests/xcheck_tb.sv $(ECO_SRC)/tests/
	@patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) || { rm -rf $(ECO_SRC); exit 1; }
	@echo "eco: $(ECO_PATCH) applied to $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/applied

# The patch is made again from the root: its hand-written hunks on a fresh
# copy, the copy's cases from the copy's generator, and a diff against the root.
eco-patch:
	$(PYTHON) eco/refresh_patch.py --work $(ECO_DIR)/refresh

eco-patch-check:
	$(PYTHON) eco/refresh_patch.py --work $(ECO_DIR)/refresh --check

# lint of the patched RTL
$(STAMPS)/eco_lint.sha: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(ECO_RTL_FILES) $(SIM_MODELS),$(SYNTH_VERSION) $(LINT_COMMAND))

$(ECO_DIR)/lint/pass: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/lint/pass: $(STAMPS)/eco_lint.sha
	@rm -f $@
	$(call run_lint,$(ECO_DIR)/lint/lint.log)
	@touch $@

eco-lint: $(ECO_DIR)/lint/pass

# synthesis of the patched RTL, by the root's rule. The RTL list is private:
# inherited by the prerequisites, it would rebuild the root's stages from the
# patched RTL.
$(STAMPS)/eco_synth.sha: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(ECO_RTL_FILES) $(FLOW_SDC) $(SYNTH_TOOL_FILES),$(SYNTH_VERSION) $(SYNTH_COMMAND))

$(ECO_SYNTH_DIR)/synth.done: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_DIR)/synth.done: $(STAMPS)/eco_synth.sha
	$(call run_synthesis,$(ECO_SYNTH_DIR)/run)
	$(call install_changed,$(ECO_SYNTH_DIR)/run/$(TOP).v,$(ECO_NETLIST))
	@cp $(ECO_SYNTH_DIR)/run/cells.txt $(ECO_SYNTH_DIR)/run/synth.log $(ECO_SYNTH_DIR)/
	@cat $(ECO_SYNTH_DIR)/cells.txt
	@touch $@

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.done ;

eco-synth: $(ECO_SYNTH_DIR)/synth.done

# equivalence of the patched netlist and the patched RTL
$(STAMPS)/eco_equiv.sha: FORCE $(ECO_NETLIST)
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_NETLIST) tools/equiv.mk,$(SYNTH_VERSION) $(EQUIV_VERSION) TEST_PHASES=$(TEST_PHASES))

$(ECO_DIR)/equiv/synth.pass: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_DIR)/equiv/synth.pass: $(STAMPS)/eco_equiv.sha
	@rm -f $@
	$(call run_equivalence,$(ECO_DIR)/equiv/synth,$(ECO_NETLIST),$(ECO_SYNTH_DIR)/run/stages)
	@touch $@

eco-equiv-synth: $(ECO_DIR)/equiv/synth.pass

# the patched bench, every run of the copy's design.json
ECO_BENCH_RUNS = $(PYTHON) -c 'import json; print(*json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"], sep="\n")'
ECO_BENCH_SOURCES = $(SIM_MODELS) $(ECO_RTL_FILES) $(call eco_design,d["bench"]["files"])

$(STAMPS)/eco_bench.sha: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(ECO_SRC)/design.json $(ECO_BENCH_SOURCES) \
	    $(shell find $(call eco_design,d["bench"]["data"]) -type f | sort),$(SIM_VERSION) $(SIM))

$(ECO_DIR)/bench/pass: private BENCH_TOP = $(call eco_design,d["bench"]["top"])
$(ECO_DIR)/bench/pass: $(STAMPS)/eco_bench.sha
	@rm -f $@
	$(call run_bench,$(ECO_DIR)/bench/runs,$(ECO_BENCH_RUNS),$(ECO_BENCH_SOURCES))
	@touch $@

eco-bench: $(ECO_DIR)/bench/pass

# unit tests of the patched model
$(STAMPS)/eco_model.sha: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(sort $(wildcard $(ECO_SRC)/model/*.py)),$(PYTHON))

$(ECO_DIR)/model/pass: $(STAMPS)/eco_model.sha
	@rm -f $@ && mkdir -p $(@D)
	@$(PYTHON) -m unittest discover -s $(ECO_SRC)/model -t $(ECO_SRC)/model > $(@D)/unittest.log 2>&1 \
	    || { tail -30 $(@D)/unittest.log; echo "eco model: FAIL (log $(@D)/unittest.log)"; exit 1; }
	@echo "eco model: $$(grep -m 1 '^Ran ' $(@D)/unittest.log), pass"
	@touch $@

eco-model: $(ECO_DIR)/model/pass

# gate bench on the copy: the copy's bench with the gate table, the runs of the
# sign-off configuration's extra bench on the copy's cases
ECO_GATE_BENCH = $(ECO_DIR)/gate_bench/cru_tb.sv
ECO_GATE_BENCH_SOURCES = $(SIM_MODELS) $(ECO_RTL_FILES) $(ECO_GATE_BENCH) $(ECO_SRC)/tb/cru_gate_probes.sv
ECO_GATE_RUNS = $(GATE_RUNS) | sed 's|$$| +cases=$(ECO_SRC)/tests/cases|'

$(STAMPS)/eco_gate_bench.sha: FORCE $(ECO_SRC)/applied
	$(call content_stamp,$(ECO_SRC)/tb/cru_tb.sv $(ECO_SRC)/$(GATE_TABLE),$(GATE_PATCH))

$(ECO_GATE_BENCH): $(STAMPS)/eco_gate_bench.sha
	@mkdir -p $(@D)
	@rm -f $@
	$(GATE_PATCH) -o - $(ECO_SRC)/tb/cru_tb.sv < $(ECO_SRC)/$(GATE_TABLE) > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

$(STAMPS)/eco_gate_checks.sha: FORCE $(ECO_GATE_BENCH)
	$(call content_stamp,$(SIGNOFF_CONFIG) $(ECO_GATE_BENCH_SOURCES) \
	    $(shell find $(call eco_design,d["bench"]["data"]) -type f | sort),$(SIM_VERSION) $(SIM))

$(ECO_DIR)/gate_bench/pass: $(STAMPS)/eco_gate_checks.sha
	@rm -f $@
	$(call run_bench,$(ECO_DIR)/gate_bench/runs,$(ECO_GATE_RUNS),$(ECO_GATE_BENCH_SOURCES))
	@touch $@

eco-gate-checks: $(ECO_DIR)/gate_bench/pass

# project checks whose benches hold the ID or the lock rule, on the copy
eco-xcheck: $(ECO_SRC)/applied
	SIM='$(SIM)' XCHECK_DESIGN=$(ECO_SRC)/design.json XCHECK_BENCH=$(ECO_SRC)/tests/xcheck_tb.sv \
	    XCHECK_DIR=$(ECO_DIR)/checks/xcheck scripts/xcheck

eco-smoother-margin: $(ECO_SRC)/applied
	SIM='$(SIM)' MARGIN_DESIGN=$(ECO_SRC)/design.json MARGIN_DIR='$(ECO_DIR)/smoother_margin' \
	    MARGIN_TIMEOUT_S='$(SIM_TIMEOUT_S)' scripts/smoother_margin

.PHONY: eco-src eco-patch eco-patch-check eco-lint eco-synth eco-equiv-synth eco-bench eco-model eco-gate-checks \
    eco-xcheck eco-smoother-margin
