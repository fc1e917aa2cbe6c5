# Anchorage-CEC

Anchorage-CEC (`cec`) is the per-pixel coded exposure controller of one column slice of a stacked image sensor.
It stores a dictionary of 64-bit column patterns and a table of row recipes, decodes one four-row group of mask
bits every 48 core cycles (rotate and scramble per 64-bit word), sends each group to the pixel die on a 256-bit
bus with a forwarded clock, and stamps every row that it sends with a 64-bit tag on an asynchronous stream. It is
implemented on ASAP7 at 1.0 GHz as one flat level with 18 SRAM macros, from SystemVerilog RTL to GDS with
OpenROAD and Yosys.

![layout: SRAM macros in grey, placed cells in blue, spare cells in red, the six spares used by release 1.2 ringed in green with the nets it changed in magenta, lane band, north bond band and south region](runs/layout.png)

The specification is in `doc/plan.rst` (implementation, clocks and clock trees, resets, floorplan) and
`doc/interface.rst` (ports, records, registers and every case where requests meet); `doc/design_review.rst` lists
the review findings and what covers each; `doc/integration.rst` is for the chip top, with the hand-off views.
The routed layout is `runs/routed_layout.png`.

## Status

Release 1.2 is signed off: one `make signoff` from a new clone of commit `7cb6017`, with an empty build folder and
the locked limits beside the clone, rebuilt release 1.1's database from its own commit (its DEF equal to the
release 1.1 run's byte for byte), applied the metal-only change on six of its spare cells, and gave `SIGNOFF PASS`
for level `cec` (29 checks passed, `lock` and `frozen` included; antenna, rebuilt, levels and faults not
applicable, and record too, since the run renewed `runs/signoff.csv` with `--record`), `OWN CHECKS PASS` (with the mask comparison against the base and the `TAG_DROPS` unit bench) and the
hand-off views with their read-back checks, the LEF comparison with release 1.1's and the self-test, in 141
min on 8 threads (`runs/release_1_2.rst`). On the same build, `signoff run --release` then gave `SIGNOFF PASS`
with 30 checks passed (record included) and `make own-checks-selftest` passed. The figures below come from that
run. `signoff/pending` is empty.
Paths through the SRAMs rest on the kit's typical-only macro view, so their slacks, the power and the IR drop are
estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput | one group per 48 core cycles | 48 cycles | bench `+test=workload`, `FIGURE group_cycles` |
| latency, strobe to first beat | 12 core cycles or less | 10 cycles (7 to 10 over the divider phases) | same, `FIGURE strobe_latency_cycles` |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% lines and branches; 29/30 and 19/20 | `make signoff` (coverage, mutants) |
| setup, 5% OCV | met at SS in both modes | func +24.6 ps at SS (TT +174.1, FF +251.2); shift +1,862.1 ps at SS | `make signoff` (slack) |
| hold | met at SS and FF (and TT) in both modes | worst +3.6 ps (shift SS); func FF +3.8, SS +13.1, TT +8.2; shift FF +5.1, TT +8.8 | same |
| insertion delay | core_clk 350 ps, bond_clk 420 ps | 302.0 ps, 389.2 ps at SS (latest register; FF: 205.8, 240.6) | `make clock-report` on the final database |
| skew per domain | 80 ps | core 41.9, bond 5.5, cfg 3.8, rd 7.1 ps at SS | same |
| scheduled offsets | 150 ps each, listed with their paths | SRAMs 28.8 to 71.3 ps early, divider 106.0 ps early, mask_clk register 122.5 ps late at SS | same, offset table |
| mask bus launch skew | 60 ps | 13.0 ps at the ports, 19.5 ps at the register outputs, 26.0 ps at the clock pins (SS) | same, mask bus table |
| hold buffers | 10% of standard-cell area | 2.49% (2,252 cells, 164.2 um2) | `make cell-shares` |
| SLVT | 25% of instances | 5.36% (2,128 of 39,677) | same |
| starting utilization, outline | 56%, 1.2:1 | 56.00%; core 194.99 x 162.54 um, die 199.314 x 166.860 um | same; `signoff` goals |
| static IR drop | 3% per rail | VDD 1.42%, VSS 1.13% (estimate: macro power from the requirements) | `make signoff` (ir) |
| DRC, LVS | no class beyond a stock block's; clean | pass; pass | same |
| routing | M1 to M7 | M2 to M7 signals, M5 to M7 clocks, 0 router markers | same (routing) |
| spare cells | about 1 to 2% of placed cells, in groups by region | 608 (1.53%): 38 groups of 14 LVT cells and 2 ties; largest distance to a group 30.4, 25.8, 26.9 um (south, north, lane band; plan 31, 27, 28 um); 6 used by release 1.2 (group `south_09`), 602 unused | `make spare-check` |
| metal-only change (release 1.2) | base layers, placement, clock tree, ports, pins and outline of release 1.1 | 0 cells added, removed, resized or moved; 14 nets rerouted; every mask under V1 equal to release 1.1's, M1 apart from 16 landings of V1 cuts that differ (0.0031 um2); LEF equal to release 1.1's | `make signoff` (frozen); `make mask-compare`; hand-off |
| `TAG_DROPS` counts groups | one count per group with dropped tags | `test=groupdrops` passes (fails on release 1.1's RTL), unit bench passes; `equiv` of the layout with the new RTL's netlist passes | `make signoff` (bench, gatesim, equiv, rtl); `make group-drops` |

### RTL freeze
The RTL was frozen at commit `f544cba`; every later change to it needs a reason from a report, a review or a
failing test. Release 1.2 changes it once, in commit `1043247`: `TAG_DROPS` counts groups that lost tags, since the
system's firmware re-requests every such group and compares the count with `GROUPS_SENT`, which a count of tags
cannot serve (`doc/interface.rst`, Tags). The outline at freeze, from 56% utilization at 1.2:1 with that netlist: core
194.994 x 162.540 um (31,694.3 um2), die 199.314 x 166.860 um (33,257.5 um2) with a 2.16 um margin. The locked
limits hold the die area to that outline.

## Releases

| Release | Commit | Clean run that signed it off | What changed |
|---|---|---|---|
| 1.0 | `31e31fe` (flow of `b49d5bd`) | `make signoff` of `b49d5bd`, 104 min: `SIGNOFF PASS` (28 passed, lock not applicable in the clone; 29 with lock in the checkout of `806c9fd`), own checks and hand-off pass (`runs/clean_runs.rst`) | first release: the whole design to GDS, hand-off views with late timing models |
| 1.1 | `091a342`; the commits after it change documents, run records and the small picture's drawing only | `make signoff` of `091a342`, 96 min: `SIGNOFF PASS` (29 passed, lock included), own checks with the spare check, hand-off and self-tests pass (`runs/release_1_1.rst`) | 608 spare cells in 38 groups for metal-only changes; early timing models beside the late ones; the forwarded clock aligned from measured delays (launch skew 37.6 to 13.0 ps); shift hold margin 10 to 6 ps; slew passes and side-path delays in the ECO; the mask_clk register kept off scan chain ends |
| 1.2 | `7cb6017`; the commits after it change documents and run records only | `make signoff` of `7cb6017`, 141 min: the release 1.1 base rebuilt from `091a342` (DEF equal to its run's), the metal-only ECO stage, `SIGNOFF PASS` (29 passed, lock and frozen included), own checks, hand-off and self-tests pass (`runs/release_1_2.rst`) | `TAG_DROPS` counts groups with dropped tags, in the RTL and, on release 1.1's base layers, with six spare cells connected in metal (`eco/group_drops.eco`) |

Each release is built from its own commit. To reproduce one:

```
git clone <this repository> cec && cd cec && git checkout <commit>
ln -s /path/to/an/empty/cache/folder build      # or let make create build/
make signoff THREADS=8 SIGNOFF_JOBS=8
```

The run rebuilds every stage from the committed files, runs the sign-off command, the own checks on sign-off's
parasitics and the hand-off, and ends with a non-zero status if any of them fails. From release 1.2 on, it first
builds release 1.1's database from commit `091a342` with that commit's own flow (`make base`, which needs the
clone's history), then the synthesis of the current RTL and the metal-only ECO stage. The hand-off views are
then in `build/metal_eco/handoff/` (`doc/integration.rst`, Views); for releases 1.0 and 1.1 they are in
`build/cec/handoff/`. With the
locked limits beside the clone where `signoff lock` looks for them, `lock` is judged too.

### Closed
- Specification, interface and five review rounds (`doc/`), the fourth on the spare cells, the fifth on the
  metal-only change of release 1.2 (four findings, each fixed).
- Release 1.2's change: `TAG_DROPS` counts groups with dropped tags, with every case where requests meet on the
  counter in `doc/interface.rst`, a bench run `test=groupdrops` that fails on release 1.1's RTL, a unit bench for
  the saturation and the drop on the next swap (`make group-drops`), and the mutants of the changed logic caught
  (`runs/group_drops_bench.rst`).
- Metal-only ECO stage (`flow/spare_eco.tcl`, `make spare-eco`): reads the patch `eco/group_drops.eco`, takes the
  named spares off their ties, connects them, checks that no cell changed, and reroutes the changed nets on M2 to
  M7; sign-off judges it with `[frozen]` against release 1.1's database, which `make base` rebuilds from its own
  commit. The used flip-flops stay out of scan; the cost in test is in `doc/plan.rst` (Scan of used spares).
- Cause of release 1.1's core skew and hold-buffer rise found (`doc/plan.rst`, Spare cells, Cost;
  `runs/skew_cause.rst`): the spare flip-flops on the core tree shift three hand-set tree steps by one step each
  (about 460 of the 646 added hold buffers), the new placement the rest; 7.5 ps of the 8.8 ps skew rise is one
  register that the tree builder left on a branch net. A release that may change the base layers would build the
  tree without the spare flops and hang them afterwards.
- RTL of every unit at full size (`COLS = 640`), with the project's own macro models (`rtl/`, `models/`).
- Bench and reference model written from the specification (`tb/`); coverage and mutant bars met.
- Constraints for both modes (`constraints/`).
- Flow from synthesis to GDS with spare cells, scan chains, designed clock trees, a scripted ECO stage on the
  routed database (mask bus isolation, forwarded clock alignment, slew passes, hold in both modes at SS and FF),
  one-corner timing reports of the clock tree, hold and global route stages, and the hand-off views.
- Spare cells (`doc/plan.rst`, Spare cells): 38 groups of 14 LVT cells (inverters, a buffer, NAND2, NOR2, XOR2,
  XNOR2, AO22, AOI22, OAI22 and two scan flip-flops on the core clock tree) with two tie cells each, placed and
  fixed ahead of global placement, inputs tied, outputs open, named `spare_<region>_<group>_<type>_<index>`;
  checked by `make spare-check` against `flow/spare_plan.tcl`, with a self-test.
- Hand-off (`make handoff`): GDS, LEF, netlist, SPEF, SDC for both modes, nominal late and early timing models for
  both modes at SS, TT and FF with an arc to every timed port, each compared with nominal flat timing within 1 ps,
  alone and read as a pair, and seen to fail on damaged copies (`make handoff-selftest`), and copies of the offset
  table and the hold-buffer share report.
- The own checks (`make own-checks`): clock report with insertion, skew, offset table and mask bus launch skew;
  hold-buffer and SLVT shares; spare cells, with the patch's used spares; scan flush through all 16 chains, with
  the patch's flops outside them; four-state reset check; tag FIFO resets with late synchronizers; the
  `TAG_DROPS` unit bench; the mask comparison with the base. Each is seen to fail on a damaged copy
  (`make own-checks-selftest`).

### Open and known weaknesses
- SRAM clock offsets: 28.8 to 71.3 ps early at SS. Three pins are under the plan's 55 to 80 ps window
  (`u_schedule.u_sch1` 28.8 ps, the two lane 0 recipe banks 40.9 ps), and hold into `u_sch1` at FF is 5.7 ps, the
  smallest of the macros (release 1.0: 26.0 ps at worst). Sign-off's hold check passes. Release 1.2 changes metal
  alone and cannot move the clock tree, so this stays open on the release 1.1 base; the tree built without the
  spare flip-flops brought all three back into the window (`runs/skew_cause.rst`, experiment 1).
- The core tree's skew is 41.9 ps at SS (limit 80; release 1.0: 33.1 ps), and the functional hold stages inserted
  1,998 hold buffers against 1,352 on release 1.0; the share is 2.49% against 2.29%. The cause is found (Closed),
  and the fix needs new base layers.
- The change's layers: the requested form of the metal-only change held M1 and every layer under it. Every layer
  under M1 is equal to release 1.1's, but the M1 mask differs by 16 landings of V1 cuts, each at most 18 x 11 nm
  beyond a cell's M1 pin (0.0031 um2 in all): the router reaches the spares' and the rerouted nets' pins through
  new V1 vias, and an ASAP7 pin is no longer than the via's landing. The sign-off command counts a V1 via as a
  change of M1 too (a trial with M1 in `[frozen] layers` failed on these 16 landings), and its `layers` key names
  the layers to hold, so `[frozen]` holds no layer and `make mask-compare` holds M1 and everything under it,
  landings apart.
- Scan: the two used flip-flops are outside the chains, and the functional flops are 9,525 of 9,527 in scan. A
  test with one capture cycle cannot set `group_drop`, so 48 stuck-at faults on the change's cells and 149 in the
  error counter's next-state logic need a sequential test, and 10 on tied pins none can detect (`doc/plan.rst`,
  Scan of used spares); no pattern generator is run.
- `TAG_DROPS` semantics the firmware must allow for (`doc/interface.rst`): tags emptied from the FIFO by an `rd`
  reset are counted nowhere, as in release 1.1, so a group whose four tags were all in the FIFO is lost without a
  count; and `TAG_DROPS` can exceed `GROUPS_SENT` by one when `COUNT_CLEAR` lands between a group's swap and its
  count.
- Reach of the next change: after release 1.2, the nearest unused AO22, AOI22 or spare flip-flop of the south
  region lies up to 42.4 um from a cell (against 30.4 um to any group), reported by the spare check and not judged.
- The shift-mode hold stage's margin is 6 ps, set from the estimate error measured on release 1.0 (5.6 ps on 1%
  of the register paths within 15 ps at FF). Paths from input ports come out 13 to 20 ps below the stage's
  estimate at SS, because their budgets count from a reference register that the SDC picks before routing; the
  routed ECO repairs them (`runs/release_1_1.rst`).
