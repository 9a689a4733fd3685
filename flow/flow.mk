SYNTH_NETLIST ?= build/synth/cru.v
FLOW_SDC ?= constraints/cru_flow.sdc
LAYOUT_DIR ?= build/layout
OPENROAD ?= openroad
PYTHON_EXE ?= python3
ECO_EDITS ?=
export SYNTH_NETLIST FLOW_SDC LAYOUT_DIR OPENROAD PYTHON_EXE ECO_EDITS PNR_HOOKS

LAYOUT_STAGES = floorplan place cts route eco finish
LAYOUT_LOGS = $(LAYOUT_DIR)/logs
LAYOUT_COMMON = flow/config.tcl flow/setup.tcl

# one stage: its script, its log, and the tail of the log on failure
define layout_stage
	$(if $(PNR),,$(error PNR, the command that runs a layout script, is not set))
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1) (log in $(LAYOUT_LOGS)/$(1).log)"
	@$(PNR) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || (tail -40 $(LAYOUT_LOGS)/$(1).log; exit 1)
endef

$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,place)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb flow/cts.tcl $(LAYOUT_COMMON)
	$(call layout_stage,cts)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/cts.odb flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,route)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route.odb flow/eco.tcl $(ECO_EDITS) $(LAYOUT_COMMON)
	$(call layout_stage,eco)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/eco.odb flow/finish.tcl flow/merge_gds.py $(LAYOUT_COMMON)
	$(call layout_stage,finish)

$(LAYOUT_DIR)/views/cru.lef: $(LAYOUT_DIR)/final.odb flow/views.tcl $(LAYOUT_COMMON)
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: views (logs in $(LAYOUT_LOGS)/views_*.log)"
	@for corner in slow fast; do \
	    VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(LAYOUT_LOGS)/views_$$corner.log 2>&1 \
	        || { tail -40 $(LAYOUT_LOGS)/views_$$corner.log; exit 1; }; \
	done

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
finish: $(LAYOUT_DIR)/final.odb
views: $(LAYOUT_DIR)/views/cru.lef

# rerun one stage from the database of the one before, whatever make thinks of the dates
$(addprefix redo-,$(LAYOUT_STAGES)): redo-%:
	$(call layout_stage,$*)

# picture of a saved layout, place by default
PICTURE_STAGE ?= place
picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).def flow/picture.tcl
	@mkdir -p $(LAYOUT_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) -exit -no_splash flow/picture.tcl \
	    > $(LAYOUT_LOGS)/picture.log 2>&1 || (tail -20 $(LAYOUT_LOGS)/picture.log; exit 1)

check-floorplan: $(LAYOUT_DIR)/place.def
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

.PHONY: $(LAYOUT_STAGES) views picture check-floorplan $(addprefix redo-,$(LAYOUT_STAGES))
