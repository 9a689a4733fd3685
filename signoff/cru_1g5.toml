include = "signoff/cru_1g5.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/cru.v"
def = "build/layout/final.def"
gds = "build/layout/cru.gds"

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
# at no port, so the gate windows of the plan are checked here. Its copy of
# the main bench has the gate table of all 25 gates (make gate-bench). The
# pilots run holds a forward pass behind a backward pass and resets the core
# while a frame is in the delay line, and the slip run holds a backward pass
# behind a forward pass.
[[extra_bench]]
top = "cru_tb"
files = ["build/gate_bench/cru_tb.sv", "tb/cru_gate_probes.sv"]
plusargs = ["+test=gaps +gate_checks", "+test=framing +gate_checks", "+test=reset_core +gate_checks",
            "+test=pilots +gate_checks", "+test=slip +gate_checks"]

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

[[fault]]
name = "all_slvt"
build = "openroad -threads 1 -exit -no_splash tests/faults/all_slvt.tcl"
command = "make check-slvt"
says = "FAIL SLVT share 100.00% is over 28%"
needs = ["build/layout/final.def"]
release = true

[[fault]]
name = "copies_merged"
build = "openroad -threads 1 -exit -no_splash tests/faults/merge_copies.tcl"
command = "make check-fanout"
says = "FAIL 118 registers drive more than 32 sinks"
needs = ["build/layout/final.def"]
release = true

[[fault]]
name = "spare_moved"
build = "openroad -threads 1 -exit -no_splash tests/faults/spare_moved.tcl"
command = "make check-spares"
says = "FAIL spare_r1c3_nand2_0 is 9.67 um from the centre of r1c3 (tolerance 3.39 um)"
needs = ["build/layout/final.def", "build/layout/final.odb", "build/layout/scan_chains.txt", "build/layout/cru_slow.spef"]
release = true

[[fault]]
name = "spare_released"
build = "make layout-script LAYOUT_SCRIPT=tests/faults/spare_released.tcl"
command = "make check-spares"
says = "FAIL spare_r1c3_nand2_1 is not don't-touch in build/layout/final.odb"
needs = ["build/layout/final.def", "build/layout/final.odb", "build/layout/scan_chains.txt", "build/layout/cru_slow.spef"]
release = true

[[fault]]
name = "spare_moves_unknown"
patch = "tests/faults/spare_moves_unknown.patch"
command = "make check-spares SPARE_MOVES=eco/rehearsal.moves"
says = "FAIL eco/rehearsal.moves:8: no instance spare_r0c2_nand2_2 in build/layout/final.def"
needs = ["build/layout/final.def", "build/layout/final.odb", "build/layout/scan_chains.txt", "build/layout/cru_slow.spef"]
release = true

# a buffer of the routed DEF made into a delay cell, as a setup rebuffer on a
# delay-cell master would be
[[fault]]
name = "hold_buffer_planted"
build = "python3 tests/faults/hold_buffer_planted.py build/layout/final.def"
command = "make check-hold-buffers"
says = "hold buffers: FAIL 1 delay cells not made by hold repair"
needs = ["build/layout/place.def", "build/layout/cts.def", "build/layout/global_route.def", "build/layout/route.def", "build/layout/eco.def", "build/layout/final.def"]
release = true

[[fault]]
name = "far_result"
build = "openroad -threads 1 -exit -no_splash tests/faults/far_result.tcl && python3 tests/faults/splice_spef.py build/faults/far_result.spef build/faults/far_result.nets build/handoff_work/cru.spef"
command = "make stage-fill"
says = "FAIL 2 stages under 65% or failing setup: rotator 4: VIOLATED, rotator 5: VIOLATED"
needs = ["build/layout/final.def", "build/handoff_work/cru.spef"]
release = true

[[fault]]
name = "far_tree_buffers"
build = "openroad -threads 1 -exit -no_splash tests/faults/far_tree_buffers.tcl && python3 tests/faults/splice_spef.py build/faults/far_tree_buffers.spef build/faults/far_tree_buffers.nets build/handoff_work/cru.spef"
command = "make check-insertion"
says = "FAIL 10473 sinks of clk_core over 380 ps in func at the slow corner"
needs = ["build/layout/final.def", "build/handoff_work/cru.spef"]
release = true

