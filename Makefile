TOP = cru
TEST_PHASES = 20
PYTHON = python3

# The product is design.json and builds in build/. A derivative has its own
# design file under designs/, builds in build/NAME and may set its own
# settings in a make include beside the design file (designs/NAME.mk).
DESIGN = design.json
DESIGN_NAME = $(basename $(notdir $(DESIGN)))
BUILD = $(if $(filter design.json,$(DESIGN)),build,build/$(DESIGN_NAME))
# a derivative's layout settings over flow/config.tcl, none for the product
FLOW_SETTINGS =
-include $(DESIGN:.json=.mk)

design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); v = $(1); print(*(v if isinstance(v, list) else [v]))')
RTL_FILES := $(call design,d["files"])
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_DATA := $(call design,d["bench"]["data"])
PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
MACRO := $(call design,d["macros"][0])
SIM_MODELS = $(sort $(wildcard sim/*.v))
BENCH_SOURCES = $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/cru.v
SYNTH_SDC = $(SYNTH_DIR)/cru.sdc
FLOW_SDC = constraints/cru_flow.sdc
STAMPS = $(BUILD)/stamps

all: synth

include tools/tools.mk
include flow/flow.mk

# A stamp holds the sha256 of a stage's inputs and settings. It is rewritten
# only when that content changes, so make's date check follows content.
# $(1): files, $(2): settings
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# install a result only where it differs, so that later stages keep their dates
# $(1): new file, $(2): installed file
define install_changed
	@cmp -s $(1) $(2) || cp $(1) $(2)
endef

# synthesis
$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_TOOL_FILES),$(SYNTH_VERSION) $(SYNTH_COMMAND))

$(SYNTH_DIR)/synth.done: $(STAMPS)/synth.sha
	$(call run_synthesis,$(SYNTH_DIR)/run)
	$(call install_changed,$(SYNTH_DIR)/run/$(TOP).v,$(SYNTH_NETLIST))
	$(call install_changed,$(FLOW_SDC),$(SYNTH_SDC))
	@cp $(SYNTH_DIR)/run/cells.txt $(SYNTH_DIR)/run/synth.log $(SYNTH_DIR)/
	@cat $(SYNTH_DIR)/cells.txt
	@touch $@

$(SYNTH_NETLIST) $(SYNTH_SDC): $(SYNTH_DIR)/synth.done ;

synth: $(SYNTH_DIR)/synth.done

# equivalence of the synthesized netlist and the RTL
$(STAMPS)/equiv.sha: FORCE $(SYNTH_NETLIST)
	$(call content_stamp,$(RTL_FILES) $(SYNTH_NETLIST) tools/equiv.mk,$(SYNTH_VERSION) $(EQUIV_VERSION) TEST_PHASES=$(TEST_PHASES))

$(BUILD)/equiv/pass: $(STAMPS)/equiv.sha
	@rm -f $@
	$(call run_equivalence,$(BUILD)/equiv/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/run/stages)
	@touch $@

equiv: $(BUILD)/equiv/pass

# testbench, every run of design.json
$(STAMPS)/bench.sha: FORCE
	$(call content_stamp,$(DESIGN) $(BENCH_SOURCES) $(shell find $(BENCH_DATA) -type f | sort),$(SIM_VERSION) $(SIM))

$(BUILD)/bench/pass: $(STAMPS)/bench.sha
	@rm -f $@
	$(call run_bench,$(BUILD)/bench/runs)
	@touch $@

bench: $(BUILD)/bench/pass

# gate bench: a copy of the locked testbench whose gate table knows every clock gate
GATE_BENCH = $(BUILD)/gate_bench/cru_tb.sv
GATE_TABLE ?= tb/gate_table.patch
GATE_PROBES ?= tb/cru_gate_probes.sv
GATE_PATCH = patch -s -F 0 -p1 -r -

$(STAMPS)/gate_bench.sha: FORCE
	$(call content_stamp,tb/cru_tb.sv $(GATE_TABLE),$(GATE_PATCH))

# patch writes to its standard output, because it will not create a file
# under a build folder that is a link. A hunk that no longer applies fails
# the target and leaves no copy.
$(GATE_BENCH): $(STAMPS)/gate_bench.sha
	@mkdir -p $(@D)
	@rm -f $@
	$(GATE_PATCH) -o - tb/cru_tb.sv < $(GATE_TABLE) > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

gate-bench: $(GATE_BENCH)

# gate bench, every run of the sign-off configuration's extra bench
GATE_BENCH_SOURCES = $(SIM_MODELS) $(RTL_FILES) $(GATE_BENCH) $(GATE_PROBES)
GATE_RUNS = $(PYTHON) -c 'import tomllib; print(*tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"][0]["plusargs"], sep="\n")'

$(STAMPS)/gate_checks.sha: FORCE $(GATE_BENCH)
	$(call content_stamp,$(SIGNOFF_CONFIG) $(GATE_BENCH_SOURCES) $(shell find $(BENCH_DATA) -type f | sort),$(SIM_VERSION) $(SIM))

$(BUILD)/gate_bench/pass: $(STAMPS)/gate_checks.sha
	@rm -f $@
	$(call run_bench,$(BUILD)/gate_bench/runs,$(GATE_RUNS),$(GATE_BENCH_SOURCES))
	@touch $@

gate-checks: $(BUILD)/gate_bench/pass

# smoother margin to the deadline, every bench run with a probe on the frame records
smoother-margin:
	SIM='$(SIM)' MARGIN_DESIGN='$(DESIGN)' MARGIN_DIR='$(BUILD)/smoother_margin' MARGIN_TIMEOUT_S='$(SIM_TIMEOUT_S)' scripts/smoother_margin

# every output port of the design against the product's, cycle by cycle, on every bench run
compare-ports:
	SIM='$(SIM)' PORTS_DIR='$(BUILD)/compare_ports' PORTS_TIMEOUT_S='$(SIM_TIMEOUT_S)' scripts/compare_ports design.json $(DESIGN)

# size and pin shapes of the hand-off abstract against the product's, for a drop-in
compare-lef-pins:
	$(PYTHON) scripts/compare_lef_pins.py $(HANDOFF_DIR)/cru.lef --reference views/cru.lef

# the derivative's delay line against the product's, unit by unit, on random and chosen frames
delay-pair:
	SIM='$(SIM)' PAIR_DIR='$(BUILD)/delay_pair' scripts/delay_pair

# lint
$(STAMPS)/lint.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SIM_MODELS),$(SYNTH_VERSION) $(LINT_COMMAND))

$(BUILD)/lint/pass: $(STAMPS)/lint.sha
	@rm -f $@
	$(call run_lint,$(BUILD)/lint/lint.log)
	@touch $@

lint: $(BUILD)/lint/pass

# equivalence of the last layout netlist and the RTL
$(BUILD)/equiv/final.pass: $(LAYOUT_DIR)/final.odb
	@rm -f $@
	$(call run_equivalence,$(BUILD)/equiv/final,$(LAYOUT_DIR)/cru_final.v,$(SYNTH_DIR)/run/stages)
	@touch $@

equiv-final: $(BUILD)/equiv/final.pass

# project checks of the targets that sign-off does not measure
CHECKS_DIR = $(BUILD)/checks
CHECK_TIMEOUT_S = 1800

# $(1): name, $(2): script, $(3): settings
define layout_check
	@mkdir -p $(CHECKS_DIR)
	@$(3) timeout $(CHECK_TIMEOUT_S) $(OPENROAD) -threads 1 -exit -no_splash $(2) > $(CHECKS_DIR)/$(1).log 2>&1; \
	    status=$$?; grep -v -E '^\[(INFO|WARNING)' $(CHECKS_DIR)/$(1).log; \
	    [ $$status -eq 0 ] || { echo "$(1): FAIL (exit $$status, log $(CHECKS_DIR)/$(1).log)"; exit 1; }
endef

check-slvt:
	$(call layout_check,slvt,scripts/check_slvt.tcl)

check-fanout:
	$(call layout_check,fanout,scripts/check_fanout.tcl)

# The don't-touch list comes from the layout stage's database, which only the
# layout tool reads, and the check itself runs on the DEF.
check-spares: THREADS = 1
check-spares:
	@mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/spare_dont_touch.txt
	@SPARE_DONT_TOUCH=$(CHECKS_DIR)/spare_dont_touch.txt timeout $(CHECK_TIMEOUT_S) $(PNR) scripts/spare_dont_touch.tcl \
	    > $(CHECKS_DIR)/spare_dont_touch.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|don't-touch)" $(CHECKS_DIR)/spare_dont_touch.log; \
	    [ $$status -eq 0 ] || { echo "spares: FAIL (exit $$status, log $(CHECKS_DIR)/spare_dont_touch.log)"; exit 1; }
	$(call layout_check,spares,scripts/check_spares.tcl,SPARE_LIST=$(CHECKS_DIR)/spares.txt \
	    SPARE_DONT_TOUCH=$(CHECKS_DIR)/spare_dont_touch.txt SPARE_MOVES=$(SPARE_MOVES))

# a script of layout commands in the layout tool, such as a fault that edits the database
LAYOUT_SCRIPT =

layout-script: THREADS = 1
layout-script:
	$(if $(LAYOUT_SCRIPT),,$(error LAYOUT_SCRIPT, the script to run, is not set))
	$(PNR) $(LAYOUT_SCRIPT)

stage-fill:
	$(call layout_check,stage_fill,scripts/stage_fill.tcl)

# worst clock to output of each dm_* and st_* port group in the timing models of
# releases 1.3 and 1.5 and of the hand-off, at SS and at FF
port-arcs:
	$(PYTHON) scripts/port_arcs.py views/release_1.3/cru_ss.lib views/release_1.5/cru_ss.lib $(HANDOFF_DIR)/cru_ss.lib
	$(PYTHON) scripts/port_arcs.py views/release_1.3/cru_ff.lib views/release_1.5/cru_ff.lib $(HANDOFF_DIR)/cru_ff.lib

# every delay cell of the routed layout with the stage that made it; only hold repair may
check-hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_hold_buffers.py $(LAYOUT_DIR) --list $(CHECKS_DIR)/hold_buffers.txt

check-insertion:
	$(call layout_check,insertion_func_slow,scripts/check_insertion.tcl,INSERTION_MODE=func INSERTION_CORNER=slow)
	$(call layout_check,insertion_func_fast,scripts/check_insertion.tcl,INSERTION_MODE=func INSERTION_CORNER=fast)
	$(call layout_check,insertion_shift_slow,scripts/check_insertion.tcl,INSERTION_MODE=shift INSERTION_CORNER=slow)
	$(call layout_check,insertion_shift_fast,scripts/check_insertion.tcl,INSERTION_MODE=shift INSERTION_CORNER=fast)

xcheck:
	SIM='$(SIM)' XCHECK_DESIGN='$(DESIGN)' XCHECK_MACRO='$(MACRO)' XCHECK_DIR='$(CHECKS_DIR)/xcheck' scripts/xcheck

scan-shift:
	SIM='$(SIM)' OPENROAD='$(OPENROAD)' SCAN_DIR='$(CHECKS_DIR)/scan_shift' SCAN_MACRO_MODEL='sim/$(MACRO).v' scripts/scan_shift

# abstract views against the routed block, one timing session a corner, the LEF with the slow one
ABSTRACT_LEF = $(HANDOFF_DIR)/cru.lef
ABSTRACT_LIB_slow = $(HANDOFF_DIR)/cru_ss.lib
ABSTRACT_LIB_fast = $(HANDOFF_DIR)/cru_ff.lib
ABSTRACT_SDC_slow = $(HANDOFF_DIR)/cru_model_ss.sdc
ABSTRACT_SDC_fast = $(HANDOFF_DIR)/cru_model_ff.sdc
ABSTRACT_SPEF_slow = $(HANDOFF_DIR)/cru_ss.spef
ABSTRACT_SPEF_fast = $(HANDOFF_DIR)/cru_ff.spef
abstract_lef_slow = $(ABSTRACT_LEF)

check-abstract:
	$(MAKE) -k check-abstract-slow check-abstract-fast

check-abstract-slow check-abstract-fast: check-abstract-%:
	$(call layout_check,abstract_$*,scripts/check_abstract.tcl,ABSTRACT_CORNER=$* ABSTRACT_LEF=$(abstract_lef_$*) \
	    ABSTRACT_LIB=$(ABSTRACT_LIB_$*) ABSTRACT_SDC=$(ABSTRACT_SDC_$*) ABSTRACT_SPEF=$(ABSTRACT_SPEF_$*))

# SRAM margins, one timing session a corner. The routed DEF comes from the
# finish stage and its parasitics from the hand-off extraction. The check
# builds neither and fails without them.
check-boundary:
	$(MAKE) -k check-boundary-slow check-boundary-fast

check-boundary-slow check-boundary-fast: check-boundary-%:
	$(call layout_check,boundary_$*,scripts/check_boundary.tcl,BOUNDARY_CORNER=$*)

# Two GDS files compared layer by layer, for a metal-only change. Only the
# router's signal metals and the vias below them may differ.
GDS_BEFORE =
GDS_AFTER =
MASK_REPORT = $(CHECKS_DIR)/mask_layers.txt
MASK_SIGNAL_LAYERS = $(shell sed -n 's/^set signal_layers //p' flow/config.tcl)

compare-gds:
	$(if $(and $(GDS_BEFORE),$(GDS_AFTER)),,$(error GDS_BEFORE and GDS_AFTER, the files to compare, are not set))
	@mkdir -p $(dir $(MASK_REPORT))
	@$(PYTHON_EXE) scripts/compare_gds.py $(GDS_BEFORE) $(GDS_AFTER) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --signal-layers '$(MASK_SIGNAL_LAYERS)' --threads 4 --report $(MASK_REPORT)

project-checks:
	$(MAKE) -k check-slvt check-fanout check-spares check-hold-buffers stage-fill check-insertion xcheck scan-shift check-floorplan check-abstract check-boundary \
	    $(PROJECT_CHECKS_MORE)

# sign-off command and its configuration
SIGNOFF = signoff
SIGNOFF_CONFIG ?= signoff/cru_1g5.toml

check-flow: $(LAYOUT_DIR)/final.odb
	$(PYTHON) scripts/check_flow.py $(LAYOUT_DIR) signoff/pending

signoff-early: $(LAYOUT_DIR)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def --out $(BUILD)/signoff_early

# function: lock, design, the testbench, coverage and mutants
signoff-function: $(GATE_BENCH)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# every landing, for one design: function, the flow through detailed routing
# and its checks; the product also rehearses a metal-only change on its
# routed database
ci-design: signoff-function
	$(MAKE) bench synth finish
	$(MAKE) signoff-early check-floorplan check-spares check-hold-buffers check-flow equiv-final
	$(if $(filter design.json,$(DESIGN)),$(MAKE) rehearsal rehearsal-check-flow,$(MAKE) compare-ports delay-pair)

# the whole sign-off of one design from the sources; the product's release
# run also needs the rehearsal's GDS, for the fault that moves a cell in it
signoff-design: synth finish handoff-folder $(GATE_BENCH)
	$(MAKE) equiv-final check-flow project-checks
	$(if $(filter design.json,$(DESIGN)),$(MAKE) rehearsal)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/cru

# The product and every derivative, each in its own build folder. Landing
# checks run side by side when the machine has the cores for two layouts of
# 8 threads; a whole sign-off needs the disk for its fault copies, so the
# designs sign off one after the other unless SIGNOFF_JOBS says otherwise.
# Each design's own steps run in order (-j1), since some of them, such as the
# rehearsal and its flow check, follow each other without a prerequisite.
DESIGNS = design.json designs/cru_w.json
CI_JOBS = $(if $(filter-out 0 1 2 3 4 5 6 7 8 9 10 11,$(shell nproc)),2,1)
SIGNOFF_JOBS = 1

design_name = $(if $(filter design.json,$(1)),cru,$(basename $(notdir $(1))))

# $(1): step, $(2): design file
define each_design
$(1)-$(call design_name,$(2)):
	$$(MAKE) -j1 --no-print-directory $(1)-design DESIGN=$(2)
.PHONY: $(1)-$(call design_name,$(2))
endef
$(foreach step,ci signoff handoff,$(foreach file,$(DESIGNS),$(eval $(call each_design,$(step),$(file)))))

handoff-design: handoff-folder

ci:
	$(MAKE) -j$(CI_JOBS) --output-sync=recurse $(foreach file,$(DESIGNS),ci-$(call design_name,$(file)))

signoff:
	$(MAKE) -j$(SIGNOFF_JOBS) --output-sync=recurse $(foreach file,$(DESIGNS),signoff-$(call design_name,$(file)))

handoff:
	$(MAKE) $(foreach file,$(DESIGNS),handoff-$(call design_name,$(file)))

FORCE:

.PHONY: all synth equiv equiv-final bench gate-bench gate-checks smoother-margin lint check-flow signoff-early signoff-function ci signoff FORCE \
    handoff ci-design signoff-design handoff-design \
    check-slvt check-fanout check-spares check-hold-buffers port-arcs compare-ports delay-pair compare-lef-pins layout-script compare-gds stage-fill check-insertion xcheck scan-shift project-checks \
    check-abstract check-abstract-slow check-abstract-fast check-boundary check-boundary-slow check-boundary-fast
