# Clew-DMS

Clew-DMS is the edge-directed demosaic engine of a camera SoC, hardened as one
flat macro on IHP SG13G2. Raw Bayer pixels enter two per clock on a
valid/ready stream, and two RGB pixels per clock leave on a matching stream,
at 120 MHz on one clock. The block holds eight RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs (four raw line buffers, two green-plane and two color-difference line
buffers) and about 38,600 standard cells as routed, at one refinement pass.

![Routed layout, run r003](runs/r003_final.png)

The design is **not signed off**. The first whole sign-off run on the routed
layout (run r003) passed 26 checks, DRC and LVS among them, and failed on
hold at the fast corner, slew and capacitance, clock-pin slew and the then
missing record (since written to runs/signoff.csv); signoff/pending lists
each open miss with its figure. The figures below come from the frozen RTL
of commit 728f18d and the runs named beside them; runs/runs.rst lists every
run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns at the slow corner, OCV 5%, 0.25 ns uncertainty | +0.025 ns worst setup slack | r003 sign-off |
| hold | met at the fast corner | -0.034 ns on 7 of 12,168 endpoints (open) | r003 sign-off |
| throughput | 2 pixels per clock (bench figure at least 1.999) | 2.0000 | bench, workload run |
| latency | four line times plus 32 clocks | every judged frame within it, smallest margin 67 clocks | r003 bench logs (`scripts/latency.tcl`) |
| cells | about 31,000 placed | 33,958 at placement, 38,579 routed, at REFINE_PASSES = 1 | r003 |
| outline | 1.4:1, long side south, 52% starting utilization | 2,185.9 x 1,564.9 um die, 52.0% at floorplan, 57.2% routed | r001, r003 |
| idle power | at most 15% of full load | 13.2% (8.85 of 66.88 mW of standard cells) | r003 power runs |
| 1080p30 power | at most 45% of full load | 44.3% (29.60 of 66.88 mW) | r003 power runs |
| gated flops | at least 90% | 95.2% of 5,123 flops | r003 (`scripts/utilization.tcl`) |
| clock tree | SRAM clock pins about 0.5 ns ahead of the registers | insertion 2.66 to 3.51 ns, register skew 0.73 ns, SRAM clocks 0.48 ns ahead, at the slow corner | r003 (`scripts/clock_tree.tcl`) |
| scan | 16 chains of at most 400 flops | 16 chains of 320 to 321, a pattern shifts through every chain | r003 (`scripts/scan_shift.tcl`) |
| reset | no control output unknown after reset | none, with random SRAM contents and frames of one to three lines | r003 (`scripts/reset_x.tcl`) |
| static IR drop | 3% per rail | 0.26% (3.1 mV) | r003 sign-off |
| DRC and LVS | clean, no waiver | clean (main rule deck; density and extra rules not run) | r003 sign-off |

The RTL is frozen at commit 728f18d (Clew-DMS demosaic engine, section 9).
The frozen figures are a standard-cell area of 535,974 um2 synthesized with
scan and 584,999 um2 placed, 33,958 placed cells, and an outline of
2,185.92 by 1,564.92 um (3,420,790 um2) from 52% starting utilization at
1.4:1.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it is signed off. The flow uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` (default /opt/pdk) with the
OpenROAD platform files in `$FLOW_HOME` (default /opt/orfs/flow), all read
in place.

## Use

The test command runs the testbench on the RTL, with coverage, mutants and
the planted review faults:

    make test

The flow runs by stage, each saving a database under `build/clew_dms/`:

    make synth floorplan place scan cts grt route final gds
    make early            # sign-off's early checks on the placed database
    make check-floorplan  # floorplan and scan targets of the placed design
    make own-checks       # scan shift, reset X, clock tree, utilization, latency, power
    make signoff          # every result rebuilt, then the whole sign-off and the own checks

`NUM_THREADS` sets the thread count (default 4). `build/` may be a link to
a cache folder; every result is rebuilt from the committed files. A stage
runs again only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `clew_dms` |
| tb/ | self-checking testbench `clew_dms_tb` |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test inputs and expected outputs |
| tests/faults/ | patches that plant the second review's cases back into the design |
| constraints/ | SDC by mode (`func`, `shift`) and interface |
| flow/ | Tcl flow on Yosys and OpenROAD |
| scripts/ | own checks of the floorplan, flow and the targets that sign-off does not measure |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, verification |
| runs/ | run table, run records, pictures and report excerpts |

## Status

Closed: the specification, interface, design review and verification
documents; the reference model; the RTL of every unit at full size; the
testbench, with all twelve runs passing bit-exactly, full line coverage,
every general mutant but at most one and 19 of 20 control mutants caught, and
each planted review fault caught; constraints for both modes; synthesis,
floorplan, power grid, placement, scan stitching in 16 chains, clock tree,
routing and GDS; the power ratios, gated-flop share, IR drop, DRC and LVS;
the RTL freeze.

Open: hold at the fast corner, slew and capacitance on the channel-mouth
repeaters and clock-pin slew on one branch, all listed in signoff/pending; the ECO stage on the
routed database; the hand-off views (LEF, Liberty). The
pending list also records that the locked cell count misstates the
specification's estimate.
