Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each row gives the failing case
they showed, its severity, the fix now in the specification (doc/plan.rst and
doc/interface.rst), and the test or run that covers it. Runs are the
testbench runs (``test=NAME``), the reference model's unit tests
(``model/test_model.py``) and the sign-off and project checks. A second
reading of the plan added rows S1 to S5, a reading of the signed-off
layout and its hand-off added rows C1 to C4, and a reading of release 1.1's
power report added row P1. The plan of the 1.5 GHz grade (release 1.3) was
read against its budgets, which added rows G1 to G6, and a reading of release
1.2's models and records added rows F1 and F2. The plan of the spare cells
(release 1.4) was read against its budgets and mode changes, which added rows
T1 to T5 and M1, and a reading of release 1.3's records added rows K1 and K2.
The plan of the first change of function in metal only (release 1.5) was read
against its limits, budgets and mode changes, which added rows U1 to U5, and a
reading of release 1.4's records added rows H1 to H4. The plan of release 1.7,
which adds the wide-word derivative ``cru_w`` beside the product, was read
against its limits, its delay-line schedule and the scripts that must serve
two designs, which added rows W1 to W5.

.. table:: Findings

   ====  ===========================================  ========  ==========================================  ==========================================
   id    failing case                                 severity  fix                                         covered by
   ====  ===========================================  ========  ==========================================  ==========================================
   R1    QPSK pilots sliced as 16-QAM pull any        high      pilot flag and codes travel with the first  ``test=pilots`` (noise-free 16-QAM and
         window with 13 or more pilots to the                   16 cycles, pilots decided against the       64-QAM, every symbol near frame starts)
         -28 degree test phase                                  frame's pattern
   R2    saturated window sums go to zero after a     high      distances clipped at 2,047, so 32-symbol    ``test=modswitch``, model test of the clip
         modulation switch and a far lane wins                  sums (at most 65,504) are exact in 16 bits
   R3    recursive state without reset, X from idle   high      core reset clears sums, Kalman state,       gate-level runs from random starts, the
         banks reaching the sums                                unwrap count and records; copies zero       four-state run of ``scripts/xcheck``,
                                                                outside frames; distances forced to zero    ``test=reset_core``
                                                                during reset and outside frames
   R4    first stage cuts leave search and rotator    high      stages cut from synthesized delays to 380   stage-fill report on the placed and routed
         stages at 46 to 59% of the period                      to 580 ps; the window loop is one 16-bit    database
                                                                addition after the pair sums
   R5    a 500 to 650 ps stage band cannot fit in     high      usable path derived as 612 ps, target       placed timing at SS with scan flops, gates,
         the period                                             band 482 to 612 ps                          OCV and uncertainty
   R6    "read at t + 2304 in bank w + 1" gives a     high      addressing stated per cycle T, read         latency assertion on every symbol in every
         2,048-cycle delay                                      position (T + 256) mod 2560                 run, ``FIGURE latency_cycles``
   R7    gates closed during reset and after a        high      output-side enable on during reset and for  ``test=framing`` (gaps, zero outputs after
         burst leave stale outputs                              48 cycles after the last read, port and     a burst), ``test=reset_core``, four-state
                                                                valid registers ungated, pilot gate on the  run
                                                                registered ``eq_sof``, smoother ungated
   R8    both resets during a commit tear the         high      reset states cross by ``cru_sync``,         ``test=reset_cfg``, ``test=reset_both``,
         configuration; a core reset alone leaves               commits held during core reset,             ``test=config``
         defaults while reads return programmed                 four-phase handshake, refetch after core
         values                                                 reset, default commit after register reset
   R9    no mode repairs shift hold; chains ending    high      flow SDC leaves ``scan_en`` free, sign-off  ``signoff`` timing in ``shift`` at FF, scan
         on synchronizer first stages                           modes hold it; chains avoid first stages    shift simulation, ``crossings``
   R10   end strips of 13.9 um beside a centred       high      row flush with the south-west corner in     ``signoff run --early`` taps,
         SRAM row get no taps                                   facing pairs, narrow strips blocked         ``scripts/check_floorplan.tcl``
   R11   the modulation tag and rotator operands      medium    one register copy per lane group for every  fanout check on the routed database
         drive far more than 32 sinks                           broadcast and for the rotator operands
   R12   a fixed two-cycle minimum tree misses at     medium    tree cycles follow ``TEST_PHASES``          placed timing and stage fill at the chosen
         20 test phases and under-fills at 6                                                                count
   R13   total phase, cosine and sine do not fit in   medium    three stages                                placed timing
         two stages
   R14   16-bit frequency drifts 5.6 degrees over a   medium    16 fraction bits in the track; reference    model test of a constant frequency over a
         frame; pilot phase belongs to symbol 15.5              at half-symbol position 31                  frame
   R15   the kit's SRAM model ORs writes              medium    own overwriting model named as the macro    every RTL and gate-level run through the
                                                                                                            delay line
   S1    each frame derotated by its own phase        high      continuous track from ``A_n`` to the next   ``test=pilots``, ``check_boundaries``
         jumps at frame boundaries, and the window              frame's smoothed phase, frequency alone     (frequency sweeping 1.5 to 3.5 LSB per
         across the jump picks the wrong phase                  before a gap                                symbol, no decision error in the first and
                                                                                                            last 64 symbols of each 64-QAM frame)
   S2    a zero lane input has a nonzero distance,    high      distances, not lane inputs, forced to zero  ``test=reset_core``,
         so a cleared sum differs from its history              during reset and outside frames             ``check_window_after_reset`` (noise-free
                                                                                                            QPSK at +-32 and zero phase, every
                                                                                                            residual the test phase nearest zero)
   S3    the smoother has no rule for its first       high      direct load after reset and after a gap     ``test=gaps``,
         frame or for gaps                                      over 4,096 cycles, prediction over the      ``check_direct_load_after_reset`` and
                                                                elapsed time                                ``check_elapsed_prediction`` (first frame
                                                                                                            at 0.45 turn, 1,536-cycle gap at 4 LSB per
                                                                                                            symbol); ``test=reset_cfg``,
                                                                                                            ``check_direct_load_after_gap``; model
                                                                                                            tests
   S4    a new pilot pattern is applied to older      high      pattern stored in each frame's record at    ``test=config``,
         frames still in the delay line                         ``eq_sof``                                  ``check_pattern_in_flight`` (frames
                                                                                                            leaving under a pattern a quarter turn off
                                                                                                            on up to 16 pilots)
   S5    a frame right after a core reset uses the    high      acceptance closed until the fetched         ``test=reset_core``,
         old configuration                                      configuration is active, bound stated       ``check_first_frame_after_reset``
                                                                                                            (``eq_sof`` in the first cycle after the
                                                                                                            reset, fetched pattern)
   C1    the test enable of one output-side clock     medium    gate windows fixed in the plan (Clock gate  gate bench (extra bench, ``gaps``,
         gate inverted leaves the gate open in                  windows); the design is unchanged           ``framing``, ``reset_core`` with
         functional mode, and every run passes                                                              ``+gate_checks``), mutant
                                                                                                            ``cru_clock_gate.v:8`` caught
   C2    the project checks were seen to fail on a    medium    each bad input is a ``[[fault]]`` of the    sign-off ``faults`` check, the release
         bad input once by hand, so a later change              sign-off configuration, planted again by    run
         can leave one that passes everything                   the sign-off command
   C3    the abstract views were not held to the      high      ``scripts/check_abstract.tcl``: LEF size,   ``make check-abstract`` in ``make
         routed block; a top level timed by them                pins, straps and obstructions, Liberty      signoff``, its ``[[fault]]``, and
         can miss what flat timing shows                        arcs against flat timing                    ``[[rebuilt]]`` on the committed views
   C4    the constraints source a script outside      medium    standalone SDC for each mode and corner,    slack of every port group equal with
         the repository, which a top level cannot               port delays written out as numbers from     either SDC (``make handoff``)
         read                                                   the routed database
   P1    every SRAM is charged at every ``clk_core``  medium    a clock gate for each bank, open only for   power check on the workload run with the
         edge: its Liberty gives the clock pin an               a frame word that the bank writes or        goal of at most 85 mW (release 1.2, run
         energy with no ``when`` condition, so the              reads; the frame records and the smoother   9); gate bench windows of the 25 gates;
         eight idle banks take about 29 of release              behind two gates opened by their frame      every run of the locked bench bit-exact
         1.1's 116.8 mW                                         work (plan, Clock gate windows)
   G1    halving a full stage leaves two stages       medium    the 667 ps budget keeps release 1.2's cut   ``make stage-fill`` at 667 ps on the
         under 65% of 667 ps, which a stage-fill                (plan, Timing budget at 667 ps); the        routed database, every register of the
         report at the old period does not judge                stage-fill report reads the period from     eleven stages named by pattern
                                                                the constraints
   G2    an earlier read puts the read two banks on   high      read position and bank stated per cycle,    gate bench on the rewritten windows
         near each bank's end, which a gate table of            the read 257 positions ahead of the write   (``make gate-checks``, five runs); fault
         constants misses                                       register; the gate table takes the read     ``bank_read_boundary``, also caught by
                                                                offset and the bank rule                    every main bench run
   G3    a non-negative slack passes an SRAM path at  high      floors of +80.0 ps setup at SS and +11.7    ``make check-boundary`` in ``make
         +1 ps, although the macro's view is typical            ps hold at FF; split read select and write  signoff``, its ``[[fault]]``
         only                                                   registers by the row; the flow bounds the   ``sram_read_far``
                                                                macros' paths 90 ps under the period
   G4    the floorplan check allowed one point over   medium    a ceiling of 67% starting utilization in    ``make check-floorplan``
         63%, about 870 flip-flops, in a frozen                 the frozen outline
         outline
   G5    a power goal rounded to 92 mW gives away     low       91.5 mW: 25.0 mW of macros and 1.48 mW of   sign-off power goal
         0.5 mW                                                 leakage kept, the rest scaled by 741/667
   G6    release 1.2's layout misses 667 ps at 2,081  high      synthesis and repair against 667 ps; no     ``scripts/budget_classes.tcl`` on run 9
         endpoints, 23 to 70 ps short                           new stage (plan, Timing budget at 667 ps)   and on the release layout; sign-off timing
                                                                                                            at 667 ps
   F1    a port register that also drives a far load  medium    write registers by the bank row carry the   port arcs of the 1.2 and 1.3 models side
         is placed away from its pin: ``eq_valid``'s            bank data and enables, so the port          by side in the run record; duplication
         setup in the model grew from -10.8 to 51.2             registers keep a local load                 list
         ps in release 1.2
   F2    a release commit named where its release     medium    each release names the one commit at which  ``make signoff`` and ``signoff run
         run passed only in a clone brought forward             both runs passed; 1.3's release run from a  --release`` in clean clones of the same
         with its build kept                                    clean clone with an empty build             commit
   T1    tied-off spare SDFH flip-flops break the     high      spare flip-flops are made before the        chain coverage of ``make check-floorplan``
         chain coverage; stitched with scan enable              chains are stitched, with ``SE`` on         (18,921 of 18,921 flip-flops) and the
         tied, they break their chain in shift, so              ``scan_en`` and ``D`` tied, and join the    shift simulation of every chain (``make
         an ECO register on one leaves full scan                chains by location                          scan-shift``)
   T2    an 8 x 4 grid spread evenly leaves the band  medium    the grid's outer rows at y 57.0 and 135.0   largest distance of ``make check-spares``
         above the SRAM row 20.7 um and the strip's             um, two clusters of their own in the strip
         corners 58 um from a cluster                           (doc/floorplan.rst, Spare cells)
   T3    a spare on the ungated tree cannot stand in  high      two AOI22 and two inverters in every        cluster mix in ``make check-spares``; the
         for one of the 92% of gated registers                  cluster, a hold multiplexer for each spare  rehearsal clones a gated register onto a
         without a hold multiplexer                             flip-flop, with the gate's enable routed    spare flip-flop with that multiplexer
                                                                to the cluster
   T4    incremental routing moves neighbouring       medium    the metal-only stage holds only the base    the rehearsal's frozen table and its
         wires and clock trunks, so only base layers            layers and M8 and M9; insertion delay and   insertion-delay and skew figures
         and M8 and M9 can be held, and the clock               skew are checked again after it             (runs/rehearsal_14.rst)
         must be checked again
   T5    a spare buffer on one net is a change that   medium    the rehearsal rebuilds a register and its   the rehearsal's equivalence check
         the frozen logic already allows, so it                 next-state cone from spare cells
         proves nothing about building from spares
   M1    the block has no spare cells, so a change    medium    34 clusters of 25 cells on a grid with a    ``make check-spares``, its ``[[fault]]``
         after its base layers are fixed needs a                20 um reach, fixed from placement on        ``spare_moved``; the rehearsal
         new layout
   K1    the run record gives 15.8% of tracks used    low       the picture and the record state one basis  ``make congestion-picture`` and the run
         at global route while the congestion                   for the congestion figure                   record's congestion section
         picture reads 60 to 80%
   K2    the boundary check read the write-data hold  high      the check reads the paths as the sign-off   ``make check-boundary`` against the
         into bank 3 of release 1.2 at +11.7 ps and             does                                        sign-off's timing of the same paths
         the sign-off's timer at +8.4 ps, so it                                                             (runs/run19_spares.rst)
         read the floor more kindly than sign-off
   U1    folding the gate table into the main bench   high      the gate bench stays an extra bench; new    the release 1.5 sign-off's design and
         needs probes inside the block, and a new               scenarios go into existing runs and their   bench checks (twelve runs); mutant draws
         64-QAM or clock-phase run would be the main            generated cases; the verification manual    of the default seed and seeds 7, 13 and 21
         bench's thirteenth                                     argues each gate-enable mutant
   U2    the four-state check's bench holds ID        high      every bench that holds the ID or the lock   ``make eco-xcheck`` in ``make signoff``;
         0x43525501 and its script takes the root's             rule is patched; ``scripts/xcheck`` and     faults ``id_1_4_xcheck`` and
         bench, so ``make signoff`` fails on the                ``scripts/smoother_margin`` take the        ``dm_valid_from_sof`` on the copy
         patched copy                                           copy's bench for release 1.5
   U3    the new register needs the end of the range  medium    the lock's D input and the compare's        ECO paths at SS and FF in the release 1.5
         compare, and one spare gate at 20 um costs             arrival were timed on run 19 first; the     record (runs/run20_eco.rst)
         about 87 ps, so a cluster chosen by                    nearest cluster (r2c0, 13.0 um) is used,
         distance alone can miss setup                          and no new gate follows the compare
   U4    the spare check holds every spare input to   medium    the check reads the used spares from the    ``make check-spares`` on both layouts
         a tie, so it fails on the changed layout by            moves file, holds them to master, place     (``eco-check-spares``); faults
         design                                                 and status, and the rest to the tie and     ``spare_moved`` and ``eco_moves_unknown``
                                                                reach rules
   U5    a ``nets_rerouted`` bound equal to the       medium    a bound of the 21 touched nets plus 10 for  the frozen check's figures in the release
         touched nets fails on the first neighbour              neighbours; the record lists each extra     1.5 sign-off
         that the router moves                                  net, and insertion delay is checked again
   H1    repair at placement put a hold buffer        low       fixed at the cause in release 1.6: the      ``make check-hold-buffers`` (774 delay
         (HB1xp67) on a bounded macro path as a                 flow bars the delay cells from every        cells not made by hold repair on the old
         setup rebuffer                                         repair but hold repair (repair_hold frees   cell list, none on release 1.6); fault
                                                                them only there); the project checks list   ``hold_buffer_planted``
                                                                every delay cell with the stage that made
                                                                it
   H2    the stage-fill report, budget classes and    medium    they read the hand-off SPEF, which is the   ``make stage-fill`` and ``make check-
         two faults read the finish stage's own                 sign-off's extraction, and fail without it  insertion``; faults ``far_result`` and
         extraction                                                                                         ``far_tree_buffers``
   H3    ``st_frame_error``'s clock to output grew    low       traced: an inverter of the output path was  the trace in the integration notes
         44.8 ps at SS from release 1.3 to 1.4,                 placed 65.5 um from its register and port   (changes from release 1.3); port budget
         cause not traced                                       after the spares were inserted              +86.5 ps
   H4    the spare check did not read don't-touch     medium    the check reads the attribute from the      ``make check-spares``; fault
                                                                layout database and lists the spares that   ``spare_released``
                                                                the change released
   V1    the patch rewrote ``design.json`` to the     high      every folded file equals the copy but       CI on the fold commit e63118f (passed, 575
         copy's paths and ``+cases=`` plusargs, and             ``design.json``, which keeps the root's     s); ``make signoff`` in a clean clone of
         ``make ci`` and ``make signoff`` went                  paths (the comparison is in the fold        release 1.6
         through the copy, whose patch fails on                 commit's message); the same commit moves
         folded files                                           both targets onto ``signoff/cru_1g5.toml``
                                                                and drops the copy's targets
   V2    margins written as goals and left pending    high      the margins are release targets: each       the release run of release 1.6; goals
         after three misses make the verdict OPEN,              met one becomes a goal or a floor of the    ``power_mw`` at most 90.5 and
         which the release run refuses                          project's check; a missed one would stay    ``setup_slack_func_SS_ns`` at least 0.010
                                                                open in the README and the record with
                                                                release 1.5's bound and no pending row
   V3    the sign-off has no SRAM hold figure, and a  medium    +16.7 ps is release 1.6's floor of the      ``make check-boundary``; fault
         goal on the worst hold at FF would bind                boundary check; its fault message was read  ``sram_read_far``
         every endpoint                                         again on release 1.6
   V4    the locked bench holds ID 0x43525502, so     medium    rebuilding releases 1.4 and 1.5 is not      open until then: ``signoff lock`` at
         ``make signoff`` at 4bf8bf5 and 5824929                part of the release; the lock keeps         5824929 was not run
         fails the lock check                                   release 1.6's bench through release 1.7,
                                                                and the check passes again once release
                                                                1.7 is accepted
   V5    90.5 mW had no source: release 1.3's         medium    the plan budgets the levers by component    runs/run22_respin.rst, Power levers:
         components with the spares give about 90.55            before the layout (Power budget of release  91.597 mW for the first trial, 90.359 mW
         mW and the RTL is frozen                               1.6), and the record measures each one      for release 1.6
                                                                with the sign-off's power check on a full
                                                                layout
   W1    a 128-bit word written from registers three  high      the word is written from a three-stage      gate bench of ``cru_w`` (writes in even
         cycles after its first input cycle and read            chain 2,301 cycles before its read, so      and reads in odd positions, no bank read
         2,305 cycles after it gives an even gap of             writes fall in even and reads in odd        and written in one cycle, one bank a
         2,302 cycles, which puts every read on a               positions (plan, Wide-word delay line);     cycle); delay-line pair test; faults
         write cycle, half of them in the bank being            a look-ahead queue opens the read of a      ``bank_write_early_w``,
         written                                                frame's first word in a high half           ``write_chain_early_w``,
                                                                                                            ``bank_read_ahead_dropped_w``
   W2    the floorplan script and check assume ten    medium    macro count, row start, orientations,       ``make check-floorplan`` on both designs;
         macros flush with the south-west corner and            channel width and row length come from      the product's floorplan to routed DEFs
         block every strip west of the first macro              each design's settings, and only strips     byte for byte run 22's; the check seen to
         whatever its width                                     under 14 um are blocked                     fail with bank 0 moved to the west edge
   W3    a four-state run of the derivative that      high      every script that reads RTL takes the       fault ``xcheck_product_files_w``;
         simulates the product's files passes                   design file; the four-state run fails       ``make xcheck`` on the derivative
         without testing it                                     when the simulated RTL lacks the build's
                                                                macro
   W4    the hand-off manifest names the newest run   medium    the run record is set for each design       ``make handoff``: each manifest names its
         record, so a derivative's record would be              (``HANDOFF_RUN``), and each manifest        design file, configuration, run record
         named in the product's manifest                        names its design file, sign-off             and macro master
                                                                configuration and macro master; a
                                                                missing record fails the hand-off
   W5    release targets written as goals make the    medium    power at most 88.0 mW and setup in func     run 23: 86.831 mW, +11.6 ps, both met, no
         verdict FAIL until met, and one missed                 at SS at least +10 ps are goals of          pending row
         three times would block the release                    ``signoff/cru_w.toml`` from its first
                                                                commit; a target missed after three
                                                                attempts would stay in ``signoff/pending``
                                                                with its best figure, and the README would
                                                                say that the derivative is not signed off
                                                                on it
   ====  ===========================================  ========  ==========================================  ==========================================

Release 1.2 puts the smoother behind a gate, which R7's fix had left ungated.
The work gate is open in reset and for the edge that clears each of the
smoother's result pulses, so no stale pulse or state can remain when it
closes.

The reviewers also raised the tie rule of the select and the window span
(fixed in the plan), the insertion-delay margin (about 360 ps estimated against
380 ps, so the tree is planned from the first layout), one hold delay cell on
every SRAM input at the fast corner, and the status holding register, which is
not reset because the other side may sample it.
