.. ============================================================================
.. r032_release.rst
.. Release 1.5: the clean sign-off, the release run and the density run
.. ============================================================================

=====================================================================
r032 and r033: release 1.5 signed off
=====================================================================

Run r030 passed sign-off with the new clock tree, but it was built in steps
(runs/r018_clock_power.rst), so release 1.5 is one ``make signoff`` from an
empty folder at commit fe86abe, the last commit of the flow, with the record
check holding it to r030's figures in runs/signoff.csv.

Runs
====

1. r032: ``make signoff NUM_THREADS=8`` in a fresh clone of commit fe86abe,
   placed where the sign-off's lock check finds the locked limits, with
   ``build/`` a link to an empty folder, and no step by hand. It took
   90.9 minutes: 52.0 for the flow from synthesis to the GDS (25.6 of them
   in detailed routing, with three antenna rounds, and 12.9 in the ECO),
   22.6 for the sign-off command and 16.3 for the views, the chip-level
   trial and the nine own checks. ``git status`` was empty after it.
2. r033: ``signoff run signoff/clew_dms.toml --release -j 4 --out
   build/signoff/release`` in the same clone after r032, beside ``make
   density NUM_THREADS=4``, which ran the density configuration's drc check
   on the same GDS, and ``make check-views NUM_THREADS=4`` (PASS: the
   views' port slack within 48 ps of the flat layout at the slow corner and
   13 ps at the fast one).

r032's scan database equals r016's, and its tree database r029's, byte
for byte. Its global-route database differs from r029's in 767 bytes, with
the same log. Its routed database equals r029's, and its ECO and final
databases, final DEF and netlist equal r030's, byte for byte. strmcmp finds
no difference between r032's GDS and r030's, which differ in their time
stamps only. Every figure of r032 below therefore equals r030's, and the
record check passed against runs/signoff.csv.

r032: the sign-off command
==========================

The command's own lines, with its notes and figures line left out and the
build folder written as ``build``:

::

    signoff 1.6d: clew_dms (block, ihp-sg13g2); logs in build/signoff/clew_dms
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  bench        15 of 15 items passed, 72 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  crossings    3 of 3 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  macros       7 of 7 items passed, 93 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 97 s
    PASS  corners      12 of 12 items passed, 97 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  frozen       7 of 7 items passed, 132 s
    PASS  constrained  19 of 19 items passed, 182 s
    PASS  exceptions   3 of 3 items passed, 182 s
    PASS  clocks       10 of 10 items passed, 183 s
    PASS  sdc          20 of 20 items passed, 183 s
    PASS  gatesim      24 of 24 items passed, 256 s
    PASS  power        3 of 3 items passed, 316 s
    PASS  routing      6 of 6 items passed, 346 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  ir           2 of 2 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 402 s
    PASS  lvs          10 of 10 items passed, 492 s
    PASS  drc          3 of 3 items passed, 1310 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 44 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

The mutants check read ``30 of 30 caught (4 others proved equivalent)``
over all modules and ``19 of 20 caught (2 others proved equivalent)`` in
control logic, with mutant 108 the one survivor; mutants 28 and 99 were
proved equivalent by the command in this run.

After the command, ``make signoff`` ran the views, the chip-level trial
(``PASS: chip trial (floorplan route timing)``: 359 of 359 pins reached,
every strap joined, worst hold +0.029 ns fast on ``rst_n``) and the own
checks (``own-checks: 9 passed, 0 failed``), whose lines were:

::

    own-check-scan-shift     PASS: scan shift through 16 chains of at most 321 registers (build/clew_dms/final.v)
    own-check-reset-x        PASS: no control output unknown after reset, short frames of 1 to 3 lines and good frames (build/clew_dms/final.v, seed 1)
    own-check-clock-tree     PASS: clock tree figures at slow, typ and fast (build/clew_dms/final.odb)
    own-check-utilization    PASS: utilization 56.0%, 95.2% of 5123 flops behind clock gates (build/clew_dms/final.odb)
    own-check-latency        PASS: every judged frame within four line times plus 32 clocks, 12 runs in each of build/signoff/clew_dms/bench
    own-check-power          PASS: idle/full 10.1%, paced/full 42.6%, load 47.998 mW, idle 4.825 mW, paced 20.457 mW of standard cells
    own-check-power-breakdown PASS: power breakdown of load idle paced, tables in build/own_checks/power_breakdown
    own-check-bist-read      PASS: memory-test read setup 0.195 ns at the slow corner on 512 endpoints, worst u_raw2.rdata[19]$_DFF_PN0_/D
    own-check-fill-timing    PASS: fill timing in func and shift (build/clew_dms/final.odb)

The main figures are listed below against release 1.4.

