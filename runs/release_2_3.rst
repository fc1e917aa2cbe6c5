Release 2.3 run: the end of make signoff and the hand-off self-test's output
===========================================================================

A clean ``make signoff`` of ``cf3a47f`` was reported to fail on two machines. It exited with status 2, and
near its end it printed failure lines of the hand-off such as these:

.. code-block:: text

   handoff: cec_SS with cec_SS_early FAIL early {mask_data[235]} clock_to_output core_clk rise fall: model 526.24 ps, flat 500.17 ps, difference 26.07 ps
   handoff: cec_SS with cec_SS_early FAIL early {tag_data[0]} clock_to_output rd_clk rise rise: model 267.58 ps, flat 253.47 ps, difference 14.11 ps
   handoff: cec_SS with cec_SS_early FAIL mask bus: hold slack 22.77 ps above flat timing
   Error: handoff.tcl, 795 handoff: FAIL cec_SS with cec_SS_early: every arc within 1.0 ps of flat timing (782 failures)
   handoff: the pair check fails cec_SS.lib as its own early model on the mask bus hold
   handoff: SELFTEST PASS
   make: *** [Makefile:496: signoff] Error 1

Release 2.3 changes no RTL, constraint or flow stage. It changes what ``make signoff`` prints, so that a reader
can tell a provoked failure of the self-test from a failing hand-off, and the reason for the exit status.

Run A: ``cf3a47f`` on this machine
----------------------------------

One ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` of ``cf3a47f`` in a new clone, with ``build/``
on an empty cache folder, HOME empty and the locked files beside the clone, 16:37:32 to 20:59:31 UTC on
2026-12-28 (4 h 22 min; run B shared the machine from 18:40). It ended with status 2.

- ``SIGNOFF PASS cec`` and ``SIGNOFF PASS cec_1200``, 28 passed at each level. ``--record`` wrote
  ``runs/signoff.csv`` equal, byte for byte, to the committed file of release 2.2's release run.
- ``OWN CHECKS FAIL clock-report-cec clock-report-cec_1200``, both on the line that ``signoff/pending`` lists:

  .. code-block:: text

     CLOCK FAIL func SS core_clk insertion at generator mask_clk$_DFF_P_/CLK 417.8 ps > 350 ps

- Hand-off: at each grade all 18 model checks (6 late models, 6 early ones, 6 pairs) end with "every arc within
  1.0 ps of flat timing (0 failures)", among them ``cec_SS with cec_SS_early``. Their logs hold no failure line.
- Hand-off self-test: ``SELFTEST PASS`` for both grades.

The run's console held 1,578 lines of the form ``handoff: ... FAIL ...`` and 8 lines ``Error: handoff.tcl``. All
of them come from the self-test, whose four provoked checks must fail at each grade: the damaged copies of
``cec_SS.lib`` and ``cec_shift_FF.lib`` (2 failures each), of ``cec_FF_early.lib`` (3) and the pair check with
``cec_SS.lib`` read as its own early model (782: every early clock-to-output figure, 780, and the mask bus setup
and hold), so 789 at each grade. The copy of the pair check was renamed ``cec_SS_early``, so its lines named the
real pair, and the self-test sent them to the console. Run A printed the reported ``tag_data[0]`` line exactly;
its mask bus lines differ from the reported ones by up to 0.25 ps (``mask_data[235]`` rise fall: model 526.02 ps,
flat 499.93 ps; mask bus hold 22.75 ps above flat), so the reporting machines' final databases are not the same
as run A's in every wire; the cause of that difference was not examined. Their full logs were not available, so
whether their own pair checks passed is not known from here. On run A's final database and on its routed
database (``5_2_route.odb``, tried before run A's own hand-off) the pair check of ``cec_SS`` with
``cec_SS_early`` passes.

The status 2 came from the own checks. ``make signoff`` printed the own checks' verdict line about 40 minutes
before its end, and nothing at its end gave the reason.

Fix
---

``4412f81``:

- ``flow/handoff.sh``: the self-test runs its provoked checks with their output in their own logs
  (``build/cec/logs/handoff_LEVEL/7_handoff_selftest_*.log``) and prints one line for each with its status and
  failure count. The pair check's copy is named ``cec_SS_late_copy``, and ``flow/handoff.tcl`` names each damaged
  copy ``NAME_damaged``, so every provoked failure line names the copy it comes from. The hand-off ends with
  ``HANDOFF PASS LEVEL`` and the self-test with ``SELFTEST PASS LEVEL``.
- ``Makefile``: ``make signoff`` ends with one verdict line for each part, kept in
  ``build/cec/logs/signoff_summary.txt``, and with the rows of ``signoff/pending`` when a part fails. The own
  checks' output is kept in ``build/cec/logs/own_checks.log``. The exit status is as before.

Before the run, the self-test of ``4412f81`` was run on a copy of run A's routed database (``5_2_route.odb`` as the
final database, level ``cec``). It printed 2, 2, 3 and 782 failures for the four provoked checks and
``SELFTEST PASS cec``. With the model tolerance raised to 100 ps in a copy of the scripts, the same self-test
failed (``SELFTEST FAIL no failure for ms_tvalid setup core_clk rise``). The summary's recipe was run with stub
parts, once all passing (status 0) and once with a level, the own checks and the hand-off failing (status 2).

The hand-off of ``4412f81`` on run A's database
----------------------------------------------

In run A's folder, with its clone moved to ``4412f81``, ``make handoff-selftest`` redid the hand-off of both grades
(its inputs ``flow/handoff.sh`` and ``flow/handoff.tcl`` had changed) and then ran the self-test, 21:06:17 to
21:39:59 UTC, status 0. The console held no ``FAIL`` and no ``Error`` line. Each grade's hand-off ended with
``HANDOFF PASS cec`` and ``HANDOFF PASS cec_1200``, with all 18 model checks at 0 failures, and the self-test
printed for each grade:

.. code-block:: text

   handoff: selftest: step selftest_cec_SS took 3 s, status 1, 2 failures, log build/cec/logs/handoff_cec/7_handoff_selftest_cec_SS.log
   handoff: selftest: step selftest_cec_shift_FF took 3 s, status 1, 2 failures, log build/cec/logs/handoff_cec/7_handoff_selftest_cec_shift_FF.log
   handoff: selftest: step selftest_cec_FF_early took 3 s, status 1, 3 failures, log build/cec/logs/handoff_cec/7_handoff_selftest_cec_FF_early.log
   handoff: selftest: step selftest_pair_cec_SS took 2 s, status 1, 782 failures, log build/cec/logs/handoff_cec/7_handoff_selftest_pair_cec_SS.log
   handoff: SELFTEST PASS cec

The provoked pair's log names the copy (``handoff: cec_SS with cec_SS_late_copy FAIL mask bus: hold slack 22.75 ps
above flat timing``), with the same figures as run A's console.

.. list-table:: Console of the hand-off and its self-test, both grades, on run A's database
   :header-rows: 1
   :widths: 40 30 30

   * - Lines
     - ``cf3a47f`` (run A)
     - ``4412f81``
   * - ``handoff: ... FAIL ...``
     - 1,578 (all provoked)
     - 0
   * - ``Error: handoff.tcl ...``
     - 8 (all provoked)
     - 0
   * - Hand-off verdict
     - none (each check's "ok" line)
     - ``HANDOFF PASS cec``, ``HANDOFF PASS cec_1200``
   * - Self-test verdict
     - ``SELFTEST PASS`` (twice)
     - ``SELFTEST PASS cec``, ``SELFTEST PASS cec_1200``

Run B: ``4412f81`` from a new clone
-----------------------------------

One ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` of ``4412f81`` in a new clone, set up as
run A, started at 18:40:37 UTC beside run A. It had not ended when these records were written (22:17 UTC, in its
own checks), so its closing verdict lines were not seen; the summary's recipe was only run with stub parts
(above). What it had printed by then:

- ``SIGNOFF PASS cec`` and ``SIGNOFF PASS cec_1200``, 28 passed at each level.
- The clock report at level ``cec``: ``CLOCK FAIL func SS core_clk insertion at generator mask_clk$_DFF_P_/CLK
  409.8 ps > 350 ps``.
- At 22:37 UTC: ``OWN CHECKS FAIL clock-report-cec clock-report-cec_1200``, and the hand-off of level ``cec``
  running.

``.ci/run`` in a new clone of ``8c9bb69`` with HOME empty passed (22:18:22 to 22:36:15 UTC, status 0).

Run B's layout is not run A's. Both clones build the same flow inputs (``4412f81`` changes only the hand-off
scripts and the ``signoff`` target), at 8 threads, and their logs are equal up to the clock tree stage's
detailed placement, whose mirroring step differs:

.. code-block:: text

   run A: [INFO DPL-0020] Mirrored 13131 instances
   run B: [INFO DPL-0020] Mirrored 13129 instances

From there the figures drift apart by small amounts:

.. list-table:: Run A against run B, level ``cec`` (``cec_1200`` where marked)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run A (``cf3a47f``)
     - Run B (``4412f81``)
   * - Hold WNS after the clock tree stage, SS, placement estimates
     - -121.6 ps
     - -122.0 ps
   * - Detailed route violations after each pass
     - 10,792, 904, 361, 5
     - 10,785, 923, 346, 3
   * - Setup slack at sign-off, func SS
     - +186.5 ps (``cec_1200`` +18.5)
     - +188.5 ps (``cec_1200`` +20.5)
   * - Hold slack at sign-off, worst
     - +4.07 ps
     - +4.06 ps
   * - Power, workload, TT
     - 76.18 mW (``cec_1200`` 91.04)
     - 76.18 mW (``cec_1200`` 91.04)
   * - Cell area, wire length
     - 6,596.39 um2, 299,436 um
     - 6,595.98 um2, 299,457 um
   * - ``core_clk`` insertion at the ``mask_clk`` register, SS
     - 417.8 ps
     - 409.8 ps

Release 2.2's runs had repeated each other exactly, and run A's sign-off figures equal theirs. The cause of the difference in the
mirroring step (the same inputs and thread count, another load on the machine) was not examined; the reporting
machines' mask bus figures, 0.25 ps off run A's, may have the same cause.

Not checked
-----------

- Run B's own checks after the clock report, its hand-off and self-test, and its closing verdict lines: it had not
  ended at the time of landing.
- The reporting machines' logs beyond the lines quoted above.
