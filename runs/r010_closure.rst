.. ============================================================================
.. r010_closure.rst
.. The ECO's antenna round and setup sizing, and the closing run
.. ============================================================================

=====================================================================
r008d, r009 and r010: from the routed database of r008 to sign-off
=====================================================================

Record r008_closure.rst left run r008 stopped in the ECO's antenna round,
on the routed database of commit 921d0fe. This record carries it through
the ECO to a whole sign-off run. All runs here use eight threads in every
stage (``NUM_THREADS=8``).

r008d: the antenna round, and the first sign-off of the fixed tree
==================================================================

The ECO's antenna repair routes the diodes' nets globally on the same
usage as the incremental pass before it, so its guides were marked
congested and the detailed router refused them (DRT-0352). Antenna repair
now may end congested as well (commit af02d19). make was run again in the
clone of r008 at that commit: every stage up to the routed database was up
to date, and the ECO ran from the routed database. Its first detailed route
ended with 0 violations; the antenna check found 2 nets, repair put in
9 diodes, and the second detailed route ended with 0 violations and no
antenna left.

The sign-off run on that layout (26 checks passed) confirmed both fixes of
the tree stage. The clocks check found the worst register clock-pin slew at
78.6 ps at the typical corner (150 allowed; 155.8 ps on r005) and the
electrical check no pin over its limit, the worst ``A_DOUT`` load 35.7 fF at
the typical corner; both failed only on their pending rows, under which
nothing failed any more, and the rows were removed (commit 22476d6).

It failed on setup: -0.117 ns at the slow corner in ``func`` on one endpoint,
``u_config_regs.cfg[26]`` to ``u_line_buffer.sram_addr[17]``. The path runs
through single-strength gates that drive long wires: ``_41354_``
(sg13g2_nand2_1, 64 fF, 0.67 ns), ``_41355_`` (sg13g2_nand2_1, 41 fF,
0.54 ns) and ``place8109`` (sg13g2_buf_1, 68 fF, 0.45 ns). The ECO's own
extraction read the same -0.117 ns before and after its hold repair, which
repairs no setup. The record check failed too, since runs/signoff.csv then
held r005's figures. The views of this run were stopped after the LEF, and
its own checks were not run, since the layout was not a candidate.

r009: setup sized in the ECO, and the frozen check
==================================================

The ECO now repairs setup at the slow corner before hold, with a margin of
0.05 ns, by sizing and pin swaps alone (commit 21597d4): they create no net,
so every extracted wire stays valid. Run on a copy of r008's routed
database, it sized two cells (``_40846_`` and ``_41354_``, sg13g2_nand2_1 to
sg13g2_nand2_2) and reached +0.047 ns on its extraction. Sign-off (run with
``--record``) read +0.0469 ns and passed 28 checks, but failed frozen: the
two larger cells did not fit at their origins and were legalized 13 and
19 um away, and the frozen check holds every cell of the routed layout to
its place.

r010: in-place sizing, and the closing run
==========================================

The ECO now sizes a cell only where the larger cell fits at its origin,
inside its row and over no other cell (commit d7d4dff). A resize that does
not fit is taken back and the cell is kept from the next round, for up to
five rounds. On this layout the first four rounds took back eight resizes
(among them the two of r009); the fifth sized three cells in place, and
pin swaps on two cells stayed, for +0.084 ns on the resizer's estimate.

r010 was built from an empty folder in a fresh clone:

1. ``make gds NUM_THREADS=8`` at commit 22476d6 through the routed
   database. Its synthesized netlist, tree database and routed database are
   byte for byte those of r008 (md5), and its global-route figures the same.
   The make was stopped as the ECO started, since the ECO had changed.
2. ``make signoff NUM_THREADS=8`` at commit 7e98942, stopped as the
   sign-off command started: it ran the ECO, the final stage and the GDS.
3. ``signoff run signoff/clew_dms.toml --record -j 8``, which judged the
   layout (29 passed, drc open on TopMetal2 density alone) and wrote
   runs/signoff.csv (commit bd83d6e).
4. ``make signoff NUM_THREADS=8`` at commit bd83d6e: every stage up to
   date, the whole sign-off, the views and the own checks.

The ECO's summary, on its own extraction (nominal rules, capacitance x1.12
at slow and x0.88 at fast, as sign-off scales it)::

    before  slow  setup -0.117 tns -0.117 hold -0.074 tns -0.176
    before  typ   setup 1.918 tns 0.000 hold -0.003 tns -0.007
    before  fast  setup 2.798 tns 0.000 hold -0.014 tns -0.052
    after   slow  setup 0.094 tns 0.000 hold 0.089 tns 0.000
    after   typ   setup 1.918 tns 0.000 hold 0.099 tns 0.000
    after   fast  setup 2.798 tns 0.000 hold 0.032 tns 0.000
    after   electrical slew 0 capacitance 0
    cells   changed 38, nets rerouted 78

Sign-off of r010
----------------

The last step ended ``SIGNOFF OPEN clew_dms (not signed off): 30 passed;
open: drc; not applicable: lock, rebuilt, levels``. The one open item is the
TopMetal2 global density (TM2.c, 0% against 25%), which stands in
signoff/pending because the block leaves TopMetal2 to the chip; the limit
cannot be met by the block as the requirements give TopMetal2 to the chip.
``lock`` had nothing to compare in the clone, and the ``signoff lock``
command passes in the working copy. Figures of the sign-off report:

===================================  =====================================
figure                               r010 (r005 for comparison)
===================================  =====================================
setup, slow, ``func``                +0.094 ns (+0.433)
hold, fast, ``func`` and ``shift``   +0.032 ns (+0.028)
hold, slow, ``func``                 +0.089 ns
worst register clock-pin slew, typ   78.6 ps of 150 (155.8, open)
worst ``A_DOUT`` load, typ / fast    35.7 / 32.0 fF of 64 (65.4 at slow,
                                     open)
