.. ============================================================================
.. r010_reports.rst
.. Report excerpts of the layout of run r010
.. ============================================================================

=====================================================================
r010: excerpts of the sign-off and flow reports
=====================================================================

Copied from the reports of run r010 (record r010_closure.rst): sign-off's
timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, the
clock insertion buffers ``delaybuf_*`` of the launch path left out), the
flow's global-route congestion table, and the project's power breakdown
(``make power-breakdown``).

Worst setup path, ``func``, slow corner
=======================================

::

    Startpoint: u_stream_input.read_pointer[1]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_line_buffer.sram_addr[15]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         6  229.4354    0.3730    0.3179    0.3179 ^ clk (in)
         2   52.6040    0.0587    0.2547    0.5727 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   60.6201    0.0442    0.1326    0.7053 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  185.2201    0.0906    0.1496    0.8549 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3   48.3158    0.0421    0.1802    1.0351 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         2   82.1420    0.0826    0.1433    2.5548 ^ channel_clock_west_0_4/X (sg13g2_buf_8)
         1   25.7801    0.0319    0.1087    3.1281 ^ clkbuf_regs_5_clk/X (sg13g2_buf_16)
         4  106.3557    0.0602    0.1288    3.2569 ^ clkbuf_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         2   43.8089    0.0388    0.1317    3.3886 ^ clkbuf_2_2_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         4   85.8914    0.0526    0.1299    3.5185 ^ clkbuf_3_4_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         5   21.8827    0.0312    0.1201    3.6386 ^ clkbuf_5_19__f_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
                        0.0312    0.0005    3.6392 ^ u_stream_input.read_pointer[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         7   43.3685    0.2861    0.5086    4.1478 ^ u_stream_input.read_pointer[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   45.7019    0.2746    0.3745    4.5223 v _43798_/Y (sg13g2_inv_1)
         3   10.4881    0.1928    0.2430    4.7653 ^ _43801_/Y (sg13g2_nor2_1)
         1    4.9929    0.1138    0.1792    4.9445 v _44360_/Y (sg13g2_a22oi_1)
         1   25.9170    0.4259    0.2308    5.1753 ^ _44361_/Y (sg13g2_o21ai_1)
         1    7.0506    0.1294    0.2286    5.4039 v _41720_/Y (sg13g2_nand2_1)
         8   32.8419    0.1295    0.1531    5.5570 ^ _41721_/Y (sg13g2_inv_2)
         6   39.1038    0.2549    0.3144    5.8714 ^ place8362/X (sg13g2_buf_1)
         2   25.4876    0.1211    0.1962    6.0676 v _41796_/Y (sg13g2_nor2_2)
         1    3.6747    0.0906    0.1220    6.1896 ^ _39862_/Y (sg13g2_nor2b_1)
         8  170.0799    0.5447    0.4998    6.6895 ^ place8318/X (sg13g2_buf_2)
         2   34.0009    0.5930    0.7168    7.4062 v _40280_/Y (sg13g2_nand3_1)
         8  187.4433    0.4946    0.6334    8.0397 v place8280/X (sg13g2_buf_2)
         8   33.9911    0.1859    0.4070    8.4467 v place8266/X (sg13g2_buf_1)
         1   72.4281    0.9520    0.8441    9.2908 ^ _40296_/Y (sg13g2_a21oi_1)
         1   34.5370    0.3895    0.5955    9.8862 v _40297_/Y (sg13g2_nor2_1)
         1   45.9452    0.6129    0.6546   10.5409 ^ _40299_/Y (sg13g2_nor2_1)
         1    5.7352    0.1358    0.1933   10.7341 v _40301_/Y (sg13g2_nand2_2)
                        0.1358    0.0006   10.7347 v u_line_buffer.sram_addr[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           10.7347   data arrival time
    
                                  8.3330    8.3330   clock clk (rise edge)
                                  0.0000    8.3330   clock source latency
         6  229.4354    0.3730    0.2877    8.6207 ^ clk (in)
         2   52.6040    0.0587    0.2305    8.8511 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   60.6201    0.0442    0.1200    8.9711 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  185.2201    0.0906    0.1354    9.1065 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3   48.3158    0.0421    0.1631    9.2695 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         1   18.4539    0.1322    0.2018    9.4713 ^ u_front_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   47.1169    0.0432    0.1496    9.6210 ^ clkbuf_0_front_clk/X (sg13g2_buf_16)
         2   73.4220    0.0481    0.1131    9.7340 ^ clkbuf_1_0_0_front_clk/X (sg13g2_buf_16)
         1   19.9115    0.1411    0.2163    9.9503 ^ u_line_buffer.u_gate_0.u_cell/GCLK (sg13g2_slgcp_1)
         2  189.1435    0.0900    0.1699   10.1202 ^ gate_drive_2/X (sg13g2_buf_16)
         2   54.6877    0.0465    0.2118   10.3320 ^ clkbuf_0_u_line_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1  123.2580    0.0608    0.1184   10.4504 ^ clkbuf_1_0_0_u_line_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1  146.8061    0.1365    0.2204   10.6708 ^ channel_clock_west_1_9/X (sg13g2_buf_8)
         2   52.6509    0.0462    0.1944   10.8652 ^ clkbuf_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         1   49.3707    0.0402    0.1110   10.9762 ^ clkbuf_1_1_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         4  126.8027    0.0689    0.1274   11.1036 ^ clkbuf_1_1_1_channel_clock_west_1_9/X (sg13g2_buf_16)
         2   39.1231    0.0378    0.1301   11.2337 ^ clkbuf_3_6_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         6   62.5163    0.0438    0.1062   11.3400 ^ clkbuf_4_13__f_channel_clock_west_1_9/X (sg13g2_buf_16)
                        0.0490    0.0116   11.3516 ^ u_line_buffer.sram_addr[15]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   11.1016   clock uncertainty
                                  0.0986   11.2002   clock reconvergence pessimism
                                 -0.3712   10.8290   library setup time
                                           10.8290   data required time
    -------------------------------------------------------------------------------------
                                           10.8290   data required time
                                          -10.7347   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0943   slack (MET)

Worst hold path, ``func``, fast corner
======================================

::

    Startpoint: u_line_buffer.tag_0[14]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_line_buffer.tag_1[14]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         6  197.0703    0.1280    0.1195    0.1195 ^ clk (in)
         2   53.0818    0.0251    0.0899    0.2095 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   53.5051    0.0179    0.0508    0.2603 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  157.2801    0.0263    0.0546    0.3149 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3   46.6274    0.0189    0.0778    0.3927 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         1   20.3745    0.0602    0.0910    0.4837 ^ u_front_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   48.7704    0.0194    0.0607    0.5443 ^ clkbuf_0_front_clk/X (sg13g2_buf_16)
         2   65.4207    0.0195    0.0479    0.5923 ^ clkbuf_1_0_0_front_clk/X (sg13g2_buf_16)
         1   21.5198    0.0632    0.0970    0.6892 ^ u_line_buffer.u_gate_0.u_cell/GCLK (sg13g2_slgcp_1)
         2  160.3628    0.0237    0.0632    0.7524 ^ gate_drive_2/X (sg13g2_buf_16)
         1   21.3352    0.0132    0.0400    0.8997 ^ clkbuf_regs_6_clk/X (sg13g2_buf_16)
         2   47.2296    0.0166    0.0429    0.9426 ^ clkbuf_0_u_line_buffer.stage_clk[0]_regs/X (sg13g2_buf_16)
         1   54.5270    0.0180    0.0497    0.9923 ^ clkbuf_1_0_0_u_line_buffer.stage_clk[0]_regs/X (sg13g2_buf_16)
         2   50.7540    0.0177    0.0506    1.0430 ^ clkbuf_1_0_1_u_line_buffer.stage_clk[0]_regs/X (sg13g2_buf_16)
         2   52.2940    0.0177    0.0485    1.0915 ^ clkbuf_2_0_0_u_line_buffer.stage_clk[0]_regs/X (sg13g2_buf_16)
         2   59.7987    0.0184    0.0495    1.1410 ^ clkbuf_3_1_0_u_line_buffer.stage_clk[0]_regs/X (sg13g2_buf_16)
         2   47.3731    0.0173    0.0520    1.1930 ^ clkbuf_4_3_0_u_line_buffer.stage_clk[0]_regs/X (sg13g2_buf_16)
         5   76.9024    0.0195    0.0481    1.2411 ^ clkbuf_5_6_0_u_line_buffer.stage_clk[0]_regs/X (sg13g2_buf_16)
                        0.0312    0.0115    1.2525 ^ u_line_buffer.tag_0[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   59.7880    0.1331    0.2095    1.4620 v u_line_buffer.tag_0[14]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.1351    0.0124    1.4745 v u_line_buffer.tag_1[14]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.4745   data arrival time
    
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         6  197.0703    0.1280    0.1321    0.1321 ^ clk (in)
         2   53.0818    0.0251    0.0994    0.2315 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   53.5051    0.0179    0.0562    0.2877 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  157.2801    0.0263    0.0603    0.3481 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3   46.6274    0.0189    0.0860    0.4340 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         1   20.3745    0.0602    0.1006    0.5346 ^ u_front_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   48.7704    0.0194    0.0671    0.6016 ^ clkbuf_0_front_clk/X (sg13g2_buf_16)
         2   65.4207    0.0195    0.0530    0.6546 ^ clkbuf_1_0_0_front_clk/X (sg13g2_buf_16)
         1   21.9028    0.0642    0.1101    1.3376 ^ u_line_buffer.u_gate_1.u_cell/GCLK (sg13g2_slgcp_1)
         2   43.0994    0.0188    0.0680    1.4057 ^ clkbuf_0_u_line_buffer.stage_clk[1]/X (sg13g2_buf_16)
         2   66.3930    0.0191    0.0524    1.4581 ^ clkbuf_1_0_0_u_line_buffer.stage_clk[1]/X (sg13g2_buf_16)
         2   48.2543    0.0176    0.0602    1.5183 ^ clkbuf_2_1_0_u_line_buffer.stage_clk[1]/X (sg13g2_buf_16)
         6   42.9985    0.0165    0.0525    1.5708 ^ clkbuf_3_2__f_u_line_buffer.stage_clk[1]/X (sg13g2_buf_16)
                        0.0166    0.0022    1.5730 ^ u_line_buffer.tag_1[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.6230   clock uncertainty
                                 -0.0623    1.5606   clock reconvergence pessimism
                                 -0.1183    1.4423   library hold time
                                            1.4423   data required time
    -------------------------------------------------------------------------------------
                                            1.4423   data required time
                                           -1.4745   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0321   slack (MET)

Global-route congestion (flow/global_route.tcl)
===============================================

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1          145522         23107           15.88%             0 /  0 /  0
    Metal2          197695         91926           46.50%             0 /  0 /  0
    Metal3          567753        175776           30.96%             0 /  0 /  0
    Metal4          490568         93108           18.98%             0 /  0 /  0
    Metal5          665762         63724            9.57%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2067300        447641           21.65%             0 /  0 /  0
    

Static IR drop (sign-off ir check)
==================================

::

    drop/VDD  0.15358 % (at most 3), 1.84 mV at wire14774 (1457.26, 717.708)
    drop/VSS  0.15992 % (at most 3), 1.92 mV at clkbuf_4_3_0_u_vertical_pass.stage_clk[0] (1569.84, 714.809)

Power by group, full load and 1080p30 (typical corner)
======================================================

Sign-off's power check gave 84.167 mW at full load: internal 67.174,
switching 16.979, leakage 0.014; clock 40.990, sequential 20.851,
combinational 4.596 and SRAMs 17.729 mW. The project's breakdown of the
full load::

    group                    internal_mw switching_mw leakage_mw  total_mw cells_%
    clock buffers                 27.995        0.000     0.0028    27.997    42.2
    clock gates                    0.154        0.000     0.0000     0.154     0.2
    clock nets                     0.000       12.840     0.0000    12.840    19.4
    registers                     19.994        0.811     0.0035    20.808    31.4
    logic                          0.710        1.633     0.0028     2.346     3.5
    buffers and delay cells        0.556        1.653     0.0021     2.211     3.3
    SRAM                          17.712        0.000     0.0032    17.715        
    
    clock tree                  40.991 mW
    standard cells              66.356 mW
    total                       84.071 mW
    clock-tree share              61.8 %

and of the 1080p30 (paced) run::

    group                    internal_mw switching_mw leakage_mw  total_mw cells_%
    clock buffers                 13.138        0.000     0.0030    13.141    44.9
    clock gates                    0.075        0.000     0.0000     0.075     0.3
    clock nets                     0.000        5.763     0.0000     5.763    19.7
    registers                      8.164        0.345     0.0035     8.512    29.1
    logic                          0.279        0.656     0.0028     0.938     3.2
    buffers and delay cells        0.228        0.637     0.0021     0.867     3.0
    SRAM                           8.291        0.000     0.0032     8.294        
    
    clock tree                  18.980 mW
    standard cells              29.297 mW
    total                       37.591 mW
    clock-tree share              64.8 %

The breakdown failed its own agreement test at full load and paced: its
logic group (logic with buffers and delay cells) read 4.557 mW against
sign-off's combinational 4.596 mW (0.039 mW, allowed 0.023), and 1.805
against 1.824 mW paced (allowed 0.010). Its other groups and its totals are
within the test (total 84.071 against 84.167 mW, allowed 0.421), and the
idle run passed. It found no activity for 1,314 pins, and the 92 read-data
buffers of the tree stage (``read_drive``) read 0.000 mW in its unit table,
so those buffers' nets, which are new since r005, are the likely gap; that
was not confirmed. The miss stays listed.
