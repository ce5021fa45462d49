.. ============================================================================
.. integration.rst
.. Clew-DMS as a hard macro in the chip
.. ============================================================================

=========================
Clew-DMS integration
=========================

Clew-DMS is delivered as one flat hard macro on IHP SG13G2, with its eight
SRAMs inside. It runs on one clock, ``clk``, at 120 MHz, with a scan shift
mode at 25 MHz on the same pin, and takes one 1.2 V supply. Each figure
below names the run that gave it. Run r037 built the released layout
(release 1.6), which keeps release 1.5's (run r032) up to the hold repair
and adds the spare cells of section 9, and the few figures that were not
measured again come from run r032 or r003. Release 1.9 (run r051) keeps
the outline, pins, views and budgets, and its figures are named where they
apply. It is signed off (section 10).

1. Outline and placement
========================

1.1 Outline
-----------

The block is a rectangle of 1.4:1 with its long side on the south edge. Its
dimensions are listed below, with the origin at the south-west corner.

=====================  ==================================================
item                   value
=====================  ==================================================
die                    2,185.92 by 1,564.92 um (3,420,790 um2)
core                   x = 10.08 to 2,175.84 um, y = 11.34 to 1,553.58 um
SRAMs                  two columns of four against the west and east core
                       edges, reaching the north core edge
=====================  ==================================================

1.2 Orientation
---------------

The block is drawn for placement in N, and the pin order of section 2 is
given for N. It may also be placed in FS, FN or S, which only mirror it. In FS
and S the pixel streams face north and the memory-test ports south, and in FN
and S each edge reads east to west, so the chip's routing to the pins must
follow. The block is never turned by 90 degrees, since its TopMetal1 straps
would then run parallel to the chip's TopMetal2 (section 3.2) and its SRAMs
would be turned, which the specification excludes (Clew-DMS demosaic engine,
section 7.2).

1.3 Layers over the block
-------------------------

The block uses Metal1 to Metal5 for its signals, Metal1 and Metal5 for its
power grid and TopMetal1 for its supply straps, which cover the whole core.
The chip may route over the block on TopMetal2 only, and places no wire, via
or fill on TopMetal1 or any layer below it inside the outline. The TopVia2
cuts that join the supply straps (section 3.2) are the only contact.

The block's GDS carries its own fill on Activ and on Metal1 to TopMetal1.
The kit's density rules judge a chip's layers after the chip's fill, so the
block's sign-off leaves them to the chip, and ``make density`` runs them on
the block's final GDS alone. On the released layout (run r032) every
density rule passed but TM2.c, as listed below, from the deck's report.

==========  ==================  ================
layer       inside the outline  kit's range
==========  ==================  ================
Activ       37.64%              35% to 55%
GatPoly     21.62%              at least 15%
Metal1      42.30%              35% to 60%
Metal2      38.94%              35% to 60%
Metal3      41.92%              35% to 60%
Metal4      50.25%              35% to 60%
Metal5      42.29%              35% to 60%
TopMetal1   42.03%              25% to 70%
TopMetal2   0.00%               25% to 70% (TM2.c, TM2.d)
==========  ==================  ================

TopMetal2 is empty inside the outline, which covers 3.42 mm2 of the chip.
The kit wants a global TopMetal2 density of 25% to 70% over the chip
(TM2.c, TM2.d), and the block adds nothing to it. For the chip to meet the
rule without leaning on the rest of its area, its TopMetal2 grid and fill
over the block must reach at least 25% inside the outline, and at most
70%. Its fill over the block stays on TopMetal2, as above.

2. Pins
=======

Signal pins lie on the south and north edges only, as 0.20 by 1.00 um
rectangles on Metal2 at the die edge. The east and west edges carry no pins.
The rows are summarized below. The position of every pin is listed in the
generated pin table (Clew-DMS pin order), and the order of the ports within
each row is given in the interface document (Clew-DMS interface,
section 1.5).

=====  ====  =========  ======================  ========================================
edge   pins  pitch, um  x of first to last, um  groups, west to east
=====  ====  =========  ======================  ========================================
south  144   4.80       809.76 to 1,592.16      raw stream (31 pins), clock, reset and
                                                test (36 pins), RGB stream (77 pins),
                                                48 um apart
