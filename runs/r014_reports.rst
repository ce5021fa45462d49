.. ============================================================================
.. r014_reports.rst
.. Report excerpts of the layout of run r014
.. ============================================================================

=====================================================================
r014: excerpts of the sign-off and flow reports
=====================================================================

Copied from the reports of run r014 (record r014_closure.rst): sign-off's
timing reports of its ``--record`` run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), the own fill-timing check's worst path, the flow's
global-route congestion table, sign-off's IR drop items and the project's
power breakdown. The clock insertion buffers ``delaybuf_*`` of the launch
paths are left out.

Worst setup path, ``func``, slow corner
=======================================

::

    Startpoint: u_config_regs.cfg[26]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_line_buffer.sram_addr[17]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         6  262.3049    0.4236    0.3604    0.3604 ^ clk (in)
         2   52.9600    0.0616    0.2683    0.6287 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   44.6576    0.0391    0.1326    0.7614 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  192.8281    0.0950    0.1520    0.9134 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3   51.4888    0.0430    0.1721    1.0855 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         2   80.7828    0.0818    0.1418    2.6021 ^ channel_clock_west_0_4/X (sg13g2_buf_8)
         1   26.0570    0.0320    0.1083    3.1749 ^ clkbuf_regs_5_clk/X (sg13g2_buf_16)
         4  107.1661    0.0605    0.1291    3.3040 ^ clkbuf_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         2   42.6673    0.0386    0.1302    3.4342 ^ clkbuf_2_0_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         4   81.9326    0.0512    0.1249    3.5591 ^ clkbuf_3_1_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         5   29.8278    0.0339    0.1193    3.6784 ^ clkbuf_5_5__f_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
                        0.0339    0.0011    3.6795 ^ u_config_regs.cfg[26]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         7   43.8619    0.2378    0.4980    4.1775 v u_config_regs.cfg[26]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         6   29.3169    0.2259    0.2961    4.4736 ^ _41606_/Y (sg13g2_nor2_2)
         4   22.2864    0.3520    0.3973    4.8709 v _41643_/Y (sg13g2_nand3_1)
         2   11.0957    0.1489    0.2030    5.0739 ^ _41657_/Y (sg13g2_nor2_2)
         2   15.6843    0.1863    0.2374    5.3113 v _41662_/X (sg13g2_xor2_1)
         1   11.2875    0.1927    0.3057    5.6170 v _41693_/Y (sg13g2_nand3b_1)
         1   11.1907    0.2743    0.3295    5.9465 ^ _41702_/Y (sg13g2_nor3_1)
         4   33.0287    0.1459    0.2238    6.1703 v _41703_/Y (sg13g2_nor2_2)
         7   44.2174    0.1715    0.2023    6.3726 ^ _41724_/Y (sg13g2_inv_2)
         7   44.0486    0.1532    0.2793    6.6519 ^ place8204/X (sg13g2_buf_2)
         5   22.8884    0.3337    0.4028    7.0547 ^ _38516_/X (sg13g2_xor2_1)
         4   15.7816    0.1017    0.1514    7.2061 v _38530_/Y (sg13g2_inv_2)
         1    3.8756    0.0806    0.1030    7.3092 ^ _38546_/Y (sg13g2_nand3_1)
         3   13.2236    0.1442    0.1651    7.4743 v _38548_/Y (sg13g2_nand2_1)
         1    6.0360    0.1578    0.1739    7.6481 ^ _38552_/Y (sg13g2_a21oi_1)
         2  101.3310    0.5029    0.4779    8.1260 v _38553_/Y (sg13g2_nand2_2)
         5  129.6717    0.1891    0.4384    8.5644 v channel_data_west_1_28/X (sg13g2_buf_4)
         8   77.1607    0.4006    0.5037    9.0681 v place8109/X (sg13g2_buf_1)
         2   83.2170    0.3206    0.4262    9.4944 ^ _38555_/Y (sg13g2_inv_2)
         1   37.1817    0.3885    0.4876    9.9819 v _41354_/Y (sg13g2_nand2_1)
         1   33.8927    0.2849    0.3983   10.3802 ^ _41355_/Y (sg13g2_nand2_1)
                        0.2851    0.0043   10.3846 ^ u_line_buffer.sram_addr[17]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           10.3846   data arrival time

                                  8.3330    8.3330   clock clk (rise edge)
                                  0.0000    8.3330   clock source latency
         6  262.3049    0.4236    0.3261    8.6591 ^ clk (in)
         2   52.9600    0.0616    0.2428    8.9018 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   44.6576    0.0391    0.1200    9.0219 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  192.8281    0.0950    0.1375    9.1594 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3   51.4888    0.0430    0.1557    9.3151 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         1   18.4444    0.1321    0.2026    9.5176 ^ u_front_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   46.0848    0.0429    0.1493    9.6669 ^ clkbuf_0_front_clk/X (sg13g2_buf_16)
         2   73.8261    0.0482    0.1129    9.7798 ^ clkbuf_1_0_0_front_clk/X (sg13g2_buf_16)
         1   18.9227    0.1351    0.2122    9.9920 ^ u_line_buffer.u_gate_0.u_cell/GCLK (sg13g2_slgcp_1)
         2  183.6426    0.0871    0.1680   10.1600 ^ gate_drive_2/X (sg13g2_buf_16)
         2   48.8590    0.0444    0.2066   10.3666 ^ clkbuf_0_u_line_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1   75.1268    0.0476    0.1134   10.4800 ^ clkbuf_1_0_0_u_line_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1  126.9335    0.1196    0.1717   10.6516 ^ channel_clock_west_1_9/X (sg13g2_buf_8)
         2   51.1537    0.0445    0.1758   10.8274 ^ clkbuf_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         1   53.9354    0.0416    0.1089   10.9363 ^ clkbuf_1_1_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         4  123.0321    0.0674    0.1285   11.0648 ^ clkbuf_1_1_1_channel_clock_west_1_9/X (sg13g2_buf_16)
         2   39.6877    0.0379    0.1280   11.1928 ^ clkbuf_3_7_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         6   50.4749    0.0402    0.1050   11.2978 ^ clkbuf_4_15__f_channel_clock_west_1_9/X (sg13g2_buf_16)
                        0.0407    0.0045   11.3023 ^ u_line_buffer.sram_addr[17]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   11.0523   clock uncertainty
                                  0.1034   11.1557   clock reconvergence pessimism
                                 -0.4052   10.7505   library setup time
                                           10.7505   data required time
    -------------------------------------------------------------------------------------
                                           10.7505   data required time
                                          -10.3846   data arrival time
    -------------------------------------------------------------------------------------
                                            0.3660   slack (MET)

