Floorplan and clocking
======================

The block is one rectangle with the SRAM row along its south edge and the
logic above it, flowing west to east from the equalizer pins to the demapper
pins. The scripts in ``flow/`` find every object by query (macros by master,
pins by prefix, registers by clock), so the floorplan follows the netlist.
The figures below are those that ``flow/floorplan.tcl`` printed for the
netlist at ``TEST_PHASES`` = 20 frozen at RTL freeze (run 5 in runs/).

Outline
-------

The core is sized from the synthesized cell area, the growth of the scan
flip-flops that replace the plain ones after the floorplan, and the macros,
at 63% starting utilization and an aspect ratio of 3:2.

.. table:: Outline derivation

   ==================================  ==============
   item                                area (um2)
   ==================================  ==============
   synthesized standard cells          11,706.5
   scan flip-flops over plain ones     1,333.9
   10 macros of 16.72 x 42.00 um       7,022.4
   total                               20,062.7
   core at 63%                         31,845.6
   core after snapping, 218.592 x      31,870.7
   145.800 um (1.499:1)
   ==================================  ==============

The die adds a margin of 2.16 um on every side (222.912 x 150.120 um,
33,463 um2). The outline is fixed at RTL freeze. Every later release keeps it, so added
registers and sizing raise the starting utilization. The floorplan check
allows up to 67%, about 1,270 um2 over release 1.2's 62.95%. The 1.5 GHz grade
(release 1.3) starts at 64.0% (the floorplan stage's own figure of the
synthesized netlist with its scan growth and the macros). The floorplan
check counts the spare cells of release 1.4 as well, which start at 64.4%.

SRAM row
--------

The ten ``fakeram_256x64`` macros stand in one row flush with the core's
south-west corner. Every macro has its pins on its west edge on M4, so the
macros face each other in pairs, the first of a pair mirrored (MY) and the
second unmirrored (R0), with a 4.0 um pin channel between them. Pairs stand
back to back, 0.072 um apart, because abutting macros break the M4 wide-metal
spacing rule. The row is 10 x 16.72 + 5 x 4.0 + 4 x 0.072 = 187.49 um long.

A row of standard cells narrower than 14 um beside a macro gets no tap, so
every channel and every gap between pairs is a hard placement blockage. The
strip east of the row is 218.59 - 187.49 = 31.10 um wide and keeps its taps.
Had the core been narrower than the row plus 14 um, the script would fold the
row into two rows of five from the same corner.

In release 1.3 each half of the row (banks 0 to 4 and 5 to 9) has its own
read register and write register (doc/plan.rst, Delay line). In run 13 the
read registers stand just above their own halves (x 53 to 112 um and 88 to
194 um), so the read select of a half spans five macros. Both write registers
stand above the west end of the row (x 12 to 64 um), between the port
registers at the west pins and the macros, and reach their banks' data pins
through buffer trees. The flow bounds every path into and out of a macro
90 ps under the period, and the boundary check holds them to +80 ps at SS.

The macro inputs need about 50 ps of hold at every corner, about five delay
buffers an input at the fast corner. A band of 2.97 um above the row is held
at 50% placement density for them (740 inputs x 5 buffers x 0.0729 um2 =
269.7 um2).

Pins
----

.. table:: Pin placement

   ==========  ==============================================  =========
   edge        ports                                           layer
   ==========  ==============================================  =========
   west        ``eq_*``                                        M4
   east        ``dm_*``                                        M4
   north       ``clk_core`` (middle of the edge), ``cfg_*``,   M5
               ``st_*``, ``scan_*``, ``rst_core_n``,
               ``cfg_clk``, ``rst_cfg_n``
   ==========  ==============================================  =========

Power grid
----------

Signals route on M2 to M7, within the M1 to M7 of the specification. Power
uses M1 and M2 rails under the rows, straps on M5 (0.12 um), M6 (0.288 um) and
M7 (0.544 um) at a pitch of 5.4 um, and M8 and M9 straps of 1.6 um at a pitch
of 10.8 um, which are the block's supply pins. The SRAMs' M4 supply pins are
reached from the M5 straps that cross them. The M6 to M7 and M8 to M9 vias use
cut pitches of 0.078 and 0.114 um, because the default arrays break the via
spacing rules. Static IR drop is judged by the sign-off command with 2.5 mW
for each SRAM, fed from the top straps.

