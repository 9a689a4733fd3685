Drumheller-CRU interface manual
===============================

The block ``cru`` has one symbol stream in, one out, a register port on its
own clock and the test ports. Every port is registered at the boundary. All
outputs are driven by flip-flops. The function behind the ports is specified
in the plan (doc/plan.rst).

Ports
-----

.. table:: Ports

   ===================  =====  =====  ==========  ===============================================
   port                 dir    bits   clock       function
   ===================  =====  =====  ==========  ===============================================
   ``clk_core``         in     1                  datapath clock, 667 ps (1.5 GHz grade)
   ``rst_core_n``       in     1      async       core reset, active low
   ``cfg_clk``          in     1                  register port clock, 10 ns
   ``rst_cfg_n``        in     1      async       register port reset, active low
   ``eq_valid``         in     1      clk_core    two symbols in this cycle
   ``eq_sof``           in     1      clk_core    frame start, looked at only with ``eq_valid``
   ``eq_mod``           in     2      clk_core    modulation, taken at an accepted ``eq_sof``
   ``eq_data``          in     64     clk_core    I and Q of two symbols
   ``dm_valid``         out    1      clk_core    two corrected symbols in this cycle
   ``dm_sof``           out    1      clk_core    first cycle of a frame
   ``dm_mod``           out    2      clk_core    modulation of the frame, 0 when not valid
   ``dm_data``          out    64     clk_core    corrected symbols, 0 when not valid
   ``st_slip``          out    1      clk_core    one-cycle pulse: a slip was corrected
   ``st_slip_dir``      out    1      clk_core    direction of that slip, 0 when no pulse
   ``st_frame_error``   out    1      clk_core    one-cycle pulse for each framing error
   ``st_lock``          out    1      clk_core    phase track locked
   ``cfg_req``          in     1      cfg_clk     request, held until acknowledged
   ``cfg_write``        in     1      cfg_clk     1 for a write, held with ``cfg_req``
   ``cfg_addr``         in     8      cfg_clk     register index, held with ``cfg_req``
   ``cfg_wdata``        in     32     cfg_clk     write data, held with ``cfg_req``
   ``cfg_ack``          out    1      cfg_clk     acknowledge
   ``cfg_rdata``        out    32     cfg_clk     read data while ``cfg_ack`` is high for a read,
                                                  else 0
   ``scan_en``          in     1                  scan shift enable, 0 in functional mode
   ``scan_in``          in     17                 chain inputs, chain 16 on ``cfg_clk``
   ``scan_out``         out    17                 chain outputs, 0 before scan insertion
   ===================  =====  =====  ==========  ===============================================

In ``eq_data`` and ``dm_data``, bits 15:0 are I and bits 31:16 are Q of the
earlier symbol, and bits 47:32 and 63:48 those of the later one. Each is a
16-bit two's complement fraction.

Symbol stream
-------------

The equalizer drives the inputs for every rising edge of ``clk_core``. There
is no backpressure. The framing rules are in the plan (Frames): an accepted
frame holds at most 1,024 cycles, opens with ``eq_sof`` and ``eq_valid`` at
least 1,024 cycles after the last accepted one, and ends at its 1,024th cycle
or at the first cycle with ``eq_valid`` low. ``eq_sof`` inside an open frame is
ignored, and the frame goes on.

Every accepted cycle leaves on the demapper port exactly 2,333 cycles after it
was presented on the equalizer port, in both speed grades (release 1.2 at
741 ps and release 1.3 at 667 ps), with ``dm_valid`` high, ``dm_sof`` high
in the frame's first cycle and ``dm_mod`` equal to the frame's ``eq_mod``.
Every other cycle leaves with all ``dm_`` outputs 0. A frame shorter than 16
cycles is dropped and leaves as 0.

