.. Copy of build/reports/cec/clock_report.rst of release 2.2's run of commit 1a09384; written by scripts/clock_report.tcl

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

Each row counts the registers of one tree, without its macros and clock generators; Min, Mean, Max and Skew are over those registers, and skew, the spread of their latencies, is at most 80 ps. Insertion is the latest latency of every sink of the clock in the tree: registers, the registers that start bond_clk and mask_clk, the macros' clock pins and the clock gates' clock pins (Gates counts these). It is at most 350 ps for core_clk and 420 ps for bond_clk, whose latency runs through the divider; the latest sink is named with its kind. scan_clk has no insertion limit.

=====  ======  ========  ====  =========  =====  =====  =====  ====  =====  =========  ===============  ==========================================  ======  ============================================  ===========================================
Mode   Corner  Clock     Tree  Registers  Min    Mean   Max    Skew  Gates  Insertion  Insertion limit  Latest sink                                 Result  Earliest pin                                  Latest pin
=====  ======  ========  ====  =========  =====  =====  =====  ====  =====  =========  ===============  ==========================================  ======  ============================================  ===========================================
func   SS      bond_clk  bond  267        403.8  407.1  410.7  7.0   0      410.7      <= 420           mask_data[211]$_DFFE_PP_/CLK (register)     ok      mask_data[149]$_DFFE_PP_/CLK                  mask_data[211]$_DFFE_PP_/CLK
func   SS      cfg_clk   cfg   80         287.5  288.7  289.7  2.2   0      289.7      -                u_rst_cfg.stages[0]$_DFF_P_/CLK (register)  ok      cfg_rdata[18]$_SDFFCE_PN0P_/CLK               u_rst_cfg.stages[0]$_DFF_P_/CLK
func   SS      core_clk  core  9222       254.3  284.9  309.7  55.3  78     417.8      <= 350           mask_clk$_DFF_P_/CLK (generator)            FAIL    lane[3].u_rowbuf.shift_half[554]$_DFF_P_/CLK  spare_north_09_sdfhx1_0/CLK
func   SS      rd_clk    rd    103        168.1  170.9  173.9  5.8   0      173.9      -                tag_data[42]$_DFFE_PP_/CLK (register)       ok      u_tag_fifo.fetch_count[2]$_SDFFE_PP0P_/CLK    tag_data[42]$_DFFE_PP_/CLK
func   FF      bond_clk  bond  267        253.9  256.9  259.7  5.8   0      259.7      <= 420           mask_data[4]$_DFFE_PP_/CLK (register)       ok      mask_data[149]$_DFFE_PP_/CLK                  mask_data[4]$_DFFE_PP_/CLK
func   FF      cfg_clk   cfg   80         172.3  173.6  174.8  2.5   0      174.8      -                u_rst_cfg.stages[0]$_DFF_P_/CLK (register)  ok      cfg_rdata[18]$_SDFFCE_PN0P_/CLK               u_rst_cfg.stages[0]$_DFF_P_/CLK
func   FF      core_clk  core  9222       168.4  190.8  215.1  46.7  78     268.0      <= 350           mask_clk$_DFF_P_/CLK (generator)            ok      lane[3].u_rowbuf.shift_half[554]$_DFF_P_/CLK  u_tag_fifo.g_word[8].stored[43]$_DFF_P_/CLK
func   FF      rd_clk    rd    103        100.5  103.9  107.4  6.9   0      107.4      -                tag_data[42]$_DFFE_PP_/CLK (register)       ok      u_tag_fifo.fetch_count[2]$_SDFFE_PP0P_/CLK    tag_data[42]$_DFFE_PP_/CLK
shift  SS      scan_clk  bond  267        338.2  341.5  345.2  7.0   0      345.2      -                mask_data[211]$_DFFE_PP_/CLK (register)     ok      mask_data[149]$_DFFE_PP_/CLK                  mask_data[211]$_DFFE_PP_/CLK
shift  SS      scan_clk  cfg   80         365.7  366.8  367.8  2.2   0      367.8      -                u_rst_cfg.stages[0]$_DFF_P_/CLK (register)  ok      cfg_rdata[18]$_SDFFCE_PN0P_/CLK               u_rst_cfg.stages[0]$_DFF_P_/CLK
shift  SS      scan_clk  core  9222       298.9  329.5  354.3  55.3  78     462.4      -                mask_clk$_DFF_P_/CLK (generator)            ok      lane[3].u_rowbuf.shift_half[554]$_DFF_P_/CLK  spare_north_09_sdfhx1_0/CLK
shift  SS      scan_clk  rd    103        352.9  355.7  358.7  5.8   0      358.7      -                tag_data[42]$_DFFE_PP_/CLK (register)       ok      u_tag_fifo.fetch_count[2]$_SDFFE_PP0P_/CLK    tag_data[42]$_DFFE_PP_/CLK
shift  FF      scan_clk  bond  267        212.6  215.6  218.4  5.8   0      218.4      -                mask_data[4]$_DFFE_PP_/CLK (register)       ok      mask_data[149]$_DFFE_PP_/CLK                  mask_data[4]$_DFFE_PP_/CLK
shift  FF      scan_clk  cfg   80         211.4  212.7  213.9  2.5   0      213.9      -                u_rst_cfg.stages[0]$_DFF_P_/CLK (register)  ok      cfg_rdata[18]$_SDFFCE_PN0P_/CLK               u_rst_cfg.stages[0]$_DFF_P_/CLK
shift  FF      scan_clk  core  9222       189.2  211.6  235.9  46.7  78     288.8      -                mask_clk$_DFF_P_/CLK (generator)            ok      lane[3].u_rowbuf.shift_half[554]$_DFF_P_/CLK  u_tag_fifo.g_word[8].stored[43]$_DFF_P_/CLK
shift  FF      scan_clk  rd    103        209.4  212.8  216.4  6.9   0      216.4      -                tag_data[42]$_DFFE_PP_/CLK (register)       ok      u_tag_fifo.fetch_count[2]$_SDFFE_PP0P_/CLK    tag_data[42]$_DFFE_PP_/CLK
=====  ======  ========  ====  =========  =====  =====  =====  ====  =====  =========  ===============  ==========================================  ======  ============================================  ===========================================

