# ============================================================================
# interfaces.sdc
# Port environment and budgets of every interface
# ============================================================================

set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Clock propagation
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SRAM read data is held to the 0.064 pF that its delay tables reach, since
# the kit's Liberty states a limit of 6.4e-14 pF, which no input meets.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# ----------------------------------------------------------------------------
# Budgets from the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Raw stream, from the adjacent sensor front end
set raw_inputs  [get_ports {in_valid in_sof in_eol in_eof in_cfg in_pixel0[*] in_pixel1[*]}]
set raw_outputs [get_ports {in_ready in_error}]
set_input_delay  {*}$outside -max 3.3 $raw_inputs
set_input_delay  {*}$outside -min 0.0 $raw_inputs
set_output_delay {*}$outside -max 3.3 $raw_outputs
set_output_delay {*}$outside -min 0.0 $raw_outputs

# RGB stream, to the color pipeline
set rgb_inputs  [get_ports out_ready]
set rgb_outputs [get_ports {out_valid out_sof out_eol out_eof out_red* out_green* out_blue*}]
set_input_delay  {*}$outside -max 3.75 $rgb_inputs
set_input_delay  {*}$outside -min 0.0  $rgb_inputs
set_output_delay {*}$outside -max 3.75 $rgb_outputs
set_output_delay {*}$outside -min 0.0  $rgb_outputs

# Memory test, to the chip's memory test controller
set bist_inputs  [get_ports {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_wdata[*] bist_bm[*] bist_sel[*]}]
set bist_outputs [get_ports {bist_rdata[*]}]
set_input_delay  {*}$outside -max 4.2 $bist_inputs
set_input_delay  {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 4.2 $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs

# Scan chains, 40% of the mode's period each way
set scan_budget [expr {0.4 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously, so it gets a bound of half a period to
# every reset pin, counted without clock latency, instead of a port budget.
# In func the assertion reaches the registers through the synchronizer's
# clear, which OpenSTA times only with its clear arcs turned on, as the own
# reset-assertion check does.
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports rst_n]
# No removal check from rst_n: in functional mode its release reaches the
# registers only through the synchronizer, and in scan test it is held high.
set_false_path -hold -from [get_ports rst_n]
