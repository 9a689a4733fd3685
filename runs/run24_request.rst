Runs 24 to 32: release 1.8, the register-port repair in both designs
=====================================================================

Release 1.8 is release 1.7's two configurations with one repair of the
register port: a request raised in the ``cfg_clk`` cycle after the one in
which ``rst_cfg_n`` falls is now served after the reset (Drumheller-CRU
interface manual, Requests that meet). Both designs are laid out anew from
the repaired sources. Run 31 is the product and run 32 the derivative
``cru_w``; runs 24 to 30 were the layouts between.

.. image:: ../doc/layout.png
   :width: 480
   :alt: routed layout of run 31

Sources
-------

The register side's reset acts two edges after ``rst_cfg_n`` falls (three
when the synchronizer takes its extra cycle). At that edge ``port_armed``
took the inverse of ``request_port``, which already held ``cfg_req`` of the
cycle after the fall, so a request raised then was classed as held through
the reset and never acknowledged. ``cru_cfg`` now keeps two more samples of
the request and classes it as held only when it was high in all three at the
reset's first edge (42f830c). The ``reset_cfg`` run's register reset trials
fail on the earlier RTL at every raise in F + 1 and pass on the repaired one
(Drumheller-CRU verification, Register reset trials), and the fault
``request_after_fall_dropped`` plants the earlier rule in both sign-off
configurations.

The repair changed no datapath logic, but synthesis of the whole block came
out different enough to break the 32-sink limit in the product
(``u_slip.corrected_late_2[7]``, 34 sinks after routing). Three register
copies were added to the RTL in 8d06c51, each with its own load group
(Register duplication): the rotator's cosine slope moves to the residual's
second copy, ``u_pilot.sum_i_sign_for_x`` selects the sign of x's start,
and ``u_pilot.y_sign[3]`` takes the high half of the x update. Moving the
slope alone (runs 27 and 28) fixed that bit and pushed four others to 32 or
33 sinks in the synthesized netlist. With all three, no datapath register
has more than 29 sinks in either synthesized netlist.

Layouts
-------

Each figure comes from the sign-off's own checks (``signoff run ... --only
power,slack``) except the fanout, which is ``make check-fanout`` on the
routed DEF, scan input included.

.. table:: Layouts of release 1.8 (power on the workload at TT)

   ===  =======  =======  ===========  ========  ==========  ===========  =======================================
   run  design   commit   power        setup     hold FF     most sinks   change and outcome
                                       func SS
   ===  =======  =======  ===========  ========  ==========  ===========  =======================================
   24   product  42f830c  90.956 mW    +12.6 ps  +10.8 ps    34           the repair; power over the 90.5 mW
                                                                          goal, fanout over the limit
   25   product  6848fd1  89.674 mW    +11.5 ps  +11.2 ps    34           leaves of the tree at 50 ps
   26   cru_w    6848fd1  87.704 mW    +10.5 ps  +9.7 ps     32           the repair
   29   product  8d06c51  89.537 mW    +9.3 ps   +10.0 ps    30           register copies; setup under the goal
   30   cru_w    8d06c51  87.041 mW    +9.9 ps   +10.4 ps    30           the same
   31   product  8dc1cb7  89.542 mW    +12.3 ps  +4.2 ps     30           ECO stage's margin and threshold swaps
   32   cru_w    8dc1cb7  87.042 mW    +12.3 ps  +10.4 ps    30           the same
   ===  =======  =======  ===========  ========  ==========  ===========  =======================================

Run 24 took 0.60 mW more than run 22, 0.53 mW of it in the clock tree: its
leaves aimed at the libraries' 37.1 ps (the layout tool's message LPN-0154),
where run 23's derivative aims at 50 ps. With the leaves at 50 ps in both
designs (``clock_leaf_slew`` in ``flow/config.tcl``) the product's tree took
728 buffers in place of 845 and 1.44 mW less, for 0.22 mW more in logic and
hold buffers (run 25). The derivative's routed DEF did not change with the
setting, which it already had.

Runs 29 and 30 met setup in sign-off by 9.3 and 9.9 ps, under the 10 ps goal
of both configurations. Detailed routing took the flow's own figure from the
6 ps that the earlier stages aim at down to 4.7 and 5.0 ps, and the ECO
stage repaired only where setup went negative. The ECO stage now repairs
where it is under 6 ps, which moved the flow's figure to 6.0 and 5.8 ps but
left the sign-off's unchanged: the layout tool's extraction does not find the
same worst paths. ``make timing-edits`` times the routed block on the
hand-off's extraction, which gives the sign-off's worst setup within 0.25 ps
(9.28 against 9.33 ps, 9.67 against 9.91 ps), and repairs it to 12 ps by
threshold swaps alone: 65 in the product and 23 in the derivative, which the
ECO stage replays (``eco/timing_edits_cru.tcl``,
``eco/timing_edits_cru_w.tcl``). The SLVT share stays at 19.0% and 20.8%
of the placed cells.