north  215   2.40       834.72 to 1,348.32      memory test, one row over the spine
=====  ====  =========  ======================  ========================================

The south row carries ``clk`` at x = 1,006.56 um. Its load is 0.158, 0.145
and 0.133 pF at the slow, typical and fast corners (Liberty views of run
r032), made of the root buffer of the register tree, the head of a
latency-balancing chain and the heads of the four SRAM clock chains.

3. Supply
=========

3.1 Supply pins
---------------

The block has one supply, ``VDD`` at 1.2 V (1.08 to 1.32 V over the corners),
and ground ``VSS``. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD``
inside the block. The supply pins are vertical TopMetal1 straps over the full
core height, listed below.

=====  ======  ========  =====================  ==========================
net    straps  width     x of first strap, um   pitch, um
=====  ======  ========  =====================  ==========================
VSS    29      2.20 um   22.58 (left edge)      75.60
VDD    28      2.20 um   60.38 (left edge)      75.60
=====  ======  ========  =====================  ==========================

The straps of the two nets alternate, 37.80 um apart, from x = 22.58 to
2,141.58 um. They run from y = 10.71 um (``VSS``) or 11.12 um (``VDD``) to
1,553.80 um. Below them the block's grid joins every standard-cell rail and
the Metal5 straps that cross the SRAMs' supply pins.

3.2 Connection to the chip grid
-------------------------------

The chip's TopMetal2 grid runs east to west over the block and crosses every
strap. Each TopMetal2 strap of a net must be joined by TopVia2 to every
TopMetal1 strap of the same net that it crosses. The chip adds no straps of
its own inside the outline below TopMetal2. In an OpenROAD flow this is a
macro grid over the block instance with ``add_pdn_connect`` between
TopMetal1 and TopMetal2 only.

The block's drop was measured with an ideal supply along each whole strap.
The drop along a strap between two chip straps adds to it. With the full-load
current of about 55 mA shared by 28 straps, and TopMetal1 at 0.021 ohm per
square, chip straps of each net at most 200 um apart keep that addition
under 0.1 mV. This is an estimate from the sheet resistance and was not run.
A strap fed at one end only would drop about 14 mV (1.2%).

3.3 IR drop inside the block
----------------------------

The static drop inside the block, at the full-load activity of section 5 and
with the supply ideal at the TopMetal1 straps, is listed below (sign-off,
run r032).

=====  =========  ======
net    drop, mV   drop
=====  =========  ======
VDD    1.24       0.10%
VSS    1.51       0.13%
=====  =========  ======

The specification allows 3% on each rail. The drops of the chip grid up to
the straps and of the block add, so the chip's own share is its limit less
these figures.

4. Clock and port timing
========================

4.1 Clock and modes
-------------------

``clk`` is the only clock, and ``rst_n`` the only asynchronous input. The
block is signed off in the two modes listed below. Both set a setup
uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns.

=====  ===========================  =============  ===========  ==========
mode   clock                        ``test_mode``  ``scan_en``  use
=====  ===========================  =============  ===========  ==========
func   8.333 ns (120 MHz) or 7.5    0              0            operation
       ns (133 MHz), section 4.5
shift  40 ns (25 MHz)               1              1            scan shift
=====  ===========================  =============  ===========  ==========

``test_mode`` and ``scan_en`` are held by case analysis in each mode and have
no port budget. The capture cycles of a scan test (``test_mode`` at 1,
``scan_en`` at 0) are not a mode of their own and are not timed by any
check, nor is a change of ``scan_en`` between shift and capture.

4.2 Clock insertion
-------------------

The insertion delay of the block at each corner is listed below (run
r032). The sinks are the register clock pins and the SRAM clock pins,
measured from the ``clk`` pin with an ideal edge by the project's
clock-tree check. The register mean is the figure that the port budgets of
section 4.3 count from, which the Liberty views give as the clock tree path
of their clock pin. Sign-off counts the budgets from the same mean with the
sg13g2_buf_4 that the constraints assume as the chip's driver, which added
0.26 ns at the slow corner in run r032.

