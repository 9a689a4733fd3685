Drumheller-CRU specification
============================

Drumheller-CRU is the pilot-aided carrier recovery unit of one polarization of
an E-band single-carrier backhaul modem. It takes two equalized symbols per
cycle from the equalizer at 1.35 GHz (2.7 GBd), removes the carrier phase and
hands the corrected symbols to the demapper at a constant latency. The phase
is tracked in two steps. A steady-state Kalman smoother follows the 32 known
pilots at the start of every frame, and a blind phase search (BPS) refines the
residual phase symbol by symbol. Slips of the search against the pilot track
are corrected at the next frame start.

The block is one flat level ``cru`` (top module ``cru``) on ASAP7, with about
80,000 placed cells and ten ``fakeram_256x64`` macros. Ports and registers, as
seen from outside, are specified in the interface manual (doc/interface.rst).
This document fixes the function bit by bit, the pipeline, the clocking and
the floorplan. The bit-exact reference model in ``model/`` follows it.

Data flow
---------

Symbols enter on the west edge and are written into the delay line at once.
While a frame waits there, its pilots are correlated with the programmed
pattern and the Kalman smoother, which has also seen the pilots of the next
two frames, produces the frame's phase track. When the frame leaves the delay
line, each symbol is derotated by the track, the search measures the residual
phase on 8-bit copies, slips are corrected, and the final rotator applies the
total phase to the full-precision symbol. Corrected symbols leave on the east
edge.

.. table:: Units

   ==================  =======================================================  ================
   unit                function                                                 clock
   ==================  =======================================================  ================
   ``cru_input``       port registers, frame acceptance, framing errors,        ``clk_core``
                       frame records, output-side framing
   ``cru_pilot``       pilot correlation and CORDIC arctangent                  gated
   ``cru_smoother``    forward and backward Kalman passes, one multiplier       ``clk_core``
   ``cru_delay``       ten banks, addressing, read bank select                  ``clk_core``
   ``cru_interp``      phase track of each symbol                               ``clk_core``
   ``cru_coarse``      coarse derotation, 8-bit copies, copy registers          gated
   ``cru_bps_lane``    one test phase for one symbol: rotation, decision,       gated
                       squared distance (2 x ``TEST_PHASES`` instances)
   ``cru_bps_window``  32-symbol window sums for one test phase                 gated
                       (``TEST_PHASES`` instances)
   ``cru_bps_select``  minimum over the test phases for both symbols            gated
   ``cru_slip``        unwrap and slip correction                               gated
   ``cru_rotator``     total phase, cosine and sine, complex multiply,          gated
                       rounding and saturation
   ``cru_cfg``         register port, shadow registers, commit and status       both
                       handshakes
   ``cru_sram``        wrapper of one ``fakeram_256x64``
   ``cru_clock_gate``  wrapper of the kit's integrated clock gate
   ``cru_sync``        two-stage synchronizer
   ==================  =======================================================  ================

Number formats
--------------

.. table:: Formats

   =================  =========================================================
   quantity           format
   =================  =========================================================
   symbol component   16-bit two's complement fraction, value ``x / 32768``
   phase              16-bit unsigned fraction of a turn, value ``p / 65536``,
                      wraps modulo 65536
   track phase        32 bits, 16 integer bits of phase LSB and 16 fraction
                      bits, wraps modulo 2^32
   frequency          32-bit two's complement, phase LSB per symbol with 16
                      fraction bits
   gain               16-bit unsigned fraction, value ``g / 65536``
   copy component     8-bit two's complement, one copy LSB is 256 symbol LSB
   =================  =========================================================

Two rounding operators are used. ``rnd(v, k)`` divides by ``2^k`` and rounds
to nearest with ties away from zero, ``sign(v) * floor((|v| + 2^(k-1)) / 2^k)``.
In hardware it is ``(v + 2^(k-1) - (v < 0)) >>> k``. ``>>>`` is an arithmetic
shift, which rounds towards minus infinity. ``satN`` clamps to the N-bit two's
complement range. Wrapping differences of phases are taken modulo the width
and read as two's complement.

Modulation and decisions
------------------------

``eq_mod`` is 0 for QPSK, 1 for 16-QAM and 2 for 64-QAM. Code 3 is reserved
and is handled as 64-QAM. The constellation levels are odd multiples of a unit
``u`` on each axis.

.. table:: Constellations

   ===========  ========================  =====================  ==============
   modulation   levels, symbol LSB        unit in copy LSB       outer level
   ===========  ========================  =====================  ==============
   QPSK         +-8192                    ``u = 32``, ``m = 5``  32
   16-QAM       +-4096, +-12288           ``u = 16``, ``m = 4``  48
   64-QAM       +-2048 ... +-14336        ``u = 8``, ``m = 3``   56
   ===========  ========================  =====================  ==============

The levels leave the outer 64-QAM point at 20,274 in magnitude, so no
constellation point clips at 16 bits at any carrier phase. The decision on one
9-bit component ``y`` is ``d = clamp(((y >>> (m+1)) << (m+1)) + 2^m, -L, L)``
with ``L`` the outer level.

Pilots are QPSK. Pilot ``k`` (0 to 31) of a frame has the 2-bit code
``pattern[2k+1:2k]`` of the 64-bit pattern ``{PILOT_HI, PILOT_LO}``. Code bit 0
set makes I negative and bit 1 set makes Q negative, so the pilot point is
``((1 - 2 c0) * 8192, (1 - 2 c1) * 8192)``. The pattern in force is the one
that was active when the frame's ``eq_sof`` was accepted, and it is stored in
the frame's record. Both its uses (correlation at the input and pilot
decisions in the search, over 2,304 cycles later) take that copy. The forward
Kalman pass of a frame uses the gains of the frame's own record. The backward
pass samples the active gains in the cycle after the frame's deadline, so a
frame accepted in the deadline cycle itself brings its gains to it.

Frames
------

A frame is at most 1,024 cycles (2,048 symbols). Symbol ``2t`` of a frame is
bits 31:0 of ``eq_data`` in the frame's cycle ``t`` and symbol ``2t + 1`` is
bits 63:32. The first 16 cycles carry the 32 pilots.

