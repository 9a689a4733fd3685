Run 6: clean-clone sign-off with the frozen outline
====================================================

Run 6 is release 1.0 built from a clean clone of commit 019a596 with an empty
``build/``. ``make signoff`` ran synthesis, the layout, the hand-off views,
the final equivalence check, the flow check and the project checks, and then
the whole sign-off with the locked limits that now hold the outline as a
goal on ``die_area_um2`` (33,460 to 33,467 um2). It took 3,462 s in all. The
synthesized netlist and the routed DEF are identical to run 5's, and so are
the sign-off's parasitics but for their date line. An earlier clean clone of
commit 5445bf0, which differs only in the documents and in the default file
names of the abstract check, gave the same checks and figures in 3,207 s.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  crossings    8 of 8 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 404 s
   PASS  lvs          7 of 7 items passed, 477 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  power        4 of 4 items passed, 738 s
   PASS  clocks       16 of 16 items passed, 748 s
   PASS  drc          3 of 3 items passed, 774 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
           note: 71368 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 891 s
   PASS  rtl          7 of 7 items passed, 1174 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 65 s
           note: 8 faults are planted only at a release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cru: 31 passed; not applicable: frozen, antenna, levels

The project checks passed on the same database (SLVT 11.77%, worst datapath
fanout 31, stage fill 84.5% to 95.1%, insertion delay 215.9 ps at SS and
134.2 ps at FF, no unknown control output, every chain shifting as
recorded, floorplan as planned), and so did the abstract check at both
corners. The final netlist was proved equivalent to the RTL.

Worst paths
-----------

The sign-off's timing reports give these worst paths, each the worst over
all endpoints of its kind in that mode and corner.

.. table:: Worst setup and hold path of each mode and corner (run 6)

   =====  ======  =====  ==========  ===================================================  ===================================================
   mode   corner  check  slack (ps)  start                                                end
   =====  ======  =====  ==========  ===================================================  ===================================================
   func   SS      setup  +10.2       ``u_rotator.lane[1].in_i_for_cosine[9]``             ``u_rotator.lane[1].i_cosine[19]``
   func   SS      hold   +29.8       ``u_rotator.lane[1].i_sine[23]``                     ``u_rotator.lane[1].i_sine[22]`` (scan input)
   func   TT      setup  +212.5      ``u_rotator.lane[1].in_i_for_cosine[9]``             ``u_rotator.lane[1].i_cosine[31]``
   func   TT      hold   +18.9       ``phase[4].u_window.history[3][15]``                 ``phase[4].u_window.history[15][15]`` (scan input)
   func   FF      setup  +268.3      ``u_delay.bank[1].u_sram.bank/rd_out[59]``           ``u_delay.read_word[59]``
   func   FF      hold   +10.8       ``u_input.code_shift[16]``                           ``u_input.record_pattern[2][21]`` (scan input)
   shift  SS      setup  +460.0      ``u_cfg.shadow_pilot_lo[31]``                        ``u_cfg.active_pattern_state[31]``
   shift  SS      hold   +29.8       ``u_rotator.lane[1].i_sine[23]``                     ``u_rotator.lane[1].i_sine[22]`` (scan input)
   shift  TT      setup  +553.4      ``rst_core_n``                                       ``u_core_sync.first_stage``
   shift  TT      hold   +18.9       ``phase[4].u_window.history[3][15]``                 ``phase[4].u_window.history[15][15]`` (scan input)
   shift  FF      setup  +590.9      ``rst_core_n``                                       ``u_core_sync.first_stage``
   shift  FF      hold   +10.8       ``u_input.code_shift[16]``                           ``u_input.record_pattern[2][21]`` (scan input)
   =====  ======  =====  ==========  ===================================================  ===================================================

The worst output paths in ``func`` are ``st_frame_error`` for setup (+88.6 ps
at SS) and ``dm_data[63]`` and ``st_slip_dir`` for hold (+117.5 ps at SS,
+53.3 ps at FF).