Scheduled offsets
-----------------

Each macro clock pin and each register that starts a clock, against its tree's register mean, and each tree with a schedule of its own against the core tree's register mean; each at most 150 ps either way. Each macro is listed with the clock gate that drives its clock pin (a macro without one fails the report) and the gate's master. Slack is the worst of the paths into and out of the macro, and of the paths into the gate's enable, which is timed at the gate's clock input. In shift mode test_mode holds every SRAM's gate shut: those macros have no clock, their rows no latency and offset, and their gates' enables no path; a gate held shut in any other mode fails the report.

=====  =========================================  ===================================  ======================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===============  ==============  ===========  ============  ==========  ===========  ===============  ==============  ==================================================================================================
Mode   Clock pin or tree                          Clock gate                           Gate master             Latency SS  Offset SS  Latency FF  Offset FF  Setup in SS  Setup out SS  Hold in SS  Hold out SS  Enable setup SS  Enable hold SS  Setup in FF  Setup out FF  Hold in FF  Hold out FF  Enable setup FF  Enable hold FF  Paths served (of a macro: worst hold in; worst setup out)
=====  =========================================  ===================================  ======================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===============  ==============  ===========  ============  ==========  ===========  ===============  ==============  ==================================================================================================
func   lane[0].u_lane.u_rcp1.u_macro/clk          lane[0].u_lane.u_rcp1.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     244.2       -40.7      161.5       -29.3      268.9        244.4         93.3        110.6        244.4            275.5           461.9        452.5         32.9        129.1        454.5            143.2           from lane[0].u_lane.stage_data[30]$_DFF_P_/QN; to lane[0].u_lane.u_rcp1.u_gate.u_cell/ENA
func   lane[0].u_lane.u_dict.u_macro/clk          lane[0].u_lane.u_dict.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     243.5       -41.4      160.8       -30.0      316.7        723.4         84.2        90.7         370.4            305.7           571.5        730.3         32.4        120.2        626.2            172.1           from lane[0].u_lane.stage_data[26]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[54]$_DFF_P_/D
func   lane[3].u_lane.u_rcp2.u_macro/clk          lane[3].u_lane.u_rcp2.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     243.0       -41.9      158.1       -32.7      301.9        702.9         100.0       135.6        281.5            270.6           508.6        719.9         28.3        141.0        475.5            141.8           from lane[3].u_lane.stage_recipe_we[2]$_DFF_P_/QN; to lane[3].u_lane.scramble[23]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          lane[3].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     242.7       -42.3      157.7       -33.1      339.0        712.3         115.3       134.4        289.6            285.1           512.0        730.0         35.0        139.8        479.8            147.9           from lane[3].u_lane.stage_recipe_we[0]$_DFF_P_/QN; to lane[3].u_lane.row_index[45]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              u_schedule.u_sch1.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  250.9       -34.0      166.9       -23.9      537.6        700.0         54.7        133.3        515.4            219.3           707.1        719.5         6.6         142.9        702.0            120.1           from u_schedule.stage_data[39]$_DFFE_PP_/QN; to u_sequencer.prefetch_user[1]$_DFFE_PP_/D
func   u_schedule.u_sch0.u_macro/clk              u_schedule.u_sch0.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  251.7       -33.2      167.8       -23.0      533.0        665.8         55.6        134.6        513.9            220.1           702.6        700.6         6.5         143.6        700.4            120.8           from u_schedule.stage_data[27]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          lane[1].u_lane.u_rcp2.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     245.5       -39.5      156.2       -34.7      347.7        693.3         62.9        131.9        230.8            229.4           484.2        716.6         14.0        136.0        455.1            125.4           from lane[1].u_lane.stage_recipe_we[2]$_DFF_P_/QN; to lane[1].u_lane.scramble[48]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          lane[1].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     246.0       -38.9      156.9       -34.0      340.7        715.1         59.9        129.8        229.1            227.1           484.3        731.4         12.1        133.8        454.5            123.6           from lane[1].u_lane.stage_recipe_we[0]$_DFF_P_/QN; to lane[1].u_lane.row_index[51]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          lane[0].u_lane.u_rcp2.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     253.5       -31.4      165.0       -25.9      373.1        700.6         81.9        134.8        251.1            252.0           488.0        716.0         16.4        140.6        453.4            128.6           from lane[0].u_lane.stage_recipe_we[2]$_DFF_P_/QN; to lane[0].u_lane.scramble[56]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp0.u_macro/clk          lane[0].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     253.8       -31.1      165.4       -25.5      314.1        711.5         72.9        135.7        250.8            255.7           486.9        728.5         18.1        141.7        452.5            130.1           from lane[0].u_lane.stage_data[43]$_DFF_P_/QN; to lane[0].u_lane.row_index[8]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          lane[3].u_lane.u_rcp1.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  251.1       -33.8      163.4       -27.4      281.8        281.5         104.6       120.8        318.8            256.0           502.7        475.5         32.4        128.2        502.7            135.4           from lane[3].u_lane.stage_recipe_we[1]$_DFF_P_/QN; to lane[3].u_lane.u_rcp2.u_gate.u_cell/ENA
func   lane[3].u_lane.u_dict.u_macro/clk          lane[3].u_lane.u_dict.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  251.0       -34.0      163.4       -27.4      355.0        699.4         108.8       106.2        341.8            278.9           578.3        716.8         35.3        124.5        619.2            151.5           from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[63]$_DFF_P_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          lane[2].u_lane.u_rcp1.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  250.8       -34.1      159.7       -31.1      295.6        298.7         76.5        123.0        313.7            209.8           507.2        498.9         26.4        127.7        506.8            123.4           from lane[2].u_lane.stage_recipe_we[1]$_DFF_P_/QN; to lane[2].u_lane.u_rcp2.u_gate.u_cell/ENA
func   lane[2].u_lane.u_dict.u_macro/clk          lane[2].u_lane.u_dict.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  250.9       -34.0      159.9       -31.0      394.4        707.7         124.1       102.0        367.8            265.9           594.0        730.2         56.5        115.9        630.8            148.8           from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[14]$_DFF_P_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          lane[1].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  247.6       -37.4      158.8       -32.0      285.0        229.1         78.0        123.5        261.5            217.7           477.2        454.5         19.1        136.1        477.7            121.3           from lane[1].u_lane.stage_recipe_we[1]$_DFF_P_/QN; to lane[1].u_lane.u_rcp0.u_gate.u_cell/ENA
func   lane[1].u_lane.u_dict.u_macro/clk          lane[1].u_lane.u_dict.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  247.1       -37.8      158.4       -32.4      350.9        708.4         138.3       97.6         432.6            263.3           545.1        723.5         58.3        121.4        667.0            153.2           from lane[0].u_lane.stage_dictionary_we$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[6]$_DFF_P_/D
func   lane[2].u_lane.u_rcp2.u_macro/clk          lane[2].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     248.9       -36.1      159.9       -31.0      380.4        692.3         55.7        152.2        298.7            207.2           513.8        715.6         14.7        154.8        498.9            119.9           from lane[2].u_lane.stage_recipe_we[2]$_DFF_P_/QN; to lane[2].u_lane.scramble[28]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          lane[2].u_lane.u_rcp0.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     248.6       -36.3      159.7       -31.1      381.4        699.4         55.1        140.3        302.6            205.9           515.8        722.4         14.1        139.0        500.8            118.9           from lane[2].u_lane.stage_recipe_we[0]$_DFF_P_/QN; to lane[2].u_lane.row_index[18]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  -                                    -                       177.8       -107.2     104.4       -86.4      362.8        572.1         32.9        127.8        -                -               589.8        750.4         4.4         25.4         -                -               its own paths and every path between bond_clk and another clock
func   mask_clk$_DFF_P_/CLK                       -                                    -                       417.8       132.9      268.0       77.2       547.1        707.5         29.1        121.0        -                -               727.4        813.8         5.1         66.5         -                -               its own paths and the mask bus outputs timed against mask_clk
func   cfg tree                                   -                                    -                       288.7       3.8        173.6       -17.2      580.4        304.3         45.8        106.4        -                -               742.5        639.6         35.5        18.5         -                -               paths between the tree and the core tree
func   every macro (mean, worst)                  -                                    -                       248.4       -36.6      161.1       -29.7      268.9        229.1         54.7        90.7         229.1            205.9           461.9        452.5         6.5         115.9        452.5            118.9           18 macros
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  -                                    -                       222.3       -107.2     125.2       -86.4      9572.7       9690.0        119.3       127.8        -                -               9716.3       9865.8        83.6        25.4         -                -               its own paths and every path between bond_clk and another clock
shift  mask_clk$_DFF_P_/CLK                       -                                    -                       462.4       132.9      288.8       77.2       9721.3       7724.2        29.1        121.0        -                -               9862.8       7831.1        5.1         66.5         -                -               its own paths and the mask bus outputs timed against mask_clk
shift  lane[0].u_lane.u_rcp1.u_macro/clk          lane[0].u_lane.u_rcp1.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[0].u_lane.u_dict.u_macro/clk          lane[0].u_lane.u_dict.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[3].u_lane.u_rcp2.u_macro/clk          lane[3].u_lane.u_rcp2.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[3].u_lane.u_rcp0.u_macro/clk          lane[3].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  u_schedule.u_sch1.u_macro/clk              u_schedule.u_sch1.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  u_schedule.u_sch0.u_macro/clk              u_schedule.u_sch0.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_rcp2.u_macro/clk          lane[1].u_lane.u_rcp2.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_rcp0.u_macro/clk          lane[1].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[0].u_lane.u_rcp2.u_macro/clk          lane[0].u_lane.u_rcp2.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[0].u_lane.u_rcp0.u_macro/clk          lane[0].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[3].u_lane.u_rcp1.u_macro/clk          lane[3].u_lane.u_rcp1.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[3].u_lane.u_dict.u_macro/clk          lane[3].u_lane.u_dict.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_rcp1.u_macro/clk          lane[2].u_lane.u_rcp1.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_dict.u_macro/clk          lane[2].u_lane.u_dict.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_rcp1.u_macro/clk          lane[1].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_dict.u_macro/clk          lane[1].u_lane.u_dict.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_rcp2.u_macro/clk          lane[2].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_rcp0.u_macro/clk          lane[2].u_lane.u_rcp0.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  cfg tree                                   -                                    -                       366.8       37.3       212.7       1.1        7797.0       7781.0        9.3         136.9        -                -               7862.1       7890.0        14.4        35.0         -                -               scan paths between the tree and the other trees, and with the scan ports
shift  bond tree                                  -                                    -                       341.5       12.0       215.6       4.0        7764.8       7637.9        47.4        287.6        -                -               7838.0       7772.8        31.5        162.0        -                -               scan paths between the tree and the other trees, and with the scan ports
shift  rd tree                                    -                                    -                       355.7       26.1       212.8       1.2        7787.2       7768.0        5.9         68.5         -                -               7856.5       7870.7        5.1         13.4         -                -               scan paths between the tree and the other trees, and with the scan ports
=====  =========================================  ===================================  ======================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===============  ==============  ===========  ============  ==========  ===========  ===============  ==============  ==================================================================================================

