# ============================================================================
# views.tcl
# Kit and block views of the trial, one corner
# ============================================================================

set views_dir $::env(VIEWS_DIR)
set trial_dir $::env(TRIAL_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![info exists corner]} {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
}
set block_lef [expr {[info exists ::env(TRIAL_LEF)] ? $::env(TRIAL_LEF) : "$views_dir/clew_dms.lef"}]

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
file mkdir $trial_dir/reports

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

set corner_views {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
if {![dict exists $corner_views $corner]} {
    give_up "unknown corner $corner"
}
set cell_view [dict get $corner_views $corner]
set block_lib $views_dir/lib/clew_dms_$cell_view.lib

foreach input [list $block_lef $block_lib] {
    if {![file exists $input]} {
        give_up "missing view $input"
    }
}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

proc read_physical_views {} {
    global platform block_lef
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $block_lef
}

# One corner in each session, so that no view is timed with another
# corner's delays.
proc read_timing_views {} {
    global platform cell_view block_lib
    read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty $block_lib
}

proc read_layer_parasitics {} {
    global platform
    source $platform/setRC.tcl
}
