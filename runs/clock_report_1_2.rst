Clock tree report
=================

The clock report of the release 1.2 run of commit 7cb6017 (runs/release_1_2.rst), written by scripts/clock_report.tcl (make clock-report) with sign-off's parasitics and copied here from build/reports/clock_report.rst.

Database build/metal_eco/6_final.odb. Each mode and corner was timed in an OpenROAD session of its own, with these parasitics:

- func SS: read_spef build/signoff/cec/parasitics/SS.spef
- func FF: read_spef build/signoff/cec/parasitics/FF.spef
- shift SS: read_spef build/signoff/cec/parasitics/SS.spef
- shift FF: read_spef build/signoff/cec/parasitics/FF.spef

Times are in ps. A latency is the midpoint of the early and late arrival of the active edge at a clock pin, counted from the clock's edge at its source port, so a generated clock's includes its divider.

Insertion delay and skew
------------------------

Each row counts the registers of one tree, without its macros and clock generators. Skew is the spread of their latencies, at most 80 ps.

=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =============================================  ======================================
Mode   Corner  Clock     Tree  Registers  Min    Mean   Max    Max limit  Skew  Result  Earliest pin                                   Latest pin
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =============================================  ======================================
func   SS      bond_clk  bond  267        383.7  385.9  389.2  <= 420     5.5   ok      mask_data[151]$_DFFE_PP_/CLK                   mask_data[211]$_DFFE_PP_/CLK
func   SS      cfg_clk   cfg   80         287.2  289.7  291.1  -          3.8   ok      u_csr.time_high[7]$_SDFFE_PP0P_/CLK            cfg_rdata[12]$_SDFFCE_PN0P_/CLK
func   SS      core_clk  core  9149       260.0  286.0  302.0  <= 350     41.9  ok      lane[2].u_lane.u_rotate.first[24]$_DFF_P_/CLK  lane[3].fill_word[2]$_SDFFE_PP0P_/CLK
func   SS      rd_clk    rd    103        167.0  171.9  174.1  -          7.1   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK     tag_data[51]$_DFFE_PP_/CLK
func   FF      bond_clk  bond  267        236.4  238.6  240.6  <= 420     4.2   ok      mask_data[173]$_DFFE_PP_/CLK                   u_bond.u_clkdiv.mask_valid$_DFF_P_/CLK
func   FF      cfg_clk   cfg   80         172.1  174.9  176.3  -          4.2   ok      u_csr.time_high[7]$_SDFFE_PP0P_/CLK            cfg_rdata[12]$_SDFFCE_PN0P_/CLK
func   FF      core_clk  core  9149       174.7  192.6  205.8  <= 350     31.1  ok      lane[2].u_lane.u_rotate.first[24]$_DFF_P_/CLK  lane[0].fill_data[26]$_DFF_P_/CLK
func   FF      rd_clk    rd    103        97.4   102.8  105.4  -          8.0   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK     tag_data[51]$_DFFE_PP_/CLK
shift  SS      scan_clk  bond  267        340.3  342.6  345.8  -          5.5   ok      mask_data[151]$_DFFE_PP_/CLK                   mask_data[211]$_DFFE_PP_/CLK
shift  SS      scan_clk  cfg   80         361.4  363.8  365.2  -          3.8   ok      u_csr.time_high[7]$_SDFFE_PP0P_/CLK            cfg_rdata[12]$_SDFFCE_PN0P_/CLK
shift  SS      scan_clk  core  9149       301.5  327.5  343.4  -          41.9  ok      lane[2].u_lane.u_rotate.first[24]$_DFF_P_/CLK  lane[3].fill_word[2]$_SDFFE_PP0P_/CLK
shift  SS      scan_clk  rd    103        344.4  349.3  351.6  -          7.1   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK     tag_data[51]$_DFFE_PP_/CLK
shift  FF      scan_clk  bond  267        200.9  203.1  205.1  -          4.2   ok      mask_data[173]$_DFFE_PP_/CLK                   u_bond.u_clkdiv.mask_valid$_DFF_P_/CLK
shift  FF      scan_clk  cfg   80         209.7  212.5  213.9  -          4.2   ok      u_csr.time_high[7]$_SDFFE_PP0P_/CLK            cfg_rdata[12]$_SDFFCE_PN0P_/CLK
shift  FF      scan_clk  core  9149       194.5  212.5  225.6  -          31.1  ok      lane[2].u_lane.u_rotate.first[24]$_DFF_P_/CLK  lane[0].fill_data[26]$_DFF_P_/CLK
shift  FF      scan_clk  rd    103        194.2  199.6  202.1  -          8.0   ok      u_tag_fifo.fetch_count[0]$_SDFFE_PP0P_/CLK     tag_data[51]$_DFFE_PP_/CLK
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  =============================================  ======================================

