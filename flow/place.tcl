# ============================================================================
# place.tcl
# Timing-driven global placement, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build/2_floorplan.odb
read_constraints
set_layer_parasitics

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

# Every flop stays an sg13g2_sdfrbpq_1. Repair upsized a memory-test flop
# that drives four mouth repeaters, so its larger twin is kept out too.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Metal2 is the cells' own pin layer and fills first. The placer reads these
# reductions too, so they steer it away from spreading into the channels.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Channel keep-outs. Left free, the placer filled each SRAM channel with
# about 2,400 cells of unrelated logic, and some 600 nets then had to leave
# through a channel mouth that holds about 440 horizontal tracks. Only a band
# of 35 um along each pin row stays open, for the capture, pack, address and
# memory-test pin registers that sit under the pins.
set pin_band 35.0
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set columns  {west {} east {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
    dict lappend columns $side [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
dict for {side macros} $columns {
    set macros [lsort -integer -index 0 $macros]
    foreach {lower upper} {0 1 2 3} {
        set y0 [expr {[lindex $macros $lower 1] + round($pin_band * $dbu)}]
        set y1 [expr {[lindex $macros $upper 0] - round($pin_band * $dbu)}]
        odb::dbBlockage_create $block [lindex $macros $lower 2] $y0 [lindex $macros $lower 3] $y1
    }
}

set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
write_db $build/3_1_global_place.odb

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Buffering and repair skip nets held by case analysis, and the scan enable
# and test mode reach every register: both are freed for these two steps.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Nets are split at the channel mouths ahead of repair. The buffer trees
# that timing-driven placement built for nets reaching both channels of a
# column ran from one channel into the other: a memory-test bit that feeds
# all four SRAMs of a column crossed the upper mouth twice, and each upper
# channel carried about 250 memory-test data and mask nets where 128
# suffice. Those trees are taken out and rebuilt from the mouths.
set db [ord::get_db]
source $::env(FLOW_DIR)/channels.tcl
set crossing [channel_crossing_buffers]
puts "channels: [llength $crossing] placement buffers on nets that reach both channels of a column"
if {[llength $crossing] > 0} {
    remove_buffers {*}$crossing
}
puts "channels: [buffer_channel_crossings data] data repeaters at the channel mouths"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

report_stage place
report_design_area
write_db $build/3_place.odb
write_def $build/3_place.def
