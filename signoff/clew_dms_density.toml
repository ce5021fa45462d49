# ============================================================================
# clew_dms_density.toml
# The kit's density rules on the final GDS of the Clew-DMS macro
# ============================================================================

# make density runs the drc check of this configuration alone. It is the
# block's own configuration with the density rules added, and stands outside
# the block's verdict: the density rules judge a chip's layers after the
# chip's fill, and TopMetal2, which the chip owns (Clew-DMS demosaic engine,
# section 7.5), is left empty by the block. Every other density rule must pass
# on the block's own fill.

include = "signoff/clew_dms.toml"

[decks]
density = true
