.. ============================================================================
.. r018_clock_power.rst
.. Clock-tree power: causes, candidates and choice
.. ============================================================================

=====================================================
r018 to r029: clock-tree power, candidates and choice
=====================================================

Release 1.4 (run r016) met its power ratios by 2.0 and 0.8 points, and the
clock tree drew 40.95 of the 66.36 mW of standard-cell power at full load
and 7.36 of the 8.66 mW at idle. Runs r018 to r023 built candidate trees on
the released scan database, judged them at the tree stage and, for two of
them, at global routing, and chose the tree of commit 8831751.

Causes
======

Per-instance power of the released layout at full load and at idle, from
the breakdown's session on r016's final database, grouped by the cell
names of the tree:

====================  ===============  =====  ===========  =============  ========
cells                 master           count  full, int.   full, switch.  idle
                                              mW           mW             mW
====================  ===============  =====  ===========  =============  ========
tree buffers          sg13g2_buf_16    1,676  23.101       11.151         3.223
delay buffers         sg13g2_buf_16    185    3.196        0.868          2.766
SRAM clock repeaters  sg13g2_buf_16    34     0.595        0.327          0.922
SRAM clock heads      sg13g2_buf_4     44     0.190        0.039          0.229
dummy loads           several          299    0.670        0              0.009
====================  ===============  =====  ===========  =============  ========

The tree builder's own choice was sg13g2_buf_16 for 1,676 of its 1,677
buffers (root, sink and characterization buffer all sg13g2_buf_16), at an
average fanout of 4.2. An sg13g2_buf_16 switches for 0.075 pJ a transition
in the typical view, an sg13g2_buf_8 for 0.038, an sg13g2_buf_4 for 0.019
and an sg13g2_buf_2 for 0.010. The trunk (no gate) drew 7.32 mW at every
load: root tree 3.37 mW in 159 cells, latency-balancing chains 2.77 mW in
125 cells, SRAM clock chains 1.19 mW in 82 cells. The 248 ungated flops
draw 1.29 mW at idle, which no change to the tree moves.

Estimates
=========

``make power-estimate`` times a tree or global-route database on placement
estimates at the typical corner with the activity of r016's power runs.
On r016's own databases it reads:

===========  ===========  =========  =========
load         tree stage   global     routed,
             mW           route mW   sign-off
===========  ===========  =========  =========
full         65.756       65.812     66.364
idle         8.608        8.568      8.660
paced        29.043       29.044     29.306
===========  ===========  =========  =========

The estimates lie within 1% of the routed figures, so the candidates below
are compared on them. The clock-tree figures are the project's clock-tree
check on placement estimates (no derate, ideal edge at ``clk``). They read
higher than the routed figures: r016's tree stage reads a skew of 0.763 ns
and leads of 0.601 to 0.612 ns at the slow corner, its routed layout 0.733
and 0.459 to 0.497 ns.

Candidates at the tree stage
============================

=====  ==========================================================
run    tree
=====  ==========================================================
r016   release 1.4: buf_16 root and list {buf_4, buf_8, buf_16}
r018   root buf_8, list {buf_4, buf_8}, tree buf_4, sink buf_4,
       SRAM repeaters and gate drivers buf_8
r019   as r018 with tree buf_8
r020   r019, chain buffers buf_2, branch delays at a 0.70 ns window
r021   r020 at a 0.62 ns window
r022   r021 with the review's fixes C1, C3 and C4 (first SRAM
       repeater buf_16, guard 0.25 ns, spread leaves sized up)
r023   r022 with every SRAM repeater buf_16
=====  ==========================================================

Power in mW of standard cells (estimates), and the tree check at each
corner, skew and the range of the SRAM leads in ns:

=====  ======  =====  ======  =====  =====================  =====================  =====================  =======
run    full    idle   paced   trunk  slow skew, leads       typ skew, leads        fast skew, leads       slew
                                                                                                          typ ps