* An ``eq_sof`` with ``eq_valid`` opens a frame when frame acceptance is open
  and at least 1,024 cycles have passed since the last accepted ``eq_sof``, or
  none was accepted since the core reset. Its ``eq_mod`` is taken for the
  whole frame.
* Any other ``eq_sof`` with ``eq_valid`` less than 1,024 cycles after the last
  accepted one is ignored and is a framing error.
* Inside a frame, the first cycle with ``eq_valid`` low ends the frame, and
  the frame keeps the cycles before it. Unless the frame already had 1,024
  cycles, this is a framing error.
* A frame that ends within its first 16 cycles has incomplete pilots. It is
  dropped: its cycles leave with ``dm_valid`` low and it gives the smoother no
  measurement. It still counts as accepted for the 1,024-cycle spacing, the
  status count and the application of a pending commit.
* Cycles outside an accepted frame leave with ``dm_valid`` low and zero data.
  ``eq_sof`` without ``eq_valid`` is not looked at.

Frame acceptance is closed while the core is in reset and after it until the
configuration fetched from the register side is active (see Resets).

A record is kept for each accepted frame in a four-entry FIFO: start position
in the delay line, length, modulation, pilot pattern, the interval to the
previous measured frame, and later the forward Kalman state and the track
parameters. Four entries cover every frame alive between its ``eq_sof`` and
its last output cycle (at most 2,304 + 1,024 + 42 cycles) at the 1,024-cycle
minimum spacing.

Delay line
----------

A free-running cycle counter ``T`` counts 0 to 2,559 from the core reset.
The frame word of input cycle ``T`` is held in a write register beside the
bank row and written in cycle ``T + 1``, to bank ``floor(P / 256)`` at address
``P mod 256``, with ``P`` the counter of that cycle. The read runs 257
positions ahead: in cycle ``T`` the read goes to position
``Q = (T + 257) mod 2,560``, bank ``floor(Q / 256)`` at address ``Q mod 256``.
A word is therefore read 2,303 cycles after it is written, 2,304 after its
input cycle. The read bank is the one after the write bank, except in the
last word of each bank (``T mod 256`` = 255), where it is two banks on. A bank
never sees a read and a write together, and only the two active banks are
enabled. Each bank takes the write address when it is the write bank and the
read address otherwise.

The read select is split along the row. Banks 0 to 4 and banks 5 to 9 each
have a read register beside them, which takes the word of its half selected
with the bank number registered one cycle after the read, or zero when the
other half is read. The two registers are ORed after them, so the word is in
a register two cycles after its read address. The write register has one copy
for each half of the row, and the port registers keep a local load.

A bank takes a clock edge only for a frame word that it writes or reads
(Clock gate windows), so words outside accepted frames are not written. The
output side rebuilds valid, frame start, modulation and the pilot flag from
the frame records. A record's start position is the counter in its accepted
input cycle, and its frame starts at the read in which ``(T + 256) mod 2560``
equals that position. That read is at position start + 1, where the write
register put the frame's first word.

The kit's model of ``fakeram_256x64`` ORs a write into the old word. The
project's simulations use a model of its own that overwrites, named as the
macro (``sim/fakeram_256x64.v``).

Wide-word delay line
~~~~~~~~~~~~~~~~~~~~

The derivative ``cru_w`` has the ports, registers, function, latency and
throughput of the block, and stores the delay line in five
``fakeram_256x128`` macros in place of the ten ``fakeram_256x64``. Its design
file (``designs/cru_w.json``) takes wide versions of ``cru_delay`` and
``cru_sram`` under the same module names, so the rest of the RTL is shared.
The counter ``T``, the positions, the read cycle of every symbol and the
value of ``read_data`` in every cycle in which it is used are those of the
product. ``P(c)`` below is the position in cycle ``c``.

Word ``w`` (0 to 1,279) holds position ``2w`` in bits 63:0 (the low half) and
position ``2w + 1`` in bits 127:64 (the high half). It is stored in bank
``floor(w / 256)`` at address ``w mod 256``. Writes and reads take turns:

* In a cycle with ``P(c)`` even, word ``((P(c) - 2) mod 2,560) / 2`` is
  written. Its low half is the symbol of input cycle ``c - 4`` and its high
  half that of input cycle ``c - 3``, taken from the third and second stages
  of a chain of three 64-bit write registers beside the banks. The bank is
  clocked only if either half is a frame word.
* In a cycle with ``P(c)`` odd, word ``((P(c) + 257) mod 2,560) / 2`` is read.
  Its low half is the position that the product reads in cycle ``c`` and its
  high half the one that the product reads in cycle ``c + 1``. The bank is
  clocked when either half is a symbol that is read.

A word whose low half comes from input cycle ``u`` is written in cycle
``u + 4`` and read in cycle ``u + 2,305``, 2,301 cycles later. The gap must be
odd, because writes then fall in cycles with ``P`` even and reads in cycles
with ``P`` odd. No bank sees a read and a write in the same cycle, and outside
reset and scan at most one bank is clocked in a cycle. A write from the chain
one cycle earlier (``u + 3``) would give an even gap of 2,302 and put every
read on a write cycle, and a write in cycle ``u + 2`` would need the high half
straight from the port register.

Every macro input is driven by a register set in the cycle before: the
address and the write enable (one register each, shared by the five banks),
one chip enable for each bank, and the write data from the chain.

A word read in cycle ``c`` is on the macro's ``rd_out`` in cycle ``c + 1``,
and both halves are taken into a 128-bit read register at edge ``c + 2``. The
register cannot wait longer, because the same bank may be written in cycle
``c + 1`` and its read port then returns another word. Each 16-bit part of the
register selects its bank with its own copy of the read bank, registered one
cycle after the read, so the path from ``rd_out`` is a five-way select like
each half of the product's row. The high half is copied into a third 64-bit
register at edge ``c + 3``. ``read_data`` is the low half in cycles with ``P``
odd and the copy of the high half in cycles with ``P`` even, chosen by a
registered half select. It carries position ``P(c) + 257`` in cycle ``c + 2``
and position ``P(c) + 258`` in cycle ``c + 3``, each two cycles after the
product's read of it.

