# ============================================================================
# place.tcl
# Trial placement, clock trunk and group trees
# ============================================================================

source trial/views.tcl

read_physical_views
read_timing_views
read_db $trial_dir/1_floorplan.odb
read_sdc trial/clew_dms_trial.sdc
read_layer_parasitics
set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density 0.50 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------

# No vertical layer may cross the block. The stock tree, built over the
# whole sink region, fed the north flops through wires that went round the
# block unbuffered, which left 4.6 ns of skew among the chip flops. The flops
# are split instead into a south and a north group, each with its own root,
# and the north root is fed by a buffered trunk round the shorter of the
# west and east sides of the block.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set macro  [$block findInst u_block]
set bounds [$macro getBBox]
set block_x0 [$bounds xMin]
set block_y0 [$bounds yMin]
set block_x1 [$bounds xMax]
set block_y1 [$bounds yMax]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Flop groups by the edge that they face
set groups {south {} north {}}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $macro} continue
    set side [expr {[lindex [$inst getLocation] 1] < ($block_y0 + $block_y1) / 2 ? "south" : "north"}]
    dict lappend groups $side [$inst getName]/[[$iterm getMTerm] getName]
}

proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[[ord::get_db_block] findInst [file dirname $pin]] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
}

proc microns {point} {
    global dbu
    list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]
}

# The resizer adds a serial number to the names that it is given, so each
# buffer is found again by the instance that it returns. Its net takes
# another name, because a SPEF node of a net named like an instance reads as
# a pin of that instance and leaves the net without parasitics.
proc add_clock_buffer {cell loads location name} {
    set inst [get_full_name [insert_buffer -buffer_cell $cell -net clk -load_pins [get_pins $loads] \
        -location [microns $location] -buffer_name $name -net_name ${name}_net]]
    set output [[[[ord::get_db_block] findInst $inst] findITerm X] getNet]
    list $inst [$output getName]
}

# Group roots at the centroids of their flops
set root_nets {}
foreach side {south north} {
    lassign [add_clock_buffer sg13g2_buf_16 [dict get $groups $side] [centroid [dict get $groups $side]] \
        clock_${side}_root] root net
    dict set heads $side $root/A
    lappend root_nets $net
}

# North trunk, 30 um off the block and a buffer about every 500 um, laid
# from the north root back to the clock port
set clearance [expr {30 * $dbu}]
set step      [expr {500 * $dbu}]
set north_x [lindex [centroid [dict get $groups north]] 0]
set south_line [expr {$block_y0 - $clearance}]
set north_line [expr {$block_y1 + $clearance}]
set west_side  [expr {$block_x0 - $clearance}]
set east_side  [expr {$block_x1 + $clearance}]
set west_length [expr {abs($port_x - $west_side) + abs($north_x - $west_side)}]
set east_length [expr {abs($port_x - $east_side) + abs($north_x - $east_side)}]
set trunk_x [expr {$west_length <= $east_length ? $west_side : $east_side}]
set corners [list [list $north_x $north_line] [list $trunk_x $north_line] \
                  [list $trunk_x $south_line] [list $port_x $south_line]]
set waypoints {}
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    for {set index 1} {$index <= $count} {incr index} {
        lappend waypoints [list [expr {round($x0 + ($x1 - $x0) * double($index) / $count)}] \
                                [expr {round($y0 + ($y1 - $y0) * double($index) / $count)}]]
    }
}
set index 0
foreach point $waypoints {
    set trunk [lindex [add_clock_buffer sg13g2_buf_16 [dict get $heads north] $point clock_trunk_$index] 0]
    dict set heads north $trunk/A
    incr index
}
puts [format "clock trunk: %d buffers on the %s side, %.0f um" [llength $waypoints] \
    [expr {$trunk_x == $west_side ? "west" : "east"}] \
    [expr {double(min($west_length, $east_length) + $north_line - $south_line) / $dbu}]]
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees of the groups
# ----------------------------------------------------------------------------

clock_tree_synthesis -clk_nets $root_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable
set ::clock_tree_built 1
set_propagated_clock [get_clocks clk]
detailed_placement
estimate_parasitics -placement

report_cts -out_file $trial_dir/reports/cts.rpt
write_db $trial_dir/2_place.odb