.. table:: Worst paths through the SRAMs, functional mode (run 6)

   ======  =====================  ==========  ====================================  ======================================
   corner  path                   slack (ps)  start                                 end
   ======  =====================  ==========  ====================================  ======================================
   SS      into an SRAM, setup    +103.6      ``u_core_sync.second_stage``          ``u_delay.bank[9].u_sram.bank/wd_in[3]``
   SS      into an SRAM, hold     +90.3       ``u_input.data_port[56]``             ``u_delay.bank[1].u_sram.bank/wd_in[56]``
   SS      out of an SRAM, setup  +126.9      ``u_delay.bank[3]...rd_out[62]``      ``u_delay.read_word[62]``
   SS      out of an SRAM, hold   +219.9      ``u_delay.bank[6]...rd_out[33]``      ``u_delay.read_word[33]``
   FF      into an SRAM, setup    +317.8      ``u_core_sync.second_stage``          ``u_delay.bank[9].u_sram.bank/wd_in[29]``
   FF      into an SRAM, hold     +13.6       ``u_input.data_port[2]``              ``u_delay.bank[0].u_sram.bank/wd_in[2]``
   FF      out of an SRAM, setup  +268.3      ``u_delay.bank[1]...rd_out[59]``      ``u_delay.read_word[59]``
   FF      out of an SRAM, hold   +199.5      ``u_delay.bank[6]...rd_out[33]``      ``u_delay.read_word[33]``
   ======  =====================  ==========  ====================================  ======================================

The sign-off's reports keep one path for each endpoint, and the worst hold
path at a read register comes from its bank select, not from the SRAM. The
two hold paths out of the SRAMs were therefore timed by
``scripts/report_boundary.tcl`` on run 5's routed database, which is
identical, with the sign-off's parasitics. The same session gave every other
figure of this table equal to the sign-off's. The SRAM's timing view is typical only and carries a 10% derate
either way, so these slacks are estimates. The smallest, 13.6 ps of hold into
a write-data pin at FF, is the one a characterized view would move first.

DRC rules not judged
--------------------

The deck ran on 74 of the die's 368 windows of 10 um. It found no marker in
any rule that the sign-off judges. It found 71,368 markers in the 14 rules
below, which stock ASAP7 blocks break too and which the sign-off counts as
``drc_stock_markers`` without judging them.

.. table:: Markers in the rules that the sign-off does not judge (run 6)

   ================  =======
   rule              markers
   ================  =======
   V7.M8.AUX.2       33,156
   V6.M7.AUX.2       12,603
   V4.M5.AUX.2       8,595
   M1.S.2            4,973
   LIG.S.4-5         4,844
   V2.M3.AUX.2       4,099
   V5.M6.AUX.2       2,305
   M4.S.5            598
   GATE.S.1          110
   M5.S.5            32
   LIG.LISD.S.7      24
   M4.S.3            15
   V0.S.1            9
   M4.S.4            5
   total             71,368
   ================  =======

Before and after
----------------

.. table:: Sign-off of run 5 and of run 6

   =================================  ===========================  ===========================
   item                               run 5                        run 6
   =================================  ===========================  ===========================
   checks passed                      28                           31 (rebuilt, faults and
                                                                   record now apply)
   ``die_area_um2`` goal              not in the limits            33,464, within 33,460 to
                                                                   33,467
   mutants, all modules               29 of 30                     30 of 30 with the gate
                                                                   bench (29 by the main bench)
   mutants, control logic             18 of 20                     18 of 20
   faults planted                     none listed                  4 (8 more at a release)
   committed views                    none                         LEF and two models, equal
   setup, hold, power, IR, DRC, size  as in the README             unchanged
   =================================  ===========================  ===========================

Not checked in this run: the database faults, which are planted only at a
release (run06_release.rst). Crosstalk delay and noise, electromigration,
ATPG fault coverage and dynamic IR drop were not analysed (doc/integration.rst,
What was not analysed).
