# Each design's folders follow its own BUILD, also in a make that a make of
# another design started, whose exported values are in the environment.
SYNTH_NETLIST ?= $(BUILD)/synth/cru.v
FLOW_SDC ?= constraints/cru_flow.sdc
LAYOUT_DIR = $(BUILD)/layout
OPENROAD ?= openroad
PYTHON_EXE ?= python3
ECO_EDITS ?= eco/timing_edits_cru.tcl
PIN_ABSTRACT ?= views/release_1.3/cru.lef
export SYNTH_NETLIST FLOW_SDC LAYOUT_DIR OPENROAD PYTHON_EXE ECO_EDITS PNR_HOOKS PIN_ABSTRACT FLOW_SETTINGS

LAYOUT_STAGES = floorplan place cts route eco finish
LAYOUT_LOGS = $(LAYOUT_DIR)/logs
LAYOUT_COMMON = flow/config.tcl flow/setup.tcl $(FLOW_SETTINGS)

# one stage: its script, its log, and the tail of the log on failure
define layout_stage
	$(if $(PNR),,$(error PNR, the command that runs a layout script, is not set))
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1) (log in $(LAYOUT_LOGS)/$(1).log)"
	@$(PNR) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || (tail -40 $(LAYOUT_LOGS)/$(1).log; exit 1)
endef

# A stage runs again when the content of its inputs changes, whatever their
# dates. Its stamp holds their sha256 and the command, and depends on the
# stage before, so that the stages still run in order.
# $(1): stage, $(2): inputs, $(3): database it writes
define layout_inputs
$(STAMPS)/layout_$(1).sha: FORCE $(filter %.odb $(SYNTH_NETLIST),$(2))
	$$(call content_stamp,$(2) $(FLOW_SDC) $(LAYOUT_COMMON) $(PNR_HOOKS),$(PNR))

$(LAYOUT_DIR)/$(3).odb: $(STAMPS)/layout_$(1).sha
	$$(call layout_stage,$(1))
endef

$(eval $(call layout_inputs,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(PIN_ABSTRACT),floorplan))
$(eval $(call layout_inputs,place,$(LAYOUT_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl,place))
$(eval $(call layout_inputs,cts,$(LAYOUT_DIR)/place.odb flow/cts.tcl,cts))
$(eval $(call layout_inputs,route,$(LAYOUT_DIR)/cts.odb flow/route.tcl,route))
$(eval $(call layout_inputs,eco,$(LAYOUT_DIR)/route.odb flow/eco.tcl $(ECO_EDITS),eco))
$(eval $(call layout_inputs,finish,$(LAYOUT_DIR)/eco.odb flow/finish.tcl flow/merge_gds.py,final))

# Threshold swaps for setup on the routed block, which the ECO stage replays
# from the design's edits file. They are worked out on a layout whose ECO
# stage had no edits (make timing-edits ECO_EDITS= TIMING_EDITS_OUT=FILE).
TIMING_EDITS_TARGET = 12
TIMING_EDITS_OUT ?=
timing-edits: $(HANDOFF_SPEF)
	$(if $(TIMING_EDITS_OUT),,$(error TIMING_EDITS_OUT, the edits file to write, is not set))
	$(if $(ECO_EDITS),$(error ECO_EDITS is set: the swaps are worked out on a layout without edits))
	$(if $(PNR),,$(error PNR, the command that runs a layout script, is not set))
	@mkdir -p $(LAYOUT_LOGS)
	@TIMING_EDITS=$(TIMING_EDITS_OUT) TIMING_EDITS_TARGET=$(TIMING_EDITS_TARGET) HANDOFF_CORNER=slow \
	    $(PNR) flow/timing_edits.tcl > $(LAYOUT_LOGS)/timing_edits.log 2>&1 || (tail -40 $(LAYOUT_LOGS)/timing_edits.log; exit 1)
	@grep -h "^timing_edits:" $(LAYOUT_LOGS)/timing_edits.log

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
finish: $(LAYOUT_DIR)/final.odb

# rerun one stage from the database of the one before, whatever make thinks of the dates
$(addprefix redo-,$(LAYOUT_STAGES)): redo-%:
	$(call layout_stage,$*)

# picture of a saved layout, place by default
PICTURE_STAGE ?= place
picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).def flow/picture.tcl
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) -exit -no_splash flow/picture.tcl \
	    > $(LAYOUT_LOGS)/picture.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/picture.log; exit 1)

