.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

=====================
Clew-DMS runs
=====================

Each row is a run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty, and
hold at the fast corner. Clocks are ideal before the clock tree. Area is the
standard-cell area without the SRAMs (1,200,819 um2 for the eight macros).
The record of each run is in the file named in the last column.

=====  ========  ======  ==========  ======  ======  ======  ======  ========  ===  ========  =======================
run    RTL       passes  stage       cells   WNS ns  TNS ns  hold    overflow  DRC  area um2  record
=====  ========  ======  ==========  ======  ======  ======  ======  ========  ===  ========  =======================
r001a  5a7e540   1       placement   33,290  +0.937  0.000   n/r     n/r       n/r  572,523   r001_refine_passes.rst
r001b  5a7e540   2       placement   37,577  +0.917  0.000   n/r     n/r       n/r  633,449   r001_refine_passes.rst
r002a  b73630c+  1       scan        33,504  +0.713  0.000   n/r     n/r       n/r  n/r       r002_scan_cts_grt.rst
r002b  b73630c+  1       clock tree  38,439  -0.148  -0.717  +0.091  n/r       n/r  n/r       r002_scan_cts_grt.rst
r002c  b73630c+  1       global rte  38,439  n/r     n/r     n/r     1,251     n/r  n/r       r002_scan_cts_grt.rst
r003a  b73630c+  1       clock tree  37,789  +0.645  0.000   +0.100  n/r       n/r  n/r       r003_routed_signoff.rst
r003b  b73630c+  1       global rte  38,446  +0.505  0.000   -0.044  0         n/r  n/r       r003_routed_signoff.rst
r003c  b73630c+  1       sign-off    38,579  +0.025  0.000   -0.034  0         0    710,782   r003_routed_signoff.rst
r004   b73630c+  1       sign-off    38,579  +0.025  0.000   -0.034  0         0    710,782   r004_clean_rebuild.rst
r005a  b73630c+  1       global rte  38,677  -0.253  -0.979  +0.006  0         n/r  n/r       r005_closure.rst
r005b  b73630c+  1       global rte  n/r     n/r     n/r     n/r     n/r       n/r  n/r       r005_closure.rst
r005c  b73630c+  1       global rte  38,677  +0.002  0.000   -0.021  0         n/r  715,197   r005_closure.rst
r005d  b73630c+  1       ECO         38,847  +0.433  0.000   +0.028  0         0    n/r       r005_closure.rst
r005e  b73630c+  1       sign-off    38,847  +0.433  0.000   +0.028  0         0    716,536   r005_closure.rst
r006   b73630c+  1       GDS         38,847  +0.433  0.000   +0.028  0         0    716,536   r005_closure.rst
r007   b73630c+  1       global rte  38,727  -0.250  -0.549  -0.196  0         n/r  716,026   r008_closure.rst
r007x  b73630c+  1       global rte  n/r     -0.364  -0.364  +0.030  n/r       n/r  n/r       r008_closure.rst
r008a  b73630c+  1       global rte  38,727  -0.250  -0.549  -0.196  0         n/r  716,026   r008_closure.rst
r008b  b73630c+  1       ECO         n/r     n/r     n/r     +0.035  n/r       n/r  n/r       r008_closure.rst
r008c  b73630c+  1       ECO         n/r     n/r     n/r     +0.035  n/r       n/r  n/r       r008_closure.rst
r008d  b73630c+  1       sign-off    38,924  -0.117  -0.117  +0.032  0         0    717,479   r010_closure.rst
r009   b73630c+  1       sign-off    38,924  +0.047  0.000   +0.032  0         0    717,486   r010_closure.rst
r010   b73630c+  1       sign-off    38,924  +0.094  0.000   +0.032  0         0    717,494   r010_closure.rst
r011   b73630c+  1       ECO         n/r     -0.025  -0.040  +0.052  0         0    n/r       r010_closure.rst
r012a  b73630c+  1       global rte  38,703  +0.058  0.000   -0.311  0         n/r  715,552   r012_closure.rst
r012   b73630c+  1       sign-off    38,976  +0.186  0.000   +0.046  0         0    717,528   r012_closure.rst
r013   b73630c+  1       GDS         38,977  +0.366  0.000   +0.046  0         0    717,550   r014_closure.rst
r014   b73630c+  1       sign-off    38,977  +0.366  0.000   +0.046  0         0    717,550   r014_closure.rst
r015   b73630c+  1       GDS         n/r     +0.368  0.000   +0.046  0         0    n/r       r014_closure.rst
r016   b73630c+  1       sign-off    38,977  +0.366  0.000   +0.046  0         0    717,550   r016_release.rst
r017   b73630c+  1       release     38,977  +0.366  0.000   +0.046  0         0    717,550   r016_release.rst
r018   b73630c+  1       clock tree  38,532  -0.091  -0.411  +0.093  n/r       n/r  662,537   r018_clock_power.rst
r019   b73630c+  1       clock tree  38,269  +0.028  0.000   +0.099  n/r       n/r  665,696   r018_clock_power.rst
r020a  b73630c+  1       clock tree  38,114  +0.281  0.000   +0.095  n/r       n/r  660,931   r018_clock_power.rst
r020b  b73630c+  1       global rte  38,610  +0.163  0.000   -0.075  0         n/r  667,318   r018_clock_power.rst
r021a  b73630c+  1       clock tree  38,153  +0.281  0.000   +0.098  n/r       n/r  661,514   r018_clock_power.rst
r021b  b73630c+  1       global rte  38,627  +0.215  0.000   -0.029  0         n/r  667,628   r018_clock_power.rst
r022   b73630c+  1       clock tree  38,153  +0.279  0.000   +0.098  n/r       n/r  661,648   r018_clock_power.rst
r023   b73630c+  1       clock tree  38,198  +0.278  0.000   +0.098  n/r       n/r  663,062   r018_clock_power.rst
r024   b73630c+  1       sign-off    38,814  +0.510  0.000   +0.050  0         0    669,383   r018_clock_power.rst
r027   b73630c+  1       clock tree  n/r     n/r     n/r     n/r     n/r       n/r  n/r       r018_clock_power.rst
r028   b73630c+  1       clock tree  n/r     +0.192  0.000   +0.098  n/r       n/r  n/r       r018_clock_power.rst
r029   b73630c+  1       sign-off    n/r     +0.498  0.000   -0.006  0         n/r  664,800   r018_clock_power.rst
r030   b73630c+  1       sign-off    38,832  +0.490  0.000   +0.034  0         0    669,283   r018_clock_power.rst
r031   b73630c+  1       clock tree  37,895  +0.168  0.000   +0.097  n/r       n/r  n/r       r018_clock_power.rst
r032   b73630c+  1       sign-off    38,832  +0.490  0.000   +0.034  0         0    669,283   r032_release.rst
r033   b73630c+  1       release     38,832  +0.490  0.000   +0.034  0         0    669,283   r032_release.rst
r034   b73630c+  1       flow ECO    40,367  +0.354  0.000   +0.087  0         n/r  690,900   r034_spares.rst
r035   b73630c+  1       global rte  n/r     +0.175  0.000   -0.047  0         n/r  n/r       r034_spares.rst
r036   b73630c+  1       sign-off    40,579  +0.494  0.000   +0.037  0         n/r  692,509   r034_spares.rst
r037   b73630c+  1       sign-off    40,579  +0.494  0.000   +0.037  0         0    692,509   r037_release.rst
r038   b73630c+  1       release     40,579  +0.494  0.000   +0.037  0         0    692,509   r037_release.rst
r039   b73630c+  1       metal ECO   40,579  +0.388  0.000   +0.037  0         0    692,509   r039_eco_rehearsal.rst
r040   b73630c+  1       timing      40,579  -0.339  -8.956  +0.037  0         n/r  692,509   r040_133_report.rst
r041   b73630c+  1       timing      40,926  +0.159  0.000   +0.097  0         n/r  696,737   r041_133_closure.rst
r042   b73630c+  1       sign-off    40,943  +0.164  0.000   +0.084  0         0    698,308   r043_release.rst
r043   b73630c+  1       sign-off    40,943  +0.164  0.000   +0.084  0         0    698,308   r043_release.rst
r044   b73630c+  1       release     40,943  +0.164  0.000   +0.084  0         0    698,308   r043_release.rst
r045   b73630c+  1       metal ECO   40,943  +0.142  0.000   +0.084  0         0    698,308   r045_eco_rehearsal.rst
r046   342e40d   1       flow ECO    n/r     +0.309  0.000   +0.059  0         0    n/r       r046_mended_rtl.rst
r047   342e40d   1       sign-off    40,774  +0.434  0.000   +0.084  0         0    697,065   r047_r049_release.rst
r048   342e40d   1       sign-off    40,781  +0.434  0.000   +0.083  0         0    697,112   r047_r049_release.rst
r049   342e40d   1       release     40,781  +0.434  0.000   +0.083  0         0    697,112   r047_r049_release.rst
r050   09aaac4   1 to 3  testbench   n/r     n/r     n/r     n/r     n/r       n/r  n/r       r050_r053_release.rst
r051   09aaac4   1       sign-off    40,549  +0.415  0.000   +0.053  0         0    694,529   r050_r053_release.rst
r052   09aaac4   1       GDS         40,549  +0.415  0.000   +0.053  0         0    694,529   r050_r053_release.rst
r053   09aaac4   1       release     40,549  +0.415  0.000   +0.053  0         0    694,529   r050_r053_release.rst
=====  ========  ======  ==========  ======  ======  ======  ======  ========  ===  ========  =======================

