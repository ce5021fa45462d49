# ============================================================================
# bist_read_timing.tcl
# Setup of memory-test reads at the slow corner
# ============================================================================

# The SRAM's timing view gives A_DOUT arcs from A_CLK only, so no check times
# a read that A_BIST_CLK launches. A run-time copy of the view gives A_DOUT
# the same arc from A_BIST_CLK, which takes the memory-test access time to be
# the functional one, and the reads are timed from every A_BIST_CLK pin.

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist
set work      [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/clew_dms/bist_read"}]
set timing_db $::env(TIMING_DB)
set spef      $::env(SPEF)
set fault     [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
# The least slack that passes: 0 on the wires alone, 0.05 ns on the
# extraction with the fill drawn in (Clew-DMS demosaic engine, section 12.6)
set min_slack [expr {[info exists ::env(MIN_SLACK)] ? $::env(MIN_SLACK) : 0.0}]
file mkdir $work
set report    $work/bist_read_paths.txt

foreach file [list $timing_db $spef] {
    if {![file exists $file]} {
        puts "FAIL: memory-test read: $file is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# SRAM view with the memory-test read arc
# ----------------------------------------------------------------------------

# The A_DOUT capacitance limit is mended as the flow mends it (setup.tcl)
set handle [open $platform/lib/${sram}_slow_1p08V_125C.lib r]
set text [read $handle]
close $handle
if {[regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text] == 0} {
    puts "FAIL: memory-test read: the SRAM view no longer has the A_DOUT limit that the flow mends"
    exit 1
}
set start [string first "bus(A_DOUT)" $text]
set arc_start [string first "timing()" $text $start]
set arc_end [string first "\n\t\}\n\}" $text $arc_start]
if {$start < 0 || $arc_start < 0 || $arc_end < 0} {
    puts "FAIL: memory-test read: no A_DOUT timing arc found in the SRAM view"
    exit 1
}
set arc [string range $text $arc_start [expr {$arc_end + 2}]]
if {[regsub {related_pin\s*:\s*"A_CLK"} $arc {related_pin   : "A_BIST_CLK"} bist_arc] != 1} {
    puts "FAIL: memory-test read: the A_DOUT arc is not related to A_CLK"
    exit 1
}
set text [string replace $text $arc_start [expr {$arc_end + 2}] "$arc\n\t   $bist_arc"]
set bist_view $work/${sram}_slow_1p08V_125C_bist_read.lib
set handle [open $bist_view w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $bist_view
read_db $timing_db
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/interfaces.sdc
read_spef -corner slow $spef

# A planted fault: memory-test reads 26% slower than the view gives
if {$fault eq "slow_access"} {
    set_timing_derate -late -cell_delay 1.26 [get_cells *.u_macro]
}

set paths [find_timing_paths -from [get_pins *.u_macro/A_BIST_CLK] -path_delay max -group_path_count 1000]
if {[llength $paths] == 0} {
    puts "FAIL: memory-test read: no path from an A_BIST_CLK pin"
    exit 1
}
set worst ""
set worst_end ""
foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $path endpoint]]
    }
}
report_checks -from [get_pins *.u_macro/A_BIST_CLK] -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 3 > $report

set period [get_property [get_clocks clk] period]
set line [format "memory-test read setup %.3f ns (estimate: functional access time assumed) at the slow corner, period %.3f ns, on %d endpoints, worst %s, limit %.3f ns, parasitics %s" \
    $worst $period [llength $paths] $worst_end $min_slack [file tail $spef]]
if {$worst < $min_slack} {
    puts "FAIL: $line"
    exit 1
}
puts "PASS: $line"
