Nets that the metal-only change does not name
=============================================

Sign-off's ``[frozen]`` check on release 1.2 gave ``nets_rerouted`` 14: the 12 nets that ``eco/group_drops.eco``
changes, and the bond_clk leaf nets ``clknet_leaf_8_u_bond.bond_clk`` and ``clknet_leaf_14_u_bond.bond_clk``,
which the patch does not name. The detailed route session of ``flow/spare_eco.tcl`` rewrites these two
nets. It does so on release 1.1's database with no patch at all, and it keeps their shapes. What it drops is
the TAPER (default width) mark of their ``clock_trunk`` rule on their pin segments. The stage now puts back the start
database's wire of any such net, stops if a net that the patch does not name changed shape, and checks the
routed database against the start word for word before it becomes ``6_final.odb``. Rerun in a work folder:
``nets_rerouted`` 12, 0 router markers, and ``lvs``, ``drc`` and ``routing`` pass (figures below).

The work was done in ``/var/cache/cec-h-eco`` on a copy of the released tree (``git archive 1052636``), with
``build/base_1_1`` linked to ``/var/cache/cec-r13/build/base_1_1`` and release 1.2's netlist
(``/var/cache/cec-r13/build/cec/1_synth.v``) linked into ``build/cec``.

Cause
-----

