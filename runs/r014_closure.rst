.. ============================================================================
.. r014_closure.rst
.. Setup closed with the metal fill in the parasitics
.. ============================================================================

=====================================================================
r014: setup closed with the metal fill, and the own checks completed
=====================================================================

Run r012 left three items to the project's own checks: the metal fill was
in the GDS only and not in any timing, the power breakdown missed its
agreement with sign-off by 0.039 mW in one group, and the hand-off views
had been read back in a wrapper but not used in a chip-level flow. This
record measures the fill's effect on timing and repairs it in the ECO,
corrects the breakdown at its cause, adds a chip-level trial of the views,
and builds run r014 on the routed database of runs r012 and r013. All runs
use eight threads in every stage.

Metal fill
==========

The GDS stage fills Metal1 to TopMetal1 to the kit's density rules, with
0.45 to 0.5 um of clearance to the wires on Metal2 to Metal5. Sign-off
extracts the routed database, which holds no fill. The fill of r012's GDS
(607,610 boxes on the six metals, from 0.51 mm2 on Metal1 to 1.24 mm2 on
TopMetal1) was drawn into a copy of the final database as one grounded
special net and extracted with the kit's rules. The extractor has no
floating conductor, and grounded fill takes at least the capacitance that
floating fill adds, so the result bounds the fill's effect from above.
The net capacitance rose as listed below.

=====================================  ==============
figure                                 grounded fill
=====================================  ==============
total net capacitance                  +8.5%
median net (over 5 fF)                 +7.3%
one net in ten, at least               +19%
median net of over 50 fF (2,888 nets)  +6.5%
=====================================  ==============

The flow's timing of r012, with the fill's extraction at every corner and
the wires alone as sign-off times them, is listed below in ns (mode
``func``), together with a uniform rise of every wire's capacitance for
comparison.

===============================  ===========  ==========  ==========
parasitics                       setup, slow  setup, typ  hold, fast
===============================  ===========  ==========  ==========
wires alone (sign-off's)         +0.186       +1.930      +0.046
every wire +5%                   -0.048       +1.897      +0.048
every wire +10%                  -0.282       +1.864      +0.051
every wire +20%                  -0.743       +1.798      +0.056
grounded fill                    -0.122       +1.876      +0.054
===============================  ===========  ==========  ==========

Setup at the slow corner loses 0.047 ns for each percent of wire
capacitance, so the fill can take r012 below zero while sign-off passes it.
The worst path with the fill runs from ``u_config_regs.cfg[26]`` to
``u_line_buffer.sram_addr[17]`` across the west channel, through an
sg13g2_nand2_2 that drives 119 fF and an sg13g2_buf_1 that drives 79 fF.
Hold only gains from the fill at every corner. Shift mode keeps over 16 ns
of setup.

Fix
---

The ECO stage now writes the routed DEF, streams it through the GDS
stage's own fill script, reads the fill boxes back (flow/fill_boxes.py) and
extracts the routed database a second time with the fill drawn in as
ground (flow/extract.tcl with ``FILL_BOXES``). The slow corner, where setup
binds, takes that extraction, and the typical and fast corners the wires
alone. Setup is repaired there by in-place sizing with the specification's
margin of 0.05 ns, and hold on the wires alone as before (Clew-DMS
demosaic engine, section 5.5). The new own check ``fill-timing`` extracts
the final database with the final GDS's fill as ground and fails on
negative setup at the slow corner or negative hold at the fast corner
without the fill, in both modes. It failed on r012 (``func: setup -0.122 ns
(tns -0.341) at slow with the fill``) and fails on r014 with the fill's
capacitance read 25% heavier (``FAULT=heavy_fill``).

On r014's routed database the ECO found -0.122 ns (tns -0.311 ns) at the
slow corner with the fill, sized 5 cells up in five rounds and kept 11
others at their size, since the larger cell did not fit at the cell's
origin (among them ``place8109``, ``channel_data_west_1_28`` and
``_41355_`` on the worst path). Its last round ended at +0.060 ns before two
of its sizes were taken back. It then added 45 hold buffers, and the
incremental routing ended with 0 violations.

Power breakdown
===============

The breakdown's session found no activity on the 1,314 pins behind the
SRAM outputs (record r012_closure.rst). The kit's SRAM model times
``A_DOUT`` by a ``rising_edge`` arc from ``A_CLK``, and OpenSTA carries
activity across combinational arcs only, so these pins were never reached.
Read as combinational, the arc let the clock's own rate through to the read
data, and the totals rose to 91.3 mW, since the clock of the SDC gives its
rate to every pin that it reaches. The sign-off power session defines no
clock and reads an SRAM model whose read arc is combinational. With both
changes the breakdown's session took the recorded activity on every pin
(128,276 of 128,276) and agreed with sign-off in every group, as listed
below for run r014 (mW; the run r012 figures were the same).

=====  =================  =================  ================  ===============
load   total              clock tree         registers         logic
=====  =================  =================  ================  ===============
full   84.093 / 84.094    40.953 / 40.954    20.858 / 20.858   4.553 / 4.553
idle   8.662 / 8.663      7.359 / 7.360      1.295 / 1.295     0.005 / 0.005
paced  37.606 / 37.607    18.953 / 18.954    8.544 / 8.544     1.808 / 1.808
=====  =================  =================  ================  ===============

Each pair is the breakdown against sign-off. The script now writes the
SRAM model with the read arc combinational into its output folder, defines
no clock, takes the output load from the interface constraints, and fails
if any pin keeps an activity that the run did not record. It failed so on
the kit's model as it is (``FAULT=kit_sram_view``, 1,314 pins of origin
unknown). The breakdown is now one of the own checks of ``make signoff``.

