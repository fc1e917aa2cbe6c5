.. Copy of build/reports/cec/clock_report.rst of release 2.1's release run (commit 79f93d5); written by scripts/clock_report.tcl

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

=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  ===============================================  =========================================
Mode   Corner  Clock     Tree  Registers  Min    Mean   Max    Max limit  Skew  Result  Earliest pin                                     Latest pin
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  ===============================================  =========================================
func   SS      bond_clk  bond  267        372.2  375.1  379.5  <= 420     7.3   ok      mask_data[149]$_DFFE_PP_/CLK                     mask_data[211]$_DFFE_PP_/CLK
func   SS      cfg_clk   cfg   80         286.1  288.8  290.7  -          4.7   ok      cfg_rdata[24]$_SDFFCE_PN0P_/CLK                  cfg_bresp[1]$_DFFE_PP_/CLK
func   SS      core_clk  core  9222       257.2  278.6  305.8  <= 350     48.6  ok      lane[0].u_rowbuf.shift_half[604]$_SDFF_PN0_/CLK  u_schedule.stage_addr[0]$_DFFE_PP_/CLK
func   SS      rd_clk    rd    103        167.3  171.4  174.9  -          7.6   ok      u_rst_rd.stages[0]$_DFF_P_/CLK                   tag_data[20]$_DFFE_PP_/CLK
func   FF      bond_clk  bond  267        229.3  232.1  235.0  <= 420     5.7   ok      mask_data[149]$_DFFE_PP_/CLK                     mask_data[211]$_DFFE_PP_/CLK
func   FF      cfg_clk   cfg   80         171.3  174.0  176.1  -          4.8   ok      cfg_rdata[24]$_SDFFCE_PN0P_/CLK                  cfg_bresp[1]$_DFFE_PP_/CLK
func   FF      core_clk  core  9222       171.4  187.9  210.4  <= 350     39.0  ok      lane[0].u_rowbuf.shift_half[604]$_SDFF_PN0_/CLK  u_loader.address[3]$_DFFE_PP_/CLK
func   FF      rd_clk    rd    103        101.4  105.5  109.1  -          7.7   ok      u_rst_rd.stages[0]$_DFF_P_/CLK                   u_tag_fifo.read_count[3]$_SDFFE_PP0P_/CLK
shift  SS      scan_clk  bond  267        340.9  343.8  348.2  -          7.3   ok      mask_data[149]$_DFFE_PP_/CLK                     mask_data[211]$_DFFE_PP_/CLK
shift  SS      scan_clk  cfg   80         358.2  360.9  362.9  -          4.7   ok      cfg_rdata[24]$_SDFFCE_PN0P_/CLK                  cfg_bresp[1]$_DFFE_PP_/CLK
shift  SS      scan_clk  core  9222       297.6  319.0  346.1  -          48.6  ok      lane[0].u_rowbuf.shift_half[604]$_SDFF_PN0_/CLK  u_schedule.stage_addr[0]$_DFFE_PP_/CLK
shift  SS      scan_clk  rd    103        339.6  343.6  347.2  -          7.6   ok      u_rst_rd.stages[0]$_DFF_P_/CLK                   tag_data[20]$_DFFE_PP_/CLK
shift  FF      scan_clk  bond  267        205.6  208.4  211.3  -          5.7   ok      mask_data[149]$_DFFE_PP_/CLK                     mask_data[211]$_DFFE_PP_/CLK
shift  FF      scan_clk  cfg   80         208.2  210.9  213.0  -          4.8   ok      cfg_rdata[24]$_SDFFCE_PN0P_/CLK                  cfg_bresp[1]$_DFFE_PP_/CLK
shift  FF      scan_clk  core  9222       190.8  207.3  229.9  -          39.0  ok      lane[0].u_rowbuf.shift_half[604]$_SDFF_PN0_/CLK  u_loader.address[3]$_DFFE_PP_/CLK
shift  FF      scan_clk  rd    103        193.7  197.8  201.4  -          7.7   ok      u_rst_rd.stages[0]$_DFF_P_/CLK                   u_tag_fifo.read_count[3]$_SDFFE_PP0P_/CLK
=====  ======  ========  ====  =========  =====  =====  =====  =========  ====  ======  ===============================================  =========================================

Scheduled offsets
-----------------

