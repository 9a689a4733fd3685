Drumheller-CRU verification
===========================

The RTL of ``cru`` is verified in simulation against a bit-exact reference
model. From the same stimulus the model computes every word on the demapper
port, every status pulse and every register read, and a self-checking
testbench compares the RTL with it in every ``clk_core`` cycle. The sign-off
check then measures the line and branch coverage of the runs and draws
mutants of the RTL to see that the runs notice them.

Reference model
---------------

The model in ``model/cru_model.py`` follows the specification (Drumheller-CRU
specification) bit by bit: frame acceptance and framing errors, pilot
correlation and CORDIC, the forward and backward Kalman passes, the phase
track, the 8-bit copies, the search, unwrap and slip correction and the final
rotator. It also follows the register port of the interface manual
(Drumheller-CRU interface manual) at the level of whole transfers, with the
shadow registers, commits, both resets and the refetch after a core reset.

The model reads transfers at the cycle at which the host starts them, not at
the cycle at which the core sees them. In its strict mode it therefore refuses
stimulus whose outcome depends on the exact crossing, such as a commit within
200 cycles of an ``eq_sof``, an ``eq_sof`` while acceptance may open after a
reset, or a compared ``STATUS`` read within 300 cycles of a counter change.

The unit tests run with ``python3 -m unittest discover -s model``.

.. table:: Unit tests of the model

   ==============  ==============================================================
   group           checks
   ==============  ==============================================================
   ``Arithmetic``  rounding with ties away from zero, saturation, the distance
                   clip and exact window sums, the tie rule of the select, the
                   test phase table for 6 to 20 phases, both sine tables, the
                   CORDIC against ``atan2``
   ``Smoother``    direct load after reset and after a gap of more than 4,096
                   cycles, backward gains sampled in the cycle after the
                   deadline, a track
                   without drift at constant frequency, the track joined across
                   continuous frames
   ``Slip``        unwrap across the +-45 degree edge and the slip flag at a
                   frame start
   ``Pipeline``    latency and output framing, a modulation switch at full
                   scale, a wrong pilot pattern, the strict checks, stimulus
                   words written and read back
   ==============  ==============================================================

Test vectors
------------

The generator ``tests/cases/gen_cases.py`` builds each run from a scenario
with a fixed seed, runs the model and writes the stimulus, expect, register and
lock files. Before it writes them it checks that the model's answer does what the
scenario intends, for example the latency of every frame, the absence of
decision errors in noise-free frames, and framing errors and slips at the
expected cycles. The file formats and the per-run checks are described with
the vectors (Test vectors, Checks in the generator).

Testbench
---------

The testbench ``tb/cru_tb.sv`` runs one vector set for each ``+test=NAME``. In
every cycle it compares all ``dm_`` and ``st_`` outputs with the expect word
where that word is marked as cared for, ``st_lock`` against the run's list of
lock changes. Independently of
the vectors it checks the following.

* Every accepted input cycle leaves after 2,333 cycles, with ``dm_sof`` and
  ``dm_mod`` as sent, and nothing leaves that was not accepted.
* Outputs are zero without ``dm_valid`` and during a core reset,
  ``st_slip`` comes only with ``dm_sof``, and ``st_frame_error`` follows the
  framing rules that the bench tracks from the inputs.
* Every register transfer obeys the four-phase handshake, and every read
  returns the shadow, reset, ``COMMIT`` or ``STATUS`` value that the bench
  expects.

The register script runs on ``cfg_clk`` beside the stimulus. ``cfg_clk`` starts
3.417 ns after ``clk_core`` in every run but ``reset_both``, where it starts
8.417 ns after it, half a ``cfg_clk`` period later. The plusarg
``+cfg_phase_ns`` sets another phase. After the vectors,
the three reset runs inject resets at offsets of 0 to 9 ``cfg_clk`` cycles
into commits and status reads, and the two runs with a core reset end with a
long one. The slip run ends with a slip train that the testbench drives
itself (Slip train). The ``reset_cfg`` run is given ``+reset_request`` and
ends with reads raised around register resets (Register reset trials). A
watchdog ends a run that
stops making progress. A run prints ``FIGURE latency_cycles``, the workload
run also ``FIGURE symbols_per_cycle``, and a run that passes ends with
``BENCH PASS``. All twelve runs together take about 2.5 s in Verilator, of
which the slip train takes 0.9 s and the register reset trials 0.2 s.

.. table:: Runs

   ===============  ==============================================================  =======
   run              covers                                                          cycles
   ===============  ==============================================================  =======
   ``workload``     continuous frames of mixed modulation with noise, phase noise     7,800
                    and frequency offset
   ``modulations``  every modulation at several noise levels, a committed backward    7,800
                    gain with many low bits
   ``modswitch``    modulation changing frame to frame at full scale, distances       7,800
                    clipped at 2,047, window sums up to 65,504, a QPSK frame
                    just under twice its level turning through test phases 1
                    to 19, a 64-QAM frame held at test phase 3
   ``pilots``       lock set and cleared through one, two and three outliers in     30,974
                    a row, a direct load and a core reset, then noise-free
                    16-QAM and 64-QAM, pilots decided against the pattern,
                    carrier wander of 19 to 37
                    degrees inside frames with every frame boundary checked
   ``slip``         quarter-turn carrier ramps inside frames, slips ahead and       273,300
                    behind flagged at the next frame, frames just past the lag
                    limit and at another frame's deadline, a QPSK frame whose
                    search rises by exactly 10 test phases, then the slip train
   ``arith``        wrap of the track and total phase, rounding ties in the final     7,800
                    rotator and in the coarse copies, saturation of the output and
                    of the 8-bit copies
   ``framing``      ``eq_valid`` low inside a frame, early ``eq_sof``, a 10-cycle     7,990
                    frame, gaps, zero outputs after a burst
   ``reset_core``   core reset in mid-traffic, ``eq_sof`` just after it, shadow       7,800
                    values fetched by the core, QPSK at full level right after
                    the reset
   ``reset_cfg``    register reset in mid-traffic and inside a commit and a status    7,990
                    read, a frame accepted inside a long register reset, direct
                    load after a long gap, then with ``+reset_request`` reads
                    raised from 3 cycles before to 9 after the fall of
                    ``rst_cfg_n`` (Register reset trials)
   ``reset_both``   both resets at their minimum lengths, traffic on the reset        7,800
                    values afterwards, a register reset inside a commit at the
                    second ``cfg_clk`` phase
   ``config``       commits with frames in flight, a write during a pending           7,990
                    commit, queued commits, new backward gains applied 2 cycles
                    after a deadline, a pattern written after a commit, reads of
                    every register
   ``gaps``         gaps between frames with elapsed-time prediction, a first         7,400
                    frame at 0.45 turn, frames of 12, 15 and 16 cycles
   ===============  ==============================================================  =======

Slip train
----------

A slip can be flagged at most once per accepted frame, and frames start at
least 1,024 cycles apart, so the 255 slips that saturate the ``STATUS``
counter need at least 261,000 cycles. Vectors of that length would take
about 10 MB, so the testbench drives the train itself, 1,500 cycles after the
slip run's vectors. It sends 258 QPSK frames of 160 cycles, 1,024 cycles
apart, with the pilots of the reset pattern at the nominal level and the
carrier at zero. The data of each frame turns a quarter turn against the
pilots over 160 symbols, ahead in even frames and behind in odd ones. The
turn starts one symbol later in every other pair of frames, so that the
search wraps at the +-45 degree edge on the earlier symbol of a cycle in some
frames and on the later one in others. The unwrap count is then nonzero at
the next frame's first symbol, and every frame after the first must leave
with ``st_slip`` high and ``st_slip_dir`` giving the direction of the frame
before. Every frame also ends early with a framing error. After the train a
``STATUS`` read must give 255 in both the slip and the framing-error field.
The other output rules of the testbench hold for the train, but its words are
not compared with vectors.

The train adds about 265,700 cycles to the slip run, 0.9 s in Verilator, so
the slip run has about 36 times its former cycles, also in the gate-level
runs.

Register reset trials
---------------------

A request that is high when ``rst_cfg_n`` falls is never acknowledged, and
one raised while ``rst_cfg_n`` is low is served after the register side
leaves reset (Drumheller-CRU interface manual, Requests that meet). With
``+reset_request`` the testbench follows the run's stress resets with 117
register resets, each met by one read. Cycle F is the
``cfg_clk`` cycle in which ``rst_cfg_n`` falls. The host raises a read at the
falling edge of ``cfg_clk`` in one cycle from F - 3 to F + 9 and holds it
until ``cfg_ack``. For each raise cycle it reads ``ID``, ``PILOT_HI`` and
``STATUS`` three times each. In the first trial ``rst_cfg_n`` falls and rises
mid-cycle and is low for the minimum of 80 ns. In the other two the phases
of both edges and the length, from 80 to 110 ns, are drawn from ``+seed``
(default 1). ``PILOT_HI`` is written with a value other than its reset value
before each of its trials. The core runs throughout and sees no reset.

An acknowledge is placed in the cycle in which the host first sees it.

.. table:: Register reset trials

   ================  ==============================================================
   raise             required
   ================  ==============================================================
   F - 3 to F - 1    acknowledged by cycle F + 3 with the value from before the
                     reset, or never
   F                 either, counted
   F + 1 to F + 9    acknowledged after the reset with the ID, the reset value of
                     ``PILOT_HI`` or the ``STATUS`` value read before the trials
   ================  ==============================================================

An acknowledge after cycle F + 3 that comes before the register side has left
reset, two edges after the rise, fails in every case. A request that is not
acknowledged is held until 16 cycles after the reset and then dropped. After
each trial the port must return to idle, the same register must read
normally, and ``COMMIT`` must return to 0 once the reset values are
committed. The run prints the outcomes of each raise cycle and register.

.. table:: Outcomes on the RTL, of three trials each (acknowledged by F + 3 / after the reset / never)

   ================  =========  ============  ==========
   raise             ``ID``     ``PILOT_HI``  ``STATUS``
   ================  =========  ============  ==========
   F - 3             3 / 0 / 0  3 / 0 / 0     3 / 0 / 0
   F - 2, F - 1      3 / 0 / 0  3 / 0 / 0     0 / 0 / 3
   F                 3 / 0 / 0  3 / 0 / 0     0 / 3 / 0
   F + 1 to F + 9    0 / 3 / 0  0 / 3 / 0     0 / 3 / 0
   ================  =========  ============  ==========

