# Anchorage-CEC

Anchorage-CEC (`cec`) is the per-pixel coded exposure controller of one column slice of a stacked image sensor.
It stores a dictionary of 64-bit column patterns and a table of row recipes, decodes one four-row group of mask
bits every 48 core cycles (rotate and scramble per 64-bit word), sends each group to the pixel die on a 256-bit
bus with a forwarded clock, and stamps every row that it sends with a 64-bit tag on an asynchronous stream. It is
implemented on ASAP7 at 1.0 GHz as one flat level with 18 SRAM macros, from SystemVerilog RTL to GDS with
OpenROAD and Yosys.

![layout: SRAM macros in grey, placed cells in blue, lane band, north bond band and south region](runs/layout.png)

The specification is in `doc/plan.rst` (implementation, clocks and clock trees, resets, floorplan) and
`doc/interface.rst` (ports, records, registers and every case where requests meet); `doc/design_review.rst` lists
the review findings and what covers each; `doc/integration.rst` is for the chip top, with the hand-off views.
The routed layout is `runs/routed_layout.png`.

## Status

Signed off: one `make signoff` from a new clone with an empty build folder, on commit `b49d5bd`, gave
`SIGNOFF PASS` for level `cec` (28 checks passed; lock, frozen, antenna, rebuilt, levels and faults not
applicable, lock only because a clone outside the project's folder has no locked files beside it; it passes in
the checkout), `OWN CHECKS PASS`, and the hand-off views with their read-back checks and self-test, in
104 min on 8 threads (`runs/clean_runs.rst`). `signoff run signoff/cec.toml --release` in the checkout of commit
`806c9fd` on that run's build gave `SIGNOFF PASS` with 29 checks passed, lock included. The figures below come from that run. `signoff/pending` is
empty. Paths through the SRAMs rest on the kit's typical-only macro view, so their slacks, the power and the IR
drop are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput | one group per 48 core cycles | 48 cycles | bench `+test=workload`, `FIGURE group_cycles` |
| latency, strobe to first beat | 12 core cycles or less | 10 cycles (7 to 10 over the divider phases) | same, `FIGURE strobe_latency_cycles` |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% lines and branches; 29/30 and 19/20 | `make signoff` (coverage, mutants) |
| setup, 5% OCV | met at SS in both modes | func +24.7 ps at SS (TT +171.0, FF +248.0); shift +1,863.7 ps at SS | `make signoff` (slack) |
| hold | met at SS and FF (and TT) in both modes | worst +2.9 ps (func FF); func SS +5.4, TT +7.2; shift +5.1 ps (FF), +8.1 (SS), +7.8 (TT) | same |
| insertion delay | core_clk 350 ps, bond_clk 420 ps | 299.4 ps, 364.9 ps at SS (latest register; FF: 207.3, 227.9) | `make clock-report` on the final database |
| skew per domain | 80 ps | core 33.1, bond 8.0, cfg 4.3, rd 9.9 ps at SS | same |
| scheduled offsets | 150 ps each, listed with their paths | SRAMs 58.4 to 70.1 ps early, divider 124.1 ps early, mask_clk register 116.5 ps late at SS; cfg tree mean 7.3 ps after the core mean | same, offset table |
| mask bus launch skew | 60 ps | 37.6 ps at the ports, 44.4 ps at the clock pins (SS) | same, mask bus table |
| hold buffers | 10% of standard-cell area | 2.29% (2,038 cells, 148.6 um2) | `make cell-shares` |
| SLVT | 25% of instances | 5.53% (2,148 of 38,845) | same |
| starting utilization, outline | 56%, 1.2:1 | 56.00%; core 194.99 x 162.54 um, die 199.314 x 166.860 um | same; `signoff` goals |
| static IR drop | 3% per rail | VDD 1.13%, VSS 0.76% (estimate: macro power from the requirements) | `make signoff` (ir) |
| DRC, LVS | no class beyond a stock block's; clean | pass; pass | same |
| routing | M1 to M7 | M2 to M7 signals, M5 to M7 clocks, 0 router markers | same (routing) |

### RTL freeze
The RTL is frozen at commit `f544cba`, the last change to `rtl/`; every later change to it needs a reason from a
report, a review or a failing test. The outline at freeze, from 56% utilization at 1.2:1 with that netlist: core
194.994 x 162.540 um (31,694.3 um2), die 199.314 x 166.860 um (33,257.5 um2) with a 2.16 um margin. The locked
limits hold the die area to that outline.

## Release 1.0

Release 1.0 is the commit that carries this README (tagged `v1.0`). Its flow, constraints, RTL and tests are
those of commit `b49d5bd`, the clean sign-off run above; the commits after it change documents and run records
only. To reproduce it:

```
git clone <this repository> cec && cd cec
ln -s /path/to/an/empty/cache/folder build      # or let make create build/
make signoff THREADS=8 SIGNOFF_JOBS=8
```

The run rebuilds every stage from the committed files (synthesis to GDS, the ECO stage included), runs the
sign-off command, the own checks on sign-off's parasitics and the hand-off, and ends with a non-zero status if
any of them fails. The hand-off views are then in `build/cec/handoff/` (`doc/integration.rst`, Views).

### Closed
- Specification, interface and three review rounds (`doc/`).
- RTL of every unit at full size (`COLS = 640`), with the project's own macro models (`rtl/`, `models/`).
- Bench and reference model written from the specification (`tb/`); coverage and mutant bars met.
- Constraints for both modes (`constraints/`).
- Flow from synthesis to GDS with scan chains, designed clock trees (the SRAM schedule built as planned, see
  below), a scripted ECO stage on the routed database, one-corner timing reports of the clock tree, hold and
  global route stages, and the hand-off views.
- Hand-off (`make handoff`): GDS, LEF, netlist, SPEF, SDC for both modes, functional and scan shift timing models
  at SS, TT and FF with an arc to every timed port (the mask bus and `mask_clk` related to `core_clk`), each
  compared with flat timing within 1 ps and seen to fail on a damaged copy (`make handoff-selftest`), and copies of
  the offset table and the hold-buffer share report.
- The own checks (`make own-checks`): clock report with insertion, skew, offset table and mask bus launch skew;
  hold-buffer and SLVT shares; scan flush through all 16 chains; four-state reset check; tag FIFO resets with late
  synchronizers. Each is seen to fail on a damaged copy (`make own-checks-selftest`).

### Open and known weaknesses
- Two of the 18 SRAM clock pins came out 0.5 and 1.6 ps short of the planned 60 ps offset (58.4 to 70.1 ps at
  SS); the plan's window is now 55 to 80 ps, aimed at 70 ps, with the reason and the slacks in `doc/plan.rst`
  (Clock trees). The worst hold into the macros at FF is 26.0 ps, against 5.2 ps on the third pass.
- The mask bus alignment in the ECO stage rounds the forwarded clock's lag to whole 16 ps buffers: at 24.7 ps it
  put in two, so `mask_clk` is the latest port and the launch skew is 37.6 ps (limit 60), against 20.0 ps on
  the run of `b017f18`, where one buffer went in for 22.6 ps.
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
  `read_liberty -max` and `-min`; their clock-to-output figures lie 6.7 to 114.8 ps apart, so a late model read
  alone would overstate hold slack at the top by up to that much. On a run of the hand-off on the release 1.0
  final database (commit `b49d5bd`'s clean run), every arc of each model, late and early, is within 0.01 ps of
  nominal flat timing. Read as a pair, the models give the mask bus 1.5 to 5.2 ps less slack than flat timing,
  the clock reconvergence pessimism that a model cannot carry, and both give each input pin its largest
  capacitance, at most 0.15 fF above the smallest (`doc/integration.rst`, Timing models).
- The shift-mode hold stage before routing now times the registers behind clock gates and pads them to its
  10 ps margin, so it inserts about 600 hold buffers where the routed ECO used to add a handful; the share stays
  at 2.29% of cell area.
- A flow session with both corners loaded leaves the paths of `bond_clk` and `mask_clk` out, because OpenSTA then
  gives a generated clock one source latency over both corners (`doc/plan.rst`, Clock trees); those paths are
  timed in the one-corner sessions and stage reports.

## Use

Tools: the sign-off command `signoff` (the project's sign-off; configured in `signoff/cec.toml` with the limits in
`signoff/cec.limits.toml`, a copy of the locked file), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, and
the ORFS ASAP7 platform files under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through placement, the floorplan check, `signoff --early` on the placed database, and the four-state reset check |
| `make place` | synthesis, floorplan, power grid and placement (`build/cec/`) |
| `make gds` | scan, clock trees, hold, routing, the ECO stage, the final database and the GDS |
| `make final` | the final database with the routed picture and the small layout picture |
| `make handoff` | the views for the chip top in `build/cec/handoff/`, each read back, and the nominal late and early timing models compared with nominal flat timing, alone and as a pair, within 1 ps per arc |
| `make signoff` | the flow where it is out of date, the whole sign-off run, the own checks on its parasitics, the hand-off views and their self-test; from a new clone 104 min on 8 threads |
| `make own-checks` | clock report, hold-buffer and SLVT shares, scan flush, four-state check, tag FIFO resets with late synchronizers |
| `make own-checks-selftest`, `make handoff-selftest` | each own check and the model comparison on a damaged copy, which must fail |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. A stage is redone
when the content of its inputs changes, so a later `make signoff` in the same folder reruns only what changed.
