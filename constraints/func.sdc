# ============================================================================
# func.sdc
# Clock and test pins in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# Scan test is off in functional operation, so the scan muxes pass D, the
# clock gates follow their enables and the internal reset is synchronized.
set_case_analysis 0 [get_ports test_mode]
# Held with test_mode to select the functional data input of every register.
set_case_analysis 0 [get_ports scan_en]
