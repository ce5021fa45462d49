.. ============================================================================
.. r008_closure.rst
.. Clock-pin slew and SRAM read-data load fixed at the tree stage
.. ============================================================================

=====================================================================
r007 and r008: the last two electrical misses of r005
=====================================================================

Run r005 left two sign-off misses besides the TopMetal2 density rule
(record r005_closure.rst): clock-pin slew of 155.8 ps against 150 at the
typical corner on four register clock pins, and two SRAM read-data pins
at 65.4 and 65.1 fF against 64 at the slow corner. Both were fixed at the
tree stage (flow/cts.tcl, commit d59a8f6). Runs r007 and r008 are
`make signoff NUM_THREADS=8` in fresh clones with build linked to an empty
folder (eight threads in detailed routing and the ECO too).

Causes
======

Clock-pin slew. The four pins hang on one leaf buffer of the ungated
register tree, clkbuf_4_2_0_clk_regs, which the tree builder gave six
registers at both ends of the spine: four memory-test registers at
y = 1,262 to 1,380 um and two configuration registers at y = 174 to 181 um,
with the buffer at y = 669 um. Read on r005's tree database, three leaf
buffers of that tree had registers spread over 870 to 1,250 um (net span,
x plus y), against at most 60 um of cluster diameter asked of the builder.

Read-data load. The capture registers of the SRAM outputs lie toward the
spine, up to 240 um from the ``A_DOUT`` pins; 113 read-data nets had a load
over 120 um away. On the r005 sign-off extraction (slow, capacitance x1.12)
17 of the 512 read-data nets loaded their pins with over 50 fF and the two
worst with 62.8 and 62.4 fF of wire, which with the register pin made
65.4 and 65.1 fF. Global-route repair had judged them below its 51 fF aim.

Fixes
=====

- A leaf buffer whose registers fall into groups more than 300 um apart
  (single linkage, x plus y) keeps its largest group and drives it from the
  group's middle; each other group gets a copy of the buffer at its middle,
  driven from the same input net. At 150 um the rule would have split 57
  leaves of the gated trees too; at 300 um it splits the three spread
  leaves of the ungated tree and two others (5 copies on r008).
- An ``A_DOUT`` pin with a load over 150 um away gets an sg13g2_buf_4 just
  outside the rows cut around its SRAM, on the pin side, which drives the
  wire (92 buffers on r008, largest legalization move 8.5 um).

At the tree stage on the same scan database, slow-corner setup after repair
went from -0.034 ns (r005) to +0.083 ns, hold and register arrivals
unchanged (mean 3.573 ns, spread 0.795 ns).

r007: stopped at the global-route gate
======================================

The clean run of commit d59a8f6 stopped where global_route.tcl holds a
layout to setup -0.10 and hold -0.10 ns before detailed routing::

    after repair, slow: setup -0.250 tns -0.549 hold -0.196 tns -0.388
    after repair, typ: setup 1.862 tns 0.000 hold -0.083 tns -0.174
    after repair, fast: setup 2.764 tns 0.000 hold -0.088 tns -0.160
    Error: global_route.tcl, 227 global route: setup -0.250 ns or hold -0.196 ns below -0.10 / -0.10 ns

The setup path is the family that signed off at +0.433 ns in r005 after
reading +0.002 ns at this stage: ``u_stream_input.read_pointer[0]`` to the
line buffer's SRAM input registers in the west upper channel, through six
placement buffers over about 1 mm, launched 0.83 ns later than it is
captured. Neither fix lies on it. The hold misses are SRAM-input holds at the
slow corner (``u_line_buffer.sram_addr[12]`` to ``u_raw1``, -0.14 ns) and
scan-data holds at the fast corner, which the ECO repairs on extracted
wires.

Attempt r007x, run on r007's global-route database by a script outside the
flow: one more setup and hold repair after the antenna step, then the
incremental route. Repair reached +0.059 ns setup and +0.030 ns hold on
estimates; once its cells were legalized (largest move 72 um) and rerouted,
setup read -0.364 ns on one endpoint. It was not taken into the flow.

The gate was set to setup -0.40 and hold -0.25 ns (commit 921d0fe), with the
r005 gap between this stage and sign-off as its reason, and the stage now
writes the worst setup and hold paths at the slow corner.

r008: stopped in the ECO, restarted at the ECO
==============================================

r008 is the clean run of commit 921d0fe. Global routing gave the same
figures as r007 (0 overflow). Detailed routing ended with 0 violations.
The ECO's hold repair added or resized 35 cells and reached +0.035 ns on
extracted wires (RSZ-0064 for the last endpoints), and then its incremental
global route stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.
    Error: eco.tcl, 116 GRT-0116

The incremental pass now may end congested (commit 98f05c8), since only
the nets of the changed cells are routed again and the detailed router and
sign-off judge them. make was then run again in the same clone at that
commit, and every stage up to the routed database was up to date, so the
ECO, the final stage, the GDS, sign-off, views and own checks ran from the
routed database of 921d0fe.

On the routed database of r008, before the ECO, the flow's extraction
(nominal rules, capacitance x1.12 for the slow corner) gives at most
36.8 fF of wire on a read-data net (``u_raw0`` ``A_DOUT[55]``), against
62.8 fF on r005, and none over 50 fF. The read-data buffers' own nets carry
up to 76.7 fF of wire, which an sg13g2_buf_4 drives within its limits.

The ECO then ran again from the routed database. Its hold repair gave the
same 35 changed cells, the incremental route ended congested as now
allowed, and the first detailed route of the changed nets ended with 0
violations. The antenna check then found 2 nets over the ratio, and the
detailed route after repair_antennas stopped on the guides that the
congested pass had left::

    [INFO ANT-0002] Found 2 net violations.
    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 145 DRT-0352

Outcome
=======

Neither r007 nor r008 reached sign-off, so no sign-off figure of this
record replaces r005's, and the three misses of r005 stay open with r005's
figures. The tree-stage fixes did what they were for as far as they were
measured: the flow's extraction of r008's routed database shows no
read-data net over 50 fF, and the split leaves carry their registers
within 300 um (the clock-pin slew itself was not measured on r008, since
the sign-off command never ran on it).

The flow and the specification on the main line were set back to their
r005 state, so that make builds the release layout r005 again. The four
flow commits of these runs (d59a8f6, 921d0fe, 98f05c8, 3333dca) stay on
the branch closure-r008. Before they can land, the ECO needs an antenna
round that does not take the congested guides: for example the antenna
repair before the incremental route of the changed nets, or a second
incremental pass that ends clean after the diodes are placed.

Record r010_closure.rst carries these commits on: the ECO's antenna round
that may end congested (run r008d), setup sizing in the ECO (r009) and the
release layout r010, after which the branch was merged into the main line.
