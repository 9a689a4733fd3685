Run 22: release 1.6, a new layout of release 1.5's function
============================================================

Release 1.6 is the 1.5 GHz grade laid out anew with release 1.5's function
in the sources: the three-outlier lock rule, ``u_smoother.streak_before``
and ID 0x43525502 (doc/plan.rst, Lock indicator). The outline, pins, LEF,
SRAM row, power grid and 17 scan chains are release 1.5's; the spare
clusters are whole again; and the margins that release 1.5 left thin are
recovered. Run 21 (ec24282) was the first layout of the folded sources, and
run 22 (a92af9c) is release 1.6.

.. image:: run22_layout.png
   :width: 480
   :alt: routed layout of run 22

Sources
-------

e63118f folds ``eco/release_1_5.patch`` into ``rtl/``, ``model/``,
``tb/``, ``tests/cases/`` and ``tests/xcheck_tb.sv``. Every file equals the
patched copy that ``make eco-src`` makes at 5824929; ``design.json`` keeps
the root's paths, and with the copy's paths and ``+cases=`` plusargs mapped
back the two are equal (the commands and their empty output are in the
commit message). ``tests/cases/gen_cases.py`` rewrites all 48 case files
byte for byte. The same commit moves ``make ci`` and ``make signoff`` onto
``signoff/cru_1g5.toml`` and the root build, and drops the patch-on-copy
targets and ``signoff/cru_1g5_eco.toml``. CI (``.ci/run``, empty home, clean
clone of e63118f) passed in 575 s. No RTL changed after the fold.

Layout changes
--------------

.. table:: Flow changes of release 1.6 and what each answers

   ===================================  ==============================================  =====================
   change                               reason                                          commit
   ===================================  ==============================================  =====================
   delay cells barred from every        review finding H1: run 19's setup repair put    d006dc9
   repair but hold repair               an HB1xp67 on a bounded macro path at
   (``repair_hold``)                    placement; 691 of its setup rebuffers were
                                        delay cells
   spare clusters fixed before the      inserted after it, they pushed logic aside:     ec24282
   first global placement               ``st_frame_error``'s inverter 65.5 um west
   inverters and buffers between a      the same finding                                ec24282
   port register and its pin set by
   the pin with the register
   hold uncertainty at the SRAMs'       floor of 16.7 ps at FF (release 1.5:            ec24282
   clock pins 27 ps in the flow (was    +14.6 ps)
   20)
   flip-flops with over 30 ps of        power (below)                                   ec24282
   setup slack on every pin take RVT
   after the tree, back under 8 ps
   LVT clock tree in place of SLVT      power (below)                                   ec24282
   dm_* and st_* registers keep their   run 21's port paths were left on RVT, 30 to 70  a92af9c
   threshold; the ECO stage takes       ps more clock to output than release 1.5
   their paths' RVT cells to LVT
   every load of a port register off    ``st_frame_error``'s QN drove its far scan      a92af9c
   its port path behind a buffer at     successor: 13.9 fF, 181 ps of slew
   the register (31 registers)
   setup repair aims 6 ps past the      run 22's trial without it: +7.4 ps in           a92af9c
   clock in every stage                 sign-off, under the 10 ps target
   ===================================  ==============================================  =====================

Power levers
------------

doc/plan.rst (Power budget of release 1.6) budgeted the levers before the
layout from run 20's power report. Each was measured by the sign-off's own
power check (``signoff run ... --only power``) on a full layout, through GDS,
with a scratch configuration that differs from ``signoff/cru_1g5.toml`` only
in the DEF and GDS it names. Trials ``f2`` to ``j2`` start from run 21's
placement; ``n`` and ``o`` from a new one, since the isolation buffers go in
at placement.

