Second pass to global route
===========================

The second pass added shift-mode hold repair (``flow/shift_hold.tcl``) after the clock tree and reordered each
scan chain by leaf net of the tree. It ran (flow scripts of commit ``f20575f``) from the placed database of the committed RTL through scan
stitching, clock trees, shift-mode hold repair and global routing, with::

   make grt THREADS=8

The figures below are from ``build/cec/logs/4_2_cts.log``, ``4_3_shift.log`` and ``5_1_grt.log`` (global-route
parasitic estimates, so not sign-off figures). Detailed routing of this pass had not finished when this record
was written.

Clock trees
-----------

Each domain's tree starts at its scan clock mux. The 18 SRAM clock pins and the divider register are taken off
the core tree and fed by their own buffers; the cfg tree takes delay buffers behind its root to meet the core
mean. Arrivals in ps:

============  ======  ==========  =====  =====  =====  =====
Clock         Corner  Sinks       Min    Mean   Max    Skew
============  ======  ==========  =====  =====  =====  =====
core_clk      SS      registers   356.3  379.3  408.6  52.3
core_clk      SS      SRAMs       303.5  315.1  347.6  44.1
core_clk      FF      registers   188.9  202.7  222.4  33.5
bond_clk      SS      registers   441.4  446.6  485.5  44.1
bond_clk      FF      registers   223.1  227.2  257.2  34.1
cfg_clk       SS      registers   367.8  369.5  370.8  3.0
rd_clk        SS      registers   252.5  258.0  262.2  9.7
============  ======  ==========  =====  =====  =====  =====

Skew is within 80 ps in every domain and the bond tree within 45 ps; the cfg mean lies 9.8 ps from the core
mean; the SRAM mean is 64 ps ahead of the register mean (planned 60 to 80 ps). Insertion delay misses its
limits at SS: core_clk 408.6 ps against 350, bond_clk 485.5 ps against 420.

Repair and global route
-----------------------

- Shift-mode hold before repair: -111.4 ps at SS, -89.7 ps at FF; after 484 hold buffers +18.9 ps and +9.7 ps.
- Hold buffers in all: 4,463 cells of 325.4 um2, 4.91% of 6,632.2 um2 of standard cells (limit 10%).
- SLVT: 181 of 40,674 cells, 0.45% (limit 25%).
- Global route: no overflow on any layer, 364,858 um of wire, 41,351 cells.
- Setup WNS +1.5 ps at SS and +190.8 ps at FF; hold WNS +19.4 ps at SS and -44.7 ps at FF.

What follows: the FF hold miss at global route and the insertion delay are the next work; the tree's depth
from each mux to the leaves sets the insertion delay and has not been shortened yet.
