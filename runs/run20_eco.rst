Run 20: release 1.5, a change of function in metal only
=======================================================

Release 1.5 is release 1.4's routed layout (run 19) with two changes of
function made in the metal layers alone: ``st_lock`` is cleared by three
consecutive forward innovations out of range instead of two, and the ID
register reads 0x43525502. Run 20 is the metal-only stage with the moves of
``eco/release_1_5.moves`` on run 19's routed database, which ``make
signoff`` rebuilds from the sources and checks by its sha256 (``make
base-check``)::

   base-check: build/layout/final.def is release 1.4's routed DEF (sha256 8d9c8248aaaa1575c592b1df5104c75c9f4a0fc7e92a49f7c880e61f3f67da0d)

The RTL, model, bench and case changes are ``eco/release_1_5.patch`` on a
copy of the sources (doc/verification.rst, Release 1.5's change). The patched
synthesis has 85,470 cells, one register more than release 1.4's in
``u_smoother``. Its netlist is used only for equivalence. The layout keeps
release 1.4's cells.

Timing before the choice of cluster
-----------------------------------

On run 19 at SS, with the hand-off parasitics (the sign-off's extraction),
the lock register's D input had +178.1 ps. Its worst path runs from
``u_smoother.innovation[2]`` through the 32-bit range compare, which ends at
the AO332 ``_122349_`` at 557.7 ps (351.3 ps after the launching clock), and
then through the AO21 ``_122350_`` and the AO32 ``_147507_``:

.. code-block:: text

     5    3.7   71.7  108.2  314.6 ^ u_smoother.innovation[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     2    1.9   41.3   66.7  557.7 ^ _122349_/Y (AO332x1_ASAP7_75t_R)
     1    0.5   15.4   31.0  588.7 ^ _122350_/Y (AO21x1_ASAP7_75t_R)
     1    0.7   23.0   37.0  625.7 ^ _147507_/Y (AO32x1_ASAP7_75t_R)
                             178.1   slack (MET)

The lock's next state in the netlist is
``run & (done & ~direct[11] & (lock | streak) & (lock & streak | in_range) | ~done & lock)``.
The three-outlier rule needs only the AO21's first product widened from
``lock & streak`` to ``lock & (streak | streak_before)``, where
``streak_before`` is the streak of the forward step before. The AO21's
second input moves from ``streak`` to a spare NAND2 of ``~streak`` and
``~streak_before``, which is fed from registers alone. No new gate follows
the range compare, so the compare's path keeps its cells.

``streak_before`` sits on a spare flip-flop on the ungated ``clk_core``,
with a hold multiplexer whose select is the work gate's enable and the
smoother's reset or end of a forward step, as the RTL register behind the
work gate loads. The select is one AOI21 on the inputs of the gate's own
enable NAND2 and on the smoother's hold term. Cluster r2c0 is the nearest to
the lock register (13.0 um from its centre; r2c1 is 15.0 um away) and holds
every cell of the change. The ID needs no register: bit 0 loses the index-0
term of its read multiplexer (a tie-low on one AO222 input) and bit 1 gains
it through a spare AND2 and OR2 in cluster r3c0, 7.9 to 12.1 um from the read
multiplexer. ``eco/release_1_5.moves`` gives the reason of every move.

.. table:: Spare cells in use

   ========  ============================  ==================================================
   cluster   cells                         function
   ========  ============================  ==================================================
   r2c0      ``flop_0`` (SDFHx1)           ``u_smoother.streak_before``
   r2c0      ``aoi21_0``, ``mux_inv_0``    hold multiplexer's select and its complement
   r2c0      ``nand2_0``, ``mux_0``        next state ``run & streak``, hold multiplexer
   r2c0      ``nand2_1``                   ``streak | streak_before`` into ``_122350_/A2``
   r3c0      ``and2_0``, ``or2_0``         index-0 term into ``_092230_/C`` (read bit 1)
   r3c0      ``tie_0``                     ``_092226_/B1`` (read bit 0)
   ========  ============================  ==================================================

Cluster r2c0 keeps 19 cells, one flip-flop with its hold multiplexer and
both tie cells among them, r3c0 keeps 22, both flip-flops and one tie cell
among them, and the other 32 clusters all 25 (doc/spares.png, ``make spare-map``).

Stage
-----

``make eco-layout`` ran the metal-only stage on a copy of run 19's routed
database in 59 s on 4 threads::

   metal_eco: 27 pin moves and 7 new nets from eco/release_1_5.moves
   metal_eco: 21 nets to route again
   metal_eco: 192848 cells, none added, removed, moved or resized
   metal_eco: 9 spares in use, 8 released from don't-touch

The detailed router ended with 0 violations. ``make metal-eco-wiring``
counts wires of the 21 touched nets alone, on V1 to M7, and none of any
other net or of the supply nets::

   nets rerouted: 21 touched, 0 untouched
   layers changed: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The touched nets are the seven new ones (``eco_*``), the eight inputs that
the spares take (``_018279_``, ``_018846_``, ``_020386_``, ``_020398_``,
``_020425_``, ``_052864_``, ``_066468_``, ``_069561_``), ``net3765``, the
spare flip-flop's output, and the four tie nets of the two clusters. No clock
net is among them. Two builds of the stage gave the same DEF byte for byte.

.. table:: Frozen table of the sign-off (start: run 19's routed DEF)

   =================  ======  =====================================================
   figure             value   bound
   =================  ======  =====================================================
   cells added        0       0
   cells removed      0       0
   cells resized      0       0
   cells moved        0       0
   nets rerouted      21      31 (the 21 touched nets and 10 for neighbours)
   base layers        same    kept
   pins, outline      same    kept
   M8, V8, M9         same    kept
   =================  ======  =====================================================

No net that the moves did not touch was routed again, so the margin of 10
was not used. ``make eco-compare-gds`` finds 12 of the GDS's 45 layers
changed, M2 to M7 and V1 to V6, and no base layer, M1, V7, M8, V8 or M9
(doc/integration.rst, Changes from release 1.4).

ECO paths
---------

``make eco-paths`` gives each spare's output net and worst path on the
hand-off parasitics (setup at SS, hold at FF).

.. table:: Paths through the spares in use

   ========================  ========  ===========  ==========  ==========  =====================================
   spare output              routed    to the load  setup, SS   hold, FF    endpoint
   ========================  ========  ===========  ==========  ==========  =====================================
   ``r2c0_aoi21_0/Y``        1.1 um    0.7 um       +176.7      +42.6       ``spare_r2c0_flop_0/D``
   ``r2c0_mux_inv_0/Y``      1.1 um    1.0 um       +176.8      +47.1       ``spare_r2c0_flop_0/D``
   ``r2c0_nand2_0/Y``        3.1 um    3.1 um       +266.5      +65.9       ``spare_r2c0_flop_0/D``
   ``r2c0_mux_0/Y``          2.9 um    2.7 um       +176.7      +22.2       ``spare_r2c0_flop_0/D``
   ``r2c0_flop_0/QN``        2.8 um    1.5 um       +432.9      +22.2       ``u_smoother.lock/D``, own D
   ``r2c0_nand2_1/Y``        19.5 um   19.6 um      +368.7      +43.1       ``u_smoother.lock/D``
   ``r3c0_and2_0/Y``         0.1 um    0.2 um       +9,557.9    +123.7      ``u_cfg.read_data[1]/D``
   ``r3c0_or2_0/Y``          9.6 um    9.5 um       +9,394.0    +116.4      ``u_cfg.read_data[1]/D``
   ========================  ========  ===========  ==========  ==========  =====================================

The flip-flop's select path starts at the work gate's enable logic, which
reaches the gate's own pin with +93.1 ps at SS; through the AOI21 and the
hold multiplexer it reaches the spare flip-flop with +176.7 ps, because the
flip-flop's clock comes later than the gate's. The lock register's D input
keeps its worst path through the range compare, +178.3 ps at SS (+178.1 ps
in run 19), and its hold at FF is +43.1 ps (+59.7 ps in run 19).

The spare check's estimate for a gate at the grid's farthest point is 87.2
ps at SS: a NAND2 with two legs of 28.5 um Manhattan and a driver of the same
size. The one long leg of the change measures below it. ``streak``'s QN now
drives 17.6 um to the cluster and took 31.1 ps more (119.5 against 88.4
ps), the NAND2 with its 19.5 um routed output took 43.5 ps, and the AO21
6.7 ps more from the slower input. The path through the spare therefore
costs 81.3 ps over legs of 17.6 and 19.6 um Manhattan, against the estimate
of 87.2 ps over two of 28.5 um. This is the first measured figure of slack
against distance to a cluster, and it rests on one path.

Clock tree
----------

No clock net was touched. ``make check-insertion`` on the hand-off
parasitics of run 19 and of run 20 gives the same figures: insertion delay
210.7 ps at SS and 133.4 ps at FF, register skew 17.5 ps at SS and 17.0 ps
at FF, within the 380 ps limit.

Equivalence
-----------

The sign-off's equivalence check compares the changed layout's netlist with
the patched synthesis register by register and passed (6 of 6 items, every
compare point proved), and its RTL check compares it with the patched RTL
(7 of 7 items; 2,104 of 57,477 points rest on 20,000 random cycles, the
lanes' distance arithmetic as in release 1.4). The project's own proof is in
two steps: ``make eco-equiv-synth`` proves the patched synthesis equal to the
patched RTL, and ``make eco-equiv-final`` proves the changed netlist equal to
the patched synthesis, with ``spare_r2c0_flop_0`` named
``u_smoother.streak_before`` as the moves file states. Both are EQUIVALENT.
A direct proof of the changed netlist against the patched RTL ended without
an answer (exit 2) in six attempts with either synthesis's hints, with and
without the renaming and with clock gates taken as enables, because each
set of hints names the nets of the other netlist.

Sign-off
--------

``signoff run signoff/cru_1g5_eco.toml --record`` on commit c28147d gave
SIGNOFF PASS with 31 checks in about 25 minutes and wrote the
``cru_1g5_eco`` rows of ``runs/signoff.csv``. The configuration includes the
locked limits of the grade (``signoff/cru_1g5.limits.toml``), runs every
check, and adds the goals of the frozen table, the power goal and the LEF
against release 1.4's.

.. table:: Sign-off figures of release 1.4 (run 19) and release 1.5 (run 20)

   ==================================  ==============  ==============
   figure                              1.4             1.5
   ==================================  ==============  ==============
   setup, func, SS                     +10.5 ps        +10.5 ps
   setup, shift, SS                    +390.8 ps       +390.1 ps
   hold, FF                            +10.4 ps        +10.4 ps
   timed endpoints                     77,244          77,246
   power, workload at TT               91.231 mW       91.231 mW
   static IR drop, VDD                 0.55%           0.55% (3.83 mV)
   wire length                         353,060 um      353,239 um
   DRC markers in unjudged rules       71,903          71,913
   coverage, lines and branches        99.6%, 99.6%    99.4%, 99.4%
   mutants, main bench (default)       28/30, 18/20    28/30, 18/20
   ==================================  ==============  ==============

Coverage is measured on the opened testbench, whose new cases and the
patched RTL differ from release 1.4's locked one. The two new endpoints are
the spare flip-flop's D input and its output's load. Every project check
passed on run 20's database and its hand-off: SLVT share, fanout (worst 30
sinks), spares, stage fill (87.3 to 94.0% of 667 ps), insertion delay,
scan shift through all 17 chains, abstract views at both corners, SRAM
margins (+141.0 ps into and +142.6 ps out of the macros at SS, +14.6 ps
hold into bank 7 at FF), the floorplan's chain and utilization rules, the
four-state run on the copy and the mask layers.

.. table:: Sign-off runs of release 1.5

   ===================================  ==============  ===========================================
   run                                  sources         result
   ===================================  ==============  ===========================================
   ``signoff run --record``             c28147d         SIGNOFF PASS, 31 checks, about 25 minutes
   ``make signoff``, clean clone,       5824929         SIGNOFF PASS, 32 checks (record matched), 11
   empty ``build/``                                     faults that need no release, every project
                                                        check passed, 3,807 s
   ``signoff run --release``, second    5824929         SIGNOFF PASS, 32 checks, 28 of 28 faults,
   clean clone, built by make synth,                    mutants 28 of 30 and 18 of 20 by the main
   finish, eco-synth, eco-layout,                       bench alone, 2,162 s (build 1,212 s)
   eco-handoff and the gate bench
   CI (``.ci/run``, empty home), third  5824929         passed, 766 s
   clean clone
   ===================================  ==============  ===========================================

The three clones' routed DEFs of release 1.4 have the sha256 that ``make
base-check`` holds, and their routed DEFs of release 1.5 are byte for byte
run 20's. Commits after 5824929 change only documents, which record these
runs, and release 1.4's configuration, whose committed views now come from
``views/release_1.4/``.

Mutants of release 1.5
----------------------

The four draws of doc/verification.rst ran again on release 1.5's
configuration, on the patched copy, at commit bef19ff:

.. table:: Mutants caught by the main bench alone, release 1.5

   =======  ===========  ========
   seed     all modules  control
   =======  ===========  ========
   default  28 of 30     18 of 20
   7        28 of 30     18 of 20
   13       28 of 30     20 of 20
   21       27 of 30     19 of 20
   =======  ===========  ========

They equal release 1.4's draws. The survivors are those of release 1.4's
table, the patched lines moved by one.

Not run or left open
--------------------

The hold buffer that repair at placement put on a bounded macro path as a
setup rebuffer in run 19 (review row H1) stays in release 1.5, whose cells
are release 1.4's; it is open for the next new layout. Crosstalk, EM, ATPG
and dynamic IR drop were not analysed, as before, and DRC judged 74 of 368
windows. The estimate of slack against distance rests on one long leg.
