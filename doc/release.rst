.. ============================================================================
.. release.rst
.. Release 1.3 of the Clew-DMS macro
.. ============================================================================

=========================
Clew-DMS release 1.3
=========================

Release 1.3 is the hard macro built from the frozen RTL of commit 728f18d by
the flow of commit 948f03b, runs r013 and r014, which gave the same
layout. It is not signed off: the sign-off command ended SIGNOFF OPEN, with
30 checks passed and the one item of section 3 open. It replaces release
1.2 (run r012, flow of commit bb39c9a), whose setup at the slow corner fell
to -0.122 ns with its metal fill drawn into the parasitics as ground. The
ECO of release 1.3 repairs setup on those parasitics, and the layout meets
setup with the fill by +0.034 ns and without it by +0.366 ns.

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

The sign-off command ran every check on the layout of run r013 in both
modes and at all three corners, from ``make signoff`` in a clone whose
build folder had been begun empty, with every stage up to date, and gave
``SIGNOFF OPEN clew_dms (not signed off): 30 passed; open: drc; not
applicable: lock, rebuilt, levels``. Setup is met by +0.366 ns at the slow
corner and hold by +0.046 ns at the fast corner. A run with ``--release``
was not made on this layout; with the density row open it cannot pass. The
nine own checks of ``make signoff`` passed, among them the clock tree (SRAM
lead 0.459 to 0.497 ns at the slow corner, budget 0.40 to 0.60 ns), the
power breakdown, which now agrees with sign-off in every group, and the
setup with the metal fill drawn in as ground (+0.034 ns). The chip-level
trial of the views passed.

3. Open items
=============

The one open item is listed below.

==========================  ===========================  ================================================
check                       figure (runs r013, r014)     cause
==========================  ===========================  ================================================
TopMetal2 density           0% globally, minimum 25%     TopMetal2 is left to the chip's supply grid and
(sign-off, pending list)                                 routing, whose own fill meets the rule; the
                                                         limit cannot be met inside the block
==========================  ===========================  ================================================

The memory-test read is not timed by sign-off, because the SRAM's timing
view has no read arc from ``A_BIST_CLK``. An own check times it with the
functional access time, which gives +0.154 ns at the slow corner on run
r014. The metal fill is not in sign-off's parasitics. The own check that
draws it in as ground gives an upper bound of its effect, since the fill
floats in the chip, and no extraction of floating fill was run. The
chip-level trial of the views merges no GDS and times mode ``func`` only.
