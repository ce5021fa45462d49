.. ============================================================================
.. r012_reports.rst
.. Report excerpts of the layout of run r012
.. ============================================================================

=====================================================================
r012: excerpts of the sign-off and flow reports
=====================================================================

Copied from the reports of run r012 (record r012_closure.rst): sign-off's
timing reports of its ``--record`` run (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, the clock insertion buffers ``delaybuf_*`` of the launch path
left out), the flow's global-route congestion table, sign-off's IR drop
items and the project's power breakdown (``make power-breakdown``).

Worst setup path, ``func``, slow corner
=======================================

::

    Startpoint: u_plane_buffer.tag_1[1]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_plane_buffer.column_out[141]$_DFF_PN0_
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
         2   56.1695    0.0451    0.1894    1.1028 ^ clkbuf_leaf_2_clk/X (sg13g2_buf_16)
         1   23.1714    0.1588    0.2471    1.3499 ^ u_back_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   44.5999    0.0438    0.1770    1.5268 ^ clkbuf_0_back_clk/X (sg13g2_buf_16)
         1   43.7790    0.0383    0.1177    1.6445 ^ clkbuf_1_1_0_back_clk/X (sg13g2_buf_16)
         2   88.6190    0.0534    0.1276    1.7721 ^ clkbuf_1_1_1_back_clk/X (sg13g2_buf_16)
         1   17.5805    0.1270    0.2485    2.9358 ^ u_plane_buffer.u_gate_1.u_cell/GCLK (sg13g2_slgcp_1)
         2   46.8539    0.0428    0.1630    3.0989 ^ clkbuf_0_u_plane_buffer.stage_clk[1]/X (sg13g2_buf_16)
         1   82.0090    0.0509    0.1252    3.2241 ^ clkbuf_1_0_0_u_plane_buffer.stage_clk[1]/X (sg13g2_buf_16)
         4  113.9812    0.0642    0.1531    3.3772 ^ clkbuf_1_0_1_u_plane_buffer.stage_clk[1]/X (sg13g2_buf_16)
         2   48.8036    0.0407    0.1438    3.5210 ^ clkbuf_3_1_0_u_plane_buffer.stage_clk[1]/X (sg13g2_buf_16)
         4   25.8036    0.0321    0.1143    3.6353 ^ clkbuf_4_2_0_u_plane_buffer.stage_clk[1]/X (sg13g2_buf_16)
                        0.0321    0.0006    3.6359 ^ u_plane_buffer.tag_1[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   11.9304    0.0883    0.3600    3.9959 v u_plane_buffer.tag_1[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7  158.4364    1.0166    0.8241    4.8201 ^ _42025_/Y (sg13g2_nor2_2)
         7   35.9765    0.3188    0.4278    5.2479 v _42027_/Y (sg13g2_inv_2)
         8  179.1339    0.9160    0.8870    6.1349 v place8540/X (sg13g2_buf_1)
         8   69.9566    0.3677    0.5983    6.7332 v place8539/X (sg13g2_buf_1)
         8   41.7630    0.2229    0.3879    7.1211 v place8538/X (sg13g2_buf_1)
         7   97.4074    0.5049    0.5421    7.6632 v place8537/X (sg13g2_buf_1)
         8   58.7077    0.3082    0.4977    8.1609 v place8536/X (sg13g2_buf_1)
         2  148.4581    1.9322    1.6135    9.7744 ^ _43728_/Y (sg13g2_a22oi_1)
         1   79.0330    0.2093    0.7818   10.5562 ^ channel_data_east_0_725/X (sg13g2_buf_4)
                        0.2103    0.0129   10.5691 ^ u_plane_buffer.column_out[141]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           10.5691   data arrival time

                                  8.3330    8.3330   clock clk (rise edge)
                                  0.0000    8.3330   clock source latency
         6  262.3049    0.4236    0.3261    8.6591 ^ clk (in)
         2   52.9600    0.0616    0.2428    8.9018 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         1   44.6576    0.0391    0.1200    9.0219 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
         2  192.8281    0.0950    0.1375    9.1594 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
         2   56.1695    0.0451    0.1713    9.3307 ^ clkbuf_leaf_2_clk/X (sg13g2_buf_16)
         1   23.1714    0.1588    0.2236    9.5543 ^ u_back_gate.u_cell/GCLK (sg13g2_slgcp_1)
         2   44.5999    0.0438    0.1601    9.7144 ^ clkbuf_0_back_clk/X (sg13g2_buf_16)
         1   43.7790    0.0383    0.1065    9.8209 ^ clkbuf_1_1_0_back_clk/X (sg13g2_buf_16)
         2   88.6190    0.0534    0.1154    9.9363 ^ clkbuf_1_1_1_back_clk/X (sg13g2_buf_16)
         1   16.8732    0.1224    0.2043   10.2716 ^ u_plane_buffer.u_gate_2.u_cell/GCLK (sg13g2_slgcp_1)
         2  110.3287    0.0639    0.1593   10.4309 ^ gate_drive_4/X (sg13g2_buf_16)
         2   68.1136    0.0471    0.1392   10.5701 ^ clkbuf_0_u_plane_buffer.stage_clk[2]/X (sg13g2_buf_16)
         1   36.5227    0.0360    0.1098   10.6800 ^ clkbuf_1_0_0_u_plane_buffer.stage_clk[2]/X (sg13g2_buf_16)
         1   80.5554    0.0817    0.1315   10.8114 ^ channel_clock_east_0_14/X (sg13g2_buf_8)
         4  109.4102    0.0626    0.1593   10.9707 ^ clkbuf_0_channel_clock_east_0_14/X (sg13g2_buf_16)
         4   78.3012    0.0504    0.1276   11.0983 ^ clkbuf_2_2_0_channel_clock_east_0_14/X (sg13g2_buf_16)
         4   15.9099    0.0290    0.1059   11.2042 ^ clkbuf_4_9__f_channel_clock_east_0_14/X (sg13g2_buf_16)
                        0.0290    0.0004   11.2045 ^ u_plane_buffer.column_out[141]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.9545   clock uncertainty
                                  0.1826   11.1371   clock reconvergence pessimism
                                 -0.3818   10.7553   library setup time
                                           10.7553   data required time
    -------------------------------------------------------------------------------------
                                           10.7553   data required time
                                          -10.5691   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1863   slack (MET)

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
         4  100.6891    0.0234    0.0511    1.1800 ^ clkbuf_1_1_1_channel_clock_east_1_11/X (sg13g2_buf_16)
         4   51.2988    0.0184    0.0590    1.2390 ^ clkbuf_3_6_0_channel_clock_east_1_11/X (sg13g2_buf_16)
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

::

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

Sign-off's power check gave 84.094 mW at full load: internal 67.158,
switching 16.921, leakage 0.014; clock 40.953, sequential 20.858,
combinational 4.553 and SRAMs 17.729 mW. The project's breakdown of the
full load::

    group                    internal_mw switching_mw leakage_mw  total_mw cells_%
    clock buffers                 27.988        0.000     0.0028    27.991    42.2
    clock gates                    0.153        0.000     0.0000     0.153     0.2
    clock nets                     0.000       12.810     0.0000    12.810    19.3
    registers                     19.994        0.817     0.0035    20.815    31.4
    logic                          0.710        1.618     0.0028     2.331     3.5
    buffers and delay cells        0.547        1.634     0.0021     2.183     3.3
    SRAM                          17.712        0.000     0.0032    17.715        

    clock tree                  40.954 mW
    standard cells              66.283 mW
    total                       83.998 mW
    clock-tree share              61.8 %

and of the 1080p30 (paced) run::

    group                    internal_mw switching_mw leakage_mw  total_mw cells_%
    clock buffers                 13.132        0.000     0.0030    13.135    44.9
    clock gates                    0.075        0.000     0.0000     0.075     0.3
    clock nets                     0.000        5.745     0.0000     5.745    19.6
    registers                      8.164        0.347     0.0035     8.515    29.1
    logic                          0.279        0.651     0.0028     0.933     3.2
    buffers and delay cells        0.224        0.629     0.0021     0.856     2.9
    SRAM                           8.291        0.000     0.0032     8.294        

    clock tree                  18.955 mW
    standard cells              29.258 mW
    total                       37.553 mW
    clock-tree share              64.8 %

The breakdown failed its own agreement test at full load and paced: its
logic group (logic with buffers and delay cells) read 4.514 mW against
sign-off's combinational 4.553 mW (0.039 mW, allowed 0.023), and 1.788
against 1.808 mW paced (allowed 0.010). Its other groups and its totals are
within the test, and the idle run passed. Record r012_closure.rst gives
the cause.