Chip-level trial of the views
=============================

``make chip-trial`` places the LEF view as a hard macro, orientation N,
300 um inside a die of 2,785.92 by 2,163.54 um, with a chip register on
each of the 359 signal ports (197 driving, 158 capturing), in two scan-like
chains, one along each pin edge, since no vertical layer crosses the block.
It joins the block's TopMetal1 straps from a TopMetal2 grid by
``add_pdn_connect`` alone, builds the chip's clock by hand with a lead over
the block's ``clk`` pin set at the fast corner, routes Metal1 to TopMetal2
and times the ports on its extraction with the Liberty view, one corner a
session. On the views of r014 it found 0 routing violations, 359 of 359
block pins reached, all 57 straps joined at every crossing (560 and 609
TopVia2), no chip wire below TopMetal2 over the block, and the slack listed
below in ns.

======  ===========  ===========  =========  ==========
corner  setup, in    setup, out   hold, in   hold, out
======  ===========  ===========  =========  ==========
slow    3.543        5.329        0.439      0.076
typ     5.406        6.254        0.180      0.144
fast    6.411        6.797        0.023      0.157
======  ===========  ===========  =========  ==========

The input hold at the fast corner is that of ``rst_n``. The Liberty view
gives ``rst_n`` a hold arc of 1.33 ns at the fast corner (2.90 ns at slow),
although the block's constraints take hold from ``rst_n`` out, since its
release passes the reset synchronizer. The chip's buffers scale more from
slow to fast (about 2.45 times) than the block's tree (2.22 times), so one
chip tree cannot match the register mean at every corner, and the south
registers lead it by 0.43 ns at slow. The Metal2 pins lie off the router's
track grid (DRT-0419 on 309 of 359 pins), and all of them were reached
without violations. ``make chip-trial-fault`` fails on a LEF view with
``VDD`` renamed and on one without ``out_green1[7]``. The trial merges no
GDS, and runs no DRC, antenna, fill or IR drop check of its top, and it
times mode ``func`` only.

Runs
====

The steps were as follows.

1. r013: ``make signoff NUM_THREADS=8`` in a fresh clone at commit 75f0a97,
   with ``build/`` linked to an empty folder. Synthesis, floorplan,
   placement, scan, tree and global routing gave the same databases as
   r012 (global route compared byte for byte). It was stopped in detailed
   routing once the ECO had changed.
