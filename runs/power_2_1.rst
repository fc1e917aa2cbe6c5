Power of release 2.1, by class and unit, against release 2.0
============================================================

The release run of release 2.1 (commit ``79f93d5``, ``runs/release_2_1.rst``), the sign-off command's power
check at each grade on the workload's activity at TT with extracted parasitics, broken down as release 2.0's run
C was in ``runs/power_2_0.rst``, with the same scripts (``scripts/power_classes.tcl`` on the run's
``build/signoff/cec/layout/final.odb``, then ``scripts/power_breakdown.py`` on each level's ``power/instances.tsv``
and ``activity/activity.tcl``, with ``--total-mw`` 76.13986 and 90.99669; generated tables). The power check's
totals: 76.1 mW at 1.0 GHz and 91.0 mW at 1.2 GHz (release 2.0: 120.8 and 144.6 mW; goals 90 and 108 mW).

By class, mW at 1.0 GHz and at 1.2 GHz:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 2.0, 1.0 GHz
     - 2.1, 1.0 GHz
     - 2.0, 1.2 GHz
     - 2.1, 1.2 GHz
   * - macro views, clock pins
     - 48.42
     - 6.88
     - 58.20
     - 8.34
   * - macro views, data pins and outputs
     - 0.11
     - 0.09
     - 0.13
     - 0.10
   * - macro views, leakage
     - 2.32
     - 2.32
     - 2.32
     - 2.32
   * - macros, fixed estimate of the limits
     - 51.00
     - 51.00
     - 61.20
     - 61.20
   * - clock tree buffers and inverters
     - 7.37
     - 5.92
     - 8.83
     - 7.09
   * - clock gates (18 macro gates, 44 / 60 register gates)
     - 0.02
     - 0.10
     - 0.03
     - 0.12
   * - clock muxes
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - registers
     - 7.29
     - 5.94
     - 8.77
     - 7.14
   * - of which the tag FIFO
     - 1.34
     - 0.12
     - 1.61
     - 0.13
   * - spare cells
     - 0.10
     - 0.10
     - 0.12
     - 0.12
   * - combinational logic
     - 4.01
     - 3.60
     - 4.84
     - 4.34
   * - hold buffers
     - 0.16
     - 0.19
     - 0.19
     - 0.23
   * - total (the power check's figure)
     - 120.80
     - 76.14
     - 144.63
     - 91.00

- The macro gates took the macro views' clock-pin power from 48.4 to 6.9 mW at 1.0 GHz (8.3 mW at 1.2 GHz),
  as the plan expected from release 2.0's duty of ``ce_in`` (6.9 / 8.3 mW); the gates themselves take 0.06 /
  0.07 mW.
- The tag FIFO's word gates took its registers from 1.34 to 0.12 mW, and the tree that drove them shrank: the
  tree's buffers and inverters take 5.9 mW against 7.4 mW. The 60 register gates (44 of the row buffers, 16 of
  the FIFO) take 0.04 mW in all.
- The fixed estimate (51.0 / 61.2 mW) is now two thirds of the total; no design change moves it.
- Leakage: 2.46 mW, of which the macros 2.32 mW; SLVT cells 0.093 mW (2.0: 0.080), LVT 0.047, RVT 0.001.

Level cec, 1.0 GHz
------------------

