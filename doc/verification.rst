.. ============================================================================
.. verification.rst
.. Verification plan and results of Clew-DMS
.. ============================================================================

=========================
Clew-DMS verification
=========================

1. Approach
===========

The reference model follows Clew-DMS demosaic engine, section 2, at frame
level and the stream rules of Clew-DMS interface, sections 2 to 4, at beat
level. It is bit-exact and takes ``REFINE_PASSES`` as a parameter. Its
self-check compares hand-worked pixels of small frames in all four phases
and a second, independent implementation over random frames, and it fails on
a deliberately wrong rounding. The model writes the test cases in
tests/cases/ through the generator in model/.

The testbench ``clew_dms_tb`` is written from the interface document. It
drives the ports only, compares every output beat with the model's expected
beats, including the frame flags, and checks the protocol rules of the
interface in every run. It carries a watchdog, and every run asserts the
latency bound. The SRAM wrappers assert that no SRAM enable is high in the
cycle before or after a change of ``A_BIST_EN``.

2. Bench runs
=============

The bench has twelve runs, listed below with what each adds to the checks
that every run makes.

================  ==============================================================
run               content
================  ==============================================================
workload          1,920-wide frame at full rate, prints ``pixels_per_clock``
idle              20,000 cycles without beats between two frames
paced             twelve 1,920-wide lines at 1080p30, 3,556 clocks a line
backpressure      ``out_ready`` toggling, in random bursts, low for 6 to 40
                  cycles, and a lone beat stalled with the FIFO empty behind it
frames            back-to-back frames with every register changed between them,
                  widths 128, 256, 1,920 and 2,048
minwidth          width 128 with one beat every 20 clocks, then a frame in
                  bursts whose row 4 holds back all but its first beat
bist              memory test entered and left under traffic, patterns in all
                  eight SRAMs, a frame aborted in a prime row
malformed         every malformed case, frames of one to three lines
column0           weak pixels at column 0 after lines that end in a strong
                  decision, flat pixels in row 0
reset             minimum reset with an access in the first cycle after it,
                  reset in mid-traffic, during memory test and during a drain
recovery          abort with a width change from 1,920 to 1,280
random            random frames, gaps, stray beats and back-pressure
================  ==============================================================

3. Coverage and mutants
=======================

Line and branch coverage and the mutant analysis are measured by the
sign-off command over all runs (``make test``). In its latest run every RTL
line is covered (1,097 of 1,097) and 373 of 375 branches. The two branches
left are the ``test_mode`` arm of ``reset_sync``, which the bench holds at 0,
and one arm of the output register's hold in ``stream_output``. Of the
general draw, 29 or 30 of the 30 mutants are caught, and 19 of the 20
control-logic mutants. Drawn mutants that the command proved to change no
output were replaced.

The survivors change no output that the bench can observe, for the reasons
below. The command's proof of ``back_enable`` finishes within its time limit
in some runs (``make test`` at commit d6b15de counted it as equivalent) and
not in others (the whole sign-off run r003), so both reasons are arguments
from the RTL and not proofs.

========================================  ====================================================
survivor                                  reason
========================================  ====================================================
``u_pipeline_control.back_enable``        The register only enables the coarse gate of the
without reset                             back region. At the first edge after ``rst_n`` falls
                                          it loads 0 from registers that are already in reset,
                                          and that edge always comes while the internal reset
                                          is still low. At most one clock pulse reaches the
                                          back region, where every register is held in reset
                                          and every stage enable is 0.
``u_plane_buffer.tag_0`` without reset    The tag is read only when its stage holds a valid
                                          beat, or when the next stage loads, and either
                                          condition requires that the stage itself loaded
                                          since reset. Its reset value is therefore always
                                          overwritten before it is used.
========================================  ====================================================

4. Planted faults
=================

Each case of the second review is planted back into a copy of the design by
a patch in tests/faults/, and the sign-off faults check confirms that the
covering run fails on it. The faults and the runs that catch them are listed
below.

===========================  ============================================  ================
patch                        fault                                         failing run
===========================  ============================================  ================
``s1_read_gate``             read gate ignores ``out_valid``               backpressure
``s2_bist_mask``             no mask in the last cycle of ``A_BIST_EN``    bist
``s3_config_after_abort``    words inside a frame are not written          recovery
===========================  ============================================  ================

5. Not run
==========

No gate-level simulation of the project's own was run yet. The scan shift
through every chain, the four-state reset simulation with random SRAM
contents, and the power at three loads are the project's own checks on the
final netlist, and their results stand in the run table once they exist.
