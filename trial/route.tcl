# ============================================================================
# route.tcl
# Trial detailed route, Metal1 to TopMetal2
# ============================================================================

source trial/views.tcl

read_physical_views
read_timing_views
read_db $trial_dir/3_clock.odb
read_sdc trial/clew_dms_trial.sdc

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# No routing blockage is added over the block. Its LEF obstructions cover
# Metal1 to TopMetal1 over the whole outline, apart from the pin slots and
# the supply straps, and the check below counts any chip wire that gets in.
set drc_report $trial_dir/reports/route_drc.rpt
set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
write_db $trial_dir/4_route.odb
