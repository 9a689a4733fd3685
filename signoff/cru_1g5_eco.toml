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

# Faults of release 1.5's build. The layout faults are planted in the
# ECO's database and its hand-off, and the function faults in the patched
# copy of the sources.
[[fault]]
name = "base_changed"
build = "sed -i '0,/^DESIGN cru ;/s//DESIGN cru_edited ;/' build/layout/final.def"
command = "make -o build/layout/final.odb base-check"
says = "base-check: FAIL build/layout/final.def is not release 1.4's routed DEF"
needs = ["build/layout/final.def"]
release = true

[[fault]]
name = "lock_rule_1_4"
build = "make eco-src && sed -i 's/lock & (streak | streak_before))/lock \\& streak)/' build/eco/src/rtl/cru_smoother.v && grep -q 'lock & streak);' build/eco/src/rtl/cru_smoother.v"
fails = "bench"
release = true

[[fault]]
name = "id_1_4_bench"
build = "make eco-src && sed -i \"s/32'h43525502/32'h43525501/\" build/eco/src/rtl/cru_cfg.v && grep -q \"32'h43525501\" build/eco/src/rtl/cru_cfg.v"
fails = "bench"
release = true

# The four-state check takes the patched copy's bench, which holds the new ID.
[[fault]]
name = "id_1_4_xcheck"
build = "make eco-src && sed -i \"s/32'h43525502/32'h43525501/\" build/eco/src/rtl/cru_cfg.v && grep -q \"32'h43525501\" build/eco/src/rtl/cru_cfg.v"
command = "make -o build/eco/src/applied eco-xcheck"
says = "ERROR: build/eco/src/tests/xcheck_tb.sv:202: ID read 43525501"

[[fault]]
name = "dm_valid_from_sof"
patch = "tests/faults/dm_valid_from_sof.patch"
build = "make eco-src"
command = "make eco-xcheck"
says = "ERROR: build/eco/src/tests/xcheck_tb.sv:282: unknown control outputs after reset"

[[fault]]
name = "all_slvt"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/all_slvt.tcl"
command = "make check-slvt LAYOUT_DIR=build/eco/layout CHECKS_DIR=build/eco/layout_checks"
says = "FAIL SLVT share 100.00% is over 28%"
needs = ["build/eco/layout/final.def"]
release = true

[[fault]]
name = "copies_merged"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/merge_copies.tcl"
command = "make check-fanout LAYOUT_DIR=build/eco/layout CHECKS_DIR=build/eco/layout_checks"
says = "FAIL 112 registers drive more than 32 sinks"
needs = ["build/eco/layout/final.def"]
release = true

[[fault]]
name = "spare_moved"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/spare_moved.tcl"
command = "make -o build/eco/layout/final.odb eco-check-spares"
says = "FAIL spare_r1c3_nand2_0 is 9.67 um from the centre of r1c3 (tolerance 3.39 um)"
needs = ["build/eco/layout/final.def", "build/eco/layout/final.odb", "build/eco/layout/scan_chains.txt", "build/eco/layout/cru_slow.spef"]
release = true

[[fault]]
name = "spare_released"
build = "make layout-script LAYOUT_SCRIPT=tests/faults/spare_released.tcl LAYOUT_DIR=build/eco/layout"
command = "make -o build/eco/layout/final.odb eco-check-spares"
says = "FAIL spare_r1c3_nand2_1 is not don't-touch in build/eco/layout/final.odb"
needs = ["build/eco/layout/final.def", "build/eco/layout/final.odb", "build/eco/layout/scan_chains.txt", "build/eco/layout/cru_slow.spef"]
release = true

[[fault]]
name = "eco_moves_unknown"
patch = "tests/faults/eco_moves_unknown.patch"
command = "make -o build/eco/layout/final.odb eco-check-spares"
says = "FAIL eco/release_1_5.moves:51: no instance spare_r2c0_nand2_2 in build/eco/layout/final.def"
needs = ["build/eco/layout/final.def", "build/eco/layout/final.odb", "build/eco/layout/scan_chains.txt", "build/eco/layout/cru_slow.spef"]
release = true

# the mask layers of release 1.5 against release 1.4's GDS
[[fault]]
name = "gds_cell_moved"
build = "python3 tests/faults/gds_cell_moved.py build/eco/layout/cru.gds"
command = "make compare-gds GDS_BEFORE=build/layout/cru.gds GDS_AFTER=build/eco/layout/cru.gds MASK_REPORT=build/eco/layout_checks/mask_layers.txt"
says = "FAIL 17 held layers differ: 1/0, 1/251, 2/0, 3/251, 7/0 (GATE), 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 18/0 (V0), 19/0 (M1), 19/251 (M1.PIN), 88/0, 98/0, 100/0 (BOUNDARY)"
needs = ["build/layout/cru.gds", "build/eco/layout/cru.gds"]
release = true

