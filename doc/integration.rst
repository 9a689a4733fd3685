Integration notes
=================

``cru`` is delivered as a hardened block with the views that the modem's top
level needs. Two instances are placed, one per polarization. The block has no
I/O cells and no internal power domains. Ports and their behaviour are in the
interface manual (doc/interface.rst).

Hand-off views
--------------

``make signoff`` rebuilds every view from the sources. ``make views`` writes
them from the last routed database.

.. table:: Views

   ======================================  =============================================
   file                                    content
   ======================================  =============================================
   ``build/layout/cru.gds``                layout, standard cells and SRAMs merged
   ``build/layout/views/cru.lef``          abstract: outline, pins, obstructions up to M9
   ``build/layout/views/cru_slow.lib``     timing model at SS, 0.63 V, 100 C
   ``build/layout/views/cru_fast.lib``     timing model at FF
   ``build/layout/cru_final.v``            routed netlist with scan
   ``build/layout/cru_slow.spef``          parasitics of the routed database
   ``build/layout/views/cru_views.sdc``    constraints the models were written with
   ``constraints/cru_func.sdc``            sign-off constraints, functional mode
   ``constraints/cru_shift.sdc``           sign-off constraints, scan shift
   ``build/layout/scan_chains.txt``        the 17 chains in order
   ======================================  =============================================

Each timing model is written in a session with one corner loaded. With both
corners loaded, the fast model takes the slow clock-to-output and hides hold
misses at the top. The models are written from constraints without the
driving-cell lines, because a driving cell would be counted into every arc.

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