.. table:: Power on the workload run at TT by layout (mW)

   =========  ==============================  ======  ======  ==========  =============  ======  ============
   layout     adds                            total   clock   registers   logic          cells   hold buffers
   =========  ==============================  ======  ======  ==========  =============  ======  ============
   run 20     release 1.5                     91.231  9.546   32.519      16.904         96,997  7,282
   run 21a    delay cells barred, spares      91.597  9.758   32.021      17.554         96,518  6,430
              first, port cells by pins,
              SRAM margin, recovery pass,
              SLVT tree
   f2         flip-flops to RVT by slack      90.485  9.686   31.384      17.152         93,553  3,523
   g2         LVT tree                        90.282  9.239   31.403      17.376         94,040  3,871
   i2, run    no recovery pass                90.279  9.238   31.401      17.375         94,039  3,870
   21
   j2         i2 with the SRAM margin of 20   90.505  9.600   31.417      17.223         93,967  3,617
              ps
   n          port paths fast, scan loads     90.399  9.471   31.543      17.120         94,108  3,903
              isolated (new placement)
   o, run 22  setup repair 6 ps past the      90.359  9.310   31.539      17.246         96,218  4,144
              clock
   =========  ==============================  ======  ======  ==========  =============  ======  ============

The budget against the measurement:

.. table:: Levers of the plan, budget and measurement

   ======================================  ==========  ===================================================
   lever                                   budget      measured
   ======================================  ==========  ===================================================
   flip-flops with slack to RVT            -0.80 mW    -1.11 mW (21a to f2): registers -0.64, logic
                                                       -0.40, since 2,907 fewer hold buffers were needed
                                                       behind the slower clock to output; 10,967 of
                                                       14,237 swapped and kept
   LVT clock tree                          -0.45 mW    -0.20 mW (f2 to g2): the tree -0.45, logic +0.22
                                                       for 348 more hold buffers; insertion delay +27 ps
   power recovery at global route          -0.10 mW    -0.003 mW (g2 to i2): one cell and 0.1 um2; the pass
                                                       is not in the flow
   hold work                               +0.05 mW    delay cells barred and the SRAM margin with the
                                                       first trial's other changes: +0.37 mW (run 20 to
                                                       21a). The SRAM margin alone (j2 against i2) read
                                                       -0.23 mW with 253 more hold buffers, within the
                                                       spread of a new tree (clock 9.60 against 9.24 mW)
   clock tree clustering and buffer        0           not tried
   count
   ======================================  ==========  ===================================================

Release 1.6 takes 90.359 mW, 0.14 mW under the 90.5 mW target and 0.87 mW
under release 1.5. The port-path fixes and the setup margin of run 22 cost
0.08 mW against run 21. Between two layouts that differ only in a new tree
or a new placement the figure moved by up to 0.36 mW (j2 against i2), so
the levers smaller than that are not told apart from the spread.