``b73630c+`` is that commit with the memory-test assertion of the SRAM
wrapper, which is the RTL of commit 728f18d. ``n/r`` marks a figure that the stage does not report yet.

From run r005 on, the slack figures of the flow use sign-off's capacitance
scaling at each corner, so they are about 0.4 ns lower at the slow corner
than those of the runs above for the same layout (record r004). r005a is
global routing without the clock-gate buffers and with a hold margin of
0.10 ns, r005b the attempt that crashed in hold repair after a full
reroute, and r005c the global routing that went on to detailed routing.
r007 stopped at the global-route gate, r007x is one more repair round tried on its database and not
taken, r008a is the same global routing under the wider gate, and r008b the ECO that stopped on
congestion in its incremental route (its hold figure is the repair's own, on extracted wires);
r008c is the ECO again with that pass allowed to end congested, which stopped in its antenna round
(DRT-0352). The hold figures of r007 and
r008a are at the slow corner, the worst of the three (fast: -0.088 ns).
r006 built the same commit from an empty folder up to the GDS and gave the
same database, DEF, netlist and layout (strmcmp) as r005.
r008d is the sign-off of r008's layout once the ECO's antenna round passed,
r009 the ECO with setup sizing whose cells moved (frozen check failed), and
r010 the release layout, a fresh build with the ECO's in-place sizing
(SIGNOFF OPEN on the TopMetal2 density alone). r011 is the tree stage aimed
at a lead of 0.60 ns, judged on the flow's own extraction only, r012a the
global routing of the corrected lead aim that the hold gate stopped (its
hold figure is at the slow corner), and r012 the same run under the lower
hold floor, through sign-off (SIGNOFF OPEN on the TopMetal2 density alone).
r013 built the flow from an empty folder, matched r012 byte for byte up to
global routing, and with the fill-aware ECO gave the same layout as r014
(strmcmp); r014 is that ECO on r012's routed database, through sign-off.
With the metal fill drawn in as ground, the setup of r012 reads -0.122 ns,
that of r013 and r014 +0.034 ns and that of r015, the ECO with up to ten
setup rounds tried on the same routed database and not taken, +0.036 ns
(own check ``fill-timing``); the WNS column of r015 is the ECO's own
extraction.
Their DRC column counts the router's violations, as in the rows above; the
kit's deck leaves TM2.c open on each of them.
r016 is ``make signoff`` from an empty folder at commit da396a5, with the
density rules out of the block's verdict (SIGNOFF PASS); its layout equals
r014's (strmcmp, and the DEF and netlist byte for byte). r017 is the run
with ``--release`` on r016's layout (SIGNOFF PASS), and ``make density`` on
the same layout left TM2.c alone open.

r018 to r023 are candidate clock trees for the power release, built on
r016's scan database: r018 and r019 with smaller tree buffers, r020 and
r021 with shortened delay chains and delayed early branches, judged at the
tree stage and at global routing, and r022 and r023 with the fixes of the
structure's review. Their hold figures are at the fast corner. r024 is the
first routed layout of the new tree, through sign-off (SIGNOFF FAIL on the
frozen check and the port-register skew). r027 and r028 were stopped during
global routing once their tree stages showed what they would leave open.
r029 is the flow of commit 236020b from r016's scan database, whose
sign-off on the recorded checks missed hold by 0.006 ns on one scan input,
and r030 the ECO of commit 2a0ac7f rerun on r029's routed database, through
the whole sign-off (SIGNOFF PASS), the views, the chip-level trial and the
own checks; its layout was built in steps and is not a release. r031 reran
r029's tree stage in a fresh clone and gave the same database byte for byte.
r032 is ``make signoff`` from an empty folder at commit fe86abe, release
1.5 (SIGNOFF PASS); its final DEF and netlist equal r030's byte for byte,
and strmcmp finds no difference between the GDS files. r033 is the run with
``--release`` on r032's layout (SIGNOFF PASS), beside ``make density``, which
left TM2.c alone open, and ``make check-views``.

r034 to r036 place the spare cells of release 1.6 at three points of the
flow (runs/r034_spares.rst). r034 placed them ahead of the logic and was
built to GDS; its WNS and hold columns are the ECO's own extraction, and
the project's clock-tree check failed its register skew (0.892 ns at the
slow corner). r035 placed them after the clock tree; its columns are those
of global routing, and its hold ECO could not be routed. r036 places them
in the ECO stage after the hold repair, on r032's routed database; its WNS
and hold are sign-off's, and its DRC was not run after the last antenna
round. r037 is ``make signoff`` from an empty folder at commit 377e58c,
release 1.6, and r038 the run with ``--release`` on its layout, beside
``make density``. r039 is the metal-only ECO rehearsal on the layout of
release 1.6, with the WNS and hold of the ECO configuration's sign-off.