===============  ====================================  =======  =========  =========  =========  =========
class            part                                  cells    internal   switching  leakage    total    
===============  ====================================  =======  =========  =========  =========  =========
macros           view: clock pin                            18      6.880      0.000      0.000      6.880
macros           view: leakage                               0      0.000      0.000      2.320      2.320
macros           view: data pins and outputs                 0      0.036      0.050      0.000      0.086
macros           (sum)                                      18      6.916      0.050      2.320      9.286
clock network    tree buffers and inverters               1433      3.467      2.379      0.076      5.921
clock network    macro clock gates                          18      0.028      0.032      0.000      0.060
clock network    register clock gates                       60      0.037      0.002      0.000      0.039
clock network    clock muxes                                 4      0.003      0.004      0.000      0.007
clock network    (sum)                                    1515      3.534      2.417      0.077      6.028
registers        lane u_lane                              2341      3.122      0.292      0.006      3.420
registers        lane u_rowbuf                            5383      1.435      0.092      0.016      1.542
registers        u_csr                                     229      0.244      0.003      0.001      0.248
registers        u_sequencer                               193      0.235      0.002      0.000      0.238
registers        u_loader                                  106      0.147      0.021      0.000      0.168
registers        u_tag_fifo                               1168      0.111      0.002      0.003      0.116
registers        u_schedule                                 73      0.087      0.001      0.000      0.089
registers        u_tagger                                   51      0.062      0.000      0.000      0.063
registers        u_bond                                     38      0.043      0.003      0.000      0.046
registers        u_rst_cfg                                  12      0.008      0.000      0.000      0.008
registers        u_rst_core                                  2      0.003      0.000      0.000      0.003
registers        u_rst_rd                                    2      0.001      0.000      0.000      0.001
registers        (sum)                                    9598      5.498      0.416      0.027      5.940
spares           flip-flops                                 76      0.095      0.000      0.000      0.095
spares           gates and ties                            456      0.000      0.000      0.001      0.001
spares           (sum)                                     532      0.095      0.000      0.001      0.096
combinational    lane u_lane                             10129      1.349      0.952      0.011      2.311
combinational    lane u_rowbuf                            7409      0.436      0.402      0.017      0.855
combinational    u_tag_fifo                               2799      0.048      0.036      0.004      0.089
combinational    u_sequencer                               872      0.079      0.003      0.001      0.084
combinational    u_loader                                  480      0.045      0.038      0.000      0.083
combinational    u_bond                                    749      0.033      0.039      0.001      0.073
combinational    u_csr                                     994      0.067      0.001      0.001      0.070
combinational    u_schedule                                166      0.013      0.006      0.000      0.019
combinational    no unit (port buffers)                     83      0.007      0.004      0.000      0.011
combinational    u_tagger                                  146      0.005      0.003      0.000      0.008
combinational    u_rst_cfg                                  51      0.000      0.000      0.000      0.000
combinational    u_rst_core                                 11      0.000      0.000      0.000      0.000
combinational    u_rst_rd                                    6      0.000      0.000      0.000      0.000
combinational    u_core_clkmux                               3      0.000      0.000      0.000      0.000
combinational    u_rd_clkmux                                 2      0.000      0.000      0.000      0.000
combinational    u_cfg_clkmux                                1      0.000      0.000      0.000      0.000
combinational    (sum)                                   23901      2.083      1.484      0.036      3.603
hold buffers     all                                      3294      0.122      0.066      0.000      0.188
hold buffers     (sum)                                    3294      0.122      0.066      0.000      0.188
physical         taps, fillers                           78144      0.000      0.000      0.000      0.000
physical         (sum)                                   78144      0.000      0.000      0.000      0.000
macros           fixed estimate of the limits               18                                      51.000
total                                                                                               76.140
===============  ====================================  =======  =========  =========  =========  =========

Leakage by threshold flavour (mW): macros 2.320, SLVT 0.093, LVT 0.047, RVT 0.001

==================================  =================  ============  ==========  ==========  =========  ========
macro                               master             edges/ns      clock pin   data pins   leakage    fixed   
==================================  =================  ============  ==========  ==========  =========  ========
lane[0].u_lane.u_dict.u_macro       fakeram_256x64            0.403       1.083       0.011      0.129     3.000
lane[0].u_lane.u_rcp0.u_macro       fakeram_256x64            0.078       0.210       0.003      0.129     3.000
lane[0].u_lane.u_rcp1.u_macro       fakeram_256x64            0.078       0.210       0.005      0.129     3.000
lane[0].u_lane.u_rcp2.u_macro       fakeram_256x64            0.078       0.210       0.004      0.129     3.000
lane[1].u_lane.u_dict.u_macro       fakeram_256x64            0.403       1.083       0.009      0.129     3.000
lane[1].u_lane.u_rcp0.u_macro       fakeram_256x64            0.060       0.161       0.003      0.129     3.000
lane[1].u_lane.u_rcp1.u_macro       fakeram_256x64            0.060       0.161       0.003      0.129     3.000
lane[1].u_lane.u_rcp2.u_macro       fakeram_256x64            0.060       0.161       0.004      0.129     3.000
lane[2].u_lane.u_dict.u_macro       fakeram_256x64            0.403       1.083       0.007      0.129     3.000
lane[2].u_lane.u_rcp0.u_macro       fakeram_256x64            0.057       0.154       0.002      0.129     3.000
lane[2].u_lane.u_rcp1.u_macro       fakeram_256x64            0.057       0.154       0.003      0.129     3.000
lane[2].u_lane.u_rcp2.u_macro       fakeram_256x64            0.057       0.154       0.004      0.129     3.000
lane[3].u_lane.u_dict.u_macro       fakeram_256x64            0.403       1.083       0.014      0.129     3.000
lane[3].u_lane.u_rcp0.u_macro       fakeram_256x64            0.071       0.190       0.002      0.129     3.000
lane[3].u_lane.u_rcp1.u_macro       fakeram_256x64            0.071       0.190       0.003      0.129     3.000
lane[3].u_lane.u_rcp2.u_macro       fakeram_256x64            0.071       0.190       0.004      0.129     3.000
u_schedule.u_sch0.u_macro           fakeram7_256x32           0.075       0.202       0.003      0.129     1.500
u_schedule.u_sch1.u_macro           fakeram7_256x32           0.075       0.202       0.002      0.129     1.500
==================================  =================  ============  ==========  ==========  =========  ========

