Clock tree report
=================

The clock report of the signed-off database, written by scripts/clock_report.tcl (make clock-report) with sign-off's parasitics and copied here from build/reports/clock_report.rst.

Database build/cec/6_final.odb. Each mode and corner was timed in an OpenROAD session of its own, with these parasitics:

- func SS: read_spef build/signoff/cec/parasitics/SS.spef
- func FF: read_spef build/signoff/cec/parasitics/FF.spef
- shift SS: read_spef build/signoff/cec/parasitics/SS.spef
- shift FF: read_spef build/signoff/cec/parasitics/FF.spef

Times are in ps. A latency is the midpoint of the early and late arrival of the active edge at a clock pin, counted from the clock's edge at its source port, so a generated clock's includes its divider.

Insertion delay and skew
------------------------

Each row counts the registers of one tree, without its macros and clock generators. Skew is the spread of their latencies, at most 80 ps.

=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  ============================================  =================================================
Mode   Corner  Clock     Tree  Registers  Min    Mean   Max    Max limit  Skew  Result  Earliest pin                                  Latest pin
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  ============================================  =================================================
func   SS      bond_clk  bond  267        356.8  359.2  363.6  <= 420     6.8   ok      mask_data[149]$_DFFE_PP_/CLK                  mask_data[211]$_DFFE_PP_/CLK
func   SS      cfg_clk   cfg   80         287.5  290.1  291.8  -          4.3   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK               u_csr.aw_addr[1]$_DFFE_PP_/CLK
func   SS      core_clk  core  9073       261.7  273.1  290.0  <= 350     28.3  ok      lane[2].u_rowbuf.shift_half[568]$_DFF_P_/CLK  lane[3].u_rowbuf.g_fill[6].stored[23]$_DFF_P_/CLK
func   SS      rd_clk    rd    103        174.0  178.2  183.6  -          9.6   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK    tag_data[51]$_DFFE_PP_/CLK
func   FF      bond_clk  bond  267        221.3  223.8  227.0  <= 420     5.7   ok      mask_data[98]$_DFFE_PP_/CLK                   mask_data[211]$_DFFE_PP_/CLK
func   FF      cfg_clk   cfg   80         173.2  176.0  177.9  -          4.6   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK               u_csr.aw_addr[1]$_DFFE_PP_/CLK
func   FF      core_clk  core  9073       174.9  185.4  202.7  <= 350     27.8  ok      lane[2].u_rowbuf.shift_half[568]$_DFF_P_/CLK  lane[2].fill_word[2]$_SDFFE_PP0P_/CLK
func   FF      rd_clk    rd    103        102.1  106.2  110.5  -          8.3   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK    tag_data[51]$_DFFE_PP_/CLK
shift  SS      scan_clk  bond  267        308.9  311.3  315.7  -          6.8   ok      mask_data[149]$_DFFE_PP_/CLK                  mask_data[211]$_DFFE_PP_/CLK
shift  SS      scan_clk  cfg   80         328.6  331.2  332.9  -          4.3   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK               u_csr.aw_addr[1]$_DFFE_PP_/CLK
shift  SS      scan_clk  core  9073       302.1  313.6  330.4  -          28.3  ok      lane[2].u_rowbuf.shift_half[568]$_DFF_P_/CLK  lane[3].u_rowbuf.g_fill[6].stored[23]$_DFF_P_/CLK
shift  SS      scan_clk  rd    103        313.9  318.0  323.4  -          9.6   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK    tag_data[51]$_DFFE_PP_/CLK
shift  FF      scan_clk  bond  267        182.8  185.3  188.5  -          5.7   ok      mask_data[98]$_DFFE_PP_/CLK                   mask_data[211]$_DFFE_PP_/CLK
shift  FF      scan_clk  cfg   80         193.5  196.2  198.1  -          4.6   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK               u_csr.aw_addr[1]$_DFFE_PP_/CLK
shift  FF      scan_clk  core  9073       194.6  205.1  222.4  -          27.8  ok      lane[2].u_rowbuf.shift_half[568]$_DFF_P_/CLK  lane[2].fill_word[2]$_SDFFE_PP0P_/CLK
shift  FF      scan_clk  rd    103        178.5  182.5  186.8  -          8.3   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK    tag_data[51]$_DFFE_PP_/CLK
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  ============================================  =================================================

Scheduled offsets
-----------------

Each macro clock pin and each register that launches a generated clock, against its tree's register mean; each at most 150 ps either way. Slack is the worst of the paths into and out of the macro.

