.. ============================================================================
.. release.rst
.. Releases 1.9, 1.8, 1.7, 1.6, 1.5 and 1.4 of the Clew-DMS macro
.. ============================================================================

=========================
Clew-DMS release 1.9
=========================

Release 1.9 is the hard macro built from the RTL of commit 09aaac4, frozen
there, by the flow of commit af2cf1b, with its records at commit 872e26c.
It keeps the two speed grades of release 1.8, 120 MHz (8.333 ns) and
133 MHz (7.5 ns), and its outline, pins, pin order, power grid and spare
cells. It is signed off: the sign-off command ended SIGNOFF PASS in both
configurations, with and without ``--release``, and every own check passed
at both grades. Release 1.8 (section 6) stays buildable from its commit
7250fd2, with its records at commit a8a2c02.

1. Changes from release 1.8
===========================

The RTL changes in one expression, and the rest are the testbench, the flow
and the documents.

======================================  ==================================================  ==============================
change                                  reason                                              reference
======================================  ==================================================  ==============================
the room check of ``stream_input``      ``in_ready`` fell one cycle inside a frame that     interface, section 3.3
counts only the beat accepted in a      followed an abort at once when beats of the
cycle with an abort or the start of     aborted frame waited in the input queue
memory test
testbench part ``abort_backpressure``   each kind of abort with ``out_ready`` low just      verification, section 2
in run ``malformed``; fault ``s7``      before it, then a frame at full rate; it failed
                                        before the mend
a frame behind an aborted frame has     the output check could take such a frame's beats    verification, section 1
another image, and the testbench fails  for the aborted frame's cut run, which failed run
a sequence that breaks this             ``malformed`` at three refinement passes
late-branch loop of the tree stage      eight rounds left the stage-0 registers of          specification, section 5.4
runs until no chain changes             ``u_vertical_pass`` 0.45 ns after the mean
ECO stage balances the clock tree on    the register skew and two ``A_CLK`` leads of        specification, section 5.5
the routed wires                        release 1.8 missed their budgets after routing
======================================  ==================================================  ==============================

2. Sign-off verdict
===================

Run r051 laid out the frozen RTL with the flow of commit af2cf1b, followed
by the sign-off of both configurations with ``--record``, the views, the
chip-level trial and the own checks at both periods. Run r052 rebuilt the
same layout byte for byte with ``make gds NUM_THREADS=8`` from an empty
build folder in a fresh clone of commit af2cf1b. Run r053 is ``--release`` of both
configurations on r051's layout, at the records commit 872e26c, and
``make density``. The command's last lines in r053 were:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

Both caught 30 of 30 general and 19 of 20 control mutants, 108 the
survivor that ``make mutant-proofs`` proves equivalent. A release of over
10,000 cells leaves out the kit's extra DRC rules; r051's runs ran them,
and they passed. Every own check passed, 12 of 12 at 8.333 ns and 8 of 8 at
7.5 ns.

``make density NUM_THREADS=2`` on the same GDS ended ``SIGNOFF PARTIAL
clew_dms_density (not signed off): 0 passed; open: drc`` with exit status 0,
every density rule passing but TM2.c, the global TopMetal2 density, which
the chip meets (section 9.5). The global densities were Activ 37.58%,
GatPoly 21.53%, Metal1 42.32%, Metal2 39.05%, Metal3 41.58%, Metal4 50.27%,
Metal5 42.21%, TopMetal1 42.03% and TopMetal2 0.00%.

3. Figures
==========

The main figures of release 1.9 (run r051) are listed below beside those of
release 1.8 at 133 MHz (run r048). The own checks are marked.

=================================  ===================  ==================  ==================  ==================
figure                             limit                1.8 at 133 MHz      1.9 at 120 MHz      1.9 at 133 MHz
=================================  ===================  ==================  ==================  ==================
setup, slow corner                 met                  +0.434 ns           +1.248 ns           +0.415 ns
setup, slow, fill as ground (own)  at least +0.05 ns    +0.065 ns           +0.937 ns           +0.104 ns
memory-test read, fill (own,       at least +0.05 ns    +0.485 ns           +1.146 ns           +0.313 ns
estimate)
hold, fast corner                  met                  +0.083 ns           +0.053 ns           +0.053 ns
register skew, slow / typ / fast   0.78 / 0.51 / 0.39   0.878 / 0.504 /     0.587 / 0.339 /     the same
(own, capture registers apart)                          0.285 ns, missed    0.233 ns
SRAM lead, slow / typ / fast       0.40 to 0.60 /       0.515 to 0.652 /    0.477 to 0.566 /    the same
(own)                              0.26 to 0.39 /       0.349 to 0.424 /    0.315 to 0.372 /
                                   0.20 to 0.30 ns      0.236 to 0.275 ns,  0.206 to 0.252 ns
                                                        missed
capture offset, slow (own)         -0.30 (120) or 0.70  0.951 to 1.038 ns   0.881 to 1.083 ns   the same
                                   (133) to 1.10 ns
latest sink, slow (own)            5.00 (120), 4.60     4.351 ns            4.193 ns            4.193 ns
                                   (133) ns
reset assertion to the reset pins  half a period        +0.534 ns           +0.842 ns           +0.425 ns
(own, slow)
clock-pin slew, typ                150 ps               146.1 ps            76.1 ps             76.1 ps
port-register skew                 0.5 ns               0.387 ns            0.251 ns            0.251 ns
IR drop, worst rail                3%                   0.19% (2.28 mV)     0.12% (1.47 mV)     0.14% (1.64 mV)
power, full / idle / paced (own)   62.0 / 5.5 or 6.0 /  54.175 / 5.540 /    48.219 / 5.101 /    53.580 / 5.668 /
                                   25.0 or 27.5 mW      23.132 mW           20.718 mW           23.020 mW
placed cells                       62,000 at most       40,781              40,549              40,549
standard-cell area, utilization                         697,112 um2, 56.8%  694,529 um2, 56.7%  the same
chip trial, setup / hold                                +3.018 / +0.062 ns  +3.571 / +0.067 ns  +2.738 / +0.067 ns
=================================  ===================  ==================  ==================  ==================

The clock-tree budgets that release 1.8 missed are met at every corner and
at both grades. The setup margin with the fill at 7.5 ns rose from +0.065
to +0.104 ns. Hold at the fast corner fell from +0.083 to +0.053 ns, since
the ECO's hold repair took 266 buffers after the balance moved the clocks
of whole branches, against 6 in release 1.8.

4. ECO scripts and rehearsal
============================

The metal-only ECO stage and its rehearsal patch are those of release 1.7.
They stay in the tree, outside the flow and CI, and the rehearsal was last
run on the layout of release 1.7 at commit 25020c6 (run r045), and not on
releases 1.8 or 1.9.

5. Weaknesses and missed targets
================================

