Run 6: release 1.0
==================

The release run judged the clean clone of run 6 (run06_signoff.rst) right
after ``make signoff``, with ``signoff run signoff/cru.toml --release``. A
release counts the main testbench alone for coverage and mutants, and plants
every fault, those that need the routed database too. It took 1,728 s and
ended in SIGNOFF PASS. The same run on the earlier clean clone of 5445bf0
gave the same result in 1,771 s.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  crossings    8 of 8 items passed, 245 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 435 s
           note: survivor 13 (all): rtl/cru_clock_gate.v:8: output_gate[0].u_gate.test_enable inverted at pin SE of output_gate[2].u_gate.gate
           note: survivor 95 (control): rtl/cru_input.v:174: u_input.pilot_start inverted as the condition of 'if (pilot_start) begin', in the logic of u_input.measurement_gain
           note: survivor 100 (control): rtl/cru_input.v:198: u_input.accept inverted as the condition of 'if (accept) begin', in the logic of u_input.record_forward
   PASS  lvs          7 of 7 items passed, 495 s
   PASS  routing      6 of 6 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  clocks       16 of 16 items passed, 785 s
   PASS  drc          3 of 3 items passed, 815 s
   PASS  power        4 of 4 items passed, 847 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  rtl          7 of 7 items passed, 1246 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 461 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cru: 31 passed; not applicable: frozen, antenna, levels

Every figure equals run 6's sign-off (setup +10.2 ps, hold +10.8 ps, power
116.8 mW, drop 0.88%, ``die_area_um2`` 33,464). By the main bench alone the
mutants stand at 29 of 30 and 18 of 20, with the clock-gate mutant among the
survivors, because the gate bench that catches it is an extra bench and a
release does not count it.

.. table:: Faults planted by the release run

   ======================  ====================  ==============================================================
   fault                   check                 line printed
   ======================  ====================  ==============================================================
   ``all_slvt``            ``check-slvt``        ``FAIL SLVT share 100.00% is over 28%``
   ``copies_merged``       ``check-fanout``      ``FAIL 116 registers drive more than 32 sinks``
   ``far_result``          ``stage-fill``        ``FAIL 4 stages under 65% or failing setup: rotator 2: ...``
   ``far_tree_buffers``    ``check-insertion``   ``FAIL 9635 sinks of clk_core over 380 ps in func at the slow
                                                 corner``
   ``dm_valid_from_sof``   ``xcheck``            ``ERROR: tests/xcheck_tb.sv:282: unknown control outputs after
                                                 reset``
   ``scan_si_removed``     ``scan-shift``        ``chain  3 clk_core 1130 flops, inverting 0: BROKEN (...)``
   ``scan_other_clock``    ``scan-shift``        ``chain 16 cfg_clk   218 flops, inverting 0: MIXED CLOCKS (...)``
   ``scan_list_edited``    ``scan-shift``        ``chain  5 clk_core 1129 flops, inverting 1: MISMATCH (...)``
   ``macro_turned``        ``check-floorplan``   ``FAIL row0.orientations R0 R0 MY R0 ...``
   ``flow_hold``           ``check-flow``        ``check_flow: FAIL hold_wns_fast_ps = -3.0 ps``
   ``flow_marker``         ``check-flow``        ``check_flow: FAIL 1 router DRC markers``
   ``abstract_pin_moved``  ``check-abstract``    ``FAIL lef: pin eq_sof is M4``
   ======================  ====================  ==============================================================

Each fault's command passed on a clean copy of the project and failed with
the line above after the damage. Not run: crosstalk, electromigration, ATPG
and dynamic IR analyses, for which the project has no tool
(doc/integration.rst, What was not analysed).
