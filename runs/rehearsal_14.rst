Rehearsal 14: a gated register cloned onto spare cells
======================================================

The metal-only ECO stage reconnects pins of the routed layout onto the spare
cells and ties that the placement step leaves in 34 clusters, and routes the
changed nets again. No cell is added, removed, moved or resized, fill
included, so the base layers of the start layout are kept and only metal and
via masks change. This rehearsal ran the stage on the routed layout of commit
ebfa1d7 (``build/layout``, 96,997 placed cells without fill) with a change
that keeps the function: one register behind a clock gate was cloned onto a
spare flip-flop, its next-state logic was built again from spare gates of the
same cluster, and part of its load was moved to the clone.

Stage
-----

``make metal-eco METAL_ECO_MOVES=FILE`` writes nothing into the start
folder. It opens ``final.odb`` of ``METAL_ECO_START`` (``build/layout`` by
default) and writes a complete layout folder into ``METAL_ECO_DIR``
(``build/metal_eco`` by default): database and DEF, both netlists, SDC,
parasitics of both corners, the GDS streamed from the new DEF, and the scan
chain list, which no move changes. The layout sessions run on 4 threads.

The moves file holds one move a line: instance, pin and net. Names are
written as synthesis writes them.

.. table:: Net field of a move

   ==================  ===========================================================
   form                meaning
   ==================  ===========================================================
   ``_050771_``        a net of the database, from synthesis or the spare plan
   ``+eco_clone_d``    a new net, made once, named without ``+`` afterwards
   ``@INST/PIN``       the net on that pin in the start database
   ``-``               the pin is left open
   ==================  ===========================================================

The ``@`` form reaches nets that the layout names, such as the scan net on a
spare flip-flop's output, so that a moves file names only synthesized nets,
spare cells and pins, and still applies to a layout rebuilt from the same
synthesized netlist. A pin is put back onto a tie by naming the tie's net
(``spare_r0c2_tie_0_net``). Every name is checked before the first edit.
Spare gates and tie nets are don't-touch, which refuses a new connection, so
the stage clears the attribute for each edit and sets it again.

The edits are made between ``global_route -start_incremental`` and
``-end_incremental``, after the wires of every touched net have been
destroyed. Detailed routing then runs with the layers and options of the
route stage, followed by ``check_antennas``. Should the router stop with
DRT-1231 (a pin without an access point), the wire of the net on that pin is
destroyed too and routing runs again, at most three times. The stage
compares every cell's master, place, orientation and status with the start
and fails on any difference.

The router reroutes the touched nets on M2 to M7 and may move wires of
neighbouring nets and clock trunks on those layers. The stage therefore holds
the base layers and the supply layers M8 and M9 with their via V8, not the
signal layers. ``make metal-eco-wiring`` counts the routed segments, patches
and vias of each layer in both DEFs, split into touched nets, other nets and
supply nets.

Change
------

``eco/clone_moves.py`` reads the synthesized netlist and the routed DEF and
looks for a register clocked by an ICG whose next state is two or three
simple gates from registers and ports, whose output has at least two loads,
and whose nets all exist in the layout. It takes the nearest such pair of
register and cluster, leaving out the four corner clusters of the grid
(``make rehearsal-moves``)::

   clone_moves: register u_coarse.lane[1].in_i_for_cosine[7]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L), clock gate output_gate[10].u_gate.gate, enable _050771_
   clone_moves: cluster r0c2, 3.7 um from the register (Manhattan, cell origins)
   clone_moves: _101095_ (AND2x2_ASAP7_75t_R) as spare_r0c2_and2_0
   clone_moves: _130452_ (NOR2x1_ASAP7_75t_R) as spare_r0c2_or2_0 inverted
   clone_moves: 2 cone gates, leaves _003514_ _003578_ _006761_
   clone_moves: 1 of 2 loads of _006631_ moved to spare_r0c2_flop_0/QN

