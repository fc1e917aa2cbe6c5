.. Copy of build/reports/cec/clock_report.rst of release 2.0's run C (commit 20147db); written by scripts/clock_report.tcl

Clock tree report
=================

Database build/cec/6_final.odb, timed with the constraints of level cec (constraints/cec_func.sdc and constraints/cec_shift.sdc). Each mode and corner was timed in an OpenROAD session of its own, with these parasitics:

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
func   lane[0].u_lane.u_rcp0.u_macro/clk          233.2       -39.7      153.6       -30.5      292.3        716.5         75.6        130.0        481.2        733.6         25.7        136.8        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp2.u_macro/clk          230.7       -42.3      150.3       -33.8      290.7        686.3         63.3        121.5        527.4        715.6         17.5        133.9        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          233.1       -39.9      149.3       -34.8      232.1        414.1         112.5       116.6        526.2        526.2         43.7        124.3        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   lane[3].u_lane.u_dict.u_macro/clk          233.4       -39.5      149.6       -34.6      357.5        717.5         125.6       104.5        575.0        729.4         55.3        122.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          232.6       -40.3      148.8       -35.3      226.1        412.7         102.3       113.4        536.9        523.8         37.4        122.2        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
func   lane[2].u_lane.u_dict.u_macro/clk          232.6       -40.4      148.8       -35.3      389.5        729.5         143.3       95.2         576.1        742.3         68.7        113.0        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          235.3       -37.7      152.7       -31.4      249.5        389.7         80.8        129.6        526.1        526.1         24.0        136.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp1.u_macro/clk          235.0       -38.0      152.5       -31.6      264.8        317.9         86.4        125.1        483.0        481.2         37.9        131.2        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
func   lane[0].u_lane.u_dict.u_macro/clk          234.9       -38.0      152.4       -31.7      356.6        720.3         109.5       103.9        581.5        735.6         49.8        119.6        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
func   u_schedule.u_sch0.u_macro/clk              245.8       -27.2      161.9       -22.3      515.5        669.5         47.6        145.0        687.2        706.9         7.3         148.5        from u_schedule.stage_data[30]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          242.7       -30.3      159.1       -25.0      361.9        702.7         83.3        136.8        487.1        723.8         22.2        140.3        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[57]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          244.3       -28.6      157.3       -26.9      316.8        684.6         100.7       151.4        529.4        716.2         35.5        152.7        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              245.0       -28.0      165.4       -18.7      523.4        657.5         53.6        150.5        697.8        696.8         7.7         156.6        from u_schedule.stage_data[60]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          245.2       -27.7      159.3       -24.8      292.8        686.6         52.8        150.3        536.5        707.7         10.7        150.0        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[55]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          245.2       -27.7      159.2       -24.9      293.6        708.7         53.4        150.5        537.5        731.2         11.1        149.8        from lane[1].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
func   lane[1].u_lane.u_dict.u_macro/clk          238.0       -35.0      154.3       -29.8      375.3        715.1         135.4       111.5        599.2        730.8         58.7        125.9        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[42]$_DFF_P_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          251.2       -21.7      159.4       -24.7      327.1        671.2         74.3        153.2        545.1        708.4         22.0        149.6        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          251.7       -21.3      159.7       -24.4      328.3        652.5         89.5        169.8        548.0        697.5         29.3        165.1        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  159.6       -113.4     97.6        -86.5      -            -             -           -            -            -             -           -            bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       380.0       107.0      249.4       65.3       -            -             -           -            -            -             -           -            mask_clk source of core_clk
func   every macro (mean, worst)                  239.4       -33.5      155.2       -28.9      226.1        317.9         47.6        95.2         481.2        481.2         7.3         113.0        18 macros
shift  lane[0].u_lane.u_rcp0.u_macro/clk          274.3       -39.7      173.4       -30.5      9292.3       9716.5        75.6        130.0        9481.2       9733.6        25.7        136.8        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp2.u_macro/clk          271.8       -42.3      170.0       -33.8      9290.7       9686.3        63.3        121.5        9527.4       9715.6        17.5        133.9        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp1.u_macro/clk          274.2       -39.9      169.1       -34.8      9232.1       9414.1        112.5       116.6        9526.2       9526.2        43.7        124.3        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  lane[3].u_lane.u_dict.u_macro/clk          274.5       -39.5      169.3       -34.6      9357.5       9717.5        125.6       104.5        9575.0       9729.4        55.3        122.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
shift  lane[2].u_lane.u_rcp1.u_macro/clk          273.7       -40.3      168.6       -35.3      9226.1       9412.7        102.3       113.4        9536.9       9523.8        37.4        122.2        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
shift  lane[2].u_lane.u_dict.u_macro/clk          273.7       -40.4      168.5       -35.3      9389.5       9729.5        143.3       95.2         9576.1       9742.3        68.7        113.0        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp1.u_macro/clk          276.4       -37.7      172.5       -31.4      9249.5       9389.7        80.8        129.6        9526.1       9526.1        24.0        136.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp1.u_macro/clk          276.1       -38.0      172.3       -31.6      9264.9       9317.9        86.4        125.1        9483.0       9481.2        37.9        131.2        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
shift  lane[0].u_lane.u_dict.u_macro/clk          276.0       -38.0      172.2       -31.7      9356.6       9720.3        109.5       103.9        9581.5       9735.6        49.8        119.6        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
shift  u_schedule.u_sch0.u_macro/clk              286.8       -27.2      181.6       -22.3      9515.5       9669.5        47.6        145.0        9687.2       9706.9        7.3         148.5        from u_schedule.stage_data[30]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp2.u_macro/clk          283.8       -30.3      178.9       -25.0      9361.9       9702.7        83.3        136.8        9487.1       9723.8        22.2        140.3        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[56]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp0.u_macro/clk          285.4       -28.6      177.0       -26.9      9316.8       9684.6        100.7       151.4        9529.4       9716.2        35.5        152.7        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  u_schedule.u_sch1.u_macro/clk              286.0       -28.0      185.2       -18.7      9523.4       9657.5        53.6        150.5        9697.8       9696.8        7.7         156.6        from u_schedule.stage_data[60]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp2.u_macro/clk          286.3       -27.7      179.0       -24.8      9292.8       9686.6        52.8        150.3        9536.5       9707.7        10.7        150.0        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[55]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp0.u_macro/clk          286.3       -27.7      179.0       -24.9      9293.6       9708.7        53.4        150.5        9537.5       9731.2        11.1        149.8        from lane[1].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
shift  lane[1].u_lane.u_dict.u_macro/clk          279.1       -35.0      174.1       -29.8      9375.3       9715.1        135.4       111.5        9599.2       9730.8        58.7        125.9        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[42]$_DFF_P_/D
shift  lane[2].u_lane.u_rcp2.u_macro/clk          292.3       -21.7      179.1       -24.7      9327.1       9671.2        74.3        153.2        9545.1       9708.4        22.0        149.6        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp0.u_macro/clk          292.7       -21.3      179.4       -24.4      9328.3       9652.5        89.5        169.8        9548.0       9697.5        29.3        165.1        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  200.7       -113.4     117.4       -86.5      -            -             -           -            -            -             -           -            bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       421.1       107.0      269.2       65.3       -            -             -           -            -            -             -           -            mask_clk source of scan_clk
shift  every macro (mean, worst)                  280.5       -33.5      175.0       -28.9      9226.1       9317.9        47.6        95.2         9481.2       9481.2        7.3         113.0        18 macros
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
