Run 19: release 1.4, spare cells on the 1.5 GHz grade
=====================================================

Release 1.4 is release 1.3 with 34 clusters of spare cells in the layout, so
that a later change of function can be made in the metal layers alone. The
RTL, the testbench, the workload and the locked limits
(``signoff/cru_1g5.limits.toml``) are release 1.3's, and the LEF is byte for
byte release 1.3's. Run 19 is the release layout, synthesized and laid out
from commit e7874e4. Its routed DEF is byte for byte that of the first run of
the spare flow at ebfa1d7, since the commits between them change no input of
a layout stage.

Spares
------

The grid, the cluster mix and the reasons for both are in the floorplan
manual (doc/floorplan.rst, Spare cells). ``make check-spares`` on run 19
found every one of the 850 spares in its cluster, connected only to its
ties, the ungated clock, ``scan_en`` or its chain::

   reach: farthest site point (111.46, 147.96) um is 18.83 um from r3c3, limit 20.0 um (sampled at 0.5 um or finer, row edges and corners included)
   totals: 850 spares (68 flip-flops, 714 gates, 68 ties), 96.67 um2, 850 of 850 SLVT
   ok   spare cells

.. image:: ../doc/spares.png
   :width: 600
   :alt: spare-cell clusters of run 19 with a 20 um circle around each centre

.. table:: Cost of the spares (run 19)

   ==============================  ==========================================
   item                            figure
   ==============================  ==========================================
   cells                           850 (25 in each of 34 clusters)
   area                            96.7 um2, 0.30% of the core
   SLVT cells                      850 of the 17,480 SLVT cells (18.02% of
                                   96,997), limit 28%
   starting utilization            64.4% with the spares (64.1% without)
   power of the spares             0.154 mW on the workload run at TT
                                   (flip-flops' clock pins 0.145 mW, leakage
                                   of all spares 0.010 mW)
   clock tree's share              about 0.03 mW (the tree's 9.55 mW over
                                   its 18,921 register sinks, for 68)
   ==============================  ==========================================

The spare powers are the sum over the ``spare_*`` instances of the
sign-off's power report (``power/instances.tsv``). The tree's share is an
estimate, because the report charges the leaf nets to their buffers.

Setup at placement
------------------

The spares are fixed before the incremental global placement, so the
placer works around 34 small fixed blocks. The placement stage's own timing
(estimated parasitics, ideal clocks, SS):

.. table:: Placement stage without spares (run 18) and with them (run 19)

   =============================  =====================  =====================
   figure                         run 18                 run 19
   =============================  =====================  =====================
   worst setup, every path        +3.9 ps                -52.3 ps (one
                                                         endpoint)
   worst setup, logic paths       +3.9 ps                +3.3 ps
   hold at FF                     -6.6 ps                -9.1 ps
   placed cells                   87,982                 88,145
   cell area                      13,694.8 um2           13,757.4 um2
   SLVT share                     18.6%                  19.1%
   =============================  =====================  =====================

The one failing endpoint of run 19 at placement is ``read_east[63]``, whose
path out of bank 5 is bounded at 577 ps. Repair put an ``HB1xp67`` on it as
a rebuffer (141.2 ps), which run 18's placement also did on other nets. The
tree stage closed it (+8.1 ps at SS after the tree), and the routed layout
met setup. Hold is repaired after the tree in both runs.

Release 1.3 and release 1.4
---------------------------

Sign-off figures are from ``signoff run signoff/cru_1g5.toml --record`` on
run 19 (SIGNOFF PASS, 30 checks, commit 69eb9ca) and from release 1.3's
sign-off of run 18. Project-check figures are from ``make project-checks``
on each routed database. Slacks are worst by mode and corner.

