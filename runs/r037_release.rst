.. ============================================================================
.. r037_release.rst
.. Release 1.6: the clean sign-off, the release run and the density run
.. ============================================================================

=====================================================================
r037 and r038: release 1.6 signed off
=====================================================================

Release 1.6 is one ``make signoff`` from an empty folder at commit 377e58c,
with the record check holding it to run r036's figures in runs/signoff.csv.

Runs
====

1. r037: ``make signoff NUM_THREADS=8`` in a fresh clone of commit 377e58c,
   placed where the sign-off's lock check finds the locked limits, with
   ``build/`` a link to an empty folder, and no step by hand. It took
   95.1 minutes: 58.8 for the flow from synthesis to the GDS (25.8 of them
   in detailed routing and 19.3 in the ECO, with its spares and four
   antenna rounds), 21.9 for the sign-off command and 14.4 for the
   views, the chip-level trial and the ten own checks. ``git status`` was
   empty after it.
2. r038: ``signoff run signoff/clew_dms.toml --release -j 4 --out
   build/signoff/release`` in the same clone after r037, beside ``make
   density NUM_THREADS=4``, which ran the density configuration's drc check
   on the same GDS.

r037's synthesized netlist, scan, tree and routed databases equal release
1.5's (run r032) byte for byte, and its final DEF and netlist equal run
r036's, on which the rehearsal r039 ran.

r037: the sign-off command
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
    PASS  placement    3 of 3 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  bench        15 of 15 items passed, 68 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  crossings    3 of 3 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  macros       7 of 7 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 90 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  corners      12 of 12 items passed, 92 s
    PASS  slack        39 of 39 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  frozen       8 of 8 items passed, 120 s
    PASS  exceptions   3 of 3 items passed, 166 s
    PASS  clocks       10 of 10 items passed, 166 s
    PASS  constrained  19 of 19 items passed, 167 s
    PASS  sdc          20 of 20 items passed, 168 s
    PASS  gatesim      24 of 24 items passed, 276 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  power        3 of 3 items passed, 327 s
    PASS  rtl          6 of 6 items passed, 338 s
    PASS  mutants      2 of 2 items passed, 367 s
    PASS  ir           2 of 2 items passed, 368 s
    PASS  lvs          10 of 10 items passed, 456 s
    PASS  drc          3 of 3 items passed, 1254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 42 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

The frozen check noted that its exception allows the 112 spare flops'
changes of logic and clock tree. r038 ended ``SIGNOFF PASS clew_dms: 32
passed; not applicable: rebuilt, levels``, with the note that a release of
over 10,000 cells leaves out the kit's extra DRC rules, which r037 ran.
``make density`` ended SIGNOFF PARTIAL with TM2.c alone open (exit 0).

The own checks of r037, each its own line:

::

    own-check-scan-shift     PASS: scan shift through 16 chains of at most 321 registers
    own-check-reset-x        PASS: no control output unknown after reset, short frames of 1 to 3 lines and good frames
    own-check-clock-tree     PASS: clock tree figures at slow, typ and fast
    own-check-utilization    PASS: utilization 56.7%, 93.1% of 5235 flops behind clock gates with 112 spare flops counted as ungated, 95.2% without them
    own-check-spares         PASS: 56 complete clusters, spares 3.35% of the cell area, reach at most 187.2 um
    own-check-latency        PASS: every judged frame within four line times plus 32 clocks, 12 runs
    own-check-power          PASS: idle/full 10.1%, paced/full 42.6%, load 48.017 mW, idle 4.828 mW, paced 20.466 mW of standard cells
    own-check-power-breakdown PASS: power breakdown of load idle paced
    own-check-bist-read      PASS: memory-test read setup 0.195 ns at the slow corner on 512 endpoints
    own-check-fill-timing    PASS: fill timing in func and shift (setup 0.230 ns at slow with the fill)
    own-checks: 10 passed, 0 failed

The clock-tree check read a register skew of 0.681, 0.404 and 0.268 ns and
SRAM leads of 0.529 to 0.573, 0.340 to 0.367 and 0.227 to 0.234 ns at the
slow, typical and fast corners. The chip-level trial passed, with +3.930 ns
of setup at the block pins (slow, ``out_ready``) and +0.075 ns of hold
(fast, ``rst_n``; +0.078 ns without it, at ``bist_en``).

Against release 1.5 the spares cost 0.019 mW at full load, 0.0003 mW of it
their leakage, and moved the setup by +0.004 ns and the hold by +0.003 ns.
Nothing was left open.
