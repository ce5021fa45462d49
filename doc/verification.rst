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

The output of an aborted frame is a prefix of free length, which may be
empty (Clew-DMS interface, section 4). The bench takes an output beat that
equals the next beat of that prefix as part of it. The frame that follows an
aborted frame must therefore start with another beat, or its beats would be
taken for the prefix, and the bench fails the run with a bench fault on a
sequence that breaks this rule.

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
malformed         every malformed case, frames of one to three lines, each kind
                  of abort followed in the next beat by a frame at full rate,
                  also with ``out_ready`` low just before the abort
column0           weak pixels at column 0 after lines that end in a strong
                  decision, flat pixels in row 0
reset             minimum reset with an access in the first cycle after it,
                  reset in mid-traffic, during memory test and during a drain
recovery          abort with a width change from 1,920 to 1,280
random            random frames, gaps, stray beats and back-pressure
================  ==============================================================

The run ``malformed`` ends with the parts ``abort_restart`` and
``abort_backpressure``. In ``abort_restart`` each kind of
abort (a misplaced or missing ``in_eol``, ``in_sof`` inside a frame, and a
legal or an illegal configuration word inside a frame) is placed in each of
rows 0 to 4 of a frame 128 wide, and two more ``WIDTH`` words inside a frame
change the width from 128 to 1,280 and back. Each abort in rows 0 to 4 is
followed in the next beat by a good frame of the same configuration and
another image, and each ``WIDTH`` word by a frame of the new width, each
offered in every cycle with ``out_ready`` at 1.
The part checks that this frame's ``in_sof`` is accepted in the cycle after
the aborting word and that a beat is accepted in every cycle up to its
``in_eof`` (Clew-DMS interface, sections 3.3 and 4), and it compares the
frame's output with the model. It can also be run alone as
``+test=abort_restart``.

The part ``abort_backpressure`` places each kind of abort in rows 3 to 5 of
a frame 128 wide, where output is flowing, with ``out_ready`` low for two or
three cycles that end with the aborting word or in the cycle before it. All
four combinations are run for every kind, so beats of the aborted frame wait
in the input queue when the abort arrives. The next frame's ``in_sof`` is
offered in the cycle after the aborting word, followed by a beat in every
cycle, with ``out_ready`` at 1. This ``in_sof`` may wait while the queue is
full. From its acceptance on, the part checks that a beat is accepted in
every cycle up to ``in_eof`` (Clew-DMS interface, section 3.3), and it
compares the frame's output with the model. The frame that follows an abort
has the configuration of the aborted frame and another image. The part can
also be run alone as ``+test=abort_backpressure``.

Both parts belong to the run ``malformed`` and are not runs of their own,
because the sign-off command takes at most twelve runs.

Each sign-off configuration runs the bench at its grade's period, 8.333 ns
for the 120 MHz grade and 7.5 ns for the 133 MHz grade (its own design
file), together with gate simulation, coverage and mutants on the same
RTL. Release 1.7 kept the RTL of release 1.6, so no test, mutant or proof
changed with it; both configurations passed every bench run and caught the
same mutants in run r042.

3. Coverage and mutants
=======================

Line and branch coverage and the mutant analysis are measured by the
sign-off command over all runs (``make test``). In the run of the bench,
coverage and mutants checks on the present bench
(``signoff run signoff/clew_dms.toml --only bench,coverage,mutants``), every
RTL line is covered (1,097 of 1,097) and 373 of 375 branches. The two
branches left are the ``test_mode`` arm of ``reset_sync``, which the bench
holds at 0, and one arm of the output register's hold in ``stream_output``.

The command draws 30 mutants over all modules and 20 more in control logic.
Each is drawn from the text of its own expression, so the frozen RTL always
gives the same draw. Before it runs the bench on a mutant, the command tries
to prove it equivalent to the design by property-directed reachability in
ABC, under a limit of 15 seconds of processor time (its command lines in
``mutants/proofs/`` of the run); a mutant proved so is set aside and
another is drawn in its place, and one that the bench does not catch is a
survivor. Some of these proofs take close to the limit, so the same RTL and
bench can give different counts in different runs: the proof of mutant 28
ended in 13.7 s in run r014 and was stopped at the limit in runs r013 and
r017, and that of mutant 99 ended in 4.4 s in r014. Three mutants have stood as
survivors in some runs, as listed below.