=====  ======  =====  ======  =====  =====================  =====================  =====================  =======
r016   65.756  8.608  29.043  7.274  0.763, 0.601-0.612     0.544, 0.479-0.515     0.417, 0.394-0.431     119.5
r018   45.187  5.620  19.996  4.297  0.951, 0.562-0.599     0.540, 0.435-0.447     0.392, 0.331-0.337     171.4
r019   48.545  5.621  21.147  4.293  0.881, 0.587-0.629     0.504, 0.445-0.487     0.346, 0.350-0.389     135.3
r020   47.579  4.860  20.313  3.532  0.658, 0.581-0.637     0.372, 0.447-0.483     0.275, 0.346-0.378     135.3
r021   47.656  4.852  20.335  3.524  0.592, 0.589-0.640     0.322, 0.453-0.474     0.258, 0.355-0.366     135.3
r022   47.709  4.898  20.384  3.570  0.592, 0.589-0.604     0.322, 0.436-0.467     0.258, 0.340-0.366     135.3
r023   48.077  5.249  20.742  3.921  0.593, 0.566-0.595     0.322, 0.399-0.444     0.258, 0.286-0.331     135.3
=====  ======  =====  ======  =====  =====================  =====================  =====================  =======

The same estimates by group, in mW:

====  ====  =============  ===========  ==========  =========  =================
run   load  clock buffers  clock gates  clock nets  registers  logic and buffers
====  ====  =============  ===========  ==========  =========  =================
r016  full  27.972         0.153        12.474      20.849     4.308
      idle  5.304          0.033        1.973       1.294      0.005
r018  full  10.635         0.151        9.317       20.691     4.392
      idle  2.778          0.032        1.520       1.285      0.005
r019  full  13.467         0.151        9.858       20.753     4.315
      idle  2.777          0.032        1.517       1.290      0.005
r020  full  12.676         0.151        9.728       20.761     4.263
      idle  2.120          0.033        1.413       1.290      0.005
r021  full  12.732         0.151        9.742       20.763     4.269
      idle  2.114          0.033        1.412       1.290      0.005
r022  full  12.783         0.151        9.747       20.764     4.264
      idle  2.155          0.033        1.416       1.290      0.005
r023  full  13.079         0.151        9.801       20.764     4.283
      idle  2.451          0.033        1.471       1.290      0.005
====  ====  =============  ===========  ==========  =========  =================

Timing after the tree stage's repair, in ns:

=====  ==========  =========  =========  ======================
run    setup slow  hold slow  hold fast  branch delay buffers
=====  ==========  =========  =========  ======================
r016   +0.091      +0.090     +0.095     none
r018   -0.091      +0.142     +0.093     none
r019   +0.028      +0.094     +0.099     none
r020   +0.281      +0.107     +0.095     38
r021   +0.281      +0.105     +0.098     54
r022   +0.279      +0.106     +0.098     54
r023   +0.278      +0.106     +0.098     54
=====  ==========  =========  =========  ======================

r018 was dropped: its skew of 0.951 ns at the slow corner is over the
budget of 0.78 ns, its clock-pin slew of 171 ps at the typical corner over
the limit of 150 ps, and it costs 0.18 ns of setup. r019's buf_8 tree cut
the slew to 135 ps but left a skew of 0.881 ns. Its earliest branches were
the channel-mouth branches of ``u_plane_buffer`` and the stage branches of
``u_line_buffer`` and ``u_plane_buffer`` (up to 171 registers below the
window), and its latest the memory-test registers. The branch delays of
r020 and r021 close that gap and take the skew below release 1.4's at
every corner, and the shortened chains take 0.77 mW off the trunk. r021's
window of 0.62 ns gives the lower skew at no cost in power or setup.

The review (design review, section 4) found that r021's leads stopped up to
0.055 ns off their aim, which r022's first repeater of sg13g2_buf_16
brought to within 0.015 ns, and that the fast lead may land on its floor.
r023 tried the review's cure for that, chains of sg13g2_buf_16: it lowered
the fast lead to 0.286 ns and cost 0.35 mW at idle, and was not taken.
The routed lead is instead aimed 0.08 ns higher (Clew-DMS demosaic engine,
section 6.2). That aim was not tried at the tree stage before the routed
run r024.

