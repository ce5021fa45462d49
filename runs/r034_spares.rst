.. ============================================================================
.. r034_spares.rst
.. Spare cells: where they go in the flow
.. ============================================================================

======================================================
r034 to r036: spare cells, where they enter the flow
======================================================

Release 1.6 adds 56 clusters of spare cells (Clew-DMS demosaic engine,
section 11). Run r034 placed them ahead of the logic and built the layout to
GDS, which missed the register-skew and SRAM-lead budgets. Run r035 placed
them after the clock tree, and its hold ECO could not be routed. Run r036
places them in the ECO stage after the hold repair, on the routed layout of
release 1.5, and is the layout of release 1.6.

r034: spares at placement
=========================

The clusters were fixed on their grid before global placement, each drawn
as three rows of about 42 um, with the channel keep-out opened under the
channel clusters. Every run below is at eight threads, and placement at
four threads gave the same database byte for byte.

=================================  ===============  ====================
figure                             release 1.5      r034
                                   (r032)
=================================  ===============  ====================
placement, setup at slow           +0.176 ns        +0.461 ns
placement, utilization             53.6%            54.3%
tree stage, register spread        0.518 ns         0.831 ns
(flow's own estimate)
global route, setup after repair   +0.058 ns        -0.045 ns
ECO, setup at slow (flow)          +0.311 ns        +0.354 ns
ECO, hold at fast (flow)           +0.073 ns        +0.087 ns
=================================  ===============  ====================

The project's clock-tree check on r034's final database, with the flow's
extracted parasitics of each corner, failed at the slow and typical
corners.

=======  ==================  ==================  ==============  ===================
corner   register skew       budget              SRAM lead       lead window
=======  ==================  ==================  ==============  ===================
slow     0.892 ns            0.78 ns             0.590-0.638 ns  0.40-0.60 ns
typ      0.541 ns            0.51 ns             0.385-0.406 ns  0.26-0.39 ns
fast     0.335 ns            0.39 ns             0.254-0.262 ns  0.20-0.30 ns
=======  ==================  ==================  ==============  ===================

Sign-off's structure, equivalence, crossing, frozen, placement, electrical
and constrained checks passed on r034's layout with the spares in it, with
no entry in an allow list.

Cause
=====

The latest registers were the east channel's SRAM write-data registers of
the plane buffer, 0.6 ns after the register mean. The tree builder moves
each clock gate toward its sinks, and it moved ``u_plane_buffer.u_gate_0``
to (1633, 813) um, into the east lower channel, where release 1.5 had it at
(1273, 862) um in the spine. Its gated clock reached the channel and the
spine but only one part of the east column, so the flow did not split it
at the channel mouth, and the builder grew a subtree of seven levels along
the channel. The placements of the two runs differ little (the plane
buffer's register centroid moved by 1 um), so the gate's move is a
discontinuous response of the tree builder to a small change of placement.

Trials at the tree stage
========================

Each trial below rebuilt the tree on r034's scan database, or placed again
where the spare grid changed, and was judged by the project's clock-tree
check at the slow corner on placement estimates, by which release 1.5's
tree gives 0.492 ns and r034's 0.789 ns.

=========================================================  ===========  ==========================
trial                                                      register     note
                                                           skew
=========================================================  ===========  ==========================
clock gates locked through the tree builder                0.707 ns     mean insertion up by
                                                                        0.87 ns, 41 gates needed a
                                                                        drive buffer
every clock net that enters a channel split at its mouth   0.709 ns     latest registers moved to
                                                                        raw1's read data and the
                                                                        vertical pass
late-branch step run to convergence (32 rounds)            0.789 ns     one more chain shortened
no channel clusters                                        0.625 ns     misses the reach target in
                                                                        the channels
no central-column clusters in front of the channel mouths  0.654 ns     a starved leaf slewed at
                                                                        357 ps
=========================================================  ===========  ==========================

No trial came near release 1.5's tree, and each one moved the late
registers elsewhere. The spares were therefore taken out of placement and
the tree builder's reach.

r035: spares after the tree
===========================

The global-route stage started by drawing the clusters on the database of
the clock tree, locking every other cell and legalizing the spares into the
free sites nearest their places, within 55.0 um of them. Placement, scan and
the tree were those of release 1.5 (r032's databases, taken by their content
hashes), and the register clock arrivals on placement estimates equalled
release 1.5's (0.492 ns at the slow corner).

=================================  ===============  ====================
figure                             release 1.5      r035
                                   (r032)
=================================  ===============  ====================
global route, setup after repair   +0.058 ns        +0.175 ns
global route, hold after repair    -0.025 ns        -0.047 ns
                                   (TNS -0.031)     (TNS -0.309)
ECO hold buffers                   35               297
=================================  ===============  ====================

The spares took free sites that the repair buffers of global routing had
used, and the hold ECO then needed 297 buffers. Its detailed routing
stopped three times with ``[ERROR DRT-1231] Pin
u_cdiff1.u_macro/A_BIST_BM[49] does not have access point``: once as it
was, once with the nets of the SRAM pins within 2.5 um of every rerouted
SRAM pin routed again, and once with a window of 10 um. A retry inside the
session after the stop routed every net again and stood at 1,312 shorts and
spacing faults from its fifth to its 64th iteration, and was stopped.

r036: spares after the hold repair
==================================

The ECO stage now draws and legalizes the clusters after its hold repair,
on r032's routed database, and routes their tie nets with the repaired
nets. Every stage before the ECO is release 1.5's, taken by its content
hash. The hold repair inserted the same 35 buffers as release 1.5, and the
detailed routing ended with 0 violations.

===================================  ===============  ====================
figure                               release 1.5      r036
                                     (r032)
===================================  ===============  ====================
ECO hold buffers                     35               35
ECO, setup at slow (flow)            +0.311 ns        +0.318 ns
ECO, hold at fast (flow)             +0.073 ns        +0.072 ns
antenna diodes of the ECO            5                16, in three rounds
register skew, slow / typ / fast     0.683 / 0.407 /  0.681 / 0.404 /
(own check, flow's extraction)       0.269 ns         0.268 ns
SRAM lead, slow                      0.525-0.569 ns   0.529-0.573 ns
spares legalized within              n/a              55.0 um of their
                                                      places
===================================  ===============  ====================

The first sign-off run on r036 ended ``SIGNOFF FAIL clew_dms (not signed
off): 30 passed; failed: antenna`` with ``sram_bist_bm[3] on Metal4 at
channel_data_west_2_330/A (ratio 206.35, at most 200.00)``: the ECO's two
rounds of antenna repair had left that net, which the flow's own check also
listed in eco_antennas.txt. The repair now runs until the check is clean,
four rounds at most, and a third round with one diode cleared it. Sign-off
on the final layout then passed antenna, placement, grid, routing, power,
IR drop, slack, clocks, electrical, constrained, exceptions, sdc, corners,
parasitics, size, equivalence, structure and frozen (18 checks, with the
record's figures written to runs/signoff.csv, and the goals left without
the bench's figures). DRC and LVS had passed in the first run and were not
run again on r036.
