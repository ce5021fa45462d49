# Clew-DMS

Clew-DMS is the edge-directed demosaic engine of a camera SoC, hardened as one
flat macro on IHP SG13G2. Raw Bayer pixels enter two per clock on a
valid/ready stream, and two RGB pixels per clock leave on a matching stream,
at 120 MHz on one clock. The block holds eight RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs (four raw line buffers, two green-plane and two color-difference line
buffers) and 40,579 standard cells as routed (run r037), 1,736 of them spare
cells, at one refinement pass.

![Routed layout of release 1.6 with the spare clusters marked, run r037](runs/r037_spares.png)

Release 1.6 is **signed off**, and it is built from commit 377e58c. One
`make signoff NUM_THREADS=8` in a fresh clone of that commit, with its build
folder begun empty, built every result and ended with the sign-off
command's verdict `SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels` (run r037); the hand-off views, their
chip-level trial and all ten own checks passed after it, and the checkout
was left unchanged. `signoff run signoff/clew_dms.toml --release` on the
same layout ended `SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels` (run r038). The checks include setup and
hold in both modes at all three corners, clock-pin slew, slew, capacitance
and fanout, DRC on the kit's main and extra rules, LVS, antenna, the ECO's
frozen check, the lock and record checks, power and IR drop. The kit's
density rules judge a chip's layers after the chip's fill, so the block's
sign-off leaves them to the chip: `make density` runs them on the final
GDS, and on the release layout every density rule passed but the global
TopMetal2 density (TM2.c, 0% against 25%), since TopMetal2 belongs to the
chip (integration notes, section 1.3).

Release 1.6 keeps the RTL, floorplan, pins, power grid, clock tree and
routing of release 1.5 up to the hold repair, and adds 56 clusters of 31
spare cells in the base layers, which the ECO stage places after its hold
repair into the free sites nearest a grid over the south band, the central
column and the channels (Clew-DMS demosaic engine, section 11). A logic fix
after the base masks can then be made in metal and vias alone by `make
metal-eco`, which was rehearsed on the release layout with a change of two
registers and 13 gates in two units (run r039). Release 1.5 (commit
fe86abe, records at commit 503b259) and release 1.4 (commit da396a5,
records at commit 8e80d56) stay buildable from their commits. The figures
below come from the frozen RTL of commit 728f18d and the runs named beside
them; runs/runs.rst lists every run, and the release notes (doc/release.rst)
list what is delivered and what changed.

| target | specification | release 1.5 (r032) | release 1.6 (r037) |
|---|---|---|---|
| core clock | 8.333 ns at the slow corner, OCV 5%, 0.25 ns uncertainty | +0.490 ns worst setup slack | +0.494 ns |
| setup with the metal fill drawn in as ground (own check `fill-timing`) | at least +0.05 ns | +0.222 ns | +0.230 ns |
| hold | met at every corner | +0.034 ns at the fast corner | +0.037 ns |
| throughput | 2 pixels per clock (bench figure at least 1.999) | 2.0000 | 2.0000 (bench, workload run) |
| latency | four line times plus 32 clocks | every judged frame within it | every judged frame within it (`scripts/latency.tcl`) |
| full-load power, standard cells | at most 62.0 mW | 47.998 mW | 48.017 mW |
| idle power | at most 5.5 mW and 15% of full load | 4.825 mW, 10.1% | 4.828 mW, 10.1% |
| 1080p30 power | at most 25.0 mW and 45% of full load | 20.457 mW, 42.6% | 20.466 mW, 42.6% |
| clock tree, full load | | 22.720 mW | 22.734 mW |
| cells | about 31,000 placed | 38,832 routed | 40,579 routed, 1,736 of them spare cells, REFINE_PASSES = 1 |
| spare cells (own check `spares`) | at least 1.5% of the cell area, every register within 200 um of a complete cluster | none | 56 clusters, 3.35% of the cell area, worst reach 187.2 um |
| outline | 1.4:1, long side south, 52% starting utilization | 2,185.9 x 1,564.9 um die, 56.0% routed | the same die, 56.7% routed |
| gated flops | at least 90% | 95.2% of 5,123 flops | 93.1% of 5,235 flops, the 112 spare flops counted as ungated (`scripts/utilization.tcl`) |
| register skew, slow / typ / fast (own) | 0.78 / 0.51 / 0.39 ns | 0.683 / 0.407 / 0.269 ns | 0.681 / 0.404 / 0.268 ns |
| SRAM lead, slow / typ / fast (own) | 0.40-0.60 / 0.26-0.39 / 0.20-0.30 ns | 0.525-0.569 / 0.337-0.364 / 0.225-0.232 ns | 0.529-0.573 / 0.340-0.367 / 0.227-0.234 ns |
| latest sink, slow (own) | 5.00 ns | 3.517 ns | 3.517 ns |
| clock-pin slew | at most 150 ps at the typical corner | 94.4 ps | 94.4 ps, 0 of 5,123 pins over |
| port-register skew | 0.5 ns | 0.379 ns | 0.371 ns |
| slew and capacitance | kit and SDC limits | no pin over | no pin over |
| scan | 16 chains of at most 400 flops | 16 chains of 320 to 321 | 16 chains of 320 to 321, a pattern shifts through every chain (`scripts/scan_shift.tcl`) |
| reset | no control output unknown after reset | none | none, with random SRAM contents and frames of one to three lines (`scripts/reset_x.tcl`) |
| memory-test read (own) | met | +0.195 ns | +0.195 ns |
| static IR drop | 3% per rail | 0.13% | 0.13% (1.5 mV on VSS) |
| DRC and LVS | clean, no waiver | LVS clean; DRC clean on the main and extra rules; every density rule clean but TM2.c | LVS clean; DRC clean on the main and extra rules; every density rule clean but TopMetal2, which is the chip's (TM2.c, 0%) |
| metal-only ECO rehearsal (r039) | a fix in metal and vias on spares | none | 13 gates and 2 flops on 15 spares, proved equal to the changed RTL, base layers unchanged, DRC, LVS, antenna and timing passed (setup +0.388 ns, hold +0.037 ns) |

