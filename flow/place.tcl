# ============================================================================
# place.tcl
# Timing-driven global placement, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build/2_floorplan.odb
read_constraints
set_layer_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(FLOW_DIR)/channels.tcl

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

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# The synchronized reset reaches every register. Left to repair, it became
# chains of sg13g2_buf_1 up to eight deep, 4 ns at the slow corner (run
# r003). It is built as a tree instead. The reset pins are grouped by
# channel part, each group is halved across its longer side until it holds
# at most eight pins, and a buffer stands at the middle of each group. The
# buffers' inputs are grouped the same way, level by level, up to the
# reset's own driver. Every register then sees the release after the same
# number of stages, within the spread of one level's wires.
set reset_fanout 8
set reset_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc halve_group {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {list $iterm {*}[box_middle [$iterm getBBox]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    set lower [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
    set upper [lmap point [lrange $points $half end] {lindex $point 0}]
    return [concat [halve_group $lower $limit] [halve_group $upper $limit]]
}

proc build_reset_tree {net} {
    global block db reset_fanout reset_masters
    set geometry [channel_geometry]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set level 0
    set added 0
    while {[llength $loads] > $reset_fanout} {
        set parts [dict create]
        foreach iterm $loads {
            dict lappend parts [channel_part $geometry {*}[box_middle [$iterm getBBox]]] $iterm
        }
        set master [$db findMaster [lindex $reset_masters [expr {min($level, [llength $reset_masters] - 1)}]]]
        set inputs {}
        set serial 0
        dict for {part members} $parts {
            foreach group [halve_group $members $reset_fanout] {
                set sum_x 0
                set sum_y 0
                foreach iterm $group {
                    lassign [box_middle [$iterm getBBox]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set buffer [odb::dbInst_create $block $master "reset_buffer_${level}_$serial"]
                $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $buffer setPlacementStatus PLACED
                set branch [odb::dbNet_create $block "reset_branch_${level}_$serial"]
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $branch
                }
                [$buffer findITerm X] connect $branch
                [$buffer findITerm A] connect $net
                lappend inputs [$buffer findITerm A]
                incr serial
                incr added
            }
        }
        set loads $inputs
        incr level
    }
    return [list $added $level]
}

# Timing-driven placement has already buffered the reset. Each reset pin is
# traced up through buffers to the gate that drives the tree, and the
# buffers below the gate that reaches the most pins are taken out. Port
# buffers stay.
set roots   [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {![string match sg13g2_buf_* [[$source getMaster] getName]] || [string match input* [$source getName]]} break
        lappend chain [$source getName]
        set net [[$source findITerm A] getNet]
    }
    dict incr roots [$net getName]
    foreach name $chain {
        dict set buffers [$net getName] $name 1
    }
}
set reset_net ""
set most 0
dict for {name pins} $roots {
    if {$pins > $most} {
        set reset_net [$block findNet $name]
        set most $pins
    }
}
if {$most < 1000} {
    error "place: no gate drives more than $most register reset pins"
}
if {[dict exists $buffers [$reset_net getName]]} {
    set placement_buffers [dict keys [dict get $buffers [$reset_net getName]]]
    puts "reset tree: [llength $placement_buffers] placement buffers taken out"
    remove_buffers {*}$placement_buffers
}
lassign [build_reset_tree $reset_net] added levels
puts "reset tree: $added buffers in $levels levels below [$reset_net getName] for $most reset pins"

# Nets are split at the channel mouths ahead of repair. The buffer trees
# that timing-driven placement built for nets reaching both channels of a
# column ran from one channel into the other: a memory-test bit that feeds
# all four SRAMs of a column crossed the upper mouth twice, and each upper
# channel carried about 250 memory-test data and mask nets where 128
# suffice. Those trees are taken out and rebuilt from the mouths.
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
