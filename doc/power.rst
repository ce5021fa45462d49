.. ============================================================================
.. power.rst
.. Clew-DMS power at three loads
.. ============================================================================

==============
Clew-DMS power
==============

1. Power at three loads
=======================

Clew-DMS draws 84.6 mW at full load at the typical corner (1.20 V, 25 C), of
which 66.9 mW is drawn by the standard cells and 17.7 mW by the eight SRAMs.
The figures of run r003 at the three loads are listed below.

=====  ========  =======  ========  ==============  ===============
load   total mW  SRAM mW  cells mW  clock tree, of  cells, of full
                                    the cells       load
=====  ========  =======  ========  ==============  ===============
full   84.613    17.737   66.876    62.2%           100%
idle   8.856     0.003    8.853     85.3%           13.2%
paced  37.902    8.305    29.597    65.2%           44.3%
=====  ========  =======  ========  ==============  ===============

The specification's limits are 15% at idle and 45% paced, both counted on the
standard cells. Run r003 meets them by 1.8 and 0.7 points.

2. Measurement
==============

Each figure of section 1 is the sign-off power check on the final netlist of
run r003, with the parasitics that the check extracts for the typical corner
and the activity of one testbench run on that netlist, at a clock period of
8.333 ns. The activity comes from a simulation without cell delays, so glitch
power is left out. The SRAM figures rest on the power tables of the kit's
SRAM Liberty model and are estimates. ``make power-runs`` makes the three
runs and ``make own-check-power`` holds their ratios to the limits.

The three testbench runs of run r003 are listed below with their windows and
the share of clocks in which the input gate (``u_stream_input.u_queue_gate``)
and the region gates (``u_front_gate``, ``u_back_gate``) were open.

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
pipeline therefore works 33.4% of the paced window, not the 26.7% of its input
beats.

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
sign-off power check reads the SRAM in the same way. The agreement on run
r014 is listed below.

=====  ====================  =====================  ==========  ==========
load   breakdown total mW    sign-off total mW      difference  largest
                                                                group
                                                                difference
=====  ====================  =====================  ==========  ==========
full   84.093                84.094                 -0.001%     0.001 mW
idle   8.662                 8.663                  -0.01%      0.001 mW
paced  37.606                37.607                 -0.003%     0.001 mW
=====  ====================  =====================  ==========  ==========

The tables of sections 4 to 6 were made on run r003 by the earlier script,
which left the SRAM read-data pins to the timer. Its totals read 0.071 mW
(0.08%) below the sign-off total at full load, 0.001 mW above it at idle
and 0.041 mW below it paced, and the tables add up to them (66.827, 8.854
and 29.566 mW of standard cells).

4. Power by group
=================

The standard-cell power of run r003 by group is listed below in mW.

=========================  =======  =======  =======
group                      full     idle     paced
=========================  =======  =======  =======
clock buffers              27.937   5.373    13.159
clock gates                0.154    0.033    0.075
clock nets                 13.489   2.151    6.061
registers                  20.873   1.293    8.538
logic                      2.332    0.003    0.939
buffers and delay cells    2.042    0.002    0.795
standard cells             66.827   8.854    29.566
SRAM                       17.715   0.003    8.294
=========================  =======  =======  =======

Internal power makes up 74% of the standard-cell power at full load, and
leakage is 0.011 mW at every load. At idle the registers draw 1.29 mW with no
switching power, which is the clock-pin power of the 248 ungated flops, about
5 uW each.

5. Clock tree
=============

The clock-tree power of run r003 is listed below by the number of gates on
the way from ``clk``, in mW. A gate is counted with the tree behind it.

================  =======  =======  =======
level             full     idle     paced
================  =======  =======  =======
trunk, no gate    7.521    7.521    7.521
behind one gate   5.178    0.033    1.927
behind two gates  28.881   0.002    9.846
clock tree        41.580   7.557    19.294
================  =======  =======  =======

The trunk draws the same power at every load. It holds 365 cells, listed
below in three parts with their power in run r003.

=============================================================  =====  =====
part of the trunk                                              cells  mW
=============================================================  =====  =====
delay buffers of the tree builder's latency balancing          140    3.118
(``delaybuf_*``, sg13g2_buf_16)
root tree to the gates and the ungated flops, channel-mouth    140    3.190
buffers and dummy loads
SRAM clock branches (``sram_clock_*``) with their delay heads  85     1.213
trunk                                                          365    7.521
=============================================================  =====  =====

The latency balancing inserted 190 delay buffers in all, so that the
branches with fewer gates reach their sinks together with the branches behind
two gates. The other 50 lie behind gates.

6. Power by unit
================

The standard-cell power of run r003 by unit is listed below in mW, at full
load by group and at the paced load in all. A unit's clock column holds its
gates and the tree behind them. The SRAM wrappers hold the SRAM capture
registers, their gates and tie cells, and the repair and port buffers are the
cells named ``place``, ``wire``, ``input``, ``output``, ``fanout``,
``max_cap``, ``load_slew``, ``rebuffer`` and the scan port buffers.

======================================  ======  =========  =====  ======  ======  =========
unit                                    clock   registers  logic  full    paced   paced, of
                                                                                  full
