.. ============================================================================
.. r039_eco_rehearsal.rst
.. Rehearsal of the metal-only ECO on release 1.6
.. ============================================================================

===========================================
r039: metal-only ECO rehearsal, release 1.6
===========================================

``make eco-rehearsal NUM_THREADS=4`` applied eco/rehearsal.patch to a copy
of the frozen RTL and made the change on the layout of release 1.6 in metal
and vias alone, and ``make eco-rehearsal-checks NUM_THREADS=4`` ran the
ECO's sign-off configuration, the project's clock-tree and spare checks on
the patched layout and the fault of the base-layer comparison. The change
does not enter the release's RTL.

The change
==========

The patch changes two units far apart. In the direction unit, in the
central column, a new register ``chain_q`` on the stage-1 gated clock holds
the vote of pixel 1, and pixel 0 then takes its neighbor's decision only
while it votes and ``chain_q`` is clear. In the stream output, at the south
edge, a new register ``sof_taken`` on the read-side gated clock is set by a
taken beat with sof and cleared by a taken beat with eof, and ``out_sof``
is masked while it is set. The points file names the four register bits
``u_direction.dir_out[0..3]``, the two new registers with the registers
whose clock and reset they share, and the output ``out_sof``.

The cones of those points, rebuilt from their stop points onto the spare
kinds, came to 13 gates and 2 flops: 4 sg13g2_mux2_1, 4 sg13g2_inv_1,
2 sg13g2_a21oi_1, 2 sg13g2_nor2_1, 1 sg13g2_nand2_1 and 2
sg13g2_sdfrbpq_1.

Spares used
===========

The stage placed each patch gate on the nearest free spare of its kind, in
four clusters of the south band (the stream output) and the central column
(the direction unit). The distances are x plus y, from the spare to the
centroid that placed it and from its pins to the farthest pin of its nets.

=======  ========================  ==============================  =========  =========
cluster  spare                     implements                      placed um  far pin um
=======  ========================  ==============================  =========  =========
c04      spare_c04_sdfrbpq_1_1     register ``sof_taken``          63.1       216.1
c04      spare_c04_a21oi_1_1       patch gate 11                   161.2      227.6
c04      spare_c04_inv_1_0         patch gate 8                    97.9       245.4
c04      spare_c04_inv_1_1         patch gate 6                    177.1      177.6
c04      spare_c04_nor2_1_0        patch gate 7                    117.9      117.6
c05      spare_c05_a21oi_1_0       patch gate 12                   173.4      227.6
c05      spare_c05_inv_1_1         patch gate 9                    271.1      270.7
c05      spare_c05_nor2_1_0        patch gate 10                   121.5      245.4
c11      spare_c11_sdfrbpq_1_0     register ``chain_q``            106.4      100.5
c11      spare_c11_inv_1_1         patch gate 0                    20.6       33.0
c11      spare_c11_mux2_1_0        patch gate 5                    73.9       295.3
c11      spare_c11_mux2_1_1        patch gate 3                    59.6       273.0
c11      spare_c11_nand2_1_2       patch gate 1                    129.1      284.2
c20      spare_c20_mux2_1_0        patch gate 2                    210.3      336.7
c20      spare_c20_mux2_1_1        patch gate 4                    217.0      340.6
=======  ========================  ==============================  =========  =========

The four MUX2 took the two of c11 and the two of c20, 180 um apart, since
a cluster holds two. The new registers joined these clock leaves and reset
branches, each the nearest of its root below the fanout limit of 8.

==============  =======  ===========================================  ======  =====  ========
register        pin      net                                          before  after  distance
==============  =======  ===========================================  ======  =====  ========
``chain_q``     CLK      clknet_4_2_0_u_direction.stage_clk[1]        7       8      116.2 um
``chain_q``     RESET_B  reset_branch_0_573                           7       8      35.5 um
``sof_taken``   CLK      clknet_4_1__leaf_u_stream_output.read_clk    5       6      53.0 um
``sof_taken``   RESET_B  reset_branch_0_69                            6       7      7.4 um
==============  =======  ===========================================  ======  =====  ========

The stage cut 34 spare input pins from their ties, the D pins of the four
``dir_out`` flops from ``u_direction.decision[0..3]``, and the input of the
hold buffer ahead of the port buffer of ``out_sof``. Their old drivers stay
in place. No instance moved, changed or appeared: the freeze check found
139,799 instances with the release's masters, locations, orientations and
status.

Wires
=====