``st_frame_error`` pulses 2 cycles after the offending cycle was presented.
``st_slip`` and ``st_slip_dir`` are aligned with the ``dm_sof`` of the frame at
whose first pilot the slip is corrected. ``st_lock`` is set once two
consecutive forward innovations of the smoother are within +-2,048 phase LSB
(11.25 degrees). It is cleared by three consecutive innovations outside that
range, by a directly loaded measurement and by the core reset. One or two
innovations in a row outside the range leave it set, and an in-range
innovation between innovations outside it starts that count again. A directly
loaded measurement also clears both counts, so the next innovation is the
first of a new count. This is the rule of release 1.5. Releases 1.1 to 1.4
cleared ``st_lock`` at the second consecutive innovation outside the range,
and release 1.0 at a single one. For a frame whose
``eq_sof`` is accepted in input cycle ``s``, the change that its measurement
causes is seen on ``st_lock`` from ``clk_core`` cycle ``s + 49``. If the frame
starts 2,165 to 2,177 cycles after an earlier measured frame that started in
cycle ``s'``, its forward pass waits for that frame's backward pass, and the
change is seen from cycle ``s' + 2,227`` (50 to 62 cycles after ``s``).

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them
until it sees ``cfg_ack`` high. ``cfg_ack`` then stays high, with
``cfg_rdata`` valid for a read, until the block sees ``cfg_req`` low, and
falls in the cycle after. The host raises ``cfg_req`` again only after it has
seen ``cfg_ack`` low. A register access is acknowledged in the cycle after
the request is seen. A ``STATUS`` read is acknowledged 5 to 6 ``cfg_clk``
cycles after ``cfg_req`` rises, or as a register access while the register
side sees the core in reset. A write that waits for a commit is acknowledged
in the cycle after ``COMMIT`` bit 0 has returned to 0. With the core out of
reset, the shadow registers are captured 1 to 2 ``cfg_clk`` cycles after the
``COMMIT`` write is acknowledged.

.. table:: Registers

   =====  =================  ======  =============  ==========================================
   index  name               access  reset value    contents
   =====  =================  ======  =============  ==========================================
   0x00   ``ID``             R       0x43525502     block identifier, function revision in 7:0
                                                    (0x43525501 before release 1.5)
   0x01   ``PILOT_LO``       RW      0x6C93E41B     pilot codes 0 to 15, code k in bits 2k+1:2k
   0x02   ``PILOT_HI``       RW      0x2DB471C8     pilot codes 16 to 31
   0x03   ``GAIN_FORWARD``   RW      0x10008000     alpha in 15:0, beta in 31:16
   0x04   ``GAIN_BACKWARD``  RW      0x08008000     gamma in 15:0, delta in 31:16
   0x08   ``COMMIT``         RW      0x00000000     write bit 0 = 1: commit; read: bit 0 commit
                                                    pending, bit 1 core in reset
   0x10   ``STATUS``         R                      7:0 slips, 15:8 framing errors (both
                                                    saturating at 255), 29:16 accepted frames
                                                    (modulo 16,384), 30 lock, 31 core in reset
   =====  =================  ======  =============  ==========================================

Registers 0x01 to 0x04 are shadow registers. A read returns the shadow value.
Writes to read-only registers and to unused indices are acknowledged and have
no effect. Reads of unused indices return 0. The values active in the core
are those of the last completed commit. A commit completes when the core
captures the shadow registers. The core applies it at the next accepted frame
start, or at once when no frame has been accepted since the core reset. A
frame accepted in the cycle of the capture does not take it. The status
counters are cleared by the core reset alone.

COMMIT bit 0 reads 1 from the write that starts a commit until its handshake
has returned to idle, 5 to 8 ``cfg_clk`` cycles after the capture. It also
reads 1 while the commit that follows a reset is due, so COMMIT reads 0x3
during a core reset and 0x1 after a register reset until the reset values
are committed. Polling bit 0 until it is 0 therefore tells the host that the
core holds the current shadow registers. Writing 0 to bit 0 is acknowledged
at once and has no effect.

Requests that meet
------------------

