Register duplication
====================

No datapath register may drive more than 32 sinks after routing. A sink is
the input pin of a real load or an output port, reached through the
inverter behind every register output (the ASAP7 scan flip-flops have only
QN) and through the repair's buffer trees; the scan input of the next flop
in the chain counts as one more. Where placed timing showed a register over
that limit, it is written in the RTL as several copies of one value, each
copy feeding one load group. Synthesis keeps every copy, so that placement
can put each one near its group.

Every copy takes the same next value as the register it duplicates, on the
same clock and enable, so function and latency are unchanged.

Rules
-----

Multiplier operands are split by halves. A product of two operands is built
from four part products, and each operand has two copies, one for each half
of the other operand; every register bit then feeds a quarter of the
multiplier. The coarse derotation splits only the symbol into bytes, with a
coefficient copy for each byte; its 9-bit coefficients are not split.

Table lookups take one index copy for each slice of output bits. A slice is
at most six bits of one table for one base register, so that no copy feeds
more than one table.

Enables and selects take one copy for each 8 or 16 bits they select. Where
two registers take the same value, such as ``phase_prev`` and
``forward_phase``, synthesis merges their select logic, so one copy serves
the same byte of both.

A sign bit that fans out into several adders gets a copy for each adder.
The copy is loaded from the same sum as the register itself.

Duplicated registers
--------------------

Copies of the rotator and the coarse derotation are per lane (``lane[0]``
and ``lane[1]``). Sinks are the largest count of any bit of any copy on the
routed database of run 5 at ``TEST_PHASES`` = 20 (run 18 for the rows of
release 1.3, run 29 for the three rows that release 1.8 changed), scan input included, as the fanout check counts them (``scripts/check_fanout.tcl`` on
``final.def``, every register listed).