Each step of the stage, compared with the start database (release 1.1's ``6_final.odb``). Nets were compared
by their routes in DEF, segment by segment, and by odb queries on the wires: the words of each ``dbWire``
(opcode and datum) and its shapes (``dbWirePathItr``).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Step of ``flow/spare_eco.tcl``
     - What the two bond_clk nets show
   * - ``global_route -start_incremental``, the patch, the destruction of the changed nets' wires,
       ``global_route -end_incremental``, the guides for local nets (release 1.2's ``work/1_patched.odb``, the
       route session's input)
     - unchanged. 6 nets differ from the start, all of them changed by the patch (its 4 existing signals and the
       2 tie nets, without wires now). The new check passes on this database: 39,408 nets that the patch does
       not name have the start's wires, word for word
   * - the DRT-1231 retry loop
     - not entered: the release run has one route log (``logs/6_eco_route_1.log``) and no DRT-1231
   * - fill
     - the stage has no fill step
   * - ``detailed_route`` (the route session)
     - rewritten: the release's ``6_final.odb`` differs from ``1_patched.odb`` in 14 nets, these two among them

Which part of the router does it. Two runs of the route session's ``detailed_route`` call, with the same layers
and options, at 4 threads:

- On ``1_patched.odb``, iterations 0 and 1: 40 violations after iteration 0 (M2, V2 and M3: 20 shorts, 12
  ``eolKeepOut``, 3 EOL, 2 metal spacing, 3 rechecks), 1 after iteration 1 (M3 spacing between ``VSS`` and
  ``net2927`` at 110.45, 21.03 um, beside the used spares). 14 nets differ from the input: the 12 of the patch
  and the two bond_clk nets. No other net that the patch does not name changed, so the router's rip-up around
  the new nets' violations moved none of them.
- On release 1.1's ``6_final.odb`` with no patch: iteration 0 ran over the whole die with
  ``Number of violations = 0`` and the route stopped there. 2 nets differ from the input: the same two
  bond_clk nets. So the patch and the rip-up of neighbours are not the cause. The router rewrites these two
  nets in any run.

What changed in them. Their shapes are the start's: 161 and 144 shapes, equal one for one by
``dbWirePathItr``. Their words are not: 1,048 words become 1,092 for ``clknet_leaf_8``, 949 become 990 for
``clknet_leaf_14``. Both nets carry the ``clock_trunk`` rule. In the start database their pin segments on M1 and M2 (the
``VIA12`` and ``VIA23`` landings and the short M2 stubs) are written without the rule, marked as default width:
``TAPER`` in DEF, a default-width bit on the point words in odb. The router writes them back with a rule word
(``clock_trunk``) before each of them. DEF of the start against the release::

   -  M1 TAPER ( 134361 164115 ) VIA12          +  M1 ( 134361 164115 ) VIA12
   -  M2 TAPER ( 132057 164043 ) ( 132165 * )   +  M2 ( 132057 164043 ) ( 132165 * )

``TAPER`` marks on the two nets: 62 and 59 in the start, 18 and 18 after the router. The 44 and 41 lost marks are
those of the 17 ``VIA12`` landings, the ``VIA23`` landings and the M2 stubs; the patches written as ``RECT``
(M2 to M5) keep theirs. ``clock_trunk`` gives every layer from M1 to M7 the default width (18, 18, 18, 24, 24,
32, 32 nm). It adds spacing only on M5 to M7 (48, 64, 64 nm), and the lost marks are all on M1 and M2. So the
masks do not change, which agrees with release 1.2's mask comparison. But the wires are not the start's, and
``[frozen]`` counts them.

Why these two nets. The router's log gives no reason: no warning, no violation, no DRT-1231. The guide
coverage report of a third run on release 1.1's database (``-output_guide_coverage``, same two nets rewritten)
sets them apart. Of the 794 nets with a rule, they are the only two whose M5 and M6 wires both lie wholly
outside their guides: coverage 0.00% on M4, M5 and M6, with guides on M1 to M3 only. The one other net with a
rule and 0.00% on M6, ``lane[3].u_rowbuf.shift_clk``, has 18.77% on M5 and is not rewritten, and neither are
112 nets without a rule whose M5 and M6 wires lie wholly outside their guides. The other ``clock_trunk`` bond_clk
leaves (``clknet_leaf_10``, ``clknet_leaf_15``) stay on M2 to M4 and are not rewritten. The nearest shapes of other
nets on M5 and M6 are 72 and 96 nm away, beyond the rule's spacing. This is a correlation: which step inside
the router opens the two nets was not traced further.

The change
----------

``flow/spare_eco.tcl``:

- The route session, after ``detailed_route``, reads the start database into a second database
  (``odb::read_db``) and checks that its layers and vias have the same names in the same order. It then compares every net
  that ``changed_nets.txt`` does not list with the start, word for word. A net that differs and keeps its shapes
  gets the start database's wire again (``dbWire append`` of the start wire, then compared word for word).
  Keeping its shapes means three things: its words equal the start's once the rule words and the default-width bits
  are left out, its rule gives every layer the default width, and its ``dbWirePathItr`` shapes are the start's.
  A net whose shapes changed stops the stage with a list, clocks first, before the database is written, since
  putting its old wire back could break the route's DRC.
- A check pass (``SPARE_ECO_PASS=check``, ``SPARE_ECO_CHECK_ODB=...``) reads a routed database in a session of
  its own and compares it with the start database, word for word. It fails with a list, clocks first, if a net
  that the patch does not name differs, or if a net was added or is missing. The list is written to
  ``reports/6_eco_unnamed_nets.txt``. The result is one line, ``spare_eco: UNNAMED NETS PASS`` or ``FAIL``, with
  status 1 on failure. The stage runs it on ``work/2_routed.odb`` (log ``logs/6_eco_unnamed_nets.log``) and
  stops before it renames the database to ``6_final.odb``.
- The DRT-1231 retry loop no longer takes the wire off a net that the patch does not name. A pin on such a
  net now stops the stage, with the net named. Pins of changed nets are retried as before.

A real lock was tried first: every unnamed net was marked special for the route session, so that
``detailed_route`` would route the 12 nets alone. The router read 39,408 special nets and 12 nets. Its region
query had the same sizes per layer as with 2 special nets, which suggests that the locked nets' wires were not
read as obstacles. It gave ``DRT-0216`` and ``DRT-0218 Guide is not connected to design`` for their guides
and was stopped there. The stage therefore keeps the router as it is, puts back the start wires and checks.

The check seen to fail
----------------------

The check pass, run with the new script on three databases against release 1.1's ``6_final.odb``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Database checked
     - Result
   * - release 1.2's ``6_final.odb`` (``/var/cache/cec-r13/build/metal_eco``)
     - ``spare_eco: UNNAMED NETS FAIL 2 nets that the patch does not name differ from the start database:
       clknet_leaf_14_u_bond.bond_clk clknet_leaf_8_u_bond.bond_clk``, status 1
   * - ``detailed_route`` on release 1.1's database, no patch
     - the same FAIL, the same two nets, status 1
   * - release 1.1's ``6_final.odb`` itself; release 1.2's ``work/1_patched.odb``
     - ``UNNAMED NETS PASS 39408 nets ...``, status 0

The stage calls this same pass on its routed database and stops when it fails. That stop was not run end to
end: the rerun passed. The trace's runs and these checks are in ``/var/cache/cec-h-eco/trace`` and
``/var/cache/cec-h-eco/checkdemo``.

Rerun
-----

In ``/var/cache/cec-h-eco/src``, with ``netlist_diff.py`` first as the Makefile runs it::

   FLOW_DIR=flow BUILD_DIR=build/metal_eco THREADS=4 ECO_START=build/base_1_1/build/cec/6_final.odb \
     ECO_PATCH=eco/group_drops.eco openroad -no_init -no_splash -exit -threads 4 flow/spare_eco.tcl

Log lines (``build/metal_eco/logs/6_eco.log`` and ``6_eco_route_1.log``)::

   spare_eco: 6 spares used, 17 spare pins and 2 loads connected
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   spare_eco: the router rewrote 2 nets that the patch does not name: clknet_leaf_14_u_bond.bond_clk clknet_leaf_8_u_bond.bond_clk
   spare_eco: clknet_leaf_14_u_bond.bond_clk has the start database's wire again (same shapes, width marks of the start)
   spare_eco: clknet_leaf_8_u_bond.bond_clk has the start database's wire again (same shapes, width marks of the start)
   spare_eco: detailed route took 1836 s
   spare_eco: UNNAMED NETS PASS 39408 nets that the patch does not name have the start database's wires, word for word
   spare_eco: 0 router markers, 1861 s in all

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Rerun
   * - ``[frozen]`` ``nets_rerouted``
     - 14 (and 14 again with the same ``signoff`` on the release's database, ``-D final=...``)
     - 12
   * - ``[frozen]`` cells added, removed, resized, moved; items
     - 0, 0, 0, 0; 7 of 7
     - 0, 0, 0, 0; 7 of 7
   * - router markers (``reports/6_eco_drc.rpt``)
     - 0
     - 0
   * - ``lvs``; ``drc``
     - pass; pass
     - pass (7 of 7, 82 s); pass (3 of 3, 319 s; the deck ran on 68 of the die's 340 windows)
   * - ECO stage wall time
     - 975 s at 8 threads
     - 1,862 s at 4 threads (pin access 4:19, iterations 13:09, 12:23, 0:03; check 18 s). Other 4-thread
       router runs of the trace shared the machine for its first 19 minutes (two of them for the first 9)

The 12 nets of the frozen check, from its own DEF files, are the patch's: ``_00182_``, ``_12964_``,
``net2927``, ``net3227``, ``spare_south_09_low_0``, ``spare_south_09_low_1`` and the six new nets. The rerun's
DEF differs from release 1.2's in the two bond_clk nets alone, so the patch's nets were routed the same as in
the release. Sign-off commands, each with its own folder::

   signoff run signoff/cec.toml --only frozen --out build/signoff/frozen   # PASS frozen 7 of 7, 87 s
   signoff run signoff/cec.toml --only lvs --out build/signoff/lvs         # PASS lvs 7 of 7, 82 s
   signoff run signoff/cec.toml --only drc --out build/signoff/drc         # PASS drc 3 of 3, 319 s
   signoff run signoff/cec.toml --only routing --out build/signoff/routing # PASS routing 6 of 6, 164 s

The GDS for ``drc`` and ``lvs`` was streamed by ``flow/gds.py`` as the Makefile does.

Not done
--------

- The full ``make signoff`` was not run on the rerun, and neither were the own checks (mask comparison, spare
  check). ``runs/release_1_2.rst`` still reports ``nets_rerouted`` 14 for the release as built.
- Which part of the router opens the two nets was not traced. The restore holds only while the router keeps
  an unnamed net's shapes. If it ever moves one, the stage now stops with the list.
