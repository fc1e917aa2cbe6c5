.. Copy of build/reports/cec/clock_report.rst of release 2.0's run B (commit d139360, resumed with 954f0f6); written by scripts/clock_report.tcl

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

=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  ===============================
Mode   Corner  Clock     Tree  Registers  Min    Mean   Max    Max limit  Skew  Result  Earliest pin                                       Latest pin
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  ===============================
func   SS      bond_clk  bond  267        360.1  362.5  367.6  <= 420     7.4   ok      mask_data[96]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
func   SS      cfg_clk   cfg   80         284.8  286.3  287.3  -          2.5   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                cfg_rdata[15]$_SDFFCE_PN0P_/CLK
func   SS      core_clk  core  9222       254.3  272.7  307.4  <= 350     53.1  ok      lane[1].u_rowbuf.g_fill[8].stored[45]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
func   SS      rd_clk    rd    103        166.3  168.3  170.5  -          4.2   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         tag_data[58]$_DFFE_PP_/CLK
func   FF      bond_clk  bond  267        222.7  225.2  228.7  <= 420     6.1   ok      mask_data[173]$_DFFE_PP_/CLK                       mask_data[211]$_DFFE_PP_/CLK
func   FF      cfg_clk   cfg   80         170.6  172.5  173.6  -          3.0   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK                    cfg_rdata[15]$_SDFFCE_PN0P_/CLK
func   FF      core_clk  core  9222       169.4  184.1  210.5  <= 350     41.0  ok      lane[1].u_rowbuf.g_fill[8].stored[45]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
func   FF      rd_clk    rd    103        100.8  103.8  105.3  -          4.5   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         tag_data[48]$_DFFE_PP_/CLK
shift  SS      scan_clk  bond  267        298.1  300.5  305.6  -          7.4   ok      mask_data[96]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
shift  SS      scan_clk  cfg   80         356.9  358.4  359.4  -          2.5   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                cfg_rdata[15]$_SDFFCE_PN0P_/CLK
shift  SS      scan_clk  core  9222       295.1  313.5  348.2  -          53.1  ok      lane[1].u_rowbuf.g_fill[8].stored[45]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
shift  SS      scan_clk  rd    103        329.8  331.9  334.1  -          4.2   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         tag_data[58]$_DFFE_PP_/CLK
shift  FF      scan_clk  bond  267        177.2  179.8  183.3  -          6.1   ok      mask_data[173]$_DFFE_PP_/CLK                       mask_data[211]$_DFFE_PP_/CLK
shift  FF      scan_clk  cfg   80         207.4  209.3  210.4  -          3.0   ok      cfg_rdata[31]$_SDFFCE_PN0P_/CLK                    cfg_rdata[15]$_SDFFCE_PN0P_/CLK
shift  FF      scan_clk  core  9222       189.1  203.8  230.1  -          41.0  ok      lane[1].u_rowbuf.g_fill[8].stored[45]$_DFF_P_/CLK  spare_north_01_sdfhx1_1/CLK
shift  FF      scan_clk  rd    103        189.1  192.1  193.6  -          4.5   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK         tag_data[48]$_DFFE_PP_/CLK
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  ===============================

Scheduled offsets
-----------------

Each macro clock pin and each register that launches a generated clock, against its tree's register mean; each at most 150 ps either way. Slack is the worst of the paths into and out of the macro.