The rows of the two registers that start a clock and of the trees with a schedule of their own (doc/plan.rst, Clock trees) give the worst slack of the paths that each offset serves, in the columns Setup in, Setup out, Hold in and Hold out; in is a path that ends at the row's sinks, out one that starts there. The divider register u_bond.u_clkdiv.bond_register serves its own paths and, in func mode, every path between bond_clk and another clock, since its offset moves every bond_clk edge; the mask bus outputs timed against mask_clk count among them. The register of the forwarded mask_clk serves its own paths and, in func mode, the paths timed against mask_clk, which are those of the mask bus outputs (in). In shift mode no clock is generated, and each of the two serves its own paths only. A tree's offset is its register mean against the core tree's. It serves, in func mode, the paths between its sinks and the core tree's sinks; in shift mode, where every tree runs on scan_clk, the paths between its sinks and those of every other tree, and those from scan_in and to scan_out. The cfg tree is listed in both modes, the bond and rd trees in shift mode, where their offsets are built; in func mode bond_clk's offset is the divider register's. Each tree's offset is at most 150 ps either way and inside the window that the plan states for it:

- func, cfg tree: -20 to 20 ps at SS, -20 to 20 ps at FF
- shift, bond tree: 10 to 40 ps at SS, -20 to 20 ps at FF
- shift, rd tree: 10 to 40 ps at SS, -20 to 20 ps at FF
- shift, cfg tree: no window; the plan sets no shift schedule for it