Largest register groups (bit and lane indices merged), mW:

====================================================  =======  =========
register group                                        bits     total    
====================================================  =======  =========
lane[*].u_rowbuf.shift_half[*]                           2304      0.899
lane[*].u_lane.scrambled[*]                               256      0.405
lane[*].u_lane.u_rotate.first[*]                          256      0.404
lane[*].u_lane.dictionary_word[*]                         256      0.402
lane[*].u_rowbuf.g_fill[*].stored[*]                     2560      0.393
lane[*].fill_data[*]                                      256      0.392
lane[*].u_lane.rotated[*]                                 256      0.392
lane[*].u_lane.scramble[*]                                256      0.374
lane[*].u_lane.row_index[*]                               256      0.303
lane[*].u_lane.row_rotate[*]                              192      0.227
lane[*].u_rowbuf.beat_word[*]                             256      0.123
mask_data[*]                                              256      0.121
lane[*].u_lane.stage_data[*]                               64      0.111
u_loader.in_data[*]                                        64      0.110
u_csr.error_count[*][*]                                    80      0.101
====================================================  =======  =========

Cells without a unit: 83.

Level cec_1200, 1.2 GHz
-----------------------

===============  ====================================  =======  =========  =========  =========  =========
class            part                                  cells    internal   switching  leakage    total    
===============  ====================================  =======  =========  =========  =========  =========
macros           view: clock pin                            18      8.338      0.000      0.000      8.338
macros           view: leakage                               0      0.000      0.000      2.320      2.320
macros           view: data pins and outputs                 0      0.043      0.060      0.000      0.103
macros           (sum)                                      18      8.381      0.060      2.320     10.761
clock network    tree buffers and inverters               1433      4.160      2.852      0.076      7.088
clock network    macro clock gates                          18      0.033      0.039      0.000      0.072
clock network    register clock gates                       60      0.044      0.003      0.000      0.047
clock network    clock muxes                                 4      0.004      0.005      0.000      0.009
clock network    (sum)                                    1515      4.241      2.899      0.077      7.216
registers        lane u_lane                              2341      3.759      0.355      0.006      4.120
registers        lane u_rowbuf                            5383      1.730      0.110      0.016      1.856
registers        u_csr                                     229      0.293      0.004      0.001      0.298
registers        u_sequencer                               193      0.283      0.002      0.000      0.286
registers        u_loader                                  106      0.177      0.025      0.000      0.202
registers        u_tag_fifo                               1168      0.124      0.002      0.003      0.129
registers        u_schedule                                 73      0.105      0.002      0.000      0.107
registers        u_tagger                                   51      0.075      0.000      0.000      0.075
registers        u_bond                                     38      0.052      0.003      0.000      0.055
registers        u_rst_cfg                                  12      0.009      0.000      0.000      0.009
registers        u_rst_core                                  2      0.003      0.000      0.000      0.003
registers        u_rst_rd                                    2      0.001      0.000      0.000      0.001
registers        (sum)                                    9598      6.611      0.504      0.027      7.141
spares           flip-flops                                 76      0.114      0.000      0.000      0.115
spares           gates and ties                            456      0.000      0.000      0.001      0.001
spares           (sum)                                     532      0.114      0.000      0.001      0.115
combinational    lane u_lane                             10129      1.628      1.148      0.011      2.787
combinational    lane u_rowbuf                            7409      0.525      0.487      0.017      1.029
combinational    u_tag_fifo                               2799      0.057      0.043      0.004      0.105
combinational    u_sequencer                               872      0.095      0.004      0.001      0.100
combinational    u_loader                                  480      0.054      0.045      0.000      0.099
combinational    u_bond                                    749      0.039      0.047      0.001      0.087
combinational    u_csr                                     994      0.081      0.001      0.001      0.083
combinational    u_schedule                                166      0.016      0.007      0.000      0.023
combinational    no unit (port buffers)                     83      0.009      0.005      0.000      0.013
combinational    u_tagger                                  146      0.006      0.003      0.000      0.009
combinational    u_rst_cfg                                  51      0.000      0.000      0.000      0.001
combinational    u_rst_core                                 11      0.000      0.000      0.000      0.000
combinational    u_rst_rd                                    6      0.000      0.000      0.000      0.000
combinational    u_core_clkmux                               3      0.000      0.000      0.000      0.000
combinational    u_rd_clkmux                                 2      0.000      0.000      0.000      0.000
combinational    u_cfg_clkmux                                1      0.000      0.000      0.000      0.000
combinational    (sum)                                   23901      2.510      1.792      0.036      4.338
hold buffers     all                                      3294      0.146      0.079      0.000      0.226
hold buffers     (sum)                                    3294      0.146      0.079      0.000      0.226
physical         taps, fillers                           78144      0.000      0.000      0.000      0.000
physical         (sum)                                   78144      0.000      0.000      0.000      0.000
macros           fixed estimate of the limits               18                                      61.200
total                                                                                               90.997
===============  ====================================  =======  =========  =========  =========  =========