=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
Mode   Clock pin                                  Latency SS  Offset SS  Latency FF  Offset FF  Setup in SS  Setup out SS  Hold in SS  Hold out SS  Setup in FF  Setup out FF  Hold in FF  Hold out FF  Path served (worst hold in; worst setup out)
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
func   lane[3].u_lane.u_rcp2.u_macro/clk          211.3       -61.8      141.0       -44.4      306.0        690.0         74.0        110.2        536.4        714.3         22.3        128.3        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          250.6       -22.5      156.0       -29.4      229.0        365.5         109.3       144.3        526.1        490.5         40.1        136.4        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[33]$_DFFE_PP_/D
func   lane[2].u_lane.u_dict.u_macro/clk          251.1       -22.0      156.3       -29.1      391.5        695.1         110.7       128.5        579.9        724.4         54.3        128.6        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[53]$_DFF_P_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          224.1       -49.1      146.2       -39.1      241.6        386.5         90.9        120.6        528.6        504.5         36.3        127.9        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[62]$_DFFE_PP_/D
func   lane[3].u_lane.u_dict.u_macro/clk          224.2       -48.9      146.4       -39.0      356.2        713.8         125.3       98.9         561.5        724.6         51.0        115.5        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[47]$_DFF_P_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          232.4       -40.7      153.9       -31.5      278.7        673.6         72.3        133.4        535.6        705.7         10.2        143.2        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          232.6       -40.5      154.0       -31.3      280.2        665.5         96.4        134.0        539.8        696.7         20.7        143.7        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[58]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp1.u_macro/clk          252.2       -21.0      159.6       -25.8      247.4        290.2         61.6        137.8        457.7        452.8         21.4        128.5        from lane[0].u_lane.stage_data[2]$_DFF_P_/QN; to lane[0].u_lane.row_rotate[28]$_DFFE_PP_/D
func   lane[0].u_lane.u_dict.u_macro/clk          251.9       -21.2      159.4       -26.0      337.4        693.4         61.7        130.7        583.8        719.5         27.3        136.0        from lane[0].u_lane.stage_data[1]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[14]$_DFF_P_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          219.1       -54.1      145.3       -40.0      231.3        276.7         88.2        108.3        487.4        413.3         26.8        126.2        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.row_rotate[9]$_DFFE_PP_/D
func   lane[1].u_lane.u_dict.u_macro/clk          218.5       -54.6      144.8       -40.6      338.7        725.3         137.4       107.1        576.2        731.5         58.8        128.3        from lane[0].u_lane.stage_addr[3]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[32]$_DFF_P_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          213.7       -59.4      137.8       -47.6      261.0        725.4         93.2        125.4        484.7        741.2         35.7        133.8        from lane[0].u_lane.stage_data[63]$_DFF_P_/QN; to lane[1].u_lane.row_index[43]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          261.1       -12.0      160.5       -24.9      355.7        674.7         46.0        172.2        505.0        713.9         18.2        156.7        from lane[0].u_lane.stage_data[63]$_DFF_P_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          239.4       -33.7      155.6       -29.7      345.5        674.2         58.7        162.0        544.4        707.3         16.7        160.9        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              246.6       -26.5      162.2       -23.1      537.1        651.9         50.2        157.1        707.8        697.4         7.8         157.0        from u_schedule.stage_data[48]$_DFFE_PP_/QN; to u_sequencer.entry_following[0]$_DFFE_PP_/D
func   u_schedule.u_sch0.u_macro/clk              247.2       -25.9      162.8       -22.6      533.1        642.1         46.0        158.4        703.7        689.2         5.2         158.5        from u_schedule.stage_data[17]$_DFFE_PP_/QN; to u_sequencer.entry_base[6]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          262.0       -11.1      170.3       -15.0      338.8        672.8         45.8        176.7        470.2        703.6         6.7         167.5        from lane[0].u_lane.stage_data[44]$_DFF_P_/QN; to lane[0].u_lane.scramble[63]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp0.u_macro/clk          261.9       -11.2      170.2       -15.1      289.8        678.4         46.9        175.6        468.2        709.7         7.8         166.9        from lane[0].u_lane.stage_data[44]$_DFF_P_/QN; to lane[0].u_lane.row_index[51]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  159.9       -113.3     98.0        -87.3      -            -             -           -            -            -             -           -            bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       381.4       108.2      246.8       61.5       -            -             -           -            -            -             -           -            mask_clk source of core_clk
func   every macro (mean, worst)                  238.9       -34.2      154.6       -30.8      229.0        276.7         45.8        98.9         457.7        413.3         5.2         115.5        18 macros
shift  lane[3].u_lane.u_rcp2.u_macro/clk          251.7       -61.8      160.7       -44.4      9306.0       9690.0        74.0        110.2        9536.4       9714.3        22.3        128.3        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp1.u_macro/clk          291.1       -22.5      175.7       -29.4      9229.0       9365.5        109.3       144.3        9526.1       9490.5        40.1        136.4        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[33]$_DFFE_PP_/D
shift  lane[2].u_lane.u_dict.u_macro/clk          291.6       -22.0      176.0       -29.1      9391.5       9695.1        110.7       128.5        9579.9       9724.4        54.3        128.6        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[53]$_DFF_P_/D
shift  lane[3].u_lane.u_rcp1.u_macro/clk          264.5       -49.1      165.9       -39.1      9241.6       9386.5        90.9        120.6        9528.6       9504.5        36.3        127.9        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[62]$_DFFE_PP_/D
shift  lane[3].u_lane.u_dict.u_macro/clk          264.6       -48.9      166.1       -39.0      9356.2       9713.8        125.3       98.9         9561.5       9724.6        51.0        115.5        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[47]$_DFF_P_/D
shift  lane[2].u_lane.u_rcp2.u_macro/clk          272.9       -40.7      173.6       -31.5      9278.7       9673.6        72.3        133.4        9535.6       9705.8        10.2        143.2        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp0.u_macro/clk          273.1       -40.5      173.7       -31.3      9280.2       9665.5        96.4        134.0        9539.8       9696.7        20.7        143.7        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[58]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp1.u_macro/clk          292.6       -21.0      179.2       -25.8      9247.4       9290.2        61.6        137.8        9457.7       9452.8        21.4        128.5        from lane[0].u_lane.stage_data[2]$_DFF_P_/QN; to lane[0].u_lane.row_rotate[28]$_DFFE_PP_/D
shift  lane[0].u_lane.u_dict.u_macro/clk          292.3       -21.2      179.1       -26.0      9337.4       9693.4        61.7        130.7        9583.8       9719.5        27.3        136.0        from lane[0].u_lane.stage_data[1]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[14]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp1.u_macro/clk          259.5       -54.1      165.0       -40.0      9231.3       9276.7        88.2        108.3        9487.4       9413.3        26.8        126.2        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.row_rotate[9]$_DFFE_PP_/D
shift  lane[1].u_lane.u_dict.u_macro/clk          258.9       -54.6      164.5       -40.6      9338.7       9725.3        137.4       107.1        9576.2       9731.5        58.8        128.3        from lane[0].u_lane.stage_addr[3]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[32]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp0.u_macro/clk          254.1       -59.4      157.5       -47.6      9261.0       9725.4        93.2        125.4        9484.7       9741.2        35.7        133.8        from lane[0].u_lane.stage_data[63]$_DFF_P_/QN; to lane[1].u_lane.row_index[43]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp2.u_macro/clk          301.6       -12.0      180.2       -24.9      9355.7       9674.7        46.0        172.2        9505.0       9713.9        18.2        156.7        from lane[0].u_lane.stage_data[63]$_DFF_P_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp0.u_macro/clk          279.8       -33.7      175.3       -29.7      9345.5       9674.2        58.7        162.0        9544.4       9707.3        16.7        160.9        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  u_schedule.u_sch1.u_macro/clk              287.0       -26.5      181.9       -23.1      9537.1       9651.9        50.2        157.1        9707.8       9697.4        7.8         157.0        from u_schedule.stage_data[48]$_DFFE_PP_/QN; to u_sequencer.entry_following[0]$_DFFE_PP_/D
shift  u_schedule.u_sch0.u_macro/clk              287.6       -25.9      182.4       -22.6      9533.1       9642.1        46.0        158.4        9703.7       9689.2        5.2         158.5        from u_schedule.stage_data[17]$_DFFE_PP_/QN; to u_sequencer.entry_base[6]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp2.u_macro/clk          302.4       -11.1      190.0       -15.0      9338.8       9672.8        45.8        176.7        9470.2       9703.6        6.7         167.5        from lane[0].u_lane.stage_data[44]$_DFF_P_/QN; to lane[0].u_lane.scramble[63]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp0.u_macro/clk          302.3       -11.2      189.9       -15.1      9289.8       9678.4        46.9        175.6        9468.2       9709.7        7.8         166.9        from lane[0].u_lane.stage_data[44]$_DFF_P_/QN; to lane[0].u_lane.row_index[51]$_DFFE_PP_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  200.3       -113.3     117.7       -87.3      -            -             -           -            -            -             -           -            bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       421.8       108.2      266.5       61.5       -            -             -           -            -            -             -           -            mask_clk source of scan_clk
shift  every macro (mean, worst)                  279.3       -34.2      174.3       -30.8      9229.0       9276.7        45.8        98.9         9457.7       9413.3        5.2         115.5        18 macros
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================

Mask bus launch skew
--------------------

Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers, of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each at most 60 ps.

======  =======  ============  =============  ===========  ======  ==============  ===========
Corner  Arrival  Clock spread  Output spread  Port spread  Result  Earliest port   Latest port
======  =======  ============  =============  ===========  ======  ==============  ===========
SS      late     25.7          25.5           20.4         ok      mask_data[213]  mask_clk
SS      early    23.3          24.7           22.2         ok      mask_data[213]  mask_clk
FF      late     27.3          24.9           23.5         ok      mask_data[151]  mask_clk
FF      early    23.7          22.0           21.6         ok      mask_data[151]  mask_clk
======  =======  ============  =============  ===========  ======  ==============  ===========

Result
------

Every limit is met.
