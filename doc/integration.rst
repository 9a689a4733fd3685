Integration notes
=================

``cru`` is delivered as a hardened block with the views that the modem's top
level needs. Two instances are placed, one per polarization. The block has no
I/O cells and no internal power domains. Ports and their behaviour are in the
interface manual (doc/interface.rst).

Hand-off views
--------------

The current release is 1.8, release 1.7's function with the repair of the
register port: a request raised in the ``cfg_clk`` cycle after ``rst_cfg_n``
falls is now served after the reset (interface manual, Requests that meet).
The ID stays 0x43525502. Both configurations were laid out again, the
product in run 31 and the derivative in run 32 (run record "Runs 24 to 32:
release 1.8, the register-port repair in both designs"). The outline, pins
and LEF of both are release 1.5's, the LEF byte for byte, and release 1.5's
are release 1.3's, so the top level's floorplan and routing stand. The
timing models are new (Changes from release 1.6).

The top level takes the views from ``build/handoff``. ``make handoff`` builds
that folder from the sources: it runs synthesis and the layout where they
are out of date and writes the views from the routed database, which takes
about 14 minutes on an up-to-date layout. ``make views`` builds only the
abstract and the two timing models of the layout in ``LAYOUT_DIR``.

.. table:: Files in ``build/handoff``

   ========================  ===================================================================
   file                      content
   ========================  ===================================================================
   ``cru.gds``               layout, standard cells and SRAMs merged
   ``cru.lef``               abstract: outline, pins, every occupied layer blocked
   ``cru_ss.lib``            timing model at SS, 0.63 V, 100 C
   ``cru_ff.lib``            timing model at FF
   ``cru.v``                 routed netlist with scan
   ``cru_ss.spef``           parasitics for the slow corner (maximum RC)
   ``cru_ff.spef``           parasitics for the fast corner (minimum RC), equal to ``cru_ss.spef``
   ``cru_func_ss.sdc``       standalone functional constraints at SS
   ``cru_func_ff.sdc``       standalone functional constraints at FF
   ``cru_shift_ss.sdc``      standalone scan shift constraints at SS
   ``cru_shift_ff.sdc``      standalone scan shift constraints at FF
   ``cru_model_ss.sdc``      constraints that ``cru_ss.lib`` was written from
   ``cru_model_ff.sdc``      constraints that ``cru_ff.lib`` was written from
   ``scan_chains.txt``       the 17 chains in order
   ``spares.txt``            every spare cell: cluster, instance, master, location, status
   ``manifest.txt``          commit, sign-off run, notes and the sha256 of every other file
   ========================  ===================================================================

The manifest names the commit of the build, marked dirty where the working
tree had changes, and the sign-off run that the layout passed. The run is the
newest run record unless ``HANDOFF_RUN`` names another.

Parasitics
~~~~~~~~~~

ASAP7 ships one set of extraction rules, so the maximum-RC and minimum-RC
files hold the same extraction. It is made from the routed DEF in a session
of its own, with the kit's via resistance set on every cut layer (17.2 ohm on
V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), in the extractor
that sign-off uses, and it equals sign-off's parasitics but for the date
line. The layout tool's own extraction of the same DEF finds a fifth of the
coupling capacitances and gives the block 4.5 ps less setup slack at SS, so
it is not used for the hand-off.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The sign-off constraints count each port budget from a register of the tree
whose clock arrival lies nearest the mean, which only a session with the
sign-off command's SDC procedures and the routed block can name. The standalone files hold the
same constraints with nothing sourced and the clocks always propagated. Each
port delay is written as a number, the budget plus that register's clock
arrival at the corner for an input, and the budget minus it for an output. The
timer derates the clock path to the register like any other, so the late
arrival stands in every ``-max`` delay and the early one in every ``-min``
delay, and a delay given once for both is written as two lines. A comment in
each file gives the mean, late and early arrival of both clocks.

The files are generated from the committed SDC of each mode, so a change to
the constraints reaches them at the next build. The build times the routed
block at each corner with the committed SDC and with the standalone one, in
the sign-off timer, and stops if the worst setup or hold slack of any port
differs by more than 0.5 ps. The sessions run in the sign-off timer because
the layout tool times an output delay with a reference pin in its own way.
The numbers hold for this layout only and are rewritten with every new tree.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with one corner loaded. With both corners
loaded, the fast model takes the slow clock-to-output and hides hold misses
at the top. The clocks are propagated, so the models carry the insertion delay
of the routed tree.

The model constraints are the flow's merged-mode SDC, in which ``scan_en`` is
free and the scan ports are clocked, with the port delays written out as
above. Two kinds of line are left out. The driving cells would be counted into
every arc of the model (about 25 ps on ASAP7). The exceptions that start at a
port (the reset bound and the untimed path from ``scan_en`` to the scan
outputs) would take those arcs out of the model, and the top level sets its
own. The port budgets do not enter the arcs, only the clock of each port
delay does.

.. table:: Arcs of the timing models, the same at SS and FF

   ===========================================================  ===============================================================
   ports                                                        arcs
   ===========================================================  ===============================================================
   ``eq_valid``, ``eq_sof``, ``eq_mod``, ``eq_data``            setup and hold to ``clk_core``
   ``dm_*``, ``st_*``                                           clock to output from ``clk_core``
   ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``      setup and hold to ``cfg_clk``
   ``cfg_ack``, ``cfg_rdata``                                   clock to output from ``cfg_clk``
   ``scan_in[0]`` to ``scan_in[15]``                            setup and hold to ``clk_core``
   ``scan_in[16]``                                              setup and hold to ``cfg_clk``
   ``scan_out[0]`` to ``scan_out[15]``                          clock to output from ``clk_core``, combinational from ``scan_en``
   ``scan_out[16]``                                             clock to output from ``cfg_clk``, combinational from ``scan_en``
   ``scan_en``                                                  setup and hold to both clocks
   ``rst_core_n``                                               setup and hold to ``clk_core`` at its synchronizer's first stage
   ``rst_cfg_n``                                                setup and hold to ``cfg_clk`` at its synchronizer's first stage
   ``clk_core``, ``cfg_clk``                                    insertion delay, minimum period, minimum pulse width
   ===========================================================  ===============================================================

.. table:: Insertion delay in the product's models (run 31), at the least clock slew

   ============  ==================  ==================
   clock         SS                  FF
   ============  ==================  ==================
   ``clk_core``  177.3 to 207.9 ps   106.0 to 130.3 ps
   ``cfg_clk``   50.9 to 58.3 ps     30.9 to 35.3 ps
   ============  ==================  ==================

The build checks that every input has a setup and a hold arc, every output a
clock-to-output arc and every clock its insertion delay, and stops otherwise.

Abstract
~~~~~~~~