The product's hold figure fell from +10.0 to +4.2 ps, on the scan connection
from ``phase[1].u_lane_late.distance_3[1]`` to
``phase[0].u_window.history[15][8]``. The ECO stage routes the nets of every
swapped cell again (272 nets), and the change on that connection was not
traced further. Leaving the nets of a swapped cell unrouted was tried and gave 272 open nets in
extraction, because a swapped cell's pins lose their wires in the database.

The spare check failed on run 29: setup repair at the clock tree had put a
clock inverter (``CKINVDCx16``) on a branch of the ``scan_en`` tree, which
the check did not count as an inverter. It does now, and so does the fanout
check (4a8aa6d).

Sign-off
--------

``signoff run signoff/cru_1g5.toml --record`` on commit 3834c65 and
``signoff run signoff/cru_w.toml --record`` on f1da5a9, which differs from
it only in the product's views and rehearsal moves, each gave SIGNOFF PASS
with 30 checks passed (frozen, antenna, levels and record not applicable)
and wrote its rows of ``runs/signoff.csv``. The faults that are planted only
at a release, ``request_after_fall_dropped`` among them, ran in the release
runs (Release history, Release 1.8).

.. table:: Sign-off figures, product (run 31) and derivative (run 32)

   ==================================  ==============  ==============
   figure                              run 31          run 32
   ==================================  ==============  ==============
   setup, func, SS                     +12.3 ps        +12.3 ps
   setup, shift, SS                    +375.9 ps       +362.7 ps
   hold, FF                            +4.2 ps         +10.4 ps
   timed endpoints                     77,264          77,982
   power, workload at TT               89.542 mW       87.042 mW
   clock tree                          8.185 mW        8.410 mW
   registers                           31.717 mW       32.764 mW
   logic and hold buffers              17.379 mW       17.071 mW
   SRAMs                               32.262 mW       28.797 mW
   static IR drop, VDD / VSS           0.87% / 0.83%   1.16% / 0.97%
   wire length                         352,607 um      353,770 um
   synthesized / placed cells          86,105 /        84,683 /
                                       94,834          96,097
   coverage, lines and branches        99.4%, 99.4%    99.5%, 99.3%
   mutants, all benches (default)      30/30, 19/20    29/30, 19/20
   mutants, main bench (default)       28/30, 18/20    27/30, 18/20
   ==================================  ==============  ==============

The mutant survivors are the known ones: ``cru_input.v:208`` in both
(Drumheller-CRU verification, survivors that no legal input shows) and, in
the derivative, a bank's chip enable stuck high (``cru_sram_w.v:10``),
argued by reasoning in run 23's record. The product's worst IR-drop point
is a clock-tree buffer, ``clkbuf_3_5__f__019501_`` at (192.5, 41.9) um; the
derivative's is at (22.2, 2.4) um, the south-west corner of the west strip,
where run 23's drop lay too. Neither was traced further.

.. table:: Project checks (``make project-checks``)

   ==============================  ============================  ============================
   check                           run 31                        run 32
   ==============================  ============================  ============================
   SRAM margins, SS                +139.4 ps into, +129.1 ps     +135.5 ps into, +151.5 ps
                                   out (floor 80.0 ps)           out (floor 80.0 ps)
   SRAM hold, FF                   +29.0 ps (floor 16.7 ps)      +24.2 ps (floor 16.7 ps)
   insertion delay, SS             224.4 to 238.4 ps, skew       248.8 to 263.5 ps, skew
                                   14.0 ps                       14.7 ps
   insertion delay, FF             127.6 to 141.6 ps, skew       138.4 to 157.8 ps, skew
                                   14.0 ps                       19.4 ps
   SLVT share                      19.04% of 94,834 cells        20.82% of 96,097 cells
   register fanout                 worst 30 sinks                worst 30 sinks
   stage fill                      89.5% to 94.5% of 667 ps      89.9% to 94.4% of 667 ps
   spares                          34 clusters, farthest site    42 clusters, farthest site
                                   18.83 um                      18.84 um
   hold buffers                    4,668, all by hold repair     4,724, all by hold repair
   scan shift                      17 chains, 18,926 flip-flops  17 chains, pass
   floorplan                       64.9% with the spares         64.7% with the spares
   abstract                        pass at SS and FF             pass at SS and FF
   ==============================  ============================  ============================

The product's project checks first ran while its hand-off views were being
written again, and the abstract check failed on the stale models; it passed
when run again on the new ones, as did the spare check after 4a8aa6d. The
derivative's also ran the port comparison, the delay-line pair test and the
LEF pin comparison, which passed.

Not run or left open
--------------------

* Runs 27 and 28 reached GDS but were judged on their synthesized netlists
  alone.
* Run 24's database was not kept, so its cell count and routing figures are
  not in the runs table.
* In simulation the register-reset synchronizer always takes two edges, so
  the repair's case of a reset that acts one edge later is shown by
  reasoning, not by a run (Drumheller-CRU verification, Register reset
  trials).
* The ID register still reads 0x43525502, release 1.5's, so software cannot
  tell release 1.8 from release 1.6 or 1.7. The locked workload case reads
  that value.
* As before: the SRAM views are typical only, so power, IR drop and the SRAM
  paths are estimates; crosstalk, electromigration, ATPG and dynamic IR drop
  were not analysed.