A plain read raised before F is acknowledged before the reset acts, so only
the ``STATUS`` reads raised in F - 2 and F - 1, whose handshake with the core
the reset cuts, are held through a reset. The fault
``request_after_fall_dropped`` puts back the earlier rule, under which any
request high at the first edge of the reset counts as held. All nine trials
raised in F + 1 then fail, the first with ``ERROR reset_request: read of
register 00 raised in cycle F+1 (rst_cfg_n fell 5.000 ns into cycle F, low
for 80.000 ns) never acknowledged, though raised after the cycle of the
fall``, and the ``STATUS`` reads raised in F are never acknowledged. Both
sign-off configurations plant the fault at a release and expect the bench
check to fail.

The handshake monitor counts a register reset from the fourth ``cfg_clk``
edge after the fall to the third after the rise, because a request held
through the reset may be acknowledged at that edge. In simulation the
synchronizer always takes two edges, so the reset acts at the third edge
after the fall at every phase. The case in which the first stage settles
late, and the reset acts one edge later, is not reached. The trials add
about 54,000 ``clk_core`` cycles to the run.

Clock-gate checks
-----------------

No output shows whether a clock gate closes, so the gate bench watches the
gated clocks themselves. It is the testbench compiled with
``tb/cru_gate_probes.sv``, which binds a small probe into every instance of
the kit's clock gate ``ICGx2_ASAP7_75t_L``. Each probe enrolls under its
instance name and counts the rising edges of ``GCLK``. The main bench may not
reach inside the design and also runs on the netlists, so it compiles without
the probes, and there the gate checks print that they did not run.

The testbench is locked, and its gate table holds the 13 gates of release
1.1. The gate bench therefore compiles ``build/gate_bench/cru_tb.sv``, which
``make gate-bench`` writes from ``tb/cru_tb.sv`` and ``tb/gate_table.patch``
whenever the content of either changes. The patch adds the record gate, the
work gate and the ten bank gates to the table, with their windows, and
changes nothing else.
``make signoff-function``, ``ci`` and ``signoff`` make the copy before the
sign-off command runs. The gate bench is an extra bench of the sign-off
configuration with the runs ``gaps``, ``framing``, ``reset_core``, ``pilots``
and ``slip`` and the plusarg ``+gate_checks``, under which a run fails unless
all 25 gates (ten lane groups, spine, rotator, pilot estimator, record, work
and ten banks) enroll. The names are found also when the RTL is flattened, as
in the mutant check. ``make gate-checks`` runs the same five runs in the
simulator. In every cycle from four cycles after the first core reset,
each gate is compared with the windows of the plan (Clock gate windows),
predicted from the inputs and resets that the bench drives and the latency of
2,305 cycles from an accepted input to its read:

* a gate passes no edge while its units are idle, from the end of the drain or
  of the pilot window to the next read or accepted ``eq_sof``;
* it passes every edge of its window, from the first, which the plan puts no
  later than the first edge at which its units take the frame
  (``R + 2`` against ``R + 3`` for the spine, ``R + 6`` for the lane groups,
  ``R + 23`` for the rotator, ``s + 3`` for the pilot estimator, ``s + 2``
  and ``s + 39`` for the record and work gates, both opened at ``s + 2``, and
  for a bank the edge that writes or reads the word), and every edge of a
  core reset;
* it passes every edge while ``scan_en`` is high, and never two in a cycle.

The record and work gates share one window. It holds ``s + 2`` and ``s + 3``
for every accepted ``eq_sof`` and both smoother passes for a frame of at
least 16 words. A core reset ends the passes of the frames before it. Where a
forward pass meets the backward pass of an earlier frame, one of the two
waits, so the 15 edges after the joined window are not judged. The ``pilots``
run holds the forward pass of the frame from cycle 21,026 behind the backward
pass of the frame from cycle 18,856, and the gates stay open until 8 edges
after the later of the two windows. The ``slip`` run holds the backward pass
of the frame from cycle 1,370 behind the forward pass of the frame from cycle
3,528, and the gates stay open 3 edges longer.

A bank gate is open only at the edges at which its bank writes or reads a
frame word. The bench notes the input cycle of every accepted word and of
every word that is read, and places each at its edge and bank as the plan
gives them, with the delay-line position counted from the last core reset. A
word that a framing error or a core reset cuts off is never noted. A frame
under 16 words is written but not read, and a core reset drops the reads of
every frame accepted before it. Between them the five runs write and read a
frame of exactly 16 words, write frames of 10, 12 and 15 words, end frames
early with framing errors, cut a frame's write with a core reset
(``reset_core``, after 520 words), and reset the core during one frame's
read and before the reads of later frames (``reset_core`` and ``pilots``).

The edges between a core reset's fall and its taking effect, and frames whose
acceptance after a reset the bench cannot predict, are not judged. Every run
except ``workload``, whose activity the power check uses, ends with 8 cycles
of ``scan_en`` high once all gates are closed and every output has been
compared. Output and register-port checks stop there, because on a netlist
``scan_en`` shifts the scan chains. A run of the gate bench prints how many
frame openings and gate-cycles it judged, and fails if it judged none. A
second line counts the frame starts and the forward and backward passes at
whose first edge the record and work gates were judged, and a third the bank
gate openings for a write and for a read. The second and third lines give
their gate-cycles, and a run fails unless it judged each of these five kinds of opening.

.. table:: Bank gates judged by the gate bench

   ==============  ========  ========  ===========  =========  =========  ===========
   run             openings  openings  gate-cycles  closed     with       not judged
                   (write)   (read)    open                    scan_en
   ==============  ========  ========  ===========  =========  =========  ===========
   ``gaps``              14        19        9,531     65,619         80            0
   ``framing``           15        18        8,834     72,256         80            0
   ``reset_core``        19        11       24,476    196,304         80            0
   ``pilots``           100        91       48,913    261,997         80            0
   ``slip``             272       280       92,832  2,656,268         80            0
   ==============  ========  ========  ===========  =========  =========  ===========

None of the five runs offers a frame while acceptance may reopen after a
reset, so every bank edge is judged. The read bank at the last position of
its run is the write bank at the next edge. While frames are written and read
at once, its gate therefore stays open across the change and counts no
opening for the write, which is why ``pilots`` counts more openings for a
read.

On a copy of the RTL with the test enable of ``output_gate[2]`` inverted,
each gate-bench run fails with ``clock gate output_gate[2] (lane group 2: ...)
passed an edge while its units are idle`` at the first idle edge after the
first reset, and with missing edges under ``scan_en``, with no output word
different. Copies with the spine gate's enable one cycle late, a drain of 47
cycles, a pilot enable that is not registered, or the rotator gate's test
enable tied low fail too.

Five faults of the sign-off configuration plant errors in the enables of the
record, work and bank gates. Each fails ``make gate-checks`` in the first
run, ``gaps``. The sign-off command counts a failing extra-bench run as an
error of coverage, not as a failed item, so the faults name that target and
its first error.

.. table:: Gate faults

   ==========================  ==============================================  =========================================  ===========
   fault                       change                                          first error                                main bench
   ==========================  ==============================================  =========================================  ===========
   ``bank_gate_open``          bank 3's clock enable held high                 cycle 132, bank 3 passed an edge at        passes
                                                                               position 1
   ``bank_write_unqualified``  write term of the bank enables without its      cycle 132, bank 0 passed an edge at        passes
                               frame qualifier                                 position 1
   ``bank_read_unqualified``   read term of the bank enables without its       cycle 132, bank 1 passed an edge at        passes
                               qualifier                                       position 1
   ``bank_write_late``         write term held one cycle past the last word    cycle 3,394, bank 2 passed an edge at      passes
                               of a frame                                      position 703, after the frame from
                                                                               cycle 2,368
   ``work_without_job``        deadline job dropped from the record and work   cycle 2,523, the record gate passed no     fails
                               gates' enable                                   edge at the first backward pass
   ==========================  ==============================================  =========================================  ===========

No bank fault changes an output. An extra edge at the write bank writes a
zero word at a position outside every frame, one at the read bank reads a
word whose distances the search forces to zero, and one at any other bank
finds its macro disabled. Only the gate bench catches them.

Each of the other four terms of that enable, dropped alone, also fails both
benches, because the records or the smoother then miss an edge. Dropping the
reset term from the work gate's enable fails the gate bench at cycle 4 and
the main bench only in the runs that reset the core after frames have passed
(``pilots``, ``reset_core`` and ``reset_both``).

The sign-off command counts an extra bench for coverage and mutants, but not
at a release. At a release the clock-gate mutant therefore survives again,
and the gated clocks are checked only by the gate bench of the normal
sign-off run.

Coverage and mutants
--------------------

The sign-off check counts coverage over all twelve runs, with each module's
instances counted once. It also draws 30 mutants over all modules and 20 more
in control logic and counts one as caught when some run fails or hangs.

.. table:: Coverage and mutants (sign-off run of run 5)

   ==========================  =====================  =========
   figure                      result                 bar
   ==========================  =====================  =========
   lines                       99.6%                  90%
   branches                    99.6%                  90%
   mutants, all modules        29 of 30 caught        26 of 30
   mutants, control logic      18 of 20 caught        14 of 20
   ==========================  =====================  =========

Sixteen further mutants were set aside by the check's own rule, because each
changes only an SRAM's idle pins, reads that no output uses, or scan mode.
The lines left uncovered are the branches for a register reset that the core
sees while a commit or status request is still high, and a few entries of
the fine sine table that no run's total phase reaches.

Mutants
-------

The default draw leaves two survivors in control logic, and no legal input
makes either change an output (table below). The clock-gate mutant
``cru_clock_gate.v:8``, the test enable of ``output_gate[2]`` inverted,
survived the sign-off of run 5, because a gate that never closes changes no
output. The gate bench catches it (Clock-gate checks). The whole sign-off of
run 6 gave 30 of 30 caught over all modules and 18 of 20 in control logic
with the gate bench, the clock-gate mutant caught by
``cru_tb.test=framing,gate_checks``. The release run of run 6 counts the main
bench alone and gave 29 of 30 and 18 of 20.

Other draws
~~~~~~~~~~~

