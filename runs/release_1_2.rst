Release 1.2: TAG_DROPS counts groups, in metal alone
====================================================

Release 1.2 changes one function on the base layers of release 1.1: ``TAG_DROPS`` counts groups with one or
more dropped tags instead of dropped tags. The RTL change (``1043247``) adds two registers to the tagger; the
layout change connects six spare cells of release 1.1 in metal (``doc/plan.rst``, Metal-only change of release
1.2). The commits:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Commit
     - Change
   * - ``1043247``
     - the RTL change, the specification's cases, the reference model and bench (``test=groupdrops``), the
       unit bench ``make group-drops`` (``runs/group_drops_bench.rst``)
   * - ``a1cfe42``
     - the release 1.2 flow: ``make base`` (release 1.1 rebuilt from ``091a342``), the ECO stage
       ``flow/spare_eco.tcl`` with the patch ``eco/group_drops.eco``, ``[frozen]`` in ``signoff/cec.toml``, the
       hand-off's LEF comparison
   * - ``8cf45fe``
     - the own checks follow the change: used spares, scan flush, ``make mask-compare``, the small picture
   * - ``7807899``
     - plan, fifth review, cause of release 1.1's skew and hold rise (``runs/skew_cause.rst``)
   * - ``7cb6017``
     - the Makefile sets the release 1.2 folders before the hand-off rules read them

Trials before the release run
-----------------------------

The ECO stage and the sign-off configuration were first run on the release 1.1 run's own database, in a work
folder, with the patch as committed in ``a1cfe42``. What they showed, and what followed:

- The incremental global route gave the changed nets no guides while the patch was applied before
  ``global_route -start_incremental``; the stage now starts the incremental route first, so that every
  connection is seen.
- The detailed router took 1,700 s at 4 threads (two optimization passes over the whole die, 40 and then 11
  violations, then 0), and the stage then stopped with ``ORD-0047`` when it read the routed database into a
  session that held one. The route session now writes the routed database and DEF, and the stage renames them.
- ``[frozen] layers`` names the layers that must stay as they are. With V1 to M7 listed, as the change was first
  configured, ``frozen`` failed on the changed wires (``fail layer/V1: 12 changes`` and so on up to M5); with M1
  alone it failed on ``layer/M1: 12 changes``, the M1 landings of the new V1 vias. The configuration now holds no
  layer, and ``make mask-compare`` XORs every layer of the two GDS files: every layer under M1 is equal, and M1
  differs by 16 landings of changed V1 cuts (0.0031 um2), which the comparison allows and nothing else.
- With that configuration the trial gave ``SIGNOFF PASS cec: 30 passed`` (frozen 7 of 7; ``cells_added`` 0,
  ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 14), setup +24.6 ps and hold
  +3.8 ps as on release 1.1, and ``OWN CHECKS PASS``; the hand-off with the LEF comparison and both self-tests
  passed on a second trial with the final stage script.
- A dry run of ``make handoff`` found that the hand-off rules were parsed before the release 1.2 folders were
  set (``No rule to make target '/6_final.odb'``). The first release run, started on ``7807899``, was stopped
  after two minutes in synthesis; ``7cb6017`` sets the folders first, and the release run started again from a
  new clone of it.
- The base rebuilt from ``091a342`` at 8 threads in a work folder gave the release 1.1 run's ``6_final.def``
  byte for byte; its GDS differs in the header's dates only, and every one of its 39 layers is equal to the
  release 1.1 run's (``scripts/mask_compare.py``, 0 differing shapes). The Makefile now holds the DEF's sha256.

Release run
-----------

One command from a new clone of ``7cb6017``, with ``build/`` linked to an empty cache folder, an empty ``HOME``,
the thread count pinned and the locked limits beside the clone, so that ``lock`` is judged too::

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It synthesized the current RTL, extracted ``091a342`` into ``build/base_1_1/`` and built it there with that
commit's own Makefile and flow at 8 threads, checked the base's DEF against the release 1.1 run's, ran the ECO
stage, streamed the GDS and drew the pictures, and ran the sign-off command, the own checks and the hand-off with
its self-test. ``--record`` renewed ``runs/signoff.csv``, which was last written on release 1.0.

