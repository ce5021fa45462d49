.. ============================================================================
.. r045_eco_rehearsal.rst
.. Rehearsal of the metal-only ECO on release 1.7
.. ============================================================================

===========================================
r045: metal-only ECO rehearsal, release 1.7
===========================================

``make eco-rehearsal NUM_THREADS=4 ROUTE_THREADS=4`` applied
eco/rehearsal.patch to a copy of the frozen RTL and made the change on the
layout of release 1.7 (run r042, which the release run r043 rebuilt) in
metal and vias alone, and ``make eco-rehearsal-checks NUM_THREADS=2`` ran
the ECO's sign-off configurations at both grades, the project's clock-tree
check at both periods, the spare check and the fault of the base-layer
comparison. The RTL did not move since release 1.6, so the patch and its
points file applied unchanged. The change does not enter the release's
RTL.

Spares used
===========

The patch is that of run r039: 13 gates and 2 flops (4 sg13g2_mux2_1,
4 sg13g2_inv_1, 2 sg13g2_a21oi_1, 2 sg13g2_nor2_1, 1 sg13g2_nand2_1, 2
sg13g2_sdfrbpq_1). The stage placed each on the nearest free spare of its
kind, as listed below, with the distances (x plus y) from the spare to the
centroid that placed it and from its pins to the farthest pin of its nets.

=======  ========================  ==============================  =========  =========
cluster  spare                     implements                      placed um  far pin um
=======  ========================  ==============================  =========  =========
c04      spare_c04_a21oi_1_0       patch gate 11                   87.5       88.5
c04      spare_c04_a21oi_1_1       patch gate 12                   77.7       78.1
c04      spare_c04_inv_1_0         patch gate 6                    75.9       75.5
c04      spare_c04_inv_1_1         patch gate 9                    82.4       82.8
c04      spare_c04_nor2_1_0        patch gate 10                   54.3       210.4
c04      spare_c04_nor2_1_1        patch gate 7                    75.4       75.2
c04      spare_c04_sdfrbpq_1_1     register ``sof_taken``          18.2       31.7
c05      spare_c05_inv_1_0         patch gate 8                    169.1      210.4
c11      spare_c11_mux2_1_0        patch gate 3                    113.1      274.0
c11      spare_c11_mux2_1_1        patch gate 5                    121.5      277.2
c19      spare_c19_sdfrbpq_1_1     register ``chain_q``            130.6      169.4
c20      spare_c20_inv_1_1         patch gate 0                    84.1       169.4
c20      spare_c20_mux2_1_0        patch gate 2                    157.2      274.0
c20      spare_c20_mux2_1_1        patch gate 4                    150.3      277.2
c20      spare_c20_nand2_1_0       patch gate 1                    114.9      114.6
=======  ========================  ==============================  =========  =========

The new registers joined the clock leaves
``clknet_4_2_0_u_direction.stage_clk[1]`` (``chain_q``, 148.8 um, 8 loads
after) and ``clknet_4_1__leaf_u_stream_output.read_clk`` (``sof_taken``,
71.4 um, 6 loads), and reset branches within 31.9 and 14.6 um. The stage
cut 35 spare input pins from their ties, the D pins of the four
``dir_out`` flops and the input of the port buffer of ``out_sof``. One
antenna violation was left after two rounds of jumpers, and the stage
joined the spare diode ``spare_c21_antennanp_0``, 15.2 um from the
violating pin. The instance freeze check found 139,790 instances with the
release's masters, locations, orientations and status.

Proof and base layers
=====================

The patched netlist was proved equal to the changed RTL on 17,875 compared
points (142 outputs, 5,125 next states, 512 SRAM outputs among them), with
110 unused spare flops unmatched. The negative control swapped A1 and B1
of ``spare_c04_a21oi_1_0`` and the proof failed at
``flop:u_stream_output.sof_taken:NEXT``. The base-layer XOR against
release 1.7's GDS was empty on the 11 layer and datatype pairs with shapes,
with no unknown layer, and the comparison failed as it must on a copy with
``spare_c00_nand2_1_0`` moved by one site (``FAIL: base layers differ:
1/0 Activ, 5/0 GatPoly, 6/0 Cont, 14/0 pSD``).

Sign-off of the rehearsed layout
================================

``make eco-signoff`` ran signoff/clew_dms_eco.toml (the 120 MHz grade's
limits) in three groups, and the timing group again from
signoff/clew_dms_eco_133.toml (the 133 MHz grade's), each in its own
folder.

==========  ===================================================  ==============================================
run         checks                                               result
==========  ===================================================  ==============================================
layout      drc, lvs, antenna, routing, grid                     5 passed
timing      corners, parasitics, slack, clocks, electrical,      8 passed at 8.333 ns
            sdc, constrained, exceptions
timing_133  the same                                             8 passed at 7.5 ns
logic       equiv, rtl, structure, crossings, frozen,            6 passed, goals 9 of 10: the throughput goal
            placement, goals                                     needs the bench's figure, which this run
                                                                 does not make
==========  ===================================================  ==============================================

Sign-off's rtl check proved the patched netlist equal to the changed RTL
(142 of 142 outputs, 5,141 of 5,141 registers' next states, 5,137 of 5,137
clocks and resets, 2,272 of 2,272 macro inputs), and its frozen check found
0 changes of ports, base layers, placement, pins, pin order and outline,
with 0 cells added, removed, resized or moved and 58 nets rerouted. The
function checks, power and IR were not run on the rehearsal, as in run
r039, since the bench compares with the locked expected outputs of the
released behavior, which the change alters.

Setup and hold of sign-off in mode ``func`` are listed below beside
release 1.7 (run r043).

======  =========================  =========================  ==============  ==============
corner  setup, release, 120/133    setup, ECO, 120/133        hold, release   hold, ECO
======  =========================  =========================  ==============  ==============
slow    +0.997 / +0.164 ns         +0.975 / +0.142 ns         +0.158 ns       +0.158 ns
typ     +2.278 / +1.445 ns         +2.266 / +1.433 ns         +0.121 ns       +0.121 ns
fast    +3.000 / +2.167 ns         +2.993 / +2.160 ns         +0.084 ns       +0.084 ns
======  =========================  =========================  ==============  ==============

Setup at 7.5 ns fell by 0.022 ns and stays met; no violation is left.

The project's clock-tree check on the rehearsed layout gave the release's
figures at every corner and both periods (register skew 0.630, 0.364 and
0.240 ns) and failed at the slow corner on the same capture offset of
``u_green0`` (1.122 ns against 1.10 ns) as the release, which the ECO did
not touch. The spare-cell check listed 16 spares used in 6 clusters, 50
complete clusters and a reach of 322.4 um, which the target does not
require after an ECO.