For the read in cycle ``c``, ``read_valid`` of the high half arrives in cycle
``c + 1``, too late for the bank's gate. ``read_valid`` is high for one
unbroken run per read frame, so the only word whose high half is read while
its low half is not is the first word of a read frame that starts at an odd
position. These frames are noted on the write side. When ``write_valid`` rises
in a cycle with ``P`` even, the frame's first word goes to the odd position
``P + 1``, the high half of word ``P / 2``. That word index is put into a
look-ahead queue once the frame has 16 words, the length from which frames are
read. In each cycle with ``P`` even, the head of the queue is compared with
the word of the next read, and the registered result opens the read bank's
gate for that read and pops the entry. A frame that follows a 1,024-word frame
without a gap gives no rise of ``write_valid``, and needs no entry, because
the low half of its first word is the last word of the frame before, which is
read. A core reset empties the queue, as it clears the frame records.

For a frame accepted in input cycle ``s``, ``write_valid`` rises in cycle
``s + 1``, the entry is written at edge ``s + 17`` and popped at edge
``s + 2,305``, after the look-ahead read in cycle ``s + 2,304``. An entry is
therefore held for 2,288 cycles. Accepted frames start at least 1,024 cycles
apart, so entries of at most three frames (``s``, ``s + 1,024`` and
``s + 2,048``) are held at once. The next frame's entry comes at edge
``s + 3,089`` at the earliest, after the first entry has gone. The queue has
three entries and an overflow cannot occur. A push and a pop at the same edge
are allowed. The look-ahead's hit and the half select are registered in
copies (three and eight), so that no register drives more than 32 loads.

.. table:: Registers of ``cru_delay``, product / derivative bits

   ==========================  ==========  ==========================  ==========================
   register                    bits        product                     derivative
   ==========================  ==========  ==========================  ==========================
   position ``count``          12 / 12     counter                     unchanged
   write data                  128 / 192   ``write_west``,             chain ``write_first``,
                                           ``write_east``, one copy    ``write_second``,
                                           for each half of the row    ``write_third``
   write valid                 1 / 2       ``write_word_valid``        ``valid_first``,
                                                                       ``valid_second``
   bank and address            28 / 25     ``write_bank``,             ``read_word`` (11),
                                           ``read_bank`` (one-hot),    ``address`` (8), one
                                           ``read_address``, address   ``bank_select`` for each
                                           muxed at the macro          bank, ``write_cycle``
   gate enables                0 / 18      none, combinational from    ``write_open``,
                                           the bank selects            ``read_select``,
                                                                       ``ahead_open`` (5 each),
                                                                       ``ahead_hit`` (3 copies)
   reset term of the gates     10 / 5      ``clock_reset``             ``clock_reset``
   read bank select            40 / 48     ``read_bank_late``, 4 x 10  ``read_late``, 8 x 5, and
                                                                       the half select
                                                                       ``high_turn``, 8 copies
   read register               128 / 192   ``read_west``,              ``read_low``,
                                           ``read_east``               ``read_high``,
                                                                       ``read_high_copy``
   look-ahead queue            0 / 52      none                        ``start_pending``,
                                                                       ``start_length`` (4),
                                                                       ``start_word`` (11),
                                                                       ``ahead_valid`` (3),
                                                                       ``ahead_word`` (3 x 11)
   total                       347 / 546
   ==========================  ==========  ==========================  ==========================

The kit's model of ``fakeram_256x128`` also ORs a write into the old word,
and the project's simulations use their own overwriting model of it.

Pilot estimator
---------------

During the first 16 cycles of an accepted frame the 32 pilots ``r_k`` are
correlated with the pattern. With ``a = 1 - 2 c0`` and ``b = 1 - 2 c1`` from
pilot ``k``'s code,

* ``CI = sum(a * rI_k + b * rQ_k)`` and ``CQ = sum(a * rQ_k - b * rI_k)``,

exact in 24 bits. Their angle is the carrier phase. It is found by a CORDIC
in vectoring mode on 26-bit ``x`` and ``y`` and a 20-bit angle ``z`` in units
of 2^-20 turn:

#. ``x = CI``, ``y = CQ``, ``z = 0``. If ``x < 0``: ``x = -CI``, ``y = -CQ``,
   ``z = 2^19``.
#. For ``i = 0`` to 15, with the old values on the right: if ``y >= 0``,
   ``x += y >>> i``, ``y -= x >>> i``, ``z += A_i``; otherwise
   ``x -= y >>> i``, ``y += x >>> i``, ``z -= A_i``. ``z`` wraps modulo 2^20.
#. The measured phase is ``((z + 8) >> 4) mod 65536``.

``A_i = round(2^20 * atan(2^-i) / (2 pi))``: 131072, 77376, 40884, 20753,
10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

The measurement belongs to the centre of the pilots, symbol 15.5 of the frame.
It is handed to the smoother at most 64 cycles after the frame's start.

Kalman smoother
---------------

The state of frame ``n`` is a track phase ``p_n`` and a frequency ``f_n``. The
interval ``D`` between two measured frames is counted in symbols, twice the
cycles between their starts. Gains ``alpha`` and ``beta`` (register
GAIN_FORWARD) and ``gamma`` and ``delta`` (GAIN_BACKWARD) are those active when
the computation starts. All arithmetic is modulo 2^32 unless stated.

Forward pass, when the measurement ``z`` of frame ``m`` arrives:

* If no frame was measured since the core reset, or the previous measured
  frame started more than 4,096 cycles earlier, the measurement is loaded
  directly: ``p_m = z << 16`` and ``f_m = f_prev`` (0 after reset).
* Otherwise ``q = p_prev + f_prev * D`` (the product taken modulo 2^32, ``D``
  at most 8,192), ``E = (z << 16) - q`` as a signed 32-bit value,
  ``p_m = q + ((alpha * E) >>> 16)`` and ``f_m = f_prev + ((beta * E) >>> 27)``.