The check was also run on release 1.0 with the seeds 7, 13 and 21
(``signoff run signoff/cru.toml --only mutants --seed N``). Each left 4 to 5
of 30 alive, seed 13 below the bar of 26, and by the main bench alone all
three stood at 80.0% to 83.3%. Several survivors belonged to features that no
run reached: the saturation of the ``STATUS`` counters, the distance clip
of the search lanes near the best test phase, unwrap steps of one direction
on the earlier symbol, a later frame just past the lag limit, a forward pass
at another frame's deadline and a pattern written after a commit. The runs
were extended to reach them (Runs, Slip train), and the draws were repeated
on commit 7b2a398. A mutant counts for the main bench when a run of
``cru_tb`` without ``gate_checks`` catches it (``mutants.csv``). Seed 13 now
passes the bar, and no draw falls below 25 of 30 by the main bench alone.
Where the two counts differ, the difference is a clock-gate mutant that only
the gate bench catches. Seed 21 gained nothing over all modules on that
commit, because two of its survivors show at no port and the other two had no
test then. Those two and the three other survivors that can change an output
have tests now (the last five rows of the table below), and the draws on
commit abc6e44, which has them, are the last four rows of the next table.

.. table:: Mutants caught, all benches and main bench alone

   =======  ===========  ======================  ======================  ======================  ======================
   seed     commit       all modules, all        all modules, main       control, all            control, main
   =======  ===========  ======================  ======================  ======================  ======================
   7        199e12a      26 of 30                25 of 30                16 of 20                16 of 20
   13       199e12a      25 of 30                24 of 30                19 of 20                19 of 20
   21       199e12a      26 of 30                25 of 30                19 of 20                18 of 20
   default  199e12a      30 of 30                29 of 30                18 of 20                18 of 20
   7        7b2a398      29 of 30                28 of 30                16 of 20                16 of 20
   13       7b2a398      28 of 30                27 of 30                20 of 20                20 of 20
   21       7b2a398      26 of 30                25 of 30                20 of 20                19 of 20
   default  7b2a398      30 of 30                29 of 30                18 of 20                18 of 20
   7        3916e75      29 of 30                28 of 30                16 of 20                16 of 20
   13       3916e75      28 of 30                27 of 30                20 of 20                20 of 20
   21       3916e75      26 of 30                25 of 30                20 of 20                19 of 20
   default  3916e75      30 of 30                29 of 30                18 of 20                18 of 20
   7        abc6e44      29 of 30                28 of 30                18 of 20                18 of 20
   13       abc6e44      30 of 30                29 of 30                20 of 20                20 of 20
   21       abc6e44      28 of 30                27 of 30                20 of 20                19 of 20
   default  abc6e44      30 of 30                29 of 30                18 of 20                18 of 20
   7        fb92424      29 of 30                28 of 30                18 of 20                18 of 20
   13       fb92424      30 of 30                28 of 30                20 of 20                20 of 20
   21       fb92424      28 of 30                26 of 30                20 of 20                19 of 20
   default  fb92424      30 of 30                28 of 30                19 of 20                18 of 20
   7        242821d      28 of 30                27 of 30                18 of 20                18 of 20
   13       242821d      30 of 30                28 of 30                20 of 20                20 of 20
   21       242821d      28 of 30                27 of 30                20 of 20                19 of 20
   default  242821d      30 of 30                28 of 30                19 of 20                18 of 20
   =======  ===========  ======================  ======================  ======================  ======================

Commit 199e12a has the RTL, testbench and vectors of release 1.0 (019a596).
Commit 3916e75 adds the per-cycle ``st_lock`` comparison to the tests of
7b2a398, and the draws on it gave the same counts. By the main bench alone,
seed 21 stays at 25 of 30 (83.3%), under the release bar of 85%, and seed 7
at 28 of 30 (93.3%). A release drawn with seed 21 would therefore have
failed the mutant check on that commit. With the five new tests (commit
abc6e44) every draw passes both bars by the main bench alone, the lowest
being seed 21 at 27 of 30 (90.0%). Every survivor left in the four draws is
in the table of survivors that no legal input shows (below).

Seed 7's ``cru_cfg.v:257``, ``commit_ready`` stuck at 1 in the acknowledge
branch, was argued there as shown by no legal input. The ``reset_cfg`` run
now catches it: a register reset that falls 34 cycles into a commit, with a
frame accepted inside the reset, gives that frame the reset pattern. The
argument was wrong, because it missed a register reset that falls just after
a capture, and the row was removed.

.. table:: Tests added for the survivors of the other draws

   ============================================  ===============  ==============================================
   mutant                                        run              what shows it
   ============================================  ===============  ==============================================
   ``cru_cfg.v:328``, ``~&slip_count`` inverted  ``slip``         ``STATUS`` read at cycle 5,600, after the
                                                                  first slip
   ``cru_cfg.v:329``, bit 7 of the incremented   ``slip``         ``STATUS`` after the slip train (255 slips)
   ``slip_count`` stuck at 0
   ``cru_cfg.v:279``, ``load_pending`` stuck at  ``config``       ``PILOT_LO`` written at cycle 4,200, after the
   1 for ``pending_pattern``                                      last commit, must not reach the frame at 4,570
   ``cru_slip.v:26``, bit 15 of the difference   ``slip``         a slip ahead missing in the slip train
   stuck at 0 for the earlier symbol
   ``cru_smoother.v:255``, ``interval_far[10]``  ``slip``         frame 2,420 starts 2,100 cycles after frame
   stuck at 0 in ``lag_span``                                     320, past the lag limit
   ``cru_smoother.v:111``, ``start_backward``    ``slip``         frame 3,528 starts 2,158 cycles after frame
   without the idle and forward terms                             1,370, so its forward pass runs at that
                                                                  frame's deadline
   ``cru_bps_lane.v:101``, bit 8 of 2,047        ``modswitch``    QPSK at 1.95 times its level with distances of
   inverted in lane 18                                            1,792 to 2,047 at the best test phase
   ``cru_bps_select.v:128``, ``late_held[20]``   ``modswitch``    the same frame, with window sums above 32,767
   stuck at 0 in ``tree[4]``                                      while test phases 16 to 19 are selected
   ``cru_slip.v:23``, ``previous_late[6]``       ``slip``         frame 4,816 steps from test phase 7 to 17 on
   stuck at 0 for the earlier symbol                              an early symbol, a rise of exactly 8,192, and
                                                                  leaves a quarter turn off from cycle 7,350
   ``cru_input.v:223``, bit 3 of the next        ``config``       the first frame, accepted at delay-line
   ``deadline_position`` inverted                                 position 182, meets its deadline 8 cycles late
                                                                  and takes the gains applied 2 cycles after it
                                                                  (cycle 2,644 on)
   ``cru_coarse.v:175``, ``sum_i[25]`` of lane   ``arith``        413 positive ties in the early I copies of
   0 stuck at 1 in the rounding                                   frame 2,368, which move 87 selections (cycle
                                                                  4,775 on)
   ``cru_smoother.v:413``, ``carry_valid[0]``    ``modulations``  backward gain 0x080073C0, under which one
   stuck at 0 in ``start_phase``                                  symbol of frame 2,368 takes another coarse
                                                                  index (cycle 5,590)
   ``cru_cfg.v:257``, the constant in            ``reset_cfg``    frame 1,344 accepted inside a register reset
   ``commit_ready <= 1'b0`` inverted                              that falls 34 cycles into a commit takes the
                                                                  reset pattern (cycle 2,653 on)
   ============================================  ===============  ==============================================

Each was first shown on a scratch copy of the RTL with the mutant written
in, built with Verilator against the testbench. The generator checks for
``modswitch`` that every lane of test phases 1 to 19, clipped at 1,791
instead of 2,047, would move the selection of some symbols, and that each of
those test phases is selected with a window sum above 32,767. At 1.95 times
the QPSK level test phase 19 beats test phase 0 even at -45 degrees, because
its coefficients are shorter, so the lanes of test phase 0 are not covered.

The last five tests lengthen no run. Each of their mutant copies was run
against all twelve runs and fails only the run in its row, and the unmutated
RTL passes all twelve. The sign-off command was not run for them.

The last frame of the slip run is QPSK at 1.87 times its level. Distances are
then clipped at 2,047 from about 21 degrees off the best test phase, so each
test phase has a narrow notch of its own, and the search jumps from test phase
7 straight to test phase 17 once the later data fill half of the window. The
data are written against the coarse index of the frame's track, which the
data do not move. The generator checks that a late symbol at test phase 7 is
followed by an early symbol at test phase 17.

The deadline mutant leaves ``deadline_position`` right in every other cycle
and with bit 3 flipped in the others. Only frames that start at an even
delay-line position are affected, and their deadline comes 8 cycles late
where bit 3 of the position is clear and 8 cycles early where it is set. The
first frame of ``config`` was at position 191, and moved 1 to 7 cycles
earlier it was at positions 184 to 190, all with bit 3 set, which is why it
did not show there.
The model counts the delay-line position of every frame from the end of the
core reset, and the generator checks the first frame of ``config`` against
the mutant (Release 1.5).

The coarse-copy ties of ``arith`` are placed on every early data symbol of
the QPSK frame whose I copy can be made a positive tie below the limit by
moving each component by at most 140 LSB. The generator checks that rounding
these ties down would move at least 16 selections.

The start-phase mutant matters only where a frame's own backward pass uses a
later frame than its predecessor's did, so that the two smoothed phases of
the frame differ in their low byte, and only for a symbol whose track phase
lies within that difference (at most 255 of 2^32 turn) of a coarse index
boundary. Of 528 backward gains scanned between 0x6800 and 0x7BFF, 10 gave
such a symbol in ``modulations``, and each gave one symbol only. Release 1.5
commits another gain, under which four words change (Release 1.5).

The commit mutant keeps capturing the shadow registers until the core sees
the request fall, so a register reset that reaches the shadow registers in
that time puts the reset values into the pending configuration. The reset
must take effect after the capture and before the request drops, a window of
about three ``cfg_clk`` cycles. Falling 34 cycles after the commit starts, it
reaches the shadow registers about two ``cfg_clk`` cycles after the capture
with the bench's clocks (0.741 ns and 10 ns), with about one ``cfg_clk`` cycle
of margin on either side. The model takes a commit as made when the host
starts it, so the run relies on this timing. Release 1.5 repeats the case in
``reset_both`` at the other ``cfg_clk`` phase. The mutant also shows after earlier frames,
through the pending configuration, and not only with no frame since the core
reset as had been assumed.

Survivors that no legal input shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These mutants of the default and the other draws change no output under any
input that the interface manual allows.

