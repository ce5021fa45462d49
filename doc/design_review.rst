.. ============================================================================
.. design_review.rst
.. Faults found in the Clew-DMS plan and their fixes
.. ============================================================================

=======================
Clew-DMS design review
=======================

1. Method
=========

The plan of Clew-DMS, which is its specification with the floorplan and
clocking, was checked by reading it against the requirements. Concrete
cases were worked through it step by step, in three passes: ordinary operation, then limits, errors and mode changes, then the
area, timing, power and routing budgets. The budgets were recomputed, and only
faults that a failing case could show were kept. The plan was corrected for
R1 to R8. A second reading of the corrected plan found S1 to S3, and L1 was
found when the latency was derived for the specification (Clew-DMS demosaic
engine, section 3.3). F1 was found by the global router in run r002, and the
channel widening that fixes it changes the floorplan, so it is listed with
the same columns.

2. Findings
===========

Each fault is listed below with its failing case, its severity, the fix now
in the specification and interface, and the bench run or run record that
must show the fix. Bench runs are named by their ``+test`` argument. Their
results are recorded by the runs themselves and in runs/, and are not stated
here.

==  ========================================  ========  ========================================  ====================================
id  failing case                              severity  fix, or reason for none                   covered by
==  ========================================  ========  ========================================  ====================================
R1  ``out_ready`` is taken into a register    high      ``out_ready`` drives only the read side   ``+test=workload``
    before it reaches the output registers.             of the output FIFO (pop, read pointer     (``pixels_per_clock`` at least 1.999
    In the cycle in which it falls, the beat            and output register load) within its      with ``out_ready`` at 1) and
    on the port is sent twice, or else the              port budget. The outputs stay             ``+test=backpressure``
    stream can run at only one beat in two              registered.                               (``out_ready`` toggled every cycle
    clocks.                                                                                       and in random bursts, each beat
                                                                                                  delivered once)
R2  At W = 1,920 with back-to-back frames,    high      ``in_ready`` stays low after ``in_eof``   ``+test=frames`` (back-to-back
    the next ``in_sof`` can be taken about              until every stage and the output FIFO     frames at the shortest gap, with
    15 beats before the last beat of the                are empty, and configuration words are    phase, width and thresholds changed
    previous frame has left (3 x 960 + 16               accepted only then.                       between them, bit-exact against the
    cycles against 3 x 960 + 31). With one                                                        model)
    active register set loaded at
    ``in_sof``, the last pixels of the old
    frame then use the new phase and
    thresholds.
R3  The pipeline advances only on input       medium    The minimum width is raised to 128        ``+test=minwidth`` (W = 128, one
    beats. With W = 64, three passes and one            pixels, which keeps the depth under half  beat every 20 clocks, with the
    beat every 20 clocks, a pixel waits 130             a line at any beat spacing.               latency check that every run
    beats, which is 2,600 clocks against a                                                        carries)
    bound of 4 x 640 + 32 = 2,592.
R4  The output FIFO is clocked only through   high      The FIFO read side and the output         ``+test=paced`` and
    the coarse gate, which closes when the              registers get a gate of their own,        ``+test=backpressure``
    pipeline stops. In the paced 1080p30 run            opened by the registered condition that   (``out_ready`` low for 6 to 40
    its last beat is sent again in every                the FIFO holds a beat (widened by S1).    cycles at full load), on RTL and on
    blanking cycle, and under back-pressure             The fine gates open on the valid of the   the final netlist, with beat counts
    the block deadlocks.                                data entering their stage.                checked
R5  At full rate ``A_BIST_EN`` rises one      medium    Functional ``A_MEN`` is forced low from   ``+test=bist`` (memory test entered
    cycle after ``bist_en`` is captured,                the captured ``bist_en``, and             and left under full-rate traffic,
    while functional ``A_MEN`` values                   ``A_BIST_EN`` and the other memory-test   with an assertion that no SRAM
    launched before the capture are still               inputs pass two more matched register     enable is high in the cycle before
    high. The SRAM datasheet forbids an                 stages. The fixed memory-test latency is  or after its ``A_BIST_EN`` changes)
    access in the cycle before and after                stated in Clew-DMS interface, section 6.
    ``A_BIST_EN`` changes.
