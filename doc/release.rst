.. ============================================================================
.. release.rst
.. Release 1.4 of the Clew-DMS macro
.. ============================================================================

=========================
Clew-DMS release 1.4
=========================

Release 1.4 is the hard macro built from the frozen RTL of commit 728f18d by
the flow of commit da396a5, run r016, and it is signed off: the sign-off
command ended SIGNOFF PASS on the whole run and on the run with
``--release``. Its layout is the one of release 1.3 (runs r013 and r014;
strmcmp finds no difference). Release 1.4 changes the level at which the
kit's density rules are judged: the block's sign-off runs the kit's main and
extra rules as for a plain block, and the density rules, which judge a
chip's layers after the chip's fill, run on the final GDS from a second
configuration (``make density``), outside the block's verdict. Release 1.3
had them in its sign-off and ended SIGNOFF OPEN on the global TopMetal2
density alone, which no layout of the block can meet, since TopMetal2
belongs to the chip (Clew-DMS demosaic engine, section 7.5).

1. Delivered
============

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

2. Sign-off verdict
===================

Run r016 is one ``make signoff NUM_THREADS=8`` in a fresh clone of commit
da396a5, placed where the sign-off's lock check finds the locked limits,
with ``build/`` a link to an empty folder, and no step by hand. It built every stage from synthesis to the GDS,
ran the sign-off command on every check in both modes and at all three
corners, then the views, their chip-level trial and the nine own checks,
in 99.4 minutes. The command's last line was:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

Setup is met by +0.366 ns at the slow corner and hold by +0.046 ns at the
fast corner. The lock check compared the locked limits with the project's
copy, and the record check held the main figures to runs/signoff.csv. All
nine own checks passed, among them the clock tree (SRAM lead 0.459 to 0.497 ns at the
slow corner, budget 0.40 to 0.60 ns), the power breakdown, which agrees
with sign-off in every group, and setup with the metal fill drawn in as
ground (+0.034 ns). The chip-level trial of the views passed. The checkout
was unchanged after the run (``git status`` empty). The commits after
da396a5 that belong to this release change only README.md,
doc/release.rst, doc/integration.rst, doc/verification.rst and records
under runs/ other than runs/signoff.csv,
which no stage or check reads.

Run r017 is ``signoff run signoff/clew_dms.toml --release -j 4`` on the
layout of r016, in the same clone, with an output folder of its own. The
release bars allow nothing open. Its last line was:

::

    SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels

As the command prints, a release of over 10,000 cells leaves out the kit's
extra DRC rules; r016 ran them, and they passed.

3. Density
==========

``make density`` runs the drc check of signoff/clew_dms_density.toml, which
is the block's configuration with the kit's density rules added, on the
final GDS. On the layout of r016, after its sign-off, it ran the kit's deck
with the density rules and ended ``SIGNOFF PARTIAL clew_dms_density (not
signed off): 0 passed; open: drc`` with exit status 0: every density rule
passed but TM2.c, the global TopMetal2 density, which is the density
configuration's one pending row (runs/r016_release.rst). The global densities inside the
outline are listed below, from the deck's own report.

==========  ========  ================
layer       density   kit's range
==========  ========  ================
Activ       38.04%    35% to 55%
GatPoly     21.49%    at least 15%
Metal1      42.29%    35% to 60%
Metal2      38.73%    35% to 60%
Metal3      41.67%    35% to 60%
Metal4      50.25%    35% to 60%
Metal5      42.29%    35% to 60%
TopMetal1   42.03%    25% to 70%
TopMetal2   0.00%     25% to 70%, left to the chip
==========  ========  ================

The chip's TopMetal2 grid and fill over the block must meet TM2.c and TM2.d
at the chip's level (Clew-DMS integration, section 1.3).

4. Weaknesses
=============

No check of the sign-off is open. The items below are not covered in full
by any check, and each stays listed with its figure and cause.

==============================  ===========================  ==================================================
item                            figure                       cause
==============================  ===========================  ==================================================
memory-test read                +0.154 ns at the slow        the SRAM's timing view has no read arc from
                                corner (own check, r016)     ``A_BIST_CLK``, so sign-off does not time it; the
                                                             own check takes the memory-test access time to
                                                             be the functional one
metal fill in the timing        +0.034 ns setup at the slow  sign-off's parasitics leave the fill out; the own
                                corner (own check, r016)     check draws it in as ground, an upper bound of
                                                             its effect, since no extraction of floating fill
                                                             was available
fill margin                     +0.034 ns against the ECO's  the cells that the ECO would size next do not fit
                                aim of 0.05 ns               at their origins; ten rounds in place of five gave
                                                             +0.036 ns (run r015)
mutant proofs                   mutants 28 and 108 proved    with ``test_mode`` free a stage-gate latch of the
                                with ``test_mode`` at 0      two copies can differ for half a cycle, which their
                                only                         implications do not allow (mutant 99 is proved
                                                             with it free)
chip-level trial                func only, no GDS merged,    the trial checks the views' pins, supply straps
                                no top DRC or IR drop        and port timing, not the merged chip
Liberty hold arc on ``rst_n``   1.33 ns at the fast corner   the model writer keeps no timing exception, so the
                                                             views carry a hold arc that the block's
                                                             constraints cut (Clew-DMS integration, section 4.3)
==============================  ===========================  ==================================================

The mutant counts of the sign-off command differ between runs of the same
RTL, because its own equivalence proofs run under a limit of processor time
and some end close to it (Clew-DMS verification, section 3). In r016 they
were 30 of 30 general and 19 of 20 control mutants caught, and in r017 29 of 30 and 19 of 20; mutants 28, 99 and 108 are proved equivalent by the project's own proofs.
