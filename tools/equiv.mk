# equivalence
EQUIV = eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version)
EQUIV_BUDGET_S = 3600

comma = ,
empty =
space = $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(ASAP7_SLOW_LIBS)))

# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder behind build/ with its inputs one level below.
# $(1): folder, $(2): netlist, $(3): stages of the run that wrote the netlist
define run_equivalence
	@set -e; \
	work=$$(realpath -m $(1)); \
	rm -rf $$work && mkdir -p $$work/in; \
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(ASAP7_SLOW_LIBS)) -G TEST_PHASES=$(TEST_PHASES) \
	    --remove-port scan_out --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_FILES) \
	    > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }; \
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/s; s/\boutput\s+(\[16:0\]\s*)scan_out\s*;/wire $$1scan_out;/' \
	    $(2) > $$work/in/net.v; \
	cp -r $(3) $$work/in/stages; \
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(TOP)'"; \
	    echo "verilog_design2_top: '$(TOP)'"; \
	    echo "liberty_files: [$(EQUIV_LIBS)]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [clk_core, cfg_clk]"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $(THREADS)"; \
	    echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: eqcheck.log"; \
	} > $$work/job.yaml; \
	echo "equivalence: log in $$work/eqcheck.log"; \
	cd $$work && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { code=$$?; tail -20 eqcheck.out; echo "equivalence: exit $$code"; exit 1; }; \
	grep -h "Verdict" eqcheck.out
endef