==========  ==================================================  ===================================
mutant      change                                              runs in which it survived
==========  ==================================================  ===================================
28          ``u_pipeline_control.back_enable`` is never reset   r013, r017, r024 and the
            (general draw)                                      ``--release`` run on r030 (proved
                                                                equivalent in r012, r014, r016,
                                                                r030, r032 and r033)
99          the case match of ``MODE_FLUSH: available = 1'b1``  a rebuild of release 1.3 from an
            in ``pipeline_control`` stuck at 0 (control draw)   empty folder at commit bac124d
                                                                (proved equivalent in r012, r013,
                                                                r014, r016, r030, r032 and r033)
108         ``u_plane_buffer.tag_0`` is never reset (control    every run from r012 to r033 that
            draw)                                               ran the mutants check
==========  ==================================================  ===================================

In the run r032 of release 1.5, 30 of the 30 general mutants are caught
(at least 85% must be), with 4 more proved equivalent by the command, and
19 of the 20 control-logic mutants (at least 70%), with 2 more proved
equivalent; the one survivor is mutant 108. The run with ``--release`` on
the same layout (r033) gave the same counts. In release 1.4 the run r016
gave them too, and its run with ``--release`` (r017) caught 29 of 30
general mutants, with 3 proved equivalent, since its proof of mutant 28 was
stopped at the limit. Each of the three mutants above passes every run of the bench
and is proved equivalent to the design by the project's own proof in
section 3.1, which is complete and was not cut by a time limit. The proofs
are repeated by ``make mutant-proofs`` from the files in tests/proofs/
(15 to 20 minutes each on one thread, outside CI). They are not part of the
sign-off command, so the command lists a mutant as a survivor whenever its
own proof does not end.

3.1 Equivalence proofs of the survivors
---------------------------------------

Each proof compares the frozen RTL with a copy that carries the one change.
Yosys reads both, flattens them, takes the eight SRAM macros out and models
sg13g2_slgcp_1 by a hand-written latch (open while ``CLK`` is 0, storing
``GATE | SCE``, with ``GCLK = CLK & Q``). The macros' input pins become
outputs, and their read data become inputs that both copies share, so the
result holds for any SRAM contents. A miter asserts that every output and
every SRAM pin agrees, and also every register and clock-gate latch, except
the register whose reset is taken out in mutants 28 and 108. Mutant 99
changes logic between registers only, so its miter compares every register
and latch. ``clk2fflogic`` turns every flop, asynchronous reset and latch
into logic on one global step. The clock toggles at every step, and every
other input, ``rst_n`` included, may change at any step, so resets from
half a cycle long, in either clock phase, are covered. In the proofs of
mutants 28 and 108 ``test_mode`` is held at 0, as in functional operation
(Clew-DMS interface, section 1.4); in that of mutant 99 it is free. Every
register and latch starts at 0.

The induction closes with the implications listed below, asserted in the
same run.

===================  ===============================  =====================================================
mutant               condition                        then
===================  ===============================  =====================================================
28, ``back_enable``  the copies differ in             the internal reset is active
                     ``back_enable``
28, ``back_enable``  the copies differ in the latch   the enable and the latch of every stage gate of the
                     of ``u_back_gate``               back region are 0
108, ``tag_0``       the copies differ in ``tag_0``   no stage from the plane buffer on holds a valid beat,
                                                      the enable of plane-buffer stage 1 is 0, and its
                                                      latch is 0 unless the internal reset is active
99, flush arm        always                           ``entry_valid`` equals ``advance`` outside
                                                      ``MODE_DRAIN``
99, flush arm        ``mode`` is ``MODE_FLUSH``       some stage holds a valid beat (``valid`` is not 0)
===================  ===============================  =====================================================