R6  A frame of one line, carrying both        medium    ``in_eof`` before the fourth line pulses  ``+test=malformed`` (frames of one,
    ``in_sof`` and ``in_eof``, makes the                ``in_error`` and drops the frame. No      two and three lines, after reset and
    flush mirror rows that were never                   output row starts before the fourth       after a good frame) and the
    written, so contents left by power-up or            line, so nothing of the frame has been    four-state reset simulation with
    by an earlier frame reach the outputs.              sent.                                     random SRAM contents
R7  With back-to-back lines, pixel 0 at       medium    Column 0 takes no left vote. A            ``+test=column0`` (a line whose last
    column 0 votes against the last decision            registered line-start control selects     decision differs from the class at
    of the previous line, or at the first               this, and the model states the same       column 0 of the next line, bit-exact
    line of a frame against the previous                rule.                                     against the model)
    frame.
R8  The unit estimates add to 32,100 cells,   medium    The sum is corrected, and the estimate    The run records in runs/ of the
    not the 31,600 first stated. The target             gains a line for physical cells.          first synthesis and the first
    of 31,000 cells is counted as placed,               ``REFINE_PASSES`` is chosen on the        placement, with the counts for the
    and placement adds about 3,500 cells                placed count. The first outline is sized  chosen and a neighboring
    (fanout trees for the clock, ``scan_en``            for 0.67 mm2 of cells, about 2,250 by     ``REFINE_PASSES`` and the choice
    and the resets, and hold cells on the               1,605 um.                                 made
    SRAM inputs), so two passes come to
    about 35,600. An outline sized for 0.62
    mm2 of cells starts at 53.4% utilization
    instead of 52%.
S1  The output read gate opens only while     high      The read-side gate opens while the FIFO   ``+test=backpressure``, with a lone
    the FIFO holds a beat. When a lone beat             holds a beat or ``out_valid`` is set,     beat stalled at the output and then
    moves from the FIFO into the output                 both conditions registered.               taken
    registers, the FIFO is empty and the
    gate closes, so ``out_valid`` cannot
    fall when the beat is taken and the same
    beat is delivered again in every cycle.
S2  The matched memory-test stages carry a    medium    ``A_BIST_MEN`` is masked in the first     ``+test=bist``, with an assertion on
    request applied with the rise or the                and last cycles in which ``A_BIST_EN``    the SRAM pins
    fall of ``bist_en`` into the first or               is 1, and functional ``A_MEN`` stays low
    last cycle of ``A_BIST_EN``, and the                through the first cycle after
    functional ``A_MEN`` can return in the              ``A_BIST_EN`` falls. The first and last
    cycle right after ``A_BIST_EN`` falls.              permitted test accesses are specified in
    Both are accesses that the SRAM                     Clew-DMS interface, section 6.
    datasheet forbids.
S3  After a frame is aborted, for example by  high      Any abort ends the frame. Until the next  ``+test=recovery``, with a width
    a line whose ``in_eol`` disagrees with              ``in_sof``, pixel beats are discarded     change from 1,920 to 1,280 after
    ``WIDTH``, the configuration word that              and configuration words are accepted,     the abort
    would correct ``WIDTH`` still counts as             including the word whose arrival
    a word inside a frame. It is rejected               revealed the abort.
    every time, and the block cannot recover
    without a reset.
L1  The latency bound used a line time        medium    The line time is measured between beats   The latency check of every run, with
    measured between the first beats of                 in the same position of consecutive       the line time measured as now
    consecutive lines. When the early beats             lines (Clew-DMS interface, section 3.3).  defined, and a ``+test=minwidth``
    of a line are held back longer than                 It equals the first-beat interval for     case with one line whose early beats
    those of the line four rows above, the              lines with one beat pattern, and the      are held back
    last pixels of that earlier line wait               bound then holds at any spacing
    for them, and the latency exceeds the               (Clew-DMS demosaic engine, section 3.3).
    bound by up to one line time.
F1  The channel mouths carry more nets than   high      Both channels of each column are          Runs r002 (five failing global
    planned. Up to 628 nets leave one SRAM              widened to 137.5 um, nets that reach two  routes) and r003 (zero overflow,
    channel where 325 were counted, and                 parts of a column are split at the        detailed route clean)
    nets with pins in two parts of a column             channel mouth before each repair, and
    are routed over the SRAMs, so global                clock buffers are kept in the part of
    routing cannot reach zero overflow.                 their sinks (Clew-DMS demosaic engine,
                                                        section 7.3).
==  ========================================  ========  ========================================  ====================================

3. Checked and found holding
============================

