Routed database with shift-mode hold repair, fill and GDS
==========================================================

This run took the ``COLS = 640`` placement through the stages after it and
streamed the GDS. It was made with::

   make final gds THREADS=8

on the working tree over commit ``91325d2``, with two changes not yet
committed: ``flow/cts.tcl`` places the divider inside its scan chain, and
``flow/measures.tcl`` skips the divider where ``bond_clk`` does not exist.
The database was then judged by::

   signoff run signoff/cec.toml --only timing,layout --out build/signoff/backend

The flow's own slacks and clock arrivals come from ``flow/final_report.tcl``,
run by hand with the environment of the ``final-report`` recipe, once for
each mode and corner with only that corner loaded, as sign-off does; it
extracts the routed wires with the kit's rules. Paths through the SRAMs rest
on the kit's typical-only view and are estimates.

Changes since the first routed database
---------------------------------------

The first routed database (``route_trial.rst``) missed hold in shift mode
by up to 94.9 ps, on the tag FIFO's pointer synchronizers and the
``tag_data`` outputs, and its divider register saw a 159 ps clock slew.
In shift mode every tree takes ``scan_clk`` through its own mux, so paths
between trees become same-clock hold checks that the functional repair never
sees. A stage between the clock tree and global routing,
``flow/shift_hold.tcl``, now reads ``constraints/cec_shift.sdc`` and repairs
hold at both corners (10 ps margin): 483 buffers. The divider is fed by its
own buffer beside the core mux and a repeater halfway along its 130 um wire.
Global-route repair now keeps 10% slew and capacitance margins and an 8 ps
hold margin.

The divider ended its scan chain in an intermediate run, which put it on the
``scan_out`` port path 199 ps ahead of the clock mean (``port_skew``). It now
stands just ahead of its nearest neighbour in the chain.

Stages
------

================  ===================  ===========
Stage             Database             Time
================  ===================  ===========
Scan chains       ``4_1_scan.odb``     0 min 38 s
Clock trees       ``4_2_cts.odb``      3 min 29 s
Shift hold        ``4_3_shift.odb``    0 min 36 s
Global route      ``5_1_grt.odb``      2 min 45 s
Detailed route    ``5_2_route.odb``    40 min 47 s
Final database    ``6_final.odb``      1 min 9 s
Picture, GDS      ``6_final.gds``      0 min 13 s
================  ===================  ===========

The scan chains come from the placement of the same commit, made in the run
before this one; this run started at the clock trees.

Clock trees
-----------

The tree builder works from each scan clock mux, with the muxes held beside
their ports and a root buffer beside each mux. SRAM clock pins and the
divider are taken off the core tree first. Each SRAM is driven by its own
buffer, hung on an ungated net of the core tree, moved up while late and
then delayed by small buffers. The cfg tree has ten delay buffers behind its
root. Scan chains are reordered leaf net by leaf net after the tree.

Arrivals with extracted wires, late at SS and early at FF (ps, from
``build/cec/reports/6_report_func_*.rpt``)::

   clock     corner sinks      count      min     mean      max     skew
   core_clk  SS     registers   9074    318.7    338.4    368.3     49.6
   core_clk  SS     srams         18    269.2    281.7    317.5     48.3
   core_clk  SS     divider        1    122.7    122.7    122.7      0.0
   bond_clk  SS     registers    267    403.9    408.3    443.9     40.0
   cfg_clk   SS     registers     80    352.3    353.1    354.2      1.9
   rd_clk    SS     registers    103    215.0    218.6    221.8      6.9
   core_clk  FF     registers   9074    167.3    179.4    195.1     27.8
   core_clk  FF     srams         18    143.2    148.8    160.8     17.5
   bond_clk  FF     registers    267    203.5    206.9    234.1     30.6
   cfg_clk   FF     registers     80    179.9    180.6    181.4      1.5

