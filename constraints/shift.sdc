# ============================================================================
# shift.sdc
# Clock and test pins in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# The tester holds test_mode high for the whole scan test, which opens every
# clock gate, passes rst_n straight to the registers and disables the SRAMs.
set_case_analysis 1 [get_ports test_mode]
# Shift only: every register loads its scan input.
set_case_analysis 1 [get_ports scan_en]