======  ==============  =============
corner  sinks, ns       register mean
======  ==============  =============
slow    2.58 to 3.52    3.15
typ     1.61 to 2.19    1.97
fast    1.08 to 1.46    1.32
======  ==============  =============

The chip's registers that face the block's ports must see the clock at the
block's mean arrival. The chip tree must therefore deliver the edge to the
block's ``clk`` pin earlier than to those registers by the mean arrival at
each corner, or budget the difference. The register mean moves by 1.84 ns
from the slow to the fast corner. With another driver it moves by the
difference in the driver's delay into 0.145 pF. The budget
that the block's tree is held to is given in the specification (Clew-DMS
demosaic engine, section 6.2).

4.3 Port budgets
----------------

Each port has a budget outside the block, counted from the mean arrival. For
an input it is the time that the chip may take from its clock edge to the
pin, and for an output the time from the pin to the chip register, with its
setup. The block takes the rest of the period less the setup uncertainty
(8.08 ns in func). The minimum is 0 ns everywhere. An input may change right
after the chip's clock edge. An output changes no earlier than that edge,
except while ``rst_n`` is asserted, when every output clears asynchronously
(section 4.4). The hold time of the chip register that captures an output
must be covered by the chip's own wire and logic. The budgets are listed
below, in ns.

================  =============================================  =====  =========  ===========
interface         ports                                          dir    func, max  shift, max
================  =============================================  =====  =========  ===========
raw stream        ``in_valid``, ``in_sof``, ``in_eol``,          in     3.3        3.3
                  ``in_eof``, ``in_cfg``, ``in_pixel0``,
                  ``in_pixel1``
raw stream        ``in_ready``, ``in_error``                     out    3.3        3.3
RGB stream        ``out_ready``                                  in     3.75       3.75
RGB stream        ``out_valid``, ``out_sof``, ``out_eol``,       out    3.75       3.75
                  ``out_eof``, ``out_red0`` to ``out_blue1``
memory test       ``bist_en``, ``bist_men``, ``bist_wen``,       in     4.2        4.2
                  ``bist_ren``, ``bist_addr``, ``bist_wdata``,
                  ``bist_bm``, ``bist_sel``
memory test       ``bist_rdata``                                 out    4.2        4.2
scan              ``scan_in``                                    in     3.33       16.0
scan              ``scan_out``                                   out    3.33       16.0
================  =============================================  =====  =========  ===========

Every input is timed as driven by an sg13g2_buf_4 and every output into
20 fF. In run r032 the port registers stood at most 0.38 ns from the mean
arrival at the slow corner, against the 0.5 ns that sign-off allows.

``rst_n`` has no port budget. Its assertion is held to the two bounds listed
below, half a period and one period of the grade, counted from ``rst_n`` at
the pin without clock latency. Its release has no removal check, since it
passes the reset synchronizer (section 4.4).

=================================================  ========  ========
bound on the assertion of ``rst_n``                120 MHz   133 MHz
=================================================  ========  ========
reaches every reset pin in ``func``, through the   4.17 ns   3.75 ns
reset synchronizer's asynchronous clear and the
reset tree
every output port is at its reset value            8.333 ns  7.5 ns
=================================================  ========  ========

Both bounds are timed in ``func`` at every corner by the project's own check
``reset-assertion``, since the sign-off command leaves the clear arcs of
registers untimed. In ``shift`` a test mux passes ``rst_n`` straight to the
reset pins, and sign-off times it there against half the shift period
(20 ns). On the layout of release 1.9 (run r051) the assertion reached the
last reset pin 3.325 ns and the last output (``scan_out[13]``) 5.032 ns
after ``rst_n`` at the slow corner.

The Liberty views still give ``rst_n`` a hold arc against ``clk`` (1.23 ns
at the fast corner and 2.99 ns at the slow one), since the model holds the
paths of both modes and keeps no exception. The block's constraints cut
hold from ``rst_n``, because in ``func`` its release passes the
synchronizer and in ``test_mode``, where the internal reset follows
``rst_n`` directly, the tester holds it high (section 7). The chip may cut
it in the same way.

4.4 Reset
---------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, which ends the internal reset on the second rising edge of
``clk`` after ``rst_n`` rises. It must stay low for at least 2 cycles of
``clk``, with the clock running, so that every clock gate and SRAM enable is
seen at 0 (Clew-DMS interface, section 5). In ``test_mode`` the internal
reset follows ``rst_n`` directly. What each port does in reset is listed
below.

