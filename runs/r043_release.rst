.. ============================================================================
.. r043_release.rst
.. Release 1.7: records, the clean sign-off, release and density runs
.. ============================================================================

=====================================================================
r042 to r044: release 1.7 signed off at both grades
=====================================================================

Release 1.7 is one ``make signoff`` from an empty folder at commit
25020c6, whose record check held both configurations to the figures
that run r042 wrote into runs/signoff.csv.

Runs
====

1. r042: ``make gds NUM_THREADS=8`` of the flow of commit 6926dde. Its
   sign-off runs with ``--record`` renewed runs/signoff.csv:
   ``signoff run signoff/clew_dms.toml --record -j 4`` in the checkout,
   and the same for ``clew_dms_133`` side by side in a second checkout of
   the same commit, whose 21 rows were joined to the file. Both ended
   SIGNOFF PASS with 31 checks passed and the record check not applicable
   while recording. The views, the chip-level trial at both periods,
   ``make check-views`` at both periods and the own checks at both periods
   followed on the same layout.
2. r043: ``make signoff NUM_THREADS=8`` in a fresh clone of commit
   25020c6, placed where the sign-off's lock check finds the locked
   limits, with ``build/`` a link to an empty folder, and no step by hand.
   It took 107.6 minutes: 68.7 for the flow from synthesis to the GDS, 25.1 for the two sign-off runs side by side and 13.8 for the views, both chip-level trials and the own checks of both grades side by side. It ended with exit status 2, since the own clock-tree check failed (below). ``git status`` was empty after it.
3. r044: ``signoff run signoff/clew_dms.toml --release -j 2`` and the same
   for ``clew_dms_133``, side by side, and ``make density NUM_THREADS=4``,
   on the layout of r042, which r043 rebuilt: their final DEF and netlist are equal byte for byte, and strmcmp finds no difference between the GDS files, which differ only in the GDS header's time stamp. r043's synthesized netlist, scan, tree and routed databases equal r042's too; its global-route database is not equal to r042's (8 bytes shorter), while the routed database after it is.

r043: the sign-off command
==========================

The last lines of both configurations, which ran side by side:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

The views were written, and the chip-level trial passed at both periods
(setup +3.807 and +2.974 ns, hold +0.104 ns at the block pins). The own
checks ended ``own-checks: 10 passed, 1 failed`` at 8.333 ns and ``6
passed, 1 failed`` at 7.5 ns, the period-dependent seven. The failure is
the clock-tree check at the slow corner at both periods, on the capture
offset of ``u_green0``: ``FAIL: capture offset of u_green0.u_macro
1.122 ns at slow, outside 0.70 to 1.10 ns`` (and outside -0.30 to
1.10 ns at 8.333 ns); the typical and fast corners passed. Every other own
check passed: scan shift, reset X, utilization (56.9%, 93.1% gated),
spares (3.32%, reach 184.1 um), latency, power and its breakdown at both
grades, the memory-test read (+1.310 and +0.477 ns without the fill,
+1.291 and +0.458 ns with it) and the fill check (+0.886 and +0.053 ns).

r044: the release runs
======================

Both runs passed every check, each with its own output folder; the lines
of ``clew_dms_133``, with its notes and figures line left out:

::

    signoff 1.6d: clew_dms_133 (block, ihp-sg13g2); logs in build/signoff/release_133
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  crossings    3 of 3 items passed, 137 s
    PASS  frozen       8 of 8 items passed, 331 s
    PASS  placement    3 of 3 items passed, 342 s
    PASS  antenna      1 of 1 items passed, 362 s
    PASS  routing      6 of 6 items passed, 429 s
    PASS  grid         7 of 7 items passed, 493 s
    PASS  equiv        6 of 6 items passed, 666 s
    PASS  drc          3 of 3 items passed, 871 s
    PASS  parasitics   3 of 3 items passed, 899 s
    PASS  electrical   19 of 19 items passed, 899 s
    PASS  corners      12 of 12 items passed, 900 s
    PASS  slack        39 of 39 items passed, 900 s
    PASS  macros       7 of 7 items passed, 999 s
    PASS  bench        15 of 15 items passed, 1011 s
    PASS  lvs          10 of 10 items passed, 1014 s
    PASS  coverage     3 of 3 items passed, 1014 s
    PASS  power        3 of 3 items passed, 1042 s
    PASS  clocks       10 of 10 items passed, 1052 s
    PASS  constrained  19 of 19 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 1052 s
    PASS  sdc          20 of 20 items passed, 1052 s
    PASS  rtl          6 of 6 items passed, 1087 s
    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  ir           2 of 2 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1196 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 133 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels

``clew_dms`` ended ``SIGNOFF PASS clew_dms: 32 passed; not applicable:
rebuilt, levels`` in the same way. The mutants were 30 of 30 general and 19
of 20 control (108 the survivor that ``make mutant-proofs`` proves
equivalent) in both. ``make density NUM_THREADS=4`` on the same GDS ended ``SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed; open: drc`` with exit status 0, every density rule passing but TM2.c, the global TopMetal2 density, which the chip meets. The global densities were Activ 37.59%, GatPoly 21.51%, Metal1 42.07%, Metal2 38.65%, Metal3 41.63%, Metal4 50.21%, Metal5 42.17%, TopMetal1 42.03% and TopMetal2 0.00%.

Before and after
================

The main figures of release 1.7 at each grade against release 1.6 (run
r037) are listed below; the release notes, section 7.3, give the clock tree
at every corner.

=================================  ==================  ==================  ==================
figure                             release 1.6 (r037)  1.7 at 120 MHz      1.7 at 133 MHz
=================================  ==================  ==================  ==================
setup, slow corner                 +0.494 ns           +0.997 ns           +0.164 ns
setup, slow, fill as ground (own)  +0.230 ns           +0.886 ns           +0.053 ns
memory-test read, fill (own)       n/r                 +1.291 ns           +0.458 ns
hold, fast corner                  +0.037 ns           +0.084 ns           +0.084 ns
capture offset, slow (own)         -0.220 to 0.136 ns  0.866 to 1.122 ns   0.866 to 1.122 ns
SRAM lead, slow (own)              0.529 to 0.573 ns   0.432 to 0.547 ns   0.432 to 0.547 ns
latest sink, slow (own)            3.517 ns            4.317 ns            4.317 ns
port-register skew                 0.371 ns            0.329 ns            0.329 ns
clock-pin slew, typ                94.4 ps             82.5 ps             82.5 ps
IR drop, worst rail                0.13%               0.14%               0.15%
power, full / idle / paced         48.017 / 4.828 /    48.437 / 4.866 /    53.822 / 5.406 /
                                   20.466 mW           20.637 mW           22.930 mW
placed cells                       40,579              40,943              40,943
standard-cell area                 692,509 um2         698,308 um2         698,308 um2
utilization                        56.7%               56.9%               56.9%
hold buffers                       1,634               1,985               1,985
chip trial, setup / hold           +3.930 / +0.075 ns  +3.807 / +0.104 ns  +2.974 / +0.104 ns
=================================  ==================  ==================  ==================

The area grew by 5,799 um2, all of it in hold buffers (5,717 um2), the
capture chains (653 um2) and the clock tree (399 um2), while the repair
buffers lost 943 um2 and the logic cells 27 um2: no cell grew from
upsizing. The capture offset of ``u_green0`` misses its upper bound of
1.10 ns (release notes, section 7.7).