The same reading recomputed the following and found them holding: the SRAM
packing and the read-before-write order, the lag of the direction
write-back, the top and bottom mirroring at four lines, the pin counts on
the south and north edges, the SRAM read path with
its early clock tap, the enable fanout and the vote loop (Clew-DMS demosaic
engine, sections 4, 6 and 7). It also estimated the power ratios at about 5%
of full load when idle and 35 to 40% at 1080p30, with about 95% of the flops
gated, and the IR drop through TopMetal1 straps at a pitch of 75 um. These
figures are estimates from the plan and the kit's data, not results of runs.

4. Clock tree of smaller cells
==============================

The clock tree of the release after 1.4 (Clew-DMS demosaic engine, sections
5.4 and 6.2) changes the cells of the tree, shortens the latency-balancing
chains, adds delay buffers ahead of early branches and builds the SRAM
clock chains of sg13g2_buf_8. Before it was built, the proposed structure
was checked against the requirements and the specification in the same
way, with cell delays, slews and energies from the kit's timing views and
the tree-stage figures of run r021. The findings are listed below.

==  ========================================  ========  ========================================  ====================================
id  failing case                              severity  fix, or reason for none                   covered by
==  ========================================  ========  ========================================  ====================================
C1  Into an sg13g2_buf_8 first repeater the   medium    The first repeater of each chain is an    The tree-stage lead report of run
    sized head buffer spans only 42 ps at               sg13g2_buf_16, whose input gives the      r022 (leads within 0.03 ns of one
    the slow corner, less than one whole                sized head its former range.              another) and the project's
    head buffer (117 ps). The tree-stage                                                          clock-tree check at every corner
    leads stopped 0.589 to 0.640 ns against                                                       on the routed layout
    an aim of 0.585 ns, and 0.640 ns routes
    to about 0.51 ns, where the typical
    lead meets its ceiling.
C2  The fast lead came out 0.04 to 0.07 ns    medium    Chains of sg13g2_buf_16, the proposed     The tree stages of runs r022 and
    below that of release 1.4 at the tree               cure, lowered the fast lead further       r023, and the clock-tree check at
    stage. Taken off the routed fast lead of            (0.286 against 0.340 ns, run r023). The   the fast corner on the routed
    the release, that gives 0.18 to 0.23 ns             chains stay sg13g2_buf_8 and the routed   layout
    against the floor of 0.20 ns.                       aim at the slow corner is raised from
                                                        0.455 to 0.535 ns (Clew-DMS demosaic
                                                        engine, section 6.2).