worst slew, slow                     0.541 ns of 0.595 (``u_raw0`` A_DIN[49])
worst capacitance, slow              290.1 fF of 300
port-register offset, slow           0.324 ns of 0.5
static IR drop                       0.160% (1.92 mV on VSS)
power, full load, typical            84.167 mW (84.024)
placed cells                         38,924 (38,847)
standard-cell area                   717,494 um2, 57.4% utilization
wire length                          3,270,760 um, 280,197 vias
ECO, frozen check                    35 cells added, 3 resized, 0 moved,
                                     206 nets rerouted
DRC                                  main, extra and density rules clean
                                     but TM2.c; LVS, routing, antenna clean
===================================  =====================================

The slow-corner setup path is now the ECO's endpoint family
``u_line_buffer.sram_addr[15]``/``[17]``, and the margin of +0.094 ns is
what the in-place sizing reached (the ECO aims at 0.05 ns). It cost the
r005 margin of 0.433 ns: the leaf split and the read-data buffers of the
tree stage changed the placement around the west channels, and the
routed layout of r008 read -0.117 ns there before the ECO.

Own checks of r010
------------------

``make own-checks`` (in the last step) passed 6 of 7:

- scan shift through 16 chains of at most 321 registers;
- no control output unknown after reset, with short frames;
- utilization 57.4%, 95.2% of 5,123 flops behind clock gates;
- every judged frame within four line times plus 32 clocks, 12 runs;
- power: idle/full 13.1%, paced/full 44.2% (limits 15% and 45%), full load
  66.438 mW of standard cells (84.167 mW with the SRAMs; idle 8.681 mW,
  paced 37.645 mW in all);
- memory-test read setup +0.133 ns at the slow corner on 512 endpoints;
- **failed**: the clock-tree check at the slow corner. ``A_CLK`` of
  ``u_raw2`` and ``u_raw3`` leads the register mean by 0.367 and 0.368 ns,
  below the budget of 0.40 to 0.60 ns of the specification, section 6.2.
  The other figures are within budget at every corner.

The clock-tree figures (``scripts/clock_tree.tcl``, ns; worst clock-pin
slews in ps of registers, gates and SRAM clock pins)::

    corner  register skew  SRAM lead       sinks           register mean  worst slew
    slow    0.713 (0.78)   0.367 to 0.443  2.608 to 3.351  3.051          109, 92, 47
    typ     0.456 (0.51)   0.279 to 0.337  1.640 to 2.169  1.976          79, 61, 29
    fast    0.362 (0.39)   0.204 to 0.248  1.127 to 1.542  1.375          61, 44, 20

Cause of the lead miss, read on the final database with the sign-off
parasitics of the slow corner: the tree stage left the same delay heads as
on r005 (its estimated leads were 0.515 to 0.549 ns on both runs), and the
register mean is the same (3.051 ns), but the ``A_CLK`` arrival of the
west upper channel grew from 2.626 to 2.683 ns. The trunk of sg13g2_buf_16
repeaters stands where it stood on r005; 0.010 ns of the difference comes
from the delay head and 0.055 ns from three segments up the spine
(``sram_clock_west_upper_1`` to ``_4``, 0.009, 0.013 and 0.033 ns more than
on r005), less 0.008 ns on the other segments, so it lies in the routed wires of that trunk, which the changed
placement and routing around the spine gave other shapes. The tree
stage aims at 0.50 ns on placement estimates, and the routed leads have
come out 0.07 to 0.15 ns lower (r005, r010). Sign-off timing of the SRAM
paths is met (above), and the budget's read margin
``0.88 + L - S - 0.10 I`` is still +0.20 ns with the measured ``L``, ``S``
and ``I``; the miss stands as listed. The fix under way aims the tree
stage's lead at 0.60 ns (section "Left open").

Views of r010
-------------

``make views`` (in the last step) wrote the LEF, the three Liberty views
(one openroad session a corner), the SDC of each mode and the pin order
from this layout, and ``make check-views NUM_THREADS=4`` afterwards timed
the port groups of each mode at the slow and fast corners from the views in
a wrapper against the flat layout::

    PASS: port-group slacks of the views within 0.060 ns of the layout and
    0.015 ns of it without clock driver, hand-off SDC within 0.010 ns
    (func/slow shift/slow func/fast shift/fast)

    Largest difference of the views, in ns
    corner mode         flat   undriven
    slow   func        0.041      0.007
    slow   shift       0.041      0.007
    fast   func        0.013      0.003
    fast   shift       0.013      0.003

The views were not tried in a chip-level flow.

Left open
---------

- TM2.c, as above.
- The own clock-tree check's SRAM lead at the slow corner, as above. Run
  r011 (branch closure-r011, commit eb76b52, not part of this layout)
  rebuilt from the tree stage of r010's build with the lead aimed at
  0.60 ns, through the GDS at eight threads. On the flow's own extraction
  (not sign-off's), the clock-tree check read leads of 0.493 to 0.540 ns at
  slow (in budget), 0.355 to 0.394 ns at typ (0.39 allowed: ``u_raw0`` and
  ``u_raw1`` 4 ps over) and 0.256 to 0.287 ns at fast (in budget), and the
  ECO ended at -0.025 ns setup at the slow corner (-0.057 before it, with
  the in-place sizing unable to close it). It is not a candidate; an aim
  between 0.50 and 0.60 ns, and setup margin at the ECO, are what it
  shows is needed. Sign-off was not run on it.
- The setup margin at the slow corner is +0.094 ns, against +0.433 ns on
  r005.
