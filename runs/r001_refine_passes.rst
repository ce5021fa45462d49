.. ============================================================================
.. r001_refine_passes.rst
.. First synthesis and placement, choice of REFINE_PASSES
.. ============================================================================

====================================================
r001: first synthesis and placement, REFINE_PASSES
====================================================

The whole design was synthesized and placed at full size on the designed
floorplan with ``REFINE_PASSES`` at 1 and at 2, from the same RTL (commit
5a7e540, with the parameter set on the command line by
``make place REFINE_PASSES=N BUILD_DIR=build/clew_dms_pN``). Placement
includes scan-ready flops (sg13g2_sdfrbpq_1), the 43 or 46 clock gates of the
RTL, timing repair with 5% derates and 0.25 ns of setup uncertainty, and ideal
clocks.

Cell counts
===========

The counts at each stage are given below. The synthesized count includes the
buffers that ABC inserts, which the floorplan stage removes again.

==============  =========  ============  ==========  ===============
REFINE_PASSES   synthesis  floorplan     placement   placed area um2
==============  =========  ============  ==========  ===============
1               30,205     29,042        33,290      572,523
2               34,436     33,104        37,577      633,449
==============  =========  ============  ==========  ===============

The requirement counts its 31,000 cells as placed. One pass comes nearest
(7.4% over), two passes are 21% over, so ``REFINE_PASSES`` is set to 1. Each
pass costs about 4,300 placed cells, against the plan's estimate of 3,500.
The plan estimated 32,100 placed cells at one pass; the measured 33,290 is
3.7% above it, and the placement adds 4,248 buffers against the plan's 3,500
physical cells. The clock tree and hold repair will add more, so the final
count is expected to rise by a further few percent. The specification's size
section carries the measured figures.

Flops at one pass: 5,123 sg13g2_sdfrbpq_1 and 43 clock gates, which fit 16
scan chains of at most 400 flops (321 each).

Timing at placement
===================

Worst setup slack is +0.94 ns at one pass and +0.92 ns at two, with TNS 0,
so placed timing is inside the 5% margin that the RTL freeze asks for. The
worst register path at one pass is the SRAM read, as the plan expects:

::

  Startpoint: u_raw0.u_macro (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_raw0.rdata[53]$_DFF_PN0_
      0.00    0.00 ^ u_raw0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.80    6.80 ^ u_raw0.u_macro/A_DOUT[53] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      0.00    6.81 ^ u_raw0.rdata[53]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
             -0.25    8.08   clock uncertainty
             -0.34    7.75   library setup time
                      0.94   slack (MET)

The SRAM clock is not yet tapped early, so this path will gain about 0.5 ns
after the clock tree. Hold was not judged with ideal clocks; the fast corner
reads -0.64 ns at the SRAM data inputs before the tree, which hold repair
must fix.

Layout
======

``r001_place_p1.png`` shows the placement at one pass. The raw SRAMs stand in
the west column and the plane SRAMs in the east column, each column forming
two channels, with the cells in the channels, the spine and the south band.

Not checked
===========

Global routing and congestion were not run in r001.