From r040 on, WNS is at the 133 MHz grade's period of 7.5 ns. r040 times
release 1.6's layout at 7.5 ns before any change (runs/r040_133_report.rst).
r041 is the first layout closed at 7.5 ns, at commit 05acf4a, timed by
sign-off's timing group in both configurations and by the project's
clock-tree, fill and memory-test read checks; it failed the fanout and
port-skew items of sign-off and the lead and capture-offset budgets of the
clock-tree check (runs/r041_133_closure.rst).

r042 is the layout of commit 6926dde built by ``make gds NUM_THREADS=8``,
whose sign-off runs with ``--record`` in both configurations renewed
runs/signoff.csv (SIGNOFF PASS in both), followed by the views, the
chip-level trial, ``make check-views`` and the own checks at both
periods. r043 is ``make signoff`` from an empty folder at commit
25020c6, release 1.7, and r044 the runs with ``--release`` of both
configurations beside ``make density``. r045 is the metal-only ECO
rehearsal on the layout of release 1.7, with the WNS and hold of the ECO
configuration's sign-off at 7.5 ns.

r046 is the first layout of the mended RTL at commit cf3e523, with the
ECO's capture-chain trim; it stopped in the ECO stage, ran again with the
incremental routing allowed to end congested, and showed an outline off
the frozen one and two slew violations, so its sign-off was stopped
(runs/r046_mended_rtl.rst). Its WNS and hold are the ECO's own, on the
wires alone. r047 is ``make signoff`` from an empty folder at commit
1deccb0, which failed sign-off's electrical check on one capture register.
r048 is the ECO of commit 7250fd2 on r047's routed database, with the
sign-off runs of both configurations that renewed runs/signoff.csv, the
views, the chip-level trial and the own checks at both periods. r049 is
``--release`` of both configurations on r048's layout beside ``make
density`` (runs/r047_r049_release.rst).

runs/signoff.csv holds the main figures of run r051 in both configurations
(slack, power, placement, routing, IR drop, size and the bench figures) as
the sign-off command wrote them with ``--record``, for its record check to
compare later runs against. The figures of r048, for release 1.8, stay at
commit a8a2c02, those of r042, for release 1.7, at
commit b85e2e4, those of r036, for release 1.6, at
commit c43ca7c, those of r030, for release 1.5, at commit 503b259, and
those of r014, for release 1.4, at commit da396a5.
