Run 4: first whole sign-off
===========================

The first whole sign-off ran on the routed layout of run 4 (86,704 routed
cells, before the register copies). It failed two checks and passed the rest.

::

   FAIL  crossings    1 of 2 items passed, 155 s
           fail unlisted/func: 295 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous)
           to u_cfg_sync.first_stage (cfg_clk), rst_core_n (asynchronous) to u_core_sync.first_stage
           (clk_core), u_cfg.cfg_reset_state (cfg_clk) to u_cfg.cfg_reset_sync.first_stage (clk_core)
           and 10 more.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cru
   SIGNOFF FAIL cru (not signed off): 27 passed; failed: crossings, record

The crossings were those of the design: both reset ports, the reset states
and the four-phase handshakes through ``cru_sync``, and the shadow and status
data that the handshakes qualify. They were listed in the sign-off
configuration with their schemes and reasons, and the crossings check then
passed. The record is written by a run with the record option (run 5).

The project's fanout check failed on the same layout: 108 registers drove
more than 32 sinks, up to 142 (``u_rotator.lane[1].index_1[4]``). The
registers were duplicated by load group (doc/duplication.rst) for run 5.

.. table:: Run 4 against run 5

   ==================================  ==========  ==========
   figure                              run 4       run 5
   ==================================  ==========  ==========
   sign-off verdict                    FAIL        PASS
   setup slack at SS (sign-off)        +12.2 ps    +10.2 ps
   hold slack at FF (sign-off)         +9.2 ps     +10.8 ps
   registers over 32 sinks             108         0
   routed cells                        86,704      90,687
   IR drop                             0.82%       0.88%
   ==================================  ==========  ==========