Worst setup path with the fill drawn in as ground, ``func``, slow corner
========================================================================

From ``make own-check-fill-timing`` (``fill_timing/func_setup_paths.txt``),
three digits as the flow reports them::

    Startpoint: u_stream_input.read_pointer[0]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_line_buffer.sram_addr[17]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: slow

    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk (rise edge)
                                0.000    0.000   clock source latency
         6    0.289    0.465    0.395    0.395 ^ clk (in)
         2    0.054    0.064    0.279    0.674 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1    0.047    0.040    0.135    0.809 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2    0.209    0.102    0.156    0.965 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3    0.054    0.044    0.178    1.143 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         2    0.099    0.096    0.151    2.673 ^ channel_clock_west_0_4/X (sg13g2_buf_8)
         1    0.028    0.033    0.109    3.260 ^ clkbuf_regs_5_clk/X (sg13g2_buf_16)
         4    0.115    0.063    0.132    3.391 ^ clkbuf_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         2    0.051    0.041    0.136    3.527 ^ clkbuf_2_2_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         4    0.089    0.054    0.133    3.660 ^ clkbuf_3_4_0_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
         5    0.037    0.036    0.126    3.786 ^ clkbuf_5_18__f_channel_clock_west_0_4_regs/X (sg13g2_buf_16)
                       0.036    0.002    3.788 ^ u_stream_input.read_pointer[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         7    0.044    0.242    0.503    4.291 v u_stream_input.read_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8    0.044    0.231    0.350    4.641 v place11467/X (sg13g2_buf_1)
         3    0.009    0.106    0.151    4.791 ^ _43793_/Y (sg13g2_inv_1)
         1    0.004    0.094    0.123    4.915 v _44359_/Y (sg13g2_o21ai_1)
         1    0.036    0.569    0.528    5.442 ^ _44361_/Y (sg13g2_o21ai_1)
         1    0.007    0.149    0.259    5.702 v _41720_/Y (sg13g2_nand2_1)
         8    0.034    0.137    0.164    5.865 ^ _41721_/Y (sg13g2_inv_2)
         6    0.043    0.279    0.335    6.201 ^ place8362/X (sg13g2_buf_1)
         6    0.027    0.182    0.314    6.514 ^ place8361/X (sg13g2_buf_1)
         3    0.015    0.121    0.173    6.687 v _41893_/Y (sg13g2_nor2_1)
         1    0.003    0.169    0.226    6.914 ^ _41972_/Y (sg13g2_nor4_1)
         5    0.045    0.293    0.355    7.268 ^ place8221/X (sg13g2_buf_1)
         1    0.005    0.081    0.130    7.398 v _38499_/Y (sg13g2_inv_1)
         1    0.005    0.057    0.085    7.483 ^ _38500_/Y (sg13g2_nand2_1)
         3    0.013    0.088    0.108    7.591 v _38507_/Y (sg13g2_nor2_1)
         2    0.007    0.069    0.094    7.685 ^ _38515_/Y (sg13g2_nand2_1)
         2    0.008    0.166    0.167    7.852 v _38540_/Y (sg13g2_nand3_1)
         1    0.007    0.096    0.127    7.978 ^ _38545_/Y (sg13g2_nand3_1)
         2    0.117    0.578    0.506    8.485 v _38553_/Y (sg13g2_nand2_2)
         5    0.134    0.195    0.465    8.950 v channel_data_west_1_28/X (sg13g2_buf_4)
         8    0.078    0.404    0.509    9.459 v place8109/X (sg13g2_buf_1)
         2    0.087    0.333    0.438    9.897 ^ _38555_/Y (sg13g2_inv_2)
         1    0.038    0.398    0.501   10.398 v _41354_/Y (sg13g2_nand2_1)
         1    0.035    0.294    0.409   10.807 ^ _41355_/Y (sg13g2_nand2_1)
                       0.294    0.004   10.811 ^ u_line_buffer.sram_addr[17]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                        10.811   data arrival time

                                8.333    8.333   clock clk (rise edge)
                                0.000    8.333   clock source latency
         6    0.289    0.465    0.357    8.690 ^ clk (in)
         2    0.054    0.064    0.253    8.943 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1    0.047    0.040    0.122    9.065 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2    0.209    0.102    0.141    9.206 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         3    0.054    0.044    0.161    9.367 ^ clkbuf_leaf_3_clk/X (sg13g2_buf_16)
         1    0.019    0.133    0.204    9.571 ^ u_front_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2    0.047    0.043    0.150    9.721 ^ clkbuf_0_front_clk/X (sg13g2_buf_16)
         2    0.082    0.051    0.115    9.836 ^ clkbuf_1_0_0_front_clk/X (sg13g2_buf_16)
         1    0.019    0.136    0.215   10.052 ^ u_line_buffer.u_gate_0.u_cell/GCLK (sg13g2_slgcp_1)
         2    0.202    0.093    0.170   10.222 ^ gate_drive_2/X (sg13g2_buf_16)
         2    0.051    0.046    0.221   10.442 ^ clkbuf_0_u_line_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1    0.078    0.049    0.115   10.557 ^ clkbuf_1_0_0_u_line_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1    0.133    0.124    0.175   10.732 ^ channel_clock_west_1_9/X (sg13g2_buf_8)
         2    0.052    0.045    0.179   10.912 ^ clkbuf_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         1    0.064    0.045    0.112   11.023 ^ clkbuf_1_1_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         4    0.126    0.069    0.132   11.155 ^ clkbuf_1_1_1_channel_clock_west_1_9/X (sg13g2_buf_16)
         2    0.040    0.038    0.129   11.284 ^ clkbuf_3_7_0_channel_clock_west_1_9/X (sg13g2_buf_16)
         6    0.052    0.041    0.105   11.390 ^ clkbuf_4_15__f_channel_clock_west_1_9/X (sg13g2_buf_16)
                       0.041    0.005   11.394 ^ u_line_buffer.sram_addr[17]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                               -0.250   11.144   clock uncertainty
                                0.109   11.253   clock reconvergence pessimism
                               -0.408   10.845   library setup time
                                        10.845   data required time
    ---------------------------------------------------------------------------------
                                        10.845   data required time
                                       -10.811   data arrival time
    ---------------------------------------------------------------------------------
                                         0.034   slack (MET)

Worst hold path, ``func``, fast corner
======================================

::

    Startpoint: u_plane_buffer.sram_wdata[57]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_green1.rdata[54]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         6  222.8963    0.1419    0.1348    0.1348 ^ clk (in)
         2   53.3615    0.0262    0.0938    0.2286 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   40.9631    0.0166    0.0526    0.2812 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  163.2578    0.0321    0.0547    0.3359 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         2   51.8652    0.0198    0.0829    0.4188 ^ clkbuf_leaf_2_clk/X (sg13g2_buf_16)
         1   24.0811    0.0683    0.0971    0.5159 ^ u_back_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   46.7929    0.0195    0.0637    0.5796 ^ clkbuf_0_back_clk/X (sg13g2_buf_16)
         1   40.2728    0.0162    0.0461    0.6257 ^ clkbuf_1_1_0_back_clk/X (sg13g2_buf_16)
         2   77.3613    0.0198    0.0493    0.6751 ^ clkbuf_1_1_1_back_clk/X (sg13g2_buf_16)
         1   20.5468    0.0608    0.1016    0.7767 ^ u_plane_buffer.u_gate_0.u_cell/GCLK (sg13g2_slgcp_1)
         2   79.5759    0.0233    0.0634    0.8401 ^ gate_drive_3/X (sg13g2_buf_16)
         2   44.8335    0.0173    0.0550    0.8950 ^ clkbuf_0_u_plane_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1   40.8903    0.0161    0.0454    0.9404 ^ clkbuf_1_0_0_u_plane_buffer.stage_clk[0]/X (sg13g2_buf_16)
         1  103.1282    0.0386    0.0557    0.9961 ^ channel_clock_east_1_11/X (sg13g2_buf_8)
         2   52.4215    0.0202    0.0860    1.0821 ^ clkbuf_0_channel_clock_east_1_11/X (sg13g2_buf_16)
         1   40.5477    0.0163    0.0468    1.1290 ^ clkbuf_1_1_0_channel_clock_east_1_11/X (sg13g2_buf_16)
         4  100.6787    0.0234    0.0511    1.1800 ^ clkbuf_1_1_1_channel_clock_east_1_11/X (sg13g2_buf_16)
         4   51.2989    0.0184    0.0590    1.2390 ^ clkbuf_3_6_0_channel_clock_east_1_11/X (sg13g2_buf_16)
                        0.0185    0.0018    1.2409 ^ u_plane_buffer.sram_wdata[57]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   12.4708    0.0382    0.1384    1.3793 v u_plane_buffer.sram_wdata[57]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                        0.0383    0.0007    1.3799 v u_green1.rdata[54]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                            1.3799   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         6  222.8963    0.1419    0.1490    0.1490 ^ clk (in)
         2   53.3615    0.0262    0.1037    0.2527 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   40.9631    0.0166    0.0581    0.3108 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  163.2578    0.0321    0.0604    0.3712 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         2   51.8652    0.0198    0.0916    0.4629 ^ clkbuf_leaf_2_clk/X (sg13g2_buf_16)
         2   90.9363    0.0384    0.0709    0.8630 ^ channel_clock_east_1_7/X (sg13g2_buf_8)
         2   44.8187    0.0182    0.0730    0.9360 ^ clkbuf_0_channel_clock_east_1_7/X (sg13g2_buf_16)
         1   14.4854    0.0125    0.0478    0.9837 ^ clkbuf_1_1__f_channel_clock_east_1_7/X (sg13g2_buf_16)
         1   21.0410    0.0618    0.0965    1.0803 ^ u_green1.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
         1   71.2424    0.0219    0.0686    1.1489 ^ gate_drive_1/X (sg13g2_buf_16)
         2   51.8601    0.0183    0.0625    1.2114 ^ clkbuf_0_u_green1.capture_clk/X (sg13g2_buf_16)
         2   61.2456    0.0186    0.0517    1.2631 ^ clkbuf_1_1_0_u_green1.capture_clk/X (sg13g2_buf_16)
         2   58.6942    0.0186    0.0578    1.3209 ^ clkbuf_2_3_0_u_green1.capture_clk/X (sg13g2_buf_16)
         2   42.0524    0.0166    0.0551    1.3759 ^ clkbuf_3_7_0_u_green1.capture_clk/X (sg13g2_buf_16)
         4   27.0616    0.0143    0.0489    1.4248 ^ clkbuf_4_14__f_u_green1.capture_clk/X (sg13g2_buf_16)
                        0.0143    0.0007    1.4255 ^ u_green1.rdata[54]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.4755   clock uncertainty
                                 -0.0441    1.4314   clock reconvergence pessimism
                                 -0.0974    1.3340   library hold time
                                            1.3340   data required time
    -------------------------------------------------------------------------------------
                                            1.3340   data required time
                                           -1.3799   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0459   slack (MET)

Global-route congestion (flow/global_route.tcl)
===============================================

The global route is that of r012 and r013::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    Metal1          145578         23156           15.91%             0 /  0 /  0
    Metal2          197695         92600           46.84%             0 /  0 /  0
    Metal3          567753        176948           31.17%             0 /  0 /  0
    Metal4          490568         92296           18.81%             0 /  0 /  0
    Metal5          665762         62792            9.43%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2067356        447792           21.66%             0 /  0 /  0

Static IR drop (sign-off ir check)
==================================

::

    drop/VDD  0.15675 % (at most 3), 1.88 mV at load_slew14867 (1446.79, 718.477)
    drop/VSS  0.164 % (at most 3), 1.97 mV at delaybuf_107_clk (1421.04, 714.03)

Power by group, full load and 1080p30 (typical corner)
======================================================

The project's breakdown (``make power-breakdown``) of the full load::

    group                    internal_mw switching_mw leakage_mw  total_mw cells_%
    clock buffers                 27.986        0.000     0.0028    27.989    42.2
    clock gates                    0.153        0.000     0.0000     0.153     0.2
    clock nets                     0.000       12.810     0.0000    12.810    19.3
    registers                     20.037        0.818     0.0035    20.858    31.4
    logic                          0.710        1.618     0.0028     2.330     3.5
    buffers and delay cells        0.561        1.659     0.0021     2.222     3.3
    SRAM                          17.710        0.016     0.0032    17.729

    clock tree                  40.953 mW
    standard cells              66.364 mW
    total                       84.093 mW
    clock-tree share              61.7 %

and of the 1080p30 (paced) run::

    group                    internal_mw switching_mw leakage_mw  total_mw cells_%
    clock buffers                 13.130        0.000     0.0030    13.133    44.8
    clock gates                    0.075        0.000     0.0000     0.075     0.3
    clock nets                     0.000        5.745     0.0000     5.745    19.6
    registers                      8.193        0.347     0.0035     8.544    29.2
    logic                          0.279        0.651     0.0028     0.933     3.2
    buffers and delay cells        0.231        0.642     0.0021     0.875     3.0
    SRAM                           8.290        0.008     0.0032     8.301

    clock tree                  18.953 mW
    standard cells              29.305 mW
    total                       37.606 mW
    clock-tree share              64.7 %

Each group agreed with sign-off's figure within 0.001 mW at all three
loads (record r014_closure.rst).