The figures of release 1.6 are those of sign-off and of the own checks in
run r037, `make density` beside run r038, and the power runs of `make
own-checks` in r037; the own checks are marked. runs/r037_release.rst
records the release runs, runs/r034_spares.rst where the spares enter the
flow, runs/r039_eco_rehearsal.rst the rehearsal of the metal-only ECO, and
runs/r037_power.rst the power of both releases.

The RTL is frozen at commit 728f18d (Clew-DMS demosaic engine, section 9).
The frozen figures are a standard-cell area of 535,974 um2 synthesized with
scan and 584,999 um2 placed, 33,958 placed cells, and an outline of
2,185.92 by 1,564.92 um (3,420,790 um2) from 52% starting utilization at
1.4:1. The reset tree built at placement since then adds 278 placed cells.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it is signed off. The flow uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` (default /opt/pdk) with the
OpenROAD platform files in `$FLOW_HOME` (default /opt/orfs/flow), all read
in place.

## Use

The test command runs the testbench on the RTL, with coverage, mutants and
the planted faults:

    make test

The flow runs by stage, each saving a database under `build/clew_dms/`:

    make synth floorplan place scan cts grt route eco final gds
    make early            # sign-off's early checks on the placed database
    make check-floorplan  # floorplan and scan targets of the placed design
    make signoff          # every result rebuilt, the whole sign-off, the views, their chip-level trial and the own checks
    make views            # hand-off views of the final layout
    make chip-trial       # the views as a hard macro in a small routed and timed top
    make own-checks       # scan shift, reset X, clock tree, utilization, spare cells, latency, power and its breakdown, memory-test read, timing with the fill
    make flow-timing      # the flow's extracted slack in both modes, for comparison with sign-off
    make check-views      # port slack of the LEF and Liberty views in a wrapper against the flat layout
    make power-breakdown  # power by group and unit at the three loads
    make power-estimate   # the same tables on a tree or global-route database, on placement estimates
    make density          # the kit's density rules on the final GDS, outside the sign-off's verdict
    make mutant-proofs    # equivalence proofs of mutants 28, 99 and 108 and their controls (about 20 minutes at -j 5)
    make spare-image      # the final layout with each spare cluster marked
    make metal-eco ECO_PATCH=PATCH ECO_POINTS=POINTS   # a fix in metal and vias on the released layout, into build/eco
    make eco-rehearsal    # the committed rehearsal change on the release layout, into build/eco_rehearsal
    make eco-rehearsal-checks  # its sign-off runs, its clock-tree and spare checks, and the base-layer check's fault

The power tables of runs/ are generated from the own checks' folders of one
or more runs, for example:

    python3 scripts/power_tables.py --out runs/r032_power.rst r016=OWN_CHECKS_OF_R016 r032=build/own_checks

`NUM_THREADS` sets the thread count (default 4; detailed routing and the
ECO use eight). `build/` may be a link to a cache folder, and every result is
rebuilt from the committed files. A stage runs again only when the content
of its inputs changes.

## Hand-off views

`make views` writes them from the final layout into `build/clew_dms/views/`,
and `make signoff` builds them too. Only their generators are committed.

| view | file | generator |
|---|---|---|
| GDS, filled | clew_dms.gds | flow/stream_gds.py |
| LEF abstract | clew_dms.lef | flow/view_lef.tcl |
| Liberty, slow, typical and fast | lib/clew_dms_CORNER.lib | flow/view_liberty.tcl, one session for each corner |
| netlist | clew_dms.v | flow/final.tcl |
| SPEF at each corner | spef/clew_dms_CORNER.spef | flow/final.tcl |
| SDC of each mode | sdc/clew_dms_MODE.sdc | flow/view_sdc.tcl |
| pin order | doc/pin_order.rst | scripts/pin_order.py |

The integration notes (doc/integration.rst) give the outline, pins, supply
connection, clock, budgets, reset, memory test, scan and power for the chip.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `clew_dms` |
| tb/ | self-checking testbench `clew_dms_tb` |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test inputs and expected outputs |
| tests/faults/ | patches that plant review cases and reset faults into the design |
| tests/proofs/ | equivalence proofs of mutants 28, 99 and 108, with negative controls |
| constraints/ | SDC by mode (`func`, `shift`) and interface |
| flow/ | Tcl flow on Yosys and OpenROAD, the ECO stage and the view generators |
| scripts/ | own checks of the floorplan, flow and the targets that sign-off does not measure |
| trial/ | chip-level trial top of the hand-off views |
| eco/ | metal-only ECO stage, its equivalence proof and base-layer comparison, and the rehearsal patch |
| signoff/ | sign-off configuration, the density and ECO configurations, locked limits and the pending list |
| doc/ | specification, interface, design review, verification, integration, power, pin order, release |
| runs/ | run table, run records, pictures and report excerpts |

## Status

Closed: the specification and its clock-tree budget; the RTL of every unit
at full size; the testbench, with all twelve runs passing bit-exactly, full
line coverage, 30 of 30 general and 19 of 20 control mutants caught in the
release run r037, and every planted fault caught; setup and hold in both
modes at every corner; clock-pin slew, slew, capacitance and fanout at every
corner; the clock tree within the specification's budget at every corner;
the power targets at all three loads; the reset tree; the ECO stage, which
repairs setup with the metal fill drawn into the slow corner's parasitics as
ground (+0.230 ns so), hold with a margin of 0.10 ns and antennas until its
check is clean, and then places the 56 spare clusters; DRC on the main and
extra rules, LVS, antenna, IR drop and power; the density rules of the
block's own layers (`make density`); the power breakdown, which agrees with
sign-off in every group at all three loads; the spare cells' plan, its
review and the own check of their contents, ties and reach; the metal-only
ECO stage with its equivalence proof, base-layer comparison and sign-off
configuration, rehearsed on the release layout (run r039); the hand-off
views, their chip-level trial and the integration notes. Records
runs/r037_release.rst, runs/r034_spares.rst and runs/r039_eco_rehearsal.rst
give the release runs, the placement of the spares and the rehearsal;
runs/r032_release.rst and runs/r018_clock_power.rst those of release 1.5.

The flow's own timing reads a port path from its own reference register,
which is picked at the register mean of its own extraction: on the layout
of release 1.6 the ECO read +0.318 ns of setup and +0.072 ns of hold where
sign-off read +0.494 and +0.037 ns, since the two timers count the input
delay of `out_ready` from clocks 0.18 ns apart (runs/r018_clock_power.rst).
The ECO's hold margin was raised to 0.10 ns for that difference
(Clew-DMS demosaic engine, section 5.5).

The mutant counts of the sign-off command can differ between runs of the
same RTL: before it runs the bench on a mutant, the command tries to prove
it equivalent under a limit of 15 seconds of processor time, and some of
these proofs end close to the limit. On the layout of release 1.6, r037
and the release run r038 each caught 30 of 30 general and 19 of 20 control
mutants, with mutant 108 the one survivor, as r032 and r033 did on release
1.5; on the same layout the release
run of r030 had caught 29 of 30, since its proof of mutant 28 was stopped at
the limit. Mutants 28, 99 and 108 have stood as survivors in some runs; each passes every bench run, and each is proved equivalent to the
design by `make mutant-proofs` (Clew-DMS verification, section 3).

Open: nothing in the sign-off of release 1.6. The global TopMetal2 density
(TM2.c) is left to the chip, whose TopMetal2 grid and fill over the block
must reach the kit's 25% (integration notes, section 1.3); `make density`
lists it as the one pending row of the density configuration.

Weaknesses that no check covers in full: the memory-test read is timed only
by an own script that takes the memory-test access time to be the
functional one (+0.195 ns on r037); the metal fill is drawn into the
parasitics as ground, an upper bound of its effect, since no extraction of
floating fill was available, and sign-off's own timing leaves it out; the
proofs of mutants 28 and 108 hold with `test_mode` at 0 only (that of
mutant 99 with it free); the chip-level trial merges no GDS, runs no DRC or
IR drop of its top and times mode `func` only; the Liberty views carry a
hold arc on `rst_n` (1.23 ns at the fast corner) that the block's
constraints do not impose; and the tree stage, which estimates wires from
placement, read the register skew 0.1 to 0.22 ns below the routed figure at
the slow corner (run r024), so the spread after routing is not predicted by
the flow. For the spares and the metal-only ECO: the reach target
holds for a release layout only, since a used cluster no longer counts
(315.7 um after the rehearsal); a new register made on a spare flop is on
no scan chain; the cone of a fix is rebuilt whole from its stop points; in
the dense spine and south band the clusters' cells are spread over free
sites up to 55 um from their grid places; the ECO's own proof builds its
RTL side with the flow's generic synthesis, so sign-off's rtl check judges
the rehearsal apart; and the base-layer comparison sees merged shapes, and
labels by string and place only (doc/release.rst, section 7).