The shift by 27 is 16 for the gain and 11 for the 2,048 symbols of a frame, so
``beta`` is a steady-state gain for continuous frames and the prediction itself
uses the elapsed time.

Backward pass, one step from a smoothed successor ``s_m`` to frame ``n``:
``q = p_n + f_n * D``, ``B = s_m - q`` as a signed 32-bit value,
``s_n = p_n + ((gamma * B) >>> 16)`` and ``sf_n = f_n + ((delta * B) >>> 27)``.
Without a successor, ``s_n = p_n`` and ``sf_n = f_n``.

A frame's track is computed at its deadline, 2,200 cycles after its start, so
that latency never depends on traffic. The measurement of a later frame ``m``
is used for frame ``n`` only if ``m`` started at most 2,072 cycles after ``n``
(its forward pass is then complete by the deadline) and at most 4,096 cycles
after the measured frame before it. With continuous frames, frames ``n+1`` and
``n+2`` are both used (lag two). With fewer, the lag shortens.

* ``s`` of the last used frame is its ``p``. Each earlier one, down to ``n``,
  takes one backward step.
* The track runs from phase ``A_n`` at symbol 15.5 with a step ``h_n`` per half
  symbol.
* ``A_n = B_(n-1)`` when frame ``n - 1`` was measured, started exactly 1,024
  cycles before ``n`` and had a continuous successor (below). Otherwise
  ``A_n = s_n``.
* Frame ``n`` has a continuous successor when frame ``n + 1`` is used, started
  exactly 1,024 cycles after ``n``, and ``n`` had all 1,024 cycles. Then
  ``B_n = s_(n+1)`` and ``h_n = (B_n - A_n) >>> 12``, so the track meets the
  next frame's smoothed phase at its pilot centre. Otherwise
  ``h_n = sf_n >>> 1`` and the frequency alone carries the track through the
  frame.

The smoother has one 17 x 33-bit signed multiplier, shared serially. The
forward pass takes priority, and both passes of a frame finish within 64
cycles.

Lock indicator
--------------

The lock indicator (``st_lock`` and ``STATUS`` bit 30) follows the forward
innovations ``E``. An innovation is in range when ``-2^27 <= E <= 2^27``
(+-2,048 phase LSB, 11.25 degrees). From release 1.5:

* The lock is set by the second of two consecutive in-range innovations.
* It is cleared by the third of three consecutive out-of-range innovations.
  One or two out-of-range innovations in a row leave it set, and an in-range
  innovation between out-of-range ones starts that count again.
* A directly loaded measurement has no innovation. It clears the lock and both
  counts, so the next innovation is the first of a new count.
* The core reset clears the lock and both counts.

Releases 1.1 to 1.4 cleared the lock at the second of two consecutive
out-of-range innovations, and release 1.0 at a single one. Release 1.0's rule
made the modem controller start a needless re-acquisition on isolated outliers
at the lowest signal-to-noise ratio of 64-QAM, while the phase track was still
good. Release 1.1 changed the rule as an ECO on release 1.0's routed database
(run record "Release 1.1: the lock rule as an ECO"), and release 1.5 changes
it in metal only on release 1.4's. The timing of the indicator is unchanged:
it moves in the same cycle relative to its frame as in release 1.0.

The smoother keeps two bits of history. ``streak`` is set by an in-range
innovation and cleared by an out-of-range one or a direct load, and
``streak_before`` holds the ``streak`` of the forward pass before. While the
lock is set, the last two forward events were innovations, because a direct
load clears the lock and two in-range innovations must follow it. The two bits
then tell whether either of the last two innovations was in range. The lock's
next state is ``~direct & (in_range & (lock | streak) | lock & (streak |
streak_before))``, held at 0 by a direct load. ``streak_before`` is not
cleared by a direct load, because it is read only while the lock is set.
Releases 1.1 to 1.4 had no ``streak_before`` and used ``~direct & (in_range &
(lock | streak) | lock & streak)``, the majority of ``lock``, ``streak`` and
``in_range``.

Phase track and coarse derotation
---------------------------------

For cycle ``t`` of frame ``n`` the track phases of its two symbols are
``theta(2t) = A_n - 31 h_n + 4 t h_n`` and ``theta(2t+1) = theta(2t) + 2 h_n``,
so that ``theta`` at half-symbol position 31 (symbol 15.5) is ``A_n``. The
interpolator accumulates them with all 16 fraction bits. The coarse index of
a symbol is ``c = (theta + 2^23) >> 24 mod 256``, the nearest 1/256 turn.

The coarse sine table is ``T[j] = round(128 sin(2 pi j / 256))`` for ``j`` 0 to
64. With ``j = c[5:0]``, ``sr = T[j]`` and ``cr = T[64 - j]``, the quadrant
``c[7:6]`` gives ``(cos, sin)`` as ``(cr, sr)``, ``(-sr, cr)``, ``(-cr, -sr)``
and ``(sr, -cr)`` for 0 to 3. The 8-bit copy of symbol ``z`` is

* ``xI = sat8(rnd(zI cos + zQ sin, 15))``,
* ``xQ = sat8(rnd(zQ cos - zI sin, 15))``,

and is zero for a symbol outside an accepted frame. The copy, the modulation,
the pilot flag and the pilot code of each symbol are held in one copy
register for each lane group.

Blind phase search
------------------

Test phase ``b`` (0 to ``TEST_PHASES`` - 1) is
``phi_b = round(b * 16384 / TEST_PHASES) - 8192``, rounded half up, so the
test phases span the quarter turn of the square constellations' ambiguity.
Its coefficients are ``cb = round(128 cos(2 pi phi_b / 65536))`` and
``sb = round(128 sin(2 pi phi_b / 65536))``. The table for every count from 6
to 20 is generated by ``rtl/gen_test_phases.py``.

