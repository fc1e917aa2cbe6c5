.. Copy of build/reports/cec_1200/clock_report.rst of release 2.0's run B (commit d139360, resumed with 954f0f6); written by scripts/clock_report.tcl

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
func   lane[3].u_lane.u_rcp2.u_macro/clk          234.4       -38.3      153.0       -31.1      136.3        505.6         72.6        133.4        351.9        537.5         18.8        142.8        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          234.2       -38.5      152.9       -31.2      158.4        502.8         102.6       136.1        356.8        534.6         29.3        145.8        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[58]$_DFFE_PP_/D
func   lane[3].u_lane.u_dict.u_macro/clk          234.6       -38.1      150.6       -33.5      196.0        538.0         115.8       115.3        416.3        551.6         46.9        131.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          236.6       -36.1      153.9       -30.1      102.6        210.3         79.6        123.2        353.5        353.5         22.6        123.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[53]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp1.u_macro/clk          236.4       -36.3      153.7       -30.4      112.9        158.0         86.3        126.9        316.3        316.3         36.7        127.0        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
func   lane[0].u_lane.u_dict.u_macro/clk          236.3       -36.4      153.6       -30.5      197.5        550.3         104.1       105.9        420.9        565.7         48.3        121.5        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
func   lane[0].u_lane.u_rcp0.u_macro/clk          241.1       -31.6      157.8       -26.3      148.7        539.8         66.7        138.2        317.7        560.8         20.7        141.5        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          238.1       -34.6      154.6       -29.5      135.8        242.8         100.5       131.4        351.4        351.4         32.8        137.4        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          248.0       -24.7      158.3       -25.7      100.4        228.4         84.0        137.7        377.8        347.6         26.0        139.3        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
func   lane[2].u_lane.u_dict.u_macro/clk          248.3       -24.4      158.5       -25.6      235.1        535.8         124.8       119.7        436.1        556.8         54.4        130.3        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
func   lane[1].u_lane.u_dict.u_macro/clk          239.4       -33.3      155.5       -28.6      213.5        544.8         133.6       113.1        435.4        561.0         57.0        127.8        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[41]$_DFF_P_/D
func   u_schedule.u_sch0.u_macro/clk              259.5       -13.2      169.7       -14.4      365.5        486.9         43.0        158.5        530.3        530.4         5.9         155.9        from u_schedule.stage_data[16]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          255.9       -16.8      166.7       -17.4      210.8        520.4         69.2        149.2        327.0        547.6         14.1        147.5        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[56]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          258.5       -14.2      162.3       -21.8      198.4        494.4         66.0        169.9        377.8        538.0         18.3        160.4        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          258.6       -14.1      162.4       -21.6      199.3        471.9         81.5        175.9        380.5        525.3         25.9        166.0        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              282.2       9.5        184.9       0.8        395.3        448.6         49.1        186.1        551.6        506.8         4.6         175.6        from u_schedule.stage_addr[3]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          273.0       0.3        176.0       -8.1       174.9        487.7         49.4        177.0        372.6        522.5         5.3         166.3        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          273.0       0.3        175.8       -8.3       175.6        511.1         46.3        176.1        374.1        544.9         6.4         165.1        from lane[0].u_lane.stage_data[26]$_DFF_P_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  160.0       -112.7     97.9        -86.1      -            -             -           -            -            -             -           -            bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       377.9       105.2      247.8       63.7       -            -             -           -            -            -             -           -            mask_clk source of core_clk
func   every macro (mean, worst)                  249.3       -23.3      161.1       -23.0      100.4        158.0         43.0        105.9        316.3        316.3         4.6         121.5        18 macros
shift  lane[3].u_lane.u_rcp2.u_macro/clk          275.3       -38.3      172.7       -31.1      7624.3       7993.6        72.6        133.4        7839.9       8025.5        18.8        142.8        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp0.u_macro/clk          275.1       -38.5      172.6       -31.2      7646.4       7990.8        102.6       136.1        7844.8       8022.6        29.3        145.8        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[58]$_DFFE_PP_/D
shift  lane[3].u_lane.u_dict.u_macro/clk          275.5       -38.1      170.2       -33.5      7684.0       8026.0        115.8       115.3        7904.3       8039.6        46.9        131.9        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[56]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp1.u_macro/clk          277.5       -36.1      173.6       -30.1      7590.6       7698.3        79.6        123.2        7841.5       7841.5        22.6        123.1        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[53]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp1.u_macro/clk          277.2       -36.3      173.4       -30.4      7600.9       7646.0        86.3        126.9        7804.3       7804.3        36.7        127.0        from lane[0].u_lane.stage_data[13]$_DFF_P_/QN; to lane[0].u_lane.scramble[59]$_DFFE_PP_/D
shift  lane[0].u_lane.u_dict.u_macro/clk          277.1       -36.4      173.3       -30.5      7685.5       8038.3        104.1       105.9        7908.9       8053.7        48.3        121.5        from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[13]$_DFF_P_/D
shift  lane[0].u_lane.u_rcp0.u_macro/clk          281.9       -31.6      177.4       -26.3      7636.7       8027.8        66.7        138.2        7805.7       8048.8        20.7        141.5        from lane[0].u_lane.stage_data[5]$_DFF_P_/QN; to lane[0].u_lane.row_index[14]$_DFFE_PP_/D
shift  lane[3].u_lane.u_rcp1.u_macro/clk          279.0       -34.6      174.2       -29.5      7623.8       7730.8        100.5       131.4        7839.4       7839.4        32.8        137.4        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp1.u_macro/clk          288.8       -24.7      178.0       -25.7      7588.4       7716.4        84.0        137.7        7865.8       7835.6        26.0        139.3        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[32]$_DFFE_PP_/D
shift  lane[2].u_lane.u_dict.u_macro/clk          289.1       -24.4      178.1       -25.6      7723.1       8023.8        124.8       119.7        7924.1       8044.8        54.4        130.3        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[3]$_DFF_P_/D
shift  lane[1].u_lane.u_dict.u_macro/clk          280.2       -33.3      175.2       -28.6      7701.5       8032.8        133.6       113.1        7923.4       8049.0        57.0        127.8        from lane[0].u_lane.stage_data[38]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[41]$_DFF_P_/D
shift  u_schedule.u_sch0.u_macro/clk              300.3       -13.2      189.4       -14.4      7853.5       7974.9        43.0        158.5        8018.3       8018.4        5.9         155.9        from u_schedule.stage_data[16]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp2.u_macro/clk          296.7       -16.8      186.3       -17.4      7698.8       8008.4        69.2        149.2        7815.0       8035.6        14.1        147.5        from lane[0].u_lane.stage_data[48]$_DFF_P_/QN; to lane[0].u_lane.scramble[56]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp2.u_macro/clk          299.4       -14.2      182.0       -21.8      7686.4       7982.4        66.0        169.9        7865.8       8026.0        18.3        160.4        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp0.u_macro/clk          299.5       -14.1      182.1       -21.6      7687.3       7959.9        81.5        175.9        7868.5       8013.3        25.9        166.0        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[62]$_DFFE_PP_/D
shift  u_schedule.u_sch1.u_macro/clk              323.1       9.5        204.6       0.8        7883.3       7936.6        49.1        186.1        8039.6       7994.8        4.6         175.6        from u_schedule.stage_addr[3]$_DFFE_PP_/QN; to u_sequencer.entry_user[1]$_DFF_P_/D
shift  lane[1].u_lane.u_rcp2.u_macro/clk          313.9       0.3        195.6       -8.1       7662.9       7975.7        49.4        177.0        7860.6       8010.5        5.3         166.3        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[57]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp0.u_macro/clk          313.8       0.3        195.5       -8.3       7663.6       7999.1        46.3        176.1        7862.1       8032.9        6.4         165.1        from lane[0].u_lane.stage_data[26]$_DFF_P_/QN; to lane[1].u_lane.row_index[5]$_DFFE_PP_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  200.8       -112.7     117.6       -86.1      -            -             -           -            -            -             -           -            bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       418.7       105.2      267.5       63.7       -            -             -           -            -            -             -           -            mask_clk source of scan_clk
shift  every macro (mean, worst)                  290.2       -23.3      180.8       -23.0      7588.4       7646.0        43.0        105.9        7804.3       7804.3        4.6         121.5        18 macros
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