Global routing
==============

=====  ======  ========  ==========  =========  =========  ======  =====  ======
run    cells   overflow  setup slow  hold slow  hold fast  full    idle   paced
                                                           mW      mW     mW
=====  ======  ========  ==========  =========  =========  ======  =====  ======
r016   38,703  0         +0.058      -0.311     -0.071     65.812  8.568  29.044
r020   38,610  0         +0.163      -0.242     -0.075     47.626  4.819  20.310
r021   38,627  0         +0.215      -0.163     -0.029     47.688  4.812  20.326
=====  ======  ========  ==========  =========  =========  ======  =====  ======

The slack figures are after the global-route stage's repair, on its
estimates. Both candidates route without overflow, with 1% less wire than
release 1.4 (3,998 against 4,038 mm for r021), and both start detailed
routing with more setup and hold than release 1.4 did. The remaining hold
at the slow corner is on the SRAM inputs, which the ECO repairs, as in
release 1.4. r022 and r023 were not routed.

r024: the first routed layout of the new tree
=============================================

r024 ran the flow of commit 8831751 (the tree of r022, with the routed lead
aimed at 0.535 ns) from r016's scan database at eight threads, through the
GDS, and then the sign-off command with ``--record``. The tree stage read
leads of 0.635 to 0.693 ns against an aim of 0.665 ns: the last head buffer
alone reached the aim only in steps of up to 0.06 ns. Global routing ended
without overflow at +0.059 ns of setup and +0.035 ns of hold at the slow
corner, -0.010 ns at the fast one, and detailed routing without violations.

The project's clock-tree check on the flow's own extraction of the routed
database (nominal rules, capacitance scaled as sign-off scales it), which
on r016's routed database reads a skew of 0.731 ns and leads of 0.460 to
0.497 ns against sign-off's 0.733 and 0.459 to 0.497, gave:

======  =============  ==============  ===========  ==================
corner  register skew  SRAM lead       latest sink  worst register
                                                    clock-pin slew
======  =============  ==============  ===========  ==================
slow    0.812 (0.78)   0.523 to 0.604  3.941        154.9 ps
typ     0.480 (0.51)   0.332 to 0.384  2.444        99.5 ps
fast    0.343 (0.39)   0.216 to 0.245  1.640        68.1 ps
======  =============  ==============  ===========  ==================

The skew at the slow corner and the largest lead (``u_green0`` and
``u_green1``) missed their budgets. The latest registers were the spine's
ungated memory-test and configuration registers at the north end (3.94 ns),
and the earliest the stage registers of ``g_refine[0]`` (3.13 ns): routing
moved the branches apart by 0.22 ns against the tree stage's estimates.

The sign-off command ended ``SIGNOFF FAIL clew_dms (not signed off): 29
passed; failed: frozen, clocks; not applicable: rebuilt, levels, record``:

::

    FAIL  frozen       5 of 7 items passed, 153 s
            fail clock_tree: 1 changes: delaybuf_130_clk (was sg13g2_buf_2 on delaybuf_129_clk.X at 1424.16 718.2 MX, is sg13g2_buf_2 on delaybuf_129_clk.X at 1429.92 718.2 MX)
            fail placement: 40 changes: _27850_ (was 1426.08 1251.18 R0, is 1427.04 1251.18 R0), ... and 35 more
    FAIL  clocks       9 of 10 items passed, 171 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.58548 ns (at most 0.5), u_bist_port.enable_edge$_DFF_PN0_/CLK at 4.238, mean 3.653; 1 of 357 port registers over

Every other check passed, among them setup at +0.510 ns and hold at
+0.050 ns, the clock-pin slew (99.5 ps at worst), DRC, LVS and IR drop
(0.13%). Sign-off's power was 66.049 mW at full load, 48.321 mW of it in
the standard cells. Its figures were not committed to runs/signoff.csv.

