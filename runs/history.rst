Release history
===============

``cru`` was the 1.35 GHz grade up to release 1.2 and has been the 1.5 GHz
grade since release 1.3. Release 1.2, the last of the 1.35 GHz grade, has
release 1.1's function, which differs from the current one in the lock rule
and the ID that release 1.5 changed (interface manual, Symbol stream and
Register port).

.. table:: Releases and the runs that made them

   =======  ========  ========  ================================================  ================================================
   release  grade     runs      change                                            record
   =======  ========  ========  ================================================  ================================================
   1.0      1.35 GHz  6         first release, run 5's layout from a clean clone  `Run 6: release 1.0 <run06_release.rst>`__
   1.1      1.35 GHz  7, 8      the lock rule as an ECO on run 6                  `Run 7: release 1.1 <run07_eco.rst>`__
   1.2      1.35 GHz  9         clock gates for power                             `Run 9: release 1.2 <run09_power.rst>`__
   1.3      1.5 GHz   10 to 18  the 1.5 GHz grade                                 `Runs 10 to 18: release 1.3 <run18_grade.rst>`__
   1.4      1.5 GHz   19        34 spare-cell clusters                            `Run 19: release 1.4 <run19_spares.rst>`__
   1.5      1.5 GHz   20        lock rule and ID changed in metal only on run 19  `Run 20: release 1.5 <run20_eco.rst>`__
   1.6      1.5 GHz   21, 22    a new layout of release 1.5's function            `Run 22: release 1.6 <run22_respin.rst>`__
   1.7      1.5 GHz   22, 23    the product of 1.6 and the derivative ``cru_w``   `Run 23: the wide-word derivative cru_w
                                with five 256x128 SRAMs                           <run23_wide.rst>`__
   1.8      1.5 GHz   24 to 32  the register-port repair, both designs laid out   `Runs 24 to 32: release 1.8
                                anew                                              <run24_request.rst>`__
   =======  ========  ========  ================================================  ================================================

The commit, command and sign-off configuration of every release are in the
release table of the README (`Drumheller-CRU <../README.rst>`__, Releases).

Release 1.8
-----------

Release 1.8 lays out both configurations anew with the register-port repair
(runs 31 and 32). The release commit is 4f4732c. Its sources, flow and
configurations are 646e85b's but for the expected messages of the product's
faults, so the clean clones built at 646e85b stand for it.

.. table:: Clean-clone runs of release 1.8

   =========================================  ============  =========================================
   run                                        commit        result
   =========================================  ============  =========================================
   ``make signoff-cru``, empty build          646e85b       every step before the sign-off run
                                                            passed in 48 minutes, DEF run 31's byte
                                                            for byte; the sign-off run was ended by
                                                            the kernel's out-of-memory killer
   ``make signoff-cru_w``, empty build        646e85b       every step before the sign-off run
                                                            passed in 47 minutes, DEF run 32's byte
                                                            for byte; the sign-off run was ended by
                                                            the out-of-memory killer
   release run of ``signoff/cru_w.toml``      646e85b,      SIGNOFF PASS, 31 checks, 9 of 9 faults,
                                              same build    record matched, 23 minutes
   release run of ``signoff/cru_1g5.toml``    646e85b,      SIGNOFF FAIL: 30 checks passed, faults 22
                                              same build    of 30; seven faults printed run 31's
                                                            figures where run 22's were expected, and
                                                            one patch no longer applied to the new
                                                            rehearsal moves; 33 minutes
   release run of ``signoff/cru_1g5.toml``    4f4732c,      SIGNOFF PASS, 31 checks, 30 of 30 faults,
                                              same build    record matched, 38 minutes
   CI (``.ci/run``, empty HOME)               646e85b       passed in 17 minutes 38 seconds
   CI (``.ci/run``, empty HOME)               fddf70e       passed in 14 minutes 54 seconds
   =========================================  ============  =========================================

The two clean clones ran side by side, and their sign-off runs started
within a minute of each other. Together they outgrew the machine's 47 GB,
and the kernel ended one process of each. ``make signoff`` runs the designs
one after the other (``SIGNOFF_JOBS = 1``), which this did not. The release
runs, one after the other in the same builds, are whole sign-off runs with
the record compared and the release faults planted. CI ran beside the two
clones, which slowed it.

Release 1.7
-----------

Release 1.7 builds two configurations from the same sources: the product,
whose routed DEF stays run 22's byte for byte, and the wide-word derivative
``cru_w`` (run 23). The release commit is 580fea1.

.. table:: Clean-clone runs of release 1.7

   =========================================  ============  =========================================
   run                                        commit        result
   =========================================  ============  =========================================
   ``make signoff-cru``, empty build          580fea1       SIGNOFF PASS, 31 checks, record matched,
                                                            60 minutes; DEF run 22's byte for byte
   ``make signoff-cru_w``, empty build        44baaeb       SIGNOFF PASS, 31 checks, record matched,
                                                            56 minutes; DEF run 23's byte for byte
   release run of ``signoff/cru_w.toml``      44baaeb,      SIGNOFF PASS, 31 checks, 8 of 8 faults,
                                              same build    18 minutes
   release run of ``signoff/cru_1g5.toml``    580fea1,      SIGNOFF FAIL: 30 checks passed, faults 28
                                              same build    of 29; ``gds_cell_moved`` failed on the
                                                            clean copy, since that clone had no
                                                            rehearsal GDS (``make signoff`` builds
                                                            none); 34 minutes
   CI (``.ci/run``, empty HOME)               580fea1       passed in 11 minutes 35 seconds
   =========================================  ============  =========================================

