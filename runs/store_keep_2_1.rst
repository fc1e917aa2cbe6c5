Mask store through scan test: store keep bench
==============================================

In release 2.0 every SRAM macro's clock ran in scan shift, and the macros' ``ce_in`` and ``we_in`` come from
scan flip-flops that carry pattern bits, so scan test overwrote the mask store. Release 2.1 (commit ``190ce7a``)
takes each macro's clock through a clock gate with the enable ``ce && !test_mode``. The store keep bench shows
on the gate-level netlist with its scan chains that the store keeps its contents while ``test_mode`` is 1.

What the bench does
-------------------

``tests/scan/run_store_keep.sh`` (``make store-keep``, one of the own checks) reads a database
(``STORE_KEEP_ODB``, by default ``build/cec/6_final.odb``) with ``tests/scan/store_keep_netlist.tcl``. The script
traces the 16 chains, finds the SRAM macros by their masters (``fakeram*_WORDSxBITS``) and, for each, the clock
gate ahead of its clock pin through buffers and inverters, and writes the netlist without the physical cells. The
cell models come from Liberty (``tests/scan/scan_cells.tcl``, as for the scan flush), and Verilator builds
``tests/scan/store_keep_tb.sv`` with the netlist and the macro models of ``models/``. The bench reaches each
macro model's ``memory`` array and its pins by hierarchical reference, from a list that the script writes.

The bench holds the three resets inactive and every functional clock low, as the scan flush does, and then:

- loads every word of the 18 macros (4,608 words) with random words (xorshift64, seed ``2545f4914f6cdd1d``);
- sets ``test_mode`` and ``scan_en`` to 1 while ``scan_clk`` (10 ns) is low, and shifts a random bit into each of
  the 16 chains on every cycle: four times the longest chain, then 8 rounds of 3 capture cycles (``scan_en`` 0,
  ``test_mode`` still 1) and 64 shift cycles, then the longest chain's length and 16 more;
- sets ``test_mode`` and ``scan_en`` to 0 while ``scan_clk`` is low and compares every word with what was loaded.

It counts the rising edges at each macro's clock pin while ``test_mode`` is 1, and, at each falling edge of
``scan_clk``, the access requests (``ce_in``) and write requests (``ce_in`` and ``we_in``) on the macro's pins.
From the first shift phase it finds each chain's length from the bits seen at its ``scan_out`` and compares it
with the trace; it counts the toggles of each ``scan_out``. The last line is ``STORE KEEP PASS`` or ``STORE KEEP
FAIL`` with the first reason. The test fails when a word differs, when a macro clock edge comes while
``test_mode`` is 1, when a chain's ``scan_out`` never toggles or its pattern does not come out after its traced
length, when the netlist has another number of macros than 18 or another block, when the chain trace is broken,
or when no write request reaches a macro pin (then the test would not exercise the gates). A build failure, a
crash, a time-out (900 s) or a missing verdict is a failure too.

``--damage`` connects each clock gate's enable (``ENA``) to its macro's ``ce_in`` net in the copy that the bench
simulates, the enable without ``test_mode``. ``scripts/own_selftest.sh store`` runs it and passes only when every
macro's gate was damaged, words changed and edges were counted. ``--exit-reset`` (``make store-keep-exit``)
leaves test through the resets before the comparison: every reset held low for 48 core cycles with ``core_clk``
(1.0 ns), ``cfg_clk`` (2.0 ns) and ``rd_clk`` (2.5 ns) running, then 200 core cycles after the release.

Runs
----

Commit ``9b5890c`` in a clone, 2026-12-27, one run after the other, 4 threads. The gated database is the
scan-stage database (``build/cec/4_1_scan.odb``, sha256 ``e01802489f20...``) of a flow build of commit
``190ce7a``'s RTL; release 2.0's database is run C's ``build/cec/6_final.odb`` (commit ``20147db``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 12 12 24

   * - Run
     - Words that differ
     - Macro edges, ``test_mode`` 1
     - Write requests, ``test_mode`` 1
     - Time
     - Verdict
   * - ``make store-keep CHECK_ODB=<gated 4_1_scan.odb>``
     - 0 of 4,608
     - 0
     - 8,693
     - 07:58:41 to 08:01:17 UTC
     - ``STORE KEEP PASS``
   * - ``scripts/own_selftest.sh store`` on the same database (``--damage``)
     - 3,850
     - 57,512
     - 9,346
     - 08:01:17 to 08:04:00
     - ``STORE KEEP FAIL 3850 of 4608 words differ after scan test``; ``SELFTEST store PASS``
   * - ``make store-keep-exit CHECK_ODB=<gated 4_1_scan.odb>``
     - 7
     - 0; 22 on 11 macros after ``test_mode`` fell, the last 2.0 ns after the functional clocks started
     - 8,693
     - 08:04:00 to 08:06:46
     - ``STORE KEEP FAIL 7 of 4608 words differ after scan test and the exit through the resets``
   * - ``make store-keep CHECK_ODB=<release 2.0 run C 6_final.odb>``
     - 3,962
     - 73,314 (4,073 on each macro, one in every ``scan_clk`` cycle)
     - 9,851
     - 08:06:46 to 08:09:31
     - ``STORE KEEP FAIL 3962 of 4608 words differ after scan test``

