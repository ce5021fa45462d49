# ============================================================================
# clock.tcl
# Trial clock lead on the block pin and global route
# ============================================================================

# The lead is set at the fast corner, where the hold of the block's inputs
# is tightest. The chip's buffers speed up more from slow to fast than the
# block's tree does (a lead of 3.03 ns at slow fell to 1.25 ns at fast
# against the block's 1.38 ns), so slow and typical then lead by somewhat
# more than their mean, which input setup and output hold absorb.
set corner fast
source trial/views.tcl

read_physical_views
read_timing_views
read_db $trial_dir/2_place.odb
set ::clock_tree_built 1
read_sdc trial/clew_dms_trial.sdc
read_layer_parasitics
set_routing_layers -signal Metal1-TopMetal2 -clock Metal1-TopMetal2

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro [$block findInst u_block]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set middle [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2}]

# ----------------------------------------------------------------------------
# Flop groups and their heads
# ----------------------------------------------------------------------------

# The group of a flop is the edge of the block that it faces, and the head
# of a group is the first buffer of its branch on the clock port's net.
set groups {south {} north {}}
foreach cell [get_cells -filter "ref_name == sg13g2_dfrbpq_1"] {
    set name [get_full_name $cell]
    set side [expr {[lindex [[$block findInst $name] getLocation] 1] < $middle ? "south" : "north"}]
    dict lappend groups $side $name/CLK
}
set heads {}
foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $macro} continue
    set side [expr {[string match clock_south_* [$inst getName]] ? "south" : "north"}]
    dict set heads $side [$inst getName]/[[$iterm getMTerm] getName]
}
if {[dict size $heads] != 2} {
    give_up "the clock port drives [dict size $heads] group heads besides the block, not two"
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

# ----------------------------------------------------------------------------
# Block clock pin ahead by the register mean
# ----------------------------------------------------------------------------

# The block's Liberty view gives the register mean as the clock tree path of
# its clk pin. Buffers are added at the head of each group until the group's
# mean arrival is within half a buffer of the block pin's arrival plus that
# mean. The kit's correlated wire resistance (1.5 to 2.5 ohm/um) put the
# north trunk 0.5 ns slower than the extracted layout, so
# the balancing takes Metal2 to Metal5 at their sheet resistance (0.103 ohm
# per square at 0.20 um, 0.515 ohm/um) with the kit's capacitance, which
# came within 0.09 ns.
proc clock_tree_path {liberty} {
    set handle [open $liberty r]
    set text [read $handle]
    close $handle
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value]} {
        give_up "$liberty has no max_clock_tree_path on clk"
    }
    return $value
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc lead {side} {
    global groups
    expr {[mean_arrival [dict get $groups $side]] - [get_property [get_pins u_block/clk] arrival_max_rise]}
}

proc balance {side} {
    global groups heads port_x port_y dbu register_mean
    set count 0
    set unit 0.0
    while 1 {
        set shortfall [expr {$register_mean - [lead $side]}]
        if {$count == 0 && $shortfall < 0} {
            give_up [format "%s flops lead the block pin by %.3f ns, over the register mean" $side [lead $side]]
        }
        if {$count > 0 && $shortfall < $unit / 2} break
        if {$count >= 80} {
            give_up [format "%s flops still %.3f ns short after 80 buffers" $side $shortfall]
        }
        set before [lead $side]
        set delay [lindex [add_clock_buffer sg13g2_buf_2 [dict get $heads $side] \
            [list $port_x [expr {$port_y + 20 * $dbu}]] clock_${side}_delay] 0]
        dict set heads $side $delay/A
        incr count
        estimate_parasitics -placement
        set unit [expr {[lead $side] - $before}]
    }
    puts [format "clock %s: %d delay buffers, lead %.3f ns on the block pin, register mean %.3f ns" \
        $side $count [lead $side] $register_mean]
}

foreach {layer capacitance} {Metal2 1.69121e-04 Metal3 1.82832e-04 Metal4 1.66454e-04 Metal5 8.57431e-05} {
    set_layer_rc -layer $layer -resistance 5.15e-04 -capacitance $capacitance
}
set_wire_rc -clock  -resistance 5.15e-04 -capacitance 1.44812e-04
set_wire_rc -signal -resistance 5.15e-04 -capacitance 1.73072e-04
estimate_parasitics -placement
set register_mean [clock_tree_path $block_lib]
foreach side {south north} {
    balance $side
}
read_layer_parasitics
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 30 -congestion_report_file $trial_dir/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_clock_latency -clocks clk > $trial_dir/reports/clock_latency.rpt
report_checks -path_delay min_max -format full_clock_expanded -group_path_count 3 \
    > $trial_dir/reports/clock_checks.rpt

write_db $trial_dir/3_clock.odb
