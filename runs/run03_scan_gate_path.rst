Run 3: scan enable to scan output path
======================================

After the scan outputs were gated by ``scan_en`` (so that they stay at 0 in
functional mode), the flow stopped at its gate before detailed routing:

::

   Error: route.tcl, 30 route: setup slack -119.8 ps at global route is below -15.0 ps

The worst paths ran from the ``scan_en`` port through the new AND gate to a
scan output, for example ``scan_en`` to ``scan_out[0]`` against 300 ps of
input delay and 400 ps of output delay in one 741 ps cycle, and ``scan_en``
to ``scan_out[16]`` against 5 ns each way on ``cfg_clk``. These paths exist
only in the flow's own SDC, which leaves ``scan_en`` free. In the sign-off
modes ``scan_en`` is a constant.

The enable settles before a shift starts and the outputs are read only while
it is high, so the flow SDC now has a false path from ``scan_en`` to the scan
outputs, with that reason. Run 4 then routed with setup +6.6 ps and hold
+10.9 ps.

.. table:: Before and after

   =====  ================  ==========
   run    placed WNS (ps)   routed
   =====  ================  ==========
   3      -101.2            no
   4      +5.1              yes, 0 DRC
   =====  ================  ==========
