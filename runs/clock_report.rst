Clock tree report
=================

The clock report of the clean sign-off run of commit b49d5bd (runs/clean_runs.rst), written by scripts/clock_report.tcl (make clock-report) with sign-off's parasitics and copied here from build/reports/clock_report.rst.

Database build/cec/6_final.odb. Each mode and corner was timed in an OpenROAD session of its own, with these parasitics:

- func SS: read_spef build/signoff/cec/parasitics/SS.spef
- func FF: read_spef build/signoff/cec/parasitics/FF.spef
- shift SS: read_spef build/signoff/cec/parasitics/SS.spef
- shift FF: read_spef build/signoff/cec/parasitics/FF.spef

Times are in ps. A latency is the midpoint of the early and late arrival of the active edge at a clock pin, counted from the clock's edge at its source port, so a generated clock's includes its divider.

Insertion delay and skew
------------------------

Each row counts the registers of one tree, without its macros and clock generators. Skew is the spread of their latencies, at most 80 ps.

=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  =====================================
Mode   Corner  Clock     Tree  Registers  Min    Mean   Max    Max limit  Skew  Result  Earliest pin                                       Latest pin
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  =====================================
func   SS      bond_clk  bond  267        356.9  359.4  364.9  <= 420     8.0   ok      mask_data[151]$_DFFE_PP_/CLK                       mask_data[211]$_DFFE_PP_/CLK
func   SS      cfg_clk   cfg   80         287.7  290.0  292.0  -          4.3   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                u_csr.aw_addr[0]$_DFFE_PP_/CLK
func   SS      core_clk  core  9073       266.3  282.7  299.4  <= 350     33.1  ok      lane[1].u_rowbuf.g_fill[9].stored[40]$_DFF_P_/CLK  lane[2].fill_word[2]$_SDFFE_PP0P_/CLK
func   SS      rd_clk    rd    103        174.3  178.8  184.2  -          9.9   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK         tag_data[51]$_DFFE_PP_/CLK
func   FF      bond_clk  bond  267        221.5  223.9  227.9  <= 420     6.4   ok      mask_data[89]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
func   FF      cfg_clk   cfg   80         173.4  175.8  178.0  -          4.6   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                u_csr.aw_addr[0]$_DFFE_PP_/CLK
func   FF      core_clk  core  9073       176.3  190.8  207.3  <= 350     31.0  ok      lane[1].u_rowbuf.g_fill[9].stored[40]$_DFF_P_/CLK  lane[2].fill_word[2]$_SDFFE_PP0P_/CLK
func   FF      rd_clk    rd    103        102.1  106.4  110.8  -          8.7   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK         tag_data[51]$_DFFE_PP_/CLK
shift  SS      scan_clk  bond  267        326.2  328.7  334.3  -          8.0   ok      mask_data[151]$_DFFE_PP_/CLK                       mask_data[211]$_DFFE_PP_/CLK
shift  SS      scan_clk  cfg   80         359.3  361.6  363.6  -          4.3   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                u_csr.aw_addr[0]$_DFFE_PP_/CLK
shift  SS      scan_clk  core  9073       306.8  323.2  339.9  -          33.1  ok      lane[1].u_rowbuf.g_fill[9].stored[40]$_DFF_P_/CLK  lane[2].fill_word[2]$_SDFFE_PP0P_/CLK
shift  SS      scan_clk  rd    103        332.8  337.2  342.6  -          9.9   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK         tag_data[51]$_DFFE_PP_/CLK
shift  FF      scan_clk  bond  267        193.1  195.5  199.5  -          6.4   ok      mask_data[89]$_DFFE_PP_/CLK                        mask_data[211]$_DFFE_PP_/CLK
shift  FF      scan_clk  cfg   80         210.0  212.5  214.6  -          4.6   ok      u_csr.time_high[0]$_SDFFE_PP0P_/CLK                u_csr.aw_addr[0]$_DFFE_PP_/CLK
shift  FF      scan_clk  core  9073       196.1  210.6  227.1  -          31.0  ok      lane[1].u_rowbuf.g_fill[9].stored[40]$_DFF_P_/CLK  lane[2].fill_word[2]$_SDFFE_PP0P_/CLK
shift  FF      scan_clk  rd    103        190.5  194.8  199.2  -          8.7   ok      u_tag_fifo.fetch_count[1]$_SDFFE_PP0P_/CLK         tag_data[51]$_DFFE_PP_/CLK
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =================================================  =====================================

Scheduled offsets
-----------------

Each macro clock pin and each register that launches a generated clock, against its tree's register mean; each at most 150 ps either way. Slack is the worst of the paths into and out of the macro.

