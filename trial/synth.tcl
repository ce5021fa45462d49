# ============================================================================
# synth.tcl
# Yosys mapping of the trial top to sg13g2 cells
# ============================================================================

yosys -import

set views_dir $::env(VIEWS_DIR)
set trial_dir $::env(TRIAL_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $trial_dir/reports

# ----------------------------------------------------------------------------
# Kit cells and the block as black boxes
# ----------------------------------------------------------------------------

read_liberty -lib -overwrite $cell_lib
read_liberty -lib -overwrite $views_dir/lib/clew_dms_slow_1p08V_125C.lib
read_verilog trial/clew_dms_trial.v
hierarchy -check -top clew_dms_trial

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

synth -top clew_dms_trial -flatten
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 \
    -dont_use sg13g2_sdf* -dont_use sg13g2_dl*
abc -liberty $cell_lib -dont_use sg13g2_dlygate4sd* -dont_use sg13g2_ebufn_* -dont_use sg13g2_einvn_*
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

tee -o $trial_dir/reports/synth_cells.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $trial_dir/clew_dms_trial.v
