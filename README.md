# Clew-DMS

Clew-DMS is the edge-directed demosaic engine of a camera SoC, hardened as one
flat macro on IHP SG13G2. Raw Bayer pixels enter two per clock on a
valid/ready stream, and two RGB pixels per clock leave on a matching stream,
on one clock. The block holds eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs
(four raw line buffers, two green-plane and two color-difference line
buffers) and 40,943 standard cells as routed (run r043), 1,736 of them spare
cells, at one refinement pass. One layout serves two speed grades, 120 MHz
(8.333 ns) and 133 MHz (7.5 ns), which the chip picks by its clock.

![Routed layout of release 1.7 with the spare clusters marked, run r043](runs/r043_spares.png)

Release 1.7 is **not signed off: one own check fails**, and it is built from commit
25020c6. One `make signoff NUM_THREADS=8` in a fresh clone of commit
25020c6, with its build folder begun empty, built every result and
ended with the sign-off command's verdicts
`SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels` and `SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels` (run r043); the hand-off views, their chip-level
trial at both periods and the own checks followed, and every own check
passed but the clock-tree check, whose capture-offset bound one SRAM misses
by 0.022 ns at the slow corner (below). `signoff run ... --release` of each configuration, on the layout of run r042, which r043 rebuilt byte for byte, ended `SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels` and `SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels` (run r044). The kit's
density rules judge a chip's layers after the chip's fill, so the block's
sign-off leaves them to the chip: `make density` runs them on the final
GDS, and every density rule passed but the global TopMetal2 density (TM2.c,
0% against 25%), since TopMetal2 belongs to the chip (integration notes,
section 1.3).

Release 1.7 keeps the RTL, outline, pins, pin order, power grid and spare
cells of release 1.6. To meet 7.5 ns, each SRAM's 64 read-capture registers
take their clock late by design, through a chain of buffers after their
clock gate, so that both the functional and the memory-test read fit the
period (Clew-DMS demosaic engine, section 12); the flow times every stage at
7.5 ns. Release 1.6 (commit 377e58c, records at commit c43ca7c) and release
1.5 (commit fe86abe, records at commit 503b259) stay buildable from their
commits. The figures below come from the frozen RTL of commit 728f18d and
the runs named beside them; runs/runs.rst lists every run, and the release
notes (doc/release.rst) list what is delivered and what changed.

