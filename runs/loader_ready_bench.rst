Loader readiness against release 1.2: unit bench loader_ready
=============================================================

The mutation check of the sign-off leaves one survivor in ``rtl/cec_loader.sv``: the term
``beat && (last_beat || in_last)`` stuck at 0 in ``payload_next``. The mutant keeps ``ms_tready`` tied to the
load window for one cycle after a record's last payload beat, so a header that follows while the window is
closed waits one cycle. The system bench in ``tb/`` accepts waits of up to 3 cycles and is locked. The unit bench
``tests/loader_ready/`` checks ``ms_tready`` of ``cec_loader`` alone, cycle by cycle.

What the bench checks
---------------------

``tests/loader_ready/cec_loader_ready_unit.sv`` instantiates ``cec_loader`` alone and holds a reference model,
release 1.2's record parser (``rtl/cec_loader.sv`` of ``1052636``), which parses the port's beat in the same
cycle. In every cycle:

- ``ms_tready`` equals the model's readiness, ``!rst`` and state DISCARD or HEADER, or state PAYLOAD with the
  window open. The one exception is the case that ``doc/interface.rst`` (Mask stream) describes. In the cycle
  after a header whose only fault is start + count over 256, while the window is closed, the model holds its
  readiness at 0 too, so that both take the same beats. The bench counts these held cycles.
- ``wr_valid`` and ``rec_error`` equal the model's one core cycle earlier. On each write, ``wr_target``,
  ``wr_bank``, ``wr_lanes``, ``wr_addr`` and ``wr_data`` equal the model's write one cycle earlier.
- A write or record error that the model issues in a cycle with the core reset high must not come from the
  loader. The loader would register it in that cycle, and the reset clears it. The bench counts these as dropped
  by a reset (see Open points).

Each directed case also checks its counts of writes, record errors, held cycles and dropped writes. Where it
applies, it checks the count of headers offered in the cycle after a last payload beat with the window closed.
The model must end each case in state HEADER. The random phase must reach writes, errors, held cycles, held
beats, such headers, core resets and fill cycles; otherwise it fails. The last line is ``LOADER READY PASS`` or
``LOADER READY FAIL``.

``tests/loader_ready/run_loader_ready.sh`` builds the bench with Verilator (``--binary --timing``,
``--build-jobs 2``), runs it under a 120 s time-out and judges the last line. A missing Verilator or
``cec_loader.sv``, a build failure, a crash, an RTL assertion or a time-out prints ``LOADER READY FAIL``, and the
script exits with 1. ``LOADER_READY_WORK`` sets the work folder (default ``build/own-checks/loader_ready``),
``LOADER_READY_RTL`` names another folder with ``cec_loader.sv``, and ``LOADER_READY_SEED`` sets the seed
(default 1).

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Expected on the loader
   * - a null record after the first reset; dictionary words (4 entries); fill count 1; fill count 6; recipes
       (2 entries, 3 words each, lanes 0101); schedule (3 entries); a null record
     - 0, 4, 1, 6, 6, 3 and 0 writes, no errors
   * - null record without ``ms_tlast``; count 0; unknown kind 9; unknown kind 15 with ``ms_tlast``; a words
       header with ``ms_tlast``; the window closed after the header
     - 1 error each, no writes, no held cycle
   * - start + count over 256, window closed after the header: 250 + 7 with a beat offered in the held cycle,
       recipes 200 + 100 with none offered
     - 1 error, 1 held cycle each
   * - start + count over 256: fill 255 + 2 with the window open; 250 + 7 with ``ms_tlast`` on the header, window
       closed
     - 1 error, no held cycle
   * - start + count exactly 256 (250 + 6, schedule); start 0, count 256 (words)
     - 6 and 256 writes
   * - ``ms_tlast`` early on beat 2 of 4 and on word 1 of a recipe, window closed after it, a header next
     - 2 writes, 1 error, 1 header offered in the cycle after each
   * - ``ms_tlast`` late: missing on beat 2 of 2, on word 2 of the last recipe, on a fill's payload
     - 1, 2 and 0 writes, 1 error each
   * - window closing and opening (8-cycle pattern) in payload of words, recipes and schedule; in fills of 9
       and 4
     - 19 and 14 writes
   * - back-to-back records, each header offered in the cycle after the last payload beat with the window
       closed for 2 or 3 cycles: words, recipe, schedule, fill count 1, fill count 3, null, words, schedule
     - 13 writes, 5 such headers (the cases that kill the survivor)
   * - core reset 2 cycles after a payload beat; in the cycle after a record's last payload beat; in a fill of
       8, 3 cycles after its payload beat; cutting a record with no null record after it; in the cycle after a
       start + count over 256 header
     - 4, 2, 4, 2 and 0 writes; 0, 1, 1, 0 and 1 dropped by a reset
   * - random phase: records of all kinds (about a quarter with one fault: unknown kind, count 0, range,
       ``ms_tlast`` early or late, junk beats), gaps of 0 to 4 cycles before a beat, window in runs of 1 to 24
       cycles open and 1 to 12 closed, a core reset before about 1 beat in 500, a null record after 70 % of them
     - 40,000 cycles, compared with the model only

Commands run
------------

Verilator 5.046 (``/usr/local/bin/verilator``), working tree of ``88788c0`` with the new files, 2 build jobs.

