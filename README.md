# Anchorage-CEC

Anchorage-CEC (`cec`) is the per-pixel coded exposure controller of one column slice of a stacked image sensor.
It stores a dictionary of 64-bit column patterns and a table of row recipes, decodes one four-row group of mask
bits every 48 core cycles (rotate and scramble per 64-bit word), sends each group to the pixel die on a 256-bit
bus with a forwarded clock, and stamps every row that it sends with a 64-bit tag on an asynchronous stream. It is
implemented on ASAP7 as one flat level with 18 SRAM macros, from SystemVerilog RTL to GDS with OpenROAD and
Yosys. One database serves two grades: the 1,000 MHz grade (level `cec`, core clock 1.0 ns) and the 1,200 MHz
grade (level `cec_1200`, core clock 0.832 ns, about 32,500 subframes per second), each signed off with its own
constraints and handed off with its own SDCs and timing models.

![layout of release 2.2's run of 1a09384: SRAM macros in grey, placed cells in blue, spare cells in red, clock gates in orange with the 18 SRAM clock gates ringed, lane band, north bond band and south region](runs/layout_2_2.png)

The specification is in `doc/plan.rst` (implementation, clocks and clock trees, resets, floorplan) and
`doc/interface.rst` (ports, records, registers and every case where requests meet); `doc/design_review.rst` lists
the review findings and what covers each; `doc/integration.rst` is for the chip top, with the hand-off views.
The routed layout of release 2.2's run is `runs/routed_layout_2_2.png`, release 2.1's release run's
`runs/layout_2_1.png` and `runs/routed_layout_2_1.png`; release 2.0's run C pictures are
`runs/layout_2_0_run_c.png` and `runs/routed_layout_2_0_run_c.png`, release 1.2's `runs/layout.png` and
`runs/routed_layout.png`.

## Status

Release 2.3 (`4412f81`) changes only what `make signoff` prints. A clean run of `cf3a47f` was reported to fail
the hand-off; its failure lines were the hand-off self-test's provoked failures, which must occur, printed under
the real pair's name, and its status 2 came from the own clock report below. The self-test now keeps those lines
in its logs under the copies' own names, and `make signoff` ends with one verdict line for each part and the
rows of `signoff/pending` (`runs/release_2_3.rst`). A run of `cf3a47f` on this machine reproduced release 2.2's
sign-off figures (`runs/signoff.csv` unchanged) and passed every hand-off check; the hand-off and self-test of `4412f81` on that database pass with no
failure line on the console. A clean run of `4412f81` beside it (run B) gave `SIGNOFF PASS` at both levels and
the same clock report failure (409.8 ps), and had not ended at landing. Its layout differs slightly from run A's
from the clock tree stage on (listed under Open).

Release 2.2 mends five faults of release 2.1 at the ports and in the clock report (store writes lost at a core
reset, a runt `mask_clk` pulse after a second reset, `SUBFRAME` after enable, the SRAM wrappers' assertion at
scan entry, and the clock report's missing figures), settles the interface's open cases, and brings the mask bus
launch skew at the ports back within 60 ps. It is signed off by the sign-off command at both grades but not
closed: the own clock report fails `core_clk`'s insertion delay at the register of the forwarded `mask_clk`
(417.8 ps at SS against 350 ps), which stands in `signoff/pending`.

The release run (`runs/release_2_2.rst`) is one `make signoff` of commit `1a09384` from a new clone and an empty
build folder, 02:48:15 to 05:37:38 UTC on 2026-12-28: `SIGNOFF PASS` for `signoff/cec.toml` and `signoff/cec_1200.toml`, 28 checks passed at each level with the power
goals among them (76.2 mW at 1.0 GHz, goal 90; 91.0 mW at 1.2 GHz, goal 108). The own checks passed but for the
clock report at both levels:

```
clock_report                  func SS core_clk insertion at generator mask_clk$_DFF_P_/CLK 417.8 ps > 350 ps
```

The hand-off of both grades and its self-test passed; the run ended with status 2 (the own checks) after 2 h 49 min.
A run of the same commit beside it, in the build folder of a start of `df58504` that had been stopped in its ECO
stage (make kept that start's stages through detailed route, whose inputs are the same), gave the same ECO
lines, sign-off figures, own-check reports and final DEF. The mask bus launch skew at the ports is 20.4 ps at SS
(release 2.1: 71.0 ps). `runs/signoff.csv` holds the release run's figures for both levels. The own checks'
self-test passed in all 20 cases on the database of the run beside it (`runs/release_2_2.rst`), and CI's command
passed on `a9cd2c4`. The figures of release 2.1's release run are in `runs/release_2_1.rst`.

Paths through the SRAMs rest on the kit's typical-only macro view, so their slacks, the power and the IR drop are
estimates. Figures are from release 2.2's release run; release 2.1's release run in brackets.

| Target | Requirement | 1,000 MHz grade (`cec`) | 1,200 MHz grade (`cec_1200`) | Run |
|---|---|---|---|---|
| clocks as constrained | core 1.0 / 0.8333 ns or less | core 1.0, cfg 2.0, bond and mask 4.0, rd 2.5, scan 10 ns | core 0.832, cfg 1.664, bond and mask 3.328, rd 2.5, scan 8.32 ns | `constraints/`, `design*.json` |
| throughput | one group per 48 core cycles | 48 cycles | 48 cycles | bench `+test=workload`, `FIGURE group_cycles` |
| latency, strobe to first beat | 12 core cycles or less | 10 cycles (7 to 10 over the divider phases) | 10 cycles | same, `FIGURE strobe_latency_cycles` |
| coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 | 100% lines and branches; 28/30 and 20/20 | 100% lines and branches; 28/30 and 20/20 | `make signoff` (coverage, mutants) |
| power (workload, TT) | 90 mW at 1.0 GHz, 108 mW at 1.2 GHz (goals in `signoff/cec*.toml`) | 76.2 mW [76.1] | 91.0 mW [91.0] | `make signoff` (power, goals) |
| setup, 5% OCV | met at SS in both modes | func +186.5 ps at SS (TT +267.0, FF +295.5) [+202.3]; shift +1,878.9 ps | func +18.5 ps at SS (TT +99.0, FF +127.5) [+34.3]; shift +1,542.9 ps | `make signoff` (slack) |
| hold | met at SS and FF (and TT) in both modes; 2 ps or more | worst +4.1 ps (func and shift FF) [+3.7]; func SS +18.4, TT +9.9; shift SS +5.9, TT +4.2 | the same database and hold constraints: the same figures | same |
| insertion delay | core_clk 350 ps, bond_clk 420 ps, at every sink | FAIL: core_clk 417.8 ps at SS at the `mask_clk` register (registers 309.7 ps) [391.7; 305.8]; bond_clk 410.7 ps [379.5] | same database | `make clock-report-cec`, `-cec_1200` (`runs/clock_report_2_2_*.rst`) |
| skew per domain | 80 ps | core 55.3 [48.6], bond 7.0, cfg 2.2, rd 5.8 ps at SS | same database | same |
| scheduled offsets | 150 ps each, listed with their paths and slacks | SRAM pins 31.1 to 42.3 ps early at SS, all 18 inside the plan's 15 to 45 ps window, the nearest 2.7 ps from its edge [27.9 to 39.8]; divider 107.2 ps early, `mask_clk` register 132.9 ps late; cfg tree 3.8 ps; shift mode bond 12.0, rd 26.1, cfg 37.3 ps late; each with the worst setup and hold slack at SS and FF of the paths it serves | same offsets; into the macros +100.9 ps setup at SS (1.0 GHz: +268.9), hold +6.5 ps at FF [+7.2]; gate enables +61.1 ps setup at SS, hold +118.9 ps at FF | same, offset table |
| mask bus launch skew | 60 ps | 20.4 ps at the ports at SS (late), 17.4 (early) [71.0, FAIL]; 15.5 ps at the register outputs; FF 12.3 / 10.0 ps | same database | same, mask bus table |
| hold buffers | 10% of standard-cell area | 3.68% (3,326 cells, 242.5 um2) [3.76%] | same database | `make cell-shares` (`runs/cell_shares_2_2.rst`) |
| SLVT | 25% of instances | 5.09% (2,095 of 41,196) [5.48%] | same database | same |
| clock gates | counted | 18 SRAM clock gates (8 ICGx4DC, 6 ICGx5p33DC, 2 ICGx6p67DC, 2 ICGx8DC; 12.6 um2) and 60 register gates (ICGx1, 15.7 um2); 0.43% of cell area | same database | same |
| starting utilization, outline | 56%, 1.2:1; the outline of the RTL freeze | 55.68% on the freeze outline (core 194.994 x 162.540 um, die 33,257.5 um2) [55.48%]; 58.97% after routing | same database | same; `signoff` goals |
| static IR drop | 3% per rail | 2.45% on VDD at a cluster of clock delay buffers (estimate) [0.71%]; VSS 0.72% | 2.95% on VDD (estimate) [0.85%] | `make signoff` (ir) |
| DRC, LVS | no class beyond a stock block's; clean | pass; pass | same database | same |
| routing | M1 to M7 | M2 to M7 signals, M5 to M7 clocks, 0 router markers | same database | same (routing) |
| spare cells | about 1 to 2% of placed cells, in groups by region | 608 (38 groups), none used; spare check passes | same database | `make spare-check` |
| mask store through scan test | kept while `test_mode` is 1 | `STORE KEEP PASS` (own checks) | same database | `make store-keep` |

### RTL freeze
The RTL was frozen at commit `f544cba`; every later change to it needs a reason from a report, a review or a
failing test. Release 1.2 changed it once, in commit `1043247`: `TAG_DROPS` counts groups that lost tags, since the
system's firmware re-requests every such group and compares the count with `GROUPS_SENT`, which a count of tags
cannot serve (`doc/interface.rst`, Tags). Release 2.0 changes it once more, in the loader only (commit `88788c0`):
the west stream's inputs go into an input register for the 832 ps core period, with `ms_tready` decoded from the
parser's next state; acceptance at the port is unchanged but in one case that `doc/interface.rst` states
(`runs/grade_1200_trial.rst` gave the reason: +0.1 ps at placement through eight cells of the header check).
Release 2.1 changes it for power (`runs/power_2_0.rst` gave the reasons): every SRAM wrapper takes its macro's
clock through a clock gate, `cec_macro_icg`, enabled by `ce && !test_mode` (commit `190ce7a`), and each tag FIFO
word has a clock gate of its own (`bbedb45`, `622e63e`); the function at the ports is unchanged, and the store
keeps its contents while `test_mode` is 1. Release 2.2 changes it to mend four faults that directed tests found at
the ports (`runs/release_2_2.rst`): the store writes' staging enables without reset (`7d87b62`), the divider's
reset age (`02ffe29`), the sequencer's entry at a late `tg_sof` (`b3a5a98`) and the SRAM wrappers' assertion
(`06c658b`, simulation only).
The outline at freeze, from 56% utilization at 1.2:1 with the freeze netlist: core 194.994 x 162.540 um
(31,694.3 um2), die 199.314 x 166.860 um (33,257.5 um2) with a 2.16 um margin. The locked limits of both levels
hold the die area to that outline, and the floorplan keeps it.

## Releases

| Release | Commit | Clean run that signed it off | What changed |
|---|---|---|---|
| 1.0 | `31e31fe` (flow of `b49d5bd`) | `make signoff` of `b49d5bd`, 104 min: `SIGNOFF PASS` (28 passed, lock not applicable in the clone; 29 with lock in the checkout of `806c9fd`), own checks and hand-off pass (`runs/clean_runs.rst`) | first release: the whole design to GDS, hand-off views with late timing models |
| 1.1 | `091a342`; the commits after it change documents, run records and the small picture's drawing only | `make signoff` of `091a342`, 96 min: `SIGNOFF PASS` (29 passed, lock included), own checks with the spare check, hand-off and self-tests pass (`runs/release_1_1.rst`) | 608 spare cells in 38 groups for metal-only changes; early timing models beside the late ones; the forwarded clock aligned from measured delays (launch skew 37.6 to 13.0 ps); shift hold margin 10 to 6 ps; slew passes and side-path delays in the ECO; the mask_clk register kept off scan chain ends |
| 1.2 | `7cb6017`; the commits after it change documents and run records only | `make signoff` of `7cb6017`, 141 min: the release 1.1 base rebuilt from `091a342` (DEF equal to its run's), the metal-only ECO stage, `SIGNOFF PASS` (29 passed, lock and frozen included), own checks, hand-off and self-tests pass (`runs/release_1_2.rst`) | `TAG_DROPS` counts groups with dropped tags, in the RTL and, on release 1.1's base layers, with six spare cells connected in metal (`eco/group_drops.eco`) |
| 2.0 | `20147db`; the commits after it change documents, run records and test cases only | `make signoff` of `20147db`, 173 min: `SIGNOFF PASS` at both levels (28 passed at each, lock included), own checks, hand-off of both grades and self-tests pass (run C, `runs/release_2_0.rst`); runs A' and B before it failed | the 1,200 MHz grade on new base layers: one database signed off at 1.0 and 1.2 GHz; the loader's input register; the spare flip-flops hung on the core tree after it is built; the SRAM schedule set from the paths into and out of the macros at 832 ps, each trim timed; hand-off views for each grade |
| 2.1 (not closed) | `79f93d5`; after it, `730a4b6` adds cell models for the own checks' netlist simulations and a later commit draws the clock gates in the small picture; the rest changes documents and run records | `make signoff` of `79f93d5`, 216 min (release run of `runs/release_2_1.rst`): `SIGNOFF PASS` at both levels (28 passed at each, power goals included), hand-off of both grades and self-test pass; own checks fail on the mask bus launch skew at the ports (71.0 ps at SS); the scan flush and store-keep test pass after `730a4b6` | power recovery on new base layers: a clock gate for each SRAM, closed in scan test, and one for each tag FIFO word; 76.1 / 91.0 mW at 1.0 / 1.2 GHz against 120.8 / 144.6; SRAM gates as the macros' hang points; spares hung near the register mean; ECO hold rounds on the routed result; west stream registers on branches of their own |
| 2.2 (not closed) | `1a09384`; the commits after it change documents, run records and the README only | `make signoff` of `1a09384` from a new clone, 2 h 49 min (release run of `runs/release_2_2.rst`): `SIGNOFF PASS` at both levels (28 passed at each), hand-off of both grades and self-test pass; own checks pass but for the clock report's `core_clk` insertion at the `mask_clk` register (417.8 ps at SS) | release 2.1's faults mended in one new layout: store writes through a core reset, the divider's reset age, `SUBFRAME` after enable, the SRAM wrappers' assertion at scan entry; the clock report judges insertion at every sink and lists every scheduled offset with its paths; the ECO stage centres `mask_valid`'s idle input and trims it on the routed wires (launch skew at the ports 20.4 ps at SS, from 71.0) |
| 2.3 (not closed) | `4412f81`; the commits after it change documents, run records and the README only | not closed: run A, `make signoff` of `cf3a47f` from a new clone, 4 h 22 min: `SIGNOFF PASS` at both levels, own checks fail only the clock report's `core_clk` insertion at the `mask_clk` register (417.8 ps), hand-off and self-test pass; the hand-off and self-test of `4412f81` on its database pass; run B, `make signoff` of `4412f81`, had passed sign-off at both levels and not ended at landing (`runs/release_2_3.rst`) | the end of `make signoff` (one verdict line for each part, the rows of `signoff/pending` when one fails) and the hand-off self-test's provoked failures kept in its logs under the copies' own names; no RTL, constraint or flow stage changed, so the layout is release 2.2's (a run of `cf3a47f` on this machine gave the same sign-off figures) |

Each release is built from its own commit. To reproduce one:

```
git clone <this repository> cec && cd cec && git checkout <commit>
ln -s /path/to/an/empty/cache/folder build      # or let make create build/
make signoff THREADS=8 SIGNOFF_JOBS=8
```

The run rebuilds every stage from the committed files, runs the sign-off command, the own checks on sign-off's
parasitics and the hand-off, and ends with a non-zero status if any of them fails. Its last lines give one verdict
for each part (`SIGNOFF PASS` or `FAIL` for each level, `OWN CHECKS` with the names of the checks that fail,
`HANDOFF`, `HANDOFF SELFTEST`), kept in `build/cec/logs/signoff_summary.txt`, and, when a part fails, the rows of
`signoff/pending`. While the `core_clk` insertion miss below stands, the run ends with `OWN CHECKS FAIL
clock-report-cec clock-report-cec_1200` and status 2. The hand-off self-test's provoked failures (damaged copies
named `cec_SS_damaged`, `cec_shift_FF_damaged`, `cec_FF_early_damaged`, and `cec_SS_late_copy` read as the early
model) are written only to their logs in `build/cec/logs/handoff_LEVEL/`; the console shows each provoked check's
failure count, and the run's own verdict is the `HANDOFF` line. Releases 1.0, 1.1 and 2.0 build
their database with the flow in `build/cec/`, and so do the commits of releases 2.1 and 2.2. The metal-only
ECO stage (`flow/spare_eco.tcl`, `make spare-eco`) is outside `make signoff` and CI, and release 2.2 needs no
metal change: release 1.2's patch (`eco/group_drops.eco`) runs at commit `7cb6017` on release 1.1's base, and the
patch of no change (`tests/cases/no_change.eco`) ran on release 2.1's database after its release run (recorded in
`8687907`). Release 1.2's commit first builds release 1.1's database from
commit `091a342` with that commit's own flow (`make base`, which needs the clone's history), then the synthesis of
its RTL and the metal-only ECO stage, with its views in `build/metal_eco/handoff/`. The views of releases 1.0 and
1.1 are in `build/cec/handoff/`, those of releases 2.0 to 2.2 in `build/cec/handoff/cec/` and
`build/cec/handoff/cec_1200/`. With the locked limits beside the clone where `signoff lock` looks for them, `lock`
is judged too.

### Closed
- The end of `make signoff` (release 2.3): one verdict line for each part (the sign-off command at each level,
  the own checks with the names of those that fail, the hand-off and its self-test) and, when a part fails, the
  rows of `signoff/pending`; the hand-off self-test's provoked failures stay in its logs, named by their copies
  (`cec_SS_damaged`, `cec_shift_FF_damaged`, `cec_FF_early_damaged`, `cec_SS_late_copy`), and the console shows
  their counts (`runs/release_2_3.rst`).
- The mask bus launch skew at the ports (release 2.1: 71.0 ps at SS against 60 ps): 20.4 ps late and 17.4 ps
  early at SS, 12.3 and 10.0 ps at FF, in release 2.2's run. The ECO stage follows each bit to the register that
  `bond_clk` launches, centres `mask_valid`'s idle input on its stage path and trims the side delay's flavours on
  the routed wires (`runs/release_2_2.rst`).
- The clock report against the requirements: insertion at every sink, every scheduled offset (SRAM pins, the two
  clock generator registers, the cfg tree, the bond and rd trees in shift mode) with the worst setup and hold
  slack at SS and FF of the paths it serves and their pins, failures in the form of `signoff/pending`, and self-test
  cases for the new judgements (`clock_gate`, `clock_tree`, `clock_nopath`). The plan states the shift-mode
  offsets that are built.
- Store writes through a core reset (`rtl/cec_lane.sv`, `rtl/cec_schedule.sv`): the staging registers of the
  store writes have no reset of their own, so a write that the loader issued before the reset reaches its bank;
  only the beat of the last cycle before the reset is lost, and a fill whose port the DMA had passed is stored
  whole. `make reset-writes` (`tests/reset_writes/`) cuts dictionary, fill, recipe and schedule records at every
  offset at 0.832 and 1.0 ns and reads every word back from the macro models; it fails on release 2.1's RTL
  (27 of 41 cases at each period). `doc/interface.rst`, Mask stream, says which records a core reset cuts.
- A second core reset soon after a release (`rtl/cec_clkdiv4.sv`): the divider forces its phase only after ten
  cycles of the reset itself, so every `mask_clk` high phase is two core cycles (`make mask-clk-reset`, gaps of
  1 to 40 cycles; release 2.1 gave one-cycle phases at gaps 1, 5 and 9).
- `SUBFRAME` after enable (`rtl/cec_sequencer.sv`): a `tg_sof` that comes while entry 0 is still being read
  leaves the entry at 0 instead of the entry prefetched before the enable (`make subframe-entry`).
- The SRAM wrappers' `access_has_edge` assertion excuses a high phase that ends with `test_mode` at 1 (the
  clock mux then passes `scan_clk` with the gate closed); every functional access is still checked
  (`make scan-entry`, whose self-test also drops read edges and sees the assertion fire).
