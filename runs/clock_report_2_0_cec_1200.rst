.. Copy of build/reports/cec_1200/clock_report.rst of release 2.0's run C (commit 20147db); written by scripts/clock_report.tcl

Clock tree report
=================

Database build/cec/6_final.odb, timed with the constraints of level cec_1200 (constraints/cec_1200_func.sdc and constraints/cec_1200_shift.sdc). Each mode and corner was timed in an OpenROAD session of its own, with these parasitics:

- func SS: read_spef build/signoff/cec/parasitics/SS.spef
- func FF: read_spef build/signoff/cec/parasitics/FF.spef
- shift SS: read_spef build/signoff/cec/parasitics/SS.spef
- shift FF: read_spef build/signoff/cec/parasitics/FF.spef

Times are in ps. A latency is the midpoint of the early and late arrival of the active edge at a clock pin, counted from the clock's edge at its source port, so a generated clock's includes its divider.

Insertion delay and skew
------------------------

Each row counts the registers of one tree, without its macros and clock generators. Skew is the spread of their latencies, at most 80 ps.

=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  =========================================
Mode   Corner  Clock     Tree  Registers  Min    Mean   Max    Max limit  Skew  Result  Earliest pin                                       Latest pin
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  =========================================
func   SS      bond_clk  bond  267        359.3  361.8  366.8  <= 420     7.5   ok      mask_data[96]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
func   SS      cfg_clk   cfg   80         284.6  286.2  287.3  -          2.6   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                u_csr.count_clear_toggle$_SDFFE_PP0P_/CLK
func   SS      core_clk  core  9222       252.2  273.0  316.3  <= 350     64.2  ok      lane[3].u_rowbuf.g_fill[7].stored[37]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
func   SS      rd_clk    rd    103        169.1  171.2  173.3  -          4.2   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         tag_data[58]$_DFFE_PP_/CLK
func   FF      bond_clk  bond  267        222.2  224.7  228.2  <= 420     6.0   ok      mask_data[96]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
func   FF      cfg_clk   cfg   80         170.5  172.4  173.6  -          3.1   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK                    u_csr.count_clear_toggle$_SDFFE_PP0P_/CLK
func   FF      core_clk  core  9222       168.3  184.1  217.8  <= 350     49.5  ok      lane[1].u_rowbuf.g_fill[8].stored[45]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
func   FF      rd_clk    rd    103        102.4  105.4  107.1  -          4.7   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         u_tag_fifo.read_request$_DFF_P_/CLK
shift  SS      scan_clk  bond  267        316.8  319.3  324.3  -          7.5   ok      mask_data[96]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
shift  SS      scan_clk  cfg   80         357.2  358.7  359.8  -          2.6   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                u_csr.count_clear_toggle$_SDFFE_PP0P_/CLK
shift  SS      scan_clk  core  9222       293.3  314.1  357.4  -          64.2  ok      lane[3].u_rowbuf.g_fill[7].stored[37]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
shift  SS      scan_clk  rd    103        327.5  329.5  331.6  -          4.2   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         tag_data[58]$_DFFE_PP_/CLK
shift  FF      scan_clk  bond  267        188.2  190.6  194.1  -          6.0   ok      mask_data[96]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
shift  FF      scan_clk  cfg   80         207.5  209.4  210.6  -          3.1   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK                    u_csr.count_clear_toggle$_SDFFE_PP0P_/CLK
shift  FF      scan_clk  core  9222       188.1  203.9  237.6  -          49.5  ok      lane[1].u_rowbuf.g_fill[8].stored[45]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
shift  FF      scan_clk  rd    103        188.8  191.8  193.5  -          4.7   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         u_tag_fifo.read_request$_DFF_P_/CLK
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  =========================================

Scheduled offsets
-----------------

Each macro clock pin and each register that launches a generated clock, against its tree's register mean; each at most 150 ps either way. Slack is the worst of the paths into and out of the macro.

