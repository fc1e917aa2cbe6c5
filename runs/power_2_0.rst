Power of release 2.0, by class and unit
=======================================

Run C of release 2.0 (commit 20147db, the clean release run of
``runs/release_2_0.rst``), the sign-off command's power check at each grade:
the workload run's activity on the final database at TT with extracted
parasitics, ``power/instances.tsv`` and ``activity/activity.tcl`` of
``build/signoff/cec`` and ``build/signoff/cec_1200``. The power check's
totals are 120.8 mW at 1.0 GHz and 144.6 mW at 1.2 GHz.

How the tables were made: ``scripts/power_classes.tcl`` read run C's final
database and wrote each instance's kind (macro, register, clock cell, logic,
physical) with its loads and drivers; ``scripts/power_breakdown.py`` joined
that with the per-instance table and the activity and wrote the tables below
(generated; the commands are at the end). A macro's clock-pin part is the
view's energy per clock edge (1.345 pJ, both edges, whatever ``ce_in`` is)
times the pin's edge rate; the rest of its internal power and its output
switching are its data pins. The fixed estimate (3.0 / 3.6 mW per 256x64 macro,
1.5 / 1.8 mW per 256x32 macro) is what the sign-off limits add to every macro
instance; it stays in the total and in the IR-drop check whatever the design
does. A clock cell drives a net of signal type CLOCK (tree buffers, hang and
trim buffers, clock muxes) or is a clock gate. Unnamed cells take the unit of
the logic around them (the most common unit among their loads and drivers,
repeated); 61 cells (port buffers) keep no unit.

What it shows
-------------

- The macro views' clock pins take 48.4 mW at 1.0 GHz and 58.2 mW at 1.2 GHz:
  40% of the total, every macro clocked in every core cycle. Their data pins
  take 0.11 / 0.13 mW and their leakage 2.32 mW. With a clock edge only in the
  cycles with ``ce_in`` high, the workload's duty cycles (0.40 for each
  dictionary bank, which takes the loader's dictionary writes for all four
  lanes besides its 10 reads per row; 0.06 to 0.08 for the recipe banks; 0.075
  for the schedule banks) give 6.9 / 8.3 mW: a gain of 41.5 / 49.9 mW.
- The fixed estimate is 51.0 / 61.2 mW; no design change moves it.
- The clock network takes 7.4 / 8.9 mW, nearly all in tree buffers (1,439
  cells); the 44 register clock gates of the row buffers take 0.02 mW.
- Registers take 7.3 / 8.8 mW. The largest group that loads far less often
  than every cycle is the tag FIFO's 16 words of 64 bits (1,024 registers,
  1.24 mW at 1.0 GHz), written four times per 48-cycle group: each word loads
  once in about 190 cycles and takes its clock in every one. The lanes' decode
  pipeline (dictionary word, rotate stages, scramble and transport registers,
  256 bits each, 0.41 mW per stage) loads in 10 of 48 cycles; the row
  recipe registers (``row_index``, ``row_rotate``) once per row. The row
  buffers' fill words are gated already (release 1.0).
