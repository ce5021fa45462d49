# ============================================================================
# clew_dms.toml
# Sign-off configuration of the Clew-DMS macro
# ============================================================================

include = "signoff/clew_dms.limits.toml"
design  = "design.json"

[files]
synth = "build/clew_dms/1_synth.v"
odb   = "build/clew_dms/final.odb"
def   = "build/clew_dms/final.def"
gds   = "build/clew_dms/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/interfaces.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/interfaces.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The stream and memory test ports keep their functional budgets in shift
[[timing.port]]
name      = ["in_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = ["bist_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Scan chain ports in functional mode, 40% of the 8.333 ns period each way
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.33]
output_ns = [0.0, 3.33]

# Scan chain ports in shift, 40% of the 40 ns period each way
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "registers are mapped to scan flops at synthesis with their scan input on their own output; the scan stage after placement stitches them by location into 16 chains from scan_in to scan_out and removes the tie cells of scan_out"

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*.u_macro/A_DOUT*"]
reason = "the SRAM Liberty states a max_capacitance of 6.4e-14 pF on A_DOUT, which no input meets; the SDC holds the pins to the 0.064 pF that its tables reach"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The block runs the kit's main and extra rules, as a plain block does. The
# kit's density rules judge a whole chip's layers after the chip's fill, and
# the chip owns TopMetal2 (Clew-DMS demosaic engine, section 7.5), so they
# run on the final GDS from signoff/clew_dms_density.toml (make density),
# outside this verdict. The streamed GDS keeps its fill on Activ and on
# Metal1 to TopMetal1, for the chip's density and the fill-aware setup check.

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The full load by default; the idle and 1080p30 runs of the bench are named
# with -D for the power ratios of the specification.
[vars]
power_run  = "test=workload"
power_from = "load_start_ns"
power_to   = "load_end_ns"

[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ----------------------------------------------------------------------------
# Faults of this design
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/s1_read_gate.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/s2_bist_mask.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/s3_config_after_abort.patch"
fails = "bench:run/test=recovery"

[[fault]]
patch = "tests/faults/s4_bist_enable_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/s5_threshold_shadow_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/s6_clear_holds_advance.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/faults/s7_abort_room_count.patch"
fails = "bench:run/test=malformed"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In shift the internal reset follows rst_n directly, which the shift mode's
# own timing covers; only the functional mode has the synchronizer.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stages"]
modes  = ["func"]
reason = "the asynchronous reset input, released through the two-stage reset synchronizer"

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The outline fixed at RTL freeze, from 52% starting utilization at 1.4:1
[[goal]]
figure = "die_width_um"
min    = 2185.91
max    = 2185.93

[[goal]]
figure = "die_height_um"
min    = 1564.91
max    = 1564.93

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The ECO stage takes out capture-chain buffers where a routed capture
# offset is over its bound, then adds hold buffers and, after them, the
# spare cells. Its start is the routed database after that trim, with the
# channel repeaters' nets renamed apart from their instances, which Verilog
# requires.
[frozen]
start  = "build/clew_dms/eco/start.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "the spare cells are placed by the ECO stage into the sites that its hold repair left free, tied and connected to nothing of the design (Clew-DMS demosaic engine, section 11)"