==========================================  ==============================================
ports                                       in reset
==========================================  ==============================================
``in_ready``, ``out_valid``                 cleared asynchronously when ``rst_n`` is
                                            asserted, then 0 while the internal reset is
                                            active and for at least one cycle after it
                                            ends
``in_error``, RGB data and flags,           cleared asynchronously when ``rst_n`` is
``bist_rdata``, ``scan_out``                asserted, since every output comes from a
                                            register that reset clears
stream inputs, ``out_ready``                no transfer takes place
memory-test inputs                          memory test ends, and with ``bist_en`` held
                                            at 1 it starts again after the reset as if
                                            ``bist_en`` had risen in the first cycle
                                            after the internal reset ends
==========================================  ==============================================

Every output therefore changes at the point in the cycle where ``rst_n``
falls, plus the delay of the reset tree, and is at its reset value within
the bound of section 4.3. When the block is reset alone while its neighbors
run, ``out_valid`` can fall inside the sampling window of the color
pipeline's register, so that a pixel with some bits already cleared is taken
as valid. The front end and the memory test controller can likewise sample
``in_ready``, ``in_error`` and ``bist_rdata`` while they change. The chip
must therefore keep the neighbors from sampling the block's outputs from the
first ``clk`` edge after ``rst_n`` falls until the internal reset ends, for
example by resetting or holding them with the block.

Reset ends any frame and drain, empties the pipeline and the output FIFO
without delivering their beats, and sets the configuration registers to their
reset values. The SRAMs are not reset, and a reset during an access can
corrupt the addressed word, which no frame reads before writing it.

4.5 Speed grades
----------------

The block has two speed grades on the one layout: 120 MHz (8.333 ns) and
133 MHz (7.5 ns). The chip picks the grade by the period of the clock that
it drives into ``clk``, and nothing in the block or its pins changes with
it. The hand-off views are the same for both grades, with one functional
SDC for each (``clew_dms_func.sdc`` and ``clew_dms_func_133.sdc``). The
port budgets of section 4.3 stay in ns at both grades, except the scan
ports in ``func``, 40% of the period (3.0 ns at 133 MHz), and the bounds on
``rst_n``, which section 4.3 gives for each grade. The 133 MHz
grade carries 266 Mpixel/s, 1080p120 at about 94% of its rate.

The margins of each grade on the layout of release 1.9 (run r051) are
listed below, at the slow corner unless marked.

==========================================  ==============  ==============
margin                                      120 MHz         133 MHz
==========================================  ==============  ==============
setup, sign-off                             +1.248 ns       +0.415 ns
setup with the metal fill drawn in          +0.937 ns       +0.104 ns
memory-test read with the fill (estimate)   +1.146 ns       +0.313 ns
hold, fast corner                           +0.053 ns       +0.053 ns
assertion of ``rst_n`` to the reset pins    +0.842 ns       +0.425 ns
==========================================  ==============  ==============

The memory-test read takes its access time from ``A_BIST_CLK`` as equal
to the functional one, since the SRAM view gives none, so its figure is
an estimate. At 133 MHz the standard cells draw about 11% more power at
each load than at 120 MHz (section 5).

5. Power
========

Power is measured at three loads from the testbench's activity at the
typical corner (run r032), as listed below. The full load streams two pixels
every clock, the idle run keeps the clock running with no pixels, and the
paced run sends twelve lines at 1080p30. The measurement and its method are
described in the power report (Clew-DMS power).

=====  ========  ===========  =========  ================
load   cells mW  SRAMs mW     total mW   cells, of full
=====  ========  ===========  =========  ================
full   48.00     17.73        65.73      100%
idle   4.83      0.003        4.83       10.1%
paced  20.46     8.30         28.76      42.6%
=====  ========  ===========  =========  ================

The specification allows 15% idle and 45% paced, both counted on the
standard cells, and the standard cells of release 1.5 must draw at most
62.0 mW at full load, 5.5 mW at idle and 25.0 mW paced. The activity comes from a simulation without cell delays,
so glitch power is left out. At full load the block draws about 55 mA
from ``VDD``.

