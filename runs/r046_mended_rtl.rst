.. ============================================================================
.. r046_mended_rtl.rst
.. First layout of the mended RTL
.. ============================================================================

==========================================
r046: first layout of the mended RTL
==========================================

``make gds NUM_THREADS=8`` laid out the RTL of commit 342e40d, whose
pipeline control no longer holds the advance for a second cycle after an
abort (Clew-DMS interface, section 3.3), with the flow of commit cf3e523.
That flow adds one step to the ECO stage: a capture chain whose offset on
the extracted wires is over 1.05 ns at the slow corner loses the buffer
next to its capture gate (Clew-DMS demosaic engine, section 12.3). The run
decided three changes of the flow, and its layout was not signed off.

Capture offsets
===============

The tree stage aimed every chain at 0.80 ns on placement estimates and
ended at 0.808 to 0.885 ns. On the routed wires, with the fill drawn in,
the ECO stage read the offsets below and took one buffer out of the chain
of ``u_raw1``:

::

    u_raw0     routed offset 0.912 ns
    u_raw1     routed offset 1.056 ns
    u_raw1     capture_delay_raw1_10 taken out, 0.161 ns, offset about 0.895 ns
    u_raw2     routed offset 0.821 ns
    u_raw3     routed offset 0.990 ns
    u_green0   routed offset 0.954 ns
    u_green1   routed offset 0.948 ns
    u_cdiff0   routed offset 0.897 ns
    u_cdiff1   routed offset 0.891 ns

ECO stage
=========

Global routing ended with no overflow and detailed routing with no
violation. The ECO stage then stopped in its hold repair:

::

    [INFO RSZ-0046] Found 404 endpoints with hold violations.
    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco.tcl, 258 GRT-0232

The hold repair had put in over 150 buffers, most by the SRAM data inputs,
and the router's incremental update inside the repair was not allowed to
end congested. With ``-allow_congestion`` from the start of the incremental
pass (commit 132a610) the stage ended as below, at 7.5 ns, after 289 hold
buffers and two cells sized for setup:

=================  ===================  ===================
corner             before               after
=================  ===================  ===================
slow, with fill    setup -0.214 ns      setup +0.309 ns
typical            hold -0.034 ns       hold +0.125 ns
fast               hold -0.055 ns       hold +0.059 ns
=================  ===================  ===================

Sign-off
========

Both configurations were run with ``--record`` and stopped by hand once the
two faults below were known. Every check that had ended passed but the
electrical one, in both configurations:

::

    FAIL  electrical   17 of 19 items passed, 606 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cdiff0.u_macro/A_BIST_BM[61] 0.6266 ns (at most 0.5952), u_cdiff1.u_macro/A_BIST_BM[61] 0.6264 ns (at most 0.5952)

One sg13g2_buf_2 drives both pins across the channel. Global routing's
repair works on estimates, and the ECO stage sized cells for setup only.
The ECO stage now sizes up the buffer that drives a pin over its slew
limit, in place (commit 1deccb0).

The pin order written by ``make views`` gave a die of 2,190.72 by
1,561.14 um. The floorplan stage sized the outline from the synthesized
area, and the mended RTL's 535,654 um2 (against 535,974 um2) rounded the
core to one row less and 4.8 um more width than the frozen outline, which
the sign-off goals hold. The floorplan now takes the frozen core and stops
if the measured area fills it more than a point away from 52% (commit
1deccb0). Every figure of r046 after synthesis is therefore of the wrong
outline, and run r047 replaces it.

The own check ``reset-assertion`` ran on the flow's extraction at the slow
corner and 8.333 ns: the latest reset pin saw the assertion at 3.361 ns
(``u_raw2.rdata[42]``), +0.806 ns inside half a period, and the latest
output at 5.650 ns (``scan_out[13]``).