The register's next state is ``NOR2(_006761_, AND2(_003514_, _003578_))``,
from the outputs of ``coarse_valid[4]``, ``u_delay.read_west[39]`` and
``u_delay.read_east[39]``. The spare flip-flop has only QN and sits on the
ungated clock, so its D input takes the hold mux ``D = !(ENA & next_n |
!ENA & QN)``, which is ``ENA ? next : state``. The OR2 gives the inverted
next state for the mux.

.. table:: Cells of the clone (cluster r0c2)

   ========================  =====================  =============================================
   cell                      master                 use
   ========================  =====================  =============================================
   ``spare_r0c2_and2_0``     AND2x2_ASAP7_75t_SL    copy of ``_101095_``
   ``spare_r0c2_or2_0``      OR2x2_ASAP7_75t_SL     inverse of ``_130452_`` (``eco_clone_1``)
   ``spare_r0c2_mux_inv_0``  INVx1_ASAP7_75t_SL     enable ``_050771_`` inverted
   ``spare_r0c2_mux_0``      AOI22x1_ASAP7_75t_SL   hold mux (``eco_clone_d``)
   ``spare_r0c2_flop_0``     SDFHx1_ASAP7_75t_SL    the clone
   ========================  =====================  =============================================

The register stands at (65.340, 55.890) um and the clone at
(67.932, 56.970) um, 3.7 um apart (Manhattan, cell origins). The centre of
cluster r0c2 in the spare plan is at (70.47, 57.0) um, 6.2 um from the
register. The cluster is in the lowest grid row, two columns from the corner.

Of the two loads of the register's QN net (``_006631_``), the inverter
``_121027_`` (pin A) was moved to the clone's QN. The XNOR2 ``_130124_``
stays on the register. The clone's SI and QN stay on scan chain 4, so its QN
drives the next flip-flop's SI, its own hold mux and ``_121027_``. The 15
moves and 4 new nets touched 12 nets.

Results
-------

The stage ran in 56 s of wall time (``make rehearsal``). Loading, edits and
incremental global routing took 6 s, detailed routing and the antenna check
1 s with 0 violations, writing the database, netlists and parasitics 4 s,
and the GDS 43 s. No DRT-1231 occurred, so the retry path did not run. A
second run of the stage from the same files wrote a byte-identical DEF and
netlist.

::

   metal_eco: 15 pin moves and 4 new nets from eco/rehearsal.moves
   metal_eco: 12 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   metal_eco: 192848 cells, none added, removed, moved or resized

The sign-off command's frozen check against ``build/layout/final.def``
passed every item with 0 changes (base_layers, pins, outline, ports, and
layers M8, V8 and M9) and gave these figures: 0 cells added, 0 removed, 0
resized, 0 moved, 12 nets rerouted. Its equivalence check against
``build/synth/cru.v`` passed all six items, with 18,937 of 18,937 register
next states proved and ``scan_en`` held at 0, so the clone was proved as a
copy of the gated register. Each check took 103 s.

The wiring comparison found changes on V1 to M7 only, all of them on the 12
touched nets. No other signal or clock net and no supply shape changed. The
counts are elements (segments, patches and vias) of all nets.

.. table:: Wiring per layer, base layout and rehearsal

   =====  =========  =========  ====================  ================
   layer  base       rehearsal  touched nets (-/+)    other nets (-/+)
   =====  =========  =========  ====================  ================
   M1     541        541        0 / 0                 0 / 0
   V1     289,806    289,810    39 / 43               0 / 0
   M2     349,310    349,320    55 / 65               0 / 0
   V2     372,920    372,932    30 / 42               0 / 0
   M3     279,418    279,430    30 / 42               0 / 0
   V3     94,010     94,024     11 / 25               0 / 0
   M4     61,053     61,067     9 / 23                0 / 0
   V4     39,543     39,553     3 / 13                0 / 0
   M5     23,510     23,530     5 / 25                0 / 0
   V5     9,962      9,971      2 / 11                0 / 0
   M6     5,919      5,927      1 / 9                 0 / 0
   V6     4,769      4,776      0 / 7                 0 / 0
   M7     1,529      1,533      0 / 4                 0 / 0
   V7     1,094      1,094      0 / 0                 0 / 0
   M8     27         27         0 / 0                 0 / 0
   V8     554        554        0 / 0                 0 / 0
   M9     41         41         0 / 0                 0 / 0
   =====  =========  =========  ====================  ================