6. Memory test
==============

While ``bist_en`` is 1 every SRAM belongs to the chip's memory test
controller, the pipeline stops, and a frame in flight is aborted without
``in_error`` (Clew-DMS interface, section 6). ``bist_men`` enables each SRAM
by its number and ``bist_sel`` picks the SRAM whose data returns. The
numbers are listed below.

======  ========  ======  ========
number  SRAM      number  SRAM
======  ========  ======  ========
0       raw0      4       green0
1       raw1      5       green1
2       raw2      6       cdiff0
3       raw3      7       cdiff1
======  ========  ======  ========

Every request passes three register stages before it reaches the SRAM pins.
The SRAM forbids an access in the cycle before and the cycle after its
memory-test enable changes, which the block enforces by holding the enables
off at the ends. With ``bist_en`` first 1 in cycle ``n`` and first 0 again in
cycle ``f``, the permitted accesses and their timing are listed below.

================================================  ==============================
event                                             cycle
================================================  ==============================
first permitted access is applied                 ``n + 1``
last permitted access is applied                  ``f - 2``
a request applied in cycle ``m`` reaches the      ``m + 3``
SRAM pins
a read applied in cycle ``m`` returns on          ``m + 6``, from the SRAM that
``bist_rdata``                                    ``bist_sel`` named in cycle
                                                  ``m``
``in_ready`` falls                                the third cycle after
                                                  ``bist_en`` rises
``in_ready`` rises again                          no earlier than 5 cycles after
                                                  ``bist_en`` falls
================================================  ==============================

An access applied outside cycles ``n + 1`` to ``f - 2`` does not reach the
SRAMs. ``bist_rdata`` is 0 from cycle ``f + 5`` until ``bist_en`` rises
again. In between it is free, except in the cycles in which a read returns.
Several ``bist_men`` bits in one request make each enabled SRAM perform the
same access. After memory test the next frame starts with ``in_sof``.

7. Scan test
============

Every flop is a scan flop, stitched by placement into the 16 chains listed
below (run r003). The chains hold 5,123 flops, so a pattern loads in 321
shift cycles.

=====  =================  ==================  =====
chain  input              output              flops
=====  =================  ==================  =====
0      ``scan_in[0]``     ``scan_out[0]``     320
1      ``scan_in[1]``     ``scan_out[1]``     320
2      ``scan_in[2]``     ``scan_out[2]``     320
3      ``scan_in[3]``     ``scan_out[3]``     320
4      ``scan_in[4]``     ``scan_out[4]``     320
5      ``scan_in[5]``     ``scan_out[5]``     321
6      ``scan_in[6]``     ``scan_out[6]``     320
7      ``scan_in[7]``     ``scan_out[7]``     320
8      ``scan_in[8]``     ``scan_out[8]``     320
9      ``scan_in[9]``     ``scan_out[9]``     320
10     ``scan_in[10]``    ``scan_out[10]``    321
11     ``scan_in[11]``    ``scan_out[11]``    320
12     ``scan_in[12]``    ``scan_out[12]``    320
13     ``scan_in[13]``    ``scan_out[13]``    320
14     ``scan_in[14]``    ``scan_out[14]``    320
15     ``scan_in[15]``    ``scan_out[15]``    321
=====  =================  ==================  =====

Shift runs in the mode ``shift`` of section 4.1, at 40 ns on ``clk``. In
``test_mode`` every clock gate is open through its test input, the internal
reset follows ``rst_n``, which the tester holds high, and every SRAM is
disabled, so scan never touches the SRAMs. The SRAMs are covered by memory
test instead.

8. Chip-level trial
===================

``make chip-trial`` places the LEF view as a hard macro, orientation N, in
a die 300 um larger on each side, with a chip register on every signal
port, joins the block's straps from a TopMetal2 grid as section 3.2
describes, builds the chip's clock, routes on Metal1 to TopMetal2 and times
the ports with the Liberty view, one corner a session. Its results on the
views of run r032 (release 1.5) are listed below; on the views of run r037
(release 1.6) it gave +3.930 ns of setup (slow, ``out_ready``) and
+0.075 ns of hold (fast, ``rst_n``; +0.078 ns without it, at ``bist_en``),
with the same counts of pins, straps and violations.