2. r014: ``make gds NUM_THREADS=8`` at commit 6501cc3, in a fresh clone
   with ``build/`` a copy of r012's build folder, so that every stage up to
   detailed routing was up to date by content; the ECO, final and GDS
   stages ran.
3. ``signoff run signoff/clew_dms.toml --record -j 8`` on r014's layout
   (29 passed, drc open on TM2.c alone), and the CSV committed (commit
   948f03b).
4. r013 continued with ``make gds NUM_THREADS=8`` at commit 6501cc3 from
   detailed routing. Its databases, DEF, netlist and SPEF (but for its date
   line) equal r014's, and strmcmp finds no difference between the GDS
   files.
5. ``make views``, ``make chip-trial``, ``make own-checks`` and
   ``make check-views`` on r014's build at commit 948f03b.
6. ``make signoff NUM_THREADS=8`` in r013's clone at commit 948f03b, every
   stage up to date: ``SIGNOFF OPEN clew_dms (not signed off): 30 passed;
   open: drc; not applicable: lock, rebuilt, levels``, the record check
   among the passes, then the views, the chip-level trial and the nine own
   checks, all passed, in 48 minutes.

Results
=======

The figures of r012 and r014 are listed below. Slack, clock-pin slew,
electrical figures and power are sign-off's, the lead and skew the
project's clock-tree check on sign-off's parasitics, and the fill figure
the new own check.

==================================  ==================  ==================
figure                              r012                r014
==================================  ==================  ==================
setup, slow corner                  +0.186 ns           +0.366 ns
setup, slow, grounded fill          -0.122 ns           +0.034 ns
hold, fast corner                   +0.046 ns           +0.046 ns
SRAM lead, slow (budget 0.40-0.60)  0.460 to 0.497 ns   0.459 to 0.497 ns
register skew, slow (budget 0.78)   0.732 ns            0.733 ns
clock-pin slew, typ (limit 150)     80.6 ps             80.6 ps
worst ``A_DOUT`` load (limit 64)    42.2 fF (slow)      42.2 fF (slow)
ECO cells                           45 added            45 added, 5 sized
placed cells                        38,976              38,977
standard-cell area                  717,528 um2         717,550 um2
power, full load                    84.094 mW           84.094 mW
idle / paced of full (cells)        13.0% / 44.2%       13.0% / 44.2%
IR drop, worst rail                 0.16%               0.16%
memory-test read (own check)        +0.154 ns           +0.154 ns
views against layout, slow          44 ps               44 ps
own checks of ``make signoff``      7 of 7              9 of 9
==================================  ==================  ==================

The worst setup path on the wires alone is now
``u_config_regs.cfg[26]`` to ``u_line_buffer.sram_addr[17]`` (+0.366 ns),
the path that binds with the fill. With the fill it meets setup by
+0.034 ns, below the ECO's margin of 0.05 ns, because the repair's last
two sizes did not fit and were taken back after its fifth and last round.
Hold is unchanged, and the ECO's antenna round put in two diodes. Report
excerpts are in r014_reports.rst and the layout picture in r014_final.png.

Run r015 tried up to ten setup rounds in the ECO (commit 82e8fb7, branch
eco-rounds) on the same routed database, since r014's fifth and last round
had still taken two sizes back. Its rounds six and seven sized two more
cells and ended at +0.053 ns with the fill on the ECO's own extraction, but
the own check read +0.036 ns on the final layout, 2 ps more than r014. The
ECO draws its fill on the routed layout before the hold buffers and the
rerouting, and the final fill and wires differ from it by about that much.
The change was not taken.

Not run
=======

No run with ``--release`` was made, since the TopMetal2 density row stays
open. The mutant proofs (``make mutant-proofs``) were not run again, since
the RTL is unchanged. The fill figure is a bound: no extraction with the
fill floating was available, so how much of the 0.33 ns between the two
figures the real fill takes is not known.
