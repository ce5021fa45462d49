# ============================================================================
# clew_dms_trial.sdc
# Trial top constraints in mode func
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The block's speed grade: 8.333 ns unless FUNC_PERIOD_NS sets another, such
# as 7.5 ns for the 133 MHz grade
if {[info exists ::env(FUNC_PERIOD_NS)] && $::env(FUNC_PERIOD_NS) ne ""} {
    set trial_period $::env(FUNC_PERIOD_NS)
} else {
    set trial_period 8.333
}
create_clock -name clk -period $trial_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_input_delay  -clock clk -max 2.0 [get_ports *_chain_in]
set_input_delay  -clock clk -min 0.0 [get_ports *_chain_in]
set_output_delay -clock clk -max 2.0 [get_ports *_chain_out]
set_output_delay -clock clk -min 0.0 [get_ports *_chain_out]

# The chain ports only keep the interface registers in the netlist and are
# no interface of a chip, so their paths are left untimed.
set_false_path -from [get_ports *_chain_in]
set_false_path -to   [get_ports *_chain_out]

# The top reset is asserted asynchronously and released through reset_sync,
# which this trial does not time.
set_false_path -from [get_ports rst_n]
