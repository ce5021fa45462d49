# ============================================================================
# clew_dms_eco_133.toml
# Metal-only ECO rehearsal timed at the 133 MHz grade
# ============================================================================

# The rehearsed layout is judged against the limits of the 133 MHz grade,
# with the functional period at 7.5 ns, as signoff/clew_dms_eco.toml judges
# it at 8.333 ns.
include = "signoff/clew_dms_133.limits.toml"
design  = "$eco_dir/design_133.json"

[vars]
eco_dir  = "build/eco_rehearsal"
base_dir = "build/clew_dms"

[files]
synth = "$eco_dir/1_synth.v"
odb   = "$eco_dir/final.odb"
def   = "$eco_dir/final.def"
gds   = "$eco_dir/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/interfaces.sdc"]
vars = { FUNC_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/interfaces.sdc"]
vars = { FUNC_PERIOD_NS = "7.5" }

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

# Scan chain ports in functional mode, 40% of the 7.5 ns period each way
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stages"]
modes  = ["func"]
reason = "the asynchronous reset input, released through the two-stage reset synchronizer"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# A metal-only change of the release layout: every cell stays where it is,
# with the fill below Metal1, and only spare pins and the cut pins change.
[frozen]
start  = "$base_dir/final.odb"
keep   = ["ports", "base_layers", "placement", "pins", "pin_order", "outline"]
reason = "the rehearsal changes wires and vias only, on spare cells of the release layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "die_width_um"
min    = 2185.91
max    = 2185.93

[[goal]]
figure = "die_height_um"
min    = 1564.91
max    = 1564.93
