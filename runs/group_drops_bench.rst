TAG_DROPS counts groups: bench run groupdrops
=============================================

``TAG_DROPS`` now counts groups that lost one or more of their four tags, not tags (``doc/interface.rst``, Tags
and Where requests meet). ``ERR.tag_drop`` still sets on every dropped tag. The reference model counts groups
(``groups_dropped`` in ``tb/cec_model.sv``), and the bench marks a group once when it finds one or more of its
tags missing. Every earlier check of ``TAG_DROPS`` now expects groups: the ``csr`` run's error phase, the
``tagdrops`` run (10 groups into a full FIFO give 6, not 24) and the ``resets`` runs (a group written during an
``rd`` reset adds 1, not 4).

The new run ``+test=groupdrops +seed=10`` checks the change at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What it checks
   * - partial groups
     - with ``tag_ready`` low and 4 - k entries free, a group keeps k = 0 to 3 tags, loses the rest, and adds
       exactly 1 to ``TAG_DROPS``. ``ERR.tag_drop`` sets also when the group lost a single tag.
   * - ``COUNT_CLEAR`` near the drops, case (a)
     - 36 trials with the FIFO held full, the clear accepted -4 to +14 cycles from the strobe, both ``cfg_clk``
       phases. ``TAG_DROPS`` reads 1 before a step and 0 from it on, ``GROUPS_SENT`` steps 2 cycles earlier, and
       ``ERR.tag_drop`` stays set.
   * - W1C of ``ERR.tag_drop`` near the drops, case (b)
     - the same sweep with the W1C. ``TAG_DROPS`` adds exactly 1 per group. ``ERR.tag_drop`` reads 1 before a
       step and 0 from it on, and that step is 4 cycles after the step of (a). So the clears between the two steps
       came after the group's first drop and before its last, and the group was not counted again.
   * - ``rst_core_n`` in a group's writes, case (c)
     - resets requested 1 to 4 cycles after the strobe, which puts the first reset edge on the group's first to
       fourth tag. ``TAG_DROPS`` and ``ERR`` read 0 during and after the reset. Six groups after it, the last two
       of them dropped, give exactly 2.
   * - ``rst_rd_n`` near a group's writes, case (c)
     - 21 trials from 16 cycles before to 4 after the strobe, ``tag_ready`` low. ``TAG_DROPS`` adds 0 or 1 and
       ``ERR.tag_drop`` agrees with it. The earliest trial adds 1, the latest 0.
   * - the FIFO's reset handshake, case (c)
     - a group strobed 0 to 14 cycles after ``rst_rd_n`` rises, ``tag_ready`` high. A group that lost 1 to 4
       tags adds exactly 1, one that lost none adds 0. The sweep must see all, some and none lost.

Case (d), ``TAG_DROPS`` at 0xFFFF, is not reached from the ports: it takes 65,535 groups with drops, at least
48 core cycles each, so 3.1 million core cycles. At the bench's 75,000 to 115,000 core cycles per second that is
27 to 42 s, the budget of all the runs together. Case (e), the drop of a group's last tag on the next
swap, cannot occur at the ports, because two swaps are at least 48 cycles apart. A unit bench covers both:
``tests/group_drops/run_group_drops.sh`` (``make group-drops``, part of ``make ci`` and of the own checks)
simulates ``cec_tagger`` and ``cec_csr`` alone. It drives swaps in the cycle of the last tag, 65,536 groups with
drops, and reads ``TAG_DROPS`` over AXI4-Lite. Its self-test (``scripts/own_selftest.sh groups``) applies
``tests/group_drops/drop_wins_over_swap.patch`` to copies of the two units and passes only when the unit bench
fails the drop on the next swap.

Release 1.1
-----------

The new bench, with the ``design.json`` run list, fails on release 1.1's RTL (``091a342``), in a copy of that
commit, with ``signoff run signoff/cec.toml --only design,bench``::

   FAIL  bench        10 of 16 items passed, 22 s
   BENCH FAIL csr: all errors: TAG_DROPS reads 8, 2 groups lost tags (at 2551.000 ns, core cycle 2551)
   BENCH FAIL resets: TAG_DROPS rose by 4 for the one group whose 4 tags arrived during an rd reset (at 23545.000 ns, core cycle 23545)
   BENCH FAIL resets: TAG_DROPS rose by 4 for the one group whose 4 tags arrived during an rd reset (at 24001.000 ns, core cycle 24001)
   BENCH FAIL resets: TAG_DROPS rose by 4 for the one group whose 4 tags arrived during an rd reset (at 22205.000 ns, core cycle 22205)
   BENCH FAIL tagdrops: TAG_DROPS 24, expected 6 groups with dropped tags (at 1572.000 ns, core cycle 1572)
   BENCH FAIL groupdrops: group that kept 0 tags: TAG_DROPS reads 4, 1 groups lost tags (at 1875.000 ns, core cycle 1875)

The ``groupdrops`` run stops at its first part. A copy of the bench that starts at a later part showed that
each part fails on its own::

   BENCH FAIL groupdrops: TAG_DROPS after COUNT_CLEAR: 4 with the write accepted -4 cycles after the strobe, expected 0 or 1
   BENCH FAIL groupdrops: TAG_DROPS went from 4 to 8 for one group, W1C accepted -4 cycles after the strobe
   BENCH FAIL groupdrops: groups after a core reset 1 cycles after a strobe: TAG_DROPS reads 8, 2 groups lost tags
   BENCH FAIL groupdrops: TAG_DROPS rose by 4 for one group cut by an rd reset -16 cycles after its strobe
   BENCH FAIL groupdrops: TAG_DROPS rose by 4 for a group that lost 4 tags to the FIFO's reset handshake

