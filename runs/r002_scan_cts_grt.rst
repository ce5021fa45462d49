.. ============================================================================
.. r002_scan_cts_grt.rst
.. Scan stitching, clock tree and first global routing attempts
.. ============================================================================

==================================================================
r002: scan stitching, clock tree and the first global routes
==================================================================

The placed design of r001 at one refinement pass was taken through scan
stitching, the clock tree and five global-routing attempts, with the flow
of commit 481e660 before its north pin pitch change and the RTL of commit
b73630c with the memory-test assertion of the SRAM wrapper. No attempt reached zero overflow, so detailed routing was not
started.

Scan and clock tree
===================

Stitching made 16 chains of 320 or 321 flops from the 5,123 scan flops, in
serpentine order over the die. Neither flop of the reset synchronizer ends a
chain. The SRAM clock pins lead the mean register arrival by 0.45 to 0.53 ns,
as planned. The stage figures are listed below (slow corner for setup, all
corners for hold).

=========  ======  ======  ===============  ===========
stage      cells   util    WNS / TNS ns     hold ns
=========  ======  ======  ===============  ===========
placement  33,464  53.1%   +0.713 / 0       ideal clock
scan       33,504  53.2%   +0.713 / 0       ideal clock
tree       38,439  57.1%   -0.148 / -0.717  +0.091
=========  ======  ======  ===============  ===========

The tree is not acceptable yet. The register arrivals spread over 2.60 ns
(3.28 to 5.88 ns at the slow corner), against 0.41 ns for a tree built
before the channel repeaters existed. The tool's own lines:

::

  Clock clk
     6.14 source latency u_plane_buffer.sram_wen[0]$_DFF_PN0_/CLK ^
    -2.81 target latency u_green0.u_macro/A_CLK ^
     0.25 clock uncertainty
  --------------
     3.58 setup skew

The tree builder placed buffers of one branch (``u_plane_buffer.stage_clk[0]``)
inside an SRAM channel far from their sinks, and the repair that followed
added a cascade of repeaters on that branch.

Global routing
==============

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no wire
can cross a column northward. A net with pins in two parts of one column
(the south band and a channel, or two channels) must detour through the
spine. The router searches near each net's bounding box and routed such nets
over the macros as overflow. Repeaters at each channel mouth, added before
and after every repair, split those nets and removed most of the overflow.
The attempts are listed below.

=======  =======================================================  ========
attempt  change                                                   overflow
=======  =======================================================  ========
1        stock adjustments (Metal2 0.65, Metal3 0.5, 0.15 above)  21,765
2        region adjustment on Metal5 in the channels              stopped
3        Metal3 0.35, Metal5 0.10                                 stopped
4        channel keep-outs, Metal1 for signals, mouth repeaters   1,164
5        mouth repeaters 80 um into the spine                     1,251
=======  =======================================================  ========

Attempt 2 was stopped when the region adjustment drove the Metal5 capacity
negative (GRT-0113), and attempt 3 when repairs in the tree stage had left 98
nets crossing SRAMs again. The congestion report of attempt 5:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal1          146131         28199           19.30%             3 /  1 / 101
  Metal2          195742         92949           47.49%             1 /  2 / 319
  Metal3          547717        190579           34.80%             4 /  1 / 232
  Metal4          485326         96312           19.84%             1 /  2 / 521
  Metal5          664142         77955           11.74%             4 /  1 / 78
  Total          2039058        485994           23.83%            13 /  7 / 1251

The remaining overflow sits at the channel mouths. Up to 584 nets leave the
upper west channel, against about 480 to 550 horizontal tracks, where the
specification's track count planned 325. The largest groups are the
memory-test data and mask (168 nets), repeated nets (151), capture outputs
(78) and logic that the placer put in the pin bands.

Next fixes
==========

Fence each channel so that only the cells tied to its SRAM pins stand in
it, widen the channels if the track count still falls short, and move any
tree buffer that sits in a column part without its sinks to the spine mouth.

Not run
=======

Detailed routing, antenna repair, fill, the GDS and the whole sign-off run
were not reached in r002.