The SRAM pins are 21 to 69 ps ahead of the register mean at SS (56.7 on
average); the cfg mean lies 14.7 ps after the core mean. The bond registers
are 69.9 ps after the core mean, and their latest arrival, 443.9 ps, misses
the 420 ps limit: the divider's clock pin sits at 122.7 ps at the end of
130 um of wire, and the divider, its buffer, the bond mux and a three-level
tree add 286 ps behind it.

Results
-------

Sign-off figures, before (``route_trial.rst``) and after:

=================================  ========================  ========================
Figure                             First routed database     This run
=================================  ========================  ========================
Setup slack, func SS               +32.4 ps                  +41.1 ps
Hold slack, func                   -1.3 ps (FF, 5 paths)     -2.2 ps (SS, 1 path)
Hold slack, shift                  -94.9 ps (SS, 40 paths)   -11.1 ps (SS, 1 path)
Output hold, shift                 -23.5 ps (FF)             -9.5 ps (FF, 134 ports)
Clock-pin slew at TT               159 ps (divider)          93.9 ps (one bond flop)
Slew pins over the limit at FF     13                        0
Router markers (M4 spacing)        8                         8
Cell area (fill, decap, taps out)  6,603.9 um2               6,685.0 um2
=================================  ========================  ========================

From ``build/cec/reports/6_report_MODE_CORNER.rpt``, in ps:

======  ======  =========  =========  ========  ========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
======  ======  =========  =========  ========  ========
func    SS      +41.1      0          -2.2      -2.2
func    FF      +251.3     0          +3.1      0
shift   SS      +1,888.0   0          +2.6      0
shift   FF      +1,937.8   0          -5.5      -133.2
======  ======  =========  =========  ========  ========

Hold buffers are 5,153 cells of 375.7 um2, 5.62% of 6,684.9 um2 of standard
cells (4,487 from the tree stage, 483 from the shift stage, 194 at global
route). SLVT cells are 233 of 41,371 (0.56%). Global routing ended with no
overflow at 14.5% usage; the routed wires are 290,220 um long with 387,661
vias. Power at TT on the workload is 119.1 mW and the static drop passes.
The picture is ``runs/routed_layout.png``.

What failed or went unchecked
-----------------------------

- Eight M4 spacing markers stay at the ``rd_out[0]`` pins of the upper
  macros of every lane, 0.048 um above the M4 obstruction of the macro
  stacked below it, where wide metal needs 0.072 um. The router cannot
  reach those pins cleanly; a gap of one row between stacked macros in
  ``flow/floorplan.tcl`` would clear them.
- The last hold misses (scan input 9 into a row-buffer flop, 1 path, -11.1
  ps in shift at SS; mask and tag outputs in shift at FF, -9.5 ps) lost 10 to
  20 ps between placement estimates and extracted wires. An ECO stage on the
  routed database was tried and stopped at ``global_route -end_incremental``
  (``GRT-0116``, after ``GRT-0304`` on guides it could not restore in a fresh
  session), so it is not part of the flow. A shift-stage hold margin of 20 ps
  instead of 10 took 3,247 hold buffers at that stage (483 at 10 ps) and was
  dropped before routing.
- One bond register's clock pin (``u_bond.u_clkdiv.mask_valid``) sees 93.9 ps
  of slew at TT: it lies 20 ps of wire from its leaf buffer. Buffering such
  pins beside the pin added 50 to 70 ps to them and raised the bond skew to
  78 ps in the tree stage's estimates, and was dropped.
- Insertion delay misses its limits at SS: core_clk 368.3 ps (limit 350),
  bond_clk 443.9 ps (limit 420).
- The trunk rule doubles spacing only: the kit's width tables allow M5 to M7
  wires of one or five times the minimum width, so no double width exists.
- With both corners in one session the flow sees the bond clock's slow
  latency up to the divider at the fast corner too. The global-route report's
  -44.8 ps FF hold (a scan input into the bond chain) is that artifact; one
  corner at a time the same path passes. Repair at the tree stage also buffers
  the core-to-bond paths for it.
- Not run on this database: drc, lvs and the logic groups.
