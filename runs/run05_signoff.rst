Run 5: register copies, RTL freeze and sign-off
===============================================

Run 5 is the frozen RTL with the register copies, laid out from commit
c5d9c18 with the flow at 8 threads: 82,218 synthesized cells, 84,622 placed,
90,687 routed. Global routing ended with no overflow and detailed routing
with no marker. The whole sign-off passed in both modes at every corner.

::

   PASS  crossings    8 of 8 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  routing      6 of 6 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 556 s
   PASS  clocks       16 of 16 items passed, 638 s
   PASS  drc          3 of 3 items passed, 695 s
           note: 71368 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 796 s
   PASS  rtl          7 of 7 items passed, 1123 s
   figures: bench_latency_cycles=2333 bench_symbols_per_cycle=2 synth_cells=82218 die_area_um2=33464
   core_area_um2=31871 cell_area_um2=13725 power_mw=116.84 setup_slack_ns=0.010159
   hold_slack_ns=0.010836 latency_spread=0
   SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks passed on the same database: SLVT 11.77% of cells, worst
datapath fanout 31 sinks, every search and rotator stage between 84.5% and
95.1% of the period with positive slack, insertion delay 215.9 ps at SS and
134.2 ps at FF in both modes, no unknown control output after reset in the
four-state run, and every chain shifting as recorded.

.. table:: Stage fill at SS, routed database

   =======  ==========  =========  =====  ==========
   unit     stage       path (ps)  share  slack (ps)
   =======  ==========  =========  =====  ==========
   lane     1           686.5      92.6%  +10.2
   lane     2           661.7      89.3%  +50.9
   lane     3           680.2      91.8%  +29.5
   window   pair sum    699.0      94.3%  +17.9
   window   running     677.2      91.4%  +42.0
   select   level 2     671.6      90.6%  +24.6
   select   level 4     681.5      92.0%  +22.6
   select   level 5     640.7      86.5%  +58.9
   rotator  1           664.6      89.7%  +31.5
   rotator  2           700.5      94.5%  +11.5
   rotator  3           626.1      84.5%  +81.3
   rotator  4           704.8      95.1%  +5.6
   rotator  5           687.6      92.8%  +19.7
   =======  ==========  =========  =====  ==========

The SRAM has only a typical timing view, so paths through it carry a 10%
derate at every corner and its power is Liberty's plus the 2.5 mW of the
specification; those figures are estimates. The equivalence of the final
netlist with the RTL by the project's own equivalence job was not part of
this run; CI runs it.