Each lane derotates one copy by its test phase,
``yI = rnd(xI cb + xQ sb, 7)`` and ``yQ = rnd(xQ cb - xI sb, 7)`` (9 bits),
decides each component as above (pilots against their pilot point, 32 on each
axis with the code's signs), and outputs the squared distance
``min((yI - dI)^2 + (yQ - dQ)^2, 2047)``. The clip keeps every 32-symbol sum
(at most 65,504) exact in 16 bits, so window sums never saturate.

The distance entering a window is forced to zero for a symbol outside an
accepted frame and while the core is in reset. Windows, select and unwrap run
over every symbol of the read stream, inside frames or not. Outside frames
every sum is zero, so the select gives the test phase nearest zero. The window for symbol ``k``
holds the distances of symbols ``k - 16`` to ``k + 15``, counted over every
cycle (two symbols a cycle, inside frames or not). Each window keeps a running
sum. The pair sum of the two entering distances and that of the two leaving
ones are formed in the stage before the loop, so the loop is one 16-bit
addition.

The select takes, for each symbol, the test phase with the smallest window
sum. A tie goes to the test phase nearest zero (smallest ``|phi_b|``), and then
to the lower index. The result is the residual phase ``r = phi_b``.

Unwrap and slip correction
--------------------------

A 2-bit quarter-turn count ``q`` is kept, in two's complement (0, 1, -2, -1).
For every symbol in order (the earlier symbol of a cycle first), with ``r``
this symbol's residual and ``r'`` the previous symbol's (0 after reset):

#. If ``r - r' > 8192``, ``q = q - 1``. If ``r - r' < -8192``, ``q = q + 1``.
#. At the first symbol of an accepted frame, where the pilots tie the track to
   the carrier, a nonzero ``q`` is a slip. ``q`` is set to 0, ``st_slip`` pulses
   in the cycle in which ``dm_sof`` leaves, and ``st_slip_dir`` is the sign bit
   of ``q`` before the correction (0 for a slip ahead, 1 for a slip behind).
#. The corrected residual is ``r + 16384 q mod 65536``.

A quarter-turn jump of the carrier inside a frame is seen by the search as a
smooth crossing of the +-45 degree edge, which the unwrap follows. The pilots
of the next frame then reveal it, and it is corrected and flagged there.

Final rotator
-------------

The total phase of a symbol is ``P = 256 c + r_corrected mod 65536``, with
``c`` the coarse index that its copy was derotated by. The fine sine table is
``S[i] = round(32768 sin(pi i / 256))`` for ``i`` 0 to 128 (17 bits). With
``a = P[13:7]`` and ``f = P[6:0]``:

* ``sr = S[a] + (((S[a+1] - S[a]) f + 64) >> 7)``,
* ``cr = S[128-a] - (((S[128-a] - S[127-a]) f + 64) >> 7)``,

and the quadrant ``P[15:14]`` maps them as for the coarse table. With the
table's own rounding, the result is within 1.5 LSB of the true value (0.4 LSB
on average). The output symbol is

* ``oI = sat16(rnd(zI cos + zQ sin, 15))``,
* ``oQ = sat16(rnd(zQ cos - zI sin, 15))``,

and is zero outside accepted frames.

Pipeline and latency
--------------------

The pipeline is counted from the cycle ``R`` in which a read address is
presented to a bank. The table holds for ``TEST_PHASES`` = 20, the count set
by the trial synthesis (see Size), and gives the cycle in which each result
is in a register.

.. table:: Pipeline

   ======================================================  ========  ===========
   step                                                    cycles    ready at
   ======================================================  ========  ===========
   bank read, select in each half of the row, join         2         R + 2
   coarse derotation, rounding, copy registers             3         R + 5
   test rotation, decision, squared distance               3         R + 8
   window: gather the later 16 symbols, then running sum   9         R + 17
   minimum select, ``ceil(ceil(log2(TEST_PHASES)) / 2)``   3         R + 20
   unwrap and slip correction                              2         R + 22
   total phase, cosine and sine                            3         R + 25
   complex multiply, rounding, saturation                  2         R + 27
   output register                                         1         R + 28
   ======================================================  ========  ===========

The latency from read to output is 28 cycles, inside the 36 allowed. From the
equalizer port to the demapper port it is 1 (port register) + 2,304 + 28 =
2,333 cycles for every symbol. With 6 to 16 test phases the select takes two
cycles, and the figures are 27 and 2,332. The testbench prints the port to
port figure as ``FIGURE latency_cycles``.

The 64-bit symbol travels beside the search in a register pipeline. At
667 ps the usable path is 667 - 22 (uncertainty) - 77 (derated
clock-to-output) - 26 (setup) - 4 (clock OCV) = 538 ps, and the stage-fill
target is 65% of the period (434 ps) in every arithmetic stage of the search
and the rotator. A stage's length, as the stage-fill report counts it, is the
clock-to-output, the logic and the setup, about 103 ps more than the logic.
Release 1.2 (the 1.35 GHz grade, 741 ps) has the same cut.

Timing budget at 667 ps
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed database (run 9), timed at 667 ps at SS with its
extracted parasitics, misses setup at 2,081 endpoints. Each class below is
closed either by synthesis and repair against the shorter period, or by a
change of the design. A new pipeline stage after the delay-line read would
have to be paid for by reading that many cycles earlier, and no class needs
one.

.. table:: Setup at 667 ps on run 9's database, by class (``scripts/budget_classes.tcl``)

   =============================  =========  ========  ==========================================
   class                          failing    worst     closed by
   =============================  =========  ========  ==========================================
   symbol broadcast to the lanes  579        -65.8 ps  synthesis and repair
   search lane                    458        -54.6 ps  synthesis and repair
   rotator                        272        -69.8 ps  synthesis and repair
   window sum                     227        -59.4 ps  synthesis and repair
   window minimum and select      214        -59.9 ps  synthesis and repair
   coarse derotation              176        -64.6 ps  synthesis and repair
   smoother                       74         -62.9 ps  synthesis and repair
   pilot estimator                67         -62.3 ps  synthesis and repair
   track interpolation            11         -62.6 ps  synthesis and repair
   unwrap and slip                3          -23.1 ps  synthesis and repair
   SRAM read                      0          +6.0 ps   split select, read registers by their
                                                       banks (floor +80 ps)
   SRAM write                     0          +27.6 ps  write registers by the row, one for each
                                                       half (floor +80 ps)
   bank gate enables              0          +73.5 ps  unchanged
   ports, crossings               0          +1.9 ps   synthesis and repair
   scan shift                     0          (10 ns)   unchanged, shift runs at 100 MHz
   =============================  =========  ========  ==========================================

