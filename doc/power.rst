.. ============================================================================
.. power.rst
.. Clew-DMS power at three loads
.. ============================================================================

==============
Clew-DMS power
==============

1. Power at three loads
=======================

Clew-DMS release 1.6 (run r037) draws 65.746 mW at full load at the
typical corner, of which 48.017 mW in the standard cells, and 4.828 and
20.466 mW of standard-cell power at idle and at 1080p30. Its 1,736 spare
cells draw 0.0003 mW of leakage, and runs/r037_power.rst gives its tables
beside those of release 1.5. Release 1.6 keeps the clock tree and the
logic of release 1.5, whose breakdown below differs from it by at most
0.02 mW in any group.

Clew-DMS release 1.5 draws 65.727 mW at full load at the typical corner
(1.20 V, 25 C), of which 47.998 mW is drawn by the standard cells and
17.729 mW by the eight SRAMs. Release 1.4 drew 84.094 mW, of which
66.365 mW in the standard cells. The figures of both releases at the three
loads are listed below, release 1.4 from run r016 and release 1.5 from run
r032.

=====  ===========  ========  =======  ========  ===============  ==============
load   release      total mW  SRAM mW  cells mW  cells target mW  cells, of full
=====  ===========  ========  =======  ========  ===============  ==============
full   1.4, r016    84.094    17.729   66.365    at most 62.0     100.0%
       1.5, r032    65.727    17.729   47.998                     100.0%
idle   1.4, r016    8.663     0.003    8.660     at most 5.5      13.0%
       1.5, r032    4.828     0.003    4.825                      10.1%
paced  1.4, r016    37.607    8.301    29.306    at most 25.0     44.2%
       1.5, r032    28.758    8.301    20.457                     42.6%
=====  ===========  ========  =======  ========  ===============  ==============

The specification's limits are 15% at idle and 45% paced, both counted on
the standard cells, and the three ceilings are the targets of release 1.5
(Clew-DMS demosaic engine, section 10). Release 1.5 meets them by 14.0, 0.7
and 4.5 mW, and the two ratios by 4.9 and 2.4 points. It keeps the RTL, the
clock gates and the gated flops of release 1.4 and changes only the cells of
the clock tree (Clew-DMS demosaic engine, section 5.4).

2. Measurement
==============

Each figure of section 1 is the sign-off power check on the final netlist of
the named run, with the parasitics that the check extracts for the typical
corner and the activity of one testbench run on that netlist, at a clock
period of 8.333 ns. Both releases use the same testbench and test inputs.
The activity comes from a simulation without cell delays, so glitch power is
left out. The SRAM figures rest on the power tables of the kit's SRAM
Liberty model and are estimates. ``make power-runs`` makes the three runs
and ``make own-check-power`` holds them to the ceilings and ratios of the
specification.

The three testbench runs are listed below with their windows and the share
of clocks in which the input gate (``u_stream_input.u_queue_gate``) and the
region gates (``u_front_gate``, ``u_back_gate``) were open, as measured on
run r003 with the same bench and RTL.

=====  ========  ====================  ========================  ==========  ============
load   bench     window ns             input beats               input gate  region gates
=====  ========  ====================  ========================  ==========  ============
full   workload  58.3 to 90,032.2      7,680, eight 1,920-wide   71.2%       98.0%
                                       lines at full rate
idle   idle      5,992.1 to 172,672.1  none                      0%          0%
paced  paced     58.3 to 359,987.1     11,520, twelve lines at   26.7%       33.4%
                                       3,556 clocks a line
=====  ========  ====================  ========================  ==========  ============

The region gates stay open for the three flush lines that follow ``in_eof``
(Clew-DMS demosaic engine, section 3.3), and both windows hold them. The
pipeline therefore works 33.4% of the paced window, not the 26.7% of its
input beats.

3. Breakdown
============

``make power-breakdown`` splits the power of each run by group and by unit
with ``scripts/power_breakdown.tcl``. The script reads the run's activity
file, its typical-corner parasitics and the final database in an OpenROAD
session of its own, and fails unless its totals of all cells, the SRAMs, the
clock tree, the registers and the logic each agree with the run's figures
within 0.5% or 10 uW. The groups are the following:

- the clock tree: every cell between the ``clk`` pin and the register and
  SRAM clock pins, the clock gates included, with the switching power of the
  clock nets that these cells drive;
- the registers: the flops, with their output nets;
- the logic: every other standard cell, with the buffers and delay cells that
  the flow adds (repair, hold and channel repeaters) kept apart.

A cell belongs to the top-level instance that its name starts with, and a
clock-tree cell to the unit of the nearest gate on its way from ``clk``. The
cells ahead of every gate form the clock trunk. Synthesis leaves the logic
unnamed, so the logic is one row of the unit table.

The kit's SRAM Liberty times ``A_DOUT`` from the ``A_CLK`` edge, and the
timer carries activity across combinational arcs only. In a plain session the
1,314 pins behind the SRAM outputs (the read data, the repeaters on their
wires and the capture registers' data pins) therefore keep no activity, and
the clock definition gives every clock pin the clock's own rate. The script
reads a run-time copy of the SRAM model with the read arc taken as
combinational and defines no clock, so that every pin takes the activity
that the testbench run recorded, and it fails if any pin does not. The
sign-off power check reads the SRAM in the same way.

Every table below comes from runs/r032_power.rst, which
``scripts/power_tables.py`` generated from the breakdowns of runs r016 and
r032. The breakdowns' totals agree with the sign-off runs as listed below.

=====  =======  ==================  =================  ==========
load   run      breakdown total mW  sign-off total mW  difference
=====  =======  ==================  =================  ==========
full   r016     84.093              84.094             -0.001%
       r032     65.727              65.727             -0.000%
idle   r016     8.662               8.663              -0.010%
       r032     4.828               4.828              -0.001%
paced  r016     37.606              37.607             -0.002%
       r032     28.758              28.758             +0.001%
=====  =======  ==================  =================  ==========

``make power-estimate`` gives the same tables for a tree or global-route
database, with placement estimates of the wires and the activity of the
power runs of an earlier final netlist of the same RTL and bench. Tree
cells whose names that activity does not hold take the activity that the
clock port and the gate outputs pass on. On the tree and global-route
databases of run r016 it read 65.756 and 65.812 mW of standard cells at
full load against 66.364 mW routed, 8.608 and 8.568 mW at idle and 29.043
and 29.044 mW paced, and it judged the candidate trees of release 1.5
(runs/r018_clock_power.rst).

4. Power by group
=================

The standard-cell power by group is listed below in mW for both releases.

=======================  =========  =========  ==========  =========  =========  ==========
group                    r016 full  r016 idle  r016 paced  r032 full  r032 idle  r032 paced
=======================  =========  =========  ==========  =========  =========  ==========
clock buffers            27.989     5.305      13.133      12.517     2.051      5.663
clock gates              0.153      0.033      0.075       0.151      0.032      0.074
clock nets               12.810     2.021      5.745       10.052     1.446      4.416
registers                20.858     1.295      8.544       20.780     1.291      8.512
logic                    2.330      0.003      0.933       2.304      0.003      0.922
buffers and delay cells  2.222      0.002      0.875       2.194      0.002      0.869
standard cells           66.364     8.659      29.305      47.998     4.825      20.457
SRAM                     17.729     0.003      8.301       17.729     0.003      8.301
=======================  =========  =========  ==========  =========  =========  ==========

The clock buffers fell from 27.989 to 12.517 mW at full load, and the clock
nets from 12.810 to 10.052 mW, since the smaller buffers also load their
nets with less input capacitance. The registers, the logic and the SRAMs
changed by less than 0.1 mW. Internal power makes up about 70% of the
standard-cell power at full load, and leakage is about 0.01 mW at every
load. At idle the registers draw 1.29 mW with no switching power, which is
the clock-pin power of the 248 ungated flops, about 5 uW each.

5. Clock tree
=============

The clock-tree power is listed below by the number of gates on the way from
``clk``, in mW. A gate is counted with the tree behind it.

================  =========  =========  ==========  =========  =========  ==========
level             r016 full  r016 idle  r016 paced  r032 full  r032 idle  r032 paced
================  =========  =========  ==========  =========  =========  ==========
trunk, no gate    7.324      7.324      7.324       3.495      3.495      3.495
behind one gate   5.259      0.033      1.958       2.742      0.033      1.038
behind two gates  28.370     0.002      9.672       16.484     0.001      5.619
clock tree        40.953     7.359      18.954      22.721     3.529      10.152
================  =========  =========  ==========  =========  =========  ==========

The trunk draws the same power at every load. Its cells fall into the three
parts listed below, with their power at full load.

===================================================================================  ==========  =======  ==========  =======
part of the trunk                                                                    r016 cells  r016 mW  r032 cells  r032 mW
===================================================================================  ==========  =======  ==========  =======
latency-balancing chains (``delaybuf_*``)                                            125         2.767    100         0.628
root tree to the gates and the ungated flops, channel-mouth buffers and dummy loads  159         3.372    159         2.019
SRAM clock chains (``sram_clock_*``) with their head buffers                         82          1.185    78          0.848
trunk                                                                                366         7.324    337         3.495
===================================================================================  ==========  =======  ==========  =======

In release 1.4 the tree builder took sg13g2_buf_16 for 1,676 of the 1,677
buffers of the tree, at an average fanout of 4.2, and for all 185 delay
buffers of its latency balancing. Those 1,676 buffers drew 23.10 mW of
internal and 11.15 mW of switching power at full load and 3.22 mW at idle,
and the delay buffers 4.06 mW at full load and 2.77 mW at idle. An
sg13g2_buf_16 switches for 0.075 pJ a transition in the kit's typical view,
an sg13g2_buf_8 for 0.038, an sg13g2_buf_4 for 0.019 and an sg13g2_buf_2
for 0.010.

The tree of release 1.5 is built of sg13g2_buf_8 and sg13g2_buf_4. Every
buffer inside a latency-balancing chain is an sg13g2_buf_2, which gives the
same delay into the next one, and the SRAM clock chains are sg13g2_buf_8
behind a first repeater of sg13g2_buf_16. The delays that keep early
branches within the skew budget lie behind the gates, where they draw power
only while the gate is open (Clew-DMS demosaic engine, section 5.4). The
trunk fell from 7.324 to 3.495 mW, and the tree behind the gates from
33.629 to 19.226 mW at full load.

6. Power by unit
================

The standard-cell power by unit is listed below in mW, at full load by group
and at the paced load in all, for release 1.4 (run r016) and release 1.5
(run r032). A unit's clock column holds its gates and the tree behind them.
The SRAM wrappers hold the SRAM capture registers, their gates and tie
cells, and the repair and port buffers are the cells named ``place``,
``wire``, ``input``, ``output``, ``fanout``, ``max_cap``, ``load_slew``,
``rebuffer``, ``read_drive``, ``reset_buffer`` and the scan port buffers.

======================================  ==========  =========  ==========  =========  ==========  ==========  =========  ==========  =========  ==========
unit                                    r016 clock  r016 regs  r016 logic  r016 full  r016 paced  r032 clock  r032 regs  r032 logic  r032 full  r032 paced
======================================  ==========  =========  ==========  =========  ==========  ==========  =========  ==========  =========  ==========
``u_line_buffer``                       5.826       3.103      0.000       8.930      3.177       3.399       3.101      0.000       6.501      2.348
``u_plane_buffer``                      5.122       2.612      0.000       7.734      2.680       3.153       2.610      0.000       5.763      2.008
clock trunk                             7.324       0.000      0.000       7.324      7.324       3.495       0.000      0.000       3.495      3.495
``u_gradient``                          3.392       2.066      0.000       5.459      1.948       1.765       2.055      0.000       3.820      1.389
``g_refine[0]``                         3.223       2.140      0.000       5.363      1.822       1.751       2.128      0.000       3.879      1.316
``u_window``                            2.816       1.899      0.000       4.715      1.746       1.487       1.894      0.000       3.381      1.291
``u_green_estimate``                    2.814       1.589      0.000       4.402      1.540       1.703       1.583      0.000       3.285      1.159
``u_false_color``                       2.018       1.357      0.000       3.375      1.157       1.233       1.353      0.000       2.587      0.888
SRAM wrappers (eight)                   2.163       1.125      0.000       3.288      1.321       1.293       1.120      0.000       2.413      0.988
``u_direction``                         1.622       1.084      0.000       2.706      0.952       1.007       1.080      0.000       2.087      0.741
``u_stream_output``                     1.400       1.295      0.000       2.695      1.038       0.747       1.277      0.000       2.024      0.785
``u_vertical_pass``                     1.536       1.017      0.000       2.553      0.865       0.986       1.012      0.000       1.999      0.676
logic without unit name                 0.000       0.000      2.330       2.330      0.933       0.000       0.000      2.304       2.304      0.922
repair and port buffers                 0.000       0.000      1.718       1.718      0.653       0.000       0.000      1.689       1.689      0.643
``u_stream_input``                      0.406       0.638      0.000       1.044      0.583       0.248       0.636      0.000       0.884      0.523
``u_front_gate``                        0.687       0.000      0.000       0.687      0.235       0.229       0.000      0.000       0.229      0.079
``u_back_gate``                         0.593       0.000      0.000       0.593      0.203       0.215       0.000      0.000       0.215      0.075
``u_pipeline_control``                  0.000       0.492      0.000       0.492      0.460       0.000       0.491      0.000       0.491      0.458
``u_config_regs``                       0.000       0.388      0.000       0.388      0.386       0.000       0.387      0.000       0.387      0.385
hold buffers                            0.000       0.000      0.284       0.284      0.123       0.000       0.000      0.284       0.284      0.127
channel repeaters                       0.000       0.000      0.220       0.220      0.099       0.000       0.000      0.222       0.222      0.099
``u_bist_port``, ``u_bist_clock_gate``  0.009       0.043      0.000       0.052      0.052       0.009       0.043      0.000       0.052      0.051
``u_reset_sync``                        0.000       0.011      0.000       0.011      0.011       0.000       0.010      0.000       0.010      0.010
standard cells                                                             66.364     29.305                                         47.998     20.457
======================================  ==========  =========  ==========  =========  ==========  ==========  =========  ==========  =========  ==========

The clock column of every unit but the memory-test port fell by 36 to 67%,
and those of the two region gates by the most. The register and logic
columns are those of release 1.4 within the repair cells that the new
layout placed.

7. Paced-to-full ratio
======================

The paced-to-full ratio is split below into the parts of the standard-cell
power, each with its share of the ratio in points, for both releases.

=======================  =========  ==========  ============  ===========  =========  ==========  ============  ===========
part                     r016 full  r016 paced  r016 of full  r016 points  r032 full  r032 paced  r032 of full  r032 points
=======================  =========  ==========  ============  ===========  =========  ==========  ============  ===========
clock trunk              7.324      7.324       100.0%        11.0         3.495      3.495       100.0%        7.3
clock tree behind gates  33.629     11.630      34.6%         17.5         19.226     6.657       34.6%         13.9
registers                20.858     8.544       41.0%         12.9         20.780     8.512       41.0%         17.7
logic and buffers        4.553      1.808       39.7%         2.7          4.498      1.792       39.8%         3.7
standard cells           66.364     29.305      44.2%         44.2         47.998     20.457      42.6%         42.6
=======================  =========  ==========  ============  ===========  =========  ==========  ============  ===========

The gated part of the tree follows the region gates, which are open for
about 34% of the clocks that they are open for at full load, and the
registers follow the same share with the ungated flops added. The ratio
stands above that share because of the power that is drawn at every load,
which is the idle figure: the trunk and the clock pins of the 248 ungated
flops (``u_pipeline_control``, ``u_config_regs`` and part of
``u_stream_input``). Release 1.5 cut the trunk from 7.324 to 3.495 mW and
the tree behind the gates by about as much in proportion, so the ratio fell
only from 44.2% to 42.6%, while the registers, which the tree change does
not touch, now carry the larger part of it. The frozen RTL fixes the
ungated flops, the ungated SRAM clock pins and the gate enables.

8. Limits of the figures
========================

Every figure is at the typical corner only, and glitch power is left out.
The SRAM figures rest on the kit's SRAM power tables. The estimates of
section 3 rest on placement estimates of the wires. The tables of release
1.4 in this document were made again on its layout (run r016) with the
present script; the first edition of this document held tables of run r003,
made by an earlier script that took the activity of the clock-network pins
from the clock definition.