A row that serves no timed path at a corner fails. The slacks are listed, not judged, here: setup and hold are judged by sign-off. The worst path of each check, with its start and end pin:

=====  =========================================  ======  =========  ======  =================================================  ===================================================
Mode   Clock pin or tree                          Corner  Check      Slack   Start pin                                          End pin
=====  =========================================  ======  =========  ======  =================================================  ===================================================
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      setup in   362.8   u_rst_core.stages[1]$_DFF_P_/QN                    u_bond.u_clkdiv.bond_register$_DFF_P_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      setup out  572.1   u_bond.u_clkdiv.mask_valid$_DFF_P_/QN              u_bond.phase[0]$_DFF_P_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      hold in    32.9    u_bond.group[2]$_DFFE_PP_/QN                       mask_grp[2]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      hold out   127.8   u_bond.u_clkdiv.bond_register$_DFF_P_/QN           lane[2].u_lane.rotated[3]$_DFF_P_/SI
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      setup in   589.8   u_rst_core.stages[1]$_DFF_P_/QN                    u_bond.u_clkdiv.bond_register$_DFF_P_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      setup out  750.4   u_bond.u_clkdiv.mask_valid$_DFF_P_/QN              u_bond.phase[0]$_DFF_P_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      hold in    4.4     lane[2].u_rowbuf.beat_word[63]$_DFF_P_/QN          mask_data[191]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      hold out   25.4    u_bond.u_clkdiv.bond_register$_DFF_P_/QN           lane[2].u_lane.rotated[3]$_DFF_P_/SI
func   mask_clk$_DFF_P_/CLK                       SS      setup in   547.1   u_rst_core.stages[1]$_DFF_P_/QN                    mask_clk$_DFF_P_/D
func   mask_clk$_DFF_P_/CLK                       SS      setup out  707.5   mask_clk$_DFF_P_/QN                                lane[1].u_rowbuf.beat_word[33]$_DFF_P_/SI
func   mask_clk$_DFF_P_/CLK                       SS      hold in    29.1    u_bond.phase[1]$_DFF_P_/QN                         mask_clk$_DFF_P_/D
func   mask_clk$_DFF_P_/CLK                       SS      hold out   121.0   mask_clk$_DFF_P_/QN                                lane[1].u_rowbuf.beat_word[33]$_DFF_P_/SI
func   mask_clk$_DFF_P_/CLK                       FF      setup in   727.4   u_rst_core.stages[1]$_DFF_P_/QN                    mask_clk$_DFF_P_/D
func   mask_clk$_DFF_P_/CLK                       FF      setup out  813.8   mask_clk$_DFF_P_/QN                                lane[1].u_rowbuf.beat_word[33]$_DFF_P_/SI
func   mask_clk$_DFF_P_/CLK                       FF      hold in    5.1     lane[1].u_rowbuf.beat_word[46]$_DFF_P_/QN          mask_clk$_DFF_P_/SI
func   mask_clk$_DFF_P_/CLK                       FF      hold out   66.5    mask_clk$_DFF_P_/QN                                lane[1].u_rowbuf.beat_word[33]$_DFF_P_/SI
func   cfg tree                                   SS      setup in   580.4   u_rst_core.stages[1]$_DFF_P_/QN                    u_csr.count_clear_toggle$_SDFFE_PP0P_/D
func   cfg tree                                   SS      setup out  304.3   enable$_SDFFE_PP0P_/QN                             lane_base[0]$_DFFE_PP_/D
func   cfg tree                                   SS      hold in    45.8    u_csr.groups_sent[29]$_SDFFE_PP0P_/QN              cfg_rdata[29]$_SDFFCE_PN0P_/D
func   cfg tree                                   SS      hold out   106.4   enable$_SDFFE_PP0P_/QN                             u_sequencer.decoded$_SDFFE_PP0P_/D
func   cfg tree                                   FF      setup in   742.5   u_rst_core.stages[1]$_DFF_P_/QN                    u_csr.err_clear_toggle$_SDFFE_PP0P_/D
func   cfg tree                                   FF      setup out  639.6   enable$_SDFFE_PP0P_/QN                             lane_base[0]$_DFFE_PP_/D
func   cfg tree                                   FF      hold in    35.5    u_csr.groups_sent[29]$_SDFFE_PP0P_/QN              cfg_rdata[29]$_SDFFCE_PN0P_/D
func   cfg tree                                   FF      hold out   18.5    enable$_SDFFE_PP0P_/QN                             u_sequencer.decoded$_SDFFE_PP0P_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      setup in   9572.7  u_bond.phase[1]$_DFF_P_/QN                         u_bond.u_clkdiv.bond_register$_DFF_P_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      setup out  9690.0  u_bond.u_clkdiv.bond_register$_DFF_P_/QN           lane[2].u_lane.rotated[3]$_DFF_P_/SI
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      hold in    119.3   lane[2].u_lane.word_valid[2]$_SDFF_PP0_/QN         u_bond.u_clkdiv.bond_register$_DFF_P_/SI
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  SS      hold out   127.8   u_bond.u_clkdiv.bond_register$_DFF_P_/QN           lane[2].u_lane.rotated[3]$_DFF_P_/SI
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      setup in   9716.3  u_bond.phase[1]$_DFF_P_/QN                         u_bond.u_clkdiv.bond_register$_DFF_P_/D
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      setup out  9865.8  u_bond.u_clkdiv.bond_register$_DFF_P_/QN           lane[2].u_lane.rotated[3]$_DFF_P_/SI
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      hold in    83.6    lane[2].u_lane.word_valid[2]$_SDFF_PP0_/QN         u_bond.u_clkdiv.bond_register$_DFF_P_/SI
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  FF      hold out   25.4    u_bond.u_clkdiv.bond_register$_DFF_P_/QN           lane[2].u_lane.rotated[3]$_DFF_P_/SI
shift  mask_clk$_DFF_P_/CLK                       SS      setup in   9721.3  lane[1].u_rowbuf.beat_word[46]$_DFF_P_/QN          mask_clk$_DFF_P_/SI
shift  mask_clk$_DFF_P_/CLK                       SS      setup out  7724.2  mask_clk$_DFF_P_/QN                                mask_clk
shift  mask_clk$_DFF_P_/CLK                       SS      hold in    29.1    u_bond.phase[1]$_DFF_P_/QN                         mask_clk$_DFF_P_/D
shift  mask_clk$_DFF_P_/CLK                       SS      hold out   121.0   mask_clk$_DFF_P_/QN                                lane[1].u_rowbuf.beat_word[33]$_DFF_P_/SI
shift  mask_clk$_DFF_P_/CLK                       FF      setup in   9862.8  lane[1].u_rowbuf.beat_word[46]$_DFF_P_/QN          mask_clk$_DFF_P_/SI
shift  mask_clk$_DFF_P_/CLK                       FF      setup out  7831.1  mask_clk$_DFF_P_/QN                                mask_clk
shift  mask_clk$_DFF_P_/CLK                       FF      hold in    5.1     lane[1].u_rowbuf.beat_word[46]$_DFF_P_/QN          mask_clk$_DFF_P_/SI
shift  mask_clk$_DFF_P_/CLK                       FF      hold out   66.5    mask_clk$_DFF_P_/QN                                lane[1].u_rowbuf.beat_word[33]$_DFF_P_/SI
shift  cfg tree                                   SS      setup in   7797.0  scan_in[14]                                        u_rst_cfg.stages[0]$_DFF_P_/SI
shift  cfg tree                                   SS      setup out  7781.0  u_csr.time_high[1]$_SDFFE_PP0P_/QN                 scan_out[14]
shift  cfg tree                                   SS      hold in    9.3     u_csr.groups_sent[29]$_SDFFE_PP0P_/QN              cfg_rdata[29]$_SDFFCE_PN0P_/D
shift  cfg tree                                   SS      hold out   136.9   enable$_SDFFE_PP0P_/QN                             u_sequencer.decoded$_SDFFE_PP0P_/D
shift  cfg tree                                   FF      setup in   7862.1  scan_in[14]                                        u_rst_cfg.stages[0]$_DFF_P_/SI
shift  cfg tree                                   FF      setup out  7890.0  u_csr.time_high[1]$_SDFFE_PP0P_/QN                 scan_out[14]
shift  cfg tree                                   FF      hold in    14.4    scan_in[14]                                        u_rst_cfg.stages[0]$_DFF_P_/SI
shift  cfg tree                                   FF      hold out   35.0    enable$_SDFFE_PP0P_/QN                             u_sequencer.decoded$_SDFFE_PP0P_/D
shift  bond tree                                  SS      setup in   7764.8  scan_in[13]                                        mask_data[0]$_DFFE_PP_/SI
shift  bond tree                                  SS      setup out  7637.9  mask_data[255]$_DFFE_PP_/QN                        scan_out[13]
shift  bond tree                                  SS      hold in    47.4    scan_in[13]                                        mask_data[0]$_DFFE_PP_/SI
shift  bond tree                                  SS      hold out   287.6   mask_data[255]$_DFFE_PP_/QN                        scan_out[13]
shift  bond tree                                  FF      setup in   7838.0  scan_in[13]                                        mask_data[0]$_DFFE_PP_/SI
shift  bond tree                                  FF      setup out  7772.8  mask_data[255]$_DFFE_PP_/QN                        scan_out[13]
shift  bond tree                                  FF      hold in    31.5    scan_in[13]                                        mask_data[0]$_DFFE_PP_/SI
shift  bond tree                                  FF      hold out   162.0   mask_data[255]$_DFFE_PP_/QN                        scan_out[13]
shift  rd tree                                    SS      setup in   7787.2  scan_in[15]                                        u_tag_fifo.read_count[2]$_SDFFE_PP0P_/SI
shift  rd tree                                    SS      setup out  7768.0  tag_data[36]$_DFFE_PP_/QN                          scan_out[15]
shift  rd tree                                    SS      hold in    5.9     u_tag_fifo.u_write_gray_sync.d[3]$_SDFFE_PP0P_/QN  u_tag_fifo.u_write_gray_sync.stages[3]$_SDFF_PP0_/D
shift  rd tree                                    SS      hold out   68.5    u_tag_fifo.read_ack$_DFF_P_/QN                     u_tag_fifo.u_read_ack_sync.stages[0]$_SDFF_PP0_/D
shift  rd tree                                    FF      setup in   7856.5  scan_in[15]                                        u_tag_fifo.read_count[2]$_SDFFE_PP0P_/SI
shift  rd tree                                    FF      setup out  7870.7  tag_data[36]$_DFFE_PP_/QN                          scan_out[15]
shift  rd tree                                    FF      hold in    5.1     u_tag_fifo.u_write_gray_sync.d[3]$_SDFFE_PP0P_/QN  u_tag_fifo.u_write_gray_sync.stages[3]$_SDFF_PP0_/D
shift  rd tree                                    FF      hold out   13.4    u_tag_fifo.read_ack$_DFF_P_/QN                     u_tag_fifo.u_read_ack_sync.stages[0]$_SDFF_PP0_/D
=====  =========================================  ======  =========  ======  =================================================  ===================================================

Mask bus launch skew
--------------------

Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers, of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each at most 60 ps.

======  =======  ============  =============  ===========  ======  ==============  ==============
Corner  Arrival  Clock spread  Output spread  Port spread  Result  Earliest port   Latest port
======  =======  ============  =============  ===========  ======  ==============  ==============
SS      late     16.2          15.5           20.4         ok      mask_data[149]  mask_data[225]
SS      early    11.9          16.6           17.4         ok      mask_data[149]  mask_data[225]
FF      late     16.3          11.2           12.3         ok      mask_data[149]  mask_valid
FF      early    12.0          7.4            10.0         ok      mask_data[149]  mask_data[224]
======  =======  ============  =============  ===========  ======  ==============  ==============

A port's register is the start of its worst path launched by bond_clk. A port whose worst path starts elsewhere (mask_valid's idle input, launched by u_bond.bus_idle on core_clk) counts that path in the port spread only; such side launches:

- none

Result
------

Each failure on a line of its own, in the form of signoff/pending (key, then reason):

::

    clock_report                  func SS core_clk insertion at generator mask_clk$_DFF_P_/CLK 417.8 ps > 350 ps