.. table:: Duplicated registers

   =============================================  ======  ===============================================  =====
   register, as first written                     copies  load group of each copy                          sinks
   =============================================  ======  ===============================================  =====
   ``u_rotator.lane.index_1``                     12      ``index_for_cosine_below[0:2]``,                 30
                                                          ``index_for_cosine_above[0:2]``: bits 5:0, 11:6
                                                          and 16:12 of the two tables into
                                                          ``cosine_base_2``; ``index_for_sine_below``,
                                                          ``index_for_sine_above``: the same into
                                                          ``sine_base_2``
   ``u_rotator.lane.quadrant_1[0]``               6       ``swap_for_cosine[0:2]``,                        19
                                                          ``swap_for_sine[0:2]``: base select of the
                                                          same slices
   ``u_rotator.lane.fraction_1``                  2       ``fraction_1``: sine slope product;              24
                                                          ``fraction_1_copy``: cosine slope product
   ``u_rotator.lane.quadrant_for_sine[1]``        2       ``quadrant_for_sine``: offset sign and carry;    20
                                                          ``sine_flip_for_base``: base sign
   ``u_rotator.lane.{cosine,sine}_for_{i,q}``     2 each  plain name: low byte of the symbol operand;      24
                                                          ``_copy``: high byte
   ``u_rotator.lane.in_{i,q}_for_{cosine,sine}``  2 each  plain name: coefficient bits 7:0;                26
                                                          ``_copy``: coefficient bits 16:8
   ``u_coarse.lane.in_i_1``                       2       ``in_i_for_cosine``, ``in_i_for_sine``:          28
                                                          one product each
   ``u_coarse.lane.in_q_1``                       2       ``in_q_for_cosine``, ``in_q_for_sine``           28
   ``u_coarse.lane.{cosine,sine}_for_{i,q}``      2 each  plain name: low symbol byte; ``_copy``: high     25
                                                          symbol byte
   ``u_smoother.operand_a``                       6       ``operand_a[0:1]``: ``part_low``,                11
                                                          ``[2:3]``: ``part_middle``, ``[4:5]``:
                                                          ``part_high``; even copy with the low six bits
                                                          of the ``operand_b`` segment, odd copy with
                                                          the high six
   ``u_smoother.operand_b``                       2       ``operand_b[0]``: low half of ``operand_a``      13
                                                          (bits 8:0); ``operand_b[1]``: high half
   ``u_smoother.product[47]``                     3       ``product[47]``: ``product_gain``;               20
                                                          ``product_sign[0]``: sign extension into
                                                          ``frequency_new``; ``product_sign[1]``: into
                                                          ``frequency_smoothed``
   ``u_smoother.direct``                          12      ``direct[0:3]``: bytes of ``phase_prev`` and     25
                                                          ``forward_phase``; ``[4:7]``: bytes of
                                                          ``forward_frequency``; ``[8:11]``: bytes of
                                                          ``frequency_prev``, with ``lock`` and
                                                          ``streak`` on ``[11]``
   ``u_smoother.used_next``                       8       ``used_next[0:3]``: bytes of ``smoothed``;       18
                                                          ``[4:7]``: bytes of
                                                          ``frequency_smoothed_hold``
   ``u_smoother.used_far``                        4       bytes of ``smoothed_next``                       18
   ``u_smoother.continuous``                      4       bytes of ``track_step``, and the matching        19
                                                          copy of ``carry_valid``
   ``u_smoother.carry_valid``                     4       bytes of ``start_phase``                         23
   ``u_delay.read_bank_late``                     4       ``read_bank_late[0:3]``: one 16-bit part of      31
                                                          the read word each
   ``u_input.read_pointer``                       20      ``[0]``: deadline and start compares, record     20
                                                          writes, ``head_length``, ``rd_mod``;
                                                          ``[1:2]``: ``job_phase`` halves; ``[3:4]``:
                                                          ``job_frequency``; ``[5:6]``:
                                                          ``job_next_phase``; ``[7:8]``:
                                                          ``job_next_frequency``; ``[9:10]``:
                                                          ``job_far_phase``; ``[11]``: intervals and
                                                          the next and far flags; ``[12:15]``:
                                                          ``head_pattern`` quarters; ``[16:17]``:
                                                          ``rd_phase_start``; ``[18:19]``:
                                                          ``rd_phase_step``
   ``u_pilot.iteration``                          11      ``iteration``: arc table and count;              30
                                                          ``iteration_for_x[0:4]``,
                                                          ``iteration_for_y[0:4]``: slices 4:0, 9:5,
                                                          14:10, 19:15 and 25:20 of each shifter
   ``u_pilot.y[25]``                              5       ``y[25]``: shifter sign fill; ``y_sign[0]``:     29
                                                          x update bits 12:0 and its carry in, ``[3]``:
                                                          x update bits 25:13, ``[1]``: y update,
                                                          ``[2]``: angle update
   ``u_pilot.sum_i[23]``                          3       ``sum_i[23]``: the sum and the sign fill of x's  27
                                                          start; ``sum_i_sign``: start of y and angle;
                                                          ``sum_i_sign_for_x``: the select of x's start
   ``u_interp.index_early``, ``index_late``       4 each  plain name: symbol pipeline, quadrant and sine   27
                                                          table bits 3:0; ``_copy`` slices 0, 1, 2: sine
                                                          bits 7:4, cosine bits 3:0, cosine bits 7:4
   ``valid_line[2]`` (top)                        8       ``coarse_valid[0:7]``: one 16-bit quarter of     17
                                                          the symbol gates of each lane of the coarse
                                                          derotation
   ``valid_line[8]`` (top; two copies in          20      ``window_valid[b]``: the window of test phase    13
   release 1.2, one a window from release 1.3)            ``b``
   ``u_coarse.copy[g].early``, ``.late``          2 each  plain name: the lane of the group's first test   18
   (release 1.3)                                          phase; ``_copy``: the lane of its second
   ``st_slip``, ``st_frame_error``, ``st_lock``   2 each  plain name: the output pin; ``slip_event``,      9
   (top, release 1.3)                                     ``frame_error_event``, ``lock_event``: the
                                                          register port's counters and status
   ``u_slip.corrected_early_2``, ``_late_2``      2 each  plain name: total phase of the cosine slices     20
                                                          and the sine slope; ``_copy``: total phase of
                                                          the sine slices and the cosine slope
   ``u_delay.write_word`` (release 1.3)           2       ``write_west``: data pins of banks 0 to 4;       6
                                                          ``write_east``: banks 5 to 9
   =============================================  ======  ===============================================  =====

Names
-----

A copy of a plain register keeps the register's name for its first load
group and adds ``_copy`` for the second. Several copies form an array or a
vector whose index is the load group given above. The stage-fill check
groups the copies with the stage of the register they duplicate.

Port registers
--------------

A port register sits by its pin and drives only local logic. A far load is
taken by a register one stage later: the frame word and its valid for the
bank row are held in the write registers of ``cru_delay`` (release 1.3), so
``u_input.data_port`` and ``u_input.valid_port`` reach only the frame
acceptance, the pilot hand-off and the write registers' inputs. The write
registers move the write one cycle later, which the read pays for by running
one more position ahead (plan, Delay line).

Control strobes
---------------

``u_input.job_valid`` loads the backward-pass registers of the smoother once
a frame, and ``u_input.pilot_start`` loads the code shift register of the
pilot estimator and ``measurement_gain`` once a frame. They are control
strobes, not datapath, so the fanout check reports them without holding them
to the limit, and the layout buffers them as trees. The synchronized resets
are treated the same way, and so is the pilot estimator's iteration counter
(``u_pilot.iteration``), which steps the CORDIC through its iterations and
picks the arctangent constant. Its shifter slices take their own copies
(``iteration_for_x``, ``iteration_for_y``), which are held to the limit. The
counter itself was left out from release 1.7, when the derivative's
synthesis gave ``iteration[0]`` 33 sinks (the product's 25) and its routed
layout 34; the check still prints its count. With it left out, the check no
longer sees the shifter copies merged back into the counter, so the fault
``copies_merged`` finds 109 registers over the limit where it found 113. On the routed database of run 5 they drive 787
(``job_valid``), 198 (``pilot_start``), 610 (core reset) and 99 (register-port
reset) sinks.