Five trials (named b to f) ran without the flow's layout hooks
(``tools/pnr_hooks.tcl``: the tree's skew limit, the extraction rules) and
were dropped: their trees and repairs are not those of the flow. A trial
with the swap threshold at 20 ps kept fewer flip-flops on RVT (10,893) and
ended at +1.4 ps in the flow, and was not measured further.

Margins
-------

.. table:: Release 1.6's margins

   ====================================  ===============  ===============  ===============  ================================
   margin                                target           release 1.5      release 1.6      kept by
   ====================================  ===============  ===============  ===============  ================================
   power, workload at TT, spares         at most 90.5 mW  91.231 mW        90.359 mW        ``[[goal]]`` ``power_mw``
   counted                                                                                  at most 90.5
   hold into the SRAMs at FF             at least         +14.6 ps (bank   +26.3 ps (bank   floor of ``make check-boundary``
                                         +16.7 ps         7 write data)    7 write data)
   setup, func, SS                       at least         +10.5 ps         +12.5 ps         ``[[goal]]``
                                         +10.0 ps                                           ``setup_slack_func_SS_ns`` at
                                                                                            least 0.010
   ====================================  ===============  ===============  ===============  ================================

All three were met at the first attempt that held them together, so none is
open.

Hold buffers
------------

``make check-hold-buffers`` lists every delay cell of the routed layout with
the first stage whose DEF holds it as one
(``build/checks/hold_buffers.txt``). Run 22 has 4,144, all made by hold
repair: in the clock-tree stage 2,855 added and 23 buffers sized into delay
cells, at global route 1,235 added and 31 sized (3,870 in run 21, 6,430 in
the first trial, 7,282 in release 1.5, of which 691 were setup rebuffers). With the old cell
list, the folded sources' layout (the CI build of e63118f) had 774 delay
cells not made by hold repair, 772 of them at placement.

Ports' clock to output
----------------------

``make port-arcs`` reads the worst clock-to-output arc of each port group in
the timing models at the least slew and load (ps): releases 1.3 and 1.5
from ``views/``, release 1.6 from the hand-off.

.. table:: Worst clock to output by port group (ps, ``make port-arcs``)

   ==================  ======  ======  ======  ======  ======  ======
   group               SS 1.3  SS 1.5  SS 1.6  FF 1.3  FF 1.5  FF 1.6
   ==================  ======  ======  ======  ======  ======  ======
   ``dm_data``         303.4   292.7   325.3   180.2   172.9   181.8
   ``dm_mod``          292.0   270.6   303.4   174.1   163.0   173.6
   ``dm_valid``        294.0   267.7   300.9   176.7   158.1   171.6
   ``dm_sof``          298.3   283.2   301.7   178.3   165.0   171.9
   ``st_frame_error``  264.4   309.1   313.8   166.1   184.1   172.2
   ``st_lock``         288.1   286.3   312.1   173.2   166.8   171.3
   ``st_slip``         277.3   270.4   314.9   169.1   158.3   172.9
   ``st_slip_dir``     277.7   261.9   297.5   167.8   154.8   170.7
   ==================  ======  ======  ======  ======  ======  ======

The arcs include the clock tree's insertion delay, which the LVT tree made
about 35 ps longer at SS (182.1 to 216.9 ps to the earliest register in the
models) and 14 ps at FF. Against release 1.5 every group is 4.7 to 52.6 ps
later at SS, within the port budgets of 330 ps (``dm_*``) and 400 ps
(``st_*``) after the clock's arrival, which the sign-off's slack check
judges; at FF ``st_frame_error`` is 11.9 ps earlier and the rest up to
16.8 ps later. Without the insertion delay, ``st_frame_error``'s path from
its register is about 30 ps shorter than release 1.5's at SS: its inverter
stands by the pin, and its scan successor hangs behind a buffer. Run 21,
before the port paths were kept fast, gave 325.8 to 342.5 ps at SS.

Spares and the rehearsal
------------------------

The 34 clusters of 25 cells are whole: 68 flip-flops, 714 gates and 68 ties,
every gate and tie don't-touch (782 instances, 68 nets), every cell site
within 20 um of a cluster centre (``make check-spares``; the farthest point
(111.46, 147.96) um, 18.83 um from the centre of r3c3). The map is doc/spares_run22.png (``make spare-map``).

.. image:: ../doc/spares_run22.png
   :width: 480
   :alt: spare clusters of run 22 and their 20 um reach

``make rehearsal-moves`` wrote ``eco/rehearsal.moves`` anew for run 22 with
``eco/clone_moves.py``: ``u_coarse.lane[0].in_i_for_cosine[10]`` cloned on
``spare_r0c4_flop_0`` with its next-state cone (an AND2 and an OR2) and a
hold mux on the enable of ``output_gate[10]``, and one of the three loads of
its output moved to the clone. ``make rehearsal``: 15 pin moves, 4 new nets,
5 spares (4 released from don't-touch), 12 nets routed again, no cell added,
removed, moved or resized, 57 s; the clone's D input +335.1 ps setup and
+21.0 ps hold, its output +2.0 ps setup. ``make rehearsal-check-flow``
passed (no router marker). ``signoff run signoff/cru_1g5_rehearsal.toml
--only frozen,equiv``: frozen PASS (cells added, removed, resized and moved
0, 12 nets rerouted) and equiv PASS. ``make rehearsal-compare-gds``: 12 of 45
layers differ, M2 to M7 and V1 to V6, all of them signal layers.

Equivalence
-----------

``make equiv-final`` proves run 22's routed netlist against the RTL in one
step (exit 0, EQUIVALENT, ``scan_en`` held at 0).

Sign-off
--------

``signoff run signoff/cru_1g5.toml --record`` on the working tree of
a92af9c (its layout; the configuration with the goals and faults of this
record) gave SIGNOFF PASS with 30 checks in 18 minutes (frozen, antenna,
levels and record not applicable) and wrote the ``cru_1g5`` rows of
``runs/signoff.csv``. The configuration includes the grade's locked limits,
runs every check, and adds the goals ``power_mw`` at most 90.5 and
``setup_slack_func_SS_ns`` at least 0.010, the LEF against release 1.5's
and the committed models against the new build.

.. table:: Sign-off figures of release 1.5 (run 20) and release 1.6 (run 22)

   ==================================  ==============  ==============
   figure                              1.5             1.6
   ==================================  ==============  ==============
   setup, func, SS                     +10.5 ps        +12.5 ps
   setup, shift, SS                    +390.1 ps       +353.3 ps
   hold, FF                            +10.4 ps        +10.4 ps
   timed endpoints                     77,246          77,248
   power, workload at TT               91.231 mW       90.359 mW
   clock tree                          9.546 mW        9.310 mW
   registers                           32.519 mW       31.539 mW
   logic                               16.904 mW       17.246 mW
   SRAMs                               32.262 mW       32.263 mW
   leakage, in the total               1.595 mW        1.577 mW
   static IR drop, worst rail          0.55% (3.83     1.03% (7.21
                                       mV, VDD)        mV, VSS)
   clock arrival, register, SS / FF    186.0 / 115.0   217.3 / 127.8
                                       ps              ps
   register skew                       15.8 ps         19.9 ps
   port register skew                  5.4 ps          9.7 ps
   placed cells                        96,997          96,218
   cell area                           14,461.6 um2    14,474.9 um2
   wire length                         353,239 um      358,041 um
   DRC markers in unjudged rules       71,913          72,308
   coverage, lines and branches        99.4%, 99.4%    99.4%, 99.4%
   mutants, main bench (default)       28/30, 18/20    28/30, 18/20
   ==================================  ==============  ==============

The static IR drop nearly doubled, to a third of the 3% limit; its cause was
not traced. The sign-off's RTL check rests 2,078 of 57,468 compare points on
20,000 random cycles, as it did for release 1.5; the project's own
equivalence (``make equiv-final``) is a full proof.

Every project check passed on run 22's database and its hand-off
(``make check-flow project-checks port-arcs``): SLVT share 21.93%, fanout
(worst 30 sinks), spares, hold buffers, stage fill (88.5 to 93.7% of
667 ps), insertion delay (registers 229.2 to 246.0 ps at SS, skew 16.8 ps;
125.7 to 148.4 ps at FF, skew 22.7 ps; limit 380 ps), the four-state run,
scan shift through all 17 chains, the floorplan's rules, the abstract
views at both corners, and the SRAM margins: +144.9 ps into and +154.7 ps
out of the macros at SS, hold +26.3 ps into bank 7's write data at FF
(floor 16.7 ps).

The floorplan check gave a starting utilization of 64.7% with 96.7 um2 of
spares (ceiling 67%), and the flow check counted no router marker. Among
the ``cru_1g5`` rows of ``runs/signoff.csv`` are the bench's latency of 2,333
cycles with a spread of 0 over the twelve runs, 2.0 symbols a cycle, 85,470
synthesized cells and a die of 33,463.5 um2.

The release faults' messages were read again on run 22's build. Six
changed with the layout: ``copies_merged`` (113 registers),
``spare_moves_unknown`` (line 8 of the new moves, ``spare_r0c4_or2_1``),
``far_result`` (four rotator stages), ``far_tree_buffers`` (11,355 sinks),
``sram_read_far`` (-175.2 ps) and ``gds_cell_moved`` (16 held layers, now
the rehearsal against run 22); the new fault ``hold_buffer_planted`` fails
the hold-buffer check.

Sign-off runs
-------------

The release commit is 4cb4dd6. It differs from 23c98f2, which holds run
22's sources, views, the renewed ``runs/signoff.csv`` and the faults'
messages, only in the expected message of one release fault
(``abstract_table_raised``), which ``make signoff`` does not plant.

.. table:: Sign-off runs of release 1.6

   ===================================  ==============  ===========================================
   run                                  sources         result
   ===================================  ==============  ===========================================
   ``signoff run --record``             working tree    SIGNOFF PASS, 30 checks, 18 minutes
                                        of a92af9c
   ``make signoff``, clean clone,       23c98f2         SIGNOFF PASS, 31 checks (record matched),
   empty ``build/``                                     11 faults that need no release, every
                                                        project check passed, 3,417 s
   ``signoff run --release``, second    23c98f2         not judged: the disk filled while the
   clean clone, built by make synth,                    faults' copies were made (8 of 29 faults
   finish, handoff, gate-bench and                      ran); the clone's build was kept and
   rehearsal (1,249 s)                                  scratch folders of the trials were removed
   the same, again                      23c98f2         SIGNOFF FAIL, 30 checks passed, 28 of 29
                                                        faults: ``abstract_table_raised``'s
                                                        message was release 1.4's (-6.3 ps for
                                                        -38.2 ps)
   the same clone brought to 4cb4dd6    4cb4dd6         SIGNOFF PASS, 31 checks, 29 of 29 faults,
   with its build kept                                  mutants 28 of 30 and 18 of 20 by the main
                                                        bench alone, 1,896 s
   CI (``.ci/run``, empty home), third  23c98f2         passed, 715 s
   clean clone
   ===================================  ==============  ===========================================