.. table:: Surviving mutants

   =========================================  ===================================================
   mutant                                     reason
   =========================================  ===================================================
   ``cru_input.v:174``, ``pilot_start``       The smoother reads ``measurement_gain`` only with
   inverted as the load condition of          the frame's measurement, at most 64 cycles after
   ``measurement_gain``                       acceptance. Once a frame is accepted, the active
                                              forward gains change only at the next accepted
                                              frame, at least 1,024 cycles later, or at a core
                                              reset, which also discards the measurement, so
                                              every load in between gives the same value.
   ``cru_input.v:198``, ``accept`` inverted   The mutant clears the forward flag of the free
   as the condition that clears               record entry in every cycle without an accept
   ``record_forward``                         instead of at the accept. The cycle after the write
                                              pointer moves is never an accept, so the flag is
                                              already clear when the entry is taken, and every
                                              reader of the flag also needs the entry's valid
                                              bit, which is clear while it is free.
   ``cru_pilot.v:36``, bit 3 of the reset     ``step`` is looked at while ``busy`` is low only by
   value of ``step`` inverted (8 instead of   the pilot sums of steps 2 to 17, and ``start`` sets
   0)                                         ``step`` to 1, so the sums are reloaded at step 2
                                              before the CORDIC takes them at step 18. ``done``
                                              needs ``busy`` and ``phase`` is written only at
                                              step 35.
   ``cru_smoother.v:331``, ``step == 4``      ``innovation`` is then loaded in every step of a
   stuck at 1 as the load condition of        forward pass. ``measurement`` and ``predicted``
   ``innovation``                             (written at step 3 only) do not change from step 4
                                              to the end of the pass, so every later load gives
                                              the value of step 4, and nothing reads
                                              ``innovation`` before step 5.
   ``cru_smoother.v:86``, ``job_valid``       ``phase_next`` is read only in steps 3 and 7 of a
   stuck at 1 as the load condition of        backward pass, which ends at most about 25 cycles
   ``phase_next``                             after the job. A forward pass in that time writes
                                              only the newest record, which is the job's second
                                              or third record only when neither was ready at the
                                              job. Then ``next_valid`` is 0 and ``phase_next``
                                              reaches no output. A record taken by a new frame
                                              is never ready.
   ``cru_input.v:104``, bit 9 of the          Counted from the restart value 1 with bit 9
   count of ``since_accept`` inverted         inverted in every cycle, bit 10 is first set after
                                              exactly 1,023 cycles, as in the design, and stays
                                              set after that (all 2,048 states of the counter
                                              were enumerated). ``spacing_met`` is its only
                                              reader.
   ``cru_scan_gate.v:13``, test enable of     ``chain_end`` is tied to 0 in the RTL, so every
   a scan output gate inverted                scan output is 0 with either polarity. The check
                                              cannot prove it because it cuts the kit's AND cell
                                              out.
   =========================================  ===================================================

Project checks
--------------

The targets that the sign-off command does not measure have short checks of
their own, run by ``make project-checks`` on the routed database and by CI
where they need only the placed one. Each check fails on a bad input, and the
sign-off configuration plants every such input again as a fault entry (last
column). The sign-off run copies the project and its build, runs the check's
make target in the clean copy, where it must pass, and again after the fault's
patch or damage script, where it must fail with the line that the entry gives.
The faults that need the routed database are planted only at a release.

.. table:: Project checks

   ================================  ============================================  ==========================================  ========================
   check                             target                                        bad input that fails it                     fault entry
   ================================  ============================================  ==========================================  ========================
   ``scripts/check_slvt.tcl``        SLVT cells at most 28%                        every cell switched to SLVT (100%)          ``all_slvt``
   ``scripts/check_fanout.tcl``      no datapath register over 32 sinks            the copies of the duplication table         ``copies_merged``
                                                                                   joined back into one register each (116
                                                                                   registers over)
   ``scripts/check_spares.tcl``      every spare of the plan present, of its       one spare NAND2 of ``r1c3`` moved 12 um     ``spare_moved``
                                     master, fixed, within its cluster, tied or    east (9.67 um from the centre, 3.39 um
                                     chained as planned unless a move uses it,     allowed)
                                     don't-touch as planned, and no site over 20   one unused spare NAND2 of ``r1c3``          ``spare_released``
                                     um from a cluster centre                      released from don't-touch in the database
                                                                                   a moves file naming ``spare_r0c2_or2_1``,   ``spare_moves_unknown``
                                                                                   which the plan does not hold
   ``scripts/stage_fill.tcl``        every search and rotator stage at least 65%   rotator result registers moved to the far   ``far_result``
                                     of the period, meeting setup                  corner (stage 5 at -599.4 ps)
   ``scripts/check_insertion.tcl``   insertion delay at most 380 ps, every sink,   the two buffers under the clock root with   ``far_tree_buffers``
                                     both corners and modes                        the most sinks moved to far corners
                                                                                   (507.4 ps, 9,635 sinks over)
   ``scripts/xcheck``                no unknown control output after reset, four   ``dm_valid`` fed from ``eq_sof`` in a copy  ``dm_valid_from_sof``
                                     states                                        of the RTL (345 unknown samples)
   ``scripts/scan_shift``            every chain shifts as recorded                an SI pin removed, a flop moved to the      ``scan_si_removed``,
                                                                                   other clock, a chain list edited            ``scan_other_clock``,
                                                                                                                               ``scan_list_edited``
   ``scripts/check_floorplan.tcl``   utilization, outline, blockages, pin sides,   one macro turned from MY to R0              ``macro_turned``
                                     macro orientation, chains, layers
   ``scripts/compare_gds.py``        two GDS files differ on no layer but M2 to    release 1.4's GDS with one ``INVx1`` moved  ``gds_cell_moved``
                                     M7 and V1 to V6                               1.08 um east, against the rehearsal's (17
                                                                                   held layers differ)
   ``scripts/check_flow.py``         no negative slack or router marker that       a report with -3 ps of hold, and one with   ``flow_hold``,
                                     signoff/pending does not list                 one router marker                           ``flow_marker``
   ``scripts/check_abstract.tcl``    LEF size, pins, supply straps and             pin ``eq_sof`` moved 0.192 um along its     ``abstract_pin_moved``,
                                     obstructions over the core on M1 to M7 as     edge in a copy of the LEF; the setup        ``abstract_table_raised``
                                     in the routed database, and every Liberty     table of ``eq_sof`` raised at the second
                                     arc of both corners within 2 ps or 2% (the    point in a copy of the slow model
                                     larger) of flat timing under the model's
                                     own constraints, at two table points: 0 ps
                                     slew and 4 fF, and the slew that the
                                     BUFx2 port driver gives with 10 fF. Each
                                     input's worst setup and hold requirement
                                     and each output's clock-to-output delay
                                     are measured on the flat paths, clock
                                     insertion included. They are compared with
                                     the model's tables at the same port slew
                                     and load, with the constraints' cell
                                     derates put on the delay arcs as a timer
                                     does.
   ``scripts/check_boundary.tcl``    every setup path into or out of a macro at    the cell that reads bank 5's ``rd_out``     ``sram_read_far``
                                     least +80.0 ps at SS, every hold path into    moved to the far corner of the core
                                     one at least +11.7 ps at FF, every macro
                                     net annotated in the hand-off extraction
   ================================  ============================================  ==========================================  ========================

The damage scripts in ``tests/faults`` edit the copy's DEF files with OpenROAD
and write them back in place. They use relative paths only, so that they
change the copy and never the real build. The copies of the duplication table
are found by their shared data net, except the enabled ones, whose data mux
holds their own output. Those are matched by name and bit.

The stage-fill, insertion and boundary checks time the routed layout with
the hand-off extraction (``build/handoff_work/cru.spef``), which is the
sign-off's own, and fail without it or when it is older than
``final.def``. Placement estimates can't stand in for it, because on them the
clean routed layout already misses setup in two stages (window pair sum by
16.8 ps, rotator stage 4 by 0.1 ps), which would hide what the fault does.
The three faults that move cells therefore give only the nets of the moved
cells a placement estimate and write it into the hand-off extraction after
the DEF. The moved result registers also lengthen the output nets
of their neighbours on the scan chain, which are rotator registers too, so
rotator stages 2 to 4 miss setup as well as stage 5.

The ``check-flow`` target names the routed database as a prerequisite.
Make decides by content stamps whether that database is up to date, and the
stamps hash databases that the fault copy leaves out, so the fault calls the
target with ``-o build/layout/final.odb``.

``scripts/check_flow.py`` first counted the markers of ``eco_drc.rpt``
whenever that file existed. In the signed-off build the ECO stage routed
nothing and its report is left from an earlier run, so a marker in
``route_drc.rpt`` alone passed. The check now takes the larger count of the
two reports, and ``flow_marker`` plants a marker in ``route_drc.rpt`` alone.

At a release the faults take about 8 minutes of the sign-off run.

Sign-off runs
-------------

The whole sign-off (``make signoff``) runs every check of the sign-off
command with the main bench and the gate bench, and plants the eight faults
that need no routed database. The release run (``signoff run
signoff/cru.toml --release``) counts the main bench alone for coverage and
mutants, and plants all thirteen faults (``abstract_table_raised`` came
after run 6, which planted twelve). For release 1.0 both ran on a clean clone
of commit 019a596 and passed with 31 checks, the release run in 1,728 s
(runs/run06_signoff.rst, runs/run06_release.rst). With the tests of release 1.1 and the
new mutant scenarios, ``make signoff`` passed again in a clean clone of commit
e986ebc, and the release run on the working tree of 567b0ae passed with 13
of 13 faults (runs/run07_eco.rst, Sign-off runs).

.. table:: Verification checks of the release run (run 6)

   =============  ==============================================================  ==========================
   check          what it ran                                                     result
   =============  ==============================================================  ==========================
   ``design``     design.json, sources and the bench's portable forms             14 of 14
   ``bench``      the twelve runs on the RTL                                      16 of 16
   ``coverage``   lines and branches of the twelve runs                           99.6% and 99.6%
   ``mutants``    30 mutants over all modules, 20 in control logic                29 of 30, 18 of 20
   ``gatesim``    every run on the synthesized and the routed netlist, from       24 of 24
                  three random starts and from all ones
   ``equiv``      routed netlist against the synthesized one                      6 of 6
   ``rtl``        routed netlist against the RTL, by proof and 20,000 random      7 of 7
                  cycles where the proof is incomplete (2,067 of 55,746 points)
   ``crossings``  every crossing and asynchronous input with its scheme           8 of 8
   ``faults``     the twelve project-check faults                                 12 of 12
   ``rebuilt``    committed LEF and models against the ones just built            3 of 3
   =============  ==============================================================  ==========================


