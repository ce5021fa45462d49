# ============================================================================
# fill_timing.tcl
# Setup with the metal fill in the parasitics
# ============================================================================

# openroad -exit scripts/fill_timing.tcl
#   TIMING_DB   final database
#   FILL_SPEF   its extraction with the fill of the GDS drawn in as ground
#   WIRE_SPEF   its extraction without the fill
#   MODE        func or shift
#   WORK_DIR    folder for the scaled copies
#   FAULT       heavy_fill: the fill's parasitics read 25% heavier

source $::env(FLOW_DIR)/setup.tcl

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

set timing_db $::env(TIMING_DB)
set fill_spef $::env(FILL_SPEF)
set wire_spef $::env(WIRE_SPEF)
set mode      $::env(MODE)
set work_dir  $::env(WORK_DIR)
foreach path [list $timing_db $fill_spef $wire_spef] {
    if {![file exists $path]} {
        give_up "fill timing: missing input $path"
    }
}
set heavy [expr {[info exists ::env(FAULT)] && $::env(FAULT) eq "heavy_fill"}]

read_db $timing_db
rename_nets_apart
set ::clock_tree_built 1
read_constraints $mode

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner on the wires with the fill, and hold at
# the fast corner on the wires alone, since the fill only adds delay. Each
# is scaled as sign-off scales its extraction.
file mkdir $work_dir
set sources [dict create slow $fill_spef typ $wire_spef fast $wire_spef]
dict for {corner scale} $capacitance_scale {
    if {$heavy && $corner eq "slow"} {
        set scale [expr {1.25 * $scale}]
    }
    set handle [open [dict get $sources $corner] r]
    set text [read $handle]
    close $handle
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        give_up "fill timing: [dict get $sources $corner] has no *C_UNIT 1 PF line to scale"
    }
    set scaled $work_dir/${mode}_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle $text
    close $handle
    if {[catch {read_spef -corner $corner $scaled} message]} {
        give_up "fill timing: $scaled does not read: $message"
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set slow  [sta::find_scene slow]
set fast  [sta::find_scene fast]
set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
foreach value [list $setup $tns $hold] {
    if {![string is double -strict $value]} {
        give_up "fill timing: no slack in $mode"
    }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {cap slew fanout} -digits 3 \
    -format full_clock_expanded > $work_dir/${mode}_setup_paths.txt

set line [format "%s: setup %.3f ns (tns %.3f) at slow with the fill, hold %.3f ns at fast without it" \
    $mode $setup $tns $hold]
# Setup with the fill is held to the specification's margin of 0.05 ns,
# hold to zero
if {$setup < 0.05 || $hold < 0} {
    give_up "$line, limits 0.05 and 0"
}
puts "PASS: $line"