- The spare flip-flops' clock power is not measured apart from the design's; sign-off's power is 0.17 mW above
  release 1.0's, all changes of the layout included.
- Two mutants of the tag FIFO's reset handshake survive: 0 (`read_release` without `!write_ack_synced`) and 110
  (`read_ack` without its pointer term). No behaviour that `doc/interface.rst` specifies tells either from the
  design. The write side clears its pointer no later than the core edge at which its reset request falls, and
  both cross through identical two-stage synchronizers, so the read side sees the pointer at 0 no later than it
  sees the request fall, and the pointer term of `read_ack` is 1 in no reachable state. When the read side
  leaves its hold early, as in mutant 0, the write side is still held with its pointer at 0 and the FIFO is
  empty; only the `rd_clk` cycle in which the first tag after an `rst_rd_n` handshake reaches `tag_valid` moves,
  and the interface leaves that cycle free. The sign-off runs cannot make one synchronizer late: they simulate
  the RTL's `cec_sync` even with a `[sim]` model of that name, and the mutant runs simulate one flattened
  netlist. `make sync-lag` (`tests/sync_lag/`) therefore runs `test=resets` outside sign-off with every set of
  the six FIFO synchronizers one cycle late (63 runs), the lag that a two-stage synchronizer can add; the design
  passes, and copies with either mutant's change also pass at one and two cycles and fail only at three.
