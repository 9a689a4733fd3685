Run 1: trial synthesis and the test-phase count
===============================================

The first full synthesis used the planned 16 test phases and 4 copy
registers. Synthesis gave 68,260 cells, 14,879 of them flip-flops, and met
741 ps by its own estimate. Placement gave 70,673 cells with a setup WNS of
+9.2 ps at SS.

.. table:: Cells by test-phase count

   ===============  ==================  ================  ==============
   ``TEST_PHASES``  synthesized cells   placed cells      flip-flops
   ===============  ==================  ================  ==============
   16               68,260              70,673            14,879
   20               77,459              80,104            17,387
   ===============  ==================  ================  ==============

Each test phase costs two lanes, a window and a share of the select, about
2,200 placed cells. The count was therefore set to 20, the top of the
accepted range and the nearest to the planned 80,000 placed cells. At 16 test
phases every total phase of the rotator was a multiple of 256, so half of the
fine sine table and its interpolation were never used and line coverage
stayed at 89.7%. At 20 both are used, and coverage rose to 99.4% of lines.

The trial also showed that one copy bit of the 8-bit symbol copies fed about
40 sinks with 4 copy registers, so ``COPIES`` became 10, one copy register for
each pair of lanes.