Release 1.1
-----------

Release 1.1's configuration (``signoff/cru_eco.toml``) includes the same
locked limits and runs every check of release 1.0 on the ECO's sources and
database. The bench, gate simulation, coverage and mutants run on the patched
copy in ``build/eco/src``: its RTL, its ``design.json`` and the cases that the
patched model generated, passed to the bench by ``+cases``. The ``equiv``
check compares the ECO netlist with the resynthesized patched netlist, and
``rtl`` with the patched RTL. Three checks are the ECO's own:

* ``frozen`` compares the routed DEF with release 1.0's. Ports, pins, pin
  order, outline, placement and the clock tree must be unchanged, except for
  the two gates that the stage sweeps (``_141319_`` and ``_093240_``), which
  the configuration names with their reason.
* ``goals``: at most 100 cells added and no start cell moved; the count of
  rerouted nets is recorded without a bound.
* ``faults``: ``eco_rule_reverted`` plants release 1.0's rule back into the
  patched RTL, and the pilots run must fail. At a release, ``eco_all_slvt``
  and ``eco_scan_si_removed`` plant the SLVT and scan-shift faults on the
  ECO's database.

The directed lock sequence of the pilots run (one outlier keeps the lock, two
in a row clear it, outlier then in-range then outlier keeps it, a direct load
and a core reset clear it) is the test of the new rule. With release 1.0's RTL
against release 1.1's cases, only the pilots run fails, with 7,168 mismatched
cycles and one mismatched ``STATUS`` read. The other eleven runs give the
same ``st_lock`` under both rules, so in none of them does an innovation fall
outside the range while the lock is set.

Release 1.1's whole sign-off passed in the same clean clone of e986ebc with
32 checks, and its release run on the working tree of 567b0ae with 3 of 3
faults (runs/run07_eco.rst, Sign-off runs). The table gives the run that
wrote its record.

.. table:: Release 1.1's sign-off with record, on the working tree of commit 7574521

   ============  ==============================================================  ===========================
   check         what it ran                                                     result
   ============  ==============================================================  ===========================
   ``bench``     the twelve runs on the patched RTL                              16 of 16
   ``coverage``  lines and branches of the twelve runs                           99.6% and 99.6%
   ``mutants``   30 mutants over all modules, 20 in control logic                30 of 30 and 18 of 20; by
                                                                                 the main bench alone 29 of
                                                                                 30 and 18 of 20
   ``gatesim``   every run on the resynthesized and the ECO netlist              24 of 24
   ``equiv``     ECO netlist against the resynthesized patched netlist           6 of 6
   ``rtl``       ECO netlist against the patched RTL, by proof and 20,000        7 of 7
                 random cycles where the proof is incomplete (2,068 of 55,746
                 points)
   ``frozen``    routed DEF against release 1.0's                                0 changes beyond the two
                                                                                 excepted gates
   ``goals``     cells added, cells moved, nets rerouted                         39, 0 and 90
   ``faults``    ``eco_rule_reverted``                                           1 of 1 (pilots: 7,168
                                                                                 mismatched cycles)
   ============  ==============================================================  ===========================

The two control-logic survivors are the load conditions of ``cru_input``
that no legal input shows (Survivors that no legal input shows).

Release 1.1's configuration and ECO build are kept at its commit (e986ebc);
main no longer has them.

Release 1.2
-----------

Release 1.2 has release 1.1's function, and its testbench, the gate probes
and the workload's case files are locked as release 1.1 left them, so the
function that judges release 1.2 is the released one. The other case files
come out of the generator equal to release 1.1's. The twelve runs of the
locked bench pass unchanged on release 1.2's RTL, on the synthesized and the
routed netlist. Release 1.0's lock rule is now the fault ``lock_rule_1_0``
of the main configuration, and the pilots run catches it.

The twelve new clock gates are judged by the gate bench, whose five runs are
described under Clock-gate checks. Only the gate bench can see them: a gate
that passes an extra edge changes no output, and the main bench reaches no
signal inside the design.

.. table:: Release 1.2's sign-off (``make signoff`` in a clean clone of a003fe1)

   ============  ==============================================================  ===========================
   check         what it ran                                                     result
   ============  ==============================================================  ===========================
   ``bench``     the twelve runs on the RTL                                      16 of 16
   ``coverage``  lines and branches of the twelve runs and the five gate-bench   99.6% and 99.6%
                 runs
   ``mutants``   30 mutants over all modules, 20 in control logic                30 of 30 and 19 of 20; by
                                                                                 the main bench alone 28 of
                                                                                 30 and 18 of 20
   ``gatesim``   every run on the synthesized and the routed netlist             24 of 24
   ``faults``    every fault of the configuration but the release ones           9 of 9
   ============  ==============================================================  ===========================

Three mutants of the new logic are caught only by the gate bench: the test
enable of a bank gate inverted (``cru_clock_gate.v:8`` on
``u_delay.bank[0].u_bank_gate``), the record gate's reset term stuck at 1
(``cru.v:152``) and the frame-work enable stuck at 1 (``cru.v:156``). Each
leaves a gate open where the plan closes it, which no port shows. A release
counts the main bench alone, so there they survive, and the main bench
cannot be changed for them. The test that would catch them is the gate
bench's window check run as part of the main bench, which the next lock of
the testbench can take from ``tb/gate_table.patch``.

The control-logic survivor of the default draw is ``cru_input.v:208``,
``accept`` inverted as the condition that clears ``record_forward``: the
mutant of ``cru_input.v:198`` in the table of survivors, moved by ten lines
when the record registers were split between the free clock and the record
gate. The line numbers of that table are release 1.1's.