No clean clone ran the release run at 4cb4dd6 from an empty ``build/``: the
second clone's build was made at 23c98f2, whose sources and layout inputs
are 4cb4dd6's. ``make signoff`` was not run again at 4cb4dd6.

The three clones' routed DEFs are byte for byte run 22's.

Mutants
-------

Release 1.6's RTL is release 1.5's, folded. The four draws of
doc/verification.rst ran on run 22's configuration (the default draw in the
record run, the seeds with ``--only mutants --seed N``):

.. table:: Mutants caught by the main bench alone, release 1.6

   =======  ===========  ========
   seed     all modules  control
   =======  ===========  ========
   default  28 of 30     18 of 20
   7        28 of 30     18 of 20
   13       28 of 30     20 of 20
   21       27 of 30     19 of 20
   =======  ===========  ========

They equal release 1.5's draws.

Not run or left open
--------------------

* Clock-tree clustering, the fifth lever of the plan, was not tried.
* The levers under 0.4 mW are not told apart from the spread between two
  layouts (the SRAM margin read -0.23 mW against a tree that moved by
  0.36 mW).
* Power holds the 90.5 mW target by 0.14 mW; setup in func at SS holds the
  10 ps target by 2.5 ps.
* The clock-to-output arcs grew with the LVT tree (Ports' clock to output).
* Trials b to f ran without the layout hooks and were dropped; the claim in
  ec24282's message about flip-flops sized up comes from those trials
  (corrected in a92af9c's message).
* Power, the paths into and out of the SRAMs and the static IR drop are
  estimates, because the SRAM's power and timing views are typical only. A
  real SRAM's idle clock energy is not zero and is not known here, so the
  bank saving is the macro Liberty's. The SRAM floors of the boundary check
  are the margin for this (integration notes, Power and What was not
  analysed).
* The static IR drop rose from 0.55% to 1.03%, a third of the limit. The
  cause was traced afterwards on this layout, without changing it, to a
  clock branch buffer on a rail end that no M5 strap reaches (`Run 22: the
  static IR drop of release 1.6 <run22_ir_drop.rst>`__). The 1.03% (7.21 mV) is VSS's drop;
  VDD's is 1.006% (7.04 mV).
* Crosstalk delay and noise, electromigration, ATPG fault coverage and
  dynamic IR drop were not analysed, as for the releases before
  (integration notes, What was not analysed).
* DRC judged 74 of the die's 368 windows, and its 72,308 markers in rules
  that stock blocks break too are not judged. LVS traced the metal and vias
  to the cells' pins, because the kit has no LVS deck, so no device was
  extracted.