Clock tree
----------

``clk_core`` enters at the middle of the north edge. The tree builder buffers
it with LVT buffers on M5 wiring down to the sinks, with the skew bounded at
30 ps, and its leaves aim at a slew of 50 ps at the register clock pins
(``clock_leaf_slew``), where the libraries' own pace gave 37 to 42 ps and
16% to 51% more tree buffers (run 23's trials, runs 24 and 25). The clock
gates stand at lane-group level: one gate for each of the ten
lane groups (two test phases each, lanes and windows), one for the spine
(symbol pipeline, coarse derotation, select and slip), one for the rotator and
one for the pilot estimator. Release 1.2 adds a gate for the frame records,
one for the smoother and one in front of each SRAM's clock pin. Each bank
gate is a sink of the register tree and drives its macro through one buffer,
so the macros are not balanced on a tree of their own. The insertion delay cap of
380 ps is the tree's main constraint. ``cfg_clk`` gets its own small tree.

The counts below come from the routed netlist of run 9 (release 1.2,
``build/layout/cru_final.v``), tracing each gate's ``GCLK`` through the tree
buffers to register and macro clock pins. The shares are of all 18,309
flip-flops.

.. table:: Clock gates and the registers behind them (routed netlist, run 9)

   ================================  ================================================  ==========  =======  ===========
   gate instance                     registers behind it                               flip-flops  share    tree
                                                                                                            buffers
   ================================  ================================================  ==========  =======  ===========
   ``output_gate[g].u_gate``,        lane group ``g``: ``u_window`` (832),             1,016 each  5.55%    27 to 58
   ``g`` = 0 to 9                    ``u_lane_early`` (92) and ``u_lane_late`` (92)                each
                                     of test phases ``2g`` and ``2g + 1``
   ``output_gate[10].u_gate``        spine: ``symbol_line`` (1,280), ``u_coarse``      2,905       15.87%   120
                                     (876), ``u_select`` (326), ``coarse_line``
                                     (320), ``u_slip`` (103)
   ``output_gate[11].u_gate``        ``u_rotator``                                     1,346       7.35%    73
   ``u_pilot_gate``                  ``u_pilot``                                       362         1.98%    10
   ``u_record_gate``                 frame records and measurement gain of             908         4.96%    26
                                     ``u_input``
   ``u_work_gate``                   ``u_smoother`` but its interval counter           1,152       6.29%    73
   ``u_delay.bank[b].u_bank_gate``,  the clock pin of SRAM ``b``                       0           0        1 each
   ``b`` = 0 to 9
   all 25 gates                                                                        16,833      91.94%
   ungated ``clk_core``              port registers, record lengths and valid bits,    1,258       6.87%
                                     read-side framing of ``u_input``, core side of
                                     ``u_cfg``, ``u_delay``, ``u_interp``, the
                                     smoother's interval counter, control pipeline,
                                     output registers, gate enables, ``u_core_sync``
   ``cfg_clk``                       register side of ``u_cfg`` (216),                 218         1.19%
                                     ``u_cfg_sync`` (2)
   ================================  ================================================  ==========  =======  ===========

The ten lane groups hold 55.5% of the flip-flops, so the output-side gates
together stop 78.8% of them between frames. Releases 1.0 and 1.1 took the
SRAM clock pins off the net before the tree was built and hung them on
ungated leaves afterwards. The clock stage still does that for a macro that
has no gate of its own.

Scan
----

After the floorplan every flip-flop is swapped for the scan flip-flop of the
same drive and threshold voltage. After the first global placement the
``clk_core`` registers are cut into 16 columns from west to east, each column
is ordered down its west half and up its east half, and each becomes one
chain. The 218 ``cfg_clk`` registers form chain 16. No chain ends on a
synchronizer's first stage. Each chain ends on the scan output gate of its
port, which holds the output at 0 while ``scan_en`` is low. The chain list is
written to ``build/layout/scan_chains.txt``.

Spare cells
-----------

From release 1.4 the layout holds 34 clusters of spare cells, so that a later
change of function can be made in the metal layers alone. From release 1.6
the clusters are placed before the first global placement, so that the
placer leaves them room and moves no logic aside for them (release 1.4 and
1.5 placed them after it), and are fixed from then on (``flow/spares.tcl``, settings in
``flow/config.tcl``). A cluster centre must lie within 20 um, in a straight
line, of every standard-cell site, the band above the SRAM row, the core's
edges and the strip east of the row included. No cluster sits on a macro, a
channel or the hold band.

.. table:: Cluster grid (die coordinates)

   ===========================  ==============================================
   clusters                     centres
   ===========================  ==============================================
   ``r0c0`` to ``r3c7``         x = 15.822 + 27.324 k um (k = 0 to 7),
                                y = 57.0, 83.0, 109.0 and 135.0 um
   ``s0``, ``s1``               x = 205.244 um (middle of the strip),
                                y = 12.66 and 33.66 um (a quarter and three
                                quarters of the macro height)
   ===========================  ==============================================

The eight columns split the core width of 218.592 um evenly, 27.324 um apart,
so a point midway between two columns is 13.662 um from each. That leaves at
most 14.6 um upward or downward within the 20 um reach. The lowest row is
12.84 um above the top of the SRAM row (y 44.16 um) and the top row 12.96 um
below the core's top edge (y 147.96 um), and the rows stand 26.0 um apart, so
the farthest point of the logic area is about 18.9 um from a centre. An
evenly spread 8 x 4 grid over the 100.8 um of logic above the hold band
would put its lowest row at y 59.7 um and leave the band above the SRAM row
20.7 um away. The strip (31.016 x 42.0 um) is out of reach of the grid, which
is why it has two clusters of its own, whose farthest corners are 18.7 um
away. ``make check-spares`` measures the largest distance on the routed
database.

Every cluster holds the same 25 cells, all SLVT. A threshold voltage is
fixed in the base layers, and an ECO lands on stages that are 90 to 95% full,
so the fastest flavour is chosen. The mix starts from two flip-flops and a
hold multiplexer for each, plus one or two of each common gate. Release 1.1's
functional ECO rebuilt the next state of one register from 39 cells, among
them 14 inverters and 8 AND gates of four or five inputs, so the cluster has
two more inverters than the first mix and one AND4. The gates are sized x1 or
x2, and the inverters and buffers come in two sizes, since nothing smaller
than x1 may be used (``*xp*`` and ``*x1p*`` are on the flow's don't-use list).

The stage depth bounds what one cluster can do. The worst stage of release
1.4 at SS holds 19 cells between its registers, 13 to 71 ps each, and a stage
that is 90 to 95% full leaves 30 to 65 ps. A spare gate beside its logic
costs about 20 to 35 ps, but one at the grid's
farthest point costs about 87 ps with its wire (doc/integration.rst, Spare
cells), more than a full stage has left. A change on a full stage is
therefore built on a spare flip-flop near the logic that it feeds, with its
cone rebuilt in the same cluster, as release 1.1's ECO rebuilt a whole
next state, rather than by inserting gates into a path in place.

.. table:: Contents of one cluster

   ================  =====  ==================  ============================================
   role              count  cell                use
   ================  =====  ==================  ============================================
   ``flop``          2      ``SDFHx1``          ECO register, the chains' scan flip-flop
   ``mux``           2      ``AOI22x1``         hold multiplexer of a register that stands
                                                in for a gated one
   ``mux_inv``       2      ``INVx1``           the enable's complement for that multiplexer
   ``inv``           2      ``INVx1``           logic
   ``inv_wide``      2      ``INVx4``           logic, a long wire or a larger load
   ``buf``           1      ``BUFx2``           repeater
   ``buf_wide``      1      ``BUFx4``           repeater for a long wire
   ``nand2``         2      ``NAND2x1``         logic
   ``nor2``          2      ``NOR2x1``          logic
   ``and2``          1      ``AND2x2``          logic
   ``or2``           1      ``OR2x2``           logic
   ``xor2``          1      ``XOR2x1``          logic, counters and parity
   ``xnor2``         1      ``XNOR2x1``         logic, compares
   ``aoi21``         1      ``AOI21x1``         logic
   ``oai21``         1      ``OAI21x1``         logic
   ``and4``          1      ``AND4x1``          wide AND of a range compare
   ``tie``           2      ``TIELOx1``         inputs of the cluster, at most 24 each
   ================  =====  ==================  ============================================

A cluster is 10.53 um of cells in two rows (2.84 um2), and the 34 clusters
add 850 cells and 96.7 um2. Every input is tied low through the cluster's own
tie cells, and every gate output is open. Gates and ties are don't-touch, so
repair, the tree builder and routing leave them alone.

The spare flip-flops are ordinary sinks of the ungated ``clk_core`` tree,
with ``SE`` on ``scan_en`` and ``D`` tied. They are fixed in their clusters
but not don't-touch, because the tree builder stops on a don't-touch sink.
Since they exist before the chains are stitched, they join the chains by
location like every other register and are shift-tested, so an ECO register
built on one keeps full scan. About 92% of the flip-flops sit behind the 25
clock gates. A spare flip-flop that stands in for a gated register therefore
holds its value through a multiplexer, with the gate's enable routed to the
cluster.

Wide-word derivative
--------------------

The derivative ``cru_w`` has the block's outline, core, pins and function,
and holds the delay line in five ``fakeram_256x128`` macros of 16.72 x
84.00 um in place of the ten ``fakeram_256x64``. The wider macro has the same
timing tables and clock-pin energy. Its 267 signal pins stand on its west edge
on M4: ``rd_out`` from 0.05 to 36.65 um above its lower edge, ``wd_in`` from
39.22 to 75.82 um, and the address, enables and clock from 78.38 to
83.59 um. The derivative's settings are read over the product's, and the
floorplan stage, its check and the spare grid take the macro row and the
clusters from them. The figures below come from the derivative's first
layout, from the netlist of the wide-word RTL.

The ``eq_*`` pins stand at y 49.15 to 55.22 um on the west edge and the
``dm_*`` pins at y 49.15 to 71.16 um on the east edge. A macro on the south
edge covers y 2.16 to 86.16 um, so a macro block flush with either south
corner would stand in front of a bus, and the port registers that the
placement stage sets beside their pins would land on it. The row therefore
starts 22.464 um (416 sites) east of the core's west edge. The input side
(the ``eq_*`` port registers, ``cru_input`` and the write chain) stands in
that strip and above it, and the output side (the read register, the symbol
pipeline, the rotator and the ``dm_*`` port registers) east of the row.

A facing pair shares one pin channel, and pairs stand back to back 0.074 um
apart, which is blocked. The product's 4.0 um channel only carries wires,
but the wider macro's read data leaves 47 to 84 um below the top of the row.
A first trial with 4.0 um channels placed the read select 100 um from the
read register and missed setup by 128 ps at placement. The channels are
therefore 18.38 um wide (340 sites), which leaves rows of 14.18 um between
the 2.1 um halos, with taps, for the read register, its select and the hold
buffers in front of the pins. The first macro (R0) faces the west strip with
its pins, where the write chain stands. A second trial with the pairs first
and the fifth macro facing east gave the write data a path across the row
(table below).

.. table:: Macro row of the derivative (x along the south edge, y 2.16 to 86.16 um)

   ====================  ==========  ===========  ===========================================
   part                  x (um)      width (um)   use
   ====================  ==========  ===========  ===========================================
   west strip            2.160       22.464       taps, ``eq_*`` port registers, write chain
   bank 0, R0            24.624      16.720       pins face the west strip
   gap                   41.344      0.074        blocked
   bank 1, MY            41.418      16.720       pins face channel 1
   channel 1             58.138      18.380       taps, read register, hold buffers
   bank 2, R0            76.518      16.720       pins face channel 1
   gap                   93.238      0.074        blocked
   bank 3, MY            93.312      16.720       pins face channel 2
   channel 2             110.032     18.380       taps, read register, hold buffers
   bank 4, R0            128.412     16.720       pins face channel 2
   east strip            145.132     75.620       taps, output side, ``dm_*`` port registers
   ====================  ==========  ===========  ===========================================

The row is 5 x 16.72 + 2 x 18.38 + 2 x 0.074 = 120.508 um long. The starting
utilization is 64.1% at the floorplan stage and 64.5% with the spare cells,
under the ceiling of 67%.

Every macro's pins face a strip with taps, so the hold band stands in front
of each macro's inputs rather than above the row. Each band reaches 4.422 um
from the pin edge (the halo and 2.322 um of rows) over the inputs' 44.09 um
(y 41.38 to 85.46 um) at 50% placement density. The five bands leave room for
690 inputs x 5 buffers x 0.0729 um2 = 251.5 um2.

.. table:: Delay-line registers of the derivative (routed layout)

   =====================================  ===========  ==========  ================================
   registers                              flip-flops   area (um2)  place
   =====================================  ===========  ==========  ================================
   write chain (``write_first``,          192          about 70    west strip, x 3 to 24 um,
   ``write_second``, ``write_third``)                              in front of bank 0's ``wd_in``
   read register (``read_low``,           192          about 70    channels 1 and 2, x 60 to
   ``read_high``, ``read_high_copy``)                              116 um, y 2 to 20 um
   read select (``read_late``)            40           about 15    channel 1, x 60 to 72 um
   bank clock gates                       5            \-          above the row, y 88 to 94 um
   =====================================  ===========  ==========  ================================

.. table:: Macro row trials of the derivative after routing, SS and FF (the layout tool's extraction)

   ==============================  ==============  ==============
   figure                          MY R0 MY R0 MY  R0 MY R0 MY R0
   ==============================  ==============  ==============
   setup, worst, SS                +5.6 ps         +7.7 ps
   setup into an SRAM, SS          +43.6 ps        +64.6 ps
   setup out of an SRAM, SS        +112.6 ps       +75.1 ps
   hold into an SRAM, FF           +8.7 ps         +5.6 ps
   global route, edges over        1               6
   ==============================  ==============  ==============

The layout tool's extraction reads the SRAM paths 90 to 100 ps worse than
the hand-off extraction. The product's layout gives +45.7 ps into and +65.0
ps out of its SRAMs there, against the boundary check's +144.9 and +154.7
ps. On the first layout the boundary check gave the derivative +162.2 ps
into and +167.5 ps out of its SRAMs at SS, and +21.4 ps of hold into them at
FF (floor 16.7 ps). On run 23's layout, with the register copies and the
tree's leaves at 50 ps, it gives +145.5 and +158.5 ps at SS and +20.5 ps of
hold at FF, 5.8 ps under the product's.

The power grid is the product's. The M5 straps that cross each macro reach
its M4 supply rails, and the drop analysis of the finish stage gives each
macro 5.0 mW. The clock tree's insertion delay is 247 ps at SS on the first
layout and 242 ps on run 23's, under the cap of 380 ps, and the five bank
gates stand above the row.

.. figure:: floorplan_w.png

   The derivative's placed layout: the west strip, the two channels and the
   east strip hold logic with taps.

The spare grid keeps the product's eight columns in three rows above the row
(y 98.0, 122.0 and 140.0 um), where the logic is 61.8 um high. Every strip
with taps beside the row has clusters at a sixth, a half and five sixths of
the macro height (y 16.16, 44.16 and 72.16 um), in one column, or in three
in the east strip, which is wider than 32 um. The 42 clusters (1,050 cells,
119.4 um2) leave no site more than 18.84 um from a centre. The clusters in
the channels are 11.4 um wide, so each reaches about 1 um into the hold
bands on either side. The 17 scan chains are balanced with the 84 spare
flip-flops among the registers (1,182 or 1,183 on each ``clk_core`` chain,
218 on the ``cfg_clk`` chain).