The draws with the seeds 7, 13 and 21 on release 1.2 (commit fb92424) are
the last four rows of the table of draws. Every survivor in them is one of
the table of survivors, at its new line (``cru_pilot.v:36``,
``cru_smoother.v:337`` and ``:88``, ``cru_input.v:107`` and
``cru_scan_gate.v:13``). By the main bench alone seed 21 stands at 26 of 30,
on the bar, because two of its mutants are in the new gates' enables
(a bank gate's test enable and a read term of ``clock_enable``) and only the
gate bench catches them. Over the four draws the gate bench alone caught
``cru.v:152``, ``cru.v:156`` and ``cru_delay.v:61`` in the new enables, and
``cru_clock_gate.v:8`` and ``cru.v:227`` in logic that every gate or the
pilot gate has. No mutant of the new logic survived every bench.

Release 1.3
-----------

Release 1.3 has release 1.2's function, and its testbench, the gate probes
and the workload's case files are locked as release 1.2 left them. The
twelve runs pass unchanged on release 1.3's RTL with the latency of 2,333
cycles. The delay line's new timing is judged twice. The main bench sees
every word that the write register or the read position puts in the wrong
place, and the gate bench sees every bank edge. ``tb/gate_table.patch`` now
opens a bank's write window at ``s + 3`` and takes the read bank from the
read position, 257 positions ahead of the write, so in the last word of each
bank the read is two banks on. The new fault ``bank_read_boundary`` turns
the read bank with the write bank, and both the gate checks (first at
cycle 2,690, delay-line position 2,559) and all twelve main bench runs catch
it. The fault ``bank_write_late`` moved one cycle with the write.

``make smoother-margin`` runs the twelve runs with a probe bound into
``cru_input`` (``tb/cru_margin_probe.sv``) and gives, for every frame read,
the cycles between the record's track write and the cycle before the
frame's first read. The read did not move, so the margins are release
1.2's:

.. table:: Smoother margin to the read (``make smoother-margin`` on 242821d)

   ================  ======  ===========================  ====================
   run               frames  margin, least and most        backward pass
   ================  ======  ===========================  ====================
   ``workload``      5       87 and 87 cycles             15 cycles
   ``modulations``   5       87 and 87                    15
   ``modswitch``     5       87 and 87                    15
   ``pilots``        21      87 and 87                    15
   ``slip``          263     84 and 87                    15 to 18
   ``arith``         5       87 and 87                    15
   ``framing``       4       87 and 87                    15
   ``reset_core``    3       87 and 87                    15
   ``reset_cfg``     3       87 and 87                    15
   ``reset_both``    3       87 and 87                    15
   ``config``        5       87 and 87                    15
   ``gaps``          5       87 and 87                    15
   ================  ======  ===========================  ====================

The 84-cycle frame of ``slip`` had its backward pass held three cycles
behind a forward pass. A copy of the RTL with the deadline moved after the
read fails the check in every run.

The mutant draws on commit 242821d are the last four rows of the table of
draws. By the main bench alone every draw stands at 27 or 28 of 30 and 18 to
20 of 20, above the bars. The survivors are those of the table of survivors
and of release 1.2 (``cru_input.v:208``, ``cru_pilot.v:36``,
``cru_smoother.v:337`` and ``:88``, ``cru_input.v:107``,
``cru_scan_gate.v:13``), and one new one of seed 7: ``cru_bps_lane.v:46``,
bit 1 of ``mod_1`` stuck at 0 in the late lane of test phase 3. That lane
then decides 64-QAM symbols as QPSK, which raises only its own window sums,
so the output changes only where test phase 3 (-31.5 degrees) would have won
for a 64-QAM symbol. A legal input shows it: a 64-QAM frame whose residual
phase stays near -31.5 degrees. None of the twelve locked runs has one, and
the locked bench takes no new run, so the mutant stays listed as a gap of the
bench.


Release 1.3's sign-off ran in clean clones of commit ed8d880. ``make
signoff`` passed with 31 checks, planting the ten faults that need no routed
database. The release run counted the main bench alone, planted all 21
faults and passed with 28 of 30 and 18 of 20 mutants (runs/run18_grade.rst,
Sign-off runs).


Release 1.4
-----------

Release 1.4 changes no RTL, testbench, probe or case file, so the twelve
runs, the gate bench and the mutant draws are release 1.3's. Its spare cells
come in at layout. The 68 spare flip-flops join the scan chains, which now
hold 1,168 or 1,169 ``clk_core`` flip-flops each, and ``make scan-shift``
shifts every chain with them. The floorplan check covers 18,921 of 18,921
scan flip-flops. Every spare gate has its inputs tied, so the rest of the
design sees none of them, and the sign-off's equivalence and RTL checks
passed with the spares in the netlist.

``make check-spares`` holds the routed layout to the spare plan
(doc/integration.rst, Spare cells). The fault ``spare_moved`` moves one
spare NAND2 12 um out of its cluster, and the check fails on it. The faults
whose messages named run 18's figures were read again on run 19:
``far_tree_buffers`` (8,719 sinks over the limit), ``scan_si_removed`` and
``scan_list_edited`` (the new chain lengths), ``sram_read_far`` (which now
plants into the hand-off extraction that the boundary check reads) and
``abstract_table_raised``. ``far_result`` and ``far_tree_buffers`` later
moved onto that extraction with the stage-fill and insertion checks, and
their messages did not change.

The metal-only ECO stage is checked by its rehearsal, whose frozen and
equivalence checks passed in the sign-off command (runs/rehearsal_14.rst).
A copy of the rehearsal's moves with the hold multiplexer's enable inputs
swapped failed the equivalence check, with 17 registers differing and the
clone left without a partner. The rehearsal's equivalence covers functional
mode only; its bench, gate-level and scan runs were not run on the rehearsal
layout, except ``make scan-shift``, which passed.

Release 1.4's sign-off ran in clean clones of commit 4bf8bf5. ``make
signoff`` passed with 31 checks, planting the ten faults that need no
release. The release run counted the main bench alone, planted all 22
faults and passed with 28 of 30 and 18 of 20 mutants (runs/run19_spares.rst,
Sign-off runs).


Release 1.5
-----------

Release 1.5 widens three tests that rested on a single output word or a
single clock phase, and adds a test for the decision logic of a search lane
that no run reached. The testbench is no longer locked for this work, but it
keeps its twelve runs. Every new case goes into an existing run and its
generated case files, and the workload's case files are unchanged. The
generator now checks each case against a copy of the model's arithmetic with
the fault written in, so a change of scenario or model that loses a case
fails the generator and not only a later mutant draw.

.. table:: Cases added in release 1.5

   ===============  =======  ==============================================  =============================================
   run              cycles   case                                            what it checks
   ===============  =======  ==============================================  =============================================
   ``modswitch``    7,800    the 64-QAM frame from cycle 4,416 turns          the late lane of test phase 3 deciding 64-QAM
                             against its pilots to test phase 3 (-31.5        as QPSK changes 885 words of the frame
                             degrees) over symbols 32 to 288 and stays        (``check_lane_decisions``, at least 256)
                             there, so the search takes that test phase for
                             1,769 symbols
   ``modulations``  7,800    backward gain 0x08004858 instead of              a joined track start with the frame's own low
                             0x080073C0                                       byte changes the words of cycles 5,175,
                                                                              5,179, 5,180 and 5,182
                                                                              (``check_carried_start``, at least 2)
   ``reset_both``   7,800    a commit from cycle 3,600, cut by a register     the frame from cycle 4,416 takes the committed
                             reset from cycle 3,634 to 4,700, with            pattern, with ``cfg_clk`` started 8.417 ns
                             ``cfg_clk`` half a period later than in the      after ``clk_core``
                             other runs                                       (``check_frame_in_register_reset``)
   ``config``       7,990    unchanged stimulus; the first frame's            a deadline counter with bit 3 of its next value
                             delay-line position 182 now comes from the       inverted meets the frame 8 cycles late (16 with
                             model                                            the bit also inverted in the wrap to 0), after
                                                                              the gains applied in cycle 2,513
                                                                              (``check_deadline_position``)
   ===============  =======  ==============================================  =============================================

The carried start moves an output word only for a symbol whose track phase
lies within the low byte of the start, and a little more along the frame, of
a coarse index boundary. A scan of the gamma values from 0x4000 to 0x6580 in
steps of 8 found nine that change two to four words in ``modulations``, none
more. The test therefore still hangs on one frame and on the committed gain,
and a change of the run's noise or carrier needs a new scan.

The register reset that cuts a commit must reach the shadow registers after
the core has captured them and before the request falls. With ``cfg_clk``
started at ten further phases (0.25 to 9.25 ns in steps of 1 ns, with
``+cfg_phase_ns``), ``reset_cfg`` and ``reset_both`` passed on the RTL at
every phase and failed at every phase on a copy with the constant of
``commit_ready <= 1'b0`` inverted, with 2,049 and 2,007 mismatched words.

The model now counts the delay-line position of every frame from the end of
the core reset, behind the reset synchronizer and the port register, and
finds each deadline where the deadline counter meets the frame's position.
The generator places the first frame of ``config`` from these figures and no
longer from an offset to the reset length. The mutant meets an even position
with bit 3 clear 8 cycles late when the bit is inverted in the sum alone, and
16 cycles late when it is also inverted in the wrap from 2,559 to 0.

Each new test was seen to fail once on a bad input. The testbench ran the
twelve runs in the simulator on scratch copies of the RTL with the mutant
written in, and only the runs in the table failed. The generator ran on a
scenario with the case taken out.

.. table:: New tests on bad inputs

   ===========================  ========================================  ==================================================
   test                         bad input                                 result
   ===========================  ========================================  ==================================================
   ``modswitch``                late lane of test phase 3 with bit 1 of   ``BENCH FAIL (0 errors, 885 mismatches)``, first at
                                its modulation at 0                       cycle 6,888; the other eleven runs pass
   ``reset_cfg``,               constant of ``commit_ready <= 1'b0``      ``BENCH FAIL (0 errors, 2049 mismatches)`` and
   ``reset_both``               inverted                                  ``(0 errors, 2007 mismatches)``, first at cycles
                                                                          2,653 and 5,725
   ``config``                   bit 3 of the next ``deadline_position``   ``BENCH FAIL (0 errors, 1024 mismatches)``, first
                                inverted, in the sum and in the wrap      at cycle 2,644, for both forms; ``pilots`` fails
                                                                          too, with 8 mismatches
   ``modulations``              ``carry_valid[0]`` at 0 in                ``BENCH FAIL (0 errors, 4 mismatches)``, first at
                                ``start_phase``                           cycle 5,175
   ``check_lane_decisions``     the 64-QAM frame without its turn         ``modswitch: test phase 3 is selected for 0
                                                                          symbols of frame 4416, and its late lane deciding
                                                                          64-QAM as QPSK changes only 0 output words there``
   ``check_deadline_position``  the first frame of ``config`` at cycle    ``config: frame 320 at delay-line position 191
                                320                                       meets a deadline counter with bit 3 inverted in
                                                                          cycle 2520, before the gains applied in cycle 2522
                                                                          (deadline 2520)``
   ``check_carried_start``      backward gain 0x080073C0 of release 1.4   ``modulations: a joined track start with its own
                                                                          low byte changes 1 output words``
   ===========================  ========================================  ==================================================

A register reset in ``reset_both`` that ends before the frame at 4,416 is
refused earlier by the generator, either because its closing commit comes
within 200 cycles of that frame or because the frame then leaves with a
slip, so ``check_frame_in_register_reset`` was not seen to fail there on its
own.

Mutants of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The four draws ran one after the other on the working tree of commit
a22bc88, which has every test above, with ``make gate-bench`` made first:

.. code-block:: text

   signoff run signoff/cru_1g5.toml --only mutants -j 7 --out build/signoff_mutants_default
   signoff run signoff/cru_1g5.toml --only mutants -j 7 --seed N --out build/signoff_mutants_N

A mutant counts for the main bench when a run of ``cru_tb`` without
``gate_checks`` catches it (``mutants.csv``).

.. table:: Mutants caught on commit a22bc88, all benches and main bench alone

   =======  ======================  ======================  ======================  ======================
   seed     all modules, all        all modules, main       control, all            control, main
   =======  ======================  ======================  ======================  ======================
   default  30 of 30                28 of 30                19 of 20                18 of 20
   7        29 of 30                28 of 30                18 of 20                18 of 20
   13       30 of 30                28 of 30                20 of 20                20 of 20
   21       28 of 30                27 of 30                20 of 20                19 of 20
   =======  ======================  ======================  ======================  ======================

Against release 1.3's draws (commit 242821d) seed 7 gains one mutant over
all modules, by the main bench alone as well: ``cru_bps_lane.v:46``, bit 1
of ``mod_1`` stuck at 0 in the late lane of test phase 3, is now caught by
``modswitch``. The other figures are unchanged. The narrower tests widened
above were not among these draws, so the draws do not measure them.

``signoff run signoff/cru_1g5.toml --only lock,design,bench,coverage`` passed
on commit 69047e9 with the twelve runs at 2.53 s of simulation together (the
bar is 40 s), 99.4% of lines (1,440 of 1,448) and 99.4% of branches (956 of
962). The lines left out are those of release 1.0 (Coverage and mutants): the
branches for a register reset that the core sees while a commit or status
request is still high, and four entries of the fine sine table.

.. table:: Mutants that the main bench does not catch on commit a22bc88

   ====================================================  ========  ==============================================
   mutant                                                draw      reason
   ====================================================  ========  ==============================================
   ``cru_input.v:208``, ``accept`` inverted as the       default   no legal input shows it (``cru_input.v:198``
   condition that clears ``record_forward``                        in the table of survivors)
   ``cru_pilot.v:36``, bit 3 of the reset value of       7         no legal input shows it (table of survivors)
   ``step``
   ``cru_smoother.v:337``, ``step == 4`` stuck at 1 as   7         no legal input shows it (``cru_smoother.v:331``
   the load condition of ``innovation``                            in the table of survivors)
   ``cru_smoother.v:88``, ``job_valid`` stuck at 1 as    7         no legal input shows it (``cru_smoother.v:86``
   the load condition of ``phase_next``                            in the table of survivors)
   ``cru_input.v:107``, bit 9 of the count of            21        no legal input shows it (``cru_input.v:104``
   ``since_accept`` inverted                                       in the table of survivors)
   ``cru_scan_gate.v:13``, test enable of a scan output  21        ``chain_end`` is tied to 0 in the RTL (table
   gate inverted                                                   of survivors)
   ``cru.v:155``, ``work_reset[0]`` stuck at 1           default   gate bench only (next table)
   ``cru.v:159``, the frame-work terms of ``work``       default,  gate bench only
   stuck at 1                                            13
   ``cru_clock_gate.v:8``, test enable inverted at the   default,  gate bench only
   gate of ``output_gate[2]``, ``[11]`` and ``[7]``      13, 21
   ``cru_clock_gate.v:8``, ``clk_core`` inverted at the  7         gate bench only
   record gate's clock pin
   ``cru.v:230``, the reset term of ``pilot_enable``     21        gate bench only
   stuck at 0
   ====================================================  ========  ==============================================

Clock-gate mutants
~~~~~~~~~~~~~~~~~~

The gate bench stays an extra bench of the sign-off configuration. The main
bench may not reach inside the block, and it also runs on the netlists,
where the probes have nothing to bind to. The clock-gate mutants of the four
draws change when a gated clock has edges, which costs power or breaks the
scan shift, but no register behind the gate takes another value in
functional mode, so no port shows them. A release counts the main bench
alone, and there they stay uncaught. Each was caught by the gate bench.

.. table:: Clock-gate mutants and why no port shows them

   =================================  ======================================================================
   mutant                             argument
   =================================  ======================================================================
   ``cru.v:155``, ``work_reset[0]``   The record gate passes every edge. Every record register loads only
   stuck at 1                         under its own strobe (acceptance, pilot hand-off, forward result,
                                      track result), so the extra edges load nothing. Power only.
   ``cru.v:159``, frame-work terms    The record and work gates pass every edge. The records load as above,
   of ``work`` stuck at 1             and the smoother's registers load only under its strobes and the
                                      steps of a pass. The multiplier runs at every edge, but it is read
                                      only at fixed steps after a pass has loaded its operands. Power
                                      only.
   ``cru_clock_gate.v:8``, test       With ``scan_en`` low the gate's test enable is high, so the gate never
   enable inverted                    closes. A lane group or the rotator is a pipeline whose inputs are
                                      zero outside frames, with distances forced to zero, so the extra
                                      edges move zeros. With ``scan_en`` high the gate follows its enable
                                      and the chain through it loses edges. Power and scan only.
   ``cru_clock_gate.v:8``,            The records take each strobe's value at the falling edge of the
   ``clk_core`` inverted at the       cycle instead of the next rising edge. The strobe and the data are
   record gate                        those that the rising edge would take, and no record field is read in
                                      the cycle after its write, so every read sees the same value. The gate
                                      bench sees its edges half a cycle off.
   ``cru.v:230``, reset term of       The pilot gate stays closed during a core reset, so the estimator
   ``pilot_enable`` stuck at 0        misses its reset. A start sets ``step`` to 1 and reloads the sums
                                      before they are used, and a pass left running by the reset ends
                                      with its measurement discarded, because the reset clears the frame
                                      records. Power only, and less of it.
   =================================  ======================================================================

Release 1.5's change
~~~~~~~~~~~~~~~~~~~~

The patch and the ``eco-*`` targets below are kept at 5824929; main holds
the patch folded into the sources from release 1.6 on (Release 1.6).

Release 1.5 changes the lock rule and the ID (interface manual, Symbol stream
and Register port) in the metal layers of release 1.4's layout. Release
1.4's sources stay as they are, so the root testbench, model and cases check
release 1.4. ``eco/release_1_5.patch`` changes the RTL, the model and its
unit tests, the testbench's and the four-state bench's ID, the copy's
``design.json`` and the generated case files that follow, in a copy of the
sources made by ``make eco-src`` in ``build/eco/src``. ``make eco-patch``
makes the patch again from the root sources, with the copy's cases written
by the copy's generator, so that a later change of the root bench or cases
carries into release 1.5.

The ``pilots`` run holds the lock scenario at both releases: a directly
loaded measurement, one outlier, an in-range innovation between outliers,
two and three outliers in a row, two in-range innovations that set the lock
again, a second direct load between outliers after a gap, and a core reset.
Release 1.4 clears the lock at cycle 6,513, after the second outlier in a
row, and release 1.5 at cycle 7,537, after the third. STATUS reads at cycles
2,880, 6,976 and 8,000 see the lock. The model's unit tests walk every
reachable state of ``lock``, ``streak`` and ``streak_before`` against the
count of outliers in a row for an in-range, an out-of-range and a directly
loaded innovation, and the lock output agrees in all 11 reachable pairs. The
locked workload does not set the lock at either release: its four
innovations are all out of range, so its lock file holds at both.

.. table:: Checks of release 1.5's function

   ===============================  ==================================================================
   check                            release 1.5
   ===============================  ==================================================================
   ``make eco-bench``               twelve runs pass on the patched RTL and cases
   ``make eco-gate-checks``         the gate bench's five runs pass on the copy
   ``make eco-model``               33 unit tests pass
   ``make eco-xcheck``              the four-state run passes with the copy's RTL and bench, which
                                    holds ID 0x43525502 (the root's would stop on the new ID)
   ``make eco-smoother-margin``     passes with the copy's RTL and bench
   ``make eco-lint``                clean
   ``make eco-equiv-synth``         the patched synthesis equals the patched RTL
   ``make eco-equiv-final``         the changed layout's netlist equals the patched synthesis
   ===============================  ==================================================================

Each was seen to fail once on a bad input. The patched copy with release
1.4's lock line failed ``pilots`` (``MISMATCH cycle 6513 expected lock 1,
actual lock 0``, then ``BENCH FAIL (1 errors, 3072 mismatches)``) and the
gate bench's ``pilots`` run. The copy with the old ID failed ``config``
(``ERROR cycle 2185: ID read 43525501``), the four-state run (``ID read
43525501``) and the smoother margin, and the root's four-state bench on the
patched RTL stopped on ``ID read 43525502``. Release 1.4's netlist against
the patched RTL was not equivalent, with the first difference at
``cfg_rdata[0]``. A copy of the changed layout's netlist with the second input
of ``spare_r2c0_nand2_1`` moved onto a tie net ended the equivalence of
``make eco-equiv-final`` without a pass (exit 2).

The sign-off configuration of release 1.5 (``signoff/cru_1g5_eco.toml``)
runs the copy's bench (``build/eco/src/design.json``) and its gate bench.
The faults ``lock_rule_1_4`` and ``id_1_4_bench`` put release 1.4's lock line
and ID into the copy and fail the bench check, and ``id_1_4_xcheck`` the
four-state check, which takes the copy's bench.

Release 1.5's sign-off ran in clean clones of commit 5824929. ``make
signoff`` passed with 32 checks, and the release run (``signoff run
signoff/cru_1g5_eco.toml --release``) passed with 28 of 28 faults planted and
mutants 28 of 30 and 18 of 20 by the main bench alone (runs/run20_eco.rst).

Release 1.6
-----------

Release 1.6 folds release 1.5's patch into the sources: the RTL, model,
testbench, four-state bench and case files equal the patched copy of
5824929 file for file, and the generator rewrites every case file byte for
byte. The twelve bench runs, the five gate-bench runs, lint, the four-state
run and the model's 33 unit tests pass on the folded tree. The faults now
patch the root: ``lock_rule_1_4`` (release 1.4's lock line) and
``id_1_4_bench`` (ID 0x43525501) fail the bench check, ``id_1_4_xcheck`` the
four-state check (``ERROR: tests/xcheck_tb.sv:202: ID read 43525501``), and
``lock_rule_1_0``'s patch was made again for the new lock line. The mutant
draws equal release 1.5's (runs/run22_respin.rst, Mutants).

Wide-word derivative
--------------------

The derivative ``cru_w`` stores the delay line in five ``fakeram_256x128``
banks (Drumheller-CRU specification, Wide-word delay line) and keeps the
ports, function and latency of the block. Its design file
``designs/cru_w.json`` runs the twelve runs of the locked testbench on its
RTL unchanged. Three further checks look at what the main bench can't see:
the gate bench with the derivative's gate table, rules on the delay line
inside that bench, and a comparison of every output port with the product.

Gate bench
~~~~~~~~~~

The derivative's gate bench is the locked testbench patched with
``tb/gate_table_w.patch`` and compiled with ``tb/cru_gate_probes.sv`` and
``tb/cru_gate_probes_w.sv``. The patch holds the product's table with five
bank gates in place of ten, 20 gates in all. The second probe file binds a
probe into every ``fakeram_256x128`` instance, which counts the writes and
reads at the edges that reach the macro and keeps the last address. A run
fails unless the five macros ``u_delay.bank[b].u_sram.bank`` enroll, each
once.

The bench places every word at its edge and bank from the inputs it drives.
With ``P(c)`` counted from the last core reset, a cycle with ``P(c)`` even
writes word ``((P(c) - 2) mod 2,560) / 2`` from the inputs of cycles
``c - 4`` and ``c - 3``, and a cycle with ``P(c)`` odd reads word
``((P(c) + 257) mod 2,560) / 2``, whose halves the product reads in cycles
``c`` and ``c + 1``. A bank gate must pass the edge after a write that holds
a frame word in either half and after a read of which either half is read,
and no other edge outside reset and scan. The second case covers the first
word of a frame read from an odd position, which only the look-ahead queue
can open in time.

In every judged cycle the bench also checks these rules on the delay line:

* outside reset and scan at most one of the five bank gates passes an edge;
* no bank is asked for a write and a read in one cycle, where a bank is
  asked for an access that its macro makes or that the schedule above gives
  it;
* every write falls in a cycle with ``P`` even and every read in a cycle
  with ``P`` odd;
* a word read for a frame was written by the same bank at the same address
  exactly 2,301 cycles before;
* no macro takes an edge with ``ce_in``, ``we_in`` or ``addr_in`` unknown.

An error names the cycle, the bank, the word and the position, in the form
of the gate errors, and fails the run. The first three errors of each rule
are printed, and a line at the end of the run counts them all. The edges of
a core reset and of ``scan_en``, and the cycles that the gate table does not
judge, are not checked.

The gate bench runs the product's five runs and ``config``. Every frame of
the five runs starts at an even position, so only ``config``, whose two
read frames start at odd positions, reaches the look-ahead. Its run carries
``+gate_ahead``, under which a run fails unless it judged a read for a high
half alone.

.. table:: Bank gates and delay-line rules of the derivative's gate bench

   ======================  ======  ======  ==========  ===========  =========  =======  ==========  ========
   run                     write   read    high half   gate-cycles  closed     with     cycles      reads at
                           edges   edges   alone       open                    scan_en  judged      2,301
   ======================  ======  ======  ==========  ===========  =========  =======  ==========  ========
   ``gaps``                 2,070   2,056           0        4,766     32,859       40       7,397     2,056
   ``framing``              1,891   1,886           0        4,417     36,133       40       7,982     1,886
   ``reset_core``           2,306   1,156           0       12,397    104,358       40      21,564     1,156
   ``pilots``              12,288  11,209           0       24,457    130,998       40      30,899    11,209
   ``slip``                22,888  22,888           0       46,416  1,328,169       40     274,789    22,888
   ``config``               2,562   2,562           2        5,764     34,786       40       7,982     2,562
   ======================  ======  ======  ==========  ===========  =========  =======  ==========  ========

All six runs pass on the derivative, with no delay-line error, and no word
is left unjudged. The product's own gate bench, ``tb/gate_table.patch`` with
its five runs, passes unchanged on the product.

Port comparison
~~~~~~~~~~~~~~~

``tb/cru_port_trace.sv`` is bound into ``cru`` and writes the value of every
output port in every ``clk_core`` cycle, at the falling edge at which the
testbench compares them (``+port_trace=FILE``). ``scripts/compare_ports``
runs every bench run of two design files with it, compares the two traces
line by line and prints one line a run with the first differing cycle and
its ports. It fails on any difference, on a run whose bench fails or times
out, and on a trace that is missing, short or without its header. The
simulator command comes from ``SIM``, the folder from ``PORTS_DIR`` and the
limit of a run from ``PORTS_TIMEOUT_S``.

``scripts/compare_ports design.json designs/cru_w.json`` passes: all twelve
runs agree at every port in every cycle, from 7,537 cycles (``gaps``) to
274,929 (``slip``). Unknown values are compared as they are printed, so
both designs must also leave the same outputs unknown before the first
reset.

Faults
~~~~~~

.. table:: Faults of the derivative's checks

   ===============================  ===============================================  ==================================================================
   fault                            change                                           first error
   ===============================  ===============================================  ==================================================================
   ``bank_write_early_w``           words written from the chain one cycle earlier,  gate bench, ``gaps``: cycle 324, bank 0 writes word 96 at position
                                    in the odd cycle, taking it from the read        193, which is odd
   ``bank_read_ahead_dropped_w``    look-ahead term dropped from the bank enables    gate bench, ``config``: cycle 2,616, bank 0 passed no edge for word
                                                                                     91, read for its high half; main bench, ``config``: unknown
                                                                                     outputs at cycle 2,644
   ``bank_gate_open_w``             bank 2's clock enable held high                  gate bench, ``gaps``: cycle 132, bank 2 passed an edge at
                                                                                     position 1
   ``read_bit_flipped``             the product's read word with bit 14 inverted     port comparison, ``workload``: cycle 2,653, ``dm_data`` differs
                                    once after each core reset
   ===============================  ===============================================  ==================================================================

The early write also breaks the other rules: in ``gaps`` it counts 2,070
writes in a cycle of the wrong position, 493 cycles with a read and a write
asked of one bank and 1,143 reads not 2,301 cycles after their write. Eleven
runs of the main bench fail on it. ``reset_cfg`` passes, because it never
writes and reads frames at once, and a word written one cycle early is still
the right word. The held gate counts 3,294 cycles with two
banks clocked in ``gaps`` and changes no output, so the main bench and the
port comparison pass with it. Without the look-ahead only ``config`` fails, in
both benches and in the port comparison. ``+gate_ahead`` given to ``gaps``
fails that run, because it judges no read for a high half alone.

Only ``config`` reaches the look-ahead, with the frames from cycles 311 and
2,513, whose entries are held together for 86 cycles. No run resets the
core while an entry is held, and no run fills the queue's three entries, so
the reset of the queue and its bound are checked by no run. The rule on a
read and a write asked together can only fail with the rule on positions,
because a macro makes one access an edge.

Delay-line pair test
~~~~~~~~~~~~~~~~~~~~

``tests/delay_pair_tb.sv`` runs the product's and the derivative's
``cru_delay`` side by side on one stimulus. ``scripts/delay_pair`` (``make
delay-pair``) copies both delay lines into the build folder with their modules
renamed, runs seeds 1 to 5 or the seeds it is given, and prints one line a
seed. It fails on a failing run, a time-out (``PAIR_TIMEOUT_S``, 900 s) and a
log without its counts. ``PAIR_FAULT`` names a patch that is applied to the
copy of the derivative's delay line.

The bench drives the delay line as ``cru_input`` and the core reset do.
Frames of 1 to 1,024 words start at least 1,024 cycles apart with zero data
between them, and a frame of 16 words or more is read as one run 2,304 cycles
after its write. A core reset lasts 64 to 160 cycles and drops every frame in
flight, and the next frame may start in the first cycle after it. Each run
first places frames of 15, 16 and 17 words with the first word at an odd and
an even position, 1,024-word frames back to back at both parities and followed
directly by short frames, two sets of three frames 1,024 cycles apart that
fill the look-ahead queue, and a push and a pop at one edge. Nine core resets
follow frames that need the look-ahead: while one or three entries are held,
and in the cycle of the push, of the look-ahead compare, of the look-ahead
read and of the first read, and during a read. 160 frames of random length,
parity and spacing follow, with a core reset after one frame in eight, drawn
from ``+seed``. In every cycle the bench compares:

* the position of both designs with its own count from the last reset;
* ``read_data`` two cycles after each ``read_valid``, the product's with the
  written symbol and the derivative's with the product's;
* every edge of the five bank gates with the windows of the specification
  (Drumheller-CRU specification, Clock gate windows), so that a gate passes
  the edges of its writes, its reads with the look-ahead and the reset, and
  no other;
* the chip enable, write enable and address at each bank edge with the
  scheduled word, with at most one bank clocked and no write and read at one
  edge outside reset, and the product's write and read bank selects;
* the occupancy of the look-ahead queue with the entries that the
  specification schedules (Wide-word delay line), and no push into a full
  queue.

A run fails unless it reached every case above, a look-ahead read, a reset
with entries held and three entries held.

Two cycles around a core reset are judged differently. A symbol read in the
cycle before a reset or in its first cycle reaches ``read_data`` after the
reset has acted, when the block holds its outputs at zero (Drumheller-CRU
interface manual, Core reset alone). The derivative then gives the copy of the
high half, because its half select is forced in reset, so these symbols are
counted and not compared. A reset in the cycle after the look-ahead compare
cannot take back the registered enable, and the bank passes the edge of a read
that the reset has dropped. The specification gives no such edge. The bench
counts it on its own line, and with that edge judged as an error seed 1 fails
with ``ERROR cycle 43968: bank 2 passed edge 43968 at position 767 with no
frame word to write or read``.

.. table:: Delay-line pair test on the RTL

   ====  =======  =======  ======  ========  ==========  ======  =======  =====  ==========
   seed  cycles   frames   frames  symbols   symbols in  resets  resets   look-  dropped
                  written  read    compared  a reset             with     ahead  look-ahead
                                                                 entries  reads  edges
   ====  =======  =======  ======  ========  ==========  ======  =======  =====  ==========
   1     270,862      210     146    71,179          15      27       14     84           1
   2     284,623      217     131    65,880          15      37       19     81           1
   3     265,284      204     144    80,044          13      26       13     77           1
   4     268,300      214     138    71,254          15      33       19     88           1
   5     269,804      208     133    67,394          13      32       21     67           1
   ====  =======  =======  ======  ========  ==========  ======  =======  =====  ==========

All five seeds pass. Each holds three entries at most and once pushes and
pops at one edge, and none pushes into a full queue. The four faults below
each fail all five seeds, with these first errors in seed 1.

.. table:: Faults of the delay-line pair test

   ===========================  ==============================================  ==================================================================
   fault                        change                                          first error, seed 1
   ===========================  ==============================================  ==================================================================
   ``ahead_gate_dropped_w``     the look-ahead result opens no gate but still   ``ERROR cycle 5556: bank 1 passed no edge 5556 for the look-ahead
                                pops the entry                                  read of word 313 (high half, position 627)``
   ``ahead_push_15_w``          a queue entry at the 15th word                  ``ERROR cycle 1217: look-ahead queue holds 1 entries, the schedule
                                                                                0``
   ``ahead_reset_kept_w``       the core reset leaves the queue as it is        ``ERROR cycle 30173: look-ahead queue holds 1 entries, the schedule
                                                                                0``
   ``write_chain_early_w``      the write takes the first and second chain      ``ERROR cycle 179: bank 0 passed edge 179 at position 112 with no
                                stages and opens the bank a cycle early         frame word to write or read``
   ===========================  ==============================================  ==================================================================

The gates and the data catch the dropped look-ahead and the early write, and
the gates also catch the 15-word entry (at the edge where a 15-word frame
would be read) and the kept queue, which also loses reads and pushes into a
full queue. The faults of the gate bench, ``bank_read_ahead_dropped_w``,
``bank_write_early_w`` and ``bank_gate_open_w``, fail every seed too, at
cycles 5,556, 180 and 68 of seed 1.

Release 1.8
-----------

Release 1.8 repairs the register port for a request raised just after
``rst_cfg_n`` falls (Register reset trials) and adds register copies in the
rotator and the pilot estimator for the fanout limit (Register
duplication). The twelve bench runs pass on both designs, the register reset
trials among them, and the fault ``request_after_fall_dropped`` plants the
earlier rule in both sign-off configurations at a release. The record runs
of both configurations (runs/run24_request.rst, Sign-off) gave these
figures for the default draw of mutants:

.. table:: Coverage and mutants of release 1.8, default draw

   ======================  ======================  ======================
   figure                  product                 ``cru_w``
   ======================  ======================  ======================
   lines                   99.4% (1,443 of 1,451)  99.5% (1,495 of 1,503)
   branches                99.4% (954 of 960)      99.3% (981 of 988)
   all modules, all        30 of 30                29 of 30
   all modules, main       28 of 30                27 of 30
   control, all            19 of 20                19 of 20
   control, main           18 of 20                18 of 20
   ======================  ======================  ======================

The lines and branches left out include ``rtl/cru_cfg.v`` 264 and 265, the
branch for a register reset that the core sees while a commit request is
still high, as in earlier releases. The survivors are ``cru_input.v:208``
in both designs (table of survivors) and, in the derivative, a bank's chip
enable stuck high (``cru_sram_w.v:10``), argued by reasoning in run 23's
record. The seeds 7, 13 and 21 were not drawn on release 1.8.