The two implications of mutant 99 make its change unobservable: the mutant
takes the default arm, ``valid_next != 0``, where the design takes 1, and
whenever the next mode is ``MODE_FLUSH`` the next ``valid`` holds a beat,
either the one that the entry takes on an advance or the stages' own when
the pipeline stands.

SBY proves the assertions in prove mode by k-induction of depth 4 on smtbmc
with Yices. The widest sum in the design has 19 bits, so the known Yices
fault on 64-bit sums does not arise. For mutants 28 and 108 the base case
was run a second time with the start value of the mutated register left
free, which covers any power-up value, and a cover in that run reaches a
nonzero start value. The results of ``make -j 5 mutant-proofs`` are listed
below.

=============================================  ==========  ==========  ===============
mutant                                         base case   induction   time
=============================================  ==========  ==========  ===============
28, ``u_pipeline_control.back_enable``         pass        pass        15 min 28 s
99, the flush arm of ``available``             pass        pass        18 min 10 s
108, ``u_plane_buffer.tag_0``                  pass        pass        16 min 19 s
=============================================  ==========  ==========  ===============

Each kind of proof has a negative control, which ``make mutant-proofs``
requires to fail. The proof of mutant 28 on a copy that also has bit 0 of
``out_blue0`` inverted at the output FIFO input fails its induction at the
FIFO storage, so those assertions do not admit a design that differs. The
proof of mutant 99 on a copy whose flush arm gives 0 in place of 1, so that
a flushed frame never advances, passes its base case of 4 steps from reset
and fails its induction, so its implications do not hide a change of that
arm. With ``test_mode`` free the proofs of mutants 28 and 108 were not
completed, because a change of ``test_mode`` can leave a stage-gate latch
of the two copies different for half a cycle, which their implications do
not allow. A bounded check of 20 steps (10 clock cycles) from reset with
``test_mode`` free, run when those two proofs were written, found no
difference at the outputs or SRAM pins, and that is not a proof. The induction's base case starts every
register and latch at 0, and the free start value of the mutated register
is checked over 4 steps only. The SRAM array and its memory-test behaviour
are not modelled, values that the RTL leaves undefined are set to 0 in both
copies, and the RTL's own assertions are not read. The controls fail in
their induction step only, since their base cases of 4 steps from reset
pass.

4. Reset
========

Reset follows Clew-DMS interface, section 5. ``rst_n`` low for 2 cycles is
the minimum, the internal reset ends at the second rising edge after
``rst_n`` rises, and no port takes a transfer before the edge after that.
The bench checks these port rules at every reset and every output beat
bit-exactly against the model. In the random rounds below it also checks
that no beat in flight at the reset leaves after it.

A memory test request applied in the two cycles of the internal reset is
dropped, and the port sees ``bist_en`` first in the cycle after them, as if
it had just risen (Clew-DMS interface, sections 6 and 7). The first request
to reach an SRAM is therefore the fourth after release. The bench holds the
requests of those first three cycles to it, with ``bist_en`` raised in the
first cycle after release and with ``bist_en`` held at 1 through the reset.

Every item below is covered by the run ``reset``, in the part named. An
access is first when it is offered from the first cycle after release.

============================  ===========================================================
item                          part of the run
============================  ===========================================================
reset alone                   reset while idle, then a frame
reset in mid-traffic          reset in row 5 of a frame with the offered beat held, and
                              reset while a frame drains with its last beats held
configuration word first      after the reset of the draining frame, and in random rounds
                              0 and 3
pixel beat first              after the reset in row 5, and in random rounds 1 and 4
memory test access first      memory test after release, with ``bist_en`` rising in the
                              first cycle and held through the reset, and in random
                              rounds 2 and 5
minimum reset, random state   random rounds 0 to 5, ``rst_n`` low for exactly 2 cycles
============================  ===========================================================

