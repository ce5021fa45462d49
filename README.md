# Clew-DMS

Clew-DMS is the edge-directed demosaic engine of a camera SoC, hardened as one
flat macro on IHP SG13G2. Raw Bayer pixels enter two per clock on a
valid/ready stream, and two RGB pixels per clock leave on a matching stream,
at 120 MHz on one clock. The block holds eight RM_IHPSG13_1P_512x64_c2_bm_bist
SRAMs (four raw line buffers, two green-plane and two color-difference line
buffers) and about 33,000 placed standard cells.

![Placement at one refinement pass](runs/r001_place_p1.png)

The design is **not signed off**. The figures below come from commit b73630c
and the runs named beside them; runs/runs.rst lists every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.333 ns at slow corner, OCV 5%, 0.25 ns uncertainty | +0.94 ns worst setup slack at placement, ideal clocks | r001 |
| throughput | 2 pixels per clock (bench figure at least 1.999) | 2.0000 | bench workload |
| latency | four line times plus 32 clocks | held in every judged frame | bench, every run |
| cells | about 31,000 placed | 33,290 placed at REFINE_PASSES = 1 | r001 |
| outline | 1.4:1, long side south, 52% starting utilization | 2,223 x 1,588 um die, 52.0% at floorplan | r001 |
| idle power | at most 15% of full load | not measured yet | |
| 1080p30 power | at most 45% of full load | not measured yet | |
| gated flops | at least 90% | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it is signed off. The flow uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD platform files
in `$FLOW_HOME`, all read in place.

## Use

The test command runs the testbench on the RTL with coverage and mutants:

    make test

The flow runs by stage, each saving a database under `build/clew_dms/`:

    make synth floorplan place
    make early            # sign-off's early checks on the placed database
    make check-floorplan  # floorplan and scan targets of the placed design

`NUM_THREADS` sets the thread count (default 4). `build/` may be a link to
a cache folder; every result is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `clew_dms` |
| tb/ | self-checking testbench `clew_dms_tb` |
| model/ | bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test inputs and expected outputs |
| constraints/ | SDC by mode (`func`, `shift`) and interface |
| flow/ | Tcl flow on Yosys and OpenROAD |
| scripts/ | own checks of the floorplan, flow and targets that sign-off does not measure |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | run table, run records, pictures and report excerpts |

## Status

Closed: specification, interface and design review; reference model;
RTL of every unit at full size; testbench with all runs passing bit-exactly,
coverage and mutants passing; constraints for both modes; synthesis,
floorplan, power grid and placement with placed timing inside 5% of the
period.

Open: scan stitching, clock tree, routing, GDS and the whole sign-off run;
the power ratios and the other own figures. The pending list
(signoff/pending) also records that the locked cell count misstates the
specification's estimate.