The sign-off of both configurations has nothing open, and no own check
fails. The items below are thin margins and items that no check covers in
full.

==============================  ===========================  ==================================================
item                            figure                       cause
==============================  ===========================  ==================================================
fill margin at 133 MHz          +0.104 ns, target 0.05 ns    weak gates on long wires between the stream input
                                                             and the line buffer's address
SRAM lead at the fast corner    0.206 ns against 0.20 ns     the balance aims at the slow and typical corners
                                                             only
capture offset at the slow      1.083 ns against 1.10 ns     the trim leaves an offset up to 1.05 ns on the
corner                                                       ECO's extraction, and the rerouted nets add to it
clock balance                   the change after a balance   the timer keeps the routed parasitics of a net
                                step is read on the routed   whose pins change; the own clock-tree check reads
                                parasitics before rerouting  the result
ECO electrical repair           one SRAM memory-test input   the timer kept the routed parasitics of the first
                                got two buffers in series    buffer's net, as for the clock balance
refinement passes               every bench run passes at    the sign-off command runs the bench at the
                                two and three passes,        block's one pass only, and the other two were
                                simulated by hand (run       simulated by hand (Clew-DMS verification,
                                r050)                        section 7)
memory-test read                +0.313 ns at 7.5 ns with     the SRAM's timing view has no read arc from
                                the fill (own check, r051)   ``A_BIST_CLK``, so the figure is an estimate
metal fill in the timing        grounded fill, an upper      sign-off's parasitics leave the fill out
                                bound
mutant proofs                   mutants 28 and 108 proved    with ``test_mode`` free a stage-gate latch of the
                                with ``test_mode`` at 0      two copies can differ for half a cycle
                                only
chip-level trial                func only, no GDS merged,    the trial checks the views' pins, supply straps
                                no top DRC or IR drop        and port timing, not the merged chip
Liberty hold arc on ``rst_n``   at the fast corner           the model writer keeps no timing exception
spares and metal-only ECO       as in release 1.6            reach after a fix, new registers off the scan
                                (section 8.7); rehearsal     chains, cones rebuilt whole, spare legalization,
                                not run on releases 1.8 and  the proof's front end and the base-layer
                                1.9                          comparison by merged shapes
==============================  ===========================  ==================================================

6. Release 1.8
==============

Release 1.8 is the hard macro built from the RTL of commit 342e40d, frozen
there, by the flow of commit 7250fd2, with its records at commit a8a2c02.
It keeps the two speed grades of release 1.7, 120 MHz (8.333 ns) and
133 MHz (7.5 ns), and its outline, pins, pin order, power grid and spare
cells. It is not signed off: one own check fails. The sign-off command ended
SIGNOFF PASS in both configurations, with and without ``--release``, and
the own clock-tree check failed at both grades (section 6.5). Release 1.7
(section 7) stays buildable from its commit 25020c6, with its records at
commit b85e2e4.

6.1 Changes from release 1.7
----------------------------

The RTL changes in one line, and the rest are the flow, the checks and the
documents.

======================================  ==================================================  ==============================
change                                  reason                                              reference
======================================  ==================================================  ==============================
``stop`` of pipeline control no longer  the advance was held a second cycle after an        interface, section 3.3
takes ``clear``                         abort, and ``in_ready`` fell inside a frame that
                                        started right after the aborting beat
testbench part ``abort_restart`` in     each kind of abort followed at once by a frame at   verification, section 2
run ``malformed``; fault ``s6``         full rate; it failed before the mend
own check ``reset-assertion``           the assertion of ``rst_n`` through the              integration, section 4.3
                                        synchronizer's clear was timed nowhere in ``func``
ECO stage trims the capture chains on   the routed offsets came out up to 0.39 ns above     specification, section 12.3
the routed wires                        the tree stage's aim
ECO stage mends routed slew and         two slew and one capacitance violation after        specification, section 5.5
capacitance at the driver               routing (runs r046, r047)
incremental routing of the ECO may end  the router's update inside the hold repair stopped  specification, section 5.5
congested from its start                on congestion (run r046)
floorplan keeps the frozen outline      the mended RTL's area gave another outline (r046)   specification, section 9
CI runs ``make check-flow``; chains     macro legality, supply pins, chains and routing     verification, section 6
and routing layers held through the     layers were not held in CI
flow's settings
======================================  ==================================================  ==============================

The documents state that every output clears asynchronously when ``rst_n``
is asserted, with the chip's rule for a reset of the block alone and the
two bounds on the assertion (Clew-DMS integration, sections 4.3 and 4.4),
and close nine gaps of the interface and the algorithm.

6.2 Sign-off verdict
--------------------

Run r047 is one ``make signoff NUM_THREADS=8`` in a fresh clone of commit
1deccb0 with an empty build folder. It failed the electrical check in both
configurations on one capture register that drove 312.5 fF against 300 fF,
and the record check on the moved figures. Run r048 is the ECO of commit
7250fd2 on r047's routed database, whose stages up to routing were up to
date by the content of their inputs, followed by the sign-off of both
configurations with ``--record``, the views, the chip-level trial and the
own checks at both periods. Run r049 is ``--release`` of both
configurations on r048's layout, at the records commit, and ``make
density``. The command's last lines in r049 were:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

Both caught 30 of 30 general and 19 of 20 control mutants, 108 the
survivor that ``make mutant-proofs`` proves equivalent. A release of over
10,000 cells leaves out the kit's extra DRC rules; r048's runs ran them,
and they passed. ``make density NUM_THREADS=2`` on the same GDS ended
``SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed; open: drc``
with exit status 0, every density rule passing but TM2.c, the global
TopMetal2 density, which the chip meets (section 9.5). The global
densities were Activ 37.59%, GatPoly 21.51%, Metal1 42.34%, Metal2 38.83%, Metal3 41.38%, Metal4 50.33%, Metal5 42.19%, TopMetal1 42.03% and TopMetal2 0.00%.

6.3 Figures
-----------

The main figures of release 1.8 (run r048) are listed below beside those of
release 1.7 (run r043). The own checks are marked.

=================================  ===================  ==================  ==================  ==================
figure                             limit                1.7 at 133 MHz      1.8 at 120 MHz      1.8 at 133 MHz
=================================  ===================  ==================  ==================  ==================
setup, slow corner                 met                  +0.164 ns           +1.267 ns           +0.434 ns
setup, slow, fill as ground (own)  at least +0.05 ns    +0.053 ns           +0.898 ns           +0.065 ns
memory-test read, fill (own,       at least +0.05 ns    +0.458 ns           +1.318 ns           +0.485 ns
estimate)
hold, fast corner                  met                  +0.084 ns           +0.083 ns           +0.083 ns
register skew, slow / typ / fast   0.78 / 0.51 / 0.39   0.630 / 0.364 /     0.878 / 0.504 /     the same, missed
(own, capture registers apart)                          0.240 ns            0.285 ns, missed
SRAM lead, slow / typ (own)        0.40 to 0.60 /       0.432 to 0.547 /    0.515 to 0.652 /    the same, missed
                                   0.26 to 0.39 ns      0.298 to 0.366 ns   0.349 to 0.424 ns,
                                                                            missed