[[fault]]
name = "far_result"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/far_result.tcl && python3 tests/faults/splice_spef.py build/faults/far_result.spef build/faults/far_result.nets build/eco/handoff_work/cru.spef"
command = "make stage-fill LAYOUT_DIR=build/eco/layout HANDOFF_WORK=build/eco/handoff_work CHECKS_DIR=build/eco/layout_checks"
says = "FAIL 2 stages under 65% or failing setup: rotator 4: VIOLATED, rotator 5: VIOLATED"
needs = ["build/eco/layout/final.def", "build/eco/handoff_work/cru.spef"]
release = true

[[fault]]
name = "far_tree_buffers"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/far_tree_buffers.tcl && python3 tests/faults/splice_spef.py build/faults/far_tree_buffers.spef build/faults/far_tree_buffers.nets build/eco/handoff_work/cru.spef"
command = "make check-insertion LAYOUT_DIR=build/eco/layout HANDOFF_WORK=build/eco/handoff_work CHECKS_DIR=build/eco/layout_checks"
says = "FAIL 8719 sinks of clk_core over 380 ps in func at the slow corner"
needs = ["build/eco/layout/final.def", "build/eco/handoff_work/cru.spef"]
release = true

# the boundary check's floors on the SRAM paths
[[fault]]
name = "sram_read_far"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/sram_read_far.tcl && python3 tests/faults/splice_spef.py build/faults/sram_read_far.spef build/faults/sram_read_far.nets build/eco/handoff_work/cru.spef"
command = "make check-boundary LAYOUT_DIR=build/eco/layout HANDOFF_WORK=build/eco/handoff_work CHECKS_DIR=build/eco/layout_checks"
says = "FAIL out of SRAM, setup, slow: u_delay.bank[5].u_sram.bank/rd_out[40] -> u_delay.read_east[40]$_DFF_P_/D at -183.7 ps, under the 80.0 ps floor"
needs = ["build/eco/layout/final.def", "build/eco/handoff_work/cru.spef"]
release = true

# The sign-off command runs the gate bench only for coverage and mutants,
# where a failing run is an error and not a failed item. The gate faults are
# therefore caught by the gate bench's own target, on the patched copy.
[[fault]]
name = "bank_gate_open"
patch = "tests/faults/bank_gate_open.patch"
build = "make eco-src"
command = "make eco-gate-checks"
says = "ERROR cycle 132: clock gate u_delay.bank[3].u_bank_gate (delay-line bank 3) passed an edge at delay-line position 1, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "bank_write_unqualified"
patch = "tests/faults/bank_write_unqualified.patch"
build = "make eco-src"
command = "make eco-gate-checks"
says = "ERROR cycle 132: clock gate u_delay.bank[0].u_bank_gate (delay-line bank 0) passed an edge at delay-line position 1, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "bank_read_unqualified"
patch = "tests/faults/bank_read_unqualified.patch"
build = "make eco-src"
command = "make eco-gate-checks"
says = "ERROR cycle 132: clock gate u_delay.bank[1].u_bank_gate (delay-line bank 1) passed an edge at delay-line position 1, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "bank_write_late"
patch = "tests/faults/bank_write_late.patch"
build = "make eco-src"
command = "make eco-gate-checks"
says = "ERROR cycle 3395: clock gate u_delay.bank[2].u_bank_gate (delay-line bank 2) passed an edge at delay-line position 704, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "bank_read_boundary"
patch = "tests/faults/bank_read_boundary.patch"
build = "make eco-src"
command = "make eco-gate-checks"
says = "ERROR cycle 2690: clock gate u_delay.bank[0].u_bank_gate (delay-line bank 0) passed an edge at delay-line position 2559, where it writes and reads no frame word (no core reset, scan_en low)"

[[fault]]
name = "work_without_job"
patch = "tests/faults/work_without_job.patch"
build = "make eco-src"
command = "make eco-gate-checks"
says = "ERROR cycle 2523: clock gate u_record_gate (frame records and measurement gain) passed no edge, but the deadline of the frame from cycle 320 starts its backward pass, which keeps it open from cycle 2523 to 2538"

[[fault]]
name = "scan_si_removed"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/scan_si_removed.tcl"
command = "make scan-shift LAYOUT_DIR=build/eco/layout SCAN_DIR=build/eco/layout_checks/scan_shift"
says = "chain  3 clk_core 1169 flops, inverting 1: BROKEN (clk_core alone, output unknown in 65 of the 65 steps after the chain is full)"
needs = ["build/eco/layout/final.def", "build/eco/layout/scan_chains.txt"]
release = true