Every arithmetic class misses by 23 to 70 ps, 4 to 11% of a stage. The
unchanged RTL, synthesized and laid out against 667 ps, met setup at every
endpoint with 19.3% SLVT cells (the limit is 28%) and 440 um2 more cell
area, so the cut is kept. The SRAM paths have floors of their own, because
the macro's view is typical only: +80 ps of setup into and out of a macro at
SS and +11.7 ps of hold into one at FF, release 1.2's smallest figures. The
read from ``rd_out`` through a ten-way select across the row had +6 ps, and the
write from the port side through the frame's data gating +27.6 ps. Both are
now short paths by the row (Delay line). The write register moves the write
one cycle later, which the read pays for by running one more position ahead,
so the latency does not move. The stage table above is therefore that of
both grades: the read address of a frame's first word is presented 2,304
cycles after its input cycle, the delay line holds a word 2,303 cycles from
the write register to its read, and the smoother's backward pass still
ends 87 cycles before that read (84 in the locked runs where it waits behind
a forward pass; doc/verification.rst, Release 1.3). Release 1.3's layout
(run 18) meets setup at SS by 4.4 ps, with every search and rotator stage
filling 89.8 to 95.3% of 667 ps.

Clocks, resets and crossings
----------------------------

``clk_core`` drives every register, gate and bank of the datapath. Its
insertion delay is at most 380 ps at every corner. ``cfg_clk`` (100 MHz,
asynchronous) drives only the register side of ``cru_cfg``.

Clock gates (``cru_clock_gate``, test enable on ``scan_en``) stop the coarse
derotator, the search array and the rotator when no frame is in flight, and
the pilot estimator between pilot blocks. Each of these enables is
registered. The output-side enable is on during reset and for 48 cycles after
the last in-frame symbol is read, which drains the pipeline and fills every
window history with zeros. The pilot enable opens on the registered accepted
``eq_sof`` and closes when its measurement is handed over.