| target | specification | release 1.6 (r037) | release 1.7 at 120 MHz (r043) | release 1.7 at 133 MHz (r043) |
|---|---|---|---|---|
| core clock | 8.333 ns or 7.5 ns at the slow corner, OCV 5%, 0.25 ns uncertainty | +0.494 ns worst setup slack | +0.997 ns | +0.164 ns |
| setup with the metal fill drawn in as ground (own check `fill-timing`) | at least +0.05 ns | +0.230 ns | +0.886 ns | +0.053 ns |
| memory-test read, with the fill (own, estimate) | at least +0.05 ns | +0.195 ns without the fill | +1.291 ns | +0.458 ns |
| hold | met at every corner | +0.037 ns at the fast corner | +0.084 ns | +0.084 ns |
| throughput | 2 pixels per clock (bench figure at least 1.999) | 2.0000 | 2.0000 | 2.0000 |
| latency | four line times plus 32 clocks | every judged frame within it | every judged frame within it | every judged frame within it |
| full-load power, standard cells | at most 62.0 mW at both grades | 48.017 mW | 48.437 mW | 53.822 mW |
| idle power | at most 5.5 mW (120) or 6.0 mW (133), and 15% of full load | 4.828 mW, 10.1% | 4.866 mW, 10.0% | 5.406 mW, 10.0% |
| paced power (1080p30 at 120 MHz, about 1080p33 at 133 MHz) | at most 25.0 mW (120) or 27.5 mW (133), and 45% of full load | 20.466 mW, 42.6% | 20.637 mW, 42.6% | 22.930 mW, 42.6% |
| cells | about 31,000 placed, at most 62,000 | 40,579 routed | 40,943 routed, 1,736 of them spare cells | the same layout |
| standard-cell area, utilization | | 692,509 um2, 56.7% | 698,308 um2, 56.9% (the growth is hold buffers, not upsizing) | the same |
| spare cells (own check `spares`) | at least 1.5% of the cell area, every register within 200 um of a complete cluster | 3.35%, 187.2 um | 3.32%, 184.1 um | the same |
| outline | 2,185.92 x 1,564.92 um, pin order of release 1.6 | kept | kept | kept |
| gated flops | at least 90%, spare flops counted as ungated | 93.1% of 5,235 | 93.1% of 5,235 | 93.1% of 5,235 |
| register skew, slow / typ / fast (own, capture registers apart in 1.7) | 0.78 / 0.51 / 0.39 ns | 0.681 / 0.404 / 0.268 ns | 0.630 / 0.364 / 0.240 ns | the same |
| SRAM lead, slow / typ / fast (own) | 0.40-0.60 / 0.26-0.39 / 0.20-0.30 ns | 0.529-0.573 / 0.340-0.367 / 0.227-0.234 ns | 0.432-0.547 / 0.298-0.366 / 0.213-0.245 ns | the same |
| capture offset, slow (own) | -0.30 (120) or 0.70 (133) to 1.10 ns | -0.220 to 0.136 ns | 0.866 to 1.122 ns, **missed** (`u_green0`) | the same, **missed** |
| latest sink, slow (own) | 5.00 ns (120), 4.60 ns (133) | 3.517 ns | 4.317 ns | 4.317 ns |
| clock-pin slew | at most 150 ps at the typical corner | 94.4 ps | 82.5 ps | 82.5 ps |
| port-register skew | 0.5 ns | 0.371 ns | 0.329 ns | 0.329 ns |
| static IR drop | 3% per rail | 0.13% | 0.14% (1.65 mV) | 0.15% (1.83 mV) |
| DRC and LVS | clean, no waiver | clean; density clean but TM2.c | LVS clean; DRC clean on the main and extra rules; every density rule clean but TopMetal2, which is the chip's (TM2.c, 0%) | the same layout |
| chip-level trial, setup / hold at the block pins | met | +3.930 / +0.075 ns | +3.807 / +0.104 ns | +2.974 / +0.104 ns |
| metal-only ECO rehearsal | a fix in metal and vias on spares | r039 | r045: 13 gates and 2 flops on 15 spares, proved equal to the changed RTL, base layers unchanged, DRC, LVS, antenna and timing passed (setup +0.975 ns, hold +0.084 ns) | r045: timing passed at 7.5 ns (setup +0.142 ns, hold +0.084 ns) |

The figures of release 1.7 are those of sign-off and of the own checks in
run r043 at each grade's period, and the own checks are marked.
runs/r043_release.rst records the release runs, runs/r040_133_report.rst
release 1.6 against 7.5 ns, runs/r041_133_closure.rst the first layout at
7.5 ns, runs/r043_paths.rst the worst paths at 7.5 ns by class,
runs/r043_power.rst the power at both grades and runs/r045_eco_rehearsal.rst
the rehearsal of the metal-only ECO on release 1.7.

The RTL is frozen at commit 728f18d (Clew-DMS demosaic engine, section 9),
and release 1.7 did not change it: the report of release 1.6 against 7.5 ns
called for changes of the clock tree and the flow only. The frozen figures
are a standard-cell area of 535,974 um2 synthesized with scan and
584,999 um2 placed, 33,958 placed cells, and an outline of 2,185.92 by
1,564.92 um (3,420,790 um2) from 52% starting utilization at 1.4:1.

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
    make check-flow       # constraints, macro legality and supply pins of the placed database, in both modes
    make check-floorplan  # floorplan and scan targets of the placed design and the flow's settings
    make check-faults     # the planted faults that check-flow and check-floorplan must catch
    make signoff          # every result rebuilt, the sign-off of both grades, the views, their chip-level trial and the own checks at both periods
    make views            # hand-off views of the final layout
    make chip-trial       # the views as a hard macro in a small routed and timed top
    make own-checks       # scan shift, reset X, clock tree, utilization, spare cells, latency, power and its breakdown, memory-test read, timing with the fill
    make own-checks PERIOD_NS=7.5 SIGNOFF_CONFIG=signoff/clew_dms_133.toml SIGNOFF_RUN=build/signoff/clew_dms_133 OWN_DIR=build/own_checks_133   # the same at the 133 MHz grade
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

