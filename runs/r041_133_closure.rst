.. ============================================================================
.. r041_133_closure.rst
.. First layout closed at the 133 MHz grade
.. ============================================================================

==========================================
r041: first layout closed at 7.5 ns
==========================================

``make gds NUM_THREADS=8`` at commit 05acf4a built the first layout whose
flow times every stage at 7.5 ns, with the capture chains of the tree
stage aimed at an offset of 0.85 ns and the flow's SRAM view carrying the
memory-test read arc (Clew-DMS demosaic engine, section 12.3). The RTL is
that of release 1.6. The tree stage repaired setup to +0.042 ns on
placement estimates, global routing to +0.049 ns with no overflow, and the
ECO's repair on the extraction with the fill ended at +0.073 ns after
sizing two cells.

Sign-off's timing group
=======================

``signoff run signoff/clew_dms_133.toml --only timing`` and the same on
``signoff/clew_dms.toml``, each with its own output folder:

=======================  ==========  ==========  =====================================
figure                   7.5 ns      8.333 ns    release 1.6 at 8.333 ns (r037)
=======================  ==========  ==========  =====================================
setup, slow              +0.159 ns   +0.992 ns   +0.494 ns
hold, fast               +0.097 ns   +0.097 ns   +0.037 ns
verdict of the group     FAIL        FAIL        PASS
=======================  ==========  ==========  =====================================

Both configurations failed the same two items:

* ``fanout``: ``clkbuf_0_u_bist_port.return_clk/X`` drove 16 loads, at most
  8. The tree builder left out the buffers of the short H-tree segments
  of this small sink region (64 registers in 130 by 80 um), so the root
  buffer drove all 16 buffers of the fourth level.
* ``port_skew`` in the functional mode at the slow and typical corners:
  1.118 ns at ``u_raw2.rdata[43]``, against 0.5 ns, 4 of 357 port
  registers over. Four capture registers ended scan chains and so were port
  registers of ``scan_out``.

Own checks
==========

The clock-tree check on sign-off's parasitics failed at the slow and
typical corners of both grades and passed at the fast one:

======  ==============  ==============  ==============  ==============
corner  register skew   SRAM lead       capture offset  latest sink
======  ==============  ==============  ==============  ==============
slow    0.601           0.539 to 0.682  0.838 to 1.159  4.509
typ     0.349           0.355 to 0.440  0.518 to 0.711  2.812
fast    0.218           0.241 to 0.279  0.352 to 0.483  1.897
======  ==============  ==============  ==============  ==============

The leads of the east lower channel (``u_green0``, ``u_green1``) passed
the ceilings of 0.60 and 0.39 ns, and three capture offsets the upper
bound of 1.10 ns. Against the tree stage's estimates the routed leads moved
by -0.084 to +0.027 ns by channel, and the offsets by -0.04 to +0.25 ns.
The clock pin of ``u_raw3.u_capture_gate`` slewed at 171 ps at the typical
corner: the placer had put the gate by its SRAM, 420 um from the
sg13g2_buf_4 that drives it from the spine.

With the fill drawn in, setup at 7.5 ns was +0.006 ns (own fill check),
below the target of 0.05 ns, on a path from ``u_raw3.rdata[1]``, the
SRAM with the highest capture offset, to ``u_line_buffer.slice_out[53]``.
At 8.333 ns it was +0.839 ns. The memory-test read kept +0.484 ns with the
fill at 7.5 ns (estimate, ``u_green0``). Within 0.15 ns of failing with
the fill there remained 3 register paths and 1 ``out_ready`` path
(+0.148 ns); no SRAM read.

=========================  ===========  =====================================
figure                     r041         release 1.6 (r037)
=========================  ===========  =====================================
cells                      40,926       40,579
cell area                  696,737 um2  692,509 um2
utilization                56.8%        56.7%
gated flops                93.1%        93.1%
hold buffers, tree stage   1,595        1,239
=========================  ===========  =====================================

Changes for the next run
========================

* The tree stage splits any clock net over the fanout limit with a level
  of sg13g2_buf_8, and sizes a tree buffer by the span of its loads and
  itself, so that a gate placed away from its driver gets a stronger one.
* The scan stage keeps the capture registers (and the synchronizer) off
  both ends of every chain.
* The capture offset is aimed at 0.80 ns and the ``A_CLK`` lead at
  0.57 ns on the tree stage's estimates.
* The fill check holds setup to 0.05 ns, the target, instead of zero.