49 nets were rerouted. The new nets of the patch run from 15.8 to 396.1 um,
the longest being the two ``dir_out`` data inputs from the MUX2 of c20
(393.3 and 396.1 um, mostly Metal4). The tap nets ``dir_value[2]`` and
``dir_value[3]``, which carry the direction to the line buffer, were
routed again whole at 705.2 and 633.1 um. The router changed the wires of
11 nets that the stage did not touch. ``dir_value[2]`` broke an antenna
rule after two rounds of jumpers, and the stage joined the spare diode
``spare_c26_antennanp_0``, 48.4 um from the violating pin, which cleared
it. eco_rehearsal/reports/eco_report.txt lists every net with its length
by layer.

Proof and base layers
=====================

The patched netlist was proved equal to the changed RTL with ``scan_en``
and ``test_mode`` at 0 by ABC's cec, on 17,875 compared points (142
outputs, 5,125 next states, clocks and resets, 43 gate enables and clocks,
2,272 SRAM inputs). All 5,125 RTL registers matched a flop, the two new ones
through the register map, and the 110 unused spare flops stayed unmatched.
The negative control swapped A1 and B1 of ``spare_c04_a21oi_1_1`` in a copy
and the proof failed at ``flop:u_stream_output.sof_taken:NEXT``.

The base-layer comparison against release 1.6's GDS found the XOR empty on
the 11 base layer and datatype pairs that hold shapes (Activ and its fill,
GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, TEXT, Recog, prBoundary), with no
unknown layer.

Sign-off of the rehearsed layout
================================

``make eco-signoff`` ran signoff/clew_dms_eco.toml, which includes the
same locked limits as the release, in three runs with their own folders.
The design file names the changed copy of the RTL, and the synthesized
netlist is that copy synthesized by the flow's script.

======  ===================================================  ==============================================
run     checks                                               result
======  ===================================================  ==============================================
layout  drc, lvs, antenna, routing, grid                     5 passed (drc on the main and extra rules,
                                                             1,231 s)
timing  corners, parasitics, slack, clocks, electrical,      8 passed
        sdc, constrained, exceptions
logic   equiv, rtl, structure, crossings, frozen,            6 passed, goals 9 of 10: the throughput goal
        placement, goals                                     needs the bench's figure, which this run
                                                             does not make
======  ===================================================  ==============================================

Sign-off's rtl check proved the patched netlist equal to the changed RTL
(142 of 142 outputs, 5,141 of 5,141 registers' next states, 5,137 of 5,137
clocks and resets), and its frozen check found 0 changes of ports, base
layers, placement, pins, pin order and outline against the release, with 0
cells added, removed, resized or moved and 60 nets rerouted. The function
checks of sign-off (design, bench, coverage, mutants, gatesim) were not run
on the rehearsal, since the bench compares the outputs with the locked
expected outputs of the released behavior, which the change alters, and so
were the power and IR checks.

Setup and hold of sign-off at every corner are listed below in mode
``func``, beside release 1.6 (run r037); the worst shift-mode setup is
16.748 ns at the slow corner.

======  ==============  ==============  ==============  ==============
corner  setup, release  setup, ECO      hold, release   hold, ECO
======  ==============  ==============  ==============  ==============
slow    +0.494 ns       +0.388 ns       +0.111 ns       +0.114 ns
typ     +1.977 ns       +1.917 ns       +0.076 ns       +0.078 ns
fast    +2.803 ns       +2.770 ns       +0.037 ns       +0.037 ns
======  ==============  ==============  ==============  ==============

The worst path through the patch logic has 0.511 ns of setup at the slow
corner (``out_ready`` to the D input of ``sof_taken``) and 0.285 ns of hold
at the fast corner (``u_direction.fixed[3]`` to ``dir_out[3]``), by the
flow's own extraction. Setup at the slow corner fell by 0.106 ns on paths
outside the patch, whose tap nets ``dir_value[2]`` and ``dir_value[3]``
were routed again whole and longer, and it stays met. No violation is left.

The project's clock-tree check on the rehearsed layout passed at every
corner, with the two new flops judged among the registers: register skew
0.683, 0.405 and 0.269 ns, SRAM lead 0.529 to 0.573, 0.339 to 0.366 and
0.227 to 0.234 ns at the slow, typical and fast corners. The spare-cell
check listed 16 spares used in 5 clusters, 51 complete clusters, and a
reach of 315.7 um to the nearest complete cluster, which the target does
not require after an ECO (Clew-DMS demosaic engine, section 11.2).

The base-layer comparison failed as it must on a copy of the rehearsed GDS
with ``spare_c00_nand2_1_0`` moved by one site: ``FAIL: base layers
differ: 1/0 Activ, 5/0 GatPoly, 6/0 Cont, 14/0 pSD``.

Not made by the spares
======================

Every gate of the change found a free spare of its kind within 400 um.
Nothing was left open.