# the boundary check's floors on the SRAM paths
[[fault]]
name = "sram_read_far"
build = "openroad -threads 1 -exit -no_splash tests/faults/sram_read_far.tcl && python3 tests/faults/splice_spef.py build/faults/sram_read_far.spef build/faults/sram_read_far.nets build/handoff_work/cru.spef"
command = "make check-boundary"
says = "FAIL out of SRAM, setup, slow: u_delay.bank[6].u_sram.bank/rd_out[40] -> u_delay.read_east[40]$_DFF_P_/D at -190.3 ps, under the 80.0 ps floor"
needs = ["build/layout/final.def", "build/handoff_work/cru.spef"]
release = true

[[fault]]
name = "lock_rule_1_0"
patch = "tests/faults/lock_rule_1_0.patch"
fails = "bench"
release = true

[[fault]]
name = "lock_rule_1_4"
patch = "tests/faults/lock_rule_1_4.patch"
fails = "bench"
release = true

[[fault]]
name = "id_1_4_bench"
patch = "tests/faults/id_1_4.patch"
fails = "bench"
release = true

[[fault]]
name = "request_after_fall_dropped"
patch = "tests/faults/request_after_fall_dropped.patch"
fails = "bench"
release = true

[[fault]]
name = "id_1_4_xcheck"
patch = "tests/faults/id_1_4.patch"
command = "make xcheck"
says = "ERROR: tests/xcheck_tb.sv:202: ID read 43525501"

[[fault]]
name = "dm_valid_from_sof"
patch = "tests/faults/dm_valid_from_sof.patch"
command = "make xcheck"
says = "ERROR: tests/xcheck_tb.sv:282: unknown control outputs after reset"

# The sign-off command runs the gate bench only for coverage and mutants,
# where a failing run is an error and not a failed item. The gate faults are
# therefore caught by the gate bench's own target.
[[fault]]
name = "bank_gate_open"
patch = "tests/faults/bank_gate_open.patch"
command = "make gate-checks"
says = "ERROR cycle 132: clock gate u_delay.bank[3].u_bank_gate (delay-line bank 3) passed an edge at delay-line position 1, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "bank_write_unqualified"
patch = "tests/faults/bank_write_unqualified.patch"
command = "make gate-checks"
says = "ERROR cycle 132: clock gate u_delay.bank[0].u_bank_gate (delay-line bank 0) passed an edge at delay-line position 1, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "bank_read_unqualified"
patch = "tests/faults/bank_read_unqualified.patch"
command = "make gate-checks"
says = "ERROR cycle 132: clock gate u_delay.bank[1].u_bank_gate (delay-line bank 1) passed an edge at delay-line position 1, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "bank_write_late"
patch = "tests/faults/bank_write_late.patch"
command = "make gate-checks"
says = "ERROR cycle 3395: clock gate u_delay.bank[2].u_bank_gate (delay-line bank 2) passed an edge at delay-line position 704, where it writes and reads no frame word (no core reset, scan_en low)"

# the read two banks on, in the last word of each bank
[[fault]]
name = "bank_read_boundary"
patch = "tests/faults/bank_read_boundary.patch"
command = "make gate-checks"
says = "ERROR cycle 2690: clock gate u_delay.bank[0].u_bank_gate (delay-line bank 0) passed an edge at delay-line position 2559, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "work_without_job"
patch = "tests/faults/work_without_job.patch"
command = "make gate-checks"
says = "ERROR cycle 2523: clock gate u_record_gate (frame records and measurement gain) passed no edge, but the deadline of the frame from cycle 320 starts its backward pass, which keeps it open from cycle 2523 to 2538"

[[fault]]
name = "scan_si_removed"
build = "openroad -threads 1 -exit -no_splash tests/faults/scan_si_removed.tcl"
command = "make scan-shift"
says = "chain  3 clk_core 1169 flops, inverting 1: BROKEN (clk_core alone, output unknown in 66 of the 66 steps after the chain is full)"
needs = ["build/layout/final.def", "build/layout/scan_chains.txt"]
release = true

