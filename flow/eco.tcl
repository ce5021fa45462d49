# ============================================================================
# eco.tcl
# Hold repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Extraction rewrites the router's patches in the database that it runs on,
# and the detailed router then stops on the changed wires (DRT-1010). The
# routed database is extracted in a session of its own.
file mkdir $build/eco
set ::env(EXTRACT_DB)   $build/5_2_route.odb
set ::env(EXTRACT_SPEF) $build/eco/routed.spef
exec openroad -no_init -threads $::env(NUM_THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
    > $build/logs/eco_extract.log 2>@ stderr

read_db $build/5_2_route.odb
rename_nets_apart

# The routed database under the new net names, which sign-off's frozen check
# compares the result with
write_db $build/eco/start.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_layer_parasitics
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp}

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Worst slack and total negative slack of one corner, in ns
proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    return [format "setup %.3f tns %.3f hold %.3f tns %.3f" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# The fanout count crashes the timer in this release (CheckFanouts::check),
# so the report counts slew and capacitance only.
proc electrical_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Extracted timing before the ECO
# ----------------------------------------------------------------------------

read_corner_parasitics $build/eco/routed.spef

set summary [open $build/reports/eco_summary.txt w]
foreach corner {slow typ fast} {
    puts $summary [format "before  %-5s %s" $corner [corner_slack $corner]]
}
puts $summary [format "before  electrical slew %d capacitance %d" {*}[electrical_violations]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells of the routed layout stay where they are. Only the cells that the
# repair adds or resizes are legalized, so the wires of every other net
# keep their shapes.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Only hold is repaired here. The resizer times the nets that it creates on
# the routed database with a wire-load model (EST-0027), and on run r003 its
# electrical repair put an sg13g2_buf_1 on a channel net that cost 0.13 ns
# of setup. Slew and capacitance are repaired at global routing instead.
global_route -start_incremental

# The specification's hold margin at the fast corner
set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets on a new or resized cell lose their wires and are routed again
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------

set route_args [list \
    -output_drc $build/reports/eco_drc.rpt \
    -output_maze $build/logs/eco_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]
detailed_route {*}$route_args

for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas -report_file $build/reports/eco_antennas_$round.txt] == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/eco_antennas.txt
if {![design_is_routed]} {
    error "eco: some nets are not routed"
}
write_db $build/5_3_eco.odb

# ----------------------------------------------------------------------------
# Extracted timing after the ECO
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/eco.spef
read_corner_parasitics $build/eco/eco.spef

foreach corner {slow typ fast} {
    puts $summary [format "after   %-5s %s" $corner [corner_slack $corner]]
}
puts $summary [format "after   electrical slew %d capacitance %d" {*}[electrical_violations]]
puts $summary [format "cells   changed %d, nets rerouted %d" [llength $changed] [dict size $rerouted]]
close $summary
puts [exec cat $build/reports/eco_summary.txt]

report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $build/reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/eco_electrical.txt
