.. ============================================================================
.. release.rst
.. Release 1.1 of the Clew-DMS macro
.. ============================================================================

=========================
Clew-DMS release 1.1
=========================

Release 1.1 is the hard macro built from the frozen RTL of commit 728f18d by
the flow of commit bd83d6e, run r010. It is not signed off: the sign-off
command ended SIGNOFF OPEN, with 30 checks passed and the one item of
section 3 open. It replaces release 1.0 (run r005, flow of commit 43cca2b),
whose clock-pin slew and SRAM read-data load misses it mends.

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

The sign-off command ran every check on the layout of run r010 in both
modes and at all three corners, from ``make signoff`` with every stage up
to date, and gave ``SIGNOFF OPEN clew_dms (not signed off): 30 passed; open:
drc; not applicable: lock, rebuilt, levels``. Setup is met by +0.094 ns at
the slow corner and hold by +0.032 ns at the fast corner. A run with
``--release`` was not made on this layout; with the density row open it
cannot pass. Of the own checks, six of seven passed (section 3).

3. Open items
=============

==========================  ===========================  ================================================
check                       figure (run r010)            cause
==========================  ===========================  ================================================
TopMetal2 density           0% globally, minimum 25%     TopMetal2 is left to the chip's supply grid and
(sign-off, pending list)                                 routing, whose own fill meets the rule; the
                                                         limit cannot be met inside the block
SRAM clock lead (own        0.367 and 0.368 ns on        the routed clock trunk of the west upper
clock-tree check)           ``u_raw2`` and ``u_raw3`` at channel came out 57 ps slower than on r005,
                            the slow corner, budget      while the tree stage aims at 0.50 ns on
                            0.40 to 0.60 ns              placement estimates
power breakdown (own        logic group 4.557 against    likely the read-data buffers' nets, which the
script)                     sign-off's 4.596 mW at full  breakdown finds no activity for; not confirmed
                            load, allowed 0.023 mW
==========================  ===========================  ================================================

The memory-test read is not timed by sign-off, because the SRAM's timing
view has no read arc from ``A_BIST_CLK``. An own check times it with the
functional access time, which gives +0.133 ns at the slow corner on run
r010. The fill is not in the extracted parasitics.