Each macro clock pin and each register that launches a generated clock, against its tree's register mean; each at most 150 ps either way. Each macro is listed with the clock gate that drives its clock pin (a macro without one fails the report) and the gate's master. Slack is the worst of the paths into and out of the macro, and of the paths into the gate's enable, which is timed at the gate's clock input. In shift mode test_mode holds every SRAM's gate shut: those macros have no clock, their rows no latency and offset, and their gates' enables no path; a gate held shut in any other mode fails the report.

=====  =========================================  ===================================  ======================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===============  ==============  ===========  ============  ==========  ===========  ===============  ==============  =================================================================================================
Mode   Clock pin                                  Clock gate                           Gate master             Latency SS  Offset SS  Latency FF  Offset FF  Setup in SS  Setup out SS  Hold in SS  Hold out SS  Enable setup SS  Enable hold SS  Setup in FF  Setup out FF  Hold in FF  Hold out FF  Enable setup FF  Enable hold FF  Path served (worst hold in; worst setup out)
=====  =========================================  ===================================  ======================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===============  ==============  ===========  ============  ==========  ===========  ===============  ==============  =================================================================================================
func   lane[3].u_lane.u_dict.u_macro/clk          lane[3].u_lane.u_dict.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     244.5       -34.1      160.3       -27.6      342.1        695.1         99.4        116.1        400.7            248.0           583.8        711.9         31.9        136.0        637.8            137.2           from lane[3].u_lane.reading$_SDFFE_PP0P_/QN; to lane[3].u_lane.dictionary_word[55]$_DFF_P_/D
func   lane[2].u_lane.u_rcp1.u_macro/clk          lane[2].u_lane.u_rcp1.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     244.7       -33.9      160.5       -27.4      260.4        366.7         111.5       142.4        351.9            225.3           512.2        495.9         32.0        147.5        527.2            121.0           from lane[2].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[46]$_DFFE_PP_/D
func   lane[1].u_lane.u_dict.u_macro/clk          lane[1].u_lane.u_dict.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     238.8       -39.8      154.8       -33.1      343.7        718.6         134.4       104.8        432.7            304.1           579.9        728.5         60.7        125.5        657.2            172.1           from lane[0].u_lane.stage_data[37]$_DFF_P_/QN; to lane[1].u_lane.dictionary_word[19]$_DFF_P_/D
func   lane[2].u_lane.u_dict.u_macro/clk          lane[2].u_lane.u_dict.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  244.5       -34.1      158.6       -29.3      344.4        700.9         114.5       112.5        405.8            256.6           584.5        719.9         47.2        129.1        644.3            143.1           from lane[2].u_lane.reading$_SDFFE_PP0P_/QN; to lane[2].u_lane.dictionary_word[7]$_DFF_P_/D
func   lane[1].u_lane.u_rcp1.u_macro/clk          lane[1].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  244.7       -33.9      160.7       -27.2      226.3        350.6         101.5       127.9        362.0            237.3           502.9        492.8         37.7        140.6        518.7            125.6           from lane[0].u_lane.stage_data[11]$_DFF_P_/QN; to lane[1].u_lane.u_rcp0.u_gate.u_cell/ENA
func   lane[0].u_lane.u_rcp1.u_macro/clk          lane[0].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  243.8       -34.8      160.0       -27.9      275.0        221.4         82.1        117.4        249.3            230.3           446.7        439.7         34.4        131.4        461.4            131.9           from lane[0].u_lane.stage_data[23]$_DFF_P_/QN; to lane[0].u_lane.u_rcp2.u_gate.u_cell/ENA
func   lane[0].u_lane.u_dict.u_macro/clk          lane[0].u_lane.u_dict.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  243.9       -34.7      160.0       -27.9      360.3        714.5         91.5        98.7         447.1            277.9           569.5        726.6         43.9        122.0        655.4            159.4           from lane[0].u_lane.stage_data[25]$_DFF_P_/QN; to lane[0].u_lane.dictionary_word[50]$_DFF_P_/D
func   lane[1].u_lane.u_rcp0.u_macro/clk          lane[1].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     239.7       -38.9      152.6       -35.3      251.1        721.8         72.8        125.0        350.6            193.2           492.8        738.3         21.4        129.9        502.9            110.1           from lane[1].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[1].u_lane.row_index[63]$_DFFE_PP_/D
func   u_schedule.u_sch1.u_macro/clk              u_schedule.u_sch1.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  247.9       -30.7      166.0       -21.9      530.9        703.7         56.5        128.0        532.4            216.5           693.5        722.7         7.7         138.2        717.1            121.1           from u_schedule.stage_data[51]$_DFFE_PP_/QN; to u_sequencer.prefetch_following[0]$_DFFE_PP_/D
func   u_schedule.u_sch0.u_macro/clk              u_schedule.u_sch0.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  248.6       -30.0      166.8       -21.1      527.4        665.5         55.1        131.1        530.7            217.4           690.5        702.3         7.2         140.4        715.5            121.6           from u_schedule.stage_data[24]$_DFFE_PP_/QN; to u_sequencer.entry_base[31]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp2.u_macro/clk          lane[3].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     243.8       -34.8      160.1       -27.7      305.9        676.7         85.9        144.2        335.1            134.2           489.7        702.8         17.6        151.0        508.7            67.5            from lane[3].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[3].u_lane.scramble[39]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp0.u_macro/clk          lane[3].u_lane.u_rcp0.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     243.3       -35.3      159.7       -28.2      291.1        681.6         84.3        141.6        339.4            131.4           504.4        706.5         16.8        150.2        516.9            66.4            from lane[3].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[3].u_lane.row_index[16]$_DFFE_PP_/D
func   lane[3].u_lane.u_rcp1.u_macro/clk          lane[3].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  250.5       -28.1      163.4       -24.5      248.7        311.2         62.0        145.1        309.8            189.1           514.2        475.7         10.4        145.5        506.2            98.6            from lane[3].u_lane.stage_recipe_we[1]$_SDFF_PP0_/QN; to lane[3].u_lane.u_rcp1.u_gate.u_cell/ENA
func   lane[2].u_lane.u_rcp2.u_macro/clk          lane[2].u_lane.u_rcp2.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  244.0       -34.6      154.1       -33.8      296.7        692.3         118.5       155.1        379.8            219.3           497.2        717.5         44.2        154.1        520.3            124.8           from lane[2].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[2].u_lane.scramble[41]$_DFFE_PP_/D
func   lane[2].u_lane.u_rcp0.u_macro/clk          lane[2].u_lane.u_rcp0.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  244.1       -34.5      154.3       -33.6      349.4        697.2         107.4       157.9        385.3            210.2           502.8        724.2         36.7        154.4        523.0            118.8           from lane[2].u_lane.stage_recipe_we[0]$_SDFF_PP0_/QN; to lane[2].u_lane.row_index[20]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp2.u_macro/clk          lane[0].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_SL    250.6       -27.9      164.0       -23.9      270.7        702.0         87.5        136.8        221.4            253.2           439.7        719.2         33.9        142.5        448.9            132.3           from lane[0].u_lane.stage_data[43]$_DFF_P_/QN; to lane[0].u_lane.scramble[61]$_DFFE_PP_/D
func   lane[0].u_lane.u_rcp0.u_macro/clk          lane[0].u_lane.u_rcp0.u_gate.u_cell  ICGx8DC_ASAP7_75t_SL    250.7       -27.9      164.1       -23.8      273.2        711.1         73.1        138.9        265.6            214.2           440.5        729.6         23.7        142.9        461.0            119.9           from lane[0].u_lane.stage_data[0]$_DFF_P_/QN; to lane[0].u_lane.row_index[26]$_DFFE_PP_/D
func   lane[1].u_lane.u_rcp2.u_macro/clk          lane[1].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_SL    247.0       -31.6      160.5       -27.4      254.4        711.0         60.8        133.7        400.8            152.5           498.7        728.7         10.7        139.4        526.3            87.9            from lane[1].u_lane.stage_recipe_we[2]$_SDFF_PP0_/QN; to lane[1].u_lane.scramble[44]$_DFFE_PP_/D
func   u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  -                                    -                       163.0       -115.6     100.0       -87.9      -            -             -           -            -                -               -            -             -           -            -                -               bond_clk source of core_clk
func   mask_clk$_DFF_P_/CLK                       -                                    -                       391.7       113.1      253.3       65.4       -            -             -           -            -                -               -            -             -           -            -                -               mask_clk source of core_clk
func   every macro (mean, worst)                  -                                    -                       245.3       -33.3      160.0       -27.9      226.3        221.4         55.1        98.7         221.4            131.4           439.7        439.7         7.2         122.0        448.9            66.4            18 macros
shift  u_bond.u_clkdiv.bond_register$_DFF_P_/CLK  -                                    -                       203.4       -115.6     119.5       -87.9      -            -             -           -            -                -               -            -             -           -            -                -               bond_clk source of scan_clk
shift  mask_clk$_DFF_P_/CLK                       -                                    -                       432.0       113.1      272.7       65.4       -            -             -           -            -                -               -            -             -           -            -                -               mask_clk source of scan_clk
shift  lane[3].u_lane.u_dict.u_macro/clk          lane[3].u_lane.u_dict.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_rcp1.u_macro/clk          lane[2].u_lane.u_rcp1.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_dict.u_macro/clk          lane[1].u_lane.u_dict.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_dict.u_macro/clk          lane[2].u_lane.u_dict.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_rcp1.u_macro/clk          lane[1].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[0].u_lane.u_rcp1.u_macro/clk          lane[0].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[0].u_lane.u_dict.u_macro/clk          lane[0].u_lane.u_dict.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_rcp0.u_macro/clk          lane[1].u_lane.u_rcp0.u_gate.u_cell  ICGx4DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  u_schedule.u_sch1.u_macro/clk              u_schedule.u_sch1.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  u_schedule.u_sch0.u_macro/clk              u_schedule.u_sch0.u_gate.u_cell      ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[3].u_lane.u_rcp2.u_macro/clk          lane[3].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[3].u_lane.u_rcp0.u_macro/clk          lane[3].u_lane.u_rcp0.u_gate.u_cell  ICGx8DC_ASAP7_75t_L     -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[3].u_lane.u_rcp1.u_macro/clk          lane[3].u_lane.u_rcp1.u_gate.u_cell  ICGx6p67DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_rcp2.u_macro/clk          lane[2].u_lane.u_rcp2.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[2].u_lane.u_rcp0.u_macro/clk          lane[2].u_lane.u_rcp0.u_gate.u_cell  ICGx5p33DC_ASAP7_75t_L  -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[0].u_lane.u_rcp2.u_macro/clk          lane[0].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_SL    -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[0].u_lane.u_rcp0.u_macro/clk          lane[0].u_lane.u_rcp0.u_gate.u_cell  ICGx8DC_ASAP7_75t_SL    -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
shift  lane[1].u_lane.u_rcp2.u_macro/clk          lane[1].u_lane.u_rcp2.u_gate.u_cell  ICGx8DC_ASAP7_75t_SL    -           -          -           -          -            -             -           -            -                -               -            -             -           -            -                -               no clock: its gate held shut by test_mode
=====  =========================================  ===================================  ======================  ==========  =========  ==========  =========  ===========  ============  ==========  ===========  ===============  ==============  ===========  ============  ==========  ===========  ===============  ==============  =================================================================================================

