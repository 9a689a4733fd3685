# Sign-off of the metal-only ECO rehearsal, in which one gated register is
# cloned onto a spare flip-flop in a copy of the routed layout. It is run
# for frozen, equiv and timing only.
include = "signoff/cru_1g5.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cru.v"
def = "build/rehearsal/final.def"
gds = "build/rehearsal/cru.gds"

[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only change on spare cells keeps every cell and fill cell in place and the supply layers M8 and M9, and the router reroutes signal wires on M2 to M7"

[[mode]]
name = "func"
sdc = ["constraints/cru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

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