=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
Mode   Clock pin                                  Latency SS  Offset SS  Latency FF  Offset FF  Setup in SS  Setup out SS  Hold in SS  Hold out SS  Setup in FF  Setup out FF  Hold in FF  Hold out FF  Path served (worst hold in; worst setup out)
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
func   lane[3].u_lane.u_rcp2.u_macro/clk          216.4       -66.3      142.4       -48.4      290.6        693.9         79.3        104.6        538.7        716.9         26.0        125.0        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[3].u_lane.u_dict.u_macro/clk          214.1       -68.6      140.2       -50.6      337.9        732.2         150.2       78.6         551.2        733.6         63.1        104.8        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[47]$_DFF_P_/D
func   lane[0].u_lane.u_rcp1.u_macro/clk          214.3       -68.4      140.3       -50.5      194.4        339.7         115.6       98.7         478.2        475.5         51.5        117.2        from lane[0].u_lane.stage_data[2]$_DFF_P_/QN; to lane[0].u_lane.u_rcp0.u_macro/ce_in
func   lane[0].u_lane.u_dict.u_macro/clk          214.1       -68.6      140.3       -50.5      275.1        749.1         109.6       77.3         553.2        750.8         52.7        105.5        from lane[0].u_lane.stage_data[1]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[14]$_DFF_P_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          224.3       -58.4      146.6       -44.2      226.5        393.8         100.2       109.6        506.6        505.8         40.5        123.0        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[61]$_DFFE_PP_/D
func   lane[2].u_lane.u_dict.u_macro/clk          223.2       -59.5      145.5       -45.3      347.1        733.6         156.6       91.2         564.8        739.6         71.8        113.3        from lane[0].u_lane.stage_data[47]$_DFF_P_/QN; to lane[2].u_lane.dictionary_word[53]$_DFF_P_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          219.8       -62.9      143.0       -47.8      191.4        406.7         151.9       104.6        505.0        508.2         61.8        119.6        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[41]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          220.9       -61.8      144.2       -46.6      216.2        295.7         104.5       114.4        491.2        431.9         40.5        129.2        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.row_rotate[40]$_DFFE_PP_/D
func   lane[1].u_lane.u_dict.u_macro/clk          220.7       -62.1      143.9       -46.9      327.2        739.4         152.2       91.2         573.4        744.0         67.3        114.9        from lane[0].u_lane.stage_data[47]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[28]$_DFF_P_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          216.1       -66.7      136.9       -53.9      302.0        704.0         90.3        126.7        530.0        728.2         39.2        136.9        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          214.1       -68.6      135.2       -55.6      264.2        712.5         119.1       118.1        521.4        736.9         49.5        129.0        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[1]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          213.6       -69.1      134.6       -56.2      264.5        706.0         137.5       116.4        525.3        729.6         57.8        128.2        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[59]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          215.5       -67.2      136.4       -54.4      294.0        730.8         83.8        113.3        488.9        742.2         32.5        124.4        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[58]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          215.7       -67.0      136.5       -54.3      271.3        735.5         101.6       111.4        489.8        749.9         47.1        123.2        from lane[0].u_lane.stage_data[63]$_DFF_P_/QN; to lane[1].u_lane.row_index[51]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp0.u_macro/clk          212.6       -70.1      143.6       -47.2      224.5        742.9         106.2       111.9        475.5        745.3         41.4        130.7        from lane[0].u_lane.stage_data[16]$_DFF_P_/QN; to lane[0].u_lane.row_index[11]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              216.5       -66.2      134.2       -56.6      490.7        689.1         75.6        105.9        670.2        729.6         31.8        116.1        from u_schedule.stage_data[57]$_DFFE_PP_/QN; to u_sequencer.entry_following[0]$_DFFE_PP_/D
func   u_schedule.u_sch0.u_macro/clk              217.3       -65.4      134.7       -56.1      486.2        679.3         78.2        107.4        665.5        721.5         35.3        117.7        from u_schedule.stage_data[12]$_DFFE_PP_/QN; to u_sequencer.entry_base[6]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          220.1       -62.6      148.1       -42.7      294.5        729.4         101.2       117.7        481.2        734.8         36.6        134.3        from lane[0].u_lane.stage_data[44]$_DFF_P_/QN; to lane[0].u_lane.scramble[63]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  158.6       -124.1     97.1        -93.7      -            -             -           -            -            -             -           -            bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       399.2       116.5      259.0       68.2       -            -             -           -            -            -             -           -            mask_clk source of core_clk
func   every macro (mean, worst)                  217.2       -65.5      140.4       -50.4      191.4        295.7         75.6        77.3         475.5        431.9         26.0        104.8        18 macros
shift  lane[3].u_lane.u_rcp2.u_macro/clk          256.9       -66.3      162.3       -48.4      9290.6       9693.9        79.3        104.6        9538.7       9716.9        26.0        125.0        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[3].u_lane.u_dict.u_macro/clk          254.6       -68.6      160.1       -50.6      9337.9       9732.2        150.2       78.6         9551.2       9733.6        63.1        104.8        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[47]$_DFF_P_/D
shift  lane[0].u_lane.u_rcp1.u_macro/clk          254.8       -68.4      160.1       -50.5      9194.4       9339.7        115.6       98.7         9478.2       9475.5        51.5        117.2        from lane[0].u_lane.stage_data[2]$_DFF_P_/QN; to lane[0].u_lane.u_rcp0.u_macro/ce_in
shift  lane[0].u_lane.u_dict.u_macro/clk          254.7       -68.6      160.1       -50.5      9275.1       9749.1        109.6       77.3         9553.2       9750.8        52.7        105.5        from lane[0].u_lane.stage_data[1]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[14]$_DFF_P_/D
shift  lane[3].u_lane.u_rcp1.u_macro/clk          264.8       -58.4      166.4       -44.2      9226.5       9393.8        100.2       109.6        9506.6       9505.8        40.5        123.0        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[61]$_DFFE_PP_/D
shift  lane[2].u_lane.u_dict.u_macro/clk          263.7       -59.5      165.3       -45.3      9347.1       9733.6        156.6       91.2         9564.8       9739.6        71.8        113.3        from lane[0].u_lane.stage_data[47]$_DFF_P_/QN; to lane[2].u_lane.dictionary_word[53]$_DFF_P_/D
shift  lane[2].u_lane.u_rcp1.u_macro/clk          260.3       -62.9      162.8       -47.8      9191.4       9406.7        151.9       104.6        9505.0       9508.2        61.8        119.6        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[41]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp1.u_macro/clk          261.4       -61.8      164.0       -46.6      9216.2       9295.7        104.5       114.4        9491.2       9431.9        40.5        129.2        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.row_rotate[40]$_DFFE_PP_/D
shift  lane[1].u_lane.u_dict.u_macro/clk          261.2       -62.1      163.8       -46.9      9327.2       9739.4        152.2       91.2         9573.4       9744.0        67.3        114.9        from lane[0].u_lane.stage_data[47]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[28]$_DFF_P_/D
shift  lane[3].u_lane.u_rcp0.u_macro/clk          256.6       -66.7      156.7       -53.9      9302.0       9704.0        90.3        126.7        9530.0       9728.2        39.2        136.9        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[56]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp2.u_macro/clk          254.6       -68.6      155.0       -55.6      9264.2       9712.5        119.1       118.1        9521.4       9736.9        49.5        129.0        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[1]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp0.u_macro/clk          254.1       -69.1      154.5       -56.2      9264.5       9706.0        137.5       116.4        9525.3       9729.6        57.8        128.2        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[59]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp2.u_macro/clk          256.1       -67.2      156.2       -54.4      9294.0       9730.8        83.8        113.3        9488.9       9742.2        32.5        124.4        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[58]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp0.u_macro/clk          256.2       -67.0      156.3       -54.3      9271.3       9735.5        101.6       111.4        9489.8       9749.9        47.1        123.2        from lane[0].u_lane.stage_data[63]$_DFF_P_/QN; to lane[1].u_lane.row_index[51]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp0.u_macro/clk          253.1       -70.1      163.4       -47.2      9224.5       9742.9        106.2       111.9        9475.5       9745.3        41.4        130.7        from lane[0].u_lane.stage_data[16]$_DFF_P_/QN; to lane[0].u_lane.row_index[11]$_DFFE_PP_/D
shift  u_schedule.u_sch1.u_macro/clk              257.0       -66.2      154.0       -56.6      9490.7       9689.2        75.6        105.9        9670.2       9729.6        31.8        116.1        from u_schedule.stage_data[57]$_DFFE_PP_/QN; to u_sequencer.entry_following[0]$_DFFE_PP_/D
shift  u_schedule.u_sch0.u_macro/clk              257.8       -65.4      154.5       -56.1      9486.2       9679.3        78.2        107.4        9665.5       9721.5        35.3        117.7        from u_schedule.stage_data[12]$_DFFE_PP_/QN; to u_sequencer.entry_base[6]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp2.u_macro/clk          260.6       -62.6      167.9       -42.7      9294.5       9729.4        101.2       117.7        9481.2       9734.8        36.6        134.3        from lane[0].u_lane.stage_data[44]$_DFF_P_/QN; to lane[0].u_lane.scramble[63]$_DFFE_PP_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  199.1       -124.1     116.9       -93.7      -            -             -           -            -            -             -           -            bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       439.7       116.5      278.8       68.2       -            -             -           -            -            -             -           -            mask_clk source of scan_clk
shift  every macro (mean, worst)                  257.7       -65.5      160.2       -50.4      9191.4       9295.7        75.6        77.3         9475.5       9431.9        26.0        104.8        18 macros
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================

Mask bus launch skew
--------------------

Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers, of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each at most 60 ps.

======  =======  ============  =============  ===========  ======  ==============  ===========
Corner  Arrival  Clock spread  Output spread  Port spread  Result  Earliest port   Latest port
======  =======  ============  =============  ===========  ======  ==============  ===========
SS      late     44.4          44.0           37.6         ok      mask_data[227]  mask_clk
SS      early    40.1          41.4           37.8         ok      mask_data[227]  mask_clk
FF      late     39.9          37.8           35.6         ok      mask_data[151]  mask_clk
FF      early    35.1          33.5           32.6         ok      mask_data[151]  mask_clk
======  =======  ============  =============  ===========  ======  ==============  ===========

Result
------

Every limit is met.