44baaeb differs from 580fea1 only in the Makefile line that runs each
design's steps in order, which CI needed: the first CI rehearsal on 44baaeb
ran the product's rehearsal and its flow check at once under ``make -j2``
and failed. The derivative's record run in the working tree ended FAIL on
one fault patch's first line (run 23's record, Sign-off).

``make signoff`` builds the product's rehearsal from 0fe19a8 on, and
release 1.8's release runs planted ``gds_cell_moved`` in the rehearsal's
GDS. The product's release run of release 1.7 itself was not repeated.

Release 1.6
-----------

Release 1.6 is a new layout of release 1.5's function. ``st_lock`` is
cleared by three consecutive forward innovations out of range, and the ID
register reads 0x43525502, whose low byte is the block's function revision
(interface manual, Symbol stream and Register port). The function did not
change from release 1.5, whose patch is now folded into the sources. The
outline, pins and LEF are release 1.5's, the LEF byte for byte, while the
cells, the clock tree and the timing models are new. The spare clusters are
whole again, and the hold-buffer finding of run 19 is fixed at its cause.

Power, hold into the SRAMs and setup have margin again:

.. table:: Release 1.6's margins against release 1.5

   =============================  ===================  ===========  ===========
   margin                         target               release 1.5  release 1.6
   =============================  ===================  ===========  ===========
   power, workload at TT          at most 90.5 mW      91.231 mW    90.359 mW
   hold into the SRAMs at FF      at least +16.7 ps    +14.6 ps     +26.3 ps
   setup in func at SS            at least +10.0 ps    +10.5 ps     +12.5 ps
   =============================  ===================  ===========  ===========

On the layout of commit a92af9c, ``signoff run signoff/cru_1g5.toml
--record`` gave SIGNOFF PASS with 30 checks and wrote release 1.6's rows of
``runs/signoff.csv``, and every project check passed on the same build. The
figures of the README's targets table come from that run.

The release commit is 4cb4dd6, which differs from 23c98f2 only in one
release fault's expected message. Its clean-clone runs were:

* ``make signoff`` in a clean clone of 23c98f2 with an empty ``build/``:
  SIGNOFF PASS, 31 checks with the record check among them, 3,417 s.
* CI in a third clean clone: passed in 715 s.
* The release run (``--release``, every fault planted, the main bench alone
  counted) at 4cb4dd6 in the second clone, whose build was made at 23c98f2
  and kept: SIGNOFF PASS, 31 checks, 29 of 29 faults, mutants 28 of 30 and
  18 of 20, 1,896 s.

No clean clone ran the release run at 4cb4dd6 from an empty ``build/``.
Nothing is listed in ``signoff/pending``. The details are in the record of
run 22 (`Run 22: release 1.6 <run22_respin.rst>`__, Sign-off runs).

Releases 1.3 to 1.5
-------------------

For releases 1.3, 1.4 and 1.5, ``make signoff`` and the release run both ran
in clean clones of one commit (ed8d880, 4bf8bf5 and 5824929) with an empty
``build/``. Release 1.4's RTL is release 1.3's file for file.

Release 1.2's function is carried into release 1.3 by the testbench, not by
a proof: no equivalence check between release 1.2's RTL and release 1.3's
was run.

Releases 1.0 to 1.2
-------------------

Release 1.0's ``make signoff`` and release run both passed in clean clones
of 019a596.

For release 1.1, ``make signoff`` passed in a clean clone of e986ebc, and
the release runs on the working tree of 567b0ae, whose sources are
e986ebc's.

For release 1.2, ``make signoff`` passed in a clean clone of a003fe1, and
the release run in a clone built at a003fe1 and brought to 4cc2a95 with its
build kept. 4cc2a95 differs from a003fe1 only in five release faults'
expected messages, which ``make signoff`` does not plant. 4cc2a95 is
therefore named as the release commit, but no clean clone ran both at one
commit.

Main and the older releases
---------------------------

Main builds only the 1.5 GHz grade. Release 1.2 and the older releases are
built from their own commits, and ``signoff/cru.limits.toml`` stays as the
locked limits of the 1.35 GHz grade. Each older release is rebuilt by
checking out its commit into a clean clone and running its command there.
Release 1.1's ECO build and configuration live only at its commit, and
release 1.5's patch and metal-only stage only at 5824929.
``views/release_1.0/`` to ``views/release_1.5/`` keep those releases' LEF
and Liberty models.

The locked testbench is now release 1.5's (ID 0x43525502), so ``signoff
lock`` fails at 4bf8bf5 and 5824929, whose benches hold 0x43525501, until
the bench leaves the lock with release 1.6's acceptance. Rebuilding releases
1.4 and 1.5 was not run.

Testbench and case files
------------------------

The workload's case files are locked as release 1.2 left them. The
testbench was opened for release 1.5. Its new scenarios sit in existing runs
and their generated case files (verification manual, Release 1.5), and the
locked bench is release 1.5's. The gate checks of the 25 clock gates run on
a copy of the testbench that ``tb/gate_table.patch`` extends, the gate bench
(verification manual, Clock-gate checks).

That a directly loaded measurement clears the outlier count of the lock rule
cannot be seen at the ports, because the two in-range innovations that set
the lock again start a new count anyway. Two outliers before a direct load
are covered by the model's unit tests, not by a bench run.
