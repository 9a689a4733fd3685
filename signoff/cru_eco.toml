# Release 1.1 is release 1.0's routed database with the lock register's new
# next-state logic: the patch in eco/ on a copy of the sources, its
# resynthesis, and the cone of the one changed register copied into the
# routed database.
include = "signoff/cru.limits.toml"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/cru.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/cru.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The gate bench is the main bench with a probe bound into every clock gate
# cell. The main bench may not reach inside the design, and the gating shows
# at no port, so the gate windows of the plan are checked here.
[[extra_bench]]
top = "cru_tb"
files = ["build/eco/src/tb/cru_tb.sv", "build/eco/src/tb/cru_gate_probes.sv"]
plusargs = ["+test=gaps +gate_checks +cases=build/eco/src/tests/cases", "+test=framing +gate_checks +cases=build/eco/src/tests/cases", "+test=reset_core +gate_checks +cases=build/eco/src/tests/cases"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_sync.first_stage"]
modes = ["func"]
reason = "asynchronous core reset port, sampled by its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_sync.first_stage"]
modes = ["func"]
reason = "asynchronous register-port reset, sampled by its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.cfg_reset_state", "u_cfg.core_reset_state"]
reason = "each domain's reset state, passed to the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.commit_ack", "u_cfg.commit_request", "u_cfg.status_ack", "u_cfg.status_request"]
reason = "four-phase commit and status handshakes, each level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.shadow_pilot_hi", "u_cfg.shadow_pilot_lo", "u_cfg.shadow_gain_forward", "u_cfg.shadow_gain_backward"]
to = ["u_cfg.pending_pattern", "u_cfg.active_pattern_state", "u_cfg.pending_gain_forward", "u_cfg.active_gain_forward_state", "u_cfg.pending_gain_backward", "u_cfg.active_gain_backward_state"]
reason = "shadow registers held through the commit handshake, captured only while the synchronized commit request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.status_holding"]
to = ["u_cfg.read_data"]
reason = "status snapshot held through the status handshake, read only while the synchronized status acknowledge is high"

[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_141319_", "_093240_"]
reason = "the two gates that drove only the lock register's data pin in release 1.0 (an AO32 and an OR2) are swept once the new cone drives that pin"

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[rebuilt]]
committed = "views/cru.lef"
built = "build/eco/handoff/cru.lef"

[[rebuilt]]
committed = "views/cru_*.lib"
built = "build/eco/handoff/cru_*.lib"

# faults of the ECO's own build and of the project checks on its database
[[fault]]
name = "eco_rule_reverted"
build = 'sed -i "s/(in_range \& (lock | streak) | lock \& streak)/in_range \& (lock | streak)/" build/eco/src/rtl/cru_smoother.v && ! grep -q "lock & streak" build/eco/src/rtl/cru_smoother.v'
fails = "bench"

[[fault]]
name = "eco_all_slvt"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/all_slvt.tcl"
command = "make check-slvt LAYOUT_DIR=build/eco/layout CHECKS_DIR=build/eco/checks"
says = "FAIL SLVT share 100.00% is over 28%"
needs = ["build/eco/layout/final.def"]
release = true

[[fault]]
name = "eco_scan_si_removed"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/scan_si_removed.tcl"
command = "make scan-shift LAYOUT_DIR=build/eco/layout SCAN_DIR=build/eco/checks/scan_shift"
says = "chain  3 clk_core 1130 flops, inverting 0: BROKEN (clk_core alone, output unknown in 65 of the 65 steps after the chain is full)"
needs = ["build/eco/layout/final.def", "build/eco/layout/scan_chains.txt"]
release = true
