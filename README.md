# Anchorage-CEC

Anchorage-CEC (`cec`) is the per-pixel coded exposure controller of one column slice of a stacked image sensor.
It stores a dictionary of 64-bit column patterns and a table of row recipes, decodes one four-row group of mask
bits every 48 core cycles (rotate and scramble per 64-bit word), sends each group to the pixel die on a 256-bit
bus with a forwarded clock, and stamps every row that it sends with a 64-bit tag on an asynchronous stream. It is
implemented on ASAP7 at 1.0 GHz as one flat level with 18 SRAM macros, from SystemVerilog RTL to GDS with
OpenROAD and Yosys.

![placed layout](runs/layout.png)

The specification is in `doc/plan.rst` (implementation, clocks, resets, floorplan) and `doc/interface.rst` (ports,
records, registers and every case where requests meet); `doc/design_review.rst` lists the review findings and
what covers each.

## Status

Not signed off. The block is placed and routed at full size (`COLS = 640`, 18 macros), but no whole sign-off
run has been made on a final database yet. Figures come from the runs named in each row (records in `runs/`);
the README was last brought up to date at the commit that changed it.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput | one group per 48 core cycles | 48 cycles | bench `+test=workload`, `FIGURE group_cycles` |
| latency, strobe to first beat | 12 core cycles or less | 10 cycles (7 to 10 over the divider phases) | bench `+test=workload`, `FIGURE strobe_latency_cycles` |
| coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 19/20 | `make verify` |
| starting utilization | 56% | 56.00% | `runs/placement_cols640.rst` |
| outline | 1.2:1, wider than tall | 194.99 x 162.54 um core | `runs/placement_cols640.rst` |
| setup at SS, placed (ideal clocks) | within 5% of the period | core_clk +91.3 ps; shift no miss | `runs/placement_cols640.rst` |
| setup at SS, routed | met | +41.1 ps (func), +1,888 ps (shift) | `runs/routed_gds.rst` |
| hold, routed and extracted | met | func -2.2 ps at SS; shift -11.1 ps at SS, outputs -9.5 ps at FF | `runs/routed_gds.rst` |
| core_clk / bond_clk insertion, extracted | 350 / 420 ps | 368.3 / 443.9 ps at SS | `runs/routed_gds.rst` |
| DRC markers from the router | none | 8 (M4 spacing at stacked macro pins) | `runs/routed_gds.rst` |
| hold at SS and FF, routed | met | func -1.3 ps at FF; shift -94.9 ps at SS (before shift hold repair) | `runs/route_trial.rst` |
| hold at global route, second pass | met | func -44.7 ps at FF; shift +9.7 ps | `runs/second_pass_grt.rst` |
| core_clk insertion | 350 ps or less | 408.6 ps at SS (global route) | `runs/second_pass_grt.rst` |
| bond_clk insertion | 420 ps or less | 485.5 ps at SS (global route) | same |
| skew per domain | 80 ps or less | core 52.3, bond 44.1, cfg 3.0, rd 9.7 ps at SS (global route) | same |
| SRAM clock offset | 150 ps or less | 64 ps early against the core register mean at SS | same |
| static IR drop | 3% per rail | 0.64% | `runs/route_trial.rst` |
| hold buffers, SLVT | 10% of cell area, 25% of instances | 4.91%, 0.45% after the tree (flow's count) | `runs/second_pass_grt.rst` |
| launch skew on the mask bus | 60 ps or less | not yet measured on the final database | |
| DRC, LVS | clean | not yet run | |

### Closed
- Specification, interface and review table (`doc/`), with both review rounds answered.
- RTL of every unit at full size, with the project's own macro models (`rtl/`, `models/`).
- Bench and reference model written from the specification (`tb/`): nine runs in about 4 s, throughput and latency
  goals met, coverage and mutant bars met.
- Constraints for both modes (`constraints/`); `signoff --early` passes on the placed database.
- Flow through placement with a floorplan built from the data flow; the floorplan check and the four-state reset
  check pass.

### Open
Every open item stands in `signoff/pending` with its reason. The second pass reached a routed, filled database and a GDS (`runs/routed_gds.rst`,
picture `runs/routed_layout.png`); DRC, LVS, gate-level simulation and equivalence have not been run on it. Open:
func hold at FF, the divider register's clock slew, a few FF slew and hold misses of a few ps, 8 router spacing markers at macro
pins, insertion delay over the limit on both trees, and the checks not yet run on a final database (DRC, LVS,
gate-level simulation, equivalence). Two mutants in the tag FIFO's reset handshake survive; the bench cannot
reach them because the request and the pointer cross through synchronizers of equal latency.

## Use

Tools: the sign-off command `signoff` (the project's sign-off; configured in `signoff/cec.toml` with the limits in
`signoff/cec.limits.toml`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform files
under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff`, the flow through placement, the floorplan check, `signoff --early` on the placed database, and the four-state reset check |
| `make place` | synthesis, floorplan, power grid and placement (`build/cec/`) |
| `make gds` | the rest of the flow to a routed database and GDS |
| `make signoff` | the whole sign-off run and the project's own checks on the routed design |
| `make own-checks` | clock report with the offset table and mask-bus launch skew, hold-buffer and SLVT shares, scan flush, four-state check |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.