C3  A branch delay buffer adds up to 0.19 ns  low       A branch is delayed only while its        The tree-stage log of run r022
    at a channel mouth, more than the guard             latest register stays 0.25 ns behind      (latest sink 3.840 ns at the slow
    of 0.15 ns, so a branch can end later               the block's latest. A trial insertion     corner, as before the change)
    than the block's latest register and                with timing at both corners was not
    raise the insertion that the gate                   taken, since the raised insertion costs
    enables must cover.                                 only gate-enable slack, of which 1.75 ns
                                                        remain.
C4  The spine's ungated registers stay        low       A leaf buffer whose registers span over   Sign-off's clock-pin slew at the
    grouped at up to 300 um apart. Four such            150 um is at least an sg13g2_buf_8, over  typical corner and the clock-tree
    registers on an sg13g2_buf_4 leaf load              400 um an sg13g2_buf_16.                  check on the routed layout
    it with about 207 fF, 194 ps of slew at
    the typical corner against 150.
C5  The requirements ask for the tree to      low       None. The constraints set no clock-path   The clock-tree check, which reports
    meet a clock-path slew limit at the slow            transition limit, and the limit held is   the worst clock-pin slew at each
    corner, and 135 ps at the typical corner            sign-off's 150 ps at the typical corner   corner
    is about 230 ps at the slow one.                    (Clew-DMS demosaic engine, section 6.2).
==  ========================================  ========  ========================================  ====================================

The same check found these holding: the shortened delay chains (an
sg13g2_buf_2 into the next one against an sg13g2_buf_8 into the next, 60.6
against 62.2 ps at the typical corner, with equal scaling to the fast
corner within 11 ps a nanosecond), the register skew and hold at the fast
corner with the delayed branches, the coarse-gate enables (1.75 ns left at
an insertion of 3.84 ns), the budgets of section 6.2 with the new
insertion, the scan shift with ``test_mode`` holding the gates open, the
reset release (at least 0.47 ns at the fast corner against 0.24 ns
needed), the slew at the ``A_CLK`` pins and along the repeater chains, and
the power ratios. The arrivals at ``A_BIST_CLK`` were not estimated, so the
memory-test read stays with the project's own check.

The routed layout of run r030, which release 1.5 (run r032) equals, shows
the fixes: the SRAM leads lie at 0.525 to 0.569, 0.337 to 0.364 and 0.225 to
0.232 ns at the slow, typical and fast corners (C1, C2), the worst register
clock-pin slew at the typical corner is 94.4 ps (C4), and the latest sink at
the slow corner 3.517 ns (C3). The first routed layout, r024, also showed
faults that this check had not found, a register skew of 0.812 ns at the
slow corner against its tree-stage 0.592 ns and a port-register skew of
0.585 ns against the 0.5 ns of sign-off, which the late-branch step and the
narrower branch window of the specification's section 5.4 fix
(runs/r018_clock_power.rst).


5. Spare cells and the metal-only ECO
=====================================

The spare-cell plan and the metal-only ECO method (Clew-DMS demosaic engine,
section 11) were checked once before they were built, by reading the
requirements and the specification alone and working concrete fixes through
the plan, with the reach of the grid recomputed over the floorplan of
section 7. The findings are listed below with the fix now in the
specification and the run that covers it. Run r037 is the full release run
with spares, and run r039 the rehearsal of the ECO stage.

===  ========================================  ========  ========================================  ====================================
id   failing case                              severity  fix, or reason for none                   covered by
===  ========================================  ========  ========================================  ====================================
E1   A fix that changes the next state of an   high      Step 3 cuts the D pin of each changed     The rehearsal, which rewires four
     existing register must cut that                     register and the input of each changed    register D pins and the port buffer
     register's D pin from its old net, but              output's port buffer, and nothing else.   of ``out_sof`` (run r039)
     the method cut tie connections only, so             The old drivers stay in place.
     no real fix could be made.
E2   A new register of 12 bits or an           high      Each cluster holds two flops, two MUX2    The spare-cell check on the release
     arithmetic cone needs about 12 flops,               and two XNOR2, so that a register with    layout (run r037); the stage's
     MUX2 or XOR cells, and only about two               its own enable fits one cluster, and the  distance limit in run r039
     clusters lie within 200 um of a point,              stage fails when no free spare of a kind
     each with one flop and one MUX2.                    lies within 400 um. A wide register or
                                                         an adder stays beyond the spares and
                                                         needs the point list moved nearer to
                                                         the change (section 11.5, step 1).
E3   A new register joined as a ninth sink to  high      The new clock joins the nearest leaf of   Clock-leaf and reset-branch loads in
     a clock leaf or reset branch of eight               its reference register's clock with       the stage's report, and the
     pins breaks the kit's fanout limit, and             fewer than eight pins, the reset the      project's clock-tree check on the
     nothing rechecked the clock budgets.                nearest such reset branch, and the        rehearsed layout (run r039)
                                                         clock-tree check and timing at every
                                                         corner run on the patched layout.
E4   A new register on a spare flop is on no   medium    None in metal. The spare flops keep       Listed in section 11.5 and in the
     scan chain, so its own faults lose scan             their scan pins tied, and stitching one   rehearsal record (run r039)
     coverage without any check failing.                 in would cut a chain net. The loss is
                                                         listed with each ECO.
E5   The south band west of x = 350 um and     medium    The plan states the area that the grid    The reach figure of the spare-cell
     east of x = 2,060 um lies over 200 um               covers and that no logic sits outside     check on every release layout (run
     from every cluster, and the stated worst            it, and the check measures the reach of   r037)
     reaches used other coordinates.                     every register on the final layout. The
                                                         worst reaches are recomputed in die
                                                         coordinates.
E6   A new register pair or a rewired SRAM     medium    Each cluster holds one delay cell         The hold of the rehearsed layout at
     input can miss hold at the fast corner,             (sg13g2_dlygate4sd3_1).                   every corner (run r039)
     and the clusters held no delay cell.
E7   A new flop on a leaf of the wrong gated   medium    The proof compares each register's next   The negative controls of the
     clock or reset, or a spare left                     state, clock and reset, matches every     equivalence proof (run r039)
     unmatched in place of an RTL register,              RTL register to one flop, and leaves
     would pass a proof that abstracts clocks            only unused spare flops unmatched.
     and allows unmatched registers.
E8   The method had no timing, layout or       medium    The ECO has its own sign-off              The ECO's sign-off runs (run r039)
     sign-off step, and an antenna fault on a            configuration with the same limits and
     long repair wire could not be fixed by a            a frozen table. Each cluster holds an
     new diode.                                          antenna diode.
E9   After the first fix near an edge, the     low       The reach target holds for a release      The spare-cell check on the
     nearest complete cluster of some                    layout and is reported, not required,     rehearsed layout (run r039)
     registers is over 300 um away, so the               after an ECO.
     target fails on every ECO layout.
E10  The list of layers below Metal1 for the   low       The list is derived from the kit's        Section 11.6 and the base-layer
     base-layer comparison was not given, and            layer table and written in the            comparison of run r039
     a list by layer number alone would miss             specification, with every datatype.
     wells and implants.
E11  The placement's reset tree and fanout     low       The spares are placed after every         The spare-cell check (run r037)
     trees were missing from the protection              repair, so placement's trees, the scan
     list, and the check saw only the                    chains and the tree never see them, and
     presence of the spares in the netlist.              the spare-cell check confirms that every
                                                         spare input is on a tie net of its own
                                                         cluster with at most eight loads.
E12  The unclocked spare flops meet the        low       The flow's setup check counts them apart  The landing checks and the release
     flow's rule that fails on an                        when their clock is tied by their own     run (run r037)
     unclocked register, and the plan had                cluster, and sign-off's findings on them
     count and wording errors.                           are listed in the sign-off
                                                         configuration. The wording and counts
                                                         are corrected.
===  ========================================  ========  ========================================  ====================================

The same check found these holding: the tie-off within the fanout limit,
with no tie shared between clusters, the cluster area and its share of the
placed area, the gated-flop figure with the spare flops counted as not
gated, the power of unused spares (leakage only), the Activ fill, which
depends on the cell outlines alone, the reset of a new register behind the
same synchronizer, and the SRAM lead and insertion, which one added sink
hardly moves.

6. The 133 MHz speed grade
==========================

The plan of the 133 MHz grade (Clew-DMS demosaic engine, section 12) was
read against the path budgets before it was built, and once more by
reading the requirements and the specification alone and working cases
through the plan. The findings of the first reading are V1 to V5 and those
of the second W1 onward, each with the fix now in the specification and
the test or run that covers it.

===  ========================================  ========  ========================================  ====================================
id   failing case                              severity  fix, or reason for none                   covered by
===  ========================================  ========  ========================================  ====================================
V1   A skid buffer on ``out_ready`` cannot     high      ``out_ready`` stays combinational into    ``+test=backpressure`` and the
     serve the output registers, which must              the output register enables (R1). A       workload at 1.999 pixels a clock or
     see it in the cycle that takes the beat             registered copy may serve only the        more; sign-off timing of
     (R1): the beat taken at edge k is                   stages upstream. The fix is the fanout    ``out_ready`` at 7.5 ns
     offered again at k+1, or the stream                 tree, the hold delay on the port input
     falls to one beat in two. At 7.5 ns the             and the output registers' place, which
     path needs 3.06 ns after the pin against            the setup repair at 7.5 ns rebuilds.
     2.72 ns, 1.68 ns of it in five
     sg13g2_buf_1 and sg13g2_buf_2.
V2   The capture registers also take the       high      The capture offset is sized on the later  The memory-test read check with the
     memory-test read, which ``A_BIST_CLK``              launch and has its own budget row at      fill at both periods; the clock-tree
     launches 0.57 to 0.65 ns after                      every corner; the ``A_CLK`` chains are    check at both grades and every corner
     ``A_CLK``. An offset sized on ``A_CLK``             aimed after the capture chains, against
     alone leaves that read near -0.64 ns,               the moved mean (section 12.4).
     and 512 later registers move the
     register mean and the typical lead
     toward its 0.39 ns ceiling.
V3   The period is fixed at 8.333 ns in the    medium    The period is a variable of the           Run r040 and the sdc check of both
     functional SDC, the workload run and the            functional mode with 8.333 ns as its      configurations
     own scripts, so a 7.5 ns configuration              default, read by the flow, the own
     would time and measure power at                     scripts and the bench's workload; the
     8.333 ns; the scan ports, budgeted as               scan ports' 7.5 ns figures are in
     40% of the period, change with it.                  section 12.1.
V4   The record check holds each               medium    Both records are renewed with             The record check of the clean run in
     configuration to the committed record. A            ``--record`` on the final layout and      both configurations
     layout closed at 7.5 ns gains about                 committed before the clean run.
     0.8 ns of setup at 8.333 ns, beyond the
     2% band of release 1.6, and the new
     configuration has no rows.
V5   A memory-test read target of 0 ns by the  medium    At least +0.05 ns with the fill drawn     The memory-test read check with the
     own script is kinder than every other               in, at both periods, marked as an         fill at both periods
     path: the script assumes the access time            estimate.
     and times without the fill, which cost
     the worst path 0.26 ns in release 1.6.
W1   The 512 later capture registers move      high      Measured, not assumed: the routed         Sign-off's clock check at every
     the register mean by about 0.09 ns, so              layout's port registers are judged by     corner in both configurations (runs
     output registers 0.45 ns ahead of the               sign-off at every corner. The capture     r041 and the release run). Run r041
     reference would sit 0.54 ns ahead,                  registers that ended or started a scan    found four capture registers on
     over the 0.5 ns that sign-off allows at             chain became port registers of            scan_out ports at 1.118 ns; the scan
     both grades.                                        ``scan_out`` and ``scan_in``; the scan    stage now keeps them off chain ends
                                                         stage keeps them off the chain ends.