======================================  ======  =========  =====  ======  ======  =========
``u_line_buffer``                       5.909   3.120             9.029   3.210   35.6%
``u_plane_buffer``                      5.520   2.628             8.148   2.821   34.6%
clock trunk                             7.521                     7.521   7.521   100%
``u_gradient``                          3.501   2.061             5.563   1.983   35.6%
``g_refine[0]``                         3.095   2.140             5.235   1.778   34.0%
``u_window``                            3.161   1.906             5.067   1.867   36.8%
``u_green_estimate``                    2.680   1.576             4.256   1.489   35.0%
``u_false_color``                       1.886   1.354             3.240   1.111   34.3%
SRAM wrappers (eight)                   2.095   1.119             3.213   1.282   39.9%
``u_direction``                         1.691   1.084             2.774   0.975   35.2%
``u_stream_output``                     1.398   1.295             2.693   1.037   38.5%
``u_vertical_pass``                     1.438   1.016             2.455   0.832   33.9%
logic without unit name                                    2.332  2.332   0.939   40.3%
repair and port buffers                                    1.495  1.495   0.553   37.0%
``u_stream_input``                      0.395   0.640             1.035   0.580   56.0%
``u_front_gate``                        0.668                     0.668   0.229   34.2%
``u_back_gate``                         0.613                     0.613   0.210   34.3%
``u_pipeline_control``                          0.492             0.492   0.460   93.4%
``u_config_regs``                               0.386             0.386   0.384   99.7%
hold buffers                                               0.336  0.336   0.144   43.1%
channel repeaters                                          0.212  0.212   0.098   46.1%
``u_bist_port``, ``u_bist_clock_gate``  0.009   0.045             0.054   0.052   96%
``u_reset_sync``                                0.010             0.010   0.010   100%
standard cells                          41.580  20.873     4.374  66.827  29.566  44.2%
======================================  ======  =========  =====  ======  ======  =========

7. Paced-to-full ratio
======================

The paced-to-full ratio of run r003 is split below into the parts of the
standard-cell power, each with its share of the ratio in points.

=======================  =======  ========  ==============  ======
part                     full mW  paced mW  paced, of full  points
=======================  =======  ========  ==============  ======
clock trunk              7.521    7.521     100%            11.3
clock tree behind gates  34.059   11.773    34.6%           17.6
registers                20.873   8.538     40.9%           12.8
logic and buffers        4.374    1.734     39.6%           2.6
standard cells           66.827   29.566    44.2%           44.2
=======================  =======  ========  ==============  ======

The gated part follows the region gates, which are open for 34% of the
clocks that they are open for at full load. The ratio stands 10 points above
that share because of the power that is drawn at every load. This is the idle
figure of 8.85 mW, of which the clock trunk draws 7.52 mW and the 248 ungated
flops 1.29 mW (``u_pipeline_control``, ``u_config_regs`` and part of
``u_stream_input``). Power drawn at every load moves the ratio from
``P / F`` to ``(P + x) / (F + x)``, which at run r003 is 0.83 points for each
milliwatt. The frozen RTL fixes the ungated flops, the ungated SRAM clock pins
and the gate enables, so of the power drawn at every load only the trunk can
change. Three changes to it would lower the ratio:

- The 140 delay buffers of the trunk draw 3.12 mW, 22 uW each. Without them
  the ratios of run r003 would be 41.5% paced and 9.0% idle. The tree
  builder's latency balancing can insert fewer of them
  (``clock_tree_synthesis -delay_buffer_derate`` below 1), or the delay can
  be made with cells smaller than its sg13g2_buf_16. Either changes the skew
  of the branches with one gate or none, which hold the SRAM capture gates,
  the stream gates and the ungated flops, the reset synchronizer among them,
  so the layout must then be timed again at both corners.
- The tree builder's buffers in the root tree are sg13g2_buf_16 throughout,
  its root and sink buffer, and the channel-mouth buffers sg13g2_buf_8
  (3.19 mW with the dummy loads). Smaller buffers would draw less wherever the
  sign-off limit of 150 ps on the clock-pin slew at the typical corner still
  holds.
- The SRAM clock branches (1.21 mW) repeat on sg13g2_buf_16 every 250 um.
  Smaller repeaters must keep the SRAM clock lead of about 0.5 ns
  (Clew-DMS demosaic engine, section 6).

Smaller cells behind the gates lower the power at every load but raise the
ratio, since their paced share (34.6%) lies below it. The repair and hold
cells of the coming closure work on data paths at about 40% of their
full-load power when paced, so they move the ratio slightly down. Cells added
to the trunk move it up. About 0.90 mW more of them, some 40 delay buffers
like those of run r003, would take the paced ratio past 45%.

8. Limits of the figures
========================

Every figure is at the typical corner only, and glitch power is left out.
No layout with the changes of section 7 was built, so the ratios given there
are arithmetic on the figures of run r003. The breakdown of run r003 took the activity
of 998 clock-network pins from the clock definition, at the clock rate that
the testbench gives them, and derived that of the 1,072 SRAM read-data pins
itself (section 3).
