Runs 10 to 18: release 1.3, the 1.5 GHz grade
==============================================

Release 1.3 is the 1.5 GHz speed grade of the block: ``clk_core`` at 667 ps
at SS, release 1.2's function bit for bit at every port, the latency of
2,333 cycles, and release 1.2's outline, pins and LEF. Its limits are the
locked ``signoff/cru_1g5.limits.toml``, which differ from release 1.2's only
in the period and the longest bound, and its power goal is 91.5 mW on the
workload run at TT. The release layout is run 18, from commit 0fd072b.

Budget at 667 ps
----------------

Release 1.2's routed database (run 9) was first timed against the new
constraints, with its extracted parasitics at SS, before any change
(``scripts/budget_classes.tcl``, the plan's Timing budget at 667 ps):

::

   setup budget: build/layout/final.def, cru_func_667.sdc, slow corner, endpoints under 100 ps: 5212
   class                              ends   <-40   <-20     <0 failing worst_ps
   SRAM read                            39      0      0      0      0      6.0
   SRAM write                          121      0      0      0      0     27.6
   bank gate enable                      4      0      0      0      0     73.5
   coarse derotation                   589     49     38     89    176    -64.6
   rotator                             585    132     72     68    272    -69.8
   search lane                         909      8     67    383    458    -54.6
   symbol broadcast to the lanes       684    222    224    133    579    -65.8
   window minimum and select           254    115     81     18    214    -59.9
   window sum                          694     52     98     77    227    -59.4

Every arithmetic class missed by 4 to 11% of a stage. The unchanged RTL was
then synthesized and laid out against 667 ps (trial A, not kept): the flow
met setup with +3.2 ps, and the extracted parasitics gave +7.8 ps at the worst
endpoint, with 19.3% SLVT cells and 440 um2 more cell area. Synthesis and
repair close the arithmetic at the new period, so the cut stays and no stage
is added. Only the SRAM paths, whose floors (+80.0 ps of setup at SS, +11.7 ps
of hold at FF) sit above a plain timing pass, needed design changes: trial A
left +74.8 ps out of the macros and +73.1 ps into them.

Runs
----

.. table:: Runs of release 1.3 (flow figures: setup at SS and hold at FF in the layout tool's timing)

   ===  ==========================  ==================================  ========  =======  ==================================
   run  sources                     change                              setup     hold     result
   ===  ==========================  ==================================  ========  =======  ==================================
   10   working tree of 8ace88b     write register by the row, read     +2.4 ps   +10.7    SRAM read +93.8 ps, write +78.8 ps
                                    select split in halves                         ps       (under the floor)
   11   working tree                a write register for each half      +5.7 ps   +10.5    read +81.0 ps, write +127.4 ps
                                                                                   ps
   12   4c6a3f6                     flow bound on the macros' paths     +5.8 ps   +9.1 ps  read +145.8, write +153.8 ps; hold
                                    90 ps under the period                                  into a macro 9.3 ps (under 11.7)
   13   44428e7                     10 ps more hold uncertainty at the  +4.7 ps   +9.5 ps  every SRAM floor met; 89.93 mW
                                    macros' clock pins
   14   a926c45, first form         port registers set by their pins    +4.0 ps   +8.1 ps  110 of the registers found;
                                                                                            ``dm_sof`` behind an inverter
                                                                                            missed
   15   a926c45                     the same through inverters and      +3.9 ps   +10.4    every port register by its pin;
                                    buffers; status copies                         ps       90.10 mW; fanout 39 (fails)
   16   working tree                symbol copies for each lane,        +6.6 ps   +10.3    ``window_valid[3]`` 56 sinks
                                    four window valid copies                       ps       (fails)
   17   242821d                     one window valid copy for each      +2.7 ps   +8.9 ps  sign-off passes; abstract check
                                    window                                                  fails (6.0 ps at SS)
   18   0fd072b                     ECO: output ports driven by the     +2.9 ps   +8.9 ps  every check passes; release
                                    port buffer                                             layout
   ===  ==========================  ==================================  ========  =======  ==================================

Run 10 put the read registers beside their halves of the row, but its single
write register drove the data pins of all ten macros across the row through
hold buffers, and bank 9's pins were 1.2 ps under the floor. With a write
register for each half (run 11) the write had room, and the read fell to
+81.0 ps, because the flow repaired those paths only to zero slack and
placement had pulled the east read register 15 um from its banks. The flow
SDC therefore bounds every path into and out of a macro to 577 ps (run 12).
The boundary check then found 9.3 ps of hold at FF between the write
registers and the macros' data pins, which the flow's margin of 12 ps had left
after detailed routing moved the nets. The macros' clock pins now carry 10 ps
more hold uncertainty in the flow SDC (run 13), and the layout stages hash the
flow SDC, which only the floorplan's stamp did before.

Release 1.2's models had shown ``eq_valid`` and ``st_slip`` pulled from their
pins by far loads. In run 13 the status outputs still fed the register
port's counters, and timing-driven placement had put ``dm_sof`` and
``dm_valid`` 60 um from their pins. Run 15 copies the status registers for
the register port and sets every functional port register by its pin after
global placement. Its synthesis spread the windows' valid gating and the
lanes' constant products differently, so two registers broke the fanout
limit. Runs 16 and 17 give each lane its own symbol copy and each window its
own valid copy. Run 17's slow model then gave ``cfg_rdata[8]``'s clock to
output 6.0 ps under flat timing, over the abstract check's limit of 2%.
Sizing and hold repair had left hold cells (``HB1xp67``) on 122 output ports,
whose delay rises steeply with load, and the model's load points of 2.88 and
11.52 fF bracket the check's 4 fF. Run 18's ECO stage swaps them for the port
buffer (``BUFx2``) and routes 367 nets again, and the largest difference
falls to 1.3 ps. Only the ECO and finish stages ran again; everything up to
the routed database is run 17's.

Stages
------

The stage-fill report (``make stage-fill``) on run 9's database and on run
18's, each with its own extracted parasitics at SS. A stage's length is clock
to output, logic and setup, and its logic is about 103 ps shorter. The cut is
the same, so every register of the stage table is the one of release 1.2.

.. table:: Stage lengths, release 1.2 (run 9) and release 1.3 (run 18)

   ========  =========  ========================  ========================  ==========
   unit      stage      run 9 (ps, % of 741 ps)   run 18 (ps, % of 667 ps)  run 18
                                                                            slack (ps)
   ========  =========  ========================  ========================  ==========
   lane      1          690.9 (93.2)              616.2 (92.4)              +3.0
   lane      2          668.9 (90.3)              623.8 (93.5)              +19.2
   lane      3          693.6 (93.6)              633.4 (95.0)              +7.6
   window    pair sum   694.8 (93.8)              633.0 (94.9)              +5.9
   window    running    662.2 (89.4)              606.0 (90.8)              +21.8
   select    level 2    684.1 (92.3)              614.4 (92.1)              +6.6
   select    level 4    689.3 (93.0)              624.7 (93.7)              +9.6
   select    level 5    627.4 (84.7)              605.5 (90.8)              +33.0
   rotator   1          633.6 (85.5)              598.7 (89.8)              +17.6
   rotator   2          691.9 (93.4)              627.6 (94.1)              +7.4
   rotator   3          664.6 (89.7)              601.5 (90.2)              +33.6
   rotator   4          706.1 (95.3)              635.3 (95.3)              +3.1
   rotator   5          688.5 (92.9)              621.0 (93.1)              +17.2
   ========  =========  ========================  ========================  ==========

Every stage is 89.8 to 95.3% of the new period, against the floor of 65%
(434 ps). The stages shrank by 22 to 71 ps of logic through sizing and SLVT cells:
18.6% of the cells at placement against 12.2% in run 9, and 17.5% after
routing against 12.1%.

Added registers
---------------

Each addition was estimated from run 9's per-instance power before it was
built, at run 9's power per register scaled to 667 ps.

.. table:: Registers added in release 1.3 (scan flip-flop SDFHx1, 0.36 um2)

   ===================================  ========  ========  ============  ======================================
   registers                            count     area      estimate      reason
   ===================================  ========  ========  ============  ======================================
   write registers, one for each half   +129      +47 um2   +0.41 mW      SRAM write floor; port registers keep
   of the row, and the word's valid                                       a local load (like ``data_port``,
                                                                          2.9 uW)
   read registers of the two halves,    +64, +8   +26 um2   +0.08 mW      SRAM read floor; each half's data
   less ``read_word``; read address                                       moves only while its half is read
   symbol copies for each lane's own    +320      +117 um2  +1.08 mW      fanout limit (``copy[2].early[2]``
   test phase                                                             36 sinks in run 15); 3.1 uW each
   window valid copies, one a window    +18       +7 um2    negligible    fanout limit (``window_valid[1]`` 39)
   status copies for the register port  +3        +1 um2    negligible    port registers keep their pins' load
   ===================================  ========  ========  ============  ======================================

