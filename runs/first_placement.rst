First placement of the full design
==================================

This run took the RTL at ``COLS = 512`` through synthesis, floorplan, power
grid and placement. It was made with::

   make place place-check FLOW_SDC=build/cec/prelim/cec_func.sdc

The constraints were a build-only copy of ``constraints/cec_func.sdc`` in
which the bond clock is created on ``u_bond.u_clkdiv.u_clkbuf/Y``. The
committed file names that pin ``u_bond/u_clkdiv/u_clkbuf/Y``, which OpenROAD's
``read_sdc`` does not find in the flat database (``STA-0374``), so placement
stopped there until the name was changed. Clocks are ideal and parasitics are
placement estimates, so the slacks below are not sign-off figures. The macro
timing rests on the kit's typical-only view, derated 10% by the SDC.

Synthesis
---------

From ``build/cec/reports/synth_stat.txt`` (Yosys ``stat``, Liberty areas at SS):

========================================  ================
Cells, macros included                    31,062
Flip-flops (DFFHQNx1)                     8,481
Clock gates (ICGx1, from the RTL)         36
Standard-cell area                        4,525.7 um2
Macro area (16 x 687.971 + 2 x 343.985)   11,695.5 um2
========================================  ================

Floorplan
---------

From ``build/cec/logs/2_floorplan.log``, with LEF areas after all 8,481 flops
became SDFHx1:

========================================  ==========================================
Standard cells / taps / macros            5,144.0 / 154.4 / 11,938.1 um2
Core                                      192.186 x 160.110 um (30,770.9 um2)
Die                                       196.506 x 164.430 um
Utilization                               56.02%
Width rule                                181.76 + 2 x 2.0 = 185.76 um within 192.19 um
South region / lane band / north band     47.52 / 84.00 / 28.59 um
Register area north / channels / south    1,985.4 / 367.4 / 748.0 um2
========================================  ==========================================

The south region is as tall as the schedule macros and their halo require
(42 um plus 2 x 2 um, on the 2.16 um grid), not as its registers would ask:
73% of the register area outside the lane channels belongs to the north band.
The side room beside the lane band is 5.2 um at each edge, under the 10 um
minimum strip, so the band sits flush with the west core edge and leaves a
10.4 um strip at the east edge.

Placement
---------

From ``build/cec/logs/4_place.log``:

=============  ==========  ========  ==================
Clock          WNS (ps)    TNS (ps)  Failing endpoints
=============  ==========  ========  ==================
core_clk       95.8        0.0       0
cfg_clk        473.3       0.0       0
bond_clk       514.5       0.0       0
mask_clk       1201.2      0.0       0
rd_clk         869.6       0.0       0
=============  ==========  ========  ==================

35,728 instances, 30,415 standard cells of 5,129.2 um2, utilization 55.97%.
The worst core_clk path runs from ``ms_tvalid`` (450 ps input delay) through
seven cells of loader logic to ``u_loader.wr_target[0]``. The worst path between
registers ends at ``u_tag_fifo.words[2][7]`` with 251.5 ps of slack; the
recipe pointer loop (``lane[0].u_lane.u_rcp1.u_macro/rd_out[56]`` back to its
own ``ce_in``) has 324.7 ps.

``make place-check`` passed all its items. ``signoff run signoff/cec.toml
--early build/cec/4_place.odb`` passed lock, placement (taps), constrained and
exceptions, and failed sdc on items of the committed SDC (early derate on the
macros' checks, no budget for ``ms_tready``, shift-mode port delays).