Mask bus launch skew
--------------------

Spread over mask_data, mask_grp, mask_valid and the forwarded mask_clk of the clock arrival at their registers, of the arrival at the register outputs (clock plus clock-to-output) and at the ports, each at most 60 ps.

======  =======  ============  =============  ===========  ======  ==============  ==============
Corner  Arrival  Clock spread  Output spread  Port spread  Result  Earliest port   Latest port
======  =======  ============  =============  ===========  ======  ==============  ==============
SS      late     22.1          15.1           71.0         FAIL    mask_data[149]  mask_valid
SS      early    16.8          16.3           18.1         ok      mask_data[149]  mask_data[185]
FF      late     26.8          22.5           50.9         ok      mask_data[149]  mask_valid
FF      early    21.1          17.2           16.3         ok      mask_data[149]  mask_clk
======  =======  ============  =============  ===========  ======  ==============  ==============

A port's register is the start of its worst path launched by bond_clk. A port whose worst path starts elsewhere (mask_valid's idle input, launched by u_bond.bus_idle on core_clk) counts that path in the port spread only; such side launches:

- SS late: mask_valid from u_bond.bus_idle$_SDFFE_PP1P_/QN reaches the port at 587.5 ps; its bond_clk launch at 530.4 ps
- FF late: mask_valid from u_bond.bus_idle$_SDFFE_PP1P_/QN reaches the port at 356.0 ps; its bond_clk launch at 320.5 ps

Result
------

- func SS mask bus launch skew at the ports (max) 71.0 ps > 60 ps