The flip-flops rose from 18,311 to 18,853 (+542). The delay line's own logic
went from 0.49 to 1.03 mW and the coarse derotation, which holds the copies,
from 3.47 to 4.93 mW.

Release 1.2 and release 1.3
---------------------------

Sign-off figures are from ``signoff run signoff/cru_1g5.toml --record`` on
run 18 (SIGNOFF PASS, 30 checks, on the working tree of 8815100) and from
release 1.2's sign-off of run 9. Project-check figures are from ``make
project-checks`` on each routed database.

.. table:: Release 1.2 (run 9, 741 ps) and release 1.3 (run 18, 667 ps)

   ==============================  ===================================  ===================================
   figure                          release 1.2                          release 1.3
   ==============================  ===================================  ===================================
   setup, func, SS                 +12.2 ps, ``u_rotator.lane[1].``     +4.4 ps, ``u_coarse.copy[9].late[0]``
                                   ``sine_for_q_copy[5]`` to            to ``phase[18].u_lane_late.``
                                   ``i_sine[28]``                       ``rotated_q[7]``
   setup, func, FF                 +196.9 ps, ``st_frame_error`` to     +179.9 ps, ``st_lock`` to its port
                                   its port
   setup, shift, SS                +452.0 ps, ``u_cfg`` shadow to       +395.5 ps, ``u_cfg`` shadow to
                                   active pattern                       active pattern
   hold, func and shift, SS        +27.3 ps, window history to step     +27.9 ps, scan shift between lane
                                                                        registers
   hold, func and shift, FF        +8.4 ps, ``u_input.data_port[32]``   +10.4 ps, scan shift between
                                   to bank 3's ``wd_in``                ``symbol_line[19]`` bits
   insertion delay, latest sink    208.3 ps SS, 131.4 ps FF             212.1 ps SS, 138.5 ps FF
   clock skew                      12.4 ps                              15.2 ps
   port register skew              4.2 ps                               3.9 ps
   SLVT share                      12.1%                                17.5%
   power, workload run at TT       80.99 mW                             90.37 mW (goal at most 91.5 mW)
   flip-flops                      18,311                               18,853
   synthesized cells               81,598                               84,554
   placed cells                    90,087                               94,936
   cell area (standard cells)      13,651.6 um2                         14,191.7 um2
   starting utilization            62.95%                               64.1% (ceiling 67%)
   worst datapath fanout           31                                   30
   stage fill                      84.7 to 95.3% of 741 ps              89.8 to 95.3% of 667 ps
   utilization of the core         65.1%                                66.8%
   (sign-off's figure)
   standard cells over the core    54.9%                                57.1%
   less the macros
   static IR drop, VDD             0.62% (4.36 mV)                      0.68% (4.78 mV)
   DRC markers in unjudged rules   71,202                               72,113
   wire length                     347,016 um                           352,602 um
   ==============================  ===================================  ===================================

The FF hold of release 1.2 was the macro's write-data pin, 8.4 ps in the
sign-off's timer. The boundary report gave the same path 11.7 ps, which is
the floor, because it read the layout tool's extraction (see SRAM paths). In
release 1.3 no macro pin is among the sign-off's ten worst hold paths at FF,
and the boundary check now gives +17.7 ps, as sign-off does.

.. table:: Power by component (mW, workload run at TT)

   ===============  ===========  ===========
   component        release 1.2  release 1.3
   ===============  ===========  ===========
   clock tree       7.69         9.11
   SRAMs (ten)      31.69        32.27
   registers        27.39        32.10
   logic            14.22        16.89
   total            80.99        90.37
   leakage, in it   1.48         1.56
   ===============  ===========  ===========

.. table:: Power by unit (mW, ``scripts/power_units.py``, release 1.3 from run 17)

   ==========================  ===========  ===========
   unit                        release 1.2  release 1.3
   ==========================  ===========  ===========
   delay-line macros           32.39        33.20
   search array                25.26        28.63
   clock tree                  7.68         9.10
   rotator                     5.33         6.33
   coarse derotation           3.47         4.93
   symbol and coarse pipeline  3.07         3.48
   input and records           1.03         1.12
   delay line                  0.49         1.03
   select                      0.90         1.02
   configuration               0.58         0.65
   interpolation               0.24         0.27
   pilot estimator             0.23         0.26
   slip                        0.15         0.16
   smoother                    0.12         0.14
   ports and other             0.04         0.05
   total                       80.99        90.35
   ==========================  ===========  ===========

Run 9's 80.99 mW scales to 87.0 mW at 667 ps. The rest, 3.4 mW, is the
added registers (about 1.6 mW estimated) and the larger and faster cells that
the shorter period took.

SRAM paths
----------

``make check-boundary`` on run 18, one timing session a corner, with the
hand-off parasitics:

::

   boundary: func, slow corner, build/layout/final.def, parasitics build/handoff_work/cru.spef, slacks in ps
   10 SRAMs, clock pins reached at 199.7 to 201.9 ps
   into SRAM, setup       149.2  floor 80.0  u_delay.write_bank[5]$_DFFE_PP_/QN -> u_delay.bank[5].u_sram.bank/addr_in[0]
   into SRAM, hold         85.4  no floor    u_delay.write_east[56]$_DFF_P_/QN -> u_delay.bank[7].u_sram.bank/wd_in[56]
   out of SRAM, setup     134.2  floor 80.0  u_delay.bank[5].u_sram.bank/rd_out[30] -> u_delay.read_east[30]$_DFF_P_/D
   out of SRAM, hold      175.4  no floor    u_delay.bank[5].u_sram.bank/rd_out[54] -> u_delay.read_east[54]$_DFF_P_/D
   ok   SRAM margins, slow
   boundary: func, fast corner, build/layout/final.def, parasitics build/handoff_work/cru.spef, slacks in ps
   10 SRAMs, clock pins reached at 125.7 to 128.7 ps
   into SRAM, setup       370.4  no floor    u_delay.read_address[6]$_DFF_P_/QN -> u_delay.bank[9].u_sram.bank/addr_in[6]
   into SRAM, hold         17.7  floor 11.7  u_delay.write_east[56]$_DFF_P_/QN -> u_delay.bank[7].u_sram.bank/wd_in[56]
   out of SRAM, setup     256.2  no floor    u_delay.bank[5].u_sram.bank/rd_out[30] -> u_delay.read_east[30]$_DFF_P_/D
   out of SRAM, hold      178.7  no floor    u_delay.bank[5].u_sram.bank/rd_out[0] -> u_delay.read_east[0]$_DFF_P_/D
   ok   SRAM margins, fast

Release 1.2 at 667 ps, on the layout tool's extraction, had +6.0 ps out of
the macros and +27.6 ps into them.

The check used to read the parasitics that the finish stage writes, which
come from the layout tool's own extractor, while sign-off extracts the routed
DEF again in OpenROAD's extractor. On the same paths the two readings
differed by up to 7.6 ps, and the check read the worst setup out of the
macros and the worst hold into them more kindly than sign-off. Clock arrival
at the macros, the derates, the uncertainty, the reconvergence pessimism
removal and the macro's setup and hold times were the same in both. Only the
net loads differed, by up to 1.3 fF on these paths. With the sign-off's
extraction read into the check's own session, every slack below equals
sign-off's to 0.1 ps. The check therefore reads the hand-off SPEF at both
corners, which ``make handoff`` extracts in the sign-off's extractor and
which equals the sign-off's own extraction but for its date line. It fails
when that file is missing or older than the routed DEF.

.. table:: SRAM paths of run 18 (slack in ps)

   ===============================================================  ======  ============  ========  ===========
   path                                                             corner  check before  sign-off  check after
   ===============================================================  ======  ============  ========  ===========
   ``bank[5]`` ``rd_out[30]`` to ``read_east[30]``, setup           SS      +141.3        +134.2    +134.2
   ``write_bank[5]`` to ``bank[5]`` ``addr_in[0]``, setup           SS      +141.6        +149.2    +149.2
   ``write_east[56]`` to ``bank[7]`` ``wd_in[56]``, hold            FF      +19.0         +17.7     +17.7
   ``write_east[56]`` to ``bank[7]`` ``wd_in[56]``, hold            SS      +87.7         +85.4     +85.4
   ``bank[5]`` ``rd_out[30]`` to ``read_east[30]``, setup           FF      +261.0        +256.2    +256.2
   ``read_address[6]`` to ``bank[9]`` ``addr_in[6]``, setup         FF      +363.0        +370.4    +370.4
   ===============================================================  ======  ============  ========  ===========

Congestion at global route
--------------------------

``make congestion-picture`` routes run 18's global-route DEF again with
OpenROAD's global router, with the flow's layer range and adjustment, and
draws the routing-congestion heat map (doc/congestion.png). The router's
congestion report counts the wires against the tracks that are left after
blockages and the 25% layer adjustment. On that basis no layer overflows, and
15.8% of the tracks are used (M2 36.5%, M3 25.9%).

The map's colour is the share of all tracks on M2 to M7 that wires use or
that blockages and the layer adjustment withhold, as the router's gcell grid
holds them. Each gcell shows the fuller of its two directions (M2, M4 and M6
horizontal, M3, M5 and M7 vertical), each summed over its layers, so a gcell
at the die's edge with no wire reads 29%, the adjustment in whole tracks. On
that basis the core outside the macros reads 54.5% on average and 69.4% at
the 90th percentile, and 54.3% of all tracks are used or withheld (M2
74.3%). The macro row reads 89.1% because the macros block the lower layers.
``make congestion-picture`` prints these figures after the router's report.
The layout tool's own global route left 6 tracks over the adjusted capacity
on 6 gcell edges, each with free tracks, and detailed routing ended with no
marker.

.. image:: ../doc/congestion.png
   :width: 480
   :alt: routing congestion of run 18 at global route

Port arcs
---------

``scripts/compare_models.py --ports`` on release 1.2's and release 1.3's
models, at release 1.2's least slew and load (ps):

.. table:: Port arcs of release 1.2 and release 1.3

   ===================  ===============  ==================  ==================
   ports                arc              SS: 1.2 / 1.3       FF: 1.2 / 1.3
   ===================  ===============  ==================  ==================
   ``eq_data``          setup / hold     43.5 / 16.4,        -9.4 / -22.2,
                                         80.2 / 86.0         74.8 / 75.1
   ``eq_mod``           setup / hold     27.9 / -9.0,        -18.4 / -34.5,
                                         57.7 / 87.1         62.9 / 76.0
   ``eq_valid``         setup / hold     51.2 / -11.4,       -10.3 / -38.7,
                                         31.7 / 88.1         51.6 / 77.7
   ``eq_sof``           setup / hold     68.5 / -9.6,        -2.1 / -37.9,
                                         12.9 / 85.9         44.4 / 76.9
   ``cfg_*`` inputs     setup / hold     within 14 ps        within 5 ps
   ``dm_data``          clock to output  315.8 / 303.4       179.8 / 180.2
   ``dm_mod``           clock to output  301.7 / 292.0       171.0 / 174.1
   ``dm_valid``         clock to output  276.4 / 294.0       160.2 / 176.7
   ``dm_sof``           clock to output  276.4 / 298.3       160.1 / 178.3
   ``st_frame_error``   clock to output  375.6 / 264.4       214.0 / 166.1
   ``st_lock``          clock to output  319.8 / 288.1       186.7 / 173.2
   ``st_slip``          clock to output  365.1 / 277.3       207.5 / 169.1
   ``st_slip_dir``      clock to output  284.3 / 277.7       165.4 / 167.8
   ``cfg_ack``          clock to output  213.9 / 226.2       107.6 / 113.7
   ``cfg_rdata``        clock to output  238.6 / 233.6       118.1 / 116.4
   ===================  ===============  ==================  ==================

Four arcs grow by more than 20 ps. The hold of ``eq_sof`` (+73.0 ps at SS,
+32.5 ps at FF), ``eq_valid`` (+56.4, +26.1) and ``eq_mod`` (+29.5 at SS)
grows because their port registers now stand at the pins: the pin-to-register
path is short, so setup falls and hold rises by about the same amount. The
sign-off checks hold at the ports with an input delay of 0 ps against the
port registers' mean clock arrival, and passes. ``dm_sof``'s clock to output
grows by 21.9 ps at release 1.2's least load, because its register stands by
its pin away from its scan neighbour (a longer QN net, 81.1 against
66.8 ps) and the port buffer is slower than 1.2's hold cell at almost no
load. At the 4 fF of the constraints its flat clock to output is 342.0 ps,
against 353.0 ps in release 1.2. ``st_slip`` and ``st_frame_error`` fall by
87.7 and 111.2 ps, since the register port now reads copies of them.

Sign-off runs
-------------

The release commit is ed8d880, which holds run 18's sources, its views, the
renewed ``runs/signoff.csv`` and the faults' messages read on run 18. Each run
below started in a clean clone of it with an empty ``build/``, and each
clone's routed DEF is byte for byte run 18's.

.. table:: Sign-off runs of release 1.3

   ====================================  ===========================================  ============
   run                                   result                                       time
   ====================================  ===========================================  ============
   ``signoff run --record``, working     SIGNOFF PASS, 30 checks; writes              1,349 s
   tree of 8815100 (run 18)              ``runs/signoff.csv``
   ``make signoff``, clean clone         SIGNOFF PASS, 31 checks, the record check    3,653 s
                                         among them; every project check passed
   ``.ci/run``, clean clone, empty       pass                                         601 s
   home folder
   ``signoff run --release``, second     SIGNOFF PASS, 31 checks, 21 of 21 faults,    1,987 s
   clean clone after ``make synth        mutants 28 of 30 and 18 of 20 by the main
   finish handoff gate-bench``           bench alone
   ====================================  ===========================================  ============