Scheduled offsets
-----------------

Each macro clock pin and each register that launches a generated clock, against its tree's register mean; each at most 150 ps either way. Slack is the worst of the paths into and out of the macro.

=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
Mode   Clock pin                                  Latency SS  Offset SS  Latency FF  Offset FF  Setup in SS  Setup out SS  Hold in SS  Hold out SS  Setup in FF  Setup out FF  Hold in FF  Hold out FF  Path served (worst hold in; worst setup out)
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================
func   lane[3].u_lane.u_rcp2.u_macro/clk          217.6       -68.4      143.0       -49.6      285.8        694.6         76.5        104.1        532.3        717.1         18.1        125.0        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[3]$_DFFE_PP_/D
func   lane[3].u_lane.u_dict.u_macro/clk          214.9       -71.1      140.4       -52.3      324.6        740.2         152.3       82.4         533.5        738.5         67.2        113.5        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[55]$_DFF_P_/D
func   lane[0].u_lane.u_rcp1.u_macro/clk          214.7       -71.3      140.2       -52.5      260.3        306.0         126.0       95.7         489.7        464.0         56.2        115.0        from lane[0].u_lane.stage_data[29]$_DFF_P_/QN; to lane[0].u_lane.row_index[57]$_DFFE_PP_/D
func   lane[0].u_lane.u_dict.u_macro/clk          214.7       -71.3      140.3       -52.4      273.5        750.6         104.6       74.3         543.7        752.2         48.0        103.4        from lane[0].u_lane.stage_data[15]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[1]$_DFF_P_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          222.3       -63.7      144.8       -47.8      217.0        383.5         133.9       106.7        512.9        524.4         52.2        125.2        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_rotate[34]$_DFFE_PP_/D
func   lane[2].u_lane.u_dict.u_macro/clk          222.3       -63.7      144.6       -48.0      348.2        738.8         141.7       83.3         575.9        742.4         58.6        110.2        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[1]$_DFF_P_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          220.1       -65.9      142.7       -50.0      182.7        369.6         147.6       106.6        506.9        517.0         61.9        124.2        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[12]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          222.3       -63.7      145.0       -47.6      269.5        325.5         100.2       108.5        500.4        462.5         38.3        124.2        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.row_rotate[37]$_DFFE_PP_/D
func   lane[1].u_lane.u_dict.u_macro/clk          222.0       -64.0      144.8       -47.9      330.5        739.6         157.6       87.2         547.8        743.7         73.4        112.0        from lane[0].u_lane.stage_data[15]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[34]$_DFF_P_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          216.9       -69.1      137.3       -55.3      297.1        711.2         91.4        118.9        524.4        733.1         36.3        132.7        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[25]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          216.5       -69.5      136.9       -55.8      212.9        729.9         85.0        110.9        497.4        742.0         33.1        122.5        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[53]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          216.4       -69.6      136.8       -55.9      213.7        738.7         87.3        106.6        497.9        752.6         34.4        118.9        from lane[1].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[1].u_lane.row_index[50]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          245.1       -40.9      159.3       -33.3      244.8        706.2         83.2        136.8        504.7        724.8         29.7        141.7        from lane[0].u_lane.stage_data[7]$_DFF_P_/QN; to lane[0].u_lane.scramble[63]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp0.u_macro/clk          245.1       -40.9      159.3       -33.3      245.6        713.1         69.4        137.7        502.0        731.9         21.0        141.9        from lane[0].u_lane.stage_data[14]$_DFF_P_/QN; to lane[0].u_lane.row_index[57]$_DFFE_PP_/D
func   u_schedule.u_sch0.u_macro/clk              217.9       -68.1      134.8       -57.8      513.0        677.7         78.2        105.1        674.3        720.1         35.1        115.7        from u_schedule.stage_data[11]$_DFFE_PP_/QN; to u_sequencer.entry_base[7]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          229.1       -56.9      143.9       -48.8      276.7        697.8         108.7       125.8        526.2        726.8         43.2        133.6        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          228.6       -57.4      143.3       -49.4      277.1        692.6         120.2       131.1        530.0        721.7         48.1        137.9        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[56]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              257.2       -28.8      167.2       -25.4      561.9        655.0         46.7        148.9        714.3        700.3         5.7         150.9        from u_schedule.stage_data[41]$_DFFE_PP_/QN; to u_sequencer.entry_following[2]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  180.0       -106.0     109.6       -83.1      -            -             -           -            -            -             -           -            bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       408.5       122.5      263.3       70.7       -            -             -           -            -            -             -           -            mask_clk source of core_clk
func   every macro (mean, worst)                  224.7       -61.3      144.7       -48.0      182.7        306.0         46.7        74.3         489.7        462.5         5.7         103.4        18 macros
shift  lane[3].u_lane.u_rcp2.u_macro/clk          259.1       -68.4      162.8       -49.6      9285.8       9694.6        76.5        104.1        9532.3       9717.1        18.1        125.0        from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[3]$_DFFE_PP_/D
shift  lane[3].u_lane.u_dict.u_macro/clk          256.4       -71.1      160.2       -52.3      9324.7       9740.2        152.3       82.4         9533.5       9738.5        67.2        113.5        from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[55]$_DFF_P_/D
shift  lane[0].u_lane.u_rcp1.u_macro/clk          256.1       -71.3      160.0       -52.5      9260.3       9306.0        126.0       95.7         9489.7       9464.0        56.2        115.0        from lane[0].u_lane.stage_data[29]$_DFF_P_/QN; to lane[0].u_lane.row_index[57]$_DFFE_PP_/D
shift  lane[0].u_lane.u_dict.u_macro/clk          256.2       -71.3      160.1       -52.4      9273.5       9750.6        104.6       74.3         9543.7       9752.2        48.0        103.4        from lane[0].u_lane.stage_data[15]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[1]$_DFF_P_/D
shift  lane[3].u_lane.u_rcp1.u_macro/clk          263.8       -63.7      164.7       -47.8      9217.0       9383.5        133.9       106.7        9512.9       9524.4        52.2        125.2        from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.row_rotate[34]$_DFFE_PP_/D
shift  lane[2].u_lane.u_dict.u_macro/clk          263.8       -63.7      164.4       -48.0      9348.2       9738.8        141.7       83.3         9575.9       9742.4        58.6        110.2        from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[1]$_DFF_P_/D
shift  lane[2].u_lane.u_rcp1.u_macro/clk          261.6       -65.9      162.5       -50.0      9182.7       9369.6        147.6       106.6        9506.9       9517.0        61.9        124.2        from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.row_rotate[12]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp1.u_macro/clk          263.8       -63.7      164.9       -47.6      9269.5       9325.5        100.2       108.5        9500.4       9462.5        38.3        124.2        from lane[1].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[1].u_lane.row_rotate[37]$_DFFE_PP_/D
shift  lane[1].u_lane.u_dict.u_macro/clk          263.5       -64.0      164.6       -47.9      9330.5       9739.6        157.6       87.2         9547.8       9743.7        73.4        112.0        from lane[0].u_lane.stage_data[15]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[34]$_DFF_P_/D
shift  lane[3].u_lane.u_rcp0.u_macro/clk          258.4       -69.1      157.1       -55.3      9297.1       9711.2        91.4        118.9        9524.4       9733.1        36.3        132.7        from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[25]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp2.u_macro/clk          257.9       -69.5      156.7       -55.8      9212.9       9729.9        85.0        110.9        9497.4       9742.0        33.1        122.5        from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[53]$_DFFE_PP_/D
shift  lane[1].u_lane.u_rcp0.u_macro/clk          257.9       -69.6      156.6       -55.9      9213.7       9738.7        87.3        106.6        9497.9       9752.6        34.4        118.9        from lane[1].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[1].u_lane.row_index[50]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp2.u_macro/clk          286.6       -40.9      179.2       -33.3      9244.8       9706.2        83.2        136.8        9504.7       9724.8        29.7        141.7        from lane[0].u_lane.stage_data[7]$_DFF_P_/QN; to lane[0].u_lane.scramble[63]$_DFFE_PP_/D
shift  lane[0].u_lane.u_rcp0.u_macro/clk          286.6       -40.9      179.2       -33.3      9245.6       9713.1        69.4        137.7        9502.0       9731.9        21.0        141.9        from lane[0].u_lane.stage_data[14]$_DFF_P_/QN; to lane[0].u_lane.row_index[57]$_DFFE_PP_/D
shift  u_schedule.u_sch0.u_macro/clk              259.4       -68.1      154.7       -57.8      9513.0       9677.7        78.2        105.1        9674.3       9720.1        35.1        115.7        from u_schedule.stage_data[11]$_DFFE_PP_/QN; to u_sequencer.entry_base[7]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp2.u_macro/clk          270.5       -56.9      163.7       -48.8      9276.7       9697.8        108.7       125.8        9526.2       9726.8        43.2        133.6        from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[3]$_DFFE_PP_/D
shift  lane[2].u_lane.u_rcp0.u_macro/clk          270.1       -57.4      163.1       -49.4      9277.1       9692.6        120.2       131.1        9530.0       9721.7        48.1        137.9        from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[56]$_DFFE_PP_/D
shift  u_schedule.u_sch1.u_macro/clk              298.6       -28.8      187.1       -25.4      9561.9       9655.0        46.7        148.9        9714.3       9700.3        5.7         150.9        from u_schedule.stage_data[41]$_DFFE_PP_/QN; to u_sequencer.entry_following[2]$_DFFE_PP_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  221.4       -106.0     129.4       -83.1      -            -             -           -            -            -             -           -            bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       450.0       122.5      283.2       70.7       -            -             -           -            -            -             -           -            mask_clk source of scan_clk
shift  every macro (mean, worst)                  266.1       -61.3      164.5       -48.0      9182.7       9306.0        46.7        74.3         9489.7       9462.5        5.7         103.4        18 macros
=====  =========================================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===========  ============  ==========  ===========  ==================================================================================================

Mask bus launch skew
--------------------

Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers, of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each at most 60 ps.

======  =======  ============  =============  ===========  ======  ==============  ===========
Corner  Arrival  Clock spread  Output spread  Port spread  Result  Earliest port   Latest port
======  =======  ============  =============  ===========  ======  ==============  ===========
SS      late     26.0          19.5           13.0         ok      mask_data[207]  mask_grp[2]
SS      early    23.7          18.6           11.4         ok      mask_data[207]  mask_grp[2]
FF      late     28.7          24.3           19.5         ok      mask_data[90]   mask_clk
FF      early    25.2          21.5           18.8         ok      mask_data[90]   mask_clk
======  =======  ============  =============  ===========  ======  ==============  ===========

Result
------

Every limit is met.