Verdict: ``SIGNOFF PASS cec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` (``lock`` and
``frozen`` passed; ``record`` is not judged in a run that renews it), ``OWN CHECKS PASS`` with the mask
comparison and the ``TAG_DROPS`` unit bench, and the hand-off with its read-back checks, the LEF comparison, the
model comparisons and the self-test passing, in 140.8 min.

.. list-table:: Stage wall times, in minutes and seconds
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Wall time
   * - synthesis of the current RTL
     - 0:40
   * - release 1.1 base, its own flow from synthesis to GDS and pictures (placement 4:20, clock trees 7:06,
       hold 2:56, shift hold 2:00, global route 3:02, detailed route 22:16, routed ECO 33:01, final 1:34); a
       second trial of the ECO stage, the hand-off and the self-tests ran beside it on 4 to 8 threads from 17:15 to 18:00
     - 79:24
   * - ECO stage (patch and incremental global route 0:17, detailed route 15:59)
     - 16:16
   * - GDS and the two pictures
     - 0:39
   * - sign-off run (-j 8)
     - 13:32
   * - own checks (mask comparison 4:15)
     - 14:09
   * - hand-off, read-back, LEF and model comparison, self-test
     - 16:02
   * - whole run
     - 140:47

Log lines of the run::

   run: start 2026-12-26T17:13:55Z commit 7cb6017
   17:14:35 base: extracting commit 091a342 into build/base_1_1
   17:16:56 spares: 532 spare cells and 76 ties placed and fixed
   18:32:02 eco: 616 cells added, 0 router markers, 1979 s in all
   18:33:59 base: GDS sha256 c009a4b3e71673e7b4941b80b7b2d52b1e1daab924be846d956f04b692487ec3  build/base_1_1/build/cec/6_final.gds
   18:33:59 base: the DEF equals release 1.1's (sha256 6e20cd1f99ae5db5c24d6f4113d4eacca181b8e5801cd20c09f9abd7316dc045)
   18:34:00 netlist_diff: 2 registers added, 0 removed, 2 unnamed registers renumbered
   18:34:11 spare_eco: moved _53838_/A1 from tag_drop_n to group_drop_n, fan-out 1 registers
   18:34:11 spare_eco: moved _53720_/A from tag_drop_n to group_drop_n, fan-out 15 registers
   18:34:11 spare_eco: 6 spares used, 17 spare pins and 2 loads connected
   18:34:16 spare_eco: no cell added, removed, moved or resized; no output left without a load
   18:50:15 spare_eco: detailed route took 959 s
   18:50:15 spare_eco: 0 router markers, 975 s in all
   18:50:54 image: small: 608 spare cells drawn, 6 of them used
   18:53:34 PASS  frozen       7 of 7 items passed, 160 s
   18:54:26 PASS  equiv        6 of 6 items passed, 211 s
   19:04:27 SIGNOFF PASS cec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   19:12:09 SPARES PASS 608 spares in 38 groups as planned, 6 used as the patch names
   19:13:20 SCAN PASS
   19:14:21 GROUP DROPS PASS
   19:18:36 MASK PASS every layer but V1 and M2 to M7 is equal to the base, apart from 16 M1 landings of V1 cuts that differ
   19:18:36 OWN CHECKS PASS
   19:27:44 handoff: the LEF equals that of build/base_1_1/build/cec/6_final.odb (21ccc0392ffbf888)
   19:34:21 handoff: ok cec_shift_FF: every arc within 1.0 ps of flat timing (0 failures)
   19:34:42 handoff: SELFTEST PASS
   run: end 2026-12-26T19:34:42Z status 0 after 8447 s

The own checks' reports of this run are copied in ``runs/clock_report_1_2.rst`` (insertion, skew, the offset
table and the mask bus launch skew), ``runs/cell_shares_1_2.rst``, ``runs/spare_report_1_2.rst`` and
``runs/mask_compare_1_2.rst``.

The base
~~~~~~~~

The base's stage logs repeat the release 1.1 run's figures (the same spare distances, stage slacks, ECO cells
and final slacks), and its DEF equals the release 1.1 run's byte for byte. Its GDS's sha256 differs from the
release 1.1 run's (``f48bdaaa...``) because the GDS header carries the date it was written; ``scripts/mask_compare.py``
on the two GDS files found every one of their 39 layers equal (0 differing shapes), on the work-folder rebuild of
the same commit, whose DEF is the same. The ECO stage's DEF of the release run equals, byte for byte, that of the
second trial in the work folder, which ran the same stage script on that rebuild at 8 threads.

The patch
~~~~~~~~~

Six spares of group ``south_09`` (centre 107.7, 39.0 um), by the ECO stage's log; distances between cell
centres, to pins on cells other than spares:

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Spare
     - Function
     - Pins joined
   * - ``spare_south_09_invx2_0``
     - ``drop_next_n``
     - A on ``drop_next`` (net ``_12964_``): 22.5 and 23.8 um
   * - ``spare_south_09_nand2x1_0``
     - ``seen_clear``
     - A on ``reset_n`` (``net2927``, 58 pins): nearest 12.7 um; B on ``swap_n`` (``net3227``, 53 pins): nearest
       6.6 um
   * - ``spare_south_09_aoi22x1_0``
     - ``drop_seen_next``
     - within the group
   * - ``spare_south_09_sdfhx1_0``
     - register ``drop_seen``
     - within the group
   * - ``spare_south_09_ao22x1_0``
     - ``group_drop_next``
     - A1 on ``drop_next``: 22.2 and 24.7 um
   * - ``spare_south_09_sdfhx1_1``
     - register ``group_drop``
     - QN to ``_53720_/A`` and ``_53838_/A1``: 29.5 and 30.1 um

Nets changed (12): the six new nets, the four existing signals (``_12964_``, ``_00182_``, ``net2927``,
``net3227``) and the group's two tie nets. Sign-off's ``frozen`` figures: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 14. The two beyond the 12 are ``bond_clk`` leaf nets
at the top of the die (``clknet_leaf_8_u_bond.bond_clk`` and ``clknet_leaf_14_u_bond.bond_clk``, seen in the
first trial's ``frozen`` failure), whose M2 wires the router changed; why it touched them was not traced, and
the bond tree's skew and insertion delay are unchanged. Wire length added, by layer, from
sign-off's figures against the release 1.1 run: M2 +17.7 um, M3 +52.3 um, M4 +1.5 um, M5 +1.2 um, M1, M6 and M7
0; 72.6 um in all, and 102 vias more. The mask comparison (``runs/mask_compare_1_2.rst``) gives the shapes changed
on each layer.

Figures against release 1.1
---------------------------

Release 1.1 is the run of ``091a342`` (``runs/release_1_1.rst``); release 1.2 the run above. Times in ps at SS
unless named.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Limit
   * - sign-off verdict
     - PASS, 29 passed (lock passed; frozen N/A)
     - PASS, 29 passed (lock and frozen passed; record N/A, renewed)
     - PASS
   * - frozen: cells added, removed, resized, moved / nets rerouted
     - 
     - 0, 0, 0, 0 / 14
     - 0 cells
   * - setup, func SS / TT / FF
     - +24.6 / +174.1 / +251.2
     - +24.6 / +174.1 / +251.2
     - >= 0
   * - setup, shift SS
     - +1,862.1
     - +1,862.1
     - >= 0
   * - hold, func FF / SS / TT
     - +3.8 / +13.1 / +8.2
     - +3.8 / +13.2 / +8.2
     - >= 0
   * - hold, shift FF / SS / TT
     - +5.1 / +3.6 / +8.8
     - +5.1 / +5.1 / +8.7
     - >= 0
   * - insertion delay, core / bond (latest register, SS; FF)
     - 302.0 / 389.2; 205.8 / 240.6
     - 302.0 / 389.2; 205.8 / 240.6
     - 350 / 420
   * - skew, core / bond / cfg / rd
     - 41.9 / 5.5 / 3.8 / 7.1
     - 41.9 / 5.5 / 3.8 / 7.1
     - 80
   * - SRAM clock offsets, early; worst hold into the SRAMs at FF
     - 28.8 to 71.3; 5.7 (``u_sch1``)
     - 28.8 to 71.3; 5.7 (``u_sch1``)
     - 150 (plan 55 to 80); >= 0
   * - mask bus launch skew at the ports, SS late / FF late
     - 13.0 / 19.5
     - 13.0 / 19.5
     - 60
   * - hold buffers (share of cell area); SLVT (share of instances)
     - 2,252 (2.49%); 2,128 of 39,677 (5.36%)
     - 2,252 (2.49%); 2,128 of 39,677 (5.36%)
     - 10%; 25%
   * - placed standard cells / cell area / utilization
     - 39,677 / 6,597.8 um2 / 58.98%
     - 39,677 / 6,597.8 um2 / 58.98%
     - 
   * - registers in the final netlist / synthesized cells
     - 9,525 / 33,372
     - 9,527 / 33,348
     - 
   * - spare cells used / unused
     - 0 / 608
     - 6 / 602
     - 
   * - power at TT / clock / leakage
     - 120.80 / 8.97 / 2.45 mW
     - 120.80 / 8.97 / 2.45 mW
     - 
   * - static IR drop, VDD
     - 1.42%
     - 1.42%
     - 3%
   * - wire length / vias
     - 296,373 um / 386,178
     - 296,446 um / 386,280
     - 
   * - coverage; mutants
     - 100% lines and branches; 29/30, 19/20
     - 100% lines and branches; 29/30, 19/20
     - 90%; 26/30, 14/20
   * - bench runs
     - 9
     - 10 (``test=groupdrops`` added)
     - at most 12
   * - DRC, LVS, router markers
     - pass, pass, 0
     - pass, pass, 0
     - 
   * - wall time
     - 95.6 min (the flow from synthesis)
     - 140.8 min (the base from synthesis, then the ECO)
     - 

Shift-mode hold at SS moved from +3.6 to +5.1 ps without a change on its path. The sign-off command counts the
port budgets from the mean clock arrival of the domain's registers, through a reference register that its
``effective.sdc`` names, and that register changed from ``lane[0].u_rowbuf.g_fill[0].stored[58]`` on release
1.1 to ``lane[1].fill_data[4]`` on release 1.2. The two used spare flip-flops became timed registers (9,527
against 9,525), which is the likely reason that the choice moved; the command's choice itself was not traced. The path that was worst on release 1.1, ``cfg_wdata[0]`` into
``u_csr.w_data[0]``, is no longer the worst; the worst is now ``u_csr.groups_sent[31]`` into
``cfg_rdata[31]``. Functional hold at SS moved by 0.04 ps. Every other figure is that of release 1.1.

What was not run or is not met
------------------------------

- After the release run, on its build in the clone: ``signoff run signoff/cec.toml --release -j 8`` gave
  ``SIGNOFF PASS cec: 30 passed; not applicable: antenna, rebuilt, levels, faults`` (``record`` passed against the
  renewed ``runs/signoff.csv``), and ``make own-checks-selftest`` gave ``OWN CHECKS SELFTEST PASS`` (all eight
  checks fail on their damaged copies, the mask comparison on an M1 wire and a gate cut drawn into the final
  GDS, the unit bench on ``tests/group_drops/drop_wins_over_swap.patch``). ``.ci/run`` (``make ci``) from a new
  clone of ``9d2a21b`` with an empty ``HOME`` passed in 641 s.
- The requested ``[frozen] layers`` of V1 to M7 could not be used: the key holds the listed layers, and M1 cannot
  be held either, since every new V1 via lands on M1 (Trials). ``make mask-compare`` holds M1, landings apart, and
  every layer under it.
- The two used flip-flops are out of scan; no pattern generator runs (``doc/plan.rst``, Scan of used spares).
- The SRAM clock offsets stay outside the plan's window on the release 1.1 base; a metal-only release cannot
  move the tree.
