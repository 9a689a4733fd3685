Run 9: release 1.2, power recovery
==================================

Release 1.2 is a new layout from RTL with the same function as release 1.1,
bit for bit at every port, and the same outline, pins and power grid. Its
goal is the sign-off's power check on the unchanged ``workload`` run at TT:
at most 85 mW, against release 1.1's 116.84 mW. It reaches 80.99 mW.

Finding
-------

The per-instance power of release 1.1's sign-off (``power/instances.tsv``)
gives the ten SRAMs 62.73 mW. 25.0 mW of that is the 2.5 mW a macro that the
sign-off adds to each instance. Nearly all the rest is the macro's clock pin:
its Liberty gives ``clk`` an internal energy of 1.345 on each edge, rising
and falling, with no ``when`` condition, so every instance was charged
3.63 mW whether ``ce_in`` was high or not. ``cru_delay`` enables only the
write bank and the read bank, so about 29 mW went into eight banks doing
nothing. The same table gives 3,306 flip-flops on the free ``clk_core``
5.71 mW, and most of them change a few times a frame (frame records 1.45 mW,
smoother 1.90 mW, configuration 0.57 mW).

Candidates
----------

Each candidate was estimated from release 1.1's table before it was built.
The results are the sign-off power check on a full layout of each step.

.. table:: Candidates, estimates and results

   ===================================  ==============  ==============================  ==========
   candidate                            estimate        result                          kept
   ===================================  ==============  ==============================  ==========
   a gate for each bank, open for its   -28.7 mW        macros 62.73 to 34.17 mW        yes
   write and read runs (21.0% of the    (10 x 3.63 x    (-28.56), commit cf74b5d
   workload's edges)                    0.79)
   gates for the frame records and the  -3.2 mW and     registers 30.56 to 27.52 mW,    yes
   smoother, one enable (3.5% of the    part of the     clock tree 9.12 to 8.03 mW;
   edges)                               tree            84.34 mW with the above
   bank gates open only for frame       -2.3 mW (bank   84.34 to 81.48 mW (macros       yes
   words (14.6% of the edges)           duty 21.0% to   -2.48, registers -0.33),
                                        14.6%)          commit b517758
   downsizing on paths with slack       a few percent   no cell changed in three        no
   (``repair_timing -recover_power``    of 14.4 mW of   tries (setup margins of 20, 4
   as a stage after the tree)           logic           and 0 ps); the repair was
                                                        taken back as saving no area
   a gate for the configuration's core  -0.55 mW        not built                       no
   side (pending and active sets,
   status holding)
   write data and address gated per     at most         not built: the long nets stay,  no
   bank                                 -0.6 mW (the    and 640 gates more would take
                                        final drivers   power of their own
                                        of the 640
                                        ``wd_in``
                                        pins)
   flip-flops from LVT to RVT where     at most         not built: the clock pin's      no
   slack allows                         -0.6 mW         energy differs by 3.6%
   ===================================  ==============  ==============================  ==========

The first two candidates were built in one layout, and the power check splits
them by component (macros against registers and tree). The intermediate
layouts of commits cf74b5d and b517758 still derived the outline from the
netlist, which had grown the die to 223.074 x 150.390 um. Commit 95ed9b5
holds the core at release 1.0's frozen 218.592 x 145.800 um, and commit
9d9c7b5 places every pin from release 1.1's LEF, because the pin placer had
moved pins along their edges with the new netlist. That layout passed every
check of a whole sign-off at 81.78 mW except the fanout check:
``valid_line[8]`` drove 35 sinks, the twenty windows' valid inputs among
them. Commit fb92424 gives the windows two copies of that register
(``window_valid``, doc/duplication.rst), and its layout is run 9.

Power
-----

.. table:: Power on the workload run at TT (sign-off figures, runs 8 and 9)

   ==========================  ============  ============
   figure                      release 1.1   release 1.2
   ==========================  ============  ============
   ``power_mw``                116.84        80.99
   ``clock_power_mw``          9.12          7.69
   ``sequential_power_mw``     30.56         27.39
   ``combinational_power_mw``  14.44         14.22
   ``macro_power_mw``          62.73         31.69
   ``internal_power_mw``       73.15         38.48
   ``switching_power_mw``      17.22         16.04
   ``leakage_power_mw``        1.48          1.48
   ==========================  ============  ============

``internal``, ``switching`` and ``leakage`` leave out the 25.0 mW that the
sign-off adds for the macros. ``scripts/power_units.py`` splits each run's
table by unit: a numbered cell goes to the unit of the first register that it
drives, and the macros include the cells that drive their pins.

.. table:: Power by unit (mW, runs 8 and 9)

   ==========================  ============  ============
   unit                        release 1.1   release 1.2
   ==========================  ============  ============
   delay-line macros           63.45         32.39
   search array                25.32         25.26
   clock tree                  9.12          7.68
   rotator                     5.34          5.33
   coarse derotation           3.56          3.47
   symbol and coarse pipeline  3.08          3.07
   input and records           2.43          1.03
   smoother                    1.93          0.12
   select                      0.90          0.90
   configuration               0.60          0.58
   delay line, other           0.46          0.49
   interpolation               0.24          0.24
   pilot estimator             0.22          0.23
   slip                        0.14          0.15
   ports and other             0.04          0.04
   total                       116.84        80.99
   ==========================  ============  ============

The bank saving is the Liberty model's. A real macro's idle clock energy is
not zero and is not known here, so 80.99 mW is an estimate.

Timing and layout
-----------------

.. table:: Release 1.1 (run 8) and release 1.2 (run 9), sign-off and project check figures

   ==============================  ============  ============
   figure                          release 1.1   release 1.2
   ==============================  ============  ============
   setup, func, SS                 +10.2 ps      +12.2 ps
   setup, shift, SS                +460.0 ps     +452.0 ps
   hold, func and shift, FF        +10.8 ps      +8.4 ps
   insertion delay, latest sink    215.9 ps SS,  208.3 ps SS,
                                   134.2 ps FF   131.4 ps FF
   clock skew                      12.2 ps       12.4 ps
   static IR drop, VDD             0.88%         0.62%
   SLVT share                      11.8%         12.1%
   worst datapath fanout           31            31
   stage fill                      84.5 to       84.7 to
                                   95.1%         95.3%
   synthesized cells               82,106        81,598
   placed cells                    90,724        90,087
   flip-flops                      18,297        18,311
   cell area                       13,727.9 um2  13,651.6 um2
   wire length                     347,905 um    347,016 um
   DRC, router                     0             0
   ==============================  ============  ============

The flow reached +4.1 ps of setup at SS and the sign-off found no
violation, so the scripted ECO stage had nothing to repair. The fourteen new
flip-flops are the gate enables' reset terms and the window valid copies.

SRAM clocks
-----------

Each SRAM's clock pin is now driven through one buffer from its bank gate,
which is a sink of the register tree. ``scripts/report_boundary.tcl`` on run
9's routed database, with its extracted parasitics, one corner a session:

::

   slow: clk_core SRAM clock pins    10  clock arrival min  196.8  max  202.7
   slow: out of SRAM, setup         80.0  u_delay.bank[3].u_sram.bank/rd_out[26] -> u_delay.read_word[26]
   slow: out of SRAM, hold         218.2  u_delay.bank[4].u_sram.bank/rd_out[35] -> u_delay.read_word[35]
   slow: into SRAM, setup          101.6  u_core_sync.second_stage -> u_delay.bank[6].u_sram.bank/wd_in[3]
   slow: into SRAM, hold            79.4  u_input.data_port[32] -> u_delay.bank[3].u_sram.bank/wd_in[32]
   slow: bank gate enable, setup   147.5  u_core_sync.second_stage -> u_delay.bank[9].u_bank_gate.gate/ENA
   fast: clk_core SRAM clock pins    10  clock arrival min  119.7  max  127.5
   fast: into SRAM, hold            11.7  u_input.data_port[32] -> u_delay.bank[3].u_sram.bank/wd_in[32]
   fast: bank gate enable, hold     70.7  u_delay.clock_reset[2] -> u_delay.bank[2].u_bank_gate.gate/ENA

The port registers' clock arrives at 197.4 to 204.1 ps at SS, so the macros
are clocked within the port registers' spread. The smallest margin is again
the hold into a write-data pin at FF (11.7 ps, 13.6 ps in release 1.0), and
the SRAM view is typical only, so these are estimates.

Abstract
--------

The LEF built from run 9 is byte for byte release 1.1's, and the sign-off's
``[[rebuilt]]`` check compares it with ``views/release_1.1/cru.lef``. The
timing models change with the new layout. ``scripts/compare_models.py``
gives the largest change of each kind of arc against release 1.1's models,
interpolated at 1.1's slew and load points:

.. table:: Largest changes of the Liberty models against release 1.1 (ps)

   ==========================  ===========  ===============================================
   arc kind                    SS / FF      where
   ==========================  ===========  ===============================================
   setup                       +62.3 /      ``eq_valid``, -10.8 to 51.2 ps at SS and -31.4
                               +21.4        to -10.3 ps at FF
   hold                        -56.7 /      ``eq_valid``, 64.7 to 8.2 ps at SS
                               -18.6
   clock to output             -99.7 /      a scan output's transition; ``st_slip``
                               +27.5        311.7 to 362.8 ps at SS at the least load
   scan enable to scan output  -99.7 /      combinational, scan only
                               +34.9
   clock tree path, late       -6.9 /       ``clk_core``, 187.7 to 180.8 ps at SS
                               -3.3
   clock tree path, early      +1.4 /       ``clk_core`` and ``cfg_clk``
                               +1.2
   ==========================  ===========  ===============================================

``eq_valid`` moves most among the inputs because its port register now also
drives the write bank's clock enable along the SRAM row. It stays inside the
port budget of 300 ps, which the sign-off checks.

Every port keeps its arcs. The port budgets of the sign-off constraints are
unchanged, and the port timing inside the block moves only with the tree
(doc/integration.rst).

Sign-off runs
-------------

``signoff run signoff/cru.toml --record`` on the working tree of commit
fb92424 gave SIGNOFF PASS with 30 checks and wrote ``runs/signoff.csv``.
Its ``rebuilt`` check read hand-off views that a concurrent ``make handoff``
was still rewriting, so it is not counted. The views were then committed
(a003fe1), and from that commit:

.. table:: Sign-off runs of release 1.2

   ====================================  =========================================  ============
   run                                   result                                     time
   ====================================  =========================================  ============
   ``make signoff``, clean clone,        SIGNOFF PASS, 31 checks; routed DEF equal  3,727 s
   empty ``build/``                      to run 9's; record check matched
   ``.ci/run``, clean clone, empty       pass                                       591 s
   home folder
   ====================================  =========================================  ============

The first release run, in a second clean clone beside ``make signoff``, was
ended by the kernel's out-of-memory killer 45 minutes in, after 11 passing
checks, because two whole sign-offs at once exceed the machine's 47 GB. It
was run again in the same clone once ``make signoff`` had finished. That run
passed 30 checks and failed ``faults`` with 14 of 19: every planted fault
was caught, but five commands printed other counts than on release 1.0's
layout, which their ``says`` lines still held (124 registers over 32 sinks,
chain 3 of 1,131 flops, 14,559 sinks over 380 ps, two rotator stages, 74.8 ps
in the raised table). Commit 4cc2a95 holds the new messages, and the clone
was brought to it with its build kept, since only the configuration changed.
The release run of 4cc2a95 then gave SIGNOFF PASS with 31 checks, 19 of 19
faults, and mutants by the main bench alone of 28 of 30 and 18 of 20, in
2,066 s.

Not kept, not run
-----------------

* The downsizing stage was tried three times and changed no cell, so it is
  not in the flow.
* The configuration gate and the per-bank data gating were estimated and not
  built, because the goal was met with 4.0 mW to spare.
* No proof of equivalence between release 1.1's RTL and 1.2's was run. The
  gates keep state that no output reads (the smoother's multiplier pipeline,
  the read word outside frames) different, so bit-exactness rests on the
  locked testbench, whose twelve runs pass unchanged.