Timing
------

The sign-off timing (``--only timing``) passed on both layouts with the same
worst figures: setup 10.5 ps (func, SS) and hold 10.4 ps (func, FF), in
533 s on the rehearsal and 561 s on the base layout. The
rehearsal has 77,246 timed endpoints against 77,244, the clone's D input
among the two new ones. The worst paths are elsewhere in the block and do not
involve the change.

The slacks of the register and its clone were taken from OpenROAD with the
functional-mode constraints and the parasitics that each sign-off run
extracted (``scripts/register_timing.tcl``). Its D-pin figures match the
sign-off timer's endpoint table to 0.1 ps.

.. table:: Slack of the cloned register (ps), setup at SS and hold at FF

   ==========================  ========  ==========  ==========  =============  =============
   register, layout            distance  D setup SS  D hold FF   QN setup SS    QN hold FF
   ==========================  ========  ==========  ==========  =============  =============
   original, base              n/a       389.2       35.9        55.4           18.2
   original, rehearsal         n/a       357.5       41.7        60.3           16.8
   clone, rehearsal            3.7 um    361.2       25.4        56.4           25.4
   ==========================  ========  ==========  ==========  =============  =============

The QN columns are the worst paths through the output. The clone's setup
path at D starts at ``output_enable[10]$_DFF_P_`` and runs through the
enable ``_050771_``, its spare inverter and the AOI22. Its hold path at D is
its own QN through the AOI22, 25.4 ps at FF. The original register lost
31.7 ps of setup at D. Its worst path there starts at
``u_delay.read_east[39]$_DFF_P_``, whose output net ``_003578_`` now also
drives the spare AND2. At 3.7 um the clone's D slack is within 4 ps of the
register's own in the same layout, and one clone gives no trend against
distance. The stage's own report (``reports/metal_eco_timing.txt``, with the
layout tool's extraction) gives the clone 359.0 ps and 25.6 ps at D, close to
the figures above. Before a clone is taken from a cluster farther away, its D setup
margin (361 ps here) and the leaf nets' extra load must be timed again.

Insertion delay
---------------

``make check-insertion`` passed on both layouts with the same figures in
every mode and corner, because no clock net was rerouted. The spread over all
sinks includes the 25 clock gates and 10 macros, which the tree reaches
early.

.. table:: clk_core insertion delay, base layout and rehearsal (identical)

   ======  ========  =============  =================  =============  ========
   corner  latest    earliest sink  earliest register  register skew  mean
   ======  ========  =============  =================  =============  ========
   SS      210.8 ps  60.6 ps        193.7 ps           17.1 ps        201.9 ps
   FF      132.9 ps  36.4 ps        116.8 ps           16.0 ps        123.8 ps
   ======  ========  =============  =================  =============  ========

Shift mode gave the same figures as functional mode. The limit is 380 ps.

Fault
-----

A copy of the moves with the mux's enable inputs swapped (A1 on the inverted
enable, B1 on the enable) was run through the same stage into
``build/rehearsal_fault`` and checked for equivalence alone. The check failed
as it must::

   FAIL  equiv        5 of 6 items passed, 100 s
           fail registers: 17 of 18912 registers' next states differ from the synthesised netlist: u_coarse.lane[1].i_cosine[10], ...
           note: 1 registers of the final netlist have no partner: spare_r0c2_flop_0

Layout checks
-------------