With release 1.1's count, the ``COUNT_CLEAR`` sweep reads 4 up to a delta of 2 and then 3, 2, 1 and 0. These are
the tags dropped after the clear.

Changed RTL
-----------

On the changed RTL every run passes. The ``groupdrops`` run reports::

   cec_tb: groupdrops: a group lost 1 of its tags, TAG_DROPS counted it once, ERR.tag_drop set
   cec_tb: groupdrops: COUNT_CLEAR accepted 3 or more cycles after the strobe removes the group from TAG_DROPS, 1 or more from GROUPS_SENT
   cec_tb: groupdrops: a W1C accepted 7 or more cycles after the strobe leaves ERR.tag_drop clear
   cec_tb: groupdrops: a COUNT_CLEAR at deltas 3 to 6 fell between two drops of a group, which was not counted again
   cec_tb: groupdrops: strobe 9 cycles after the rd reset: 2 tags lost, TAG_DROPS up by 1
   cec_tb: groupdrops: strobe 10 cycles after the rd reset: 3 tags lost, TAG_DROPS up by 1
   BENCH PASS

The run also passed with seeds 1 to 60, and ``csr``, ``tagdrops``, ``resets``, ``workload``, ``strobes`` and
``scan`` with seeds 11 to 22. In the ``rd`` reset sweep, the trial where the group stops being counted moves by
a cycle or two with the ``rd_clk`` phase of each trial. The check therefore asks only for 0 or 1 and for both
outcomes.

``signoff run signoff/cec.toml --only lock,design,bench,coverage,mutants -j 4``, output folder
``/var/cache/cec-h-bench/verify``, 3 min 6 s:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Result
     - Bar
   * - bench, 10 runs
     - pass, 5.1 s of simulation
     - under 40 s
   * - coverage, lines
     - 100 % (661 of 661)
     - 90 %
   * - coverage, branches
     - 100 % (359 of 359)
     - 90 %
   * - mutants, all
     - 29 of 30 (1 proved equivalent)
     - 26 of 30
   * - mutants, control
     - 19 of 20 (1 proved equivalent)
     - 14 of 20

Three drawn mutants lie in the changed logic. Mutant 91 (``'!fifo_ready'`` stuck at 0 in ``drop``) and mutant
92 (the clear value of ``drop_seen`` inverted) are caught by ``test=csr,seed=3``. Mutant 10 (``rst`` stuck at 0
in ``rst || swap`` of ``drop_seen``) is proved equivalent, because a swap always comes before the next drop.
The draw has no mutant in ``group_drop`` or in ``error_count[4]`` of ``cec_csr``. The two survivors, 0 and 110,
are in ``cec_tag_fifo`` and have been there before this change (``tests/sync_lag``).

The changed logic was also mutated by hand, and each mutant was run through the ten bench runs and the unit
bench:

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Change
     - Bench runs that fail
     - Unit bench
   * - ``drop_seen`` never set
     - csr, resets x3, tagdrops, groupdrops
     - fails
   * - ``swap`` stuck at 0 in the ``drop_seen`` clear
     - csr, tagdrops, groupdrops
     - fails
   * - ``swap`` stuck at 1 in the ``drop_seen`` clear
     - csr, resets x3, tagdrops, groupdrops
     - fails
   * - ``!drop_seen`` stuck at 1 in ``group_drop``
     - csr, resets x3, tagdrops, groupdrops
     - fails
   * - ``!drop_seen`` stuck at 0 in ``group_drop``
     - csr, resets x3, tagdrops, groupdrops
     - fails
   * - ``group_drop`` holds its value in a reset
     - resets seeds 5 and 8, groupdrops
     - passes
   * - a drop wins over the swap in ``drop_seen``
     - none, case (e)
     - fails
   * - ``TAG_DROPS`` counts ``tag_drop`` (release 1.1)
     - csr, resets x3, tagdrops, groupdrops
     - fails
   * - ``TAG_DROPS`` wraps at 0xFFFF
     - none, case (d)
     - fails
   * - ``COUNT_CLEAR`` misses ``TAG_DROPS``
     - csr, tagdrops, groupdrops
     - fails
   * - an event wins over ``COUNT_CLEAR`` in ``TAG_DROPS``
     - groupdrops
     - passes

``tests/xprop/run_xprop.sh`` passed (``XPROP PASS``) on a copy of ``build/cec/1_synth.v`` synthesized from the
changed RTL.

Open points
-----------

- The unit bench for cases (d) and (e) needs a Makefile target before CI runs it.
- Tags that an ``rd`` reset empties from the FIFO are counted nowhere, as in release 1.1. Their groups are lost
  without a count, and the firmware must treat an ``rd`` reset as a loss of every group in the FIFO.
- A ``COUNT_CLEAR`` between a group's swap and its count leaves the group in ``TAG_DROPS`` but not in
  ``GROUPS_SENT``, so just after a clear ``TAG_DROPS`` can exceed ``GROUPS_SENT`` by one.
- The bench cannot see where inside a group an ``rd`` reset's hold begins, because the tags before it are
  emptied. That part checks 0 or 1 and the ERR bit, not which tags were dropped.
