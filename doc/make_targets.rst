Make targets
============

The product is described by ``design.json`` and builds in ``build/``, which
holds every result and may be a link to a scratch folder. A derivative has
its own design file under ``designs/``, chosen with ``DESIGN``. It builds in
``build/NAME`` and may set its own settings in a make include beside its
design file (``designs/NAME.mk``): ``designs/cru_w.mk`` names the
derivative's layout settings (``flow/cru_w.tcl``), gate table, sign-off
configuration (``signoff/cru_w.toml``), run record and extra project checks.
The sign-off configuration of the product is ``signoff/cru_1g5.toml``. Every
target below builds the design of ``DESIGN`` (``make DESIGN=designs/cru_w.json
finish``), except ``ci``, ``signoff`` and ``handoff``, which run their steps
for the product and every derivative in turn (``ci-cru``, ``ci-cru_w``,
``signoff-cru``, ``signoff-cru_w``, ``handoff-cru``, ``handoff-cru_w``). The tools
behind each step are listed in the tools manual (`Tools
<../tools/README.rst>`__, Steps).

Main targets
------------

.. table:: Main targets

   =============================  ======================================================
   target                         what it does
   =============================  ======================================================
   ``make ci``                    the test command: the sign-off's function checks
                                  (lock, design, the testbench, coverage, mutants), the
                                  testbench, synthesis, the flow through detailed
                                  routing and GDS, early sign-off on the placed DEF,
                                  the floorplan check, the spare check, the hold-buffer
                                  list, the flow's slack and router markers against
                                  ``signoff/pending``, equivalence of the final netlist
                                  with the RTL, then for the product the rehearsal of
                                  a metal-only change with its flow check, and for the
                                  derivative the port comparison and the delay-line
                                  pair test; the two designs side by side on a machine
                                  with 12 cores or more
   ``make signoff``               for each design: the layout from the sources, the
                                  hand-off views, equivalence, the flow check and the
                                  project checks, for the product the rehearsal (whose
                                  GDS a release run's fault needs), then the whole
                                  sign-off run of its configuration; one design after
                                  the other unless ``SIGNOFF_JOBS=2``
   ``make handoff``               the hand-off folders ``build/handoff`` and
                                  ``build/cru_w/handoff``
   ``make compare-ports``         every output port of ``DESIGN`` against the
                                  product's, cycle by cycle, on every testbench run
   ``make delay-pair``            the derivative's delay line against the product's in
                                  a unit testbench, five seeds
   ``make compare-lef-pins``      size and pin shapes of the hand-off abstract against
                                  ``views/cru.lef``
   ``make bench``                 the twelve testbench runs in the simulator
   ``make gate-bench``            the gate bench's copy of the testbench
   ``make gate-checks``           the gate bench's five runs in the simulator
   ``make smoother-margin``       the twelve testbench runs with a probe on the frame
                                  records: cycles from each track to its frame's read
   ``make synth``                 synthesis at the slow corner
   ``make finish``                floorplan, placement, clock tree, routing, ECO, GDS
   ``make views``                 LEF and Liberty at SS and FF
   ``make project-checks``        SLVT share, fanout, spares (``make check-spares``),
                                  hold buffers, stage fill, insertion delay, four-state
                                  run, scan shift, floorplan, abstract, SRAM margins
                                  (``make check-boundary``), and the design's own
                                  (``PROJECT_CHECKS_MORE``)
   ``make congestion-picture``    routing congestion at global route, as a picture
   ``make spare-map``             the spare-cell clusters and their reach, as a picture
   ``make metal-eco``             pin moves of ``METAL_ECO_MOVES`` onto spare cells in
                                  a copy of the routed layout (``build/metal_eco``)
   ``make rehearsal-moves``       ``eco/rehearsal.moves`` made anew from the synthesis
                                  netlist and the routed DEF
   ``make rehearsal``             the metal-only ECO of ``eco/rehearsal.moves`` into
                                  ``build/rehearsal``, checked by
                                  ``rehearsal-check-flow``, ``rehearsal-compare-gds``
                                  and ``rehearsal-signoff``
                                  (``signoff/cru_1g5_rehearsal.toml``)
   ``make compare-gds``           the layers of ``GDS_AFTER`` against ``GDS_BEFORE``,
                                  failing on any layer other than the router's signal
                                  metals and their vias (table in ``MASK_REPORT``)
   =============================  ======================================================

Other targets
-------------

.. table:: Other targets

   =============================  ======================================================
   target                         what it does
   =============================  ======================================================
   ``make lint``                  RTL lint
   ``make equiv``                 equivalence of the synthesized netlist and the RTL
   ``make equiv-final``           equivalence of the last layout netlist and the RTL
   ``make signoff-function``      the sign-off's lock, design, bench, coverage and
                                  mutant checks
   ``make signoff-early``         early sign-off on the placed DEF
   ``make check-flow``            the flow's slack and router markers against
                                  ``signoff/pending``
   ``make check-hold-buffers``    every delay cell of the routed layout with the stage
                                  that made it (``build/checks/hold_buffers.txt``)
   ``make port-arcs``             worst clock to output of each ``dm_*`` and ``st_*``
                                  group in the timing models of releases 1.3 and 1.5
                                  and of the hand-off, at SS and FF
   ``make floorplan`` to          one layout stage and the stages before it
   ``make eco``
   ``make redo-STAGE``            one layout stage again from the database of the one
                                  before
   ``make timing-edits``          threshold swaps for setup at SS on the routed block
                                  and its hand-off extraction, written to
                                  ``TIMING_EDITS_OUT``; run on a layout built with
                                  ``ECO_EDITS=`` empty. The ECO stage replays the
                                  design's file (``eco/timing_edits_cru.tcl``,
                                  ``eco/timing_edits_cru_w.tcl``) after its own repair
   ``make picture``               a picture of a saved layout (``PICTURE_STAGE``,
                                  placement by default)
   ``make update-views``          the committed LEF and Liberty in ``views/`` replaced
                                  by the new build's
   =============================  ======================================================

Hand-off
--------

``make handoff`` builds the views in ``build/handoff`` from a clean
checkout: GDS, LEF, Liberty at SS and FF, the routed netlist, SPEF at SS and
FF, standalone SDC for ``func`` and ``shift`` at each corner, the scan-chain
list, the spare-cell list and a manifest with the commit, the run and the
sha256 of every file. ``views/`` holds the committed LEF and Liberty models,
and the sign-off proves the LEF equal to release 1.5's in
``views/release_1.5/``. The integration notes (`Integration notes
<integration.rst>`__, Hand-off views) describe every file and what the top
level needs to know.

Test inputs
-----------

``.ci/run`` installs the packages it uses and calls ``make ci``. The test
inputs are generated by ``tests/cases/gen_cases.py`` from the reference model
in ``model/``.
