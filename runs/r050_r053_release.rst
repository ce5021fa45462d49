.. ============================================================================
.. r050_r053_release.rst
.. Release 1.9: testbench, layout, records and release runs
.. ============================================================================

==================================================
r050 to r053: release 1.9
==================================================

r050: testbench at one, two and three refinement passes
========================================================

The RTL of commit 09aaac4 counts only the beat accepted in a cycle with an
abort in the room check of ``stream_input``. Before it, a frame whose
``in_sof`` followed an aborting beat at once lost a cycle when beats of the
aborted frame waited in the input queue, since the check read
``2 + 1 + 1 - 0 = 4`` for beats that the abort drops at that edge. The
new part ``abort_backpressure`` of run ``malformed`` failed on the RTL
before the mend, 10 of its 20 frames stalling:

::

    frame after the misplaced in_eol at row 4, beat 20, out_ready low for 2 cycles ending just before it:
        in_sof in cycle 49765, no beat accepted in cycle 49766, beat 1 waited until cycle 49767
    abort_backpressure: 20 frames offered in the cycle after an aborting word with out_ready low
        before it, 10 of them accepted at one beat a cycle from in_sof to in_eof, 5 with in_sof waiting

At three refinement passes the run ``malformed`` failed on the RTL of
release 1.8 at output beat 5,530. The aborted frame there delivered no
beat, which interface section 4 allows, and the good frame behind it had
the same image, so the output check took the good frame's first 31 beats
for the aborted frame's cut run and compared its beat 31 with its own beat
0. Each aborted frame is now followed by a frame of another image, and the
testbench fails a sequence in which a frame starts with the same beat as a
cut run right before it (seen failing once on a planted sequence).

``make test NUM_THREADS=4`` at commit 09aaac4, and Verilator by hand on
copies of the RTL with ``REFINE_PASSES`` at 2 and 3:

============================  =====================================================
check                         result
============================  =====================================================
bench, one pass (sign-off)    15 of 15 items, every run ``BENCH PASS``
coverage                      lines 100%, branches 373 of 375, as before
mutants                       30 of 30 general, 19 of 20 control (108 the survivor)
planted faults                7 of 7, ``s7_abort_room_count`` caught by ``malformed``
two passes, by hand           the twelve runs and both parts alone pass
three passes, by hand         the twelve runs and both parts alone pass
============================  =====================================================

r051: layout of release 1.9
===========================

``make gds NUM_THREADS=8`` laid out the frozen RTL from an empty build
folder. The floorplan took the frozen outline, 52.0% filled by the
synthesized area of 535,872 um2, and placement ended with 34,113 cells
(590,569 um2, 53.6%). The tree stage's late-branch loop, which now runs
until no chain changes, found none to shorten in its eighth round, so the
old cap of eight rounds would have built the same tree on this placement.
Global routing ended with no overflow and detailed routing with no
violation.

The ECO stage trimmed four capture chains on the routed wires with the
fill, then balanced the clock on the wires alone:

::

    round  0  registers 3.138 to 3.932 ns, skew 0.794 ns, aim 0.70 ns
    round  0  delaybuf_8_clk taken out, 0.187 ns, registers below from 3.928 ns
    round  0  clock_balance_0 ahead of clkbuf_leaf_2_clk, registers below up to 3.605 ns
    round  1  registers 3.241 to 3.817 ns, skew 0.576 ns, aim 0.70 ns
    round  0  east_lower   lead 0.594 and 0.595 ns slow, 0.378 and 0.379 ns typ
    round  2  east_lower   lead 0.475 and 0.476 ns slow, 0.306 and 0.307 ns typ
    1 tree buffers taken out, 4 put in

The ECO stage ran three times on the same routed database. The first run
was stopped by hand: the balance placed filler cells again after
legalizing its buffers, although the stage had removed them before the
trim, and the hold repair's legalization then moved fillers and failed on
1,539 of them. The balance now leaves the fillers out and its buffers join
the locked cells of the routed layout (commit 10e6e5e). The second run wrote
the new buffers' nets under the buffers' own names, and sign-off's frozen
check stopped on the start database: Yosys refused ``clock_balance_0`` as a
cell and a signal of one name. The own clock-tree check on that layout
passed at every corner. At commit af2cf1b the nets are named apart, and
the third run made the same balance. It added 266 hold buffers, against 6 in release 1.8, since
the balance moved the clocks of whole branches, and mended three slew and
one capacitance violation after routing (on one SRAM's memory-test input
it buffered its own new buffer once more, since the timer still held the
routed parasitics of the first). It ended as below, 271 cells changed and
544 nets routed again, at 7.5 ns:

=================  ===================  ===================
corner             before               after
=================  ===================  ===================
slow               setup -0.300 ns      setup +0.346 ns
typical            hold -0.030 ns       hold +0.116 ns
fast               hold -0.047 ns       hold +0.053 ns
=================  ===================  ===================

``signoff run ... --record`` of both configurations, each in a checkout of
commit af2cf1b, renewed runs/signoff.csv:

::

    SIGNOFF PASS clew_dms: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS clew_dms_133: 31 passed; not applicable: rebuilt, levels, record