[[fault]]
name = "scan_other_clock"
build = "openroad -threads 1 -exit -no_splash tests/faults/scan_other_clock.tcl"
command = "make scan-shift"
says = "chain 16 cfg_clk   220 flops, inverting 0: MIXED CLOCKS (cfg_clk alone, output unknown in 65 of the 65 steps after the chain is full)"
needs = ["build/layout/final.def", "build/layout/scan_chains.txt"]
release = true

[[fault]]
name = "scan_list_edited"
build = "python3 tests/faults/scan_list_edited.py"
command = "make scan-shift"
says = "chain  5 clk_core 1168 flops, inverting 0: MISMATCH (clk_core alone, shifts as 1169 flops, inverting 1)"
needs = ["build/layout/final.def", "build/layout/scan_chains.txt"]
release = true

# the mask layers of the rehearsal against the routed layout's GDS
[[fault]]
name = "gds_cell_moved"
build = "python3 tests/faults/gds_cell_moved.py build/rehearsal/cru.gds"
command = "make rehearsal-compare-gds"
says = "FAIL 16 held layers differ: 1/0, 1/251, 2/0, 3/251, 7/0 (GATE), 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 18/0 (V0), 19/0 (M1), 19/251 (M1.PIN), 88/0, 100/0 (BOUNDARY)"
needs = ["build/layout/cru.gds", "build/rehearsal/cru.gds"]
release = true

[[fault]]
name = "macro_turned"
build = "openroad -threads 1 -exit -no_splash tests/faults/macro_turned.tcl"
command = "make check-floorplan"
says = "FAIL row0.orientations          R0 R0 MY R0 MY R0 MY R0 MY R0"
needs = ["build/layout/floorplan.def", "build/layout/place.def", "build/layout/scan_chains.txt"]

# The target names the routed database as a prerequisite, whose stamps hash
# databases that the copy leaves out, so -o keeps make from remaking it.
[[fault]]
name = "flow_hold"
build = "sh tests/faults/flow_report.sh hold"
command = "make -o build/layout/final.odb check-flow"
says = "check_flow: FAIL hold_wns_fast_ps = -3.0 ps"

[[fault]]
name = "flow_marker"
build = "sh tests/faults/flow_report.sh marker"
command = "make -o build/layout/final.odb check-flow"
says = "check_flow: FAIL 1 router DRC markers"

[[fault]]
name = "abstract_pin_moved"
build = "tclsh tests/faults/move_abstract_pin.tcl build/handoff/cru.lef"
command = "make check-abstract"
says = "FAIL lef: pin eq_sof is M4"
needs = ["build/layout/final.def", "build/handoff/cru.lef", "build/handoff/cru_ss.lib", "build/handoff/cru_ff.lib", "build/handoff/cru_model_ss.sdc", "build/handoff/cru_model_ff.sdc", "build/handoff/cru_ss.spef", "build/handoff/cru_ff.spef"]
release = true

[[fault]]
name = "abstract_table_raised"
build = "tclsh tests/faults/raise_abstract_table.tcl build/handoff/cru_ss.lib"
command = "make check-abstract"
says = "FAIL lib: eq_sof setup to clk_core (data rise) at the second point is -43.4 ps in the model"
needs = ["build/layout/final.def", "build/handoff/cru.lef", "build/handoff/cru_ss.lib", "build/handoff/cru_ff.lib", "build/handoff/cru_model_ss.sdc", "build/handoff/cru_model_ff.sdc", "build/handoff/cru_ss.spef", "build/handoff/cru_ff.spef"]
release = true

# Power on the unchanged workload run at TT. The grade's goal is release 1.2's
# 85 mW with its clocked part scaled to 667 ps (the 25.0 mW of the ten macros
# and the 1.48 mW of leakage stay, and the rest grows by 741 / 667): 91.5 mW.
# Release 1.6 met 1.0 mW under it, and later work keeps that.
[[goal]]
figure = "power_mw"
max = 90.5

# Setup in func at SS keeps release 1.6's margin of 10 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# Release 1.6 is a drop-in for release 1.5, whose abstract is release 1.3's and 1.4's.
[[rebuilt]]
committed = "views/release_1.5/cru.lef"
built = "build/handoff/cru.lef"

# views/ holds release 1.8's models, which a new build must give again
[[rebuilt]]
committed = "views/cru_*.lib"
built = "build/handoff/cru_*.lib"