- The specification's open cases (`doc/interface.rst`): strobes around enable and sync errors, unaligned
  addresses, unlisted register bits, `COUNT_CLEAR`'s byte strobe, `STATUS` and `SUBFRAME` around enable, the
  malformed beat, the last payload beat before a decode, the window after enable is cleared, the invalid beats at a
  core reset, the longest tag FIFO reset handshake, and the mask bus during scan test.
- The metal-only ECO stage on release 2.1's database with a patch of no change (`tests/cases/no_change.eco`, run
  from the working tree after the release run, 4 threads, 1,492 s): `UNNAMED NETS PASS`, 38,660 nets kept word for
  word, 0 router markers; the retry procedure shared with the ECO stage was not needed.
- Release 2.1's power targets, judged by `make signoff`: 76.1 mW at 1.0 GHz (goal 90) and 91.0 mW at 1.2 GHz
  (goal 108), from 120.8 and 144.6 mW; the macro views' clock pins from 48.4 to 6.9 mW and the tag FIFO's
  registers from 1.34 to 0.12 mW at 1.0 GHz (`runs/power_2_1.rst`); `SIGNOFF PASS` at both levels.
- The SRAM clock gates (`cec_macro_icg`), closed while `test_mode` is 1, with a wrapper assertion that every access
  has its edge; the macro gate bench (`make macro-gate`: edges equal accesses for each macro, a random word on a
  held output after a cycle without access; fails on an enable stuck open and on a stale read); the store-keep
  test (`make store-keep`: every word kept through scan shift and capture; fails with the gates held open and on
  release 2.0's database); review findings P1 to P4 with their fixes (`doc/design_review.rst`).
- Release 2.0's findings fixed in the new base layers: hold at FF +3.7 ps in both modes (+0.2 ps in 2.0), by the
  ECO stage's timing of its routed result and its repeat rounds; core skew 48.6 ps at SS (64.2 ps), with the
  spares hung near the register mean; the west stream class +33.1 ps at 0.832 ns on the final database (+6.6 ps),
  with its registers' hold buffers on branches of their own; the cause of the SRAM offsets' loss between the
  clock tree stage and sign-off (`runs/sram_offset_loss.rst`) and its correction in the stage; the repeated
  nearest-leaf search and DRT-1231 loop made one procedure each.
- Release 2.0 at both grades: one clean run of `20147db` (run C) with `SIGNOFF PASS` for levels `cec` and
  `cec_1200`, own checks and hand-off of both grades; `runs/signoff.csv` renewed for both levels.
- The mask bus launch skew at SS, which the own clock report failed on run B (86.4 ps): the report took
  `u_bond.bus_idle`, a core register on `mask_valid`'s idle input whose path the ECO stage had delayed, for the
  bit's bus register. A port's register is now the start of its worst `bond_clk` path; such a side path counts at
  the port and is listed (`runs/release_2_0.rst`). Run C: 13.6 ps at the register outputs, 14.1 ps at the ports.
- The SRAM window (15 to 45 ps early at SS at sign-off): the clock tree stage times each trim and takes back one
  that moves its pin away from the aim; run C has all 18 pins 21.3 to 42.3 ps early (run B: six outside).
- Specification, interface and six review rounds (`doc/`): the fourth on the spare cells, the fifth on the
  metal-only change of release 1.2, the sixth on the plan of the 1,200 MHz grade (G1 to G7, each with its fix
  and the run that covers it).
- The 1,200 MHz grade (`doc/plan.rst`, The 1,200 MHz grade): constraints at 832 ps under the locked bounds
  (`constraints/cec_1200_*.sdc`, `design_1200.json`, `signoff/cec_1200.toml`), the gap measured by path class
  before any change (`runs/grade_1200_trial.rst`, `flow/path_classes.tcl`, which the flow now runs after
  placement, the clock tree, hold and global route; release 2.1 adds the enables of the 18 macro clock gates as a
  class, with their hold at FF in both modes), one RTL change with its reason (the loader's input register),
  the floorplan on the freeze outline, the SRAM schedule set for 832 ps, and an ECO pass that moves the cells of
  paths within 15 ps of setup to SLVT.
- `ms_tready` of the new loader checked cycle by cycle against release 1.2's port by a unit bench
  (`make loader-ready`, `runs/loader_ready_bench.rst`), which fails on the mutant that the locked system bench
  leaves alive and on five other hand mutations; it runs in the own checks and CI.
- Release 1.1's finding on the core tree fixed in the new base layers: the 76 spare flip-flops come off the core
  tree before the tree builder and are hung on their nearest register leaf after it.
- The metal-only ECO stage keeps every net that a patch does not name (`runs/eco_nets.rst`): the detailed router
  rewrote two `bond_clk` leaf nets without a change of shape; the stage now puts back the start wire of such a
  net, stops on any other, and checks every unnamed net word for word before it writes its result (seen to fail
  on release 1.2's database). Release 1.2's patch rerun on release 1.1's base: 12 nets rerouted, the patch's own.
  Release 1.2 stays as released (14).
- `TAG_DROPS` counts groups with dropped tags (release 1.2), now in the RTL of the new base layers; no spare cell
  is used in release 2.0.
- RTL of every unit at full size (`COLS = 640`), with the project's own macro models (`rtl/`, `models/`).
- Bench and reference model written from the specification (`tb/`, locked for release 2.0); coverage and mutant
  bars met at both grades.
- Flow from synthesis to GDS with spare cells, scan chains, designed clock trees, a scripted ECO stage on the
  routed database (mask bus isolation, forwarded clock alignment, slew passes, SLVT on paths near setup, hold in
  both modes at SS and FF), one-corner timing and path-class reports of the clock tree, hold and global route
  stages, and the hand-off views.
- Spare cells (`doc/plan.rst`, Spare cells): 38 groups of 14 LVT cells (inverters, a buffer, NAND2, NOR2, XOR2,
  XNOR2, AO22, AOI22, OAI22 and two scan flip-flops on the core clock tree) with two tie cells each, placed and
  fixed ahead of global placement, inputs tied, outputs open, named `spare_<region>_<group>_<type>_<index>`;
  checked by `make spare-check` against `flow/spare_plan.tcl`, with a self-test.
- Hand-off (`make handoff`) for each grade: GDS, LEF, netlist, SPEF, SDC for both modes, nominal late and early
  timing models for both modes at SS, TT and FF with an arc to every timed port, each compared with nominal flat
  timing within 1 ps, alone and read as a pair, and seen to fail on damaged copies (`make handoff-selftest`), and
  copies of the grade's offset table and the hold-buffer share report.
- The own checks (`make own-checks`): clock report at each grade with insertion at every clock sink, skew over
  the registers, the offset table (SRAM pins, the two registers that start a clock, the cfg tree in both modes,
  the bond and rd trees in shift mode, each with the worst setup and hold slack at SS and FF of the paths it
  serves and those paths' start and end pins) and mask bus launch skew; hold-buffer and SLVT shares; spare cells; scan flush through all 16 chains; the mask store kept
  through scan test (`make store-keep`, added in release 2.1); four-state reset check; tag FIFO resets with late
  synchronizers; the `TAG_DROPS` unit bench; the loader's unit bench. Each is seen to fail on a damaged copy
  (`make own-checks-selftest`); the store keep test's damaged copy has run on the scan-stage database only
  (`runs/store_keep_2_1.rst`).

### Open and known weaknesses
- Runs of the same flow inputs at the same thread count can differ (release 2.3): runs A and B matched up to the
  clock tree stage's detailed placement, whose mirroring step mirrored 13,131 and 13,129 instances, and then
  drifted (setup at SS +186.5 and +188.5 ps, `core_clk` insertion at the `mask_clk` register 417.8 and 409.8 ps).
  Release 2.2's runs had repeated exactly. The cause was not examined (`runs/release_2_3.rst`).
- `core_clk` insertion at every sink (release 2.2): the register of the forwarded `mask_clk` is at 417.8 ps at SS
  (limit 350; release 2.1 had 391.7 ps, not counted then). It is scheduled with the bond registers, whose tree
  lags the core tree by the divider path (bond registers 407.1 ps mean at SS); the core registers' latest is
  309.7 ps. Meeting 350 ps needs the bond tree under about 340 ps at SS, or the forwarded clock delayed after its
  register, which the launch skew at the clock pins then misses. In `signoff/pending`.
- Static IR drop on VDD is 2.45% at 1.0 GHz and 2.95% at 1.2 GHz (limit 3%; release 2.1: 0.71 / 0.85%), at four
  BUFx16f SLVT delay buffers that the tree builder placed within 9 um of each other beside the lane 1 row buffer
  (`runs/release_2_2.rst`); their placement was not changed.
- The ECO stage's detailed route stopped on DRT-1231
  twice on a trial database of `c657d3a` (row buffers' scan inputs beside new cells) and not in release 2.2's
  run; the retry stays the only remedy.
- SRAM offsets: all 18 pins inside the 15 to 45 ps window at sign-off (31.1 to 42.3 ps early at SS), but the
  nearest, `lane[3].u_lane.u_rcp0`, is 2.7 ps from the window's edge (release 2.1: 5.2 ps), against the aim of 6 ps; the clock tree
  stage predicts the offsets from clock wires at 0.7 of M5's figures, a factor set on run C alone
  (`runs/sram_offset_loss.rst`).
- Hold buffers are 3.68% of cell area (3,326; release 2.0: 2.37%): the west stream registers' pin buffers and the
  ECO stage's round; not analysed further.
- The mask store is kept while `test_mode` is 1, not through leaving test: with the functional clocks running
  and every reset held low after `test_mode` falls (`make store-keep-exit`), the registers' last scan pattern
  wrote 7 words within 2 ns; with zeros shifted in first (`make store-keep-exit-zero`) 11 words on the scan
  database of `3f8f401`. `doc/interface.rst` therefore asks for a reload after scan test
  (`runs/store_keep_2_1.rst`). Both tests fail and stay outside the own checks.
- Not gated: the lanes' decode pipeline (2.1 / 2.5 mW at 1.0 / 1.2 GHz in release 2.0's breakdown; its gates
  spread the core tree over 73 ps at the clock tree stage in the trial), the row recipe registers and the
  scrambler (their loads are decided in the pointer loop); `doc/plan.rst`, Power recovery.
- The clock report's failure for a macro gate held shut outside shift mode has not been seen to fail on a bad
  input. The slacks of the paths that each offset serves are listed, not judged (sign-off judges setup and
  hold). The plan's windows for the tree offsets are set for extracted wires; on a database at the clock tree
  stage, timed with placement estimates, the cfg tree lies early by about the 25 ps that the stage leaves
  (`doc/plan.rst`, Measured SRAM and cfg schedules) and can fail its 20 ps window. The macro gate bench and the store-keep test simulate two states (random words
  stand in for unknown values), on RTL and on the netlist without delays respectively.
- Power before routing: the flow has no workload activity before the gate-level run of the final netlist; the
  trial's estimate came from the macro gate bench's edge counts.
- Survivor 4 of the mutation check (the term `beat && (last_beat || in_last)` of the loader's ready decode): the
  locked system bench tolerates the one-cycle header wait that it causes. `make loader-ready` fails on it; the
  bench under `tb/` is locked for release 2.0 and was not changed.
- The metal-only ECO stage for a later change starts from this release's database. On it the stage ran with a patch
  of no change only (above). No patch with connections has run on release 2.0's or 2.1's database. A V1 via's
  landing counts as an M1 change in sign-off's `[frozen]` check, so a metal-only change cannot hold M1 there;
  `make mask-compare` holds M1 and the layers under it, landings apart (release 1.2).
- `TAG_DROPS` semantics the firmware must allow for (`doc/interface.rst`): tags emptied from the FIFO by an `rd`
  reset are counted nowhere, so a group whose four tags were all in the FIFO is lost without a count; and
  `TAG_DROPS` can exceed `GROUPS_SENT` by one when `COUNT_CLEAR` lands between a group's swap and its count.
- The shift-mode hold stage's margin is 6 ps, set from the estimate error measured on release 1.0; paths from
  input ports come out below the stage's estimate, because their budgets count from a reference register that
  the SDC picks before routing; the routed ECO repairs them.
- The 76 spare flip-flops take 0.095 mW at 1.0 GHz, measured apart since release 2.0's breakdown
  (`runs/power_2_0.rst`, `runs/power_2_1.rst`); they load nothing and their clock is not gated.
- Mutants of the tag FIFO's reset handshake survive: in release 2.0's draw 0 (`read_release` without
  `!write_ack_synced`) and 110 (`read_ack` without its pointer term); in release 2.1's and 2.2's draws (the RTL changed, so the
  draw did) 0 again, and 110 is a sequencer mutant that is caught; survivors at both grades are 0 and 4 (28 of 30,
  20 of 20). No behaviour that `doc/interface.rst` specifies tells either from the
  design (the argument is in `runs/release_1_1.rst` and the earlier README); `make sync-lag` runs `test=resets`
  with every set of the six FIFO synchronizers one cycle late (63 runs), and copies with either mutant's change
  pass at one and two cycles and fail only at three.
- The divider's reset age (`rtl/cec_clkdiv4.sv`): of two equal mends, the one that clears the age while the
  reset is low moved the mutant draw onto its new line (`reset_age[0]` stuck at 0), which survived at both grades,
  since it only changes the phase forced from an unknown start, which no two-state test sees; the mend taken (an
  AND of the ten samples) keeps 28 of 30. The draw took part in that choice. The lanes' own assertions are off
  during reset, so the staged write in a reset's first cycle is checked by `make reset-writes` only.
- The timing models are nominal, and the top applies its own derates and uncertainty to them. Each grade, mode
  and corner has a late model and an early one, which the top reads with `read_liberty -max` and `-min`; read as
  a pair they give the mask bus a few ps less slack than flat timing, the clock reconvergence pessimism that a
  model cannot carry (`doc/integration.rst`, Timing models).
- A flow session with both corners loaded leaves the paths of `bond_clk` and `mask_clk` out, because OpenSTA then
  gives a generated clock one source latency over both corners (`doc/plan.rst`, Clock trees); those paths are
  timed in the one-corner sessions and stage reports.
- Repeated code in release 2.2's benches: `tests/reset_writes/` and `tests/top_directed/` each repeat the top's
  signal declarations, its instance and the stream and register drivers of the locked bench (`tb/cec_tb.sv`) and
  of each other (the `duplicates` command lists 24 pairs with one side added since `c657d3a`); no shared include
  is made.
- Repeated code: since release 2.1 the far-sink move and the spare hang in `flow/cts.tcl` share one leaf search
  (`leaves_within`), the SRAM trims and the gates' sizing share one take-back procedure (`take_back_worse`),
  whose seven-line loop heads are still alike in shape, and the DRT-1231 retry loop of the two ECO stages is one
  procedure, `flow/route_retry.tcl`.

## Use

Tools: the sign-off command `signoff` (the project's sign-off; configured in `signoff/cec.toml` for the 1,000 MHz
grade and `signoff/cec_1200.toml` for the 1,200 MHz grade, each with its limits in a copy of the locked file,
`signoff/cec.limits.toml` and `signoff/cec_1200.limits.toml`, and both with `signoff/cec_common.toml`), OpenROAD,
Yosys, Verilator, Icarus Verilog, KLayout, and the ORFS ASAP7 platform files under `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under `signoff` at both grades, the flow through placement, the floorplan check, `signoff --early` on the placed database at both grades, the four-state reset check, the `TAG_DROPS` unit bench, the loader's unit bench, the macro clock gate bench (`make macro-gate`), the store writes through a core reset (`make reset-writes`) and the directed cases on the whole top (`make mask-clk-reset`, `make subframe-entry`, `make scan-entry`) |
| `make place`, `make gds`, `make final` | the full flow in `build/cec/` (synthesis to GDS) at the 1,200 MHz grade's core period (832 ps); CI runs it through placement |
| `make handoff` | the views for the chip top in `build/cec/handoff/cec/` (1,000 MHz grade) and `build/cec/handoff/cec_1200/` (1,200 MHz grade), each read back, and the nominal late and early timing models of each grade compared with nominal flat timing, alone and as a pair, within 1 ps per arc |
| `make signoff` | the flow where out of date, the whole sign-off run for `cec` and for `cec_1200` on the same database, the own checks on its parasitics, the hand-off views of both grades and their self-test |
| `make own-checks` | clock report at each grade (`build/reports/LEVEL/clock_report.rst`), hold-buffer and SLVT shares, spare cells, scan flush, the mask store through scan test (`make store-keep`), four-state check, tag FIFO resets with late synchronizers, `TAG_DROPS` unit bench, the loader's unit bench, the macro clock gate bench, the store writes through a core reset, the directed cases on the whole top |
| `make macro-gate` | the locked bench's ten runs at 0.832 and 1.0 ns with a checker bound into both SRAM wrappers: each macro's clock edges equal its access cycles (and are not zero), and a random word overwrites each held macro output after a cycle without access, so that the bench's comparison fails a design that uses a stale bank output (`tests/macro_gate/`) |
| `make reset-writes` | the whole top with the macro models at 0.832 and 1.0 ns through dictionary, fill, recipe and schedule records cut by `rst_core_n` at every offset: every word read back from the macro models, group 0 decoded on the mask bus after the release, no staged write meeting a read (`tests/reset_writes/`) |
| `make mask-clk-reset`, `make subframe-entry`, `make scan-entry` | directed cases on the whole top with its SRAM wrappers, assertions on, at 0.832 and 1.0 ns (`tests/top_directed/`): a second core reset 1 to 40 core cycles after a release (every `mask_clk` high phase two core cycles, every low phase two or more); `tg_sof` while entry 0 is read after the enable (`SUBFRAME` reads 0x0000, not an entry prefetched before); scan test entered with the functional clocks stopped in a recipe read (no wrapper assertion, no macro clock edge) |
| `make store-keep-exit`, `make store-keep-exit-zero` | the store-keep test with an exit from scan test through the resets, the second after zeros shifted into every chain; both fail (README, Open) and are not own checks |
| `make own-checks-selftest`, `make handoff-selftest` | each own check and the model comparison on a damaged copy, which must fail; the hand-off self-test keeps the provoked failures in its logs (`build/cec/logs/handoff_LEVEL/7_handoff_selftest_*.log`) and prints their counts |
| `make spare-eco ECO_PATCH=eco/NAME.eco` | the metal-only ECO stage for a later change: the patch on this release's routed database, in `build/metal_eco/` (`make mask-compare` then compares its masks with the start's) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files. A stage is redone
when the content of its inputs changes, so a later `make signoff` in the same folder reruns only what changed.