======================================  ==================  =====================
figure                                  release 1.4 (r016)  release 1.5 (r032)
======================================  ==================  =====================
setup, slow corner                      +0.366 ns           +0.490 ns (+0.490239)
setup, slow, grounded fill (own)        +0.034 ns           +0.222 ns
hold, fast corner                       +0.046 ns           +0.034 ns (+0.034309)
register skew, slow (own, budget 0.78)  0.733 ns            0.683 ns
SRAM lead, slow (budget 0.40-0.60)      0.459 to 0.497 ns   0.525 to 0.569 ns
clock-pin slew, typ (limit 150)         80.6 ps             94.4 ps
port-register skew (limit 0.5)          0.319 ns            0.379 ns
placed cells                            38,977              38,832
standard-cell area                      717,550 um2         669,283 um2
utilization                             57.4%               56.0%
power, full load                        84.094 mW           65.727 mW
standard cells, full load               66.365 mW           47.998 mW
standard cells, idle                    8.660 mW (13.0%)    4.825 mW (10.1%)
standard cells, paced                   29.306 mW (44.2%)   20.457 mW (42.6%)
IR drop, worst rail                     0.16% (VSS)         0.13% (VSS, 1.51 mV)
memory-test read (own check)            +0.154 ns           +0.195 ns
gated flops                             95.2% of 5,123      95.2% of 5,123
======================================  ==================  =====================

runs/r032_power.rst holds the power breakdown of both releases, generated
by scripts/power_tables.py from the own checks' folders of r016 and r032,
and runs/r030_reports.rst the worst paths and the congestion of the same
layout.

r033: the release run
=====================

::

    signoff 1.6d: clew_dms (block, ihp-sg13g2); logs in build/signoff/release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 16 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  frozen       7 of 7 items passed, 115 s
    PASS  crossings    3 of 3 items passed, 133 s
    PASS  macros       7 of 7 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 232 s
    PASS  electrical   19 of 19 items passed, 278 s
    PASS  corners      12 of 12 items passed, 294 s
    PASS  slack        39 of 39 items passed, 295 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  clocks       10 of 10 items passed, 407 s
    PASS  exceptions   3 of 3 items passed, 407 s
    PASS  constrained  19 of 19 items passed, 407 s
    PASS  sdc          20 of 20 items passed, 407 s
    PASS  lvs          10 of 10 items passed, 499 s
    PASS  antenna      1 of 1 items passed, 514 s
    PASS  bench        15 of 15 items passed, 533 s
    PASS  coverage     3 of 3 items passed, 534 s
    PASS  power        3 of 3 items passed, 556 s
    PASS  gatesim      24 of 24 items passed, 577 s
    PASS  rtl          6 of 6 items passed, 586 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 709 s
    PASS  drc          3 of 3 items passed, 719 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 90 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

As the command notes, a release of over 10,000 cells leaves out the kit's
extra DRC rules; r032 ran them, and they passed. The mutants check gave the
counts of r032.

Density
=======

``make density`` on r032's GDS, beside r033, exited with status 0 after
1,261 s (the reason of the pending row and the list of checks not run are
shortened where marked):

::

    signoff 1.6d: clew_dms_density (block, ihp-sg13g2); logs in build/signoff/clew_dms_density
    OPEN  drc          3 of 4 items passed, 1261 s
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1092.96, 782.46) in clew_dms [open: ...]
    SIGNOFF PARTIAL clew_dms_density (not signed off): 0 passed; open: drc; not run: every other check

The deck's own report of the global densities inside the outline, equal to
r030's:

::

    Activ      Density % = 37.64%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.62%  [Min = 15.00%]
    Metal1     Density % = 42.30%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 38.94%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 41.92%  [Min = 35.00%,  Max = 60.00%]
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

The mutant proofs of ``make mutant-proofs`` were not run again for this
release, since the RTL and the proof files are those of release 1.4
(Clew-DMS verification, section 3.1).

Flow timing
===========

``make flow-timing NUM_THREADS=4`` on r032's final database, after r033,
gave the flow's extracted slack listed below against sign-off's, in ns.

=====  ======  ==========  ==========  =========  =========
mode   corner  flow setup  sign-off    flow hold  sign-off
                           setup                  hold
=====  ======  ==========  ==========  =========  =========
func   slow    +0.311      +0.490      +0.203     +0.103
func   typ     +1.860      +1.975      +0.142     +0.071
func   fast    +2.729      +2.801      +0.073     +0.034
shift  slow    +16.781     +16.781     +0.230     +0.103
shift  typ     +18.042     +18.042     +0.154     +0.071
shift  fast    +18.743     +18.743     +0.094     +0.034
=====  ======  ==========  ==========  =========  =========

In mode ``shift`` the setup figures agree. Sign-off's worst setup path in
``func`` and its worst hold path at the fast corner start at ports
(``out_ready`` and ``in_pixel0[2]``), whose input delay each timer counts
from its own reference register (runs/r018_clock_power.rst). The worst hold
paths at the slow and typical corners were not compared path by path. The
flow reads hold higher than sign-off at every corner, so its own hold figure
does not stand in for sign-off's.
