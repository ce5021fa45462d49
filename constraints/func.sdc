# ============================================================================
# func.sdc
# Clock and test pins in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The period of the speed grade (Clew-DMS demosaic engine, section 12):
# 8.333 ns for the 120 MHz grade unless the session's FUNC_PERIOD_NS sets
# another, such as 7.5 ns for the 133 MHz grade.
if {[info exists ::env(FUNC_PERIOD_NS)] && $::env(FUNC_PERIOD_NS) ne ""} {
    set func_period $::env(FUNC_PERIOD_NS)
} else {
    set func_period 8.333
}
create_clock -name clk -period $func_period [get_ports clk]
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