The abstract is written from the routed block with every occupied layer
blocked over the die. Its outline is the die, 222.912 um by 150.12 um, and it
holds the 254 signal pins and the VDD and VSS straps on M8 and M9.

Committed views
~~~~~~~~~~~~~~~

``views/`` holds release 1.8's ``cru.lef``, ``cru_ss.lib`` and ``cru_ff.lib``
(run 31), for a top level that starts before the block is built, and
``views/release_1.6/`` to ``views/release_1.0/`` hold those of the earlier
releases. Release 1.7 shipped release 1.6's product views. Release 1.8's
LEF is release 1.5's, byte for byte, and so that of every earlier release.
Each file begins with a comment that names the make target and the script
that wrote it. The files are never edited by hand; they are
copies of ``build/handoff``. The sign-off compares the committed models with
a new build, and the new LEF with release 1.5's. Two builds of the same
layout give identical files.

Wide-word derivative
--------------------

The derivative ``cru_w`` (first delivered in release 1.7, laid out for
release 1.8 in run 32) fits the product's slot: its abstract is the
product's, byte for byte (outline, the 256 pins, the M8 and M9 straps and
the obstruction of every occupied layer over the die), and
``make compare-lef-pins`` holds its pins and size to ``views/cru.lef``. Its
function is the product's, port for port and cycle for cycle on every
testbench run (``make DESIGN=designs/cru_w.json compare-ports``), with the
same ID, latency and throughput. Its views are built by ``make handoff``
into ``build/cru_w/handoff``, whose manifest names ``designs/cru_w.json``,
``signoff/cru_w.toml``, the run record of release 1.8 and
``fakeram_256x128``, and are committed in ``views/cru_w/``. Release 1.7's
derivative views (run 23) are in ``views/release_1.7/cru_w/``.

What differs is inside the block, and a top level that takes the
derivative must take its timing models and power figures:

.. table:: Product and derivative at the block's boundary

   ===============================  ==========================  ==========================
   figure                           product (run 31)            derivative (run 32)
   ===============================  ==========================  ==========================
   SRAM macros                      ten ``fakeram_256x64``      five ``fakeram_256x128``
   power, workload at TT            89.54 mW                    87.04 mW
   SRAMs in that                    32.26 mW                    28.80 mW
   worst clock to output, SS        ``dm_data`` 307.5 ps        ``dm_data`` 328.9 ps
   worst clock to output, FF        ``dm_data`` 173.4 ps        ``dm_data`` 185.1 ps
   static IR drop, worst rail       0.87% (VDD)                 1.16% (VDD)
   ===============================  ==========================  ==========================

Every ``dm_*`` and ``st_*`` group leaves the derivative 11.6 to 24.2 ps
later at SS and 7.9 to 12.6 ps later at FF than the product, because its
clock tree is longer (registers reached by 263.5 ps in run 32 against 238.4
ps in run 31 at SS). The input arcs differ by the placement of the port
registers' clock pins. The derivative's IR drop and power are estimates for
the same reason as the product's (the SRAM views are typical only), and its
SRAM power is the Liberty model's with one bank clocked per cycle.

Clocks and budgets
------------------

``clk_core`` is shared with the equalizer and the demapper on one tree, so
the block's insertion delay is part of their flop-to-flop paths. The port
budgets inside the block count from the mean clock arrival at the block's
registers, and the top level balances its own flops to the arrival at the
port registers below. The figures come from ``scripts/report_boundary.tcl``
on the routed DEF of run 31 (product) and run 32 (derivative), each with
its hand-off extraction, in functional mode, as late arrivals with the 5%
late derate.

.. table:: Port budgets

   =================================  ======================  ==========================
   ports                              clock                   budget inside the block
   =================================  ======================  ==========================
   ``eq_*``                           ``clk_core``            input delay 300 ps
   ``dm_*``                           ``clk_core``            output delay 330 ps
   ``st_*``                           ``clk_core``            output delay 400 ps
   ``cfg_*``                          ``cfg_clk``             5 ns each way
   ``scan_*``                         both, scan shift only   5 ns each way
   ``rst_core_n``, ``rst_cfg_n``      asynchronous            synchronized inside
   =================================  ======================  ==========================

.. table:: Clock arrival at the port registers (runs 31 and 32)

   ===================  ============  =========  ===========================  ===========================
   design               clock         registers  SS: min / mean / max (ps)    FF: min / mean / max (ps)
   ===================  ============  =========  ===========================  ===========================
   product, run 31      ``clk_core``  140        228.8 / 233.4 / 235.4        130.5 / 135.1 / 137.6
   product, run 31      ``cfg_clk``   75         75.1 / 75.8 / 76.7           41.7 / 42.6 / 43.5
   derivative, run 32   ``clk_core``  140        251.9 / 256.4 / 261.1        142.4 / 147.9 / 151.7
   derivative, run 32   ``cfg_clk``   75         74.2 / 74.8 / 75.3           41.8 / 42.2 / 42.7
   ===================  ============  =========  ===========================  ===========================

The latest ``clk_core`` sink of the whole tree, gated branches included, is
reached after 238.4 ps at SS and 141.6 ps at FF in run 31 and after 263.5
and 157.8 ps in run 32, against the cap of 380 ps (``make check-insertion``).
The SRAM clock pins, each behind its bank gate, are reached after 227.8 to
232.3 ps at SS and 131.6 to 136.6 ps at FF in run 31, and after 250.2 to
255.0 ps and 143.8 to 149.9 ps in run 32.

The 1.5 GHz grade (release 1.3) runs ``clk_core`` at 667 ps with the same
uncertainty, derates and port budgets as release 1.2, and ``cfg_clk`` and
scan shift at 10 ns. The latency is 2,333 cycles port to port in both grades,
so a top level that counts cycles needs no change. Release 1.2 remains the
1.35 GHz grade, with its own views in ``views/release_1.2/``.

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.084 um deep on the die
edge. Release 1.0's pin placer put each next to the registers behind it, so
the bits of a bus are not in index order, and releases 1.1 and 1.2 keep
those positions (release 1.2's floorplan places every pin from release 1.1's
LEF). The LEF (``views/cru.lef``) gives each pin's exact position. The table
gives pin centres in um from the die's lower-left corner.

