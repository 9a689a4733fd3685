# Release 1.5 is release 1.4's routed database with a change of function in
# metal only: the pin moves of eco/release_1_5.moves onto spare cells, on the
# patched copy of the sources that eco/release_1_5.patch makes.
include = "signoff/cru_1g5.limits.toml"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/cru.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/cru.gds"

[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change reconnects pins onto spare cells and existing nets, so every cell and fill cell stays in place with its master and orientation, and the supply layers M8 and M9 stay; the router reroutes the touched nets, and may move neighbouring wires, on M2 to M7"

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
# cell, here the patched copy's bench with the gate table of all 25 gates
# (make eco-gate-bench). The main bench may not reach inside the design, and
# the gating shows at no port, so the gate windows of the plan are checked
# here. The pilots run holds a forward pass behind a backward pass and resets
# the core while a frame is in the delay line, and the slip run holds a
# backward pass behind a forward pass.
[[extra_bench]]
top = "cru_tb"
files = ["build/eco/gate_bench/cru_tb.sv", "tb/cru_gate_probes.sv"]
plusargs = ["+test=gaps +gate_checks +cases=build/eco/src/tests/cases", "+test=framing +gate_checks +cases=build/eco/src/tests/cases",
            "+test=reset_core +gate_checks +cases=build/eco/src/tests/cases", "+test=pilots +gate_checks +cases=build/eco/src/tests/cases",
            "+test=slip +gate_checks +cases=build/eco/src/tests/cases"]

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

# FAULTS

# Power on the unchanged workload run at TT. Release 1.2's goal of 85 mW with
# its clocked part scaled to 667 ps: the 25.0 mW of the ten macros and the
# 1.48 mW of leakage stay, and the rest grows by 741 / 667.
[[goal]]
figure = "power_mw"
max = 91.5

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The moves touch 21 nets (metal_eco_changes.txt). The router may also move
# wires of neighbouring nets to reach the moved pins; release 1.1's ECO
# touched 81 nets and the check counted 90, so 10 neighbours are allowed.
[[goal]]
figure = "nets_rerouted"
max = 31

# Release 1.5 is a drop-in for release 1.4: its abstract equals 1.4's.
[[rebuilt]]
committed = "views/release_1.4/cru.lef"
built = "build/eco/handoff/cru.lef"

[[rebuilt]]
committed = "views/cru.lef"
built = "build/eco/handoff/cru.lef"

[[rebuilt]]
committed = "views/cru_*.lib"
built = "build/eco/handoff/cru_*.lib"