capture offset, slow (own)         -0.30 (120) or 0.70  0.866 to 1.122 ns,  0.951 to 1.038 ns   the same
                                   (133) to 1.10 ns     missed
latest sink, slow (own)            5.00 (120), 4.60     4.317 ns            4.351 ns            4.351 ns
                                   (133) ns
reset assertion to the reset pins  half a period        not timed           +0.951 ns           +0.534 ns
(own, slow)
clock-pin slew, typ                150 ps               82.5 ps             146.1 ps            146.1 ps
port-register skew                 0.5 ns               0.329 ns            0.387 ns            0.387 ns
IR drop, worst rail                3%                   0.15%               0.17% (2.05 mV)     0.19% (2.28 mV)
power, full / idle / paced (own)   62.0 / 5.5 or 6.0 /  53.822 / 5.406 /    48.755 / 4.987 /    54.175 / 5.540 /
                                   25.0 or 27.5 mW      22.930 mW           20.818 mW           23.132 mW
placed cells                       62,000 at most       40,943              40,781              40,781
standard-cell area, utilization                         698,308 um2, 56.9%  697,112 um2, 56.8%  the same
chip trial, setup / hold                                +2.974 / +0.104 ns  +3.851 / +0.062 ns  +3.018 / +0.062 ns
=================================  ===================  ==================  ==================  ==================

The capture offsets, the target that release 1.7 missed, are met at both
grades. The setup margin at 7.5 ns grew from +0.164 to +0.434 ns, since
the trimmed chains give the capture registers' loads more time.

6.4 ECO scripts and rehearsal
-----------------------------

The metal-only ECO stage and its rehearsal patch are those of release 1.7.
The rehearsal was last run on the layout of release 1.7 at commit 25020c6
(run r045), and not on release 1.8.

6.5 Weaknesses and missed targets
---------------------------------

The sign-off of both configurations has nothing open. The first item below
is an own check that fails, in signoff/pending with its figures. The others
are a thin margin and items that no check covers in full.

==============================  ===========================  ==================================================
item                            figure                       cause
==============================  ===========================  ==================================================
register skew and SRAM lead     skew 0.878 ns at the slow    the tree stage balances on placement estimates;
(missed, both grades)           corner against 0.78 ns;      on this placement the stage-0 registers of
                                leads of ``u_green0`` and    ``u_vertical_pass`` came out latest and the
                                ``u_green1`` 0.651 ns        green pair's ``A_CLK`` early after routing; no
                                (slow) and 0.424 ns (typ)    attempt at them has been made on this layout
                                against 0.60 and 0.39 ns
fill margin at 133 MHz          +0.065 ns, target 0.05 ns    weak gates on long wires between the stream input
                                (r048); +0.024 ns on r047    and the line buffer's address; the fill drawn
                                                             after the ECO's last wires moves it
refinement passes               every bench run passes at    the sign-off command runs the bench at the
                                two and three passes on the  block's one pass only, and the other two were
                                frozen RTL, simulated by     simulated by hand (Clew-DMS verification,
                                hand (run r050)              section 7)
capture-chain trim              the offset after a trim is   the trim happens before the routing of the gate's
                                the old one less the         net; the own clock-tree check reads the result
                                buffer's delay
memory-test read                +0.485 ns at 7.5 ns with     the SRAM's timing view has no read arc from
                                the fill (own check, r048)   ``A_BIST_CLK``, so the figure is an estimate
metal fill in the timing        grounded fill, an upper      sign-off's parasitics leave the fill out
                                bound
mutant proofs                   mutants 28 and 108 proved    with ``test_mode`` free a stage-gate latch of the
                                with ``test_mode`` at 0      two copies can differ for half a cycle
                                only
chip-level trial                func only, no GDS merged,    the trial checks the views' pins, supply straps
                                no top DRC or IR drop        and port timing, not the merged chip
Liberty hold arc on ``rst_n``   at the fast corner           the model writer keeps no timing exception
spares and metal-only ECO       as in release 1.6            reach after a fix, new registers off the scan
                                (section 8.7); rehearsal     chains, cones rebuilt whole, spare legalization,
                                not run on release 1.8       the proof's front end and the base-layer
                                                             comparison by merged shapes
==============================  ===========================  ==================================================


7. Release 1.7
==============

Release 1.7 is the hard macro built from the frozen RTL of commit 728f18d by
the flow of commit 25020c6, and it has two speed grades on one
layout: 120 MHz (8.333 ns) and 133 MHz (7.5 ns), with the outline, pins,
pin order, power grid and spare cells of release 1.6 (Clew-DMS demosaic
engine, section 12). It is not signed off: one own check fails. One clean
``make signoff`` (run r043) built it and ended SIGNOFF PASS in both sign-off
configurations, and the own clock-tree check failed on the capture offset
of ``u_green0`` (section 7.7). Release 1.6 (section 8)
stays buildable from its commit 377e58c, with its records at commit
c43ca7c, and release 1.5 (section 9) from fe86abe, with its records at
503b259.

7.1 Delivered
-------------

The views are those of release 1.6 in kind and are built by ``make
views``, which now also writes the functional SDC at the 133 MHz grade's
period (``clew_dms_func_133.sdc``). The chip picks the grade by its clock
(Clew-DMS integration, section 4.5).

======================================  =====================================================
item                                    content
======================================  =====================================================
GDS                                     the routed, filled layout that sign-off checked, with
                                        the spare cells
LEF                                     abstract with every signal pin on Metal2, supply
                                        straps on TopMetal1, obstructions up to TopMetal1
Liberty                                 slow, typical and fast, each written with one corner
                                        loaded; the same for both grades
netlist and SPEF                        the final netlist, and parasitics at each corner
SDC                                     ``func`` at 8.333 ns, ``func`` at 7.5 ns, ``shift``
sign-off configurations                 ``clew_dms`` (120 MHz) and ``clew_dms_133`` (133 MHz)
metal-only ECO stage                    as in release 1.6, with its timing at both grades
integration notes, power report         Clew-DMS integration, Clew-DMS power
======================================  =====================================================

7.2 Changes from release 1.6
----------------------------

The RTL is unchanged: the report of release 1.6 against 7.5 ns (run r040)
called for no change to it, so the locked testbench, coverage and the
mutants run on the same RTL, and the mutant proofs stand as they were.
The changes are in the constraints, the flow and the checks.