=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
Mode   Clock pin                                  Latency SS  Offset SS  Latency FF  Offset FF  Setup in SS  Setup out SS  Hold in SS  Hold out SS  Setup in FF  Setup out FF  Hold in FF  Hold out FF  Path served (worst hold in; worst setup out)
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
func   lane[3].u_lane.u_rcp2.u_macro/clk          234.4       -38.3      153.0       -31.1      304.3        673.6         72.6        133.4        519.9        705.5         18.8        142.8        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          234.2       -38.5      152.9       -31.2      326.4        670.8         102.6       136.1        524.8        702.6         29.3        145.8        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[58]$_DFFE_PP_/D
func   lane[3].u_lane.u_dict.u_macro/clk          234.6       -38.1      150.6       -33.5      364.0        706.0         115.8       115.3        584.3        719.6         46.9        131.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          236.6       -36.1      153.9       -30.1      270.6        378.3         79.6        123.2        521.5        521.5         22.6        123.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[53]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp1.u_macro/clk          236.4       -36.3      153.7       -30.4      280.9        326.0         86.3        126.9        484.3        484.3         36.7        127.0        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
func   lane[0].u_lane.u_dict.u_macro/clk          236.3       -36.4      153.6       -30.5      365.5        718.3         104.1       105.9        588.9        733.7         48.3        121.5        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
func   lane[0].u_lane.u_rcp0.u_macro/clk          241.1       -31.6      157.8       -26.3      316.7        707.8         66.7        138.2        485.7        728.8         20.7        141.5        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          238.1       -34.6      154.6       -29.5      303.8        410.8         100.5       131.4        519.4        519.4         32.8        137.4        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          248.0       -24.7      158.3       -25.7      268.4        396.4         84.0        137.7        545.8        515.6         26.0        139.3        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
func   lane[2].u_lane.u_dict.u_macro/clk          248.3       -24.4      158.5       -25.6      403.1        703.8         124.8       119.7        604.1        724.8         54.4        130.3        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
func   lane[1].u_lane.u_dict.u_macro/clk          239.4       -33.3      155.5       -28.6      381.5        712.8         133.6       113.1        603.4        729.0         57.0        127.8        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[41]$_DFF_P_/D
func   u_schedule.u_sch0.u_macro/clk              259.5       -13.2      169.7       -14.4      533.5        654.9         43.0        158.5        698.3        698.4         5.9         155.9        from u_schedule.stage_data[16]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          255.9       -16.8      166.7       -17.4      378.8        688.4         69.2        149.2        495.0        715.6         14.1        147.5        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[56]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          258.5       -14.2      162.3       -21.8      366.4        662.4         66.0        169.9        545.8        706.0         18.3        160.4        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          258.6       -14.1      162.4       -21.6      367.3        639.9         81.5        175.9        548.5        693.3         25.9        166.0        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              282.2       9.5        184.9       0.8        563.3        616.6         49.1        186.1        719.6        674.8         4.6         175.6        from u_schedule.stage_addr[3]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          273.0       0.3        176.0       -8.1       342.9        655.7         49.4        177.0        540.6        690.5         5.3         166.3        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          273.0       0.3        175.8       -8.3       343.6        679.1         46.3        176.1        542.1        712.9         6.4         165.1        from lane[0].u_lane.stage_data[26]$_DFF_P_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  160.0       -112.7     97.9        -86.1      -            -             -           -            -            -             -           -            bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       377.9       105.2      247.8       63.7       -            -             -           -            -            -             -           -            mask_clk source of core_clk
func   every macro (mean, worst)                  249.3       -23.3      161.1       -23.0      268.4        326.0         43.0        105.9        484.3        484.3         4.6         121.5        18 macros
shift  lane[3].u_lane.u_rcp2.u_macro/clk          275.3       -38.3      172.7       -31.1      9304.3       9673.6        72.6        133.4        9519.9       9705.5        18.8        142.8        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp0.u_macro/clk          275.1       -38.5      172.6       -31.2      9326.4       9670.8        102.6       136.1        9524.8       9702.6        29.3        145.8        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[58]$_DFFE_PP_/D
shift  lane[3].u_lane.u_dict.u_macro/clk          275.5       -38.1      170.2       -33.5      9364.0       9706.0        115.8       115.3        9584.3       9719.6        46.9        131.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp1.u_macro/clk          277.5       -36.1      173.6       -30.1      9270.6       9378.3        79.6        123.2        9521.5       9521.5        22.6        123.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[53]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp1.u_macro/clk          277.2       -36.3      173.4       -30.4      9280.9       9326.0        86.3        126.9        9484.3       9484.3        36.7        127.0        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
shift  lane[0].u_lane.u_dict.u_macro/clk          277.1       -36.4      173.3       -30.5      9365.5       9718.3        104.1       105.9        9588.9       9733.7        48.3        121.5        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
shift  lane[0].u_lane.u_rcp0.u_macro/clk          281.9       -31.6      177.4       -26.3      9316.7       9707.8        66.7        138.2        9485.7       9728.8        20.7        141.5        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp1.u_macro/clk          279.0       -34.6      174.2       -29.5      9303.8       9410.8        100.5       131.4        9519.4       9519.4        32.8        137.4        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp1.u_macro/clk          288.8       -24.7      178.0       -25.7      9268.4       9396.5        84.0        137.7        9545.8       9515.6        26.0        139.3        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
shift  lane[2].u_lane.u_dict.u_macro/clk          289.1       -24.4      178.1       -25.6      9403.1       9703.8        124.8       119.7        9604.1       9724.8        54.4        130.3        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
shift  lane[1].u_lane.u_dict.u_macro/clk          280.2       -33.3      175.2       -28.6      9381.5       9712.8        133.6       113.1        9603.4       9729.0        57.0        127.8        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[41]$_DFF_P_/D
shift  u_schedule.u_sch0.u_macro/clk              300.3       -13.2      189.4       -14.4      9533.5       9654.9        43.0        158.5        9698.3       9698.4        5.9         155.9        from u_schedule.stage_data[16]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp2.u_macro/clk          296.7       -16.8      186.3       -17.4      9378.8       9688.4        69.2        149.2        9495.0       9715.6        14.1        147.5        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[56]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp2.u_macro/clk          299.4       -14.2      182.0       -21.8      9366.4       9662.4        66.0        169.9        9545.8       9706.0        18.3        160.4        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp0.u_macro/clk          299.5       -14.1      182.1       -21.6      9367.3       9639.9        81.5        175.9        9548.5       9693.3        25.9        166.0        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
shift  u_schedule.u_sch1.u_macro/clk              323.1       9.5        204.6       0.8        9563.3       9616.6        49.1        186.1        9719.6       9674.8        4.6         175.6        from u_schedule.stage_addr[3]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp2.u_macro/clk          313.9       0.3        195.6       -8.1       9342.9       9655.7        49.4        177.0        9540.6       9690.5        5.3         166.3        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp0.u_macro/clk          313.8       0.3        195.5       -8.3       9343.6       9679.1        46.3        176.1        9542.1       9712.9        6.4         165.1        from lane[0].u_lane.stage_data[26]$_DFF_P_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  200.8       -112.7     117.6       -86.1      -            -             -           -            -            -             -           -            bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       418.7       105.2      267.5       63.7       -            -             -           -            -            -             -           -            mask_clk source of scan_clk
shift  every macro (mean, worst)                  290.2       -23.3      180.8       -23.0      9268.4       9326.0        43.0        105.9        9484.3       9484.3        4.6         121.5        18 macros
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================

Mask bus launch skew
--------------------

Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers, of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each at most 60 ps.

======  =======  ============  =============  ===========  ======  ==============  ===========
Corner  Arrival  Clock spread  Output spread  Port spread  Result  Earliest port   Latest port
======  =======  ============  =============  ===========  ======  ==============  ===========
SS      late     97.1          86.4           44.7         FAIL    mask_data[109]  mask_valid
SS      early    16.7          16.8           16.3         ok      mask_data[109]  mask_grp[5]
FF      late     53.9          48.6           38.4         ok      mask_data[173]  mask_valid
FF      early    23.3          18.7           18.9         ok      mask_data[173]  mask_clk
======  =======  ============  =============  ===========  ======  ==============  ===========

Result
------

- func SS mask bus launch skew at the register outputs (max) 86.4 ps > 60 ps