=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
Mode   Clock pin                                  Latency SS  Offset SS  Latency FF  Offset FF  Setup in SS  Setup out SS  Hold in SS  Hold out SS  Setup in FF  Setup out FF  Hold in FF  Hold out FF  Path served (worst hold in; worst setup out)
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
func   lane[0].u_lane.u_rcp0.u_macro/clk          233.2       -39.7      153.6       -30.5      124.3        548.5         75.6        130.0        313.2        565.6         25.7        136.8        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp2.u_macro/clk          230.7       -42.3      150.3       -33.8      122.7        518.3         63.3        121.5        359.4        547.6         17.5        133.9        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          233.1       -39.9      149.3       -34.8      64.1         246.1         112.5       116.6        358.2        358.2         43.7        124.3        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   lane[3].u_lane.u_dict.u_macro/clk          233.4       -39.5      149.6       -34.6      189.5        549.5         125.6       104.5        407.0        561.4         55.3        122.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          232.6       -40.3      148.8       -35.3      58.1         244.7         102.3       113.4        368.9        355.8         37.4        122.2        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
func   lane[2].u_lane.u_dict.u_macro/clk          232.6       -40.4      148.8       -35.3      221.5        561.5         143.3       95.2         408.1        574.3         68.7        113.0        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          235.3       -37.7      152.7       -31.4      81.5         221.7         80.8        129.6        358.1        358.1         24.0        136.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp1.u_macro/clk          235.0       -38.0      152.5       -31.6      96.8         149.9         86.4        125.1        315.0        313.2         37.9        131.2        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
func   lane[0].u_lane.u_dict.u_macro/clk          234.9       -38.0      152.4       -31.7      188.6        552.3         109.5       103.9        413.5        567.6         49.8        119.6        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
func   u_schedule.u_sch0.u_macro/clk              245.8       -27.2      161.9       -22.3      347.5        501.5         47.6        145.0        519.2        538.9         7.3         148.5        from u_schedule.stage_data[30]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          242.7       -30.3      159.1       -25.0      193.9        534.7         83.3        136.8        319.1        555.8         22.2        140.3        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[57]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          244.3       -28.6      157.3       -26.9      148.8        516.6         100.7       151.4        361.4        548.2         35.5        152.7        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              245.0       -28.0      165.4       -18.7      355.4        489.5         53.6        150.5        529.8        528.8         7.7         156.6        from u_schedule.stage_data[60]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          245.2       -27.7      159.3       -24.8      124.8        518.6         52.8        150.3        368.5        539.7         10.7        150.0        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[55]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          245.2       -27.7      159.2       -24.9      125.6        540.7         53.4        150.5        369.5        563.2         11.1        149.8        from lane[1].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
func   lane[1].u_lane.u_dict.u_macro/clk          238.0       -35.0      154.3       -29.8      207.3        547.1         135.4       111.5        431.2        562.8         58.7        125.9        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[42]$_DFF_P_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          251.2       -21.7      159.4       -24.7      159.1        503.2         74.3        153.2        377.1        540.4         22.0        149.6        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          251.7       -21.3      159.7       -24.4      160.3        484.5         89.5        169.8        380.0        529.5         29.3        165.1        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  159.6       -113.4     97.6        -86.5      -            -             -           -            -            -             -           -            bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       380.0       107.0      249.4       65.3       -            -             -           -            -            -             -           -            mask_clk source of core_clk
func   every macro (mean, worst)                  239.4       -33.5      155.2       -28.9      58.1         149.9         47.6        95.2         313.2        313.2         7.3         113.0        18 macros
shift  lane[0].u_lane.u_rcp0.u_macro/clk          274.3       -39.7      173.4       -30.5      7612.3       8036.5        75.6        130.0        7801.2       8053.6        25.7        136.8        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp2.u_macro/clk          271.8       -42.3      170.0       -33.8      7610.7       8006.3        63.3        121.5        7847.4       8035.6        17.5        133.9        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp1.u_macro/clk          274.2       -39.9      169.1       -34.8      7552.1       7734.1        112.5       116.6        7846.2       7846.2        43.7        124.3        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  lane[3].u_lane.u_dict.u_macro/clk          274.5       -39.5      169.3       -34.6      7677.5       8037.5        125.6       104.5        7895.0       8049.4        55.3        122.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
shift  lane[2].u_lane.u_rcp1.u_macro/clk          273.7       -40.3      168.6       -35.3      7546.1       7732.7        102.3       113.4        7856.9       7843.8        37.4        122.2        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
shift  lane[2].u_lane.u_dict.u_macro/clk          273.7       -40.4      168.5       -35.3      7709.5       8049.5        143.3       95.2         7896.1       8062.3        68.7        113.0        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp1.u_macro/clk          276.4       -37.7      172.5       -31.4      7569.5       7709.7        80.8        129.6        7846.1       7846.1        24.0        136.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp1.u_macro/clk          276.1       -38.0      172.3       -31.6      7584.9       7637.9        86.4        125.1        7803.0       7801.2        37.9        131.2        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
shift  lane[0].u_lane.u_dict.u_macro/clk          276.0       -38.0      172.2       -31.7      7676.6       8040.3        109.5       103.9        7901.5       8055.6        49.8        119.6        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
shift  u_schedule.u_sch0.u_macro/clk              286.8       -27.2      181.6       -22.3      7835.5       7989.5        47.6        145.0        8007.2       8026.9        7.3         148.5        from u_schedule.stage_data[30]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp2.u_macro/clk          283.8       -30.3      178.9       -25.0      7681.9       8022.7        83.3        136.8        7807.1       8043.8        22.2        140.3        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[56]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp0.u_macro/clk          285.4       -28.6      177.0       -26.9      7636.8       8004.6        100.7       151.4        7849.4       8036.2        35.5        152.7        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  u_schedule.u_sch1.u_macro/clk              286.0       -28.0      185.2       -18.7      7843.4       7977.5        53.6        150.5        8017.8       8016.8        7.7         156.6        from u_schedule.stage_data[60]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp2.u_macro/clk          286.3       -27.7      179.0       -24.8      7612.8       8006.6        52.8        150.3        7856.5       8027.7        10.7        150.0        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[55]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp0.u_macro/clk          286.3       -27.7      179.0       -24.9      7613.6       8028.7        53.4        150.5        7857.5       8051.2        11.1        149.8        from lane[1].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
shift  lane[1].u_lane.u_dict.u_macro/clk          279.1       -35.0      174.1       -29.8      7695.3       8035.1        135.4       111.5        7919.2       8050.8        58.7        125.9        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[42]$_DFF_P_/D
shift  lane[2].u_lane.u_rcp2.u_macro/clk          292.3       -21.7      179.1       -24.7      7647.1       7991.2        74.3        153.2        7865.1       8028.4        22.0        149.6        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp0.u_macro/clk          292.7       -21.3      179.4       -24.4      7648.3       7972.5        89.5        169.8        7868.0       8017.5        29.3        165.1        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  200.7       -113.4     117.4       -86.5      -            -             -           -            -            -             -           -            bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       421.1       107.0      269.2       65.3       -            -             -           -            -            -             -           -            mask_clk source of scan_clk
shift  every macro (mean, worst)                  280.5       -33.5      175.0       -28.9      7546.1       7637.9        47.6        95.2         7801.2       7801.2        7.3         113.0        18 macros
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================

Mask bus launch skew
--------------------

Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers, of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each at most 60 ps.

======  =======  ============  =============  ===========  ======  ==============  ===========
Corner  Arrival  Clock spread  Output spread  Port spread  Result  Earliest port   Latest port
======  =======  ============  =============  ===========  ======  ==============  ===========
SS      late     21.9          13.6           14.1         ok      mask_data[109]  mask_grp[4]
SS      early    19.6          14.6           12.2         ok      mask_data[109]  mask_grp[4]
FF      late     29.1          24.1           20.9         ok      mask_data[109]  mask_clk
FF      early    25.3          20.9           19.6         ok      mask_data[109]  mask_clk
======  =======  ============  =============  ===========  ======  ==============  ===========

A port's register is the start of its worst path launched by bond_clk. A port whose worst path starts elsewhere (mask_valid's idle input, launched by u_bond.bus_idle on core_clk) counts that path in the port spread only; such side launches:

- none

Result
------

Every limit is met.