The fixes went into commits 524c2ce, 195351b and 236020b: the lead trim
sizes the last two head buffers together; the branch window is 0.50 ns;
while a register takes its clock more than 0.25 ns after the register mean,
the nearest latency-balancing chain above it, through buffers and gates,
loses a buffer; and the ECO locks the routed cells before hold repair, which
legalizes as it goes and had moved 41 of them. r027 (commit 524c2ce) and
r028 (commit 195351b) were stopped during global routing: at r028's tree
stage the memory-test read-back registers behind their gate stood 0.33 ns
after the register mean, which would have routed to about 0.49 ns of port
skew, and the step of 195351b found no chain above them.

r029 and r030: the tree of commit 236020b
=========================================

r029 ran the flow of commit 236020b from r016's scan database at eight
threads through the GDS. At the tree stage the late-branch step dropped 25
chain buffers in six rounds (register mean 3.588 to 3.513 ns on its
estimates), the early-branch step then added 11 buffers, and the leads
stopped 0.649 to 0.664 ns against the aim of 0.665 ns. The register
arrivals spread 0.518 ns (3.306 to 3.824 ns, port-budget measure), and the
latest register stood 0.229 ns after the mean. The tree stage ended at
+0.168 ns of setup, global routing at +0.058 ns with zero overflow, and
detailed routing took three antenna rounds (58, 9 and no violations) to end
with none.

The clock-tree check on the flow's extraction of the routed database, as
for r024:

======  =============  ==============  ===========  ==================
corner  register skew  SRAM lead       latest sink  worst register
                                                    clock-pin slew
======  =============  ==============  ===========  ==================
slow    0.662 (0.78)   0.525 to 0.580  3.511        144.8 ps
typ     0.394 (0.51)   0.337 to 0.371  2.181        94.4 ps
fast    0.261 (0.39)   0.225 to 0.236  1.458        66.0 ps
======  =============  ==============  ===========  ==================

Every figure is within its budget. The sign-off command, run with
``--record`` on the checks that give the recorded figures, passed the
frozen and clocks checks that failed on r024, and failed hold at the fast
corner by 0.0055 ns on one endpoint:

::

    FAIL  slack        37 of 39 items passed, 54 s
            fail hold/func/fast_1p32V_m40C: -0.005507 ns (at least 0), scan_in[12] to u_line_buffer.hold_pixel[76]$_DFFE_PN0N_/SCD; 1 of 12168 endpoints miss, by 0.005507 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.005507 ns (at least 0), scan_in[12] to u_line_buffer.hold_pixel[76]$_DFFE_PN0N_/SCD; 1 of 10280 endpoints miss, by 0.005507 ns in all

The ECO had left that path at +0.050 ns on its own extraction, so the two
timings of the path differ by 0.055 ns. The input delay of a port counts
from a reference register that each timer picks at the register mean of its
own parasitics (sign-off took ``u_stream_output.storage[68]``, whose clock
arrives at 1.323 ns). Commit 2a0ac7f
raises the ECO's hold margin to 0.10 ns, and r030 is the ECO, final and GDS
stages of that commit rerun on r029's routed database.

r030 is the ECO, final and GDS stages of commit 2a0ac7f on r029's routed
database, at eight threads. The ECO inserted 35 hold buffers. On its own
extraction of the wires after the repair it read +0.311 ns of setup at the
slow corner and +0.073 ns of hold at the fast corner, where its margin of
0.10 ns was not reached. The worst setup path of both timers starts at
``out_ready``. The flow counts the port's delay from
``u_vertical_pass.green_0[11]`` (clock at 3.77 ns, slow corner) and
sign-off from ``u_window.tag_out[3]`` (3.59 ns), so sign-off reads the path
0.18 ns better. Sign-off's worst hold path starts at a port as well
(``in_pixel0[2]``, +0.034 ns below), which the flow reads above its own
worst hold path, an SRAM write-data path at +0.073 ns. The whole sign-off
command then ran on it with ``--record``:

::

    signoff 1.6d: clew_dms (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  crossings    3 of 3 items passed, 80 s
    PASS  bench        15 of 15 items passed, 82 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  electrical   19 of 19 items passed, 99 s
    PASS  corners      12 of 12 items passed, 100 s
    PASS  macros       7 of 7 items passed, 101 s
    PASS  slack        39 of 39 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  frozen       7 of 7 items passed, 136 s
    PASS  clocks       10 of 10 items passed, 183 s
    PASS  constrained  19 of 19 items passed, 183 s
    PASS  exceptions   3 of 3 items passed, 183 s
    PASS  sdc          20 of 20 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 250 s
    PASS  routing      6 of 6 items passed, 342 s
    PASS  power        3 of 3 items passed, 346 s
    PASS  rtl          6 of 6 items passed, 367 s
    PASS  ir           2 of 2 items passed, 391 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  lvs          10 of 10 items passed, 488 s
    PASS  drc          3 of 3 items passed, 1341 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 51 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clew_dms: 31 passed; not applicable: rebuilt, levels, record

===================================  ===================  ===================
figure                               release 1.4 (r016)   r030
===================================  ===================  ===================
setup, slow corner                   +0.366 ns            +0.490 ns
hold, fast corner                    +0.046 ns            +0.034 ns
register skew (sign-off)             0.733 ns             0.699 ns
port-register skew (limit 0.5)       0.319 ns             0.379 ns
clock-pin slew, typ (limit 150)      80.6 ps              94.4 ps
register mean (clock latency)        3.447 ns             3.416 ns
power, full load                     84.094 mW            65.727 mW
standard cells, full load            66.365 mW            47.998 mW
clock tree, full load                40.954 mW            22.720 mW
placed cells                         38,977               38,832
standard-cell area                   717,550 um2          669,283 um2
IR drop, worst rail                  0.16%                0.13% (1.5 mV)
mutants, general and control         30 of 30, 19 of 20   30 of 30, 19 of 20
===================================  ===================  ===================

runs/signoff.csv now holds r030's figures, for the record check of the
next release's clean run. r030's layout was built in steps (r016's early
stages, r029's tree and routing, the rerun ECO), so it is not the release:
the release is one ``make signoff`` from an empty folder, whose layout must
equal r030's.

``signoff run signoff/clew_dms.toml --release -j 4 --out
build/signoff/release`` on r030's layout, after the record run, ended
``SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels``: the
record check held the run to the figures just recorded, and the mutants
check caught 29 of 30 general mutants (3 others proved equivalent, mutant 28
surviving) and 19 of 20 control mutants (2 proved equivalent, mutant 108
surviving), both of which ``make mutant-proofs`` proves equivalent (Clew-DMS verification, section 3). Its extra DRC rules were
left out, as the command does for a release of over 10,000 cells; the
record run ran them, and they passed.

``make density NUM_THREADS=4`` on r030's GDS ended ``SIGNOFF PARTIAL
clew_dms_density (not signed off): 0 passed; open: drc`` with exit status
0, with TM2.c, the global TopMetal2 density left to the chip, the only
failing rule, in 1,309 s. The global densities inside the outline were:

==========  ========  ================
layer       r030      release 1.4
==========  ========  ================
Activ       37.64%    38.04%
GatPoly     21.62%    21.49%
Metal1      42.30%    42.29%
Metal2      38.94%    38.73%
Metal3      41.92%    41.67%
Metal4      50.25%    50.25%
Metal5      42.29%    42.29%
TopMetal1   42.03%    42.03%
TopMetal2   0.00%     0.00%
==========  ========  ================

r031 reran the tree stage of the last commit in a fresh clone from r016's
scan database at eight threads: its tree database equals r029's byte for
byte. The scan databases of r013, r014 and r016, each built from an empty
folder, are equal too, so a clean run of this flow is expected to give
r030's layout.