=====================================  ==================================================  ==========================
change                                 reason                                              specification
=====================================  ==================================================  ==========================
functional period a variable of the    one constraint set for both grades                  section 12.1
SDC, 8.333 ns by default; the flow
closes at 7.5 ns
capture offset: a chain of             the SRAM reads, memory-test read included, failed   section 12.3
sg13g2_buf_2 after each capture gate   at 7.5 ns by up to 0.638 ns (run r040)
A_DOUT arc from A_BIST_CLK in the      the flow's repairs and its ECO time the             section 12.3
flow's SRAM view                       memory-test read, with the fill too
tree aims: offset 0.80 ns, lead        routed figures of run r041                          sections 12.3, 12.4
0.57 ns on estimates
clock nets over the fanout limit       a root buffer drove 16 (run r041)                   section 12.3
split; tree buffers sized by their
span
capture registers off the scan chain   they became port registers of ``scan_out``          section 12.3
ends                                   (1.118 ns of port skew, run r041)
own checks by grade: clock tree with   the budgets of section 12.4, the power targets of   sections 12.4, 12.5
a capture-offset row, power, fill      section 12.5, and the fill target of 0.05 ns that
held to 0.05 ns, memory-test read      the fill check now holds
with the fill
=====================================  ==================================================  ==========================

The plan was read against the budgets before it was built (findings V1 to
V5) and once more against the requirements and the specification alone
(W1 to W8), each listed with its fix and covering run
in the Clew-DMS design review, section 6.

7.3 Sign-off verdict
--------------------

Run r043 is one ``make signoff NUM_THREADS=8`` in a fresh clone of commit
25020c6, with ``build/`` a link to an empty folder, and no step by
hand. It built every stage from synthesis to the GDS, ran the sign-off
command on both configurations side by side, then the views, the chip-level
trial at both periods and the own checks at both periods. The command's
last lines were:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