- The 76 spare flip-flops take 0.10 / 0.12 mW, hold buffers 0.16 / 0.19 mW,
  combinational logic 4.0 / 4.8 mW (the lanes' decode 2.4 / 2.9 mW).
- Leakage: 2.45 mW, of which the macros 2.32 mW; SLVT cells 0.080 mW, LVT
  0.049 mW, RVT 0.001 mW.

Level cec, 1.0 GHz
------------------

===============  ====================================  =======  =========  =========  =========  =========
class            part                                  cells    internal   switching  leakage    total    
===============  ====================================  =======  =========  =========  =========  =========
macros           view: clock pin                            18     48.420      0.000      0.000     48.420
macros           view: leakage                               0      0.000      0.000      2.320      2.320
macros           view: data pins and outputs                 0      0.036      0.075      0.000      0.111
macros           (sum)                                      18     48.456      0.075      2.320     50.851
clock network    tree buffers and inverters               1439      4.258      3.047      0.065      7.371
clock network    register clock gates                       44      0.021      0.002      0.000      0.023
clock network    clock muxes                                 4      0.003      0.004      0.000      0.008
clock network    (sum)                                    1487      4.282      3.054      0.065      7.401
registers        lane u_lane                              2333      3.179      0.305      0.006      3.490
registers        lane u_rowbuf                            5384      1.471      0.092      0.016      1.579
registers        u_tag_fifo                               1164      1.339      0.002      0.003      1.344
registers        u_sequencer                               203      0.247      0.001      0.001      0.249
registers        u_csr                                     215      0.221      0.002      0.001      0.223
registers        u_loader                                  107      0.148      0.019      0.000      0.167
registers        u_tagger                                   72      0.089      0.002      0.000      0.091
registers        u_schedule                                 73      0.087      0.001      0.000      0.089
registers        u_bond                                     39      0.045      0.002      0.000      0.048
registers        u_rst_core                                  2      0.003      0.000      0.000      0.003
registers        u_rst_rd                                    4      0.002      0.000      0.000      0.002
registers        u_rst_cfg                                   2      0.001      0.000      0.000      0.001
registers        (sum)                                    9598      6.832      0.427      0.026      7.286
spares           flip-flops                                 76      0.095      0.000      0.000      0.096
spares           gates and ties                            456      0.000      0.000      0.001      0.001
spares           (sum)                                     532      0.095      0.000      0.001      0.096
combinational    lane u_lane                             10108      1.333      1.019      0.011      2.363
combinational    lane u_rowbuf                            7370      0.409      0.395      0.016      0.820
combinational    u_tag_fifo                               4468      0.435      0.045      0.006      0.486
combinational    u_loader                                  381      0.046      0.041      0.000      0.088
combinational    u_bond                                    785      0.033      0.048      0.001      0.081
combinational    u_sequencer                               871      0.072      0.004      0.001      0.077
combinational    u_csr                                     921      0.047      0.000      0.001      0.048
combinational    u_tagger                                  659      0.015      0.004      0.001      0.020
combinational    u_schedule                                160      0.009      0.006      0.000      0.015
combinational    no unit (port buffers)                     61      0.006      0.002      0.000      0.008
combinational    u_rst_core                                  9      0.000      0.000      0.000      0.000
combinational    u_rst_cfg                                  20      0.000      0.000      0.000      0.000
combinational    u_rst_rd                                    6      0.000      0.000      0.000      0.000
combinational    u_core_clkmux                               3      0.000      0.000      0.000      0.000
combinational    u_rd_clkmux                                 2      0.000      0.000      0.000      0.000
combinational    u_cfg_clkmux                                1      0.000      0.000      0.000      0.000
combinational    (sum)                                   25825      2.405      1.564      0.037      4.006
hold buffers     all                                      2151      0.100      0.058      0.000      0.158
hold buffers     (sum)                                    2151      0.100      0.058      0.000      0.158
physical         taps, fillers                           80118      0.000      0.000      0.000      0.000
physical         (sum)                                   80118      0.000      0.000      0.000      0.000
macros           fixed estimate of the limits               18                                      51.000
total                                                                                              120.798
===============  ====================================  =======  =========  =========  =========  =========

Leakage by threshold flavour (mW): macros 2.320, SLVT 0.080, LVT 0.049, RVT 0.001

==================================  =================  ============  ==========  ==========  =========  ========
macro                               master             edges/ns      clock pin   data pins   leakage    fixed   
==================================  =================  ============  ==========  ==========  =========  ========
lane[0].u_lane.u_dict.u_macro       fakeram_256x64            1.000       2.690       0.012      0.129     3.000
lane[0].u_lane.u_rcp0.u_macro       fakeram_256x64            1.000       2.690       0.005      0.129     3.000
lane[0].u_lane.u_rcp1.u_macro       fakeram_256x64            1.000       2.690       0.007      0.129     3.000
lane[0].u_lane.u_rcp2.u_macro       fakeram_256x64            1.000       2.690       0.006      0.129     3.000
lane[1].u_lane.u_dict.u_macro       fakeram_256x64            1.000       2.690       0.012      0.129     3.000
lane[1].u_lane.u_rcp0.u_macro       fakeram_256x64            1.000       2.690       0.004      0.129     3.000
lane[1].u_lane.u_rcp1.u_macro       fakeram_256x64            1.000       2.690       0.003      0.129     3.000
lane[1].u_lane.u_rcp2.u_macro       fakeram_256x64            1.000       2.690       0.006      0.129     3.000
lane[2].u_lane.u_dict.u_macro       fakeram_256x64            1.000       2.690       0.007      0.129     3.000
lane[2].u_lane.u_rcp0.u_macro       fakeram_256x64            1.000       2.690       0.005      0.129     3.000
lane[2].u_lane.u_rcp1.u_macro       fakeram_256x64            1.000       2.690       0.004      0.129     3.000
lane[2].u_lane.u_rcp2.u_macro       fakeram_256x64            1.000       2.690       0.005      0.129     3.000
lane[3].u_lane.u_dict.u_macro       fakeram_256x64            1.000       2.690       0.016      0.129     3.000
lane[3].u_lane.u_rcp0.u_macro       fakeram_256x64            1.000       2.690       0.003      0.129     3.000
lane[3].u_lane.u_rcp1.u_macro       fakeram_256x64            1.000       2.690       0.004      0.129     3.000
lane[3].u_lane.u_rcp2.u_macro       fakeram_256x64            1.000       2.690       0.005      0.129     3.000
u_schedule.u_sch0.u_macro           fakeram7_256x32           1.000       2.690       0.004      0.129     1.500
u_schedule.u_sch1.u_macro           fakeram7_256x32           1.000       2.690       0.002      0.129     1.500
==================================  =================  ============  ==========  ==========  =========  ========

Largest register groups (bit and lane indices merged), mW:

====================================================  =======  =========
register group                                        bits     total    
====================================================  =======  =========
u_tag_fifo.words[*][*]                                   1024      1.243
lane[*].u_rowbuf.shift_half[*]                           2304      0.898
lane[*].u_rowbuf.g_fill[*].stored[*]                     2560      0.430
lane[*].u_lane.dictionary_word[*]                         256      0.429
lane[*].u_lane.u_rotate.first[*]                          256      0.425
lane[*].fill_data[*]                                      256      0.409
lane[*].u_lane.rotated[*]                                 256      0.409
lane[*].u_lane.scrambled[*]                               256      0.408
lane[*].u_lane.scramble[*]                                256      0.374
lane[*].u_lane.row_index[*]                               256      0.303
lane[*].u_lane.row_rotate[*]                              192      0.227
lane[*].u_rowbuf.beat_word[*]                             256      0.124
mask_data[*]                                              256      0.121
lane[*].u_lane.stage_data[*]                               64      0.109
u_loader.in_data[*]                                        64      0.107
====================================================  =======  =========

Cells without a unit: 61.

Level cec_1200, 1.2 GHz
-----------------------

===============  ====================================  =======  =========  =========  =========  =========
class            part                                  cells    internal   switching  leakage    total    
===============  ====================================  =======  =========  =========  =========  =========
macros           view: clock pin                            18     58.197      0.000      0.000     58.197
macros           view: leakage                               0      0.000      0.000      2.320      2.320
macros           view: data pins and outputs                 0      0.043      0.090      0.000      0.132
macros           (sum)                                      18     58.240      0.090      2.320     60.650
clock network    tree buffers and inverters               1439      5.111      3.656      0.065      8.832
clock network    register clock gates                       44      0.025      0.003      0.000      0.028
clock network    clock muxes                                 4      0.004      0.005      0.000      0.009
clock network    (sum)                                    1487      5.140      3.663      0.065      8.869
registers        lane u_lane                              2333      3.833      0.373      0.006      4.212
registers        lane u_rowbuf                            5384      1.778      0.111      0.016      1.905
registers        u_tag_fifo                               1164      1.600      0.002      0.003      1.605
registers        u_sequencer                               203      0.297      0.002      0.001      0.300
registers        u_csr                                     215      0.265      0.003      0.001      0.269
registers        u_loader                                  107      0.178      0.022      0.000      0.201
registers        u_tagger                                   72      0.107      0.003      0.000      0.110
registers        u_schedule                                 73      0.105      0.001      0.000      0.107
registers        u_bond                                     39      0.054      0.003      0.000      0.057
registers        u_rst_core                                  2      0.003      0.000      0.000      0.003
registers        u_rst_rd                                    4      0.002      0.000      0.000      0.002
registers        u_rst_cfg                                   2      0.002      0.000      0.000      0.002
registers        (sum)                                    9598      8.224      0.520      0.026      8.771
spares           flip-flops                                 76      0.115      0.000      0.000      0.115
spares           gates and ties                            456      0.000      0.000      0.001      0.001
spares           (sum)                                     532      0.115      0.000      0.001      0.115
combinational    lane u_lane                             10108      1.615      1.235      0.011      2.860
combinational    lane u_rowbuf                            7370      0.493      0.481      0.016      0.989
combinational    u_tag_fifo                               4468      0.522      0.054      0.006      0.582
combinational    u_loader                                  381      0.055      0.050      0.000      0.105
combinational    u_bond                                    785      0.039      0.058      0.001      0.097
combinational    u_sequencer                               871      0.086      0.004      0.001      0.092
combinational    u_csr                                     921      0.056      0.000      0.001      0.058
combinational    u_tagger                                  659      0.019      0.005      0.001      0.024
combinational    u_schedule                                160      0.011      0.007      0.000      0.019
combinational    no unit (port buffers)                     61      0.007      0.002      0.000      0.009
combinational    u_rst_core                                  9      0.000      0.000      0.000      0.000
combinational    u_rst_cfg                                  20      0.000      0.000      0.000      0.000
combinational    u_rst_rd                                    6      0.000      0.000      0.000      0.000
combinational    u_core_clkmux                               3      0.000      0.000      0.000      0.000
combinational    u_rd_clkmux                                 2      0.000      0.000      0.000      0.000
combinational    u_cfg_clkmux                                1      0.000      0.000      0.000      0.000
combinational    (sum)                                   25825      2.903      1.895      0.037      4.835
hold buffers     all                                      2151      0.120      0.070      0.000      0.190
hold buffers     (sum)                                    2151      0.120      0.070      0.000      0.190
physical         taps, fillers                           80118      0.000      0.000      0.000      0.000
physical         (sum)                                   80118      0.000      0.000      0.000      0.000
macros           fixed estimate of the limits               18                                      61.200
total                                                                                              144.630
===============  ====================================  =======  =========  =========  =========  =========

Leakage by threshold flavour (mW): macros 2.320, SLVT 0.080, LVT 0.049, RVT 0.001

==================================  =================  ============  ==========  ==========  =========  ========
macro                               master             edges/ns      clock pin   data pins   leakage    fixed   
==================================  =================  ============  ==========  ==========  =========  ========
lane[0].u_lane.u_dict.u_macro       fakeram_256x64            1.202       3.233       0.015      0.129     3.600
lane[0].u_lane.u_rcp0.u_macro       fakeram_256x64            1.202       3.233       0.005      0.129     3.600
lane[0].u_lane.u_rcp1.u_macro       fakeram_256x64            1.202       3.233       0.008      0.129     3.600
lane[0].u_lane.u_rcp2.u_macro       fakeram_256x64            1.202       3.233       0.006      0.129     3.600
lane[1].u_lane.u_dict.u_macro       fakeram_256x64            1.202       3.233       0.015      0.129     3.600
lane[1].u_lane.u_rcp0.u_macro       fakeram_256x64            1.202       3.233       0.005      0.129     3.600
lane[1].u_lane.u_rcp1.u_macro       fakeram_256x64            1.202       3.233       0.004      0.129     3.600
lane[1].u_lane.u_rcp2.u_macro       fakeram_256x64            1.202       3.233       0.008      0.129     3.600
lane[2].u_lane.u_dict.u_macro       fakeram_256x64            1.202       3.233       0.009      0.129     3.600
lane[2].u_lane.u_rcp0.u_macro       fakeram_256x64            1.202       3.233       0.006      0.129     3.600
lane[2].u_lane.u_rcp1.u_macro       fakeram_256x64            1.202       3.233       0.005      0.129     3.600
lane[2].u_lane.u_rcp2.u_macro       fakeram_256x64            1.202       3.233       0.006      0.129     3.600
lane[3].u_lane.u_dict.u_macro       fakeram_256x64            1.202       3.233       0.020      0.129     3.600
lane[3].u_lane.u_rcp0.u_macro       fakeram_256x64            1.202       3.233       0.003      0.129     3.600
lane[3].u_lane.u_rcp1.u_macro       fakeram_256x64            1.202       3.233       0.004      0.129     3.600
lane[3].u_lane.u_rcp2.u_macro       fakeram_256x64            1.202       3.233       0.006      0.129     3.600
u_schedule.u_sch0.u_macro           fakeram7_256x32           1.202       3.233       0.005      0.129     1.800
u_schedule.u_sch1.u_macro           fakeram7_256x32           1.202       3.233       0.002      0.129     1.800
==================================  =================  ============  ==========  ==========  =========  ========

Largest register groups (bit and lane indices merged), mW:

====================================================  =======  =========
register group                                        bits     total    
====================================================  =======  =========
u_tag_fifo.words[*][*]                                   1024      1.494
lane[*].u_rowbuf.shift_half[*]                           2304      1.078
lane[*].u_rowbuf.g_fill[*].stored[*]                     2560      0.525
lane[*].u_lane.dictionary_word[*]                         256      0.519
lane[*].u_lane.u_rotate.first[*]                          256      0.515
lane[*].fill_data[*]                                      256      0.495
lane[*].u_lane.rotated[*]                                 256      0.495
lane[*].u_lane.scrambled[*]                               256      0.494
lane[*].u_lane.scramble[*]                                256      0.449
lane[*].u_lane.row_index[*]                               256      0.364
lane[*].u_lane.row_rotate[*]                              192      0.272
lane[*].u_rowbuf.beat_word[*]                             256      0.149
mask_data[*]                                              256      0.145
lane[*].u_lane.stage_data[*]                               64      0.131
u_loader.in_data[*]                                        64      0.128
====================================================  =======  =========

Cells without a unit: 61.

Commands
--------

Run from the repository with run C's build folder (``B``) ::

  POWER_ODB=$B/signoff/cec/layout/final.odb POWER_CLASSES=classes.tsv \
    openroad -no_init -no_splash -exit -threads 1 scripts/power_classes.tcl
  python3 scripts/power_breakdown.py --instances $B/signoff/cec/power/instances.tsv \
    --activity $B/signoff/cec/activity/activity.tcl --classes classes.tsv \
    --total-mw 120.79821339432328 --clock-pin-pj 1.345 \
    --fixed fakeram_256x64=3.0 --fixed fakeram7_256x32=1.5 --title "Level cec, 1.0 GHz"
  python3 scripts/power_breakdown.py --instances $B/signoff/cec_1200/power/instances.tsv \
    --activity $B/signoff/cec_1200/activity/activity.tcl --classes classes.tsv \
    --total-mw 144.62976007962635 --clock-pin-pj 1.345 \
    --fixed fakeram_256x64=3.6 --fixed fakeram7_256x32=1.8 --title "Level cec_1200, 1.2 GHz"

The script stops when an instance of the power table is missing from the
classes file, a line cannot be read, a macro has no clock-pin activity, or
its sum with the fixed estimate differs from the check's total by more than
0.01 mW.
