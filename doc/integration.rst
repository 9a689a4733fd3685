Integration notes
=================

``cru`` is delivered as a hardened block with the views that the modem's top
level needs. Two instances are placed, one per polarization. The block has no
I/O cells and no internal power domains. Ports and their behaviour are in the
interface manual (doc/interface.rst).

Hand-off views
--------------

The top level takes the block from ``build/handoff``. ``make handoff`` builds
that folder from the sources. It runs synthesis and the layout where they are
out of date and then writes the views from the routed database, which takes
about 16 minutes on an up-to-date layout (7 with ``make -j2``). ``make views``
builds only the abstract and the two timing models.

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
sign-off helper and the routed block can name. The standalone files hold the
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

.. table:: Insertion delay in the models, at the least clock slew

   ============  ==================  ==================
   clock         SS                  FF
   ============  ==================  ==================
   ``clk_core``  154.9 to 186.8 ps   98.4 to 123.3 ps
   ``cfg_clk``   42.9 to 48.9 ps     28.1 to 31.9 ps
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

``views/`` holds copies of ``cru.lef``, ``cru_ss.lib`` and ``cru_ff.lib``, for
a top level that starts before the block is built. Each begins with a comment
that names the make target and the script that wrote it. The files are never
edited by hand. After a new layout, ``make update-views`` copies the built
views there, and sign-off compares the committed copies with those in
``build/handoff``. Two builds of the same layout give identical files.

Clocks and budgets
------------------

``clk_core`` is shared with the equalizer and the demapper on one tree, so
the block's insertion delay is part of their flop-to-flop paths. It is at
most 380 ps at every corner. The port budgets count from the mean clock
arrival at the block's registers.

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

The scan outputs are held at 0 while ``scan_en`` is low, so they need no
functional timing at the top. ``scan_en`` must be held at 0 in functional
mode and at 1 throughout a shift. Chain 16 shifts on ``cfg_clk``, the others
on ``clk_core``, and both clocks run at 10 ns in shift.

Power
-----

The supply pins are the M8 and M9 straps of the block, VDD and VSS. The top
level connects to them from above, as it will feed them. Static IR drop
inside the block is budgeted at 3% of the supply with 2.5 mW for each SRAM.
The drop of the top level's own grid adds to it.

Frame alignment
---------------

Every accepted symbol leaves exactly 2,333 cycles after it entered, at
``TEST_PHASES`` = 20. Downstream frame alignment may rely on this constant,
which includes 28 cycles from the delay-line read to the output, inside the
36 allowed.
