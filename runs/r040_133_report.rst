.. ============================================================================
.. r040_133_report.rst
.. Release 1.6's layout timed against the 133 MHz grade
.. ============================================================================

=====================================================
r040: release 1.6's layout against the 7.5 ns period
=====================================================

The layout of release 1.6 (run r037, built from commit 377e58c) was timed
against the 133 MHz grade before any change to the design, with the period
a variable of the functional mode:

* ``signoff run signoff/clew_dms_133.toml --only timing -j 4`` on the
  layout of r037: ``SIGNOFF FAIL``, 7 of 8 timing checks passed, the slack
  check failed at ``setup/func/slow_1p08V_125C``: -0.33861 ns,
  ``out_ready`` to ``u_stream_output.out_blue0[10]``, 63 of 12,169
  endpoints missing by 8.956 ns in all. Hold +0.036675 ns, as at 8.333 ns.
  Every other check of the group (parasitics, corners, electrical,
  constrained, clocks, exceptions, sdc) passed.
* ``signoff run signoff/clew_dms.toml --only timing -j 4`` on the same
  layout, with the SDC's period now read from ``FUNC_PERIOD_NS``:
  8 of 8 passed, setup +0.49439 ns and hold +0.036675 ns, equal to r037's
  figures, so the variable leaves the 120 MHz grade as it was.
* ``scripts/endpoint_classes.tcl`` (own script) on the same database, with
  sign-off's extraction of the slow corner, sorted every setup endpoint of
  the functional mode by its worst path. Its count of failing endpoints (63)
  and worst slack (-0.339 ns) equal sign-off's.
* ``scripts/bist_read_timing.tcl`` (own script, memory-test read with the
  functional access time assumed) at 7.5 ns on the same extraction.

Failing endpoints by class
==========================

Slow corner, functional mode, 7.5 ns, OCV 5%, without fill. A class counts
an endpoint by its worst path. The memory-test read has no arc in the SRAM
view, so sign-off does not time it; its line comes from the own script.

======================================  =====  ===========  ===========================================================
class                                   count  worst, ns    worst path
======================================  =====  ===========  ===========================================================
functional SRAM read                    25     -0.257       ``u_raw2.u_macro/A_DOUT[19]`` to ``u_raw2.rdata[19]``
memory-test read (own script)           512    -0.638       ``u_raw2.u_macro/A_BIST_CLK`` to ``u_raw2.rdata[19]``
``out_ready`` to the FIFO read side     34     -0.339       ``out_ready`` to ``u_stream_output.out_blue0[10]``
clock-gate enables                      0      (+3.331)     ``u_pipeline_control.stage_en[0]`` to ``u_line_buffer.u_gate_0``
direction vote loop                     0      (+5.176)     ``u_direction.dir_out[2]`` to itself
port paths                              0      (+0.902)     ``in_valid`` to ``u_stream_input.cfg_value[10]``
remaining register paths                4      -0.261       ``u_plane_buffer.tag_1[2]`` to ``u_plane_buffer.column_out[136]``
======================================  =====  ===========  ===========================================================

Figures in parentheses are the worst slack of a class with no failing
endpoint. The memory-test read counts all 512 capture registers, each of
which it misses. Within +0.3 ns of failing lie 266 functional read
endpoints, 74 on ``out_ready`` and 43 other register paths (383 in all).

Causes, from the worst paths
============================

* **SRAM reads.** ``A_DOUT[19]`` of ``u_raw2`` launches at 2.619 ns
  (``A_CLK``, ideal edge) and its capture register takes its clock at
  3.219 ns, so the read has 0.60 ns of offset against the 6.77 ns that the
  view gives the access, derated, plus 0.65 ns of wire and three
  sg13g2_buf_4 between the pin and the register, which the placer put
  toward the spine. The memory-test read from ``A_BIST_CLK``, which comes
  from the register tree through ``u_bist_clock_gate``, launches at
  3.243 ns, 0.62 ns later, and the capture register of ``u_raw2`` then
  takes its clock 0.024 ns before its launch. Over the eight SRAMs the
  capture registers' earliest clock lies 0.22 ns before to 0.14 ns after
  the later launch (own clock-tree check, r037 at 7.5 ns).
* **out_ready.** The path carries a 0.59 ns hold delay cell
  (``hold14275``, sg13g2_dlygate4sd3_1) on the port input and a chain of
  five sg13g2_buf_1 and sg13g2_buf_2 from placement's repair to about 80
  enables (1.68 ns), and the output registers take their clock 0.45 ns
  before the reference register of the port budget. At 8.333 ns none of
  this bound, so no repair strengthened it.
* **Register paths.** The select fanout of ``u_plane_buffer.tag_1``: an
  sg13g2_nor2_2 into five sg13g2_buf_1 from placement's repair and an
  sg13g2_a22oi_1 driving 0.127 pF across a channel mouth.
* **Gate enables and vote loop** keep more than 3 ns.

What the report calls for
=========================

No class needs a change of the RTL: the reads need a later capture clock,
the ``out_ready`` path and the register paths need the repair that the
faster period asks of them, and both run in the flow. The plan is in the
specification, section 12 (Clew-DMS demosaic engine). The RTL stays at its
freeze of release 1.6.
