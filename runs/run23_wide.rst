Run 23: the wide-word derivative cru_w
======================================

Run 23 is the first layout of the derivative ``cru_w``, which holds the
2,304-cycle delay line in five ``fakeram_256x128`` macros in place of the
product's ten ``fakeram_256x64``, and keeps release 1.6's function, ports,
registers, ID, latency, outline and pins. It is built beside the product
from the same sources with ``designs/cru_w.json`` (``make
DESIGN=designs/cru_w.json``, build folder ``build/cru_w``) and signed off
with ``signoff/cru_w.toml``, which takes the locked limits of
``signoff/cru_w.limits.toml``. The product's layout did not move: every
build of this release gave run 22's routed DEF (sha256
``2a11efafe7172720c1ccd685f0841407494a6357ee8d7bba9f28cb74a5d94baa``).

Delay line
----------

Each 128-bit word holds two consecutive input cycles. Writes fall in the
cycles of even position and reads in those of odd position, so that exactly
one bank takes a clock edge in a cycle where the product clocks two. A word
is written from a three-stage register chain 2,301 cycles before its read,
an odd gap: writing from registers one cycle earlier gives 2,302 and puts
every read on a write cycle (doc/plan.rst, Wide-word delay line). The read
of a frame's first word when that word starts in a high half needs
``read_valid`` a cycle early, which a look-ahead queue of three entries
gives.

.. table:: Function checks of the derivative

   ========================================  ===============================================
   check                                     result
   ========================================  ===============================================
   the 12 runs of the locked testbench       pass, latency 2,333 cycles, 2 symbols a cycle
   every output port against the product's   12 runs equal in every cycle
   (``make compare-ports``)
   gate bench, six runs, bank schedule       pass; ``config`` reads two frames from odd
   assertions                                positions through the look-ahead
   delay-line pair test, seeds 1 to 5        pass: 67 to 88 look-ahead reads, 13 to 21 core
                                             resets with entries held, three entries held
   four-state run                            pass, on the derivative's own files
   lint, synthesis against RTL               clean; equivalent
   ========================================  ===============================================

The first layout failed the fanout check: the look-ahead's hit drove 49
loads and each half select 33. Both are registered in copies now (three and
eight), and every function check above ran again on that RTL (9e1fb6f).

Floorplan
---------

The floorplan is derived in the floorplan manual (Wide-word derivative).
The five macros stand in one row on the south edge, 22.464 um from the
west edge so that the ``eq_*`` pins at y 49 to 55 um face a strip with taps,
in the orientations R0 MY R0 MY R0, with two pin channels of 18.38 um that
hold the read register and keep rows of taps. The row is 120.5 um long, the
east strip 75.6 um. Starting utilization is 64.1%, 64.5% with the spares.
A trial with the product's 4.0 um channels missed setup at placement by 128
ps, and a trial with the pairs first gave the write data a path across the
row.

Clock tree
----------

The tree masters and the leaves' slew were chosen from the derivative's own
layouts, each measured by the sign-off's power and slack checks
(``signoff run ... --only power,slack``) with a scratch configuration that
differs from ``signoff/cru_w.toml`` only in its build folder.

.. table:: Derivative layouts by tree (power on the workload at TT, mW)

   ======  =========  ==================  =======  ======  =========  ======  ======  ======  ============  ============
   layout  RTL        tree                buffers  clock   registers  logic   SRAMs   total   insertion SS  setup func
                                                                                                            SS / hold FF
   ======  =========  ==================  =======  ======  =========  ======  ======  ======  ============  ============
   a       7f9c9a0    LVT, leaves eased   584      8.408   32.651     16.962  28.795  86.817  247.2 ps      +11.0 /
                      to 50 ps for room                                                                     +10.6 ps
   b       7f9c9a0    SLVT                687      9.040   32.633     17.016  28.795  87.485  219.7 ps      +11.7 /
                                                                                                            +10.5 ps
   c       9e1fb6f    LVT, leaves at the  989      9.344   32.498     17.184  28.798  87.824  252.3 ps      +10.4 /
                      libraries' 42 ps                                                                      +10.5 ps
   d       9e1fb6f    LVT, 44 registers   833      9.129   32.164     17.256  28.798  87.346  250.7 ps      +12.8 /
                      a leaf at most                                                                        +11.0 ps
   e, run  9e1fb6f    LVT, leaves aim at  654      8.155   32.744     17.136  28.797  86.831  241.1 ps      +11.6 /
   23                 50 ps                                                                                 +10.0 ps
   ======  =========  ==================  =======  ======  =========  ======  ======  ======  ============  ============

The LVT masters take 0.67 mW less than SLVT (a against b) for 27.5 ps more
insertion delay at SS, far under the 380 ps cap, so the derivative keeps the
product's LVT tree. Between a and c the RTL gained only the register copies,
yet the tree grew from 584 to 989 buffers and its power by 0.94 mW. The
layout tool's leaves aim at a slew of 42 ps at the register clock pins where
the rows have room (its message LPN-0154); in layout a the rows near the
registers were fuller and the leaves were eased to 50 ps, with larger
clusters. Capping the cluster at 44 registers (d) took only part of it back.
Setting the leaves' aim to 50 ps (``clock_leaf_slew`` in ``flow/cru_w.tcl``,
``-max_slew`` of the tree builder) gives layout e: 335 fewer buffers than c,
0.99 mW less clock power for 0.25 mW more in the flip-flops, whose clock-pin
power rises with the slew, and 11 ps less insertion delay. The product's
tree is unchanged (the setting is empty there).
