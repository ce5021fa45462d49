# Clew-DMS

Clew-DMS is the edge-directed demosaic engine of a camera SoC, hardened as one
flat macro on IHP SG13G2. Raw Bayer pixels enter two per clock on a
valid/ready stream, and two RGB pixels per clock leave on a matching stream,
on one clock. The block holds eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs
(four raw line buffers, two green-plane and two color-difference line
buffers) and 40,549 standard cells as routed (run r051), 1,736 of them spare
cells, at one refinement pass. One layout serves two speed grades, 120 MHz
(8.333 ns) and 133 MHz (7.5 ns), which the chip picks by its clock.

![Routed layout of release 1.9 with the spare clusters marked, run r051](runs/r051_spares.png)

Release 1.9 is **signed off**. It is built from the RTL frozen at commit
09aaac4 by the flow of commit af2cf1b, with its records at commit 872e26c.
The sign-off command passed both grades on its layout:
`SIGNOFF PASS clew_dms: 31 passed` and `SIGNOFF PASS clew_dms_133: 31
passed` with `--record` (run r051), and
`SIGNOFF PASS clew_dms: 32 passed; not applicable: rebuilt, levels` and
`SIGNOFF PASS clew_dms_133: 32 passed; not applicable: rebuilt, levels`
with `--release` (run r053).
Every own check passed at both periods, the clock tree among them. Run
r052, `make gds NUM_THREADS=8` in a fresh clone of commit af2cf1b from an
empty build folder, rebuilt every stage database, the final DEF and the
netlist of r051's layout byte for byte, and `strmcmp` found no difference
between the two GDS files.
The kit's density rules judge a chip's layers after the chip's fill, so
`make density` runs them outside the block's verdict.
On r051's GDS (run r053) every density rule passed but the global TopMetal2
density (TM2.c, 0% against 25%), since TopMetal2 belongs to the chip
(integration notes, section 1.3).

Release 1.9 mends a one-cycle drop of `in_ready` inside a frame that
follows an aborted frame at once when beats of the aborted frame wait in
the input queue (Clew-DMS interface, section 3.3), and balances the clock
tree on the routed wires in the ECO stage. It keeps the outline, pins, pin
order, power grid, spare cells and speed grades of release 1.8. Release 1.8
(commit 7250fd2, records at commit a8a2c02) and release 1.7 (commit
25020c6, records at commit b85e2e4) stay buildable from their commits. The
figures below come from the runs named beside them; runs/runs.rst lists
every run, and the release notes list what is delivered and what changed.