# routing congestion at global route, from OpenROAD's own global router on the stage's DEF
congestion-picture: flow/congestion.tcl
	@mkdir -p $(LAYOUT_LOGS)
	@rm -f $(LAYOUT_DIR)/congestion.png
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit -no_splash flow/congestion.tcl \
	    > $(LAYOUT_LOGS)/congestion.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/congestion.log; exit 1)
	@sed -n '/Final congestion report/,/^Total/p' $(LAYOUT_LOGS)/congestion.log
	@grep '^congestion map:' $(LAYOUT_LOGS)/congestion.log
	@echo "congestion: $(LAYOUT_DIR)/congestion.png (log in $(LAYOUT_LOGS)/congestion.log)"

# spare-cell clusters of the routed layout with their reach, as a picture
SPARE_MAP_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/$(MACRO).lef
# moves of the metal-only change that made the layout, none for release 1.4
SPARE_MOVES ?=

spare-map: $(LAYOUT_DIR)/final.def flow/spare_map.py
	$(PYTHON_EXE) flow/spare_map.py --def $(LAYOUT_DIR)/final.def $(addprefix --lef ,$(SPARE_MAP_LEFS)) \
	    --reach 20 --out $(LAYOUT_DIR)/spares.png --list $(LAYOUT_DIR)/spares_left.txt $(addprefix --moves ,$(SPARE_MOVES))

check-floorplan: $(LAYOUT_DIR)/place.def
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

.PHONY: $(LAYOUT_STAGES) picture congestion-picture spare-map check-floorplan $(addprefix redo-,$(LAYOUT_STAGES))

# hand-off views, from the routed database
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_THREADS = 4
# the run record of the sign-off that the hand-off belongs to; a design's make
# include may name its own
HANDOFF_RUN ?= run24_request
HANDOFF_SPEF = $(HANDOFF_WORK)/cru.spef
HANDOFF_COMMON = flow/routed_setup.tcl $(LAYOUT_COMMON)
HANDOFF_TIMER = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
export HANDOFF_THREADS HANDOFF_WORK HANDOFF_SPEF

HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss ff
handoff_corner_ss = slow
handoff_corner_ff = fast
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_FILES = cru.gds cru.lef cru.v scan_chains.txt spares.txt $(foreach corner,$(HANDOFF_CORNERS), \
    cru_$(corner).lib cru_$(corner).spef cru_model_$(corner).sdc $(foreach mode,$(HANDOFF_MODES),cru_$(mode)_$(corner).sdc))

# one session: its log, and the tail of the log on failure
# $(1): name, $(2): command, $(3): environment
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) (log in $(HANDOFF_LOGS)/$(1).log)"
	@$(3) $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || (tail -40 $(HANDOFF_LOGS)/$(1).log; exit 1)
endef

# the layout's own thread count stays with the layout stages
$(HANDOFF_WORK)/cru_ss.lib $(HANDOFF_WORK)/cru.lef $(HANDOFF_WORK)/cru_ff.lib: private THREADS = $(HANDOFF_THREADS)

# Parasitics: one extraction, with the kit's via resistance, serves both
# corners. It runs in the sign-off's extractor, because the layout tool's
# finds a fifth of the coupling capacitances in the same DEF.
$(HANDOFF_SPEF): $(LAYOUT_DIR)/final.odb flow/extract.tcl $(LAYOUT_COMMON)
	$(call handoff_session,extract,$(HANDOFF_TIMER) flow/extract.tcl)

# A mode's standalone constraints at a corner, and the port slacks under the
# committed SDC and under the standalone one. These sessions run in the
# sign-off's timer, because the layout tool times an output delay with a
# reference pin in its own way, and the standalone files must match sign-off.
# $(1): mode, $(2): corner
define handoff_constraints
$(HANDOFF_WORK)/cru_$(1)_$(2).sdc $(HANDOFF_WORK)/slacks_$(1)_$(2)_committed.tsv &: constraints/cru_$(1).sdc \
    $(HANDOFF_SPEF) $(LAYOUT_DIR)/final.odb flow/handoff_sdc.tcl $(HANDOFF_COMMON)
	$$(call handoff_session,sdc_$(1)_$(2),$$(HANDOFF_TIMER) flow/handoff_sdc.tcl,HANDOFF_CORNER=$(handoff_corner_$(2)) \
	    HANDOFF_SDC=constraints/cru_$(1).sdc HANDOFF_TARGET=$(HANDOFF_WORK)/cru_$(1)_$(2).sdc \
	    HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks_$(1)_$(2)_committed.tsv)

$(HANDOFF_WORK)/slacks_$(1)_$(2)_standalone.tsv: $(HANDOFF_WORK)/cru_$(1)_$(2).sdc flow/port_slacks.tcl $(HANDOFF_COMMON)
	$$(call handoff_session,slacks_$(1)_$(2),$$(HANDOFF_TIMER) flow/port_slacks.tcl,HANDOFF_CORNER=$(handoff_corner_$(2)) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/cru_$(1)_$(2).sdc HANDOFF_SLACKS=$$@)