.. table:: Pin groups

   ============================  =====  =====  ============================  ==========
   ports                         edge   layer  span along the edge           min. pitch
   ============================  =====  =====  ============================  ==========
   ``eq_data``, ``eq_mod``,      west   M4     y 49.164 to 119.820           0.096
   ``eq_valid``, ``eq_sof``
   ``dm_data``, ``dm_mod``,      east   M4     y 49.164 to 113.004           0.096
   ``dm_valid``, ``dm_sof``
   ``cfg_*``, ``rst_cfg_n``      north  M5     x 17.292 to 35.052            0.096
   ``st_*``, ``rst_core_n``      north  M5     x 115.500 to 148.044          0.096
   ``scan_in``, ``scan_out``     north  M5     x 4.236 to 212.076, one pair  0.096
                                               over each chain's column
   ``scan_en``                   north  M5     x 128.268
   ``clk_core``                  north  M5     x 110.508 (middle of the
                                               edge)
   ``cfg_clk``                   north  M5     x 29.964
   ============================  =====  =====  ============================  ==========

The centres of the north pins are at y 150.078, of the west pins at x 0.042
and of the east pins at x 222.870.

Timing at the boundary
----------------------

The tables give the models' figures with the constraints' derates, at an
input slew of 0 ps and a load of 4 fF, as ``make check-abstract`` printed
them on release 1.3's routed database (the layout of run 18). Release
1.4's models differ from these by the amounts in Changes from release 1.3.
Each row is
the bit of its group whose model differs most from flat timing, as the check
prints it, not necessarily the group's worst; the Liberty models give every
bit. A setup or hold figure is the time that the data must be
stable before or after the clock edge at the block's clock pin (a negative
setup means that the data may arrive after the edge). Clock to output runs
from that edge to the output pin, insertion delay included.

.. table:: Inputs: setup and hold at the block's pins

   =======================  ============  ==============  ==============
   ports                    clock         SS (ps)         FF (ps)
                                          setup / hold    setup / hold
   =======================  ============  ==============  ==============
   ``eq_data``              ``clk_core``  6.2 / 62.3      -23.7 / 63.3
   ``eq_mod``               ``clk_core``  -24.2 / 85.8    -37.7 / 68.7
   ``eq_valid``             ``clk_core``  -30.6 / 79.2    -38.7 / 73.9
   ``eq_sof``               ``clk_core``  -9.6 / 85.9     -41.3 / 73.1
   ``cfg_addr``             ``cfg_clk``   71.3 / -28.2    26.5 / 0.9
   ``cfg_wdata``            ``cfg_clk``   70.3 / -17.9    29.0 / 0.9
   ``cfg_req``              ``cfg_clk``   68.8 / -18.3    25.9 / 1.4
   ``cfg_write``            ``cfg_clk``   75.1 / -22.9    28.4 / -0.6
   ``scan_in[0:15]``        ``clk_core``  42.9 / 47.5     -32.4 / 75.6
   ``scan_in[16]``          ``cfg_clk``   65.6 / -19.6    24.7 / 2.5
   ``scan_en``              ``clk_core``  121.0 / 90.2    66.3 / 59.6
   ``scan_en``              ``cfg_clk``   390.0 / -84.5   195.2 / -60.6
   ``rst_core_n``           ``clk_core``  -109.8 / 153.0  -82.4 / 117.0
   ``rst_cfg_n``            ``cfg_clk``   4.7 / 30.8      -2.0 / 26.1
   =======================  ============  ==============  ==============

.. table:: Outputs: clock to output

   =======================  ============  ==============  ==============
   ports                    from          SS (ps)         FF (ps)
                                          max / min       max / min
   =======================  ============  ==============  ==============
   ``dm_data``              ``clk_core``  318.3 / 273.7   189.1 / 164.3
   ``dm_mod``               ``clk_core``  306.5 / 263.7   182.6 / 158.9
   ``dm_valid``             ``clk_core``  318.1 / 276.6   190.3 / 165.8
   ``dm_sof``               ``clk_core``  323.3 / 280.8   192.3 / 167.8
   ``st_frame_error``       ``clk_core``  288.9 / 252.7   178.3 / 156.6
   ``st_lock``              ``clk_core``  309.2 / 273.5   186.4 / 163.0
   ``st_slip``              ``clk_core``  302.5 / 263.0   182.0 / 159.2
   ``st_slip_dir``          ``clk_core``  301.5 / 263.6   180.7 / 158.1
   ``cfg_ack``              ``cfg_clk``   249.1 / 212.1   124.9 / 107.0
   ``cfg_rdata``            ``cfg_clk``   206.9 / 175.6   106.1 / 91.0
   ``scan_out[0:15]``       ``clk_core``  328.9 / 280.9   196.0 / 169.3
   ``scan_out[16]``         ``cfg_clk``   251.6 / 218.9   127.6 / 111.7
   ``scan_out``             ``scan_en``   318.0 / 258.2   181.2 / 149.6
   =======================  ============  ==============  ==============

The resets are asynchronous at the top. Their arcs describe the first stage
of each synchronizer and are given for a top level that bounds the reset
path, as the block's own constraints do (one ``clk_core`` period, no hold
check). The path from ``scan_en`` to the scan outputs only matters in shift.

Model accuracy
~~~~~~~~~~~~~~

``make check-abstract`` compares every arc of both timing models with flat
timing of the routed block, in one timing session a corner, at two table
points. At the first the inputs are ideal (0 ps slew) and every output
carries the 4 fF of the model constraints. At the second every input is
driven by the cell of the port limits, ``BUFx2_ASAP7_75t_R`` on the data
ports and ``BUFx4_ASAP7_75t_R`` on the clocks, each switched from an ideal
input, and every output carries 10 fF. The tables are read at the slews that
the flat session gives at the ports, interpolated bilinearly on their indices
and extrapolated beyond them as the timer does. The load-dependent delay of
each driver is taken out of the flat paths, because the top level computes it
from its own nets and the model's pin capacitance. An arc fails where the
model and flat timing differ by more than 2 ps or 2% of the arc, whichever is
larger, and a missing arc, a missing file or a figure that can't be read fails
the check as well.

.. table:: Slews at the ports at the second point, rise / fall

   ===========================  =====================  ===========================  =========================
   ports                        driver                 SS (ps)                      FF (ps)
   ===========================  =====================  ===========================  =========================
   data inputs but ``scan_en``  ``BUFx2_ASAP7_75t_R``  10.0 to 12.5 / 10.2 to 11.9  4.9 to 5.9 / 4.7 to 5.6
   ``scan_en``                  ``BUFx2_ASAP7_75t_R``  16.1 / 14.5                  8.1 / 7.5
   ``clk_core``                 ``BUFx4_ASAP7_75t_R``  29.0 / 27.1                  14.5 / 13.6
   ``cfg_clk``                  ``BUFx4_ASAP7_75t_R``  25.3 / 23.9                  12.8 / 12.1
   ===========================  =====================  ===========================  =========================

The table below gives the largest difference of each point and corner,
model minus flat, from ``make check-abstract`` on release 1.4's routed
database (run 19). The relative figure is taken over the arcs of 20 ps or
more, because the 2 ps floor governs the shorter ones.