| target | specification | release 1.8 at 133 MHz (r048) | release 1.9 at 120 MHz (r051) | release 1.9 at 133 MHz (r051) |
|---|---|---|---|---|
| core clock | 8.333 ns or 7.5 ns at the slow corner, OCV 5%, 0.25 ns uncertainty | +0.434 ns worst setup slack | +1.248 ns | +0.415 ns |
| setup with the metal fill drawn in as ground (own check `fill-timing`) | at least +0.05 ns | +0.065 ns | +0.937 ns | +0.104 ns |
| memory-test read, with the fill (own, estimate) | at least +0.05 ns | +0.485 ns | +1.146 ns | +0.313 ns |
| hold | met at every corner | +0.083 ns at the fast corner | +0.053 ns | +0.053 ns |
| assertion of `rst_n` (own check `reset-assertion`, slow corner) | every reset pin within half a period, every output within one period | +0.534 ns to the reset pins, last output at 5.418 ns | +0.842 ns, last output at 5.032 ns | +0.425 ns, last output at 5.032 ns |
| throughput | 2 pixels per clock (bench figure at least 1.999) | 2.0000 | 2.0000 | 2.0000 |
| latency | four line times plus 32 clocks | every judged frame within it | every judged frame within it | every judged frame within it |
| full-load power, standard cells | at most 62.0 mW at both grades | 54.175 mW | 48.219 mW | 53.580 mW |
| idle power | at most 5.5 mW (120) or 6.0 mW (133), and 15% of full load | 5.540 mW, 10.2% | 5.101 mW, 10.6% | 5.668 mW, 10.6% |
| paced power (1080p30 at 120 MHz, about 1080p33 at 133 MHz) | at most 25.0 mW (120) or 27.5 mW (133), and 45% of full load | 23.132 mW, 42.7% | 20.718 mW, 43.0% | 23.020 mW, 43.0% |
| cells | about 31,000 placed, at most 62,000 | 40,781 routed | 40,549 routed, 1,736 of them spare cells | the same layout |
| standard-cell area, utilization | | 697,112 um2, 56.8% | 694,529 um2, 56.7% | the same |
| spare cells (own check `spares`) | at least 1.5% of the cell area, every register within 200 um of a complete cluster | 3.32%, 186.5 um | 3.34%, 184.6 um | the same |
| outline | 2,185.92 x 1,564.92 um, pin order of release 1.6 | kept | kept | kept |
| gated flops | at least 90%, spare flops counted as ungated | 93.1% of 5,235 | 93.1% of 5,235 | 93.1% of 5,235 |
| register skew, slow / typ / fast (own, capture registers apart) | 0.78 / 0.51 / 0.39 ns | 0.878 / 0.504 / 0.285 ns, missed at slow | 0.587 / 0.339 / 0.233 ns | the same |
| SRAM lead, slow / typ / fast (own) | 0.40-0.60 / 0.26-0.39 / 0.20-0.30 ns | 0.515-0.652 / 0.349-0.424 / 0.236-0.275 ns, missed at slow and typ | 0.477-0.566 / 0.315-0.372 / 0.206-0.252 ns | the same |
| capture offset, slow (own) | -0.30 (120) or 0.70 (133) to 1.10 ns | 0.951 to 1.038 ns | 0.881 to 1.083 ns | the same |
| latest sink, slow (own) | 5.00 ns (120), 4.60 ns (133) | 4.351 ns | 4.193 ns | 4.193 ns |
| clock-pin slew | at most 150 ps at the typical corner | 146.1 ps | 76.1 ps | 76.1 ps |
| port-register skew | 0.5 ns | 0.387 ns | 0.251 ns | 0.251 ns |
| static IR drop | 3% per rail | 0.19% (2.28 mV) | 0.12% (1.47 mV) | 0.14% (1.64 mV) |
| DRC and LVS | clean, no waiver | LVS clean; DRC clean on the main and extra rules | LVS clean; DRC clean on the main and extra rules (r051; the release run leaves the extra rules out) | the same layout |
| chip-level trial, setup / hold at the block pins | met | +3.018 / +0.062 ns | +3.571 / +0.067 ns | +2.738 / +0.067 ns |

The figures of release 1.9 are those of sign-off and of the own checks in
run r051 at each grade's period, and the own checks are marked.
runs/r050_r053_release.rst records the testbench runs, the layout and the
release runs. The metal-only ECO stage was last rehearsed on release 1.7 at
commit 25020c6 (runs/r045_eco_rehearsal.rst); its scripts and rehearsal
patch stay in eco/, outside the flow and CI.