The random rounds are the last part of the run. Each round builds one to
three frames of random sizes, registers, gaps and stray beats, plays them
with random ``out_ready``, and pulls ``rst_n`` low for exactly 2 cycles at a
random cycle and phase, inside a frame, during a drain or between frames.
The access that follows is offered from the first cycle after release. The
rounds draw from the seed, which is 1 in the run ``reset``. The parts can
also be run alone as ``+test=reset_bist`` and ``+test=reset_random``, the
latter with any ``+seed``. The bench allows twelve runs, and all twelve are
taken, so these two are parts of the run ``reset`` and not runs of their
own.

Each of the two parts was seen to fail on a copy of the RTL with one reset
taken out, built with this bench by Verilator and run alone. Without the
reset of the first ``bist_en`` stage in ``bist_port``, the memory test part
fails, because the request of the third cycle after release reaches the
SRAMs, both with ``bist_en`` raised after release and with it held through
the reset. Without the reset of the ``FC_THRESHOLD`` shadow register, the
random part fails bit-exactly on the first frame after a reset. These faults
are not among the planted faults of section 5.

5. Planted faults
=================

Each case of the second review, and each mended bug, is planted back into a
copy of the design by a patch in tests/faults/, and the sign-off faults
check confirms that the covering run fails on it. The faults and the runs
that catch them are listed below.

=============================  ============================================  ================
patch                          fault                                         failing run
=============================  ============================================  ================
``s1_read_gate``               read gate ignores ``out_valid``               backpressure
``s2_bist_mask``               no mask in the last cycle of ``A_BIST_EN``    bist
``s3_config_after_abort``      words inside a frame are not written          recovery
``s4_bist_enable_reset``       first memory-test enable stage not reset      reset
``s5_threshold_shadow_reset``  false-color threshold shadow not reset        reset
``s6_clear_holds_advance``     the clear after an abort holds the advance    malformed
``s7_abort_room_count``        the room check counts beats an abort drops    malformed
=============================  ============================================  ================

6. Checks in CI
===============

CI runs ``make test``, ``make place``, ``make check-flow``, ``make early``
and ``make check-floorplan`` in that order, and fails if any of them fails.
``make check-flow`` reads the placed database once in each mode (``func``
and ``shift``) with that mode's constraints. It fails on a constraint that
matches nothing, an unconstrained endpoint, a placement that
``check_placement`` rejects, a macro that is not fixed, lies outside the
core, is off the manufacturing grid, is turned by 90 degrees or overlaps
another, and a supply pin on no supply net. ``make check-floorplan`` holds
the floorplan and placed databases and the flow's settings to the floorplan
and scan targets of the specification.

At placement no chain is stitched and nothing is routed, so chains and
routing layers are held through the flow's settings and the placed design.
The scan stage must build 16 chains of ``sg13g2_sdfrbpq_1`` with a limit of
at most 400, and the even split of the placed registers over its chains
must stay within 400. The placed design must have ``scan_in[0]`` to
``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``. Every
``set_routing_layers`` in flow/ and eco/ must keep signal and clock wires
on Metal1 to Metal5, and every script that routes must set its layers.
The supply grid of the placed database must lie on Metal1, Metal5 and
TopMetal1. Two items print a SKIPPED line at placement: the walk of each
chain from ``scan_in`` to ``scan_out``, which runs on a stitched database,
and the layers of routed wires, which are not read, so a routed database
fails that item. The settings are read from their lines
in the scripts (``set chains``, ``set chain_limit``, ``set scan_cell``,
``set utilization``, ``set halo``, ``set_routing_layers``), so a value that
reaches a stage by another path is not seen.

``make check-faults`` plants each fault below in a copy of the placed
database, of the floorplan database, of a constraint file or of flow/, and
fails unless the check fails on it. The placed-database faults of
``check-flow`` run the target as CI runs it and fail in both modes. The two
constraint faults run the check in mode ``func``. The faults are listed
below, each with the line of the check that names it, as printed on the
placed database of the present design.