The sign-off's structure, routing, DRC and LVS checks passed on the
rehearsal (``--only structure,routing,antenna,drc,lvs``), and antenna is not
applicable to the kit. Structure found no undriven net and no net with
fighting drivers, routing found 0 opens in 103,285 signal nets, 0 shorts and
0 violations, and the GDS held every wire, via and pin of the database. The
DRC deck judged its default sample of 74 of the die's 368 windows with no
marker in a judged rule (71,909 markers in 13 rules that stock blocks break
too). ``make scan-shift`` passed on the rehearsal, with the clone at
position 531 of chain 4 and every chain shifting as ``scan_chains.txt``
records.

Not run
-------

* Bench, gate simulation, coverage, mutants, the RTL check, crossings,
  placement, grid, power and IR drop were not run on the rehearsal.
* Whether the DRC sample held the window of the change was not checked.
* The moves file was not applied to a layout rebuilt from the same
  synthesized netlist, so its portability rests on the names it uses.
* The DRT-1231 retry was not exercised, because the router found an access
  point for every pin.
* The equivalence check compares functional mode only (``scan_en`` at 0).

Commands
--------

Base layout: commit ebfa1d7's ``build/layout``. Rehearsal files: this
record's commit. Sign-off runs must not overlap (``pgrep -af "signoff run"``)::

   make rehearsal-moves          # eco/rehearsal.moves from the netlist and the routed DEF
   make rehearsal                # build/rehearsal, 56 s
   make metal-eco-wiring METAL_ECO_DIR=build/rehearsal
   signoff run signoff/cru_1g5_rehearsal.toml --only frozen,equiv --out /var/cache/cru-wt-eco/so_rehearsal
   signoff run signoff/cru_1g5_rehearsal.toml --only timing --out /var/cache/cru-wt-eco/so_rehearsal_timing
   signoff run signoff/cru_1g5.toml --only timing --out /var/cache/cru-wt-eco/so_base_timing
   make check-insertion CHECKS_DIR=build/checks_base LAYOUT_DIR=build/layout
   make check-insertion CHECKS_DIR=build/checks_rehearsal LAYOUT_DIR=build/rehearsal
   SCAN_DIR=build/checks_rehearsal/scan_shift make scan-shift LAYOUT_DIR=build/rehearsal
   signoff run signoff/cru_1g5_rehearsal.toml --only structure,routing,antenna,drc,lvs \
       --out /var/cache/cru-wt-eco/so_rehearsal_layout

Register slacks, for each corner (``slow`` with ``SS.spef``, ``fast`` with
``FF.spef``), and the same on ``build/layout/final.def`` with the base run's
parasitics::

   CHECK_DEF=build/rehearsal/final.def TIMING_CORNER=slow \
       TIMING_SPEF=/var/cache/cru-wt-eco/so_rehearsal_timing/parasitics/SS.spef \
       TIMING_REGISTERS='u_coarse.lane[1].in_i_for_cosine[7]$_DFF_P_ spare_r0c2_flop_0' \
       openroad -threads 1 -exit -no_splash scripts/register_timing.tcl

The fault::

   mkdir -p build/fault_moves
   sed -e 's/^spare_r0c2_mux_0 A1 _050771_/spare_r0c2_mux_0 A1 eco_clone_enable_n/' \
       -e 's/^spare_r0c2_mux_0 B1 eco_clone_enable_n/spare_r0c2_mux_0 B1 _050771_/' \
       eco/rehearsal.moves > build/fault_moves/hold_mux_swapped.moves
   make metal-eco METAL_ECO_MOVES=build/fault_moves/hold_mux_swapped.moves METAL_ECO_DIR=build/rehearsal_fault
   sed -e 's|build/rehearsal/|build/rehearsal_fault/|' signoff/cru_1g5_rehearsal.toml \
       > build/fault_moves/cru_1g5_hold_mux_swapped.toml
   signoff run build/fault_moves/cru_1g5_hold_mux_swapped.toml --only equiv --out /var/cache/cru-wt-eco/so_rehearsal_fault