The RTL is frozen at commit 09aaac4. Clew-DMS demosaic engine, section 9,
gives its measured areas and placed cells and the outline that the sign-off
configuration holds.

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
    make own-checks       # scan shift, reset X, clock tree, utilization, spare cells, latency, power and its breakdown, memory-test read, timing with the fill, assertion of rst_n
    make own-checks PERIOD_NS=7.5 SIGNOFF_CONFIG=signoff/clew_dms_133.toml SIGNOFF_RUN=build/signoff/clew_dms_133 OWN_DIR=build/own_checks_133   # the same at the 133 MHz grade
    make flow-timing      # the flow's extracted slack in both modes, for comparison with sign-off
    make check-views      # port slack of the LEF and Liberty views in a wrapper against the flat layout
    make power-breakdown  # power by group and unit at the three loads
    make power-estimate   # the same tables on a tree or global-route database, on placement estimates
    make density          # the kit's density rules on the final GDS, outside the sign-off's verdict
    make mutant-proofs    # equivalence proofs of mutants 28, 99 and 108 and their controls (about 20 minutes at -j 5)
    make spare-image      # the final layout with each spare cluster marked
    make metal-eco ECO_PATCH=PATCH ECO_POINTS=POINTS   # a fix in metal and vias on the released layout, into build/eco
    make eco-rehearsal    # the committed rehearsal change on the release layout, into build/eco_rehearsal (last run on release 1.7 at commit 25020c6, run r045)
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
RTL of every unit at full size, with the in-frame stall after an aborted
frame mended; the testbench, with all twelve runs passing bit-exactly at
both periods, the parts `abort_restart` and `abort_backpressure` of run
`malformed` among them, full
line coverage, 30 of 30 general and 19 of 20 control mutants caught in
each configuration, and every planted fault caught; setup and hold in both
modes at every corner and at both grades; clock-pin slew, slew,
capacitance and fanout at every corner; the assertion of `rst_n` to every
reset pin and output in `func` (own check `reset-assertion`); the power
targets of both grades at all three loads; the capture offsets of the SRAM
reads, which the tree stage builds for the 133 MHz grade and the ECO stage
trims on the routed wires; the clock-tree budgets of both grades at every
corner, which the ECO stage's clock balance meets on the routed wires; the
ECO stage, which repairs setup with the
metal fill drawn into the slow corner's parasitics as ground, routed slew
and capacitance at the driver, hold with a margin of 0.10 ns and antennas
until its check is clean, and then places the 56 spare clusters; DRC on the
main and extra rules, LVS, antenna, IR drop and power; the density rules of
the block's own layers (`make density`); the spare cells; the hand-off
views, their chip-level trial at both periods and the integration notes;
CI with the flow check in both modes and the chain and routing-layer
settings (Clew-DMS verification, section 6).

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
these proofs end close to the limit. Mutants 28, 99 and 108 have stood as
survivors in some runs; each passes every bench run, and each is proved
equivalent to the design by `make mutant-proofs` (Clew-DMS verification,
section 3). In r051 both configurations caught 30 of 30 general and 19 of
20 control mutants, with mutant 108 the one survivor.

Open: nothing in the sign-off of either configuration. The global
TopMetal2 density (TM2.c) is left to the chip, whose TopMetal2 grid and
fill over the block must reach the kit's 25% (integration notes, section
1.3); `make density` lists it as the one pending row of the density
configuration.

Missed: nothing. Thin margins, each within its target:

- The setup margin with the fill at 7.5 ns is +0.104 ns against the
  target of 0.05 ns, on the path from `u_stream_input.read_pointer[1]` to
  `u_line_buffer.sram_addr[15]`, whose weak gates drive long wires.
- The `A_CLK` leads at the fast corner reach down to 0.206 ns against
  0.20 ns, since the ECO's clock balance aims at the slow and typical
  corners, and the highest capture offset is 1.083 ns against 1.10 ns at
  the slow corner.

Weaknesses that no check covers in full: the memory-test read is timed only
by an own script that takes the memory-test access time to be the
functional one; the metal fill is drawn into the parasitics as ground, an
upper bound of its effect; the sign-off command runs the bench at one
refinement pass only, and at two and three passes every run passed in a
simulation by hand (run r050; Clew-DMS verification, section 7), which no
check of the block runs; the ECO's trim of a capture chain and its clock
balance read each change on the routed parasitics before the changed nets
are routed again, and the own clock-tree check reads the result; the ECO's
electrical repair put two buffers in series on one SRAM memory-test input,
since the timer kept the routed parasitics of the first buffer's net; the
proofs of mutants 28 and 108 hold with `test_mode` at 0 only (that of
mutant 99 with it free); the chip-level trial merges no GDS, runs no DRC or
IR drop of its top and times mode `func` only; the Liberty views carry a
hold arc on `rst_n` that the block's constraints do not impose. For the
spares and the metal-only ECO, the items of release 1.6 stand: the reach
target holds for a release layout only, a new register made on a spare flop
is on no scan chain, the cone of a fix is rebuilt whole, spare cells are
spread up to 55 um in the dense regions, the ECO's own proof builds its RTL
side with the flow's generic synthesis, and the base-layer comparison sees
merged shapes (release notes, section 5).