Leakage by threshold flavour (mW): macros 2.320, SLVT 0.093, LVT 0.047, RVT 0.001

==================================  =================  ============  ==========  ==========  =========  ========
macro                               master             edges/ns      clock pin   data pins   leakage    fixed   
==================================  =================  ============  ==========  ==========  =========  ========
lane[0].u_lane.u_dict.u_macro       fakeram_256x64            0.496       1.335       0.013      0.129     3.600
lane[0].u_lane.u_rcp0.u_macro       fakeram_256x64            0.090       0.243       0.004      0.129     3.600
lane[0].u_lane.u_rcp1.u_macro       fakeram_256x64            0.090       0.243       0.006      0.129     3.600
lane[0].u_lane.u_rcp2.u_macro       fakeram_256x64            0.090       0.243       0.005      0.129     3.600
lane[1].u_lane.u_dict.u_macro       fakeram_256x64            0.496       1.335       0.012      0.129     3.600
lane[1].u_lane.u_rcp0.u_macro       fakeram_256x64            0.071       0.192       0.004      0.129     3.600
lane[1].u_lane.u_rcp1.u_macro       fakeram_256x64            0.071       0.192       0.003      0.129     3.600
lane[1].u_lane.u_rcp2.u_macro       fakeram_256x64            0.071       0.192       0.005      0.129     3.600
lane[2].u_lane.u_dict.u_macro       fakeram_256x64            0.496       1.335       0.008      0.129     3.600
lane[2].u_lane.u_rcp0.u_macro       fakeram_256x64            0.066       0.177       0.003      0.129     3.600
lane[2].u_lane.u_rcp1.u_macro       fakeram_256x64            0.066       0.177       0.003      0.129     3.600
lane[2].u_lane.u_rcp2.u_macro       fakeram_256x64            0.066       0.177       0.005      0.129     3.600
lane[3].u_lane.u_dict.u_macro       fakeram_256x64            0.496       1.335       0.017      0.129     3.600
lane[3].u_lane.u_rcp0.u_macro       fakeram_256x64            0.084       0.227       0.003      0.129     3.600
lane[3].u_lane.u_rcp1.u_macro       fakeram_256x64            0.084       0.227       0.003      0.129     3.600
lane[3].u_lane.u_rcp2.u_macro       fakeram_256x64            0.084       0.227       0.004      0.129     3.600
u_schedule.u_sch0.u_macro           fakeram7_256x32           0.090       0.243       0.004      0.129     1.800
u_schedule.u_sch1.u_macro           fakeram7_256x32           0.090       0.243       0.002      0.129     1.800
==================================  =================  ============  ==========  ==========  =========  ========

Largest register groups (bit and lane indices merged), mW:

====================================================  =======  =========
register group                                        bits     total    
====================================================  =======  =========
lane[*].u_rowbuf.shift_half[*]                           2304      1.079
lane[*].u_lane.scrambled[*]                               256      0.489
lane[*].u_lane.u_rotate.first[*]                          256      0.488
lane[*].u_lane.dictionary_word[*]                         256      0.486
lane[*].u_rowbuf.g_fill[*].stored[*]                     2560      0.476
lane[*].fill_data[*]                                      256      0.474
lane[*].u_lane.rotated[*]                                 256      0.473
lane[*].u_lane.scramble[*]                                256      0.449
lane[*].u_lane.row_index[*]                               256      0.364
lane[*].u_lane.row_rotate[*]                              192      0.273
lane[*].u_rowbuf.beat_word[*]                             256      0.148
mask_data[*]                                              256      0.145
lane[*].u_lane.stage_data[*]                               64      0.134
u_loader.in_data[*]                                        64      0.132
u_csr.error_count[*][*]                                    80      0.121
====================================================  =======  =========

Cells without a unit: 83.