Release 1.2 adds twelve gates for power. In release 1.1's power check
(116.8 mW on the workload run at TT) the SRAMs took 62.7 mW, because the
macro's Liberty charges its clock pin at every edge whether ``ce_in`` is high
or not (3.63 mW an instance at 741 ps), and 3,306 registers on the free clock
took 5.7 mW although most of them change a few times a frame. Each bank now
has its own gate, open only for a frame word that the bank writes or reads.
The frame records of ``cru_input`` and the smoother have two gates with one
enable, set by the frame work (an acceptance, the pilot hand-off, a
measurement, a deadline job and the smoother's passes). These enables are
combinational from registers, with a registered reset term. The port
registers, the record lengths and valid bits, the read-side framing, the
configuration, the smoother's measurement interval counter and the output
valid and frame start registers stay on the free clock. The cycles in which
each gate is open are fixed below (Clock gate windows).

There are no asynchronous resets, because the kit's scan flip-flops have none.
Each reset port is sampled by a two-stage ``cru_sync`` in its own domain. Data
pipeline registers have no reset. Every recursive state has one: window sums,
the Kalman state, the unwrap count, the frame records, counters and the
handshake state.

Configuration reaches ``clk_core`` through shadow registers and a four-phase
commit handshake, and is applied at the next accepted frame start. Status
returns through a four-phase request handshake with held data, whose holding
register is not reset. Each domain's reset state is passed to the other
through ``cru_sync``. Both are qualified crossings: the core captures the
shadow registers only while the synchronized commit request is high, and the
register side reads the status holding register only while the synchronized
status acknowledge is high, and the other side holds the data stable through
the whole handshake. The reset lengths, what a reset of one domain alone does
and the outcome of every access that meets a reset are given in the interface
manual.

Clock gate windows
~~~~~~~~~~~~~~~~~~

Cycles are counted as the testbench counts them: edge ``n`` is the rising edge
of ``clk_core`` that begins cycle ``n``, and an input driven in cycle ``s`` is
taken at edge ``s + 1``. A gate is open at edge ``n`` when it passes that edge
to its units, which is when its enable register was set in cycle ``n - 1``.
For an ``eq_sof`` accepted in input cycle ``s``, frame cycle ``s + t`` is read
from the delay line in cycle ``R + t``, with ``R = s + 2,305``, and leaves on
the demapper port in cycle ``R + t + 28``. ``R`` is the first read and ``L``
the last read of frames that follow each other with fewer than 48 cycles
between one frame's last read and the next one's first.

.. table:: Clock gate windows

   ==========================  ===============================================  ====================  ==============
   gate                        units                                            open at edges         units first
                                                                                                      need the frame
   ==========================  ===============================================  ====================  ==============
   ``output_gate[g]``,         lane group ``g``: ``u_lane_early``,              ``R + 2`` to          ``R + 6``
   ``g`` = 0 to 9              ``u_lane_late`` and ``u_window`` of test         ``L + 49``
                               phases ``2g`` and ``2g + 1``
   ``output_gate[10]``         spine: symbol and coarse index pipeline,         ``R + 2`` to          ``R + 3``
                               ``cru_coarse``, ``cru_bps_select``,              ``L + 49``
                               ``cru_slip``
   ``output_gate[11]``         ``cru_rotator``                                  ``R + 2`` to          ``R + 23``
                                                                                ``L + 49``
   ``u_pilot_gate``            ``cru_pilot``                                    ``s + 3`` to          ``s + 3``
                                                                                ``s + 39``
   ``u_record_gate``           frame records of ``cru_input`` (start, mode,     ``s + 2``,            ``s + 2``
                               pattern, forward state, track) and the           ``s + 3``; measured:
                               measurement gain                                 ``s + 39`` to
                                                                                ``s + 49`` and
                                                                                ``R - 102`` to
                                                                                ``R - 87``
   ``u_work_gate``             ``cru_smoother``, except its measurement         as ``u_record_gate``  ``s + 39``
                               interval counter
   ``u_delay.bank[b].``        delay-line bank ``b``, ``b`` = 0 to 9            write: ``s + 3`` to   ``s + 3``
   ``u_bank_gate``                                                              ``s + k + 2``;
                                                                                read: ``R + 1`` to
                                                                                ``R + k``; only
                                                                                while ``b`` is the
                                                                                write or read bank
   all 25                      (core reset)                                     ``r + 4`` to
                                                                                ``r' + 3``
   all 25                      (``scan_en`` high in cycle ``n - 1``)            ``n``
   ==========================  ===============================================  ====================  ==============

* The output gates open one edge before the spine takes the frame's first read
  word (registered at ``R + 2``), and stay open for the 48 edges ``L + 2`` to
  ``L + 49`` of the drain. Seen at the ports, they pass every edge from 26
  cycles before a frame's first ``dm_valid`` to 21 cycles after its last. A
  frame shorter than 16 cycles is not read and does not open them.
* The pilot gate passes the 37 edges ``s + 3`` to ``s + 39`` for every accepted
  ``eq_sof``, also for a frame that is then dropped: edge ``s + 3`` takes
  ``pilot_start`` and the first pilots, ``s + 38`` the result and the hand-over
  pulse, and ``s + 39`` clears the pulse.
* With ``rst_core_n`` low from cycle ``r`` and high again from cycle ``r'``,
  each changed once a cycle after a falling clock edge, the core is in reset in
  cycles ``r + 2`` to ``r' + 1`` and every gate passes edges ``r + 4`` to
  ``r' + 3``. A port that changes at any other time can move each end one cycle
  later. The reset clears the drain, so after it the output gates stay closed
  until the next read.
* The record gate and the work gate have one enable, each from its own copy of
  the reset term: an accepted frame start (cycle ``s + 1``), the pilot hand-off
  (``s + 2``), a measurement, a deadline job, and the smoother's work in hand
  or result pulse. A frame is measured when it has at least 16 words by the
  pilot result, the same frames that are read. Its measurement is in cycle
  ``s + 38``, so the forward pass takes edges ``s + 39`` to ``s + 48`` and
  ``s + 49`` clears its result pulse and writes the record. The deadline of a
  measured frame comes 2,200 cycles after its start, in cycle ``s + 2,201``:
  the job register is set at ``s + 2,202``, and the backward pass takes edges
  ``s + 2,203`` to ``s + 2,217``, ``s + 2,218`` clearing its pulse; that is
  ``R - 102`` to ``R - 87``. A measurement that comes during a backward pass,
  or a deadline during a forward pass, waits until the pass ends (the forward
  pass goes first when both wait), so the windows of both then join into one
  that ends up to 15 edges after the later window's end. Windows that touch
  (one starting on the edge after the other's last) count as meeting. A core
  reset drops the frames' pending measurements, jobs and passes. The
  measurement interval counter counts every cycle and stays on the free
  clock.
* A bank's gate passes the edges at which the bank writes a frame word or
  reads one, and no edge for a word outside a frame, which is never read. A
  frame of ``k`` words accepted in input cycle ``s`` is written from the write
  register at edges ``s + 3`` to ``s + k + 2``, and a frame that is read (16
  words or more) is
  read at edges ``R + 1`` to ``R + k``. The write goes to the write bank and the
  read to the read bank of the position in the cycle before the edge.
  ``P(c)`` is the delay-line position in cycle ``c``: 0 in reset and in cycle
  ``r' + 2``, then one more every cycle, modulo 2,560, so
  ``P(n - 1) = (n - r' - 3) mod 2,560``. The write bank is ``P div 256`` and the
  read bank ``((P + 257) mod 2,560) div 256``, the next one or, when
  ``P mod 256`` is 255, the one after it. A bank whose gate is closed keeps its read
  data, so outside frames the read word repeats an older word instead of
  zero. No output changes, because the distances are forced to zero there.
  Before the first core reset the position is
  unknown.
* In the derivative ``cru_w`` (Wide-word delay line), the five gates
  ``u_delay.bank[b].u_bank_gate`` (``b`` = 0 to 4) pass an edge ``n`` only for a
  word that bank ``b`` writes or reads. A frame of ``k`` words accepted in
  input cycle ``s`` is written at the edges ``s + 4`` to ``s + k + 4`` at which
  ``P(n - 1)`` is even, in bank ``((P(n - 1) - 2) mod 2,560) div 512``. A frame
  that is read is read at the edges ``R`` to ``R + k`` at which ``P(n - 1)`` is
  odd, in bank ``((P(n - 1) + 257) mod 2,560) div 512``. Edge ``R`` is one of
  them only when the frame's first word is at an odd position, and is then
  opened by the look-ahead queue. The reset and ``scan_en`` windows are those
  of every gate, and outside them at most one of the five gates passes an
  edge. The look-ahead's compare is registered, so a core reset that begins
  in the cycle after the compare (core in reset from cycle ``R - 1``) still
  lets the read bank pass edge ``R`` for a read that the reset has dropped.
  That edge changes no stored word and no output, and costs only its clock
  energy. The gate bench has no such reset; the delay-line pair test counts
  the edge and allows it.
* Every gate is open in every cycle while ``scan_en`` is high, whatever its
  enable: ``scan_en`` high through the low phase of cycle ``n - 1`` opens edge
  ``n``, and the gate follows its enable again from the first edge after
  ``scan_en`` falls.
* A gate passes no other edge, and never more than one rising edge in a cycle.
  Before the first core reset the enables are unknown.

Scan
----

Full scan uses 16 chains in ``clk_core`` and one in ``cfg_clk``. Flip-flops are
swapped for scan flip-flops after the floorplan and stitched by location after
the first global placement, so no chain mixes clocks. No chain ends on a
synchronizer's first stage. The ports ``scan_en``, ``scan_in[16:0]`` and
``scan_out[16:0]`` are in the RTL, with the outputs tied low before insertion.
Chain 16 is the ``cfg_clk`` chain. The ASAP7 scan flip-flop has only an
inverted output, so a chain may invert.

Size
----

The first synthesis of the full design at 16 test phases gave 68,260 cells
(14,879 flip-flops) and 70,673 placed cells. Each test phase adds two lanes, a
window and a share of the select, about 2,200 cells, so ``TEST_PHASES`` is set
to 20, the nearest count to 80,000 placed cells within the accepted range of 6
to 20. Twenty test phases also narrow the search step to 819 or 820 phase LSB
(4.5 degrees). Below 16 test phases, 64-QAM symbols can leave a quarter turn
off after a quarter-turn jump of the carrier until the next frame's pilots.
``COPIES`` is 10, one copy register for each pair of lanes, so that no copy
bit drives more than 32 sinks. The register copies that placed timing called
for (doc/duplication.rst) brought the design to 82,228 synthesized cells and
84,622 placed cells, and 90,687 after the clock tree, hold repair and
routing. The counts by run are kept in runs/.

Power budget of release 1.6
---------------------------

Release 1.6 lays the block out anew with the RTL frozen, and its power on
the workload run at TT is to come to at most 90.5 mW, spares counted.
Release 1.5 took 91.23 mW (runs/run20_eco.rst): the ten SRAMs 32.26 mW (of
which 25.0 mW is the sign-off's own adder for the macros), the flip-flops
32.52 mW, of which 29.43 mW is internal power at their clock pins, the
clock tree's 819 buffers 9.49 mW, other logic 11.41 mW, buffers and
inverters of synthesis 3.70 mW, setup rebuffers 0.81 mW, hold buffers
0.89 mW and the ports and clock gates 0.10 mW. The 0.73 mW to be found
comes from these levers, each estimated before the layout on run 20's
routed DEF, with the sign-off's activity of that run and placement
parasitics in the layout tool (whose total, 67.57 mW without the macro
adder, reads 1.34 mW above the sign-off's 66.23 mW):

.. table:: Power levers of release 1.6 and their estimates

   ============================  ======================  =====================================  ===========
   lever                         component (run 20)      estimate                               budget
   ============================  ======================  =====================================  ===========
   flip-flops with setup slack   flip-flops, 32.52 mW    every LVT and SLVT scan flip-flop      -0.80 mW
   take RVT                                              (14,470) to RVT: -2.25 mW; those with
                                                         over 30 ps on every pin, guessed at
                                                         a third of them
   clock tree of LVT buffers     clock tree, 9.49 mW     every SLVT buffer of the tree's four    -0.45 mW
   in place of SLVT                                      masters to LVT: -0.61 mW, some of
                                                         them data buffers
   power recovery at global      logic and buffers,      setup repair already sizes cells for    -0.10 mW
   route (sizing down,           15.92 mW                area; a recovery pass after it, on
   thresholds)                                           paths with over 20 ps
   hold work                     hold buffers, 0.89 mW   delay cells only for hold repair (run   +0.05 mW
                                                         20's 691 delay-cell rebuffers become
                                                         buffers); 7 ps more hold margin at
                                                         the SRAMs' clock pins (about 40
                                                         buffers); RVT flip-flops' slower
                                                         clock to output spares some
   clock tree clustering and     clock tree, 9.49 mW     not counted: the tree builder's          0
   buffer count                                          cluster size trades leaf buffers
                                                         against clock slew at the
                                                         flip-flops, whose clock-pin power
                                                         rises with slew
   ============================  ======================  =====================================  ===========

The budget sums to -1.30 mW against the -0.73 mW needed. Each lever is
measured in the run record of release 1.6 by the sign-off's power on the
layouts with and without it.

Power budget of the wide-word derivative
----------------------------------------

The derivative ``cru_w`` is to take at most 88.0 mW on the workload run at
TT, spares counted, against release 1.6's 90.36 mW (run 22). The budget is
set by component from run 22's sign-off power report before the
derivative's layout:

.. table:: Power budget of cru_w against run 22 (mW)

   ============================  ========  ==========================================  ========
   component                     run 22    change in cru_w                             budget
   ============================  ========  ==========================================  ========
   macros, sign-off adder        25.00     five macros at 5.0 mW for ten at 2.5 mW     25.00
   macros, Liberty part          7.26      clock-pin energy per edge as the 256x64,    3.63
                                           one bank clocked per cycle instead of two
   flip-flops                    31.54     write chain of three 64-bit stages for      31.86
                                           two copies of one, the look-ahead queue,
                                           a copy of the read register's high half,
                                           fewer read-select copies: 193 flip-flops
                                           more in the synthesis (19,047 against
                                           18,854) at 1.67 uW each
   clock tree                    9.31      five bank gates and macro clock pins in     9.31
                                           place of ten, taken as unchanged
   logic, buffers and hold       17.25     half the address pins and a select of five  17.25
   buffers                                 banks in place of ten (1,449 fewer cells
                                           in the trial synthesis), taken as
                                           unchanged
   total                         90.36                                                 87.05
   ============================  ========  ==========================================  ========

The budget leaves 0.95 mW under the target. Layouts that differ only in a
new tree or placement moved the product's figure by up to 0.36 mW (run 22's
record), so the target holds only if the macro saving is found in full.
The clock tree's masters of the derivative are chosen from its own measured
power and insertion delay (run record of the derivative).

RTL freeze
----------

The RTL is frozen at ``TEST_PHASES`` = 20 with the outline of
doc/floorplan.rst: a core of 218.592 x 145.800 um at 63% starting
utilization, 3:2, in a die of 222.912 x 150.120 um. A later change of the RTL
needs a reason from a report, a review or a failing test, and the runs
record it.

Floorplan
---------

The floorplan is derived in doc/floorplan.rst from the trial synthesis.