endef
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_constraints,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))))))

$(HANDOFF_WORK)/slacks.txt: $(foreach case,$(HANDOFF_CASES),$(addprefix $(HANDOFF_WORK)/slacks_$(case)_,committed.tsv standalone.tsv)) \
    flow/compare_slacks.py
	@$(PYTHON_EXE) flow/compare_slacks.py $(foreach case,$(HANDOFF_CASES), \
	    --case $(case) $(addprefix $(HANDOFF_WORK)/slacks_$(case)_,committed.tsv standalone.tsv)) > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	@tail -1 $@.new && mv $@.new $@

# timing models: the merged-mode flow SDC without driving cells, one corner a session
# $(1): corner
define handoff_model
$(HANDOFF_WORK)/cru_model_$(1).sdc: $(FLOW_SDC) $(HANDOFF_SPEF) $(LAYOUT_DIR)/final.odb flow/handoff_sdc.tcl $(HANDOFF_COMMON)
	$$(call handoff_session,sdc_model_$(1),$$(HANDOFF_TIMER) flow/handoff_sdc.tcl,HANDOFF_CORNER=$(handoff_corner_$(1)) \
	    HANDOFF_SDC=$(FLOW_SDC) HANDOFF_TARGET=$$@ HANDOFF_MODEL=1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# the abstract comes with the slow model
$(HANDOFF_WORK)/cru_ss.lib $(HANDOFF_WORK)/cru.lef &: $(HANDOFF_WORK)/cru_model_ss.sdc flow/views.tcl $(LAYOUT_COMMON)
	$(call handoff_session,views_ss,$(PNR) flow/views.tcl,HANDOFF_CORNER=slow)

$(HANDOFF_WORK)/cru_ff.lib: $(HANDOFF_WORK)/cru_model_ff.sdc flow/views.tcl $(LAYOUT_COMMON)
	$(call handoff_session,views_ff,$(PNR) flow/views.tcl,HANDOFF_CORNER=fast)

$(HANDOFF_WORK)/arcs.txt: $(HANDOFF_WORK)/cru_ss.lib $(HANDOFF_WORK)/cru_ff.lib flow/model_arcs.py
	@$(PYTHON_EXE) flow/model_arcs.py $(filter %.lib,$^) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

# the folder for the top level
$(HANDOFF_DIR)/cru.gds: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D) && cp $(LAYOUT_DIR)/cru.gds $@

$(HANDOFF_DIR)/cru.v: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D) && cp $(LAYOUT_DIR)/cru_final.v $@

$(HANDOFF_DIR)/scan_chains.txt: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D) && cp $(LAYOUT_DIR)/scan_chains.txt $@

# the spare list is written by the spare check, so a layout off the plan has none
$(HANDOFF_DIR)/spares.txt: $(LAYOUT_DIR)/final.odb scripts/check_spares.tcl scripts/spare_dont_touch.tcl flow/spares.tcl flow/moves.tcl \
    $(SPARE_MOVES) $(LAYOUT_COMMON)
	@$(MAKE) --no-print-directory check-spares
	@mkdir -p $(@D) && cp $(CHECKS_DIR)/spares.txt $@

$(HANDOFF_DIR)/cru_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/cru.lef: $(HANDOFF_WORK)/cru.lef
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/cru_%.lib: $(HANDOFF_WORK)/cru_%.lib $(HANDOFF_WORK)/arcs.txt
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/cru_model_%.sdc: $(HANDOFF_WORK)/cru_model_%.sdc
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/cru_%.sdc: $(HANDOFF_WORK)/cru_%.sdc $(HANDOFF_WORK)/slacks.txt
	@mkdir -p $(@D) && cp $< $@

# the manifest is written anew each time, since the commit moves without the files
handoff-folder: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/manifest.py
	@$(PYTHON_EXE) flow/manifest.py --folder $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --config '$(SIGNOFF_CONFIG)' \
	    --design '$(DESIGN)' --macro '$(MACRO)' $(HANDOFF_FILES)
	@echo "handoff: $(HANDOFF_DIR), sign-off run $(HANDOFF_RUN)"

views: $(addprefix $(HANDOFF_DIR)/,cru.lef cru_ss.lib cru_ff.lib)

# the committed copies, which sign-off compares with a new build
VIEWS_DIR ?= views
update-views: views
	cp $(addprefix $(HANDOFF_DIR)/,cru.lef cru_ss.lib cru_ff.lib) $(VIEWS_DIR)/

.PHONY: handoff-folder views update-views timing-edits
include flow/metal_eco.mk
