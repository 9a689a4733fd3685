Run 7: release 1.1, the lock rule as an ECO
==========================================

Release 1.1 changes one rule: ``st_lock`` now stays set through a single
forward innovation outside +-2,048 phase LSB and falls on the second in a row
(doc/plan.rst, Lock indicator). The change was made as an ECO on release
1.0's routed database, not as a new layout. The RTL, model, cases, testbench,
constraints and layout scripts of release 1.0 are unchanged, so ``make``
still rebuilds 1.0's routed DEF, and its sign-off still passes.

The rule needs no new register. While the lock is set, the smoother's
``streak`` register already tells whether the previous innovation was in
range, so only the next-state logic of ``u_smoother.lock`` changes. No
flip-flop is added, and the scan chains and ``scan_chains.txt`` are those of
release 1.0.

Stage
-----

``eco/lock_rule.patch`` is applied to a copy of the sources in
``build/eco/src``, which is synthesized again (82,106 cells against 82,218 in
1.0, since synthesis does not repeat itself on a changed netlist). The layout
tool reads that netlist once to write the fan-in cone of the lock register,
down to registers and ports (``flow/eco_cone.tcl``). The second session
(``flow/functional_eco.tcl``) opens 1.0's routed database with 1.0's
parasitics, removes the fill, copies the 39 cells of the cone in under new
names, moves the lock register's data pin to the cone's output and sweeps the
gates that then drive nothing. The 39 new cells are legalized with every
other cell locked, and the 81 nets whose pins changed lose their wires and
are routed again by incremental global and detailed routing. Fill, the final
netlist, the parasitics and the GDS then come from the unchanged finish
script.

::

   eco: before u_smoother.lock$_DFFE_PP_/D setup 169.5 ps, hold 59.6 ps
   moved u_smoother.lock$_DFFE_PP_/D from _076438_ to eco_lock_net_0
   removed _141319_ AO32x1_ASAP7_75t_R
   removed _093240_ OR2x2_ASAP7_75t_R
   eco: 39 cells added, 2 removed, 81 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed u_smoother.lock$_DFFE_PP_/D setup 227.8 ps, hold 52.0 ps

Only two gates of 1.0's cone drove the lock register alone. The rest (the
range compare on ``innovation`` and the forward-pass enable) is shared with
``streak``, so it stays, and the copied cone repeats it. Reusing those gates
would have saved about 35 cells but needs a match of 1.0's gates against the
new netlist, which synthesis names afresh. The target of 100 added cells
left room for the plain copy.

Results
-------

.. table:: Release 1.0 and the ECO database (sign-off figures)

   ==============================  ============  ============
   figure                          release 1.0   release 1.1
   ==============================  ============  ============
   setup, func, SS                 +10.2 ps      +10.2 ps
   hold, func, SS                  +29.8 ps      +29.8 ps
   setup, func, FF                 +199.7 ps     +200.1 ps
   hold, func, FF                  +10.8 ps      +10.8 ps
   setup, shift, SS                +460.0 ps     +460.0 ps
   setup, shift, FF                +590.9 ps     +590.5 ps
   hold, shift, FF                 +10.8 ps      +10.8 ps
   placed cells                    90,687        90,724
   cell area                       13,724.8 um2  13,727.9 um2
   wire length                     347,384 um    347,904 um
   power, workload at TT           116.84 mW     116.84 mW
   static IR drop, VDD             0.88%         0.88%
   ==============================  ============  ============

The frozen check against 1.0's routed DEF found no change of ports, pins,
pin order, outline, placement or clock tree beyond the two swept gates that
its ``except`` list names, and gave these figures: 39 cells added, 2
removed, 0 resized, 0 moved, 90 nets rerouted (the 81 of the stage and nine
whose wires the router moved). The worst setup and hold figures are release
1.0's paths, which the ECO does not touch.

The worst path through the changed logic ends at the lock register. In the
layout tool's timing of the routed ECO database, its setup path runs from
``u_smoother.innovation[0]`` through six new gates of the range compare and
the next-state logic, with 227.8 ps of slack at SS. Its hold path is the
lock register's own feedback through an inverter and the ``AO32``, with
52.0 ps at FF. Before the ECO the same endpoint had 169.5 ps and 59.6 ps.

Time
----

The ECO's three sessions (cone, edit and reroute, finish) took about a
minute together, against about two minutes for the six layout stages of a
full rebuild of 1.0 and its synthesis before them. The layout tool is fast at
this size either way, so the ECO's gain is the frozen layout, not the time.

Checks
------