``tests/loader_ready/run_loader_ready.sh`` on ``rtl/``: ``LOADER READY PASS``, 31.7 s wall time (58.0 s CPU),
almost all of it the build. The simulation took 0.065 s for 41 us of simulated time. Random phase, seed 1::

   loader_ready: random: 13623 writes, 395 record errors, 9 held cycles, 23 quick headers, 20 dropped by a reset
   loader_ready: random: 40248 cycles, 1505 records (385 with a fault), 23 core resets, 5355 fill cycles, 6 held beats
   LOADER READY PASS

The same binary passed with ``+seed=2`` to ``+seed=8``. A build with Verilator 5.032 (``/usr/bin/verilator``)
gave the same output line for line with seed 1. The stimulus makes one random draw per statement, so that the
order of draws does not depend on the simulator.

The model was checked against release 1.2's RTL. A copy of the bench in ``/var/cache/cec-h-loader/r12`` had the
hold disabled and compared the outputs in the same cycle. Built with ``git show 1052636:rtl/cec_loader.sv`` as the
unit, it found no difference in ``ms_tready`` or the outputs in any cycle with seeds 1 to 3 (random phase run
to the end). The only failures were the five count checks that hold the release 2.0 differences: the held cycle
in the two 250 + 7 and 200 + 100 cases, and the three writes or errors dropped by a reset.

The survivor, ``tests/loader_ready/last_beat_ignored.patch`` applied with ``patch -d <copy> -p1`` to a copy of
``rtl/`` and run with ``LOADER_READY_RTL`` pointing at that copy: ``LOADER READY FAIL``, exit status 1, 39 s. The
first failing line::

   LOADER READY FAIL ms_tlast early on beat 2 of 4, window closed after it: cycle 434: ms_tready 0, release 1.2 model 1 (model state 1, window 0, ms_tvalid 1, ms_tlast 0)

The back-to-back case fails the same way (cycle 578, model state HEADER, window 0), and so does the payload
window pattern case (cycle 507).

Hand mutations
--------------

Each was made in a copy of ``cec_loader.sv`` in ``/var/cache/cec-h-loader`` and run through
``run_loader_ready.sh``. Verilator 5.046 checks the RTL's assertions by default. For two mutants, an RTL
assertion stops the run before the bench's last line, which also gives ``LOADER READY FAIL``. Each binary was
therefore also run with ``+verilator+noassert`` to see the bench's own first failure. A copy of the bench without
the directed cases was run with seeds 1 to 3 to see whether the random phase alone fails each mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - First failure of the bench (assertions off)
     - Script verdict; random phase alone
   * - term ``beat && (last_beat || in_last)`` in ``payload_next`` stuck at 0 (the survivor, the patch)
     - ms_tlast early on beat 2 of 4: ``ms_tready 0``, model 1, cycle 434
     - FAIL; fails, seeds 1 to 3
   * - ``ms_tready`` without ``!fill_next``
     - dictionary fill count 6: ``ms_tready 1``, model 0 in FILL, cycle 35
     - FAIL (the bench line, then the RTL assertion ``ready_within_parser``); fails, seeds 1 to 3
   * - ``in_payload_header`` without the count check
     - count 0, window closed: ``ms_tready 0``, model 1, cycle 84
     - FAIL; fails, seeds 1 to 3
   * - ``last_beat <= single_entry`` (the recipe word term dropped)
     - recipes 2 entries: ``wr_valid 0``, expected 1, cycle 52
     - FAIL (the RTL assertion ``last_beat_follows_entries`` first); fails, seeds 1 to 3
   * - ``in_payload_header`` without ``!ms_tlast``
     - a words header with ``ms_tlast``, window closed: ``ms_tready 0``, model 1, cycle 110
     - FAIL; fails, seeds 1 to 3
   * - ``window`` for ``window_late`` in the FILL term of ``fill_next``
     - fill of 9 under the window pattern: ``ms_tready 0``, model 1, cycle 553
     - FAIL; fails, seeds 1 to 3

The unit bench failed every mutant that was tried. None was run through the sign-off's mutation check or
the system bench.

Open points
-----------

- At the loader's outputs, a beat that the loader takes in the last cycle before a core reset is neither
  written nor reported, nor is the last fill write before the reset: the loader registers the beat and the
  reset falls on the cycle in which it would issue the write or ``rec_error``, where release 1.2's loader issued
  them. At the block's ports the two releases do not differ here, by reading the RTL (not simulated): the
  write that release 1.2 issued in the reset's first cycle met ``core_rst`` at the next stage, where the lanes'
  ``stage_dictionary_we`` and ``stage_recipe_we`` and the schedule's ``stage_valid`` clear on reset, and its
  ``rec_error`` met the error bits and counters of ``cec_csr``, which clear on ``core_rst`` too. So in both
  releases that beat's word is not stored and its error is not counted. ``doc/interface.rst`` states it.
- ``make loader-ready`` runs the bench (own checks and CI); ``scripts/own_selftest.sh loader`` applies
  ``last_beat_ignored.patch`` and passes only when the bench fails with ``ms_tready 0, release 1.2 model 1``.
- The sign-off's mutation check was not run again. Its survivor is judged on the system bench, which this
  bench does not change.
- Known limits of the bench: it compares against the model, so a fault that release 1.2 shared is not found. The
  directed counts are the only independent check. Verilator simulates two states, so X on the outputs is not
  seen. The write fields are compared only on writes. The source never withdraws ``ms_tvalid`` or changes the
  beat before it is taken, as AXI4-Stream requires. The random phase does not run after a directed case fails.
