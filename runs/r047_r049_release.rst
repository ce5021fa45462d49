.. ============================================================================
.. r047_r049_release.rst
.. Release 1.8: clean run, closing ECO, records and release runs
.. ============================================================================

==================================================
r047 to r049: release 1.8
==================================================

r047: make signoff from an empty folder
=======================================

``make signoff NUM_THREADS=8`` ran in a fresh clone of commit 1deccb0,
with ``build/`` a link to an empty folder. The floorplan took the frozen
outline, 52.0% filled by the synthesized area of 535,654 um2. Placement
ended with 34,140 cells (590,466 um2, 53.6%), global routing with no
overflow and +0.021 ns of setup at 7.5 ns, and detailed routing with no
violation.

The tree stage left the capture offsets at 0.821 to 0.875 ns on its
estimates. On the routed wires with the fill, the ECO stage read them
0.13 to 0.32 ns higher and trimmed five chains:

::

    u_raw0     routed offset 0.982 ns
    u_raw1     routed offset 1.050 ns
    u_raw2     routed offset 1.063 ns
    u_raw2     capture_delay_raw2_8 taken out, 0.114 ns, offset about 0.949 ns
    u_raw3     routed offset 1.035 ns
    u_green0   routed offset 1.193 ns
    u_green0   capture_delay_green0_8 taken out, 0.109 ns, offset about 1.084 ns
    u_green0   capture_delay_green0_7 taken out, 0.097 ns, offset about 0.987 ns
    u_green1   routed offset 1.097 ns
    u_green1   capture_delay_green1_7 taken out, 0.111 ns, offset about 0.986 ns
    u_cdiff0   routed offset 1.114 ns
    u_cdiff0   capture_delay_cdiff0_9 taken out, 0.105 ns, offset about 1.009 ns
    u_cdiff1   routed offset 1.098 ns
    u_cdiff1   capture_delay_cdiff1_9 taken out, 0.111 ns, offset about 0.987 ns

Its slew repair sized one buffer (the scan-enable tree at
``u_plane_buffer.u_gate_0``, 2.532 ns on the ECO's model), and its hold
repair added 6 buffers. It ended at +0.475 ns of setup at the slow corner
with the fill and +0.084 ns of hold at the fast corner, with one
capacitance violation left, which its repair did not handle.

Sign-off failed one check in both configurations, in both modes:

::

    FAIL  electrical   17 of 19 items passed, 437 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_raw1.rdata[23]$_DFF_PN0_/Q 312.5 fF (at most 300)

The ECO stage now hands the loads of such a driver to a new sg13g2_buf_4
beside it, where the driver is not a buffer that can be sized up in place
(commit c36f97c).

r048: the ECO again, records, views and own checks
===================================================

In a fresh clone of commit 7250fd2, with the stage databases of r047 up to
routing copied into an empty folder, ``make gds NUM_THREADS=8`` found every
stage up to routing up to date by the content of its inputs and ran the ECO
stage again. The first try at commit c36f97c was stopped by hand: the timer
kept the routed parasitics of the capture register's net after its loads
had moved behind the new buffer, so each round put one more buffer in
front of the last. At 7250fd2 a driver is buffered once:

::

    round 1  u_plane_buffer.u_gate_0.u_cell/SCE (slew 2.532 ns): fanout12833 sized from sg13g2_buf_1 to sg13g2_buf_2
    round 1  u_raw1.rdata[23]$_DFF_PN0_/Q (slew 2.024 ns): loads of u_raw1.rdata\[23\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) moved behind eco_electrical_buffer_1
    round 2  u_raw1.rdata[23]$_DFF_PN0_/Q: u_raw1.rdata\[23\]$_DFF_PN0_ already hands its loads to a buffer

The capture-chain trim was that of r047. The ECO ended as below, 256 cells
changed and 506 nets routed again (setup at the slow corner on the fill
before the repair, on the wires alone after it, at 7.5 ns):

=================  ===================  ===================
corner             before               after
=================  ===================  ===================
slow               setup -0.033 ns      setup +0.474 ns
typical            hold -0.013 ns       hold +0.111 ns
fast               hold -0.054 ns       hold +0.083 ns
=================  ===================  ===================

``signoff run ... --record`` of both configurations, each in a checkout of
commit 7250fd2, renewed runs/signoff.csv:

::

    SIGNOFF PASS clew_dms: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS clew_dms_133: 31 passed; not applicable: rebuilt, levels, record

The views, the chip-level trial at both periods and the own checks at both
periods followed, as ``make signoff`` runs them. The own checks passed 11
of 12 at 8.333 ns and 7 of 8 at 7.5 ns. The clock-tree check failed at the
slow and typical corners at both periods:

::

    registers      4611     2.919     3.254     3.797     0.878     180.1
    capture         512     4.200     4.277     4.351     0.151      70.1
    FAIL: register skew 0.878 ns at slow is over the budget of 0.78 ns
    FAIL: u_green0.u_macro/A_CLK leads the register mean by 0.651 ns at slow, outside 0.40 to 0.60 ns
    FAIL: u_green1.u_macro/A_CLK leads the register mean by 0.652 ns at slow, outside 0.40 to 0.60 ns
    FAIL: u_green0.u_macro/A_CLK leads the register mean by 0.424 ns at typ, outside 0.26 to 0.39 ns

The latest registers are the stage-0 registers of ``u_vertical_pass``
(3.70 to 3.80 ns), and the earliest those of ``u_direction`` (2.92 ns).
The capture offsets were 0.951 to 1.038 ns at the slow corner, within
their bounds at both grades. The fill check read +0.065 ns at 7.5 ns
(+0.024 ns on r047's layout, which it failed), on the path from
``u_stream_input.read_pointer[0]`` to ``u_line_buffer.sram_addr[16]``.

=================================  ================  ================
own check                          8.333 ns          7.5 ns
=================================  ================  ================
setup with the fill                +0.898 ns         +0.065 ns
memory-test read with the fill     +1.318 ns         +0.485 ns
reset assertion to reset pins      +0.951 ns         +0.534 ns
reset assertion, last output       5.418 ns          5.418 ns
power, full / idle / paced         48.755 / 4.987    54.175 / 5.540
                                   / 20.818 mW       / 23.132 mW
spares                             3.32%, 186.5 um   the same
=================================  ================  ================

r049: the release runs
======================

``signoff run signoff/clew_dms.toml --release -j 3`` and the same for
``signoff/clew_dms_133.toml``, side by side in a fresh clone of the records
commit a8a2c02, each with an output folder of its own, on r048's layout.
The release bars allow nothing open, and both ended with the record check
passing against runs/signoff.csv:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

Both caught 30 of 30 general and 19 of 20 control mutants, 108 the
survivor, as in r048. A release of over 10,000 cells leaves out the kit's
extra DRC rules; r048's runs ran them, and they passed.

``make density NUM_THREADS=2`` on r048's GDS, beside the release runs:

::

    OPEN  drc          3 of 4 items passed, 2558 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1092.96, 782.46) in clew_dms [open: ...]
    SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed; open: drc; ...

The global densities were Activ 37.59%, GatPoly 21.51%, Metal1 42.34%, Metal2 38.83%, Metal3 41.38%, Metal4 50.33%, Metal5 42.19%, TopMetal1 42.03% and TopMetal2 0.00%.

