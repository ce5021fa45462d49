.. ============================================================================
.. release.rst
.. Release 1.2 of the Clew-DMS macro
.. ============================================================================

=========================
Clew-DMS release 1.2
=========================

Release 1.2 is the hard macro built from the frozen RTL of commit 728f18d by
the flow of commit bb39c9a, run r012. It is not signed off: the sign-off
command ended SIGNOFF OPEN, with 30 checks passed and the one item of
section 3 open. It replaces release 1.1 (run r010, flow of commit bd83d6e),
whose SRAM clock lead at the slow corner was under the specification's
budget on two SRAMs, and it adds 0.092 ns of setup slack at the slow corner.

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

The sign-off command ran every check on the layout of run r012 in both
modes and at all three corners, from ``make signoff`` with every stage up
to date, and gave ``SIGNOFF OPEN clew_dms (not signed off): 30 passed; open:
drc; not applicable: lock, rebuilt, levels``. Setup is met by +0.186 ns at
the slow corner and hold by +0.046 ns at the fast corner. A run with
``--release`` was not made on this layout; with the density row open it
cannot pass. The seven own checks of ``make signoff`` passed, the
clock-tree check among them (SRAM lead 0.460 to 0.497 ns at the slow
corner, budget 0.40 to 0.60 ns).

3. Open items
=============

The open items are listed below.

==========================  ===========================  ================================================
check                       figure (run r012)            cause
==========================  ===========================  ================================================
TopMetal2 density           0% globally, minimum 25%     TopMetal2 is left to the chip's supply grid and
(sign-off, pending list)                                 routing, whose own fill meets the rule; the
                                                         limit cannot be met inside the block
power breakdown (own        logic group 4.514 against    the activity propagation of its session never
script, not part of         sign-off's 4.553 mW at full  reaches the 1,314 pins behind the SRAM outputs,
``make signoff``)           load, allowed 0.023 mW       so their recorded activity is not applied
==========================  ===========================  ================================================

The memory-test read is not timed by sign-off, because the SRAM's timing
view has no read arc from ``A_BIST_CLK``. An own check times it with the
functional access time, which gives +0.154 ns at the slow corner on run
r012. The fill is not in the extracted parasitics.
