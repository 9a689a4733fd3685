include = "signoff/cru_w.limits.toml"
design = "designs/cru_w.json"
patience = 3

[files]
synth = "build/cru_w/synth/cru.v"
def = "build/cru_w/layout/final.def"
gds = "build/cru_w/layout/cru.gds"

[[mode]]
name = "func"
sdc = ["constraints/cru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The gate bench is the main bench with a probe bound into every clock gate
# cell. The main bench may not reach inside the design, and the gating shows
# at no port, so the gate windows of the plan are checked here. Its copy of
# the main bench has the gate table of all 20 gates of the derivative
# (make DESIGN=designs/cru_w.json gate-bench), and a probe in every macro
# checks the delay line's schedule. Only the config run has frames read from
# an odd position, whose first word needs the read look-ahead, and
# +gate_ahead fails a run that saw no such read. The
# pilots run holds a forward pass behind a backward pass and resets the core
# while a frame is in the delay line, and the slip run holds a backward pass
# behind a forward pass.
[[extra_bench]]
top = "cru_tb"
files = ["build/cru_w/gate_bench/cru_tb.sv", "tb/cru_gate_probes.sv", "tb/cru_gate_probes_w.sv"]
plusargs = ["+test=gaps +gate_checks", "+test=framing +gate_checks", "+test=reset_core +gate_checks",
            "+test=pilots +gate_checks", "+test=slip +gate_checks", "+test=config +gate_checks +gate_ahead"]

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

# the register port's earlier rule for a request held through a register reset
[[fault]]
name = "request_after_fall_dropped"
patch = "tests/faults/request_after_fall_dropped.patch"
fails = "bench"
release = true

# the derivative's own delay line: a write one cycle early, the read
# look-ahead dropped, a bank gate open in every cycle
[[fault]]
name = "bank_write_early_w"
patch = "tests/faults/bank_write_early_w.patch"
command = "make gate-checks DESIGN=designs/cru_w.json"
says = "ERROR cycle 324: delay-line bank 0 writes word 96 at delay-line position 193, which is odd, so a read cycle"

[[fault]]
name = "bank_read_ahead_dropped_w"
patch = "tests/faults/bank_read_ahead_dropped_w.patch"
command = "make gate-checks DESIGN=designs/cru_w.json"
says = "ERROR cycle 2616: clock gate u_delay.bank[0].u_bank_gate (delay-line bank 0) passed no edge, but it reads word 91 (delay-line positions 182 and 183), which holds the frame word of input cycle 311 in its high half, the first of a frame read from an odd position"

[[fault]]
name = "bank_gate_open_w"
patch = "tests/faults/bank_gate_open_w.patch"
command = "make gate-checks DESIGN=designs/cru_w.json"
says = "ERROR cycle 132: clock gate u_delay.bank[2].u_bank_gate (delay-line bank 2) passed an edge at delay-line position 1, where it writes and reads no frame word (no core reset, scan_en low)"

# the delay-line pair test: a queue entry at 15 words, a queue that a core
# reset leaves full, the write data one chain stage early
[[fault]]
name = "ahead_push_15_w"
patch = "tests/faults/ahead_push_15_w.patch"
command = "make delay-pair DESIGN=designs/cru_w.json"
says = "ERROR cycle 1217: look-ahead queue holds 1 entries, the schedule 0"

[[fault]]
name = "ahead_reset_kept_w"
patch = "tests/faults/ahead_reset_kept_w.patch"
command = "make delay-pair DESIGN=designs/cru_w.json"
says = "ERROR cycle 30173: look-ahead queue holds 1 entries, the schedule 0"

[[fault]]
name = "write_chain_early_w"
patch = "tests/faults/write_chain_early_w.patch"
command = "make delay-pair DESIGN=designs/cru_w.json"
says = "ERROR cycle 179: bank 0 passed edge 179 at position 112 with no frame word to write or read"

# the ports of the derivative against the product's, with one read word of
# the product's delay line corrupted
[[fault]]
name = "read_bit_flipped"
patch = "tests/faults/read_bit_flipped.patch"
command = "make compare-ports DESIGN=designs/cru_w.json"
says = "+test=workload: FAIL, cycle 2653: dm_data (design.json e1a42298fc71a744, designs/cru_w.json e1a42298dd72df41)"

# a four-state run of the derivative that takes the product's files
[[fault]]
name = "xcheck_product_files_w"
patch = "tests/faults/xcheck_product_files_w.patch"
command = "make xcheck DESIGN=designs/cru_w.json"
says = "xcheck: FAIL, the RTL of design.json instantiates no fakeram_256x128"

# Power on the unchanged workload run at TT, spares counted: the derivative
# clocks one macro a cycle where the product clocks two, and is to come in
# at least 2.3 mW under release 1.6's 90.36 mW.
[[goal]]
figure = "power_mw"
max = 88.0

# Setup in func at SS keeps the product's margin of 10 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# views/cru_w/ holds the derivative's abstract and models, which a new build must give again
[[rebuilt]]
committed = "views/cru_w/cru.lef"
built = "build/cru_w/handoff/cru.lef"

[[rebuilt]]
committed = "views/cru_w/cru_*.lib"
built = "build/cru_w/handoff/cru_*.lib"
