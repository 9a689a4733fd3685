Runs
====

Each row is one run of synthesis and layout at full size, from the commit
named. Slack is the flow's own figure at the end of the stage reached (setup
at SS, hold at FF, with estimated or extracted parasitics as that stage
has them). Sign-off figures are in the run records.

.. table:: Runs

   ===  =========  ==============  ===========  =========  ==========  =========  ========  =====  ==========  ==================================
   run  commit     stage reached   WNS (ps)     TNS (ps)   hold (ps)   overflow   DRC       cells  area (um2)  note
   ===  =========  ==============  ===========  =========  ==========  =========  ========  =====  ==========  ==================================
   1    19891d0    placement       +9.2         0          -2.9        n/a        n/a       70673  11022       ``TEST_PHASES`` = 16, trial
   2    dcbe9b3    final           +10.1        0          +12.7       0          0         87531  13047       ``TEST_PHASES`` = 20
   3    8b6ffba    global route    -119.8       n/a        n/a         0          n/a       86704  13077       stopped at the route gate
   4    8b6ffba    final           +6.6         0          +10.9       0          0         86704  13077       lane-group gates, scan gates
   5    c5d9c18    final           +5.6         0          +11.2       0          0         90687  13725       register copies, RTL freeze
   6    019a596    final           +5.6         0          +11.2       0          0         90687  13725       clean clone, release 1.0
   7    72a2c35    ECO, final      +5.6         0          +11.2       0          0         90724  13728       lock-rule ECO on run 6, 1.1
   8    e986ebc    ECO, final      +5.6         0          +11.2       0          0         90724  13728       clean clone, release 1.1
   9    fb92424    final           +4.1         0          +8.9        0          0         90087  13652       clock gates for power, 1.2
   10   8ace88b+   final           +2.4         0          +10.7       0          0         96304  14294       667 ps; write register, split read
   11   725ee94+   final           +5.7         0          +10.5       0          0         95511  14260       write register for each half
   12   4c6a3f6    final           +5.8         0          +9.1        0          0         93389  14080       macro paths bounded in the flow
   13   44428e7    final           +4.7         0          +9.5        0          0         96186  14283       hold uncertainty at the macros
   14   a926c45-   final           +4.0         0          +8.1        0          0         95804  14258       port registers by pins, first form
   15   a926c45    final           +3.9         0          +10.4       0          0         93964  14146       port registers by pins, fanout miss
   16   a926c45+   final           +6.6         0          +10.3       0          0         94964  n/a         four window valid copies, fanout miss
   17   242821d    final           +2.7         0          +8.9        0          0         94936  14190       copies per lane and window
   18   0fd072b    ECO, final      +2.9         0          +8.9        0          0         94936  14192       port buffers on outputs, 1.3
   19   e7874e4    ECO, final      +3.6         0          +5.6        0          0         96997  14462       34 spare-cell clusters, 1.4
   20   c28147d    metal ECO       +3.6         0          +5.6        0          0         96997  14462       lock rule and ID in metal, 1.5
   21   ec24282    ECO, final      +10.9        0          +11.0       1 track    0         94039  14363       folded 1.5, levers of 1.6, trial
   22   a92af9c    ECO, final      +7.1         0          +10.6       1 track    0         96218  14475       port paths fast, setup margin, 1.6
   23   db8ef43    ECO, final      +7.3         0          +4.6        9 tracks   0         94339  14416       wide-word derivative ``cru_w``, 1.7
   24   42f830c    ECO, final      +7.8         0          +8.8        n/a        n/a       n/a    n/a         register-port repair, fanout miss
   25   6848fd1    ECO, final      +8.1         0          +11.3       1 track    0         95244  14399       leaves at 50 ps, fanout miss
   26   6848fd1    ECO, final      +7.1         0          +4.8        10 tracks  0         95256  14458       ``cru_w`` with the repair
   27   8d06c51-   ECO, final      n/a          n/a        n/a         n/a        n/a       n/a    n/a         rotator copy alone, fanout misses
   28   8d06c51-   ECO, final      n/a          n/a        n/a         n/a        n/a       n/a    n/a         the same, ``cru_w``
   29   8d06c51    ECO, final      +4.7         0          +10.5       1 track    0         94834  14367       register copies, setup under goal
   30   8d06c51    ECO, final      +5.0         0          +8.4        5 tracks   0         96097  14476       the same, ``cru_w``
   31   8dc1cb7    ECO, final      +6.5         0          +4.8        1 track    0         94834  14367       ECO swaps on run 29, 1.8
   32   8dc1cb7    ECO, final      +5.8         0          +8.4        5 tracks   0         96097  14476       ECO swaps on run 30, ``cru_w``, 1.8
   ===  =========  ==============  ===========  =========  ==========  =========  ========  =====  ==========  ==================================

Records of the runs that decided something: ``run01_trial.rst``,
``run03_scan_gate_path.rst``, ``run04_signoff.rst``, ``run05_signoff.rst``,
for release 1.0 ``run06_signoff.rst`` and ``run06_release.rst``, for
the ECO of release 1.1 ``run07_eco.rst``, for release 1.2
``run09_power.rst``, for release 1.3 ``run18_grade.rst``, which covers
runs 10 to 18, for release 1.4 ``run19_spares.rst`` with the metal-only
rehearsal on run 19 in ``rehearsal_14.rst``, and for release 1.5's change
in metal only on run 19 ``run20_eco.rst``, whose clean clones at 5824929
gave run 20's DEF byte for byte, for release 1.6 ``run22_respin.rst``,
which covers run 21 and the power trials between them, for release 1.7's
derivative ``run23_wide.rst``, and for release 1.8 ``run24_request.rst``,
which covers runs 24 to 32. A commit with ``+`` is the working tree after it, 27 and 28 ran
8d06c51's rotator copy without its pilot copies, and 14 ran
the first form of a926c45's placement step. Run 6
rebuilt run 5's layout from a clean clone, and its routed DEF is identical.
Run 8 rebuilt release 1.0 and the ECO from a clean clone; its
record is the last section of ``run07_eco.rst``. ``signoff.csv`` holds the
main figures of run 31's sign-off (``cru_1g5``) and run 32's (``cru_w``), of run 20's
(``cru_1g5_eco``), of run 9's (``cru``) and of release 1.1's ECO
(``cru_eco``), written by the sign-off command's record option; the
configurations of the last three are kept at their commits.

The releases, their clean-clone runs and the caveats of older releases are
in the release history (`Release history <history.rst>`__).