.. table:: Release 1.3 (run 18) and release 1.4 (run 19)

   ==============================  ===================================  ===================================
   figure                          release 1.3                          release 1.4
   ==============================  ===================================  ===================================
   setup, func, SS                 +4.4 ps                              +10.5 ps, ``u_rotator.lane[1].``
                                                                        ``in_q_for_cosine_copy[2]`` to
                                                                        ``q_cosine[32]``
   setup, func, TT                 +157.8 ps                            +134.2 ps
   setup, func, FF                 +179.9 ps                            +161.2 ps, ``st_frame_error`` to
                                                                        its port
   setup, shift, SS                +395.5 ps                            +390.8 ps, ``u_cfg`` shadow to
                                                                        active pattern
   setup, shift, FF                +509.5 ps                            +513.9 ps
   hold, func and shift, SS        +27.9 ps                             +27.2 ps, scan shift into
                                                                        ``spare_s1_flop_0``
   hold, func and shift, TT        +18.0 ps                             +17.5 ps
   hold, func and shift, FF        +10.4 ps                             +10.4 ps, scan shift between
                                                                        rotator lane registers
   SRAM paths, SS setup (sign-off  +149.2 ps into, +134.2 ps out of     +141.0 ps into, +142.6 ps out of
   extraction)                     the macros                           the macros
   SRAM hold into a macro, FF      +17.7 ps                             +14.6 ps
   insertion delay, latest sink    212.1 ps SS, 138.5 ps FF             210.8 ps SS, 132.9 ps FF
   clock skew (sign-off)           15.2 ps                              15.8 ps
   port register skew              3.9 ps                               5.4 ps
   clock slew, worst               33.7 ps                              28.8 ps
   SLVT share                      17.5%                                18.0%
   static IR drop, VDD             0.68% (4.78 mV)                      0.55% (3.83 mV)
   power, workload run at TT       90.37 mW                             91.23 mW (goal at most 91.5 mW)
   flip-flops placed               18,853                               18,921 (68 spares)
   synthesized cells               84,544                               84,544
   placed cells                    94,936                               96,997
   cell area (standard cells)      14,191.7 um2                         14,461.6 um2
   utilization of the core         66.8%                                67.7%
   (sign-off's figure)
   starting utilization            64.1%                                64.4% (ceiling 67%)
   wire length                     352,602 um                           353,060 um
   routing, router's report        15.8% of tracks (M2 36.5%)           15.9% (M2 36.7%)
   routing, congestion map         54.5% of the core outside the        54.7% and 69.4%; 88.7% over the
                                   macros on average, 69.4% at the      macros
                                   90th percentile; 89.1% over the
                                   macros
   worst datapath fanout           30                                   30
   stage fill                      89.8 to 95.3% of 667 ps              88.4 to 94.6% of 667 ps
   DRC markers in unjudged rules   72,113                               71,903
   ==============================  ===================================  ===================================

Release 1.3's SRAM figures are those of the boundary check on the hand-off
extraction, which equal the sign-off's (SRAM paths below).

.. table:: Power by component (mW, workload run at TT)

   ===============  ===========  ===========
   component        release 1.3  release 1.4
   ===============  ===========  ===========
   clock tree       9.11         9.55
   SRAMs (ten)      32.27        32.26
   registers        32.10        32.52
   logic            16.89        16.90
   total            90.37        91.23
   leakage, in it   1.56         1.60
   ===============  ===========  ===========

Of the 0.87 mW added, 0.15 mW is the spare flip-flops' own clock pins and
about 0.03 mW the tree's share for them. The rest is the new layout's tree
(0.41 mW more for the same sinks) and registers (0.27 mW), which a new
placement and tree move by that much. The goal of 91.5 mW holds by
0.27 mW.

SRAM paths
----------

The boundary check now reads the hand-off extraction, which is the
sign-off's own (runs/run18_grade.rst, SRAM paths). On run 19::

   into SRAM, setup       141.0  floor 80.0  u_delay.write_bank[5]$_DFFE_PP_/QN -> u_delay.bank[5].u_sram.bank/ce_in
   out of SRAM, setup     142.6  floor 80.0  u_delay.bank[6].u_sram.bank/rd_out[10] -> u_delay.read_east[10]$_DFF_P_/D
   into SRAM, hold         14.6  floor 11.7  u_delay.write_east[61]$_DFF_P_/QN -> u_delay.bank[7].u_sram.bank/wd_in[61]

.. table:: Worst SRAM paths, boundary check and sign-off (slack in ps)

   ============================================  ======  ==========  ======================================
   path                                          corner  check       sign-off
   ============================================  ======  ==========  ======================================
   release 1.3, out of ``bank[5]`` to            SS      +134.2      +134.2
   ``read_east[30]``, setup
   release 1.3, ``write_bank[5]`` into           SS      +149.2      +149.2
   ``bank[5]``, setup
   release 1.3, ``write_east[56]`` into          FF      +17.7       +17.7
   ``bank[7]``, hold
   release 1.4, ``write_bank[5]`` into           SS      +141.0      +141.0
   ``bank[5]``, setup
   release 1.4, out of ``bank[6]`` to            SS      +142.6      not listed: the endpoint's worst path
   ``read_east[10]``, setup                                          is the read select (+134.5); the worst
                                                                     SRAM-started endpoint is +142.9
   release 1.4, ``write_east[61]`` into          FF      +14.6       +14.6
   ``bank[7]``, hold
   ============================================  ======  ==========  ======================================

The sign-off's endpoint table (``timing/func/SS/sta.tsv``) gives one path
for each endpoint, so an SRAM path that is not the worst at its endpoint
has no sign-off figure of its own. Release 1.3's sign-off figures are from
the check's session with the sign-off's SPEF, which matched the endpoint
table on the paths it lists. Hold into bank 7 fell from +17.7 to +14.6 ps,
3 ps over the floor.

The stage-fill report, the budget classes, the insertion check and the
faults ``far_result`` and ``far_tree_buffers`` read the finish stage's
parasitics in this run and have since moved onto the hand-off extraction. On
it run 19's stages fill 87.3 to 94.0% of 667 ps. The finish stage's
extraction carries 13% more capacitance in all, so its figures were the
harsher ones.

Congestion
----------

``make congestion-picture`` routes run 19's global-route DEF again and draws
doc/congestion_run19.png. Its colour is the usage over the capacity of
every track of M2 to M7, each direction summed over its layers, with the
tracks that blockages and the 25% layer adjustment withhold counted as used,
and the fuller direction shown. The router's report counts wires against the
tracks that the adjustment leaves. Both are given in the table above. An
empty gcell at the die's edge already reads 29% on the map.

.. image:: ../doc/congestion_run19.png
   :width: 480
   :alt: routing congestion of run 19 at global route

Rehearsal
---------

The metal-only ECO stage and its rehearsal on run 19's layout are recorded
in runs/rehearsal_14.rst. One gated register was cloned onto a spare
flip-flop of cluster ``r0c2`` with its next state and hold multiplexer built
from spare gates. The rehearsal's sign-off configuration
(``signoff/cru_1g5_rehearsal.toml``) passed frozen (0 cells added, moved or
resized, 12 nets rerouted, M8, V8 and M9 unchanged) and equivalence (18,937
of 18,937 register next states). Insertion delay and register skew did not
move. ``make rehearsal`` in the main build wrote a DEF byte for byte that of
the first rehearsal.

Sign-off runs
-------------

.. table:: Sign-off runs of release 1.4

   ===================================  ==============  ===========================================
   run                                  sources         result
   ===================================  ==============  ===========================================
   ``signoff run --record``             69eb9ca         SIGNOFF PASS, 30 checks, 1,182 s
   ``make signoff``, clean clone,       4bf8bf5         SIGNOFF PASS, 31 checks (record matched), 10
   empty ``build/``                                     faults that need no release, 3,917 s
   ``signoff run --release``, second    4bf8bf5         SIGNOFF PASS, 31 checks, 22 of 22 faults,
   clean clone, built by make synth,                    mutants 28 of 30 and 18 of 20 by the main
   finish, handoff and gate-bench                       bench alone, 2,155 s (build 1,238 s)
   CI (``.ci/run``, empty home), third  4bf8bf5         passed, 638 s
   clean clone
   ===================================  ==============  ===========================================

The three clones' routed DEFs are byte for byte run 19's. Commits after
4bf8bf5 change only documents and record these runs.

Not run on release 1.4: crosstalk, EM, ATPG and dynamic IR drop, as before.
DRC judged 74 of 368 windows. The ECO-gate estimate of the spare check rests
on the kit's wire RC and one gate type.
