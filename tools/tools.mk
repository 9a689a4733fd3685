THREADS = 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# slow-corner libraries in the order that synthesis reads them, the macro last
ASAP7_SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version)
SYNTH_COMMAND = $(SYNTH) $(SYNTH_SCRIPT) -top $(TOP) -sdc $(FLOW_SDC) -platform $(PLATFORM_DIR) \
    -param TEST_PHASES=$(TEST_PHASES) -macro $(MACRO)
SYNTH_TOOL_FILES = $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl

# $(1): output folder
define run_synthesis
	@rm -rf $(1) && mkdir -p $(1)
	@echo "synthesis: log in $(1)/synth.log"
	@$(SYNTH_COMMAND) -out $(1) $(RTL_FILES) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-6]" $(1)/synth.log || true
endef

# lint
LINT_COMMAND = $(SYNTH) lint --top $(TOP) --rules chip --no-async --rising-only --no-three-state \
    $(addprefix --ours ,$(SIM_MODELS)) -G TEST_PHASES=$(TEST_PHASES)

# $(1): log
define run_lint
	@mkdir -p $(dir $(1))
	@$(LINT_COMMAND) $(RTL_FILES) > $(1) 2>&1 || { cat $(1); exit 1; }
	@echo "lint: clean ($(1))"
endef

# layout
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS = tools/pnr_hooks.tcl

# simulation
SIM = poppy sim --threads $(THREADS) --seed 1
SIM_VERSION = $(shell poppy --version)
SIM_TIMEOUT_S = 900

BENCH_RUNS = $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["plusargs"], sep="\n")'

# $(1): folder, $(2): command that prints the plusargs of one run a line (default: the
# bench's runs), $(3): sources (default: the bench's); runs from the project's root, and
# shows the first error of a failing run
define run_bench
	@rm -rf $(1) && mkdir -p $(1)
	@$(or $(2),$(BENCH_RUNS)) > $(1)/runs.txt
	@failed=0; while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g'); \
	    timeout $(SIM_TIMEOUT_S) $(SIM) --cache $(1)/cache --top $(BENCH_TOP) $(or $(3),$(BENCH_SOURCES)) \
	        $$args +period_ns=$(PERIOD_NS) < /dev/null > $(1)/$$name.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $(1)/$$name.log)" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL" $(1)/$$name.log; then \
	        echo "bench $$name: pass"; \
	    else \
	        echo "bench $$name: FAIL (exit $$code, log $(1)/$$name.log)"; \
	        grep -m 1 -E '^(ERROR|MISMATCH) ' $(1)/$$name.log; tail -5 $(1)/$$name.log; failed=1; \
	    fi; \
	done < $(1)/runs.txt; \
	[ -s $(1)/runs.txt ] && [ $$failed -eq 0 ]
endef

include tools/equiv.mk