.. table:: Outcomes

   ========================================  ==================================================
   case                                      outcome
   ========================================  ==================================================
   shadow write while a commit is pending    acknowledged only after the commit completes; the
                                             commit carries the old value
   ``COMMIT`` write while one is pending     acknowledged after the pending one completes, then
                                             starts a new commit
   shadow or ``COMMIT`` read while pending   acknowledged at once, shadow value
   shadow write while the core is in reset   acknowledged at once when no commit is held, the
                                             reset values' commit after a register reset
                                             included, and then carried by the commit that
                                             follows the core reset. A write that waits is
                                             acknowledged after that commit and is not
                                             carried by it
   ``STATUS`` read against status updates    the read returns the counters of one core cycle,
                                             taken when the core sees the request; order free
   commit against an ``eq_sof``              a commit captured before the cycle of the
                                             ``eq_sof`` is taken for that frame, one captured
                                             in that cycle or later is not
   ``eq_sof`` inside an open frame           ignored, counted as a framing error
   request high when ``rst_cfg_n`` falls     never acknowledged, even if held through the
                                             reset; the host drops it and raises it again
                                             after the reset. An access already under way may
                                             still be acknowledged up to 3 ``cfg_clk`` cycles
                                             after the fall. A request raised in the cycle of
                                             the fall may be served or dropped, so the host
                                             holds it until ``cfg_ack`` or until 15
                                             ``cfg_clk`` cycles after ``rst_cfg_n`` rises
                                             (after ``rst_core_n`` rises, if the core leaves
                                             reset later) before it drops it
   request raised during ``rst_cfg_n``       served after the register side leaves reset
   ``STATUS`` read while the core is in      acknowledged with 0x80000000; the register side
   reset or meeting a core reset             sees the core reset 2 to 3 ``cfg_clk`` cycles late
                                             at both ends, so 0x80000000 can also answer a read
                                             up to 3 cycles after the reset ends
   commit while the core is in reset         acknowledged at once when no commit is held, then
                                             held pending and completed in one handshake with
                                             the refetch after the core reset
   register reset with a commit in flight    a commit in flight may still be captured. The
   or captured but not yet applied           commit of the reset values replaces it, so the
                                             first frame accepted after the reset values are
                                             captured takes them, and a frame accepted before
                                             takes the captured commit
   ========================================  ==================================================

Resets
------

Both resets are asynchronous, active low and sampled by two-stage
synchronizers. A reset acts 2 to 3 cycles of its own clock after the port
falls and ends 2 to 3 cycles after it rises. No port accepts a transfer while
the logic behind it is in reset.

.. table:: Reset lengths

   ===============  ============================  ==================================
   reset            minimum low time              what it must clear
   ===============  ============================  ==================================
   ``rst_core_n``   64 cycles of ``clk_core``     synchronizer, clock gate enable,
                    (47.4 ns)                     window histories (16 cycles), and
                                                  three ``cfg_clk`` edges for the
                                                  register side to see it
   ``rst_cfg_n``    8 cycles of ``cfg_clk``       synchronizer and handshake state on
                    (80 ns)                       both sides
   ===============  ============================  ==================================

Core reset alone
   Every frame in flight is lost. Every ``dm_`` output, ``st_slip`` and
   ``st_slip_dir`` are 0 from at most 4 cycles after ``rst_core_n`` falls
   until the first new frame leaves, and ``st_frame_error`` and ``st_lock``
   until frame acceptance opens. The frame records, the Kalman state, window
   sums, unwrap count, status counters and handshake state are cleared.
   Frame acceptance stays closed, and ``eq_`` inputs are ignored, until the
   register side has committed its current shadow registers again and the
   core has applied them. That takes at most 4 ``cfg_clk`` cycles and
   8 ``clk_core`` cycles after ``rst_core_n`` rises. A commit pending at the
   reset completes then. The register port goes on working. A status read
   during the core reset returns 0x80000000.

Register reset alone
   Shadow registers return to their reset values, any transfer in flight is
   dropped, and ``cfg_ack`` and ``cfg_rdata`` are 0. The core goes on with its
   active configuration. When the reset ends, the register side commits the
   reset values, so the active configuration again equals what a read
   returns. The reset values are captured at most 4 ``cfg_clk`` cycles and
   8 ``clk_core`` cycles after ``rst_cfg_n`` rises, when the core is out of
   reset. The core applies them at the next accepted frame start.

Both resets
   The core starts with the reset values once the register side's first
   commit after the resets has been applied, at most 4 ``cfg_clk`` cycles
   and 8 ``clk_core`` cycles after the later of the two rises. If the
   register reset ends first, its commit waits for the core. If the core
   reset ends first, frame acceptance stays closed until that commit,
   however long the register reset lasts.