The test was also run on a database after a clock tree stage: ``flow/cts.tcl`` of this commit (release 2.0's
clock tree stage, unchanged for the gates) applied to the same scan-stage database in a scratch folder, 08:10 to
08:16 UTC, as a probe only; that stage left each gate directly on its macro's clock pin (the tree builder skipped
the 18 one-sink gate nets). ``make store-keep`` on it: ``STORE KEEP PASS`` (0 of 4,608 words differ, 0 macro
edges, 8,915 write requests); ``scripts/own_selftest.sh store``: ``STORE KEEP FAIL 3900 of 4608 words differ
after scan test``, 57,970 macro edges, ``SELFTEST store PASS``. The scan flush (``tests/scan/run_scan.sh``,
whose chain trace this commit moved into ``tests/scan/scan_trace.tcl``) gave ``SCAN PASS`` on it with the
stage's chain list, and on release 2.0's run C database as before; its self-test (``scripts/own_selftest.sh
scan``) on run C's database failed chain 1 as run C's did (``SELFTEST scan PASS``).

In every run all 16 chains came out at their traced lengths (703 or 704 flops on chains 0 to 12, 267, 80 and 103
on chains 13 to 15), and each ``scan_out`` toggled at least 2,082 times in 4,072 cycles. On the gated database each
of the 18 macros has its gate (``...u_gate.u_cell``, ``ICGx8DC_ASAP7_75t_L``) directly on its clock pin, and every
macro saw write requests with ``test_mode`` 1 (330 to 982 each), none of which reached the store. On release 2.0's
database no macro has a gate, its clock pins reach ``u_core_clkmux.u_mux``, and 3,962 words changed. About 2.5 min
of each run is Verilator's build of the netlist (154.8 s wall in the first run).

Leaving test
------------

The exit through the resets wrote 7 words: word 148 of lane 3's ``u_rcp0``, words 37 and 148 of lane 3's
``u_rcp2``, and words 37 and 66 of both schedule banks. All 22 macro clock edges came in the first three core
cycles after the functional clocks started, while the core reset passed its two-stage synchronizer
(``rtl/cec_rst_sync.sv``) and the registers still held the last scan pattern; the bank write stages
(``stage_dictionary_we``, ``stage_recipe_we``, the schedule's ``stage_valid``) are among those registers. So the
store is kept through scan test (``test_mode`` 1), but not through the first core cycles after it, and a reload
is needed after scan test. The bench keeps the case as ``make store-keep-exit``, outside the own checks; it fails.
Runs of a scratch copy of the bench (not committed; 40 core cycles in reset, 300 after it) tried two other exits,
and neither wrote a word with this seed: the last shift with ``scan_in`` at 0 on every chain (17 macro edges, all
reads), and ``rst_core_n`` held low through three capture cycles before ``test_mode`` fell, so that the
synchronizer's stages hold the reset when it falls (3 macro edges, all reads; the same with both). Neither is a
guarantee: in both the write stages hold whatever the last shift or capture put there.

The bench now has that first exit as ``+exit_zero`` (``make store-keep-exit-zero``, also outside the own checks):
after the random test, as many zeros as the longest chain plus 16 are shifted into every chain, and the exit
through the resets follows. On the scan-stage database of commit ``3f8f401`` (the decode pipeline's gates in)
it fails: ``STORE KEEP FAIL 11 of 4608 words differ after scan test and the exit through zeros and the resets``,
18 macro clock edges on 12 macros, the last 1.0 ns after the functional clocks started; words 28 and 100 of the
recipe banks of lanes 0 to 2 took the same staged data. Zeros in the chains are therefore not the reset state
of the write stages on that netlist (a register whose chain bit is stored inverted comes up set); not traced
further. A guaranteed exit needs the reset values loaded by the last shift, or a gate enable that the
synchronized core reset closes with the reset held through capture cycles before ``test_mode`` falls; neither
is done.

Open points
-----------

- Not yet run on release 2.1's final database (``build/cec/6_final.odb``) nor on a database of its clock tree
  stage. Where that stage puts cells between a gate and its macro, the gate search follows buffers and
  inverters only; no database run so far had a cell there.
- The bench simulates two states with zero delays: it shows that no clock edge reaches a macro and that the
  store is unchanged, not the gate's timing. ``test_mode`` changes only while every clock is low; a change with a
  clock high is not simulated.
- The macro behaviour is that of the project's models (``models/fakeram_256x64.sv``, ``fakeram7_256x32.sv``): a
  word changes only on a clock edge with ``ce_in`` and ``we_in``.