.. table:: Largest differences between the models and flat timing (run 19)

   ======  ======  ===============================  ===============================
   point   corner  largest difference               largest relative difference
   ======  ======  ===============================  ===============================
   first   SS      -1.9 ps on 258.8 ps (-0.8%),     -0.8%, the same arc
                   ``dm_data[61]`` early clock to
                   output
   first   FF      -0.9 ps on 154.6 ps (-0.6%),     -0.7% (-0.7 ps on 102.0 ps),
                   ``dm_data[61]`` early clock to   ``cfg_rdata[13]`` early clock
                   output                           to output
   second  SS      +2.2 ps on 309.1 ps (+0.7%),     -5.2% (-1.1 ps on 20.1 ps),
                   ``dm_data[63]`` late clock to    ``eq_data[29]`` setup
                   output
   second  FF      +1.9 ps on 180.3 ps (+1.1%),     -3.6% (-0.7 ps on -20.1 ps),
                   ``dm_data[63]`` late clock to    ``scan_in[3]`` setup
                   output
   ======  ======  ===============================  ===============================

Every arc passed at both points and corners. Run 17, whose output ports
were driven by hold cells (``HB1xp67``), failed the first point at SS: the
model gave ``cfg_rdata[8]``'s clock to output 6.0 ps under flat timing, over
the limit of 2%. The hold cell's delay rises steeply with load, and the
model's load points of 2.88 and 11.52 fF bracket the 4 fF of the check. The
ECO stage now drives every output port with the port buffer (``BUFx2``).
Release 1.2's models, whose ports had the same hold cells, were 4.5 ps early
on ``dm_data[13]``.

Changes from release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8 is release 1.6's function, ports and ID (0x43525502) with the
repair of the register port, which adds two ``cfg_clk`` registers in
``u_cfg`` (``request_before`` and ``request_earlier``), in a new layout on
the same outline and pins. Its LEF is release 1.6's byte for byte, so it
drops into the same place. Its timing models are new, and a top level must
take them. The table compares release 1.6's models (``views/release_1.6/``)
with release 1.8's (run 31) by ``scripts/compare_models.py``, in ps at the
least slew and load. The insertion rows take the later and the earlier of
the rise and fall tables.

.. table:: Port arcs of release 1.8 against release 1.6

   ===============================  ======================  ======================
   arc                              SS: 1.6 to 1.8          FF: 1.6 to 1.8
   ===============================  ======================  ======================
   ``clk_core`` insertion, latest   216.9 to 207.9          138.5 to 130.3
   ``clk_core`` insertion,          180.3 to 177.3          105.8 to 106.0
   earliest
   clock to output, worst change    196.2 to 253.6          99.5 to 122.0
                                    (``cfg_rdata[16]``)     (``cfg_rdata[16]``)
   ``cfg_clk`` minimum period       1,092.8 to 1,076.0      541.9 to 541.3
   ===============================  ======================  ======================

The leaves of the clock tree now aim at a slew of 50 ps. The insertion delay
of ``clk_core`` is 3.0 to 9.0 ps shorter at SS, and a top level that
balances its own tree against the block's must take the new figures. The
worst clock to output of every ``dm_*`` and ``st_*`` group fell, by 2.5 to
24.5 ps at SS and 3.5 to 8.4 ps at FF (``scripts/port_arcs.py``), most for
``st_slip``, ``st_lock``, ``st_frame_error`` and ``dm_data`` (17.8 to
24.5 ps at SS). The register port's arcs, ``cfg_rdata[16]``'s among them,
stay far inside its 5 ns budgets.

Against release 1.7's models (run 23, ``views/release_1.7/cru_w/``), the
derivative's models of run 32 give a ``clk_core`` insertion of 199.1 to
230.3 ps at SS (177.1 to 210.7 ps in release 1.7) and 118.3 to 147.3 ps at
FF (105.8 to 134.4 ps). The ``dm_*`` and ``st_*`` groups' worst clock to
output is 13.3 to 26.0 ps later at SS and 8.5 to 14.2 ps later at FF, and the
``cfg_clk`` minimum period falls from 1,008.9 to 975.8 ps at SS and from
504.7 to 482.7 ps at FF. The largest change of clock to output is
``cfg_rdata[12]``, 250.1 to 195.1 ps at SS. Among the inputs the setup of
``scan_en`` to ``cfg_clk`` fell from 391.3 to 306.1 ps at SS, and the hold
of ``eq_data``, ``eq_valid`` and ``eq_sof`` grew by 14.0 to 18.5 ps.

The 34 spare clusters of the product are whole (850 cells, none in use).

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 has release 1.5's function, ports, registers and ID
(0x43525502) in a new layout on the same outline and pins: its LEF is
release 1.5's byte for byte, so it drops into the same place. Its timing
models are new, and a top level must take them. ``scripts/compare_models.py``
on release 1.5's and 1.6's models (ps, at the least slew and load):

.. table:: Port arcs of release 1.6 against release 1.5

   ===============================  ======================  ======================
   arc                              SS: 1.5 to 1.6          FF: 1.5 to 1.6
   ===============================  ======================  ======================
   ``clk_core`` insertion, latest   182.1 to 216.9          124.8 to 138.5
   ``clk_core`` insertion,          152.7 to 181.5          96.9 to 105.8
   earliest
   clock to output, worst change    281.1 to 366.9          166.1 to 202.4
                                    (``scan_out[0]``)       (``scan_out[0]``)
   ``cfg_clk`` minimum period       1,095.0 to 1,092.8      545.8 to 541.9
   ===============================  ======================  ======================