The chip-level trial passed at both periods, and the own checks passed but
the clock-tree check, which failed at the slow corner at both periods on
the capture offset of ``u_green0`` (section 7.7), so ``make signoff`` ended
with exit status 2. ``git status`` was empty after it. The final DEF and
netlist equal those of run r042, on which the records were renewed, byte
for byte, and strmcmp finds no difference between the GDS files. The
commits after 25020c6 change the view check's choice of SDC at 7.5 ns
(``make check-views``, run on r042's layout at both periods), documents
and records under runs/ other than runs/signoff.csv; no stage of the
release reads them.

Run r044 is ``signoff run signoff/clew_dms.toml --release -j 2`` and the same for ``signoff/clew_dms_133.toml``, side by side, each with an output folder of its own, on the layout of run r042, which r043 rebuilt byte for byte. The release bars allow nothing open, and both ended with the record check passing against runs/signoff.csv:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

The mutant counts were 30 of 30 general (4 equivalent) and 19 of 20 control mutants (2 equivalent, 108 the survivor that ``make mutant-proofs`` proves equivalent) in both configurations. As the command prints, a release of over 10,000 cells leaves out the kit's extra DRC rules; r043 ran them, and they passed. ``make density NUM_THREADS=4`` on the same GDS ended ``SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed; open: drc`` with exit status 0, every density rule passing but TM2.c, the global TopMetal2 density, which the chip meets (section 9.5). The global densities were Activ 37.59%, GatPoly 21.51%, Metal1 42.07%, Metal2 38.65%, Metal3 41.63%, Metal4 50.21%, Metal5 42.17%, TopMetal1 42.03% and TopMetal2 0.00%.

The main figures of release 1.7 at each grade are listed below beside those
of release 1.6.

=================================  ===================  ==================  ==================  ==================
figure                             limit                release 1.6 (r037)  1.7 at 120 MHz      1.7 at 133 MHz
=================================  ===================  ==================  ==================  ==================
setup, slow corner                 met                  +0.494 ns           +0.997 ns           +0.164 ns
setup, slow, fill as ground (own)  at least +0.05 ns    +0.230 ns           +0.886 ns            +0.053 ns
memory-test read, fill (own,       at least +0.05 ns    n/r                 +1.291 ns            +0.458 ns
estimate)
hold, fast corner                  met                  +0.037 ns           +0.084 ns           +0.084 ns
register skew, slow / typ / fast                        0.681 / 0.404 /     0.630 / 0.364 /     the same
(own; capture registers apart      0.78 / 0.51 / 0.39   0.268 ns            0.240 ns
in 1.7)
SRAM lead, slow                    0.40 to 0.60 ns      0.529 to 0.573 ns   0.432 to 0.547 ns   the same
SRAM lead, typ                     0.26 to 0.39 ns      0.340 to 0.367 ns   0.298 to 0.366 ns   the same
SRAM lead, fast                    0.20 to 0.30 ns      0.227 to 0.234 ns   0.213 to 0.245 ns   the same
capture offset, slow               -0.30 (120) or 0.70  -0.220 to 0.136 ns  0.866 to 1.122 ns,  the same, missed
                                   (133) to 1.10 ns                         missed
capture offset, typ / fast         0.00 (133) or -0.30  n/r                 0.517 to 0.680 /    the same
                                   (120) to 1.10 ns                         0.332 to 0.437 ns
latest sink, slow                  5.00 (120), 4.60     3.517 ns            4.317 ns            4.317 ns
                                   (133) ns
clock-pin slew, typ                150 ps               94.4 ps             82.5 ps             82.5 ps
port-register skew                 0.5 ns               0.371 ns            0.329 ns            0.329 ns
IR drop, worst rail                3%                   0.13%               0.14% (1.65 mV)     0.15% (1.83 mV)
gated flops (own)                  at least 90%         93.1% of 5,235      93.1% of 5,235      93.1% of 5,235
placed cells                       62,000 at most       40,579              40,943              40,943
standard-cell area                                      692,509 um2         698,308 um2         698,308 um2
utilization                                             56.7%               56.9%               56.9%
chip trial, setup / hold at the                         +3.930 / +0.075 ns  +3.807 / +0.104 ns  +2.974 / +0.104 ns
block pins
=================================  ===================  ==================  ==================  ==================

The cell area grew by 5,799 um2 (0.8%) over release 1.6, and none of it
from upsizing: the repair buffers lost 943 um2 and the logic cells
27 um2. The hold buffers grew by 351 cells
and 5,717 um2, for the scan links into the later capture registers and the
SRAM input hold that the moved register mean takes (section 12.4). The
capture chains add 72 sg13g2_buf_2 (653 um2), the fanout split two
sg13g2_buf_8, and the rest of the clock tree 352 um2.

7.4 Power
---------

The standard-cell power at the typical corner, from the sign-off power check
with the testbench's three runs at each grade's period, is listed below. At
133 MHz the paced run keeps its clocks per pixel, so it stands for about
1080p33, a heavier load than 1080p30.

==============  ================  ==================  ==================  ================  ==================
load            target, 120 MHz   release 1.6 (r037)  1.7 at 120 MHz      target, 133 MHz   1.7 at 133 MHz
==============  ================  ==================  ==================  ================  ==================
full            at most 62.0 mW   48.017 mW           48.437 mW           at most 62.0 mW   53.822 mW
idle            at most 5.5 mW,   4.828 mW, 10.1%     4.866 mW, 10.0%     at most 6.0 mW,   5.406 mW, 10.0%
                15%                                                       15%
paced           at most 25.0 mW,  20.466 mW, 42.6%    20.637 mW, 42.6%    at most 27.5 mW,  22.930 mW, 42.6%
                45%                                                       45%
==============  ================  ==================  ==================  ================  ==================

The clock tree draws 23.083 mW at full load at 120 MHz (22.734 mW in
release 1.6) and 25.650 mW at 133 MHz.

7.5 Spare cells
---------------

The spare cells are those of release 1.6, placed by the same step: 56
complete clusters, 3.32% of the cell area, and every register within
184.1 um of a complete cluster (target 200 um), by the spare-cell check.

7.6 Metal-only ECO rehearsal
----------------------------

Run r045 made the change of run r039, two registers and 13 gates in the direction unit and the stream output, on the layout of release 1.7 by ``make eco-rehearsal``; the RTL had not moved, so the patch applied unchanged. It used 15 spares of five clusters and one spare diode, rerouted 58 nets and changed no instance. The patched netlist was proved equal to the changed RTL on 17,875 points, its negative control failed, and the base-layer XOR against the release was empty. The ECO's sign-off configurations passed DRC, LVS, antenna, routing, grid, equivalence, rtl, structure, crossings, frozen and placement, and timing at every corner at both grades: setup +0.975 ns at 8.333 ns and +0.142 ns at 7.5 ns at the slow corner, hold +0.084 ns at the fast one. The throughput goal needs the bench, which the rehearsal does not run. The clock-tree check failed on the release's own capture offset of ``u_green0``, which the ECO did not touch. runs/r045_eco_rehearsal.rst gives the spares used and every figure.

7.7 Weaknesses and missed targets
---------------------------------

The sign-off of both configurations has nothing open. One target of the
specification is missed, and the other items are not covered in full by
any check; each stays listed with its figure and cause.

==============================  ===========================  ==================================================
item                            figure                       cause
==============================  ===========================  ==================================================
capture offset, upper bound     ``u_green0`` 1.122 ns at     the tree stage aims the capture chains on
(missed, both grades)           the slow corner against      placement estimates, and the routed offsets came
                                1.10 ns (own clock-tree      out 0.07 to 0.32 ns above the aim (r043) and
                                check, r043); r041 reached   -0.04 to +0.25 ns in r041; two attempts, aims
                                1.159 ns                     0.85 and 0.80 ns. The paths that the bound
                                                             protects keep +0.053 ns with the fill at 7.5 ns
fill margin at 133 MHz          +0.053 ns with the fill,     the ECO repairs on its own extraction with the
                                target 0.05 ns (r043)        fill, which read +0.086 ns on the same path
                                                             (``u_line_buffer.sram_addr[16]``) before the
                                                             spares and the last routing
memory-test read                +0.458 ns at 7.5 ns with     the SRAM's timing view has no read arc from
                                the fill (own check, r043)   ``A_BIST_CLK``; the access time is assumed equal
                                                             to the functional one, so the figure is an
                                                             estimate
metal fill in the timing        grounded fill, an upper      sign-off's parasitics leave the fill out
                                bound
mutant proofs                   mutants 28 and 108 proved    with ``test_mode`` free a stage-gate latch of the
                                with ``test_mode`` at 0      two copies can differ for half a cycle
                                only
chip-level trial                func only, no GDS merged,    the trial checks the views' pins, supply straps
                                no top DRC or IR drop        and port timing, not the merged chip
Liberty hold arc on ``rst_n``   at the fast corner           the model writer keeps no timing exception
tree after routing              capture offsets 0.07 to      the tree stage estimates wires from placement
                                0.32 ns above their aim
SRAM input hold                 about 0.09 ns of lead taken  the ``A_CLK`` chains are aimed against the mean
                                by the later capture         of every register, which the capture chains
                                registers, repaired by       move (design review W4); 1,985 hold buffers
                                hold buffers                 against 1,634 in release 1.6
spares and metal-only ECO       as in release 1.6            reach after a fix, new registers off the scan
                                (section 8.7)                chains, cones rebuilt whole, spare
                                                             legalization, the proof's front end and the
                                                             base-layer comparison by merged shapes
==============================  ===========================  ==================================================

8. Release 1.6
==============


Release 1.6 is the hard macro built from the frozen RTL of commit 728f18d by
the flow of commit 377e58c, run r037, and it is signed off: the sign-off
command ended SIGNOFF PASS on the whole run and on the run with
``--release`` (run r038). It keeps the layout of release 1.5 up to the hold
repair and adds 56 clusters of spare cells in its base layers, so that a
logic fix after the base masks can be made in metal and vias alone, with
the flow stage that makes such a fix and its rehearsal (run r039). Release
1.5 (section 9) stays buildable from its commit fe86abe, and its records
stay as they are at commit 503b259. Release 1.4 (section 10) stays
buildable from its commit da396a5, with its records at commit 8e80d56.

8.1 Delivered
-------------

The views are built by ``make views`` from the final layout, and ``make
signoff`` builds them too. Only their generators are kept in the
repository. They are those of release 1.5 (section 9.1) in content, and
the netlist holds the 1,736 spare cells, which the GDS carries in the base
layers.

======================================  =====================================================
item                                    content
======================================  =====================================================
GDS                                     the routed, filled layout that sign-off checked, with
                                        the spare cells
LEF                                     abstract with every signal pin on Metal2, supply
                                        straps on TopMetal1, obstructions up to TopMetal1
Liberty                                 slow (1.08 V, 125 C), typical and fast (1.32 V,
                                        -40 C), each written with one corner loaded
netlist and SPEF                        the final netlist, and parasitics at each corner
SDC                                     one for each mode (``func``, ``shift``)
pin order                               Clew-DMS pin order, generated from the final DEF
metal-only ECO stage                    ``make metal-eco``, its proof, base-layer check and
                                        sign-off configuration (Clew-DMS integration,
                                        section 8)
integration notes                       Clew-DMS integration
power report                            Clew-DMS power
======================================  =====================================================

The outline, the pin order, the supply straps and the obstructions are
those of release 1.5.

8.2 Changes from release 1.5
----------------------------

=====================================  ==================================================  ==========================
change                                 reason                                              specification
=====================================  ==================================================  ==========================
56 spare clusters of 31 cells, placed  a logic fix after the base masks in metal and vias  section 11
by the ECO stage after hold repair     alone; placed earlier they moved the clock tree
                                       (run r034) or the hold repair (run r035)
ECO antenna repair until clean, four   two rounds left one net 3% over its ratio (r036)    section 5.5
rounds at most
frozen check leaves the spares out     they are new cells of the ECO stage, connected to   section 11
                                       nothing of the design
own check of the spares, spares        the plan's counting and reach targets               section 11.4
counted apart by the other checks
metal-only ECO stage, rehearsal and    the fix in metal, rehearsed on the release          sections 11.5 and 11.6
sign-off configuration
=====================================  ==================================================  ==========================

The plan of the spares and of the ECO method was reviewed once before it was
built (Clew-DMS design review, section 5), and runs/r034_spares.rst records
where the spares enter the flow.

8.3 Sign-off verdict
--------------------

Run r037 is one ``make signoff NUM_THREADS=8`` in a fresh clone of commit
377e58c, placed where the sign-off's lock check finds the locked limits,
with ``build/`` a link to an empty folder, and no step by hand. It built
every stage from synthesis to the GDS, ran the sign-off command on every
check in both modes and at all three corners, then the views, their
chip-level trial and the ten own checks. The command's last line was:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

Run r038 is ``signoff run signoff/clew_dms.toml --release -j 4`` on the
layout of r037, in the same clone, with an output folder of its own. The
release bars allow nothing open. Its last line was:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

The commits after 377e58c that belong to this release change only the
Makefile's ECO targets, an ``ECO_USED`` option of the clock-tree check that
only the ECO's own checks set, README.md, documents under doc/ other than
the pin order, and records under runs/ other than runs/signoff.csv; no
stage of the release reads them, and ``make signoff`` runs the clock-tree
check as before. The main figures of
release 1.6 are listed below beside those of release 1.5.

=================================  ===================  ==================  ==================
figure                             limit                release 1.5 (r032)  release 1.6 (r037)
=================================  ===================  ==================  ==================
setup, slow corner                 met                  +0.490 ns           +0.494 ns
setup, slow, fill as ground (own)  at least +0.05 ns    +0.222 ns           +0.230 ns
hold, fast corner                  met                  +0.034 ns           +0.037 ns
register skew, slow (own)          0.78 ns              0.683 ns            0.681 ns
register skew, typ (own)           0.51 ns              0.407 ns            0.404 ns
register skew, fast (own)          0.39 ns              0.269 ns            0.268 ns
SRAM lead, slow (own)              0.40 to 0.60 ns      0.525 to 0.569 ns   0.529 to 0.573 ns
SRAM lead, typ (own)               0.26 to 0.39 ns      0.337 to 0.364 ns   0.340 to 0.367 ns
SRAM lead, fast (own)              0.20 to 0.30 ns      0.225 to 0.232 ns   0.227 to 0.234 ns
latest sink, slow (own)            5.00 ns              3.517 ns            3.517 ns
clock-pin slew, typ                150 ps               94.4 ps             94.4 ps
port-register skew                 0.5 ns               0.379 ns            0.371 ns
memory-test read (own)             met                  +0.195 ns           +0.195 ns
IR drop, worst rail                3%                   0.13%               0.13% (1.51 mV)
gated flops (own)                  at least 90%         95.2% of 5,123      93.1% of 5,235, the
                                                                            112 spare flops
                                                                            counted as ungated
placed cells                       62,000 at most       38,832              40,579, of them
                                                                            1,736 spares
standard-cell area                                      669,283 um2         692,509 um2
utilization                                             56.0%               56.7%
chip trial, setup / hold at the                         +4.039 / +0.029 ns  +3.930 / +0.075 ns
block pins
=================================  ===================  ==================  ==================

The mutant counts were 30 of 30 general (4 equivalent) and 19 of 20 control
mutants (2 equivalent, 108 the survivor that ``make mutant-proofs`` proves
equivalent) in r037 and in r038. As the command prints, a release of over
10,000 cells leaves out the kit's extra DRC rules; r037 ran them, and they
passed. ``make density`` beside r038 ended ``SIGNOFF PARTIAL
clew_dms_density (not signed off): 0 passed; open: drc`` with exit status
0, every density rule passing but TM2.c, the global TopMetal2 density,
which the chip meets (section 9.5). The global densities were Activ
37.57%, GatPoly 21.53%, Metal1 42.21%, Metal2 38.81%, Metal3 41.80%, Metal4
50.17%, Metal5 42.28%, TopMetal1 42.03% and TopMetal2 0.00%.

8.4 Power
---------

The standard-cell power at the typical corner, from the sign-off power check
on the final netlist with the testbench's three runs, is listed below.

==============  ===============  ==================  ==================
load            target           release 1.5 (r032)  release 1.6 (r037)
==============  ===============  ==================  ==================
full            at most 62.0 mW  47.998 mW           48.017 mW
idle            at most 5.5 mW   4.825 mW, 10.1%     4.828 mW, 10.1%
1080p30, paced  at most 25.0 mW  20.457 mW, 42.6%    20.466 mW, 42.6%
==============  ===============  ==================  ==================

The spares draw 0.0003 mW of leakage at every load (the breakdown's group
of spare cells), so the rise of 0.019 mW at full load is mostly switching:
the ECO routed the hold buffers' nets again among the spares, and added 11
antenna diodes more than release 1.5, whose capacitance the switched nets
now carry (total switching power 14.129 against 14.111 mW). The clock tree
draws 22.734 mW against 22.720 mW.

8.5 Spare cells
---------------

The spare-cell check on the final layout of r037 found the figures below
(Clew-DMS demosaic engine, section 11). The picture runs/r037_spares.png
shows the layout with each cluster marked.

==========================================  ==========================================
figure                                      release 1.6 (r037)
==========================================  ==========================================
clusters                                    56, each of the 31 cells of section 11.1
spares by kind                              112 sg13g2_sdfrbpq_1, 112 sg13g2_mux2_1,
                                            168 sg13g2_nand2_1, 112 each of inv_1,
                                            o21ai_1, nor2_1, a21oi_1 and xnor2_1, 56
                                            each of nand3_1, xor2_1, a22oi_1, buf_8,
                                            dlygate4sd3_1 and antennanp, 392 tielo and
                                            56 tiehi, 1,736 in all
area                                        23,166 um2, 3.35% of the 692,509 um2 of
                                            placed standard cells (target 1.5%)
worst reach, register to complete cluster   187.2 um, ``u_plane_buffer.sram_wdata[187]``
                                            to ``spare_c37`` (target 200 um)
legalization                                within 55.0 um of the grid places
ties, fixing, clocks and scan               every input on a tie cell of its cluster, at
                                            most 8 loads a tie, 112 flops on no clock
                                            or chain, every spare fixed and do-not-touch
spares in the final netlist                 1,736 of 1,736
==========================================  ==========================================

8.6 Metal-only ECO rehearsal
----------------------------

Run r039 made a change of two registers and 13 gates in the direction unit
and the stream output on the layout of r037 (whose final DEF and netlist it
shares with run r036) by ``make eco-rehearsal``. It used 15 spares of four
clusters and one spare diode, rerouted 49 nets and changed no instance. The
patched netlist was proved equal to the changed RTL on 17,875 points, its
negative control failed, and the base-layer XOR against the release was
empty. The ECO's own sign-off configuration passed DRC, LVS, antenna,
routing, grid, timing at every corner (setup +0.388 ns at the slow corner,
hold +0.037 ns at the fast one), equivalence, rtl, structure, crossings,
frozen (base layers included) and placement; the throughput goal needs the
bench, which the rehearsal does not run, since the bench compares with the
expected outputs of the released behavior. runs/r039_eco_rehearsal.rst
gives the spares used, the wires and every figure.

8.7 Weaknesses
--------------

No check of the sign-off is open. The items below are not covered in full
by any check, and each stays listed with its figure and cause. The first
six are those of release 1.5 (section 9.6), with the figures of r037.

==============================  ===========================  ==================================================
item                            figure                       cause
==============================  ===========================  ==================================================
memory-test read                +0.195 ns at the slow        the SRAM's timing view has no read arc from
                                corner (own check, r037)     ``A_BIST_CLK``; the own check takes the
                                                             memory-test access time to be the functional one
metal fill in the timing        +0.230 ns setup at the slow  sign-off's parasitics leave the fill out; the own
                                corner (own check, r037)     check draws it in as ground, an upper bound
mutant proofs                   mutants 28 and 108 proved    with ``test_mode`` free a stage-gate latch of the
                                with ``test_mode`` at 0      two copies can differ for half a cycle
                                only
chip-level trial                func only, no GDS merged,    the trial checks the views' pins, supply straps
                                no top DRC or IR drop        and port timing, not the merged chip
Liberty hold arc on ``rst_n``   at the fast corner           the model writer keeps no timing exception
tree after routing              register skew read 0.1 to    the tree stage estimates wires from placement
                                0.22 ns low at the tree
                                stage (r024)
spare reach after a fix         315.7 um after the           a cluster counts as complete only while no cell of
                                rehearsal (own check, r039)  it is used, so the 200 um reach holds for a
                                                             release layout only
new registers and scan          2 flops of the rehearsal     a spare flop keeps its scan pins tied, so a new
                                off the chains               register loses its own scan coverage
cone of a fix                   rebuilt whole from its       a fix whose cone reaches deep logic needs points
                                stop points                  nearer to the change, or more spares than a
                                                             region holds
spare legalization              up to 55.0 um from the       in the dense spine and south band the clusters'
                                grid places (r036)           cells are spread over the nearest free sites
ECO proof front end             the RTL side runs the        a fault of those Yosys passes would sit on both
                                flow's generic synthesis     sides of the own proof; sign-off's rtl check on
                                                             the rehearsed layout judges it apart
base-layer comparison           merged shapes, labels by     a base shape duplicated or cut anew with the same
                                string and place             outline is not seen
==============================  ===========================  ==================================================

9. Release 1.5
==============

Release 1.5 is the hard macro built from the same RTL by the flow of commit
fe86abe, run r032, with its records at commit 503b259. Its own notes follow,
as they stood.

9.1 Delivered
-------------

The views below are built by ``make views`` from the final layout, and
``make signoff`` builds them too. Only their generators are kept in the
repository.

======================================  =====================================================
item                                    content
======================================  =====================================================
GDS                                     the routed, filled layout that sign-off checked
LEF                                     abstract with every signal pin on Metal2, supply
                                        straps on TopMetal1, obstructions up to TopMetal1
Liberty                                 slow (1.08 V, 125 C), typical and fast (1.32 V,
                                        -40 C), each written with one corner loaded
netlist and SPEF                        the final netlist, and parasitics at each corner
SDC                                     one for each mode (``func``, ``shift``)
pin order                               Clew-DMS pin order, generated from the final DEF
integration notes                       Clew-DMS integration
power report                            Clew-DMS power
======================================  =====================================================

The outline, the pin order, the supply straps and the obstructions are
those of release 1.4. The LEF differs from it only in the antenna gate area
of 16 input pins, whose first cells lie elsewhere in the new layout. The
Liberty views differ in the clock's insertion delay and in the port timing
that follows from it (Clew-DMS integration, section 4.2).

9.2 Changes from release 1.4
----------------------------

The changes are in the flow's clock-tree and ECO stages, listed below with
the section of the specification that derives them.

=====================================  ==================================================  ==========================
change                                 reason                                              specification
=====================================  ==================================================  ==========================
tree of sg13g2_buf_8 and sg13g2_buf_4  the tree builder took sg13g2_buf_16 for 1,676 of    section 5.4
in place of sg13g2_buf_16              1,677 buffers, 34 of 66 mW at full load
latency-balancing chains of            a chain drew 2.77 mW at every load in the trunk     section 5.4
sg13g2_buf_2
late and early branch steps            keep the register skew within budget with the       sections 5.4 and 6.2
                                       smaller cells; early delays lie behind the gates
SRAM clock chains of sg13g2_buf_8      keep the SRAM clock lead, 1.185 to 0.848 mW in the  sections 5.4 and 6.2
behind a first sg13g2_buf_16           trunk
SRAM lead aimed at 0.535 ns routed     the new chains' routed lead, derived from the       section 6.2
                                       setup and hold budgets
ECO hold margin 0.10 ns                sign-off picks the port reference register at its   section 5.5
                                       own register mean, 0.055 ns apart from the ECO's
ECO locks routed cells before hold     hold repair moved 41 routed cells in a run that     section 5.5
repair                                 the frozen check failed
own power check with ceilings          the targets of this release                         section 10
=====================================  ==================================================  ==========================

The candidates, the routed runs that failed and their fixes are recorded in
runs/r018_clock_power.rst, and the review of the new structure in the
design review (Clew-DMS design review, section 4).

9.3 Sign-off verdict
--------------------

Run r032 is one ``make signoff NUM_THREADS=8`` in a fresh clone of commit
fe86abe, placed where the sign-off's lock check finds the locked limits,
with ``build/`` a link to an empty folder, and no step by hand. It built
every stage from synthesis to the GDS, ran the sign-off command on every
check in both modes and at all three corners, then the views, their
chip-level trial and the nine own checks. The command's last line was:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

The lock check compared the locked limits with the project's copy, and the
record check held the main figures to runs/signoff.csv, which run r030
wrote. The checkout was unchanged after the run (``git status`` empty).
The commits after fe86abe that belong to this release change only
README.md, documents under doc/ other than the pin order, records under
runs/ other than runs/signoff.csv, and scripts/power_tables.py, which
generates a record and which no stage or check reads.

Run r033 is ``signoff run signoff/clew_dms.toml --release -j 4`` on the
layout of r032, in the same clone, with an output folder of its own. The
release bars allow nothing open. Its last line was:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

As the command prints, a release of over 10,000 cells leaves out the kit's
extra DRC rules; r032 ran them, and they passed.

The main figures of release 1.5 are listed below beside those of release
1.4.

=================================  ===================  ==================  ==================
figure                             limit                release 1.4 (r016)  release 1.5 (r032)
=================================  ===================  ==================  ==================
setup, slow corner                 met                  +0.366 ns           +0.490 ns
setup, slow, fill as ground (own)  not below +0.034 ns  +0.034 ns           +0.222 ns
hold, fast corner                  met                  +0.046 ns           +0.034 ns
register skew, slow (own)          0.78 ns              0.733 ns            0.683 ns
register skew, typ (own)           0.51 ns              0.467 ns            0.407 ns
register skew, fast (own)          0.39 ns              0.338 ns            0.269 ns
SRAM lead, slow (own)              0.40 to 0.60 ns      0.459 to 0.497 ns   0.525 to 0.569 ns
latest sink, slow (own)            5.00 ns              3.367 ns            3.517 ns
clock-pin slew, typ                150 ps               80.6 ps             94.4 ps
port-register skew                 0.5 ns               0.319 ns            0.379 ns
memory-test read (own)             met                  +0.154 ns           +0.195 ns
IR drop, worst rail                3%                   0.16%               0.13%
placed cells                       about 31,000         38,977              38,832
standard-cell area                                      717,550 um2         669,283 um2
=================================  ===================  ==================  ==================

Hold at the fast corner fell from +0.046 to +0.034 ns and stays met. The ECO
reached +0.073 ns of its 0.10 ns margin on its own extraction.

9.4 Power
---------

The standard-cell power at the typical corner, from the sign-off power check
on the final netlist with the testbench's three runs, is listed below
against the targets of this release (Clew-DMS demosaic engine, section 10).

==============  ===============  ==================  ==================
load            target           release 1.4 (r016)  release 1.5 (r032)
==============  ===============  ==================  ==================
full            at most 62.0 mW  66.365 mW           47.998 mW
idle            at most 5.5 mW   8.660 mW, 13.0%     4.825 mW, 10.1%
1080p30, paced  at most 25.0 mW  29.306 mW, 44.2%    20.457 mW, 42.6%
==============  ===============  ==================  ==================

The clock tree fell from 40.954 to 22.720 mW at full load and its trunk
from 7.324 to 3.495 mW. The power report (Clew-DMS power) gives the
breakdown of both releases by group, clock-tree level, trunk part and unit.

9.5 Density
-----------

``make density`` runs the drc check of signoff/clew_dms_density.toml, which
is the block's configuration with the kit's density rules added, on the
final GDS. On the layout of r032, beside r033, it ended ``SIGNOFF PARTIAL
clew_dms_density (not signed off): 0 passed; open: drc`` with exit status 0:
every density rule passed but TM2.c, the global TopMetal2 density, which is
the density configuration's one pending row (runs/r032_release.rst). The
global densities inside the outline are listed below, from the deck's own
report.

==========  ===========  ===========  ================
layer       release 1.4  release 1.5  kit's range
==========  ===========  ===========  ================
Activ       38.04%       37.64%       35% to 55%
GatPoly     21.49%       21.62%       at least 15%
Metal1      42.29%       42.30%       35% to 60%
Metal2      38.73%       38.94%       35% to 60%
Metal3      41.67%       41.92%       35% to 60%
Metal4      50.25%       50.25%       35% to 60%
Metal5      42.29%       42.29%       35% to 60%
TopMetal1   42.03%       42.03%       25% to 70%
TopMetal2   0.00%        0.00%        25% to 70%, left to the chip
==========  ===========  ===========  ================

The chip's TopMetal2 grid and fill over the block must meet TM2.c and TM2.d
at the chip's level (Clew-DMS integration, section 1.3).

9.6 Weaknesses
--------------

No check of the sign-off is open. The items below are not covered in full
by any check, and each stays listed with its figure and cause.

==============================  ===========================  ==================================================
item                            figure                       cause
==============================  ===========================  ==================================================
memory-test read                +0.195 ns at the slow        the SRAM's timing view has no read arc from
                                corner (own check, r032)     ``A_BIST_CLK``, so sign-off does not time it; the
                                                             own check takes the memory-test access time to
                                                             be the functional one
metal fill in the timing        +0.222 ns setup at the slow  sign-off's parasitics leave the fill out; the own
                                corner (own check, r032)     check draws it in as ground, an upper bound of
                                                             its effect, since no extraction of floating fill
                                                             was available
mutant proofs                   mutants 28 and 108 proved    with ``test_mode`` free a stage-gate latch of the
                                with ``test_mode`` at 0      two copies can differ for half a cycle, which their
                                only                         implications do not allow (mutant 99 is proved
                                                             with it free)
chip-level trial                func only, no GDS merged,    the trial checks the views' pins, supply straps
                                no top DRC or IR drop        and port timing, not the merged chip
Liberty hold arc on ``rst_n``   at the fast corner           the model writer keeps no timing exception, so the
                                                             views carry a hold arc that the block's
                                                             constraints cut (Clew-DMS integration, section 4.3)
tree after routing              register skew read 0.1 to    the tree stage estimates wires from placement; the
                                0.22 ns low at the tree      branch window was narrowed for it, but the flow
                                stage, slow corner (r024)    does not predict the spread after routing
==============================  ===========================  ==================================================

The fill margin of release 1.4 (+0.034 ns against the ECO's aim of 0.05 ns)
is no longer a weakness: release 1.5 keeps +0.222 ns with the fill drawn
in.

The mutant counts of the sign-off command differ between runs of the same
RTL, because its own equivalence proofs run under a limit of processor time
and some end close to it (Clew-DMS verification, section 3). In r032 and in
r033 they were 30 of 30 general and 19 of 20 control mutants caught, with
mutant 108 the one survivor; mutants 28, 99 and 108 are proved equivalent by
the project's own proofs.

10. Release 1.4
===============

Release 1.4 is the hard macro built from the same RTL by the flow of commit
da396a5, run r016, with its records at commit 8e80d56. Its sign-off ended
``SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels`` on the
whole run r016 and with ``--release`` (run r017), and ``make density`` left
TM2.c alone open. Its layout is the one of release 1.3 (runs r013 and
r014). It took the kit's density rules out of the block's sign-off and into
``make density``, since they judge a chip's layers after the chip's fill
and TopMetal2 belongs to the chip (Clew-DMS demosaic engine, section 7.5).
Its clock tree drew 40.954 of its 66.365 mW of standard-cell power at full
load, and it misses the power targets of release 1.5. runs/r016_release.rst
records its runs, and the commit da396a5 holds its release notes.