=====================================  ==========================================
item                                   result
=====================================  ==========================================
routing violations                     0
block signal pins reached              359 of 359
supply straps joined                   28 of 28 ``VDD``, 29 of 29 ``VSS``, a
                                       TopVia2 at every crossing
chip wires below TopMetal2 over block  0
worst setup at the block pins          +4.039 ns (slow, ``out_ready``)
worst hold at the block pins           +0.029 ns (fast, ``rst_n``), +0.078 ns
                                       without ``rst_n`` (fast, ``bist_en``)
=====================================  ==========================================

The trial sets the chip clock's lead over the block's ``clk`` pin at the
fast corner. Its buffers scale more from slow to fast than the block's tree
does, so at the slow corner its registers stand from 0.24 ns before to
0.05 ns after the register mean, which the budgets of section 4.3 absorb. The pins lie off the
router's Metal2 track grid and were all reached without violations. The
trial merges no GDS, and runs no DRC, antenna, fill or IR drop check of its
top, and it times mode ``func`` only.

9. Fixes in metal
=================

From release 1.6 the macro carries 56 clusters of spare cells in its base
layers (Clew-DMS demosaic engine, section 11), so that a logic fix found
after the chip's base masks are made can be made in metal and vias alone.
Each cluster holds two scan flops, two MUX2, 17 logic gates, a strong
buffer, a delay cell and an antenna diode, and every register of the macro
has a complete cluster within 200 um.

The chip requests such a fix as a change of the macro's RTL, with the
registers and outputs whose behavior it changes. The block's metal-only ECO
stage (``make metal-eco``) maps the change onto free spares near the logic
that it touches and routes it on the released layout. It delivers a new GDS,
netlist, SPEF and Liberty views with the same outline, pins and LEF, and
records the equivalence proof against the changed RTL, the base-layer
comparison and the sign-off runs of the patched layout. A fix whose logic
reaches deep into the data path, or which needs more spares of one kind than
the clusters near it hold, cannot be made in metal and is reported as such.
A new register made on a spare flop is on no scan chain. The stage was
rehearsed on the release layout with a change of two registers and 13
gates in two units far apart (run r039): it used 15 spares, changed no
instance, left the base layers equal to the release's, and the patched
layout passed the ECO's sign-off configuration with +0.388 ns of setup at
the slow corner and +0.037 ns of hold at the fast one.

The layers that such a fix changes and those that it leaves as released are
listed below. TopMetal2 carries nothing of the block in either case.

==========================================  ==========================================
changed by a fix                            unchanged, checked by XOR against the release
==========================================  ==========================================
Metal1 to Metal5 and TopMetal1, with their  every layer below Metal1 (wells, Activ and
fill                                        its fill, GatPoly, implants, Cont), and the
                                            kit's markers and unrouted upper layers
Via1 to Via4 and TopVia1
==========================================  ==========================================

10. Open items
==============

Release 1.9 is signed off. The sign-off command ended SIGNOFF PASS at both
grades on the layout of run r051, with ``--record`` there and with
``--release`` in run r053, and every own check passed at both periods. The
global TopMetal2 density is the chip's to meet (section 1.3).

Setup is met by 1.248 ns at 120 MHz and by 0.415 ns at 133 MHz at the slow
corner, and hold by 0.053 ns at the fast corner (run r051). Sign-off's
parasitics leave out the metal fill. With the fill drawn in as ground,
which bounds its effect from above, setup at the slow corner is met by
0.937 and 0.104 ns (own check, run r051). A memory-test read is not timed by
sign-off, because the SRAM's timing view has no arc from ``A_BIST_CLK`` to
the read data. The project's own check times it with the functional access
time and finds 1.210 and 0.377 ns at the slow corner (run r051). The LEF
and Liberty views were read back in a wrapper, whose port slack agreed with
the flat layout within 48 ps at the slow corner and 13 ps at the fast one
on release 1.5 (run r033, not repeated since), and tried in the
chip-level trial of section 8 (run r051: setup +3.571 ns at 120 MHz and
+2.738 ns at 133 MHz, hold +0.067 ns).
