# Anchorage-CEC

Anchorage-CEC (`cec`) is the per-pixel coded exposure controller of one column slice of a stacked image sensor.
It stores a dictionary of 64-bit column patterns and a table of row recipes, decodes one four-row group of mask
bits every 48 core cycles (rotate and scramble per 64-bit word), sends each group to the pixel die on a 256-bit
bus with a forwarded clock, and stamps every row that it sends with a 64-bit tag on an asynchronous stream. It is
implemented on ASAP7 at 1.0 GHz as one flat level with 18 SRAM macros, from SystemVerilog RTL to GDS with
OpenROAD and Yosys.

![routed layout](runs/routed_layout.png)

The specification is in `doc/plan.rst` (implementation, clocks and clock trees, resets, floorplan) and
`doc/interface.rst` (ports, records, registers and every case where requests meet); `doc/design_review.rst` lists
the review findings and what covers each; `doc/integration.rst` is for the chip top, with the hand-off views.

## Status

Signed off: `make signoff` on the committed flow gave `SIGNOFF PASS` for level `cec` and `OWN CHECKS PASS`
(`runs/third_pass.rst`; the figures below come from that run, on the flow of commit `44b6f8e`, which later
commits change only in documents; `runs/signoff.csv` holds its figures). `signoff/pending` is empty. The database was built stage by stage, each stage keyed on the content of its inputs;
`make signoff` has not yet been run in one go from a clean checkout. Paths through the SRAMs rest on the kit's typical-only macro view, so
their slacks, the power and the IR drop are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput | one group per 48 core cycles | 48 cycles | bench `+test=workload`, `FIGURE group_cycles` |
| latency, strobe to first beat | 12 core cycles or less | 10 cycles (7 to 10 over the divider phases) | same, `FIGURE strobe_latency_cycles` |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% lines and branches; 29/30 and 19/20 | `make signoff` (coverage, mutants) |
| setup, 5% OCV | met at SS in both modes | func +28.3 ps at SS; shift +1,861.7 ps at SS | `make signoff` (slack) |
| hold | met at SS and FF (and TT) in both modes | worst +4.0 ps (func FF); shift +5.0 ps (FF) | same |
| insertion delay | core_clk 350 ps, bond_clk 420 ps | 290.0 ps, 363.6 ps at SS (FF: 202.7, 227.0) | `make clock-report` on the final database |
| skew per domain | 80 ps | core 28.3, bond 6.8, cfg 4.3, rd 9.6 ps at SS | same |
| scheduled offsets | 150 ps each, listed with their paths | SRAMs 11 to 62 ps early, divider 113 ps early, mask_clk register 108 ps late at SS | same, offset table |
| mask bus launch skew | 60 ps | 20.4 ps at the ports, 25.7 ps at the clock pins (SS) | same, mask bus table |
| hold buffers | 10% of standard-cell area | 2.25% (2,005 cells, 146.2 um2) | `make cell-shares` |
| SLVT | 25% of instances | 5.47% (2,122 of 38,793) | same |
| starting utilization, outline | 56%, 1.2:1 | 56.00%; core 194.99 x 162.54 um | same; `build/cec/logs/2_floorplan.log` |
| static IR drop | 3% per rail | VDD 0.85%, VSS 0.75% (estimate: macro power from the requirements) | `make signoff` (ir) |
| DRC, LVS | no class beyond a stock block's; clean | pass; pass | same |
| routing | M1 to M7 | M2 to M7 signals, M5 to M7 clocks, 0 router markers | `runs/third_pass.rst` |

### RTL freeze
The RTL is frozen at commit `f544cba`, the last change to `rtl/`; every later change to it needs a reason from a
report, a review or a failing test. The outline at freeze, from 56% utilization at 1.2:1 with that netlist: core
194.994 x 162.540 um (31,694.3 um2), die 199.314 x 166.860 um (33,257.5 um2) with a 2.16 um margin.

### Closed
- Specification, interface and three review rounds (`doc/`).
- RTL of every unit at full size (`COLS = 640`), with the project's own macro models (`rtl/`, `models/`).
- Bench and reference model written from the specification (`tb/`); coverage and mutant bars met.
- Constraints for both modes (`constraints/`).
- Flow from synthesis to GDS with scan chains, designed clock trees, a scripted ECO stage on the routed
  database, and the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, SDC, Liberty at SS, TT and FF).
- The own checks (`make own-checks`): clock report with insertion, skew, offset table and mask bus launch skew;
  hold-buffer and SLVT shares; scan flush through all 16 chains; four-state reset check. Each is seen to fail on a
  damaged copy (`make own-checks-selftest`).

### Open and known weaknesses
- The SRAM clock pins are 11 to 62 ps ahead of the core register mean at SS, not the planned 60 to 80 ps; the
  limit of 150 ps holds and every path into and out of the macros meets timing, with at least 5.2 ps of hold at
  FF at the macro inputs.
- The Liberty timing models have no arcs to `mask_data`, `mask_grp` and `scan_out[13]`, which the internal
  `bond_clk` launches (`doc/integration.rst`, Views).
- Two mutants in the tag FIFO's reset handshake survive; the bench cannot reach them, because the request and
  the pointer cross through synchronizers of equal latency.
- Shift-mode hold repair before routing does not see the registers behind clock gates (OpenSTA passes no edge
  through a gate whose test enable is held at 1); the ECO stage times them with Liberty copies that leave out the
  gate's clock-arc condition, as sign-off does.
- Inserting a delay buffer ahead of a clock pin is written out in `flow/cts.tcl`, `flow/shift_hold.tcl` and
  `flow/eco_bus.tcl`, and the two layout picture scripts share their rendering; one procedure each is the next
  clean-up, which changes the stage keys and so needs a full rerun.
- Each stage with both corners loaded gives `bond_clk` the slow corner's latency up to its divider at the fast
  corner, so the flow's own reports at global route show false fast-corner hold misses into the bond registers;
  the hold stages and the ECO stage load one corner where it matters.

## Use

Tools: the sign-off command `signoff` (the project's sign-off; configured in `signoff/cec.toml` with the limits in
`signoff/cec.limits.toml`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform files
under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through placement, the floorplan check, `signoff --early` on the placed database, and the four-state reset check |
| `make place` | synthesis, floorplan, power grid and placement (`build/cec/`) |
| `make gds` | scan, clock trees, hold, routing, the ECO stage, the final database and the GDS |
| `make handoff` | the views for the chip top in `build/cec/handoff/`, each read back |
| `make signoff` | the flow where it is out of date, the whole sign-off run, the own checks on its parasitics and the hand-off views; from a clean checkout about two hours on 8 threads (an estimate from the stage times in `runs/`) |
| `make own-checks` | clock report, hold-buffer and SLVT shares, scan flush, four-state check |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