CI (.ci/run) runs `make test`, `make place`, `make check-flow`, `make early`
and `make check-floorplan`, and fails if any of them fails (Clew-DMS
verification, section 6).

The power tables of runs/ are generated from the own checks' folders of one
or more runs, for example:

    python3 scripts/power_tables.py --out runs/r032_power.rst r016=OWN_CHECKS_OF_R016 r032=build/own_checks

The flow times every stage at `FLOW_PERIOD_NS` (default 7.5 ns, the faster
grade), and the own checks and sign-off runs at `PERIOD_NS` (default
8.333 ns); the functional SDC reads the period from `FUNC_PERIOD_NS`, and
`signoff/clew_dms_133.toml` sets it to 7.5 ns.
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
| SDC of each mode, and `func` at 7.5 ns | sdc/clew_dms_MODE.sdc, sdc/clew_dms_func_133.sdc | flow/view_sdc.tcl |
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

Closed: the specification with its clock-tree budgets at both grades; the
RTL of every unit at full size; the testbench, with all twelve runs passing
bit-exactly at both periods, full line coverage, 30 of 30 general and 19 of
20 control mutants caught in each configuration, and every planted fault
caught; setup and hold in both modes at every corner and at both grades;
clock-pin slew, slew, capacitance and fanout at every corner; the power
targets of both grades at all three loads; the capture offset of the SRAM
reads, which the tree stage builds for the 133 MHz grade; the ECO stage,
which repairs setup with the metal fill drawn into the slow corner's
parasitics as ground, hold with a margin of 0.10 ns and antennas until its
check is clean, and then places the 56 spare clusters; DRC on the main and
extra rules, LVS, antenna, IR drop and power; the density rules of the
block's own layers (`make density`); the power breakdown at both grades;
the spare cells and the metal-only ECO stage, rehearsed on release 1.7 with
its timing at both grades (run r045); the hand-off views, their chip-level
trial at both periods and the integration notes. The report of release 1.6
against 7.5 ns (runs/r040_133_report.rst) and the plan's two reviews
(Clew-DMS design review, section 6) come before the build.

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

Open: nothing in the sign-off of either configuration. The global
TopMetal2 density (TM2.c) is left to the chip, whose TopMetal2 grid and
fill over the block must reach the kit's 25% (integration notes, section
1.3); `make density` lists it as the one pending row of the density
configuration.

Missed: the capture offset of `u_green0` is 1.122 ns at the slow corner
against the upper bound of 1.10 ns of the specification, section 12.4, at
both grades, so the own clock-tree check fails and `make signoff` ends with
that one own check failed. The tree stage aims the capture chains on
placement estimates, and the routed offsets came out 0.07 to 0.32 ns above
the aim; two attempts (runs r041 and r042, aims of 0.85 and 0.80 ns) left
1.159 and 1.122 ns. The paths that the bound protects keep +0.164 ns of
setup at 7.5 ns, and +0.053 ns with the fill.

Weaknesses that no check covers in full: the memory-test read is timed only
by an own script that takes the memory-test access time to be the
functional one (+0.458 ns with the fill at 7.5 ns); the metal fill is drawn
into the parasitics as ground, an upper bound of its effect, and the margin
with it at 7.5 ns is +0.053 ns against the target of 0.05 ns; the proofs
of mutants 28 and 108 hold with `test_mode` at 0 only (that of mutant 99
with it free); the chip-level trial merges no GDS, runs no DRC or IR drop
of its top and times mode `func` only; the Liberty views carry a hold arc
on `rst_n` that the block's constraints do not impose; the tree stage
estimates wires from placement, so the routed skew and capture offsets are
not predicted by the flow; and the later capture registers move the
register mean, so the SRAM inputs take about 0.09 ns more hold from the
flow's hold repair (1,985 hold buffers against 1,634 in release 1.6). For
the spares and the metal-only ECO, the items of release 1.6 stand: the
reach target holds for a release layout only, a new register made on a
spare flop is on no scan chain, the cone of a fix is rebuilt whole, spare
cells are spread up to 55 um in the dense regions, the ECO's own proof
builds its RTL side with the flow's generic synthesis, and the base-layer
comparison sees merged shapes (doc/release.rst, section 7).
