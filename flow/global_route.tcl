# ============================================================================
# global_route.tcl
# Global routing, repair on routed estimates and antennas
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_layer_parasitics

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
source $::env(FLOW_DIR)/channels.tcl

# Worst slack and total negative slack of one corner, in ns
proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    return [format "setup %.3f tns %.3f hold %.3f tns %.3f" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# Every net between an SRAM channel and the spine leaves through the
# channel's mouth, where only the horizontal layers cross. After the tree
# about 470 nets cross one mouth. Signals may also use Metal1, which the
# empty middle of each channel leaves free. Metal2 carries the cells' pins
# and fills first, so its capacity is cut most.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.50
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# The channels and the strips of spine before their mouths keep the Metal3
# tracks above. Elsewhere in the spine and in the south band, where the
# cells stand dense, Metal3 is cut further to 0.20 of the whole, since a
# region adjustment reduces what the layer adjustment left. With the strips
# cut as well, the nets that fan out from the mouth repeaters overflowed
# there. Regions stay clear of the SRAMs, whose blocked tiles underflow when
# reduced again (GRT-0113), and Metal1, which underflows in the spine as
# well, keeps one adjustment everywhere.
set die      [$block getDieArea]
set middle   [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
set bottoms  {}
set tops     {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
    if {[$box xMin] < $middle} {
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
}
set bottoms [lsort -integer -unique $bottoms]
set tops    [lsort -integer -unique $tops]
if {[llength $bottoms] != 4 || [llength $tops] != 4} {
    error "global route: the two SRAM columns do not share their four slots"
}
set inset    [expr {round(8.0 * $dbu)}]
set strip    [expr {round(160.0 * $dbu)}]
set column_y [expr {[lindex $bottoms 0] - $inset}]
set x0       [expr {$spine_x0 + $inset}]
set x1       [expr {$spine_x1 - $inset}]
set lower    [list [lindex $tops 0] [lindex $bottoms 1]]
set upper    [list [lindex $tops 2] [lindex $bottoms 3]]
set dense [list \
    [list [$die xMin] [$die yMin] [$die xMax] $column_y] \
    [list $x0 $column_y $x1 [lindex $lower 0]] \
    [list [expr {$spine_x0 + $strip}] [lindex $lower 0] [expr {$spine_x1 - $strip}] [lindex $lower 1]] \
    [list $x0 [lindex $lower 1] $x1 [lindex $upper 0]] \
    [list [expr {$spine_x0 + $strip}] [lindex $upper 0] [expr {$spine_x1 - $strip}] [lindex $upper 1]] \
    [list $x0 [lindex $upper 1] $x1 [$die yMax]]]
foreach box $dense {
    set region [lmap value $box {expr {double($value) / $dbu}}]
    set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.16
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

pin_access
set congestion $build/reports/grt_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    write_db $build/5_1_grt_failed.odb
    error "global_route: $message (congestion markers in $congestion)"
}

estimate_parasitics -global_routing
foreach corner {slow typ fast} {
    puts "after global routing, $corner: [corner_slack $corner]"
}

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# The incremental router reroutes only the nets that a repair touched, and
# at the mouths it can end with overflow that a full run clears (run r005).
# It then leaves no routes behind, so the design is routed again in full,
# and timing is repaired once more on the new routes.
set ::full_reroutes 0
proc end_incremental {report} {
    if {[catch {global_route -end_incremental -congestion_report_file $report}]} {
        puts "global route: incremental pass ended with overflow, routed again in full"
        global_route -congestion_iterations 50 -congestion_report_file $report
        incr ::full_reroutes
    }
}

# Each repair is legalized and only the nets that moved are routed again.
# Nets that the repair makes reach two parts of an SRAM column get their
# channel repeaters first.

# Electrical repair aims at half the kit's 2.5 ns slew limit, since a weak
# gate driving a mouth repeater at 1.3 ns of slew cost 1 ns of setup (run
# r005).
set closing_slew_margin 50
repair_design -slew_margin $closing_slew_margin -cap_margin 20
global_route -start_incremental
puts "channels: [buffer_channel_crossings data] data repeaters after repair_design"
detailed_placement
end_incremental $build/reports/grt_congestion_design.rpt

# Hold is repaired here to a small margin only. At 0.10 ns the repair spent
# 20 minutes on endpoints that it could not lift past 0.044 ns and added
# hundreds of buffers at the mouths, after which the incremental router
# overflowed (run r005). The ECO stage repairs the rest on extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10 -verbose
global_route -start_incremental
puts "channels: [buffer_channel_crossings data] data repeaters after repair_timing"
detailed_placement
end_incremental $build/reports/grt_congestion_timing.rpt

# A mouth repeater leaves the net's driver a longer wire to the spine, and
# at run r003 29 drivers of such nets broke the slew limit and six the
# capacitance limit, since nothing repaired them after the last repeaters.
# Electrical repair and repeaters therefore alternate until a repair adds
# no crossing.
proc closing_repair {} {
    global build closing_slew_margin
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -global_routing
        repair_design -slew_margin $closing_slew_margin -cap_margin 20
        global_route -start_incremental
        set added [buffer_channel_crossings data]
        puts "channels: $added data repeaters after the closing repair_design, round $round"
        detailed_placement
        end_incremental $build/reports/grt_congestion_closing.rpt
        if {$added == 0} return
    }
    error "global route: repair still adds channel crossings after $round rounds"
}
closing_repair

# Setup once more, and again where a full routing replaced the repaired
# routes. The closing repair's buffers and routes took the slow setup from
# +0.12 to -0.25 ns on run r010, on long wires into the line buffer's SRAM
# input registers that weak gates drive. Hold repair at this point crashed
# the resizer in the router's pin access (run r005), and is left to the ECO
# stage.
for {set round 0} {$round < 2 && ($round == 0 || $::full_reroutes > 0)} {incr round} {
    set ::full_reroutes 0
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
    global_route -start_incremental
    puts "channels: [buffer_channel_crossings data] data repeaters after the last repair_timing, round $round"
    detailed_placement
    end_incremental $build/reports/grt_congestion_last.rpt
    closing_repair
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A ratio margin of 30% leaves room for the detailed router's own wiring.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $build/reports/grt_antennas.txt

# ----------------------------------------------------------------------------
# Timing gate and database
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner {slow typ fast} {
    puts "after repair, $corner: [corner_slack $corner]"
}
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $build/reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/grt_electrical.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $build/reports/grt_setup_slow_paths.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $build/reports/grt_hold_slow_paths.txt
report_stage grt
write_db $build/5_1_grt.odb

# Detailed routing takes most of the run, so it starts only from a design
# that is close to timing on routed estimates. The estimates read setup
# lower than extraction: run r005 left this stage at +0.002 ns and signed
# off at +0.433 ns on the same paths (from u_stream_input's read pointer to
# the line buffer's SRAM input registers, about 1 mm of buffered wire), and
# legalizing the repair's buffers moves that figure by 0.3 ns either way
# (run r007). The setup floor takes that gap. The last hold misses, on
# scan-data and SRAM inputs, are left to the ECO on the routed database,
# which repairs hold on extracted wires at every corner, so the hold floor
# is set below them. At the slow corner the SRAM data inputs ask 0.98 ns of
# hold, and the repair here inserts a delay cell on such a pin pass after
# pass without lifting its slack: u_raw3's A_DIN stayed at -0.20 ns on run
# r010 and at -0.31 ns on run r012, whose lead is 0.056 ns larger there.
# The ECO lifted r010's to a met hold.
set setup_floor -0.40
set hold_floor  -0.40
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
    file rename -force $build/5_1_grt.odb $build/5_1_grt_unmet.odb
    error [format "global route: setup %.3f ns or hold %.3f ns below %.2f / %.2f ns" \
        $setup_slack $hold_slack $setup_floor $hold_floor]
}