The global route's congestion at its first full pass, and the worst setup
endpoints of sign-off at 7.5 ns (slow corner, mode ``func``), were:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          197695         91537           46.30%             0 /  0 /  0
    Metal3          567753        168299           29.64%             0 /  0 /  0
    Total          2071139        438088           21.15%             0 /  0 /  0

    0.414615  u_line_buffer.sram_addr[15]$_DFFE_PN0P_/D   from u_stream_input.read_pointer[1]$_DFFE_PN0P_/Q
    0.425626  u_line_buffer.sram_addr[13]$_DFFE_PN0P_/D   from u_stream_input.read_pointer[1]$_DFFE_PN0P_/Q
    0.442284  u_line_buffer.sram_addr[9]$_DFFE_PN0P_/D    from u_stream_input.read_pointer[0]$_DFFE_PN0P_/Q
    0.515930  u_stream_output.out_green0[8]$_DFFE_PN0P_/D from out_ready

The views, the chip-level trial at both periods and the own checks at both
periods followed, as ``make signoff`` runs them, each at
``NUM_THREADS=2``. Every own check passed, 12 of 12 at 8.333 ns and 8 of 8
at 7.5 ns. The clock tree at the slow corner read:

::

    registers      4611     2.956     3.229     3.544     0.587     111.8
    capture         512     3.879     4.026     4.193     0.315      77.5
    PASS: clock tree at slow within the 133 MHz budget, register skew 0.587 ns, SRAM lead 0.477 to 0.566 ns,
          capture offset 0.881 to 1.083 ns, sinks 2.743 to 4.193 ns

The clock tree against release 1.8 (run r048), in ns, is listed below.

==========================  ==============  ==============  ==============
figure                      budget          r048            r051
==========================  ==============  ==============  ==============
register skew, slow         0.78            0.878           0.587
register skew, typ          0.51            0.504           0.339
register skew, fast         0.39            0.285           0.233
SRAM lead, slow             0.40 to 0.60    0.515 to 0.652  0.477 to 0.566
SRAM lead, typ              0.26 to 0.39    0.349 to 0.424  0.315 to 0.372
SRAM lead, fast             0.20 to 0.30    0.236 to 0.275  0.206 to 0.252
capture offset, slow        to 1.10         0.951 to 1.038  0.881 to 1.083
latest sink, slow           4.60 (133)      4.351           4.193
==========================  ==============  ==============  ==============

The other own checks read as follows. runs/r051_power.rst has the power
by group and unit at both grades.

=================================  ================  ================
own check                          8.333 ns          7.5 ns
=================================  ================  ================
setup with the fill                +0.937 ns         +0.104 ns
memory-test read with the fill     +1.146 ns         +0.313 ns
reset assertion to reset pins      +0.842 ns         +0.425 ns
reset assertion, last output       5.032 ns          5.032 ns
power, full / idle / paced         48.219 / 5.101    53.580 / 5.668
                                   / 20.718 mW       / 23.020 mW
spares                             3.34%, 184.6 um   the same
gated flops                        93.1% of 5,235    the same
=================================  ================  ================

The chip-level trial passed at both periods, with setup of +3.571 and
+2.738 ns and hold of +0.067 ns at the block pins. Sign-off read an IR drop
of 0.12% (1.47 mV) at 120 MHz and 0.14% (1.64 mV) at 133 MHz, a port-register
skew of 0.251 ns and a worst clock-pin slew of 76.1 ps at the typical corner.
The picture runs/r051_spares.png shows the routed layout with the spare
clusters marked.

r052: the layout rebuilt from its commit
========================================

``make gds NUM_THREADS=8`` ran in a fresh clone of commit af2cf1b, with
``build/`` a link to an empty folder, beside the record runs of r051. Every
stage database from synthesis to the final one, the ECO's start database,
the final DEF and the netlist were equal to r051's byte for byte, and
``strmcmp`` found no difference between the two GDS files, which differ
only in the time stamp of their headers. Every figure of r051 therefore
holds for a layout built from the committed files.

r053: the release runs
======================

``signoff run signoff/clew_dms.toml --release -j 3`` and the same for
``signoff/clew_dms_133.toml``, side by side in a fresh clone of the records
commit 872e26c, each with an output folder of its own, on r051's layout.
The release bars allow nothing open, and both ended with the record check
passing against runs/signoff.csv:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

Both caught 30 of 30 general and 19 of 20 control mutants, 108 the
survivor, as in r051. A release of over 10,000 cells leaves out the kit's
extra DRC rules; r051's runs ran them, and they passed.

``make density NUM_THREADS=2`` on r051's GDS, beside the release runs:

::

    OPEN  drc          3 of 4 items passed, 2664 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1092.96, 782.46) in clew_dms [open: ...]
    SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed; open: drc; ...

The global densities were Activ 37.58%, GatPoly 21.53%, Metal1 42.32%, Metal2 39.05%, Metal3 41.58%, Metal4 50.27%, Metal5 42.21%, TopMetal1 42.03% and TopMetal2 0.00%.

CI's checks (``.ci/run``) in a fresh clone of commit 872e26c with an empty
``HOME`` and ``NUM_THREADS=4``: 5 passed, 0 failed, in 8 min 28 s.
