.. ============================================================================
.. r016_release.rst
.. Release 1.4: the clean sign-off, the release run and the density run
.. ============================================================================

=====================================================================
r016 and r017: release 1.4 signed off
=====================================================================

Release 1.3 ended SIGNOFF OPEN on one item, the kit's global TopMetal2
density (TM2.c), which came into the block's sign-off with the density
rules. Those rules judge a chip's layers after the chip's fill, and
TopMetal2 belongs to the chip (Clew-DMS demosaic engine, section 7.5), so
no layout of the block can meet TM2.c. Commit d463251 takes the density
rules out of signoff/clew_dms.toml, so that the block runs the kit's main
and extra rules as a plain block does, and runs them from a second
configuration, signoff/clew_dms_density.toml (``make density``), whose one
pending row is TM2.c. The GDS and its fill are unchanged. The same commit
makes the pin table (Clew-DMS pin order) hold only what the layout fixes,
since a rebuild from an empty folder at commit bac124d had rewritten it with
no run name and left the checkout changed. Commit da396a5 adds the
equivalence proof of mutant 99 (Clew-DMS verification, section 3.1).

Runs
====

1. Before the clean run, the release run and the density run were tried
   on the layout of r014 with the configuration of commit d463251:
   ``signoff run signoff/clew_dms.toml --release -j 4`` gave ``SIGNOFF PASS
   clew_dms: 32 passed; not applicable: rebuilt, levels``, and the density
   run gave ``SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed;
   open: drc`` with TM2.c the one failing rule, in 1,336 s. Neither is a
   run of the release.
2. r016: ``make signoff NUM_THREADS=8`` in a fresh clone of commit da396a5,
   placed where the sign-off's lock check finds the locked limits, with
   ``build/`` a link to an empty folder, and no step by hand. It took
   99.4 minutes: 60 for the flow from synthesis to the GDS, 22 for the
   sign-off command, 17 for the views, the chip-level trial and the nine
   own checks. The mutant proofs of ``make -j 5 mutant-proofs`` ran on the
   same machine for part of that time. ``git status`` was empty after it.
3. r017: ``signoff run signoff/clew_dms.toml --release -j 4 --out
   build/signoff/release`` in the same clone after r016, beside
   ``make density NUM_THREADS=4``, which ran the density configuration's
   drc check on the same GDS; then ``make check-views NUM_THREADS=4``
   (PASS: the views' port slack within 44 ps of the flat layout at the
   slow corner and 13 ps at the fast one).

r016's final DEF and netlist equal r014's byte for byte, and strmcmp finds
no difference between the two GDS files, which differ in their time stamps
only. Every figure of r016 below equals r014's, so runs/signoff.csv was not
recorded again, and the record check passed against it.

r016: the sign-off command
==========================

The command's own lines, with its notes left out and the build folder
written as ``build``:

::

    signoff 1.6d: clew_dms (block, ihp-sg13g2); logs in build/signoff/clew_dms
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  placement    3 of 3 items passed, 61 s
    PASS  crossings    3 of 3 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 97 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  corners      12 of 12 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  frozen       7 of 7 items passed, 128 s
    PASS  constrained  19 of 19 items passed, 174 s
    PASS  clocks       10 of 10 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  sdc          20 of 20 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 284 s
    PASS  routing      6 of 6 items passed, 328 s
    PASS  power        3 of 3 items passed, 333 s
    PASS  rtl          6 of 6 items passed, 352 s
    PASS  ir           2 of 2 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 382 s
    PASS  lvs          10 of 10 items passed, 464 s
    PASS  drc          3 of 3 items passed, 1274 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 48 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

The drc check ran the kit's main and extra rules (862 rules) and noted that
density was not checked. The mutants check read ``30 of 30 caught (4 others
proved equivalent)`` over all modules and ``19 of 20 caught (2 others proved
equivalent)`` in control logic, with mutant 108 the one survivor; mutants
28 and 99 were proved equivalent by the command in this run (11.2 s and
3.5 s of its 15 s limit).

After the command, ``make signoff`` ran the views, the chip-level trial
(``PASS: chip trial (floorplan route timing)``: 359 of 359 pins reached,
every strap joined, worst hold +0.023 ns fast on ``rst_n``) and the own
checks (``own-checks: 9 passed, 0 failed``).

=====================================  ===============================
figure                                 r016 (equal to r014)
=====================================  ===============================
setup, slow corner                     +0.366 ns (+0.36596)
setup, slow, grounded fill (own)       +0.034 ns
hold, fast corner                      +0.046 ns (+0.045933)
SRAM lead, slow (budget 0.40-0.60)     0.459 to 0.497 ns
register skew, slow (budget 0.78)      0.733 ns
clock-pin slew, typ (limit 150)        80.6 ps
worst ``A_DOUT`` load (limit 64)       42.2 fF (slow)
placed cells                           38,977
standard-cell area                     717,550 um2
power, full load                       84.094 mW
idle / paced of full (cells)           13.0% / 44.2%
IR drop, worst rail                    0.16% (VSS)
memory-test read (own check)           +0.154 ns
utilization, gated flops               57.4%, 95.2% of 5,123
=====================================  ===============================

r017: the release run
=====================

::

    signoff 1.6d: clew_dms (block, ihp-sg13g2); logs in build/signoff/release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  crossings    3 of 3 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   19 of 19 items passed, 365 s
    PASS  frozen       7 of 7 items passed, 367 s
    PASS  corners      12 of 12 items passed, 367 s
    PASS  slack        39 of 39 items passed, 367 s
    PASS  routing      6 of 6 items passed, 372 s
    PASS  clocks       10 of 10 items passed, 542 s
    PASS  exceptions   3 of 3 items passed, 542 s
    PASS  constrained  19 of 19 items passed, 542 s
    PASS  sdc          20 of 20 items passed, 542 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  power        3 of 3 items passed, 700 s
    PASS  bench        15 of 15 items passed, 703 s
    PASS  drc          3 of 3 items passed, 759 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  macros       7 of 7 items passed, 759 s
    PASS  ir           2 of 2 items passed, 765 s
    PASS  gatesim      24 of 24 items passed, 780 s
    PASS  rtl          6 of 6 items passed, 789 s
    PASS  lvs          10 of 10 items passed, 845 s
    PASS  mutants      2 of 2 items passed, 888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 123 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

Density
=======

``make density`` on r016's GDS, which exited with status 0 (the reason of
the pending row and the list of checks not run are shortened where marked):

::

    signoff 1.6d: clew_dms_density (block, ihp-sg13g2); logs in build/signoff/clew_dms_density
    OPEN  drc          3 of 4 items passed, 1507 s
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1092.96, 782.46) in clew_dms [open: ...]
    SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed; open: drc; not run: every other check

The deck's own report of the global densities inside the outline:

::

    Activ      Density % = 38.04%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.49%  [Min = 15.00%]
    Metal1     Density % = 42.29%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 38.73%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 41.67%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 50.25%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 42.29%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 42.03%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
    LBE        Density % =  0.00%  [Max = 20.00%]

TM2.c is the density configuration's one pending row; TopMetal2 is the
chip's (Clew-DMS integration, section 1.3). TM2.d, the maximum of 70%,
passes at 0%.

Not run
=======

The mutant proofs ran from a second checkout of commit da396a5, with the
same RTL and proof files, and not inside the clone of r016.