==================  ==========================================  ===============  =========================================================================
fault               change                                      check            failing line
==================  ==========================================  ===============  =========================================================================
``macro_turned``    ``u_raw1`` turned by 90 degrees             check-floorplan  ``SRAM raw1 is R90, planned R0 (mirrored only, never turned)``
``macro_turned``    ``u_raw1`` turned by 90 degrees             check-flow       ``macro u_raw1.u_macro is turned by 90 degrees (R90)``
``macro_overlap``   ``u_green1`` moved 50 um down over the      check-flow       ``check_placement fails (DPL-0033): DPL-0005 Overlap check failed (134),
                    cells of its channel                                         DPL-0011 Padding check failed (134)``
``macro_stack``     ``u_green1`` moved onto the top 50 um of    check-flow       ``macros u_green0.u_macro and u_green1.u_macro overlap``
                    ``u_green0``
``macro_off_grid``  ``u_cdiff1`` moved 1 nm west                check-flow       ``macro u_cdiff1.u_macro is off the manufacturing grid``
``macro_outside``   ``u_raw0`` moved 2 um west                  check-flow       ``macro u_raw0.u_macro lies outside the core``
``macro_unfixed``   ``u_raw2`` left movable                     check-flow       ``macro u_raw2.u_macro is not fixed (PLACED)``
``supply_open``     ``VDDARRAY!`` of ``u_cdiff0`` disconnected  check-flow       ``supply pin u_cdiff0.u_macro/VDDARRAY! is on no supply net``
``unmatched``       ``out_ready`` renamed in the interface      check-flow       ``constraint matches nothing: [WARNING STA-0366] port 'out_ready_n' not
                    constraints                                                  found.``
``unconstrained``   RGB output delays taken out                 check-flow       ``check_setup reports 152 faults in mode func``
``pin_side``        ``in_valid`` moved to the north edge        check-floorplan  ``pin in_valid at (809.76, 1563.92) is off its planned edge``
``grid_layer``      a ``VDD`` strap on TopMetal2                check-floorplan  ``VDD grid shape at (10.08, 11.34) on TopMetal2, planned Metal1, Metal5,
                                                                                 TopMetal1``
``sram_added``      a ninth SRAM in the floorplan database      check-floorplan  ``floorplan utilization 56.5%, target 52.0% +- 1.0``
``utilization``     floorplan stage sized for 60%               check-floorplan  ``flow/floorplan.tcl sizes the core for 60.0%, target 52.0%``
``halo``            macro halo of 5 um                          check-floorplan  ``flow/floorplan.tcl keeps no macro halo of 10.0 um``
``chain_count``     scan stage set to 12 chains                 check-floorplan  ``scan.tcl stitches 12 chains, target 16``
``chain_limit``     scan stage limit of 480 registers           check-floorplan  ``scan.tcl allows chains of 480 registers, limit 400``
``signal_layer``    global routing of signals up to TopMetal1   check-floorplan  ``.../global_route.tcl routes signal nets on Metal1 to TopMetal1, outside
                                                                                 Metal1 to Metal5``
``layers_unset``    no ``set_routing_layers`` in the routing    check-floorplan  ``.../route.tcl routes without setting its routing layers``
                    stage
==================  ==========================================  ===============  =========================================================================

7. Not run
==========

No gate-level simulation of the project's own was run yet. The scan shift
through every chain, the four-state reset simulation with random SRAM
contents, and the power at three loads are the project's own checks on the
final netlist, and their results stand in the run table once they exist.

The sign-off command simulates the bench at the block's one refinement
pass only. In run r050, copies of the frozen RTL with ``REFINE_PASSES``
at 2 and 3 were simulated by hand with Verilator, each against the expected
beats made for its number of passes (``+refine_passes=2`` and ``3``). The
results are listed below. This simulation is part of neither the sign-off
nor CI.

======  ===============================================================  ======
passes  runs                                                             result
======  ===============================================================  ======
2       the twelve runs, and the parts ``abort_restart`` and             pass
        ``abort_backpressure`` run alone
3       the twelve runs, and the parts ``abort_restart`` and             pass
        ``abort_backpressure`` run alone
======  ===============================================================  ======
