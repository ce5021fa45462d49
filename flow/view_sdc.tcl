# ============================================================================
# view_sdc.tcl
# Resolved constraints of one mode for chip integration
# ============================================================================

# openroad -exit flow/view_sdc.tcl
#   MODE         func or shift
#   VIEW_SOURCE  folder of final.odb and final_CORNER.spef
#   VIEWS_DIR    hand-off folder; the constraints are written to its sdc/

set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set source    [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "build/clew_dms"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/clew_dms/views"}]
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram      RM_IHPSG13_1P_512x64_c2_bm_bist

if {$mode ni {func shift}} {
    error "view_sdc: unknown mode $mode"
}
file mkdir $views_dir/sdc

# ----------------------------------------------------------------------------
# Layout at every corner
# ----------------------------------------------------------------------------

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner_views {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
set corners {}
set inputs [list $source/final.odb]
foreach {corner cells memory} $corner_views {
    lappend corners $corner
    lappend inputs $source/final_$corner.spef
}
foreach input $inputs {
    if {![file exists $input]} {
        error "view_sdc: missing $input"
    }
}

define_corners {*}$corners
foreach {corner cells memory} $corner_views {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $platform/lib/${sram}_$memory.lib
}
read_db $source/final.odb
foreach {corner cells memory} $corner_views {
    read_spef -corner $corner $source/final_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The budgets are resolved here to the register nearest the mean clock
# arrival at all three corners at once, so the file needs no helper script.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_sdc constraints/interfaces.sdc

# SDC_SUFFIX names a grade's copy, such as _133 with FUNC_PERIOD_NS at 7.5
set suffix  [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
set written $views_dir/sdc/clew_dms_$mode$suffix.sdc
write_sdc -no_timestamp $written.raw

set handle [open $written.raw r]
set text [read $handle]
close $handle
file delete $written.raw
set handle [open $written w]
puts $handle [format "# Constraints of clew_dms in mode %s, clk at %.3f ns, from constraints/%s.sdc and constraints/interfaces.sdc," \
    $mode [get_property [get_clocks clk] period] $mode]
puts $handle "# written by flow/view_sdc.tcl on the routed layout with slow, typ and fast loaded."
puts -nonewline $handle $text
close $handle

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $references] != 1} {
    error "view_sdc: expected one reference pin for the budgets, found [llength $references]"
}
puts "view_sdc: $mode budgets count from [lindex $references 0]"
puts "view_sdc: wrote $written"