[[fault]]
name = "scan_other_clock"
build = "LAYOUT_DIR=build/eco/layout openroad -threads 1 -exit -no_splash tests/faults/scan_other_clock.tcl"
command = "make scan-shift LAYOUT_DIR=build/eco/layout SCAN_DIR=build/eco/layout_checks/scan_shift"
says = "chain 16 cfg_clk   218 flops, inverting 0: MIXED CLOCKS (cfg_clk alone, output unknown in 65 of the 65 steps after the chain is full)"
needs = ["build/eco/layout/final.def", "build/eco/layout/scan_chains.txt"]
release = true

[[fault]]
name = "scan_list_edited"
build = "LAYOUT_DIR=build/eco/layout python3 tests/faults/scan_list_edited.py"
command = "make scan-shift LAYOUT_DIR=build/eco/layout SCAN_DIR=build/eco/layout_checks/scan_shift"
says = "chain  5 clk_core 1168 flops, inverting 0: MISMATCH (clk_core alone, shifts as 1169 flops, inverting 1)"
needs = ["build/eco/layout/final.def", "build/eco/layout/scan_chains.txt"]
release = true

# release 1.5's placement is release 1.4's: the floorplan check reads 1.4's floorplan and 1.5's routed DEF
[[fault]]
name = "macro_turned"
build = "CHECK_PLACE_DEF=build/eco/layout/final.def openroad -threads 1 -exit -no_splash tests/faults/macro_turned.tcl"
command = "make -o build/eco/layout/final.odb eco-check-floorplan"
says = "FAIL row0.orientations          R0 R0 MY R0 MY R0 MY R0 MY R0"
needs = ["build/layout/floorplan.def", "build/eco/layout/final.def", "build/eco/layout/scan_chains.txt"]

# The target names the routed database as a prerequisite, whose stamps hash
# databases that the copy leaves out, so -o keeps make from remaking it.
[[fault]]
name = "flow_hold"
build = "LAYOUT_DIR=build/eco/layout STAGE_REPORT=metal_eco.txt DRC_REPORT=metal_eco_drc.rpt sh tests/faults/flow_report.sh hold"
command = "make -o build/eco/layout/final.odb eco-check-flow"
says = "check_flow: FAIL hold_wns_fast_ps = -3.0 ps"
needs = ["build/eco/layout/reports/metal_eco.txt", "build/eco/layout/reports/metal_eco_drc.rpt"]

[[fault]]
name = "flow_marker"
build = "LAYOUT_DIR=build/eco/layout STAGE_REPORT=metal_eco.txt DRC_REPORT=metal_eco_drc.rpt sh tests/faults/flow_report.sh marker"
command = "make -o build/eco/layout/final.odb eco-check-flow"
says = "check_flow: FAIL 1 router DRC markers"
needs = ["build/eco/layout/reports/metal_eco.txt", "build/eco/layout/reports/metal_eco_drc.rpt"]

[[fault]]
name = "abstract_pin_moved"
build = "tclsh tests/faults/move_abstract_pin.tcl build/eco/handoff/cru.lef"
command = "make check-abstract LAYOUT_DIR=build/eco/layout HANDOFF_DIR=build/eco/handoff CHECKS_DIR=build/eco/layout_checks"
says = "FAIL lef: pin eq_sof is M4"
needs = ["build/eco/layout/final.def", "build/eco/handoff/cru.lef", "build/eco/handoff/cru_ss.lib", "build/eco/handoff/cru_ff.lib", "build/eco/handoff/cru_model_ss.sdc", "build/eco/handoff/cru_model_ff.sdc", "build/eco/handoff/cru_ss.spef", "build/eco/handoff/cru_ff.spef"]
release = true

[[fault]]
name = "abstract_table_raised"
build = "tclsh tests/faults/raise_abstract_table.tcl build/eco/handoff/cru_ss.lib"
command = "make check-abstract LAYOUT_DIR=build/eco/layout HANDOFF_DIR=build/eco/handoff CHECKS_DIR=build/eco/layout_checks"
says = "FAIL lib: eq_sof setup to clk_core (data rise) at the second point is -6.4 ps in the model"
needs = ["build/eco/layout/final.def", "build/eco/handoff/cru.lef", "build/eco/handoff/cru_ss.lib", "build/eco/handoff/cru_ff.lib", "build/eco/handoff/cru_model_ss.sdc", "build/eco/handoff/cru_model_ff.sdc", "build/eco/handoff/cru_ss.spef", "build/eco/handoff/cru_ff.spef"]
release = true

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