W2   The memory-test read is sized on          high      The flow times the memory-test read       The memory-test read check with the
     placement estimates without fill, while             itself (the view's added arc), so the     fill at both periods; run r041 kept
     its target holds with the fill drawn in;            ECO's repair with the fill covers it.     +0.484 ns with the fill at 7.5 ns
     at C = 0.70 ns the plan's own figure                The check holds it to 0.05 ns with the
     would leave about +0.055 ns before fill.            fill.
W3   The upper bound of C does not protect     medium    The paths from the capture registers are  Sign-off setup at 7.5 ns and the fill
     the paths from the capture registers: an            timed at 7.5 ns from placement on and     check. In run r041 the highest offset
     added offset costs 1.05 times itself on             repaired; the aims are lowered to         (1.159 ns, u_raw3) left such a path
     the late-derated launch, and C is taken             0.80 ns on estimates, which placed the    +0.006 ns with the fill, below the
     at the earliest capture register.                   routed offsets of r041's spread within    0.05 ns target, which the lower aim
                                                         0.70 to 1.10 ns.                          addresses
W4   With the ``A_CLK`` chains aimed against   medium    The lead stays defined against the mean   The clock-tree check at both grades
     the moved mean, the registers that drive            of every register, which both the port    and every corner; sign-off hold at
     the SRAM inputs lose about 0.09 ns of               budgets and the lead ceiling use, so the  every corner, with the added hold
     their lead at the slow corner, and the              typical ceiling of 0.39 ns binds. The     cells counted in the release record
     fast lead can fall under its 0.20 ns                input hold that the moved mean takes is
     floor against them.                                 repaired by the flow's hold repair and
                                                         judged by sign-off.
W5   Scan links into the capture registers     medium    The flow repairs hold in shift with       Sign-off hold in shift at every
     need about 1 ns of hold delay each, and             ``scan_en`` free; run r041 inserted       corner; the release record counts the
     reset removal at the late capture clock             1,595 hold buffers at the tree stage      hold buffers
     is not derived.                                     against 1,239 in release 1.6. Removal
                                                         is timed by sign-off and by the flow.
W6   The single read formula does not hold     low       Section 12.3 gives r040's constant per    Runs r040 and r041
     per SRAM: r040's worst memory-test read             SRAM as measured, and the 120 MHz lower
     is -0.638 ns where the formula would                bound follows release 1.6's measured
     give -0.82 ns, and the functional read              offsets.
     gains about 0.38 ns on the worst SRAM,
     not 0.6.
W7   The flow's copy of the SRAM view with an  low       The copy is written at run time under     Reading of the flow's setup step
     added arc could be taken for a copied               the build folder, as the capacitance
     kit file.                                           mend has been since the first release;
                                                         no kit file is committed.
W8   The tree's balancing rules compare with   low       Both rules run before the capture         The tree stage's log (run r041: 12
     the latest register, which would now be             chains are added, which section 12.3      branch delay buffers, as before)
     a capture register, and the late-branch             now states.
     rule would take the capture chains
     apart.
===  ========================================  ========  ========================================  ====================================