The ECO's sign-off (``signoff/cru_eco.toml``) includes the same locked limits
and adds the frozen table and three goals: at most 100 cells added, no start
cell moved, and ``nets_rerouted`` recorded. Its bench, gate simulation,
coverage and mutants run on the patched RTL and cases. The equivalence checks
prove the ECO's netlist equal to the resynthesized patched netlist and to the
patched RTL. Three faults belong to it: release 1.0's rule planted back into
the patched RTL (the pilots run fails), an all-SLVT swap (the SLVT check
fails) and a cut scan input (the scan shift fails), the last two on the
ECO's database.

DRC draws
---------

The deck judges a sample of 74 of the die's 368 windows in each run.
Two further draws were run on the ECO's database (``signoff run
signoff/cru_eco.toml --only drc --seed N``), besides the default draw of its
sign-off. Neither found a marker in a judged rule.

.. table:: DRC draws on the ECO database

   ========  ===============  ==================================================
   draw      judged markers   markers in rules that stock blocks break too
   ========  ===============  ==================================================
   default   0                71,373 in 14 rules
   seed 7    0                69,976 in 13 rules
   seed 13   0                72,023 in 14 rules
   ========  ===============  ==================================================

A draw of seed 7 on release 1.0 found 69,969 markers in 13 such rules, so the
ECO's few new wires add seven there and nothing in a judged rule.

Sign-off runs
-------------

The ECO's whole sign-off first ran with ``--record`` on the working tree of
commit 7574521, whose build held the ECO database described above. It ended
in SIGNOFF PASS with 31 checks in 23 minutes (antenna, levels and record not
applicable, the record being written then), and its figures are the
``cru_eco`` rows of ``signoff.csv`` (commit a516dd4). Its report holds these
items and figures of the frozen check and the goals:

::

   PASS frozen ports 0 changes
   PASS frozen pins 0 changes
   PASS frozen pin_order 0 changes
   PASS frozen outline 0 changes
   PASS frozen placement 0 changes
   PASS frozen clock_tree 0 changes
   PASS frozen listed 0 frozen.except names that match no change
   cells_added 39, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 90
   PASS goals cells_added 39 (at most 100)
   PASS goals cells_moved 0 (at most 0)

The gate simulation of that run took 804 s, most of it in the slip run with
its slip train: 120 s of simulator time for each of its four starts on the
ECO's routed netlist, against 33 s for pilots and 13 s for gaps.

The first ``make signoff`` from a clean clone (commit 3916e75) passed
release 1.0's sign-off (31 checks), built the ECO and its hand-off views,
and then synthesized and laid out release 1.0 again from the patched RTL. The
ECO's equivalence target set the patched RTL list as a target-specific
variable, and make passes such a variable on to the target's prerequisites.
As the first goal of a new make run, that target therefore reached release
1.0's synthesis stamp with the patched files, found it changed and rebuilt
1.0's database from them. The ECO was then made again on that new layout.
CI had not shown it because there ``eco-layout`` comes first in the same make
run. The run was stopped before the ECO's sign-off. The list is now private
to its targets (commit e986ebc).

Run 8, the clean clone of commit e986ebc with an empty ``build/``, then ran
``make signoff`` to the end in 7,776 s, sharing the machine with the release
runs below and with CI. Synthesis took 40 s and release 1.0's six layout
stages 171 s. The ECO's synthesis also took 40 s, and its three layout
sessions 98 s (cone 1 s, edit and reroute 14 s, finish 83 s). Release 1.0's
routed DEF and the ECO's came out byte for byte as in runs 6 and 7.

.. table:: Sign-off of both releases

   ==========================  ====================  ======================  =======================
   run                         tree                  ``cru`` (release 1.0)   ``cru_eco`` (release 1.1)
   ==========================  ====================  ======================  =======================
   ``make signoff``            clean clone e986ebc   PASS, 31 checks, 4      PASS, 32 checks, 1
                                                     faults                  fault
   ``signoff run --release``   working tree 567b0ae  PASS, 31 checks, 13     PASS, 32 checks, 3
                                                     faults, 43 min          faults, 27 min
   ==========================  ====================  ======================  =======================

Commit 567b0ae differs from e986ebc only in this record, and its build was
checked up to date by make before the release runs. Every project check
passed on both databases in the clean clone, the scan shift with the 17
chains of release 1.0 (no chain changed length). Mutants in the release runs,
by the main bench alone: 29 of 30 and 18 of 20 for both configurations.
CI (``.ci/run``) passed in a clean clone of e986ebc with an empty home
folder in 796 s.
