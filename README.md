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

Not signed off. The figures below come from commit `HEAD` of this file's last update and the runs named in each
row; `runs/` holds the run records.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| throughput | one group per 48 core cycles | 48 cycles | bench `+test=workload`, `FIGURE group_cycles` |
| latency, strobe to first beat | 12 core cycles or less | 10 cycles (7 to 10 over the divider phases) | bench `+test=workload`, `FIGURE strobe_latency_cycles` |
| core_clk setup at SS, placed | within 5% of the period | see `runs/` | `make place` |
| starting utilization | 56% | 56.0% | `make floorplan` |
| outline | 1.2:1, wider than tall | 1.2:1 | `make floorplan` |
| insertion delay, skew, offsets | 350 / 420 ps, 80 ps, 150 ps | not yet measured on a routed design | |
| hold buffers, SLVT | 10% of cell area, 25% of instances | not yet measured on a routed design | |
| IR drop, DRC, LVS | 3% per rail, clean | not yet run | |

### Closed
- Specification, interface and review table (`doc/`).
- RTL of every unit, with the project's own macro models (`rtl/`, `models/`).
- Bench and reference model written from the specification (`tb/`); throughput and latency goals met.
- Constraints for both modes (`constraints/`); flow through placement with a floorplan built from the data flow.
- Four-state reset check on the synthesized netlist (`make xprop-check`).

### Open
Every open item stands in `signoff/pending` with its reason.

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