The clock tree is built of LVT buffers in place of SLVT ones, for power, and
its insertion delay grew by about 35 ps at SS; a top level that balances its
own tree against the block's must take the new figures. The ``dm_*`` and
``st_*`` groups' worst clock to output is in the run record of release 1.6
(runs/run22_respin.rst, Ports' clock to output). The scan outputs and
``cfg_rdata`` moved most, since their paths are not kept fast and had slack
to give for power; they are timed against 5 ns and the shift budget.

The 34 spare clusters are whole again (850 cells, none in use), each where
release 1.4 placed it.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4's layout with a change of function made in the
metal layers alone. It is a drop-in for release 1.4: the cells, fill, pins,
outline and supply layers are the same, and so is the LEF.

.. table:: Function of release 1.5 against release 1.4

   ============================  ===========================================  ==========================================
   item                          release 1.4                                  release 1.5
   ============================  ===========================================  ==========================================
   ``ID`` register               0x43525501                                   0x43525502 (low byte: function revision 2)
   ``st_lock``, STATUS bit 30    cleared by two forward innovations in a      cleared by three in a row; one or two
                                 row outside +-2,048 phase LSB                outliers leave it set
   ============================  ===========================================  ==========================================

The set rule, the clear by a directly loaded measurement and by the core
reset are unchanged (interface manual, sections Symbol stream and Register
port). Software tells the two releases apart by the ID's low byte.

The change uses nine spare cells of two clusters (``make spare-map
SPARE_MOVES=eco/release_1_5.moves`` lists them and what every cluster has
left). Cluster r2c0 holds the lock rule: a spare flip-flop with its hold
multiplexer for the new register ``u_smoother.streak_before``, an AOI21 for
its select and two NAND2. Cluster r3c0 holds the ID: an AND2, an OR2 and a
tie-low. Clusters r2c0 and r3c0 have 19 and 22 cells left, the other 32
clusters all 25.

.. table:: Mask layers of release 1.5 that differ from release 1.4 (``make eco-compare-gds``)

   =======  ==========  ==========
   layer    polygons    XOR, um2
   =======  ==========  ==========
   M2       79          0.635
   V1       97          0.031
   V2       107         0.035
   M3       84          0.826
   V3       76          0.033
   M4       57          2.502
   V4       44          0.025
   M5       30          1.606
   V5       16          0.012
   M6       9           1.628
   V6       2           0.002
   M7       1           0.071
   =======  ==========  ==========

The other 33 layers of the GDS are the same, among them every base layer,
M1, V7, M8, V8, M9 and the pin and label datatypes. A new mask set therefore
needs the 12 masks of M2 to M7 and V1 to V6 alone.

``scripts/compare_models.py`` on release 1.4's and release 1.5's models
finds no port arc that moved by more than 0.4 ps at either corner. The
largest change is the ``cfg_clk`` minimum period, 9.3 ps longer at SS
(1,095.0 ps against the 10 ns period), from the read path of ``cfg_rdata[1]``
through the two spare gates.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

The LEF is release 1.3's, byte for byte. ``scripts/compare_models.py
--ports`` on release 1.3's models (``views/release_1.3/``) and release 1.4's
gives every port group's largest setup, hold and clock to output at release
1.3's least slew and load.

.. table:: Port arcs of release 1.3 and release 1.4 at SS (ps, at release 1.3's least slew and load)

   ===================  ===============  ==============  ==============
   ports                arc              1.3             1.4
   ===================  ===============  ==============  ==============
   ``eq_data``          setup            16.4            29.9
   ``eq_data``          hold             86.0            81.0
   ``eq_mod``           setup            -9.0            4.2
   ``eq_valid``         setup            -11.4           2.0
   ``eq_sof``           setup            -9.6            2.0
   ``cfg_addr``         setup            75.7            86.0
   ``dm_data``          clock to output  303.4           292.7
   ``dm_valid``         clock to output  294.0           267.7
   ``dm_sof``           clock to output  298.3           283.2
   ``st_frame_error``   clock to output  264.4           309.3
   ``st_lock``          clock to output  288.1           286.3
   ``st_slip``          clock to output  277.3           270.5
   ``scan_in``          setup, clk_core  46.8            20.8
   ``scan_en``          setup, cfg_clk   390.0           447.9
   ===================  ===============  ==============  ==============

The other port groups move by less than 11 ps. The largest changes are on
test paths: ``scan_en`` to ``scan_out[0]`` (+96.4 ps at SS), which the
output's scan gate passes only in shift, and ``scan_en``'s setup to
``cfg_clk`` (+57.9 ps), both of which the shift mode's budget of 5 ns
covers. The clock tree paths are 8.9 ps shorter at SS (191.0 to 182.1 ps,
late).

Of the functional ports, ``st_frame_error``'s clock to output grows by
44.8 ps at SS. Its register stands by its pin as before, on another clock
leaf, which the tree reaches 10.3 ps sooner from the block's pin. The
inverter between the register's QN and the port buffer (``_104194_``) is
placed 65.5 um west of both, beside the pin of ``scan_in[3]``, which feeds
the register as the head of chain 3. Its input and output nets each run
about 67 um, mostly on M6, where release 1.3's ran 1.6 and 0.6 um. The place
stage sets a port register by its pin after global placement, but the
inverters and buffers between the register and its port stay where global
placement put them. In release 1.3 that was beside the register. In release
1.4 it is the incremental placement that follows the spare clusters and the
new chains, which is what changed in the stage. Placement repair then sized
the inverter up, which does not shorten the wire. From the register's clock
pin to the port the path is 54.5 ps longer, so flat timing at the
constraints' 4 fF gives 44.3 ps more clock to output, and the model 44.8 ps
at its least load. The port still meets its 400 ps output budget at SS with
+86.5 ps (+143.9 ps in release 1.3), the least setup slack of any port.

.. table:: Path from ``clk_core`` to ``st_frame_error``, SS, sign-off extraction, late (ps)

   ==================================  ============================  ============================
   step                                release 1.3 (run 18)          release 1.4 (run 19)
   ==================================  ============================  ============================
   clock pin to register, tree only    189.0, ``clkbuf_leaf_82``     178.7, ``clkbuf_leaf_74``
   register CLK to QN (``SDFHx2``)     54.6, 1.1 fF                  75.0, 8.4 fF
   QN net                              0.1, 1.6 um                   4.6, 68.2 um
   inverter ``_104194_``               16.6, ``INVx1_ASAP7_75t_R``,  32.5, ``INVx2_ASAP7_75t_SL``,
                                       0.6 fF                        7.8 fF
   inverter output net                 0.1, 0.6 um                   5.6, 66.7 um
   port buffer (``BUFx2``) and pin     32.3                          40.6
   register CLK to port                103.7                         158.2
   setup slack at the port             +143.9                        +86.5
   ==================================  ============================  ============================

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The LEF is release 1.2's, byte for byte. ``scripts/compare_models.py
--ports`` reads release 1.2's and 1.3's models and gives every port group's
largest setup, hold and clock to output at release 1.2's least slew and
load, with release 1.3's tables read at the same point.

.. table:: Port arcs of release 1.2 and release 1.3 (ps, at release 1.2's least slew and load)

   ===================  ===============  ==================  ==================
   ports                arc              SS: 1.2 / 1.3       FF: 1.2 / 1.3
   ===================  ===============  ==================  ==================
   ``eq_data``          setup            43.5 / 16.4         -9.4 / -22.2
   ``eq_data``          hold             80.2 / 86.0         74.8 / 75.1
   ``eq_mod``           setup            27.9 / -9.0         -18.4 / -34.5
   ``eq_mod``           hold             57.7 / 87.1         62.9 / 76.0
   ``eq_valid``         setup            51.2 / -11.4        -10.3 / -38.7
   ``eq_valid``         hold             31.7 / 88.1         51.6 / 77.7
   ``eq_sof``           setup            68.5 / -9.6         -2.1 / -37.9
   ``eq_sof``           hold             12.9 / 85.9         44.4 / 76.9
   ``cfg_addr``         setup            83.0 / 75.7         30.6 / 28.6
   ``cfg_wdata``        setup            91.3 / 77.6         34.1 / 29.6
   ``cfg_req``          setup            67.6 / 68.8         24.7 / 25.9
   ``cfg_write``        setup            73.1 / 75.1         26.9 / 28.4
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

.. table:: Largest change of each kind of arc against release 1.2's models (ps, ``scripts/compare_models.py``)

   ========================  =============  ==============  ==================================================
   arc kind                  SS             FF              where
   ========================  =============  ==============  ==================================================
   setup                     +158.8         +56.3           ``scan_en`` to ``cfg_clk``, shift only
   hold                      +92.1          +38.1           ``eq_sof``
   clock to output           -376.8         -150.4          ``dm_data[57]`` output transition at the largest
                                                            load, the port buffer against a hold cell
   ``scan_en`` to outputs    -376.7         -150.3          scan outputs only, the same driver change
   clock tree path, late     +11.4          +12.1           ``clk_core``, 180.8 to 191.0 ps at SS
   clock tree path, early    +10.9          +6.9            ``clk_core``
   minimum period            -66.4          -88.3           ``clk_core``, the new grade
   ========================  =============  ==============  ==================================================

Every port register now stands by its pin, and the status outputs no longer
feed the register port, whose counters take copies. The inputs' setup falls
and their hold rises by about the same amount, because the path from the pin
to the port register is short: ``eq_sof``'s hold grows by 73.0 ps at SS and
``eq_valid``'s by 56.4 ps. The hold that the model asks stays far under the
arrival of a top level's data, which leaves its own flops no earlier than the
port registers' clock arrival (233.4 ps on average at SS in run 31, 256.4 ps
in run 32) plus their clock to output, and the sign-off checks hold at the
ports with an input delay of 0 ps against that arrival. ``st_slip``'s clock
to output falls by 87.7 ps and ``st_frame_error``'s by 111.2 ps, the far
loads that release 1.2 showed.
``dm_sof`` and ``dm_valid`` grow by 21.9 and 17.5 ps at release 1.2's least
load: their registers stand by the east pins, away from their scan
neighbours, so their QN nets are longer (81.1 against 66.8 ps for
``dm_sof``), and the port buffer is slower than release 1.2's hold cell at
almost no load. At the 4 fF of the constraints ``dm_sof``'s clock to output
in flat timing is 342.0 ps, against 353.0 ps in release 1.2.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's LEF is release 1.1's, byte for byte. Its timing models changed
with its new layout. ``scripts/compare_models.py`` reads release 1.1's and 1.2's
models and gives the largest change of each kind of arc, with release 1.2's
tables interpolated at release 1.1's slew and load points.

.. table:: Largest changes against release 1.1's models

   ========================  =============  ==============  ==================================================
   arc kind                  SS (ps)        FF (ps)         where
   ========================  =============  ==============  ==================================================
   setup                     +62.3          +21.4           ``eq_valid``: -10.8 to 51.2 ps at SS, -31.4 to
                                                            -10.3 ps at FF (least slew)
   hold                      -56.7          -18.6           ``eq_valid``: 64.7 to 8.2 ps at SS
   clock to output           -99.7          +27.5           the largest is a scan output's transition;
                                                            ``st_slip`` delay 311.7 to 362.8 ps at SS, least
                                                            load
   ``scan_en`` to outputs    -99.7          +34.9           scan outputs only
   clock tree path, late     -6.9           -3.3            ``clk_core``, 187.7 to 180.8 ps at SS
   clock tree path, early    +1.4           +1.2            ``clk_core`` and ``cfg_clk``
   ========================  =============  ==============  ==================================================

``eq_valid`` moves most among the inputs, because its port register now also
drives the bank gates' write enables along the SRAM row. Every change stays
inside the port budgets above, which the sign-off checks on the routed
block, so a top level that meets the budgets needs no change. A top level
that used release 1.1's models for its own margins must time again with the
new ones: the setup that ``eq_valid`` needs inside the block grew by 62 ps
at SS, and ``st_slip``'s clock to output by 51 ps.

Power
-----

The sign-off power run of run 19 gives 91.23 mW at TT in functional mode at
667 ps, with the activity of the testbench run ``workload`` (five continuous
frames of mixed modulation with noise, phase noise and frequency offset, 2.0
symbols a cycle). The activity comes from a simulation without cell delays,
so glitch power is left out. Release 1.3 took 90.37 mW on the same run. The
spare cells take 0.15 mW, most of it the clock pins of the 68 spare
flip-flops, and about 0.03 mW of the tree. The rest of the difference is the
new placement and tree (runs/run19_spares.rst).

.. table:: Power of release 1.4 (run 19), TT, workload run

   =====================  ==========  ===========
   part                   power (mW)  release 1.3
   =====================  ==========  ===========
   clock tree             9.55        9.11
   SRAMs (ten)            32.26       32.27
   registers              32.52       32.10
   logic                  16.90       16.89
   total                  91.23       90.37
   leakage, in the above  1.60        1.56
   =====================  ==========  ===========

The SRAM figure comes from the macro's Liberty and the specification's
2.5 mW a macro (25.0 mW of the 32.26), not from a characterized view, so it
is an estimate. Most of release 1.2's saving is also the Liberty model's:
the model charges the clock pin at every edge and nothing while the pin is
still, so a bank behind a closed gate costs only its leakage. A real macro's
idle clock energy is not zero and is not known here, so the saving of about
31 mW in the SRAMs is an estimate too. Leakage at SS is several times that
at TT.

A top-level power run should expect these gated clocks (doc/plan.rst, Clock
gate windows). The ten lane-group gates, the spine and the rotator gate open
one edge before the first delay-line read of a frame and close 48 cycles
after the last, so they run continuously under back-to-back frames and stop
between bursts. They hold most of the 18,921 flip-flops. The pilot gate runs
for 37 cycles after each accepted frame start, the record and work gates for
a few tens of cycles after a frame start and around each deadline, and each
SRAM's gate only for the words that its bank writes or reads: in the
workload run each bank is clocked in 14.6% of the cycles. Every gate is open
while ``scan_en`` is high and during a core reset. Between bursts only the
ungated 6.9% of the flip-flops (port registers, record lengths, read-side
framing, configuration and ``cfg_clk`` registers) keep toggling.

Power grid
----------

The supply pins are straps of 1.6 um on M8 (horizontal) and M9 (vertical)
at a pitch of 10.8 um, which the top level lands its own straps on. Below
them the block has its own mesh on M5 to M7 and the M1 and M2 rails, and no
internal power domain.

.. table:: Supply straps, centre lines in um from the die's lower-left corner

   ======  =====  =========================================  =====================
   net     layer  centre lines                               extent
   ======  =====  =========================================  =====================
   VSS     M8     y = 4.16 + 10.8 k, k = 0 to 13             x 2.16 to 220.96
   VDD     M8     y = 9.56 + 10.8 k, k = 0 to 12             x 2.16 to 220.75
   VSS     M9     x = 4.16 + 10.8 k, k = 0 to 20             y 2.15 to 147.97
   VDD     M9     x = 9.56 + 10.8 k, k = 0 to 19             y 2.15 to 147.97
   ======  =====  =========================================  =====================

The sign-off drop of the block (release 1.8) is 0.87% on VDD and 0.83% on
VSS in the product (run 31), and 1.16% and 0.97% in the derivative (run 32),
static, with the workload's power and each M9 strap held at the ideal
supply. Release 1.6 (run 22) had 1.006% on VDD and 1.03% on VSS, at a clock
buffer on a rail end that no M5 strap reaches, in the strip east of the
SRAM row (run record "Run 22: the static IR drop of release 1.6"), and
releases 1.4 and 1.5 (run 19) 0.55% and 0.48%. The top level and the block
share 3% of the supply, so the top level's grid and bumps may drop at most
1.84% up to the block's M9 straps (3% less the derivative's 1.16%, the larger
of the two), and must feed every one of them.

Test
----

``scan_en`` high shifts every chain and opens every clock gate, and
``scan_en`` low is functional mode and capture. It changes only between
clock edges and must settle at the block's pin before the next edge by the
setup in the timing models (at SS and the least slew, 115.5 ps to
``clk_core`` and 316.3 ps to ``cfg_clk`` in run 31, 91.1 and 306.1 ps in
run 32), and stay for its hold after it. In shift both clocks run at 10 ns
and every scan port, ``scan_en`` among them, has a 5 ns budget. Chain 16
shifts on ``cfg_clk``, the others on ``clk_core``. While ``scan_en`` is low
every scan output is held at 0 by an AND gate, so the outputs need no
functional timing at the top.

.. table:: Scan chains of the product (``build/handoff/scan_chains.txt``, run 31)

   ===============  ============  ======  ==========
   chains           clock         length  inverting
   ===============  ============  ======  ==========
   0 to 6, 8 to 14  ``clk_core``  1,169   yes
   7, 15            ``clk_core``  1,170   no
   16               ``cfg_clk``   220     no
   ===============  ============  ======  ==========

The ASAP7 scan flip-flop has only an inverted output, so a chain inverts
where it holds an odd number of inversions. The file gives the flops of each
chain in order from ``scan_in`` to ``scan_out``.

Spare cells
-----------

The layout holds 34 clusters of spare cells for metal-only changes, 850
cells in all (68 flip-flops, 714 gates and 68 tie cells, 96.67 um2). They
are placed before the first global placement (since release 1.6; after it
in releases 1.4 and 1.5) and fixed. Thirty-two clusters
form a grid of 8 columns and 4 rows over the logic, and two stand in the
strip east of the SRAM row. No cell site of the core is more than 20 um from
a cluster centre. The farthest point is on the top edge of the core at
(111.46, 147.96) um, 18.83 um from the centre of ``r3c3``.

Every cluster holds the same cells, all SLVT, because an ECO lands on logic
that is already close to its limit and the threshold cannot be changed in
metal. An instance is named ``spare_<cluster>_<role>_<index>``, for example
``spare_r2c5_nand2_1``.

.. table:: Cells of one cluster (every master ends in ``_ASAP7_75t_SL``)

   ============  ===========  =====  ============================================
   role          cell         count  use
   ============  ===========  =====  ============================================
   ``flop``      ``SDFHx1``   2      scan flip-flop on the ungated ``clk_core``
   ``mux``       ``AOI22x1``  2      hold mux of a gated register
   ``mux_inv``   ``INVx1``    2      the enable's complement for the hold mux
   ``inv``       ``INVx1``    2
   ``inv_wide``  ``INVx4``    2
   ``buf``       ``BUFx2``    1
   ``buf_wide``  ``BUFx4``    1
   ``nand2``     ``NAND2x1``  2
   ``nor2``      ``NOR2x1``   2
   ``and2``      ``AND2x2``   1
   ``or2``       ``OR2x2``    1
   ``xor2``      ``XOR2x1``   1
   ``xnor2``     ``XNOR2x1``  1
   ``aoi21``     ``AOI21x1``  1
   ``oai21``     ``OAI21x1``  1
   ``and4``      ``AND4x1``   1
   ``tie``       ``TIELOx1``  2      holds the spare inputs low, at most 24 each
   ============  ===========  =====  ============================================

.. table:: Cluster centres (um from the die's lower-left corner)

   ========================  ============  ==========================================================
   clusters                  y             x, column 0 to column 7
   ========================  ============  ==========================================================
   ``r0c0`` to ``r0c7``      57.00         15.82, 43.15, 70.47, 97.79, 125.12, 152.44, 179.77, 207.09
   ``r1c0`` to ``r1c7``      83.00         as row 0
   ``r2c0`` to ``r2c7``      109.00        as row 0
   ``r3c0`` to ``r3c7``      135.00        as row 0
   ``s0``, ``s1``            12.66, 33.66  205.24
   ========================  ============  ==========================================================

The cells of a cluster fill the two rows nearest its centre over a span of
5.70 um. Every input of a spare gate is on one of its cluster's two tie nets
(``spare_<cluster>_tie_<index>_net``) and every gate output is open. The
flip-flops have D tied low, CLK on the ``clk_core`` tree ahead of every clock
gate, SE on the ``scan_en`` tree, and SI and QN in a scan chain of the list
above. ``spares.txt`` gives every instance with its master, the centre of
the cell in um and its placement status.

Spare gates, tie cells and tie nets are don't-touch, and the flip-flops are
not, because the clock tree builder stops on a don't-touch sink.

``make check-spares`` compares the routed layout with the spare plan. It
reads the DEF, and takes the don't-touch attribute from the database saved
with it (``final.odb``), because the DEF does not carry it. The check fails on
any of these:

* a spare that is missing, has another master or is not fixed
* a spare off its row's orientation or site grid, or more than 3.39 um from
  its cluster's centre (half the span and two rows)
* a gate or tie that is not don't-touch, or a flip-flop that is
* a pin that is not connected as described above
* a tie net that is not don't-touch or has a load that is not a spare of its
  own cluster
* a site point over 20 um from every centre, with every row sampled at
  0.5 um or finer, row edges and corners included
* a database whose numbers of instances and nets differ from the DEF's

ECO gate at the farthest point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change at the farthest point takes a spare ``NAND2x1`` of ``r3c3`` and
routes the signal from the point to the cell and back. The estimate is made
at SS from the SLVT Liberty tables and the kit's signal wire RC, and is
printed by ``make check-spares``. The figures below are from the layout of
commit ebfa1d7. Each leg is taken at its Manhattan length, because the
routed two-pin nets of 23 to 34 um in that layout are a median 1.01 times
their Manhattan length. The signal at the point is taken as driven by a
``NAND2x1`` as well, the input slew is the one that this cell gives into the
same wire, and the far end carries one ``NAND2x1`` input.

.. table:: ECO gate estimate at SS

   ========================================  ==============================================
   item                                      value
   ========================================  ==============================================
   spare cell                                ``spare_r3c3_nand2_1`` at (95.80, 135.13) um
   distance to the farthest point            20.24 um straight, 28.49 um Manhattan a leg
   wire a leg                                4.94 fF, 920.5 ohm (0.1733 fF/um, 32.3 ohm/um)
   extracted, routed nets of that length     0.1533 fF/um, 22.0 ohm/um
   input slew, load                          84.1 ps, 5.92 fF
   gate delay                                54.8 ps
   wire delay, both legs (Elmore)            6.4 ps
   driver at the point, load of the leg      26.1 ps
   total                                     87.2 ps
   ========================================  ==============================================

The total is 13% of the 667 ps period. The kit's wire RC is above the
extracted values, so the wire part of the estimate is pessimistic.

A spare flip-flop runs on the ungated clock, so a register that belongs
behind a clock gate is built with a hold mux (``mux`` and ``mux_inv``) in
front of D, and the mux select takes the clock gate's enable. At the
farthest point the nearest gated register is behind
``output_gate[7].u_gate.gate``, 13.74 um Manhattan from ``spare_r3c3_mux_0``.
That wire is 2.38 fF and 444.1 ohm and, with the 1.69 fF of the AOI22 and
inverter inputs, adds 1.3 ps to the enable path.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change uses only the spare cells and their tie cells. No cell
is added, removed, moved or resized, so every base layer stays as taped out
and only the metal layers and vias change. The inputs of a spare that is
used are taken off its tie net and connected to the new logic, and its
output is connected to the loads. The metal-only stage clears don't-touch on
every spare that a move names, so that later repair can treat it as an
ordinary cell, and keeps the attribute on the tie nets and on every other
spare.

The spare check of a changed layout is given the change's moves file
(``make check-spares SPARE_MOVES=FILE``). A spare that a move names, as the
instance or as the owner of an ``@INST/PIN`` net, is in use. It must keep its
master, row, orientation and placement status, and its pins may be on any
net. Every other spare is held to all the rules above. The check lists the
spares in use and those that the change released from don't-touch. It fails
on a moves file that is missing or holds no move, on a line that does not have
three fields, and on an instance or pin that the layout does not hold. Without
``SPARE_MOVES`` no spare is in use, as in release 1.4.

``make compare-gds GDS_BEFORE=FILE GDS_AFTER=FILE`` compares two GDS files
layer by layer, flattened from the top cell, over every layer and datatype
that either file holds. Only the router's signal metals (M2 to M7) and the
vias below them (V1 to V6) may differ. M1, the base layers, the pin and label
datatypes, V7, M8, V8 and M9 are held. The layer numbers are read from the
kit's LEF/DEF layer map. Where no cell below the top cell differs on a layer,
only the area of the top cell's own differences and of the instances that one
file alone holds is flattened, so the whole block is compared in about 30 s.
The rehearsal differs from release 1.4 on the 12 signal layers alone.

Resets
------

Both resets are asynchronous and active low, and each is synchronized in its
own domain. They may be asserted in any order with their clocks running.
``rst_core_n`` must stay low for at least 64 ``clk_core`` cycles (47.4 ns)
and ``rst_cfg_n`` for at least 8 ``cfg_clk`` cycles (80 ns). After both are
released, the core accepts its first frame once the register side's first
commit has been applied, at most 4 ``cfg_clk`` and 8 ``clk_core`` cycles
after the later of the two rises. A core reset alone drops the frames in
flight, and the register port goes on working. Every ``dm_`` output,
``st_slip`` and ``st_slip_dir`` are held at 0 until the next frame leaves,
and ``st_frame_error`` and ``st_lock`` until frame acceptance opens again, at
most 4 ``cfg_clk`` and 8 ``clk_core`` cycles after ``rst_core_n`` rises. A
register reset alone returns the shadow registers to their reset values
while the core goes on with its active configuration, which the reset values
replace at the next accepted frame.
The interface manual (doc/interface.rst, Resets) gives the details.

Keep-outs and obstructions
--------------------------

The abstract blocks every layer from M1 to M9 over the whole die, so the top
level routes no signal over the block and reaches it only at its pins and
straps. The die has a margin of 2.16 um round the core with no cell in it,
and the block needs no further halo. The top level must leave room to route
to the pins on M4 on the west and east edges and on M5 on the north edge.

What was not analysed
---------------------

* Crosstalk delay and noise. The SPEF holds the coupling capacitances, but
  the timer counts them as grounded capacitance, and no tool of the flow or
  the sign-off computes a delay change or a glitch from a switching
  neighbour.
* Electromigration. The ASAP7 technology LEF gives no current-density limits,
  so there is nothing to check wires and vias against.
* ATPG fault coverage. No ATPG tool is part of the project. The chains are
  shown to shift by simulation of the routed netlist, and the stuck-at
  coverage of a test set is not known.
* Dynamic IR drop. The drop is static only.
* Antenna rules. The kit has none, so the sign-off's antenna check does not
  apply.

The following figures are estimates:

* every path into and out of the SRAMs, whose timing view is typical only
  and carries a 10% derate either way at every corner (slacks in the table
  below);
* the SRAM power and therefore the static IR drop;
* power without glitches, from a zero-delay simulation;
* on-chip variation as a flat 5% derate on cells and nets.

.. table:: Worst slack of the paths into and out of the SRAMs (ps, ``make check-boundary``)

   ==========  ======  ======  ======
   check       floor   run 31  run 32
   ==========  ======  ======  ======
   setup, SS   80.0    129.1   135.5
   hold, FF    16.7    29.0    24.2
   hold, SS            97.6    105.4
   setup, FF           249.7   267.6
   ==========  ======  ======  ======

The setup slack at SS is set by a path from a read-data pin in run 31 and
by a path into a write-data pin in run 32. The hold slack at FF is set by a
path into a write-data pin in both.

Frame alignment
---------------

Every accepted symbol leaves exactly 2,333 cycles after it entered, at
``TEST_PHASES`` = 20. Downstream frame alignment may rely on this constant,
which includes 28 cycles from the delay-line read to the output, inside the
36 allowed.