- The timing models are nominal, and the top applies its own derates and uncertainty to them. Each corner and
  mode has a late model and an early one (`cec_SS.lib` and `cec_SS_early.lib`), which the top reads with
  `read_liberty -max` and `-min`; a late model read alone would overstate hold slack at the top by the gap between
  them. Read as a pair, the models give the mask bus a few ps less slack than flat timing (8.3 to 14.5 ps of setup and 1.4 to 2.8 ps of hold on the
  release 1.1 and 1.2 runs), the clock reconvergence pessimism that a model cannot carry, and both give each input pin its largest
  capacitance, at most 0.15 fF above the smallest (`doc/integration.rst`, Timing models).
- A flow session with both corners loaded leaves the paths of `bond_clk` and `mask_clk` out, because OpenSTA then
  gives a generated clock one source latency over both corners (`doc/plan.rst`, Clock trees); those paths are
  timed in the one-corner sessions and stage reports.

## Use

Tools: the sign-off command `signoff` (the project's sign-off; configured in `signoff/cec.toml` with the limits in
`signoff/cec.limits.toml`, a copy of the locked file), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, and
the ORFS ASAP7 platform files under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through placement, the floorplan check, `signoff --early` on the placed database, the four-state reset check and the `TAG_DROPS` unit bench |
| `make base` | release 1.1's database, built by its own flow from commit `091a342` in `build/base_1_1/` at 8 threads; stops unless its DEF equals the release 1.1 run's (needs the repository's history) |
| `make spare-eco` | the metal-only ECO stage: the patch `eco/group_drops.eco` on the base database, in `build/metal_eco/` |
| `make place`, `make gds`, `make final` | the full flow of the current RTL in `build/cec/` (synthesis to GDS); CI runs it through placement, and `make signoff` takes only its synthesized netlist, for `equiv` |
| `make handoff` | the views for the chip top in `build/metal_eco/handoff/`, each read back, the LEF compared with the base's, and the nominal late and early timing models compared with nominal flat timing, alone and as a pair, within 1 ps per arc |
| `make signoff` | the base, the synthesis of the current RTL, the ECO stage and the GDS where out of date, the whole sign-off run, the own checks on its parasitics, the hand-off views and their self-test |
| `make own-checks` | clock report, hold-buffer and SLVT shares, spare cells, scan flush, four-state check, tag FIFO resets with late synchronizers, `TAG_DROPS` unit bench, mask comparison with the base |
| `make own-checks-selftest`, `make handoff-selftest` | each own check and the model comparison on a damaged copy, which must fail |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. A stage is redone
when the content of its inputs changes, so a later `make signoff` in the same folder reruns only what changed.
