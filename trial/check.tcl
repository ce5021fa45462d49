# ============================================================================
# check.tcl
# Pass or fail of the chip-level trial
# ============================================================================

# tclsh trial/check.tcl   (TRIAL_DIR, TRIAL_STAGES: floorplan, route, timing)

set trial_dir $::env(TRIAL_DIR)
set stages [expr {[info exists ::env(TRIAL_STAGES)] ? $::env(TRIAL_STAGES) : "floorplan route timing"}]
set corners {slow typ fast}
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# Results of one stage as a dict of lists, or nothing when the file is missing
proc read_results {file} {
    if {![file exists $file]} {
        fail "missing results $file"
        return {}
    }
    set handle [open $file r]
    set results [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        dict set results [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $results
}

# One value, which must be present and numeric where asked
proc value {results key {index 0}} {
    if {![dict exists $results $key]} {
        fail "no $key in the results"
        return ""
    }
    return [lindex [dict get $results $key] $index]
}

# The condition is evaluated in the caller's scope.
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        fail $message
    }
}

proc is_number {text} {
    string is double -strict $text
}

# ----------------------------------------------------------------------------
# Floorplan and supplies
# ----------------------------------------------------------------------------

if {"floorplan" in $stages} {
    set results [read_results $trial_dir/reports/results_floorplan.txt]
    if {[dict size $results]} {
        foreach net {VDD VSS} {
            set straps  [value $results supply_straps_$net]
            set joined  [value $results supply_straps_joined_$net]
            set vias    [value $results supply_vias_$net]
            set crossed [value $results supply_crossings_$net]
            set inside  [value $results supply_chip_shapes_in_block_$net]
            set grid    [value $results power_grid_floorplan_$net]
            require {[is_number $straps] && $straps > 0} "$net: no TopMetal1 strap of the block on $net"
            require {$joined eq $straps} "$net: $joined of $straps block straps joined at every crossing"
            require {$vias eq $crossed} "$net: $vias TopVia2 at $crossed strap crossings"
            require {$inside eq "0"} "$net: $inside chip supply shapes below TopMetal2 inside the block"
            require {$grid eq "connected"} "$net: power grid $grid at floorplan"
            puts [format "%-44s %s" "supply $net straps joined, TopVia2" "$joined of $straps, $vias at $crossed crossings"]
        }
        set stray [value $results supply_pins_off_grid]
        require {$stray eq "0"} "$stray supply pins of the block on no chip supply net"
    }
}

# ----------------------------------------------------------------------------
# Routing and pins
# ----------------------------------------------------------------------------

if {"route" in $stages} {
    set results [read_results $trial_dir/reports/results_route.txt]
    if {[dict size $results]} {
        foreach {key expected label} {
            route_drc_violations               0          "routing DRC violations"
            unrouted_nets                      0          "unrouted nets"
            unconnected_pins                   0          "pins untouched by their routed net"
            floating_inputs                    0          "cell inputs without a net"
            undriven_nets                      0          "nets with loads and no driver"
            block_pins_unreached               0          "block pins not reached"
            block_pins_without_net             0          "block pins without a chip net"
            chip_wires_in_block_below_topmetal2 0         "chip wires below TopMetal2 inside the block"
            view_pins_liberty_only             0          "Liberty ports without a LEF pin"
            view_pins_lef_only                 0          "LEF pins without a Liberty port"
            power_grid_route_VDD               connected  "VDD grid with every cell placed"
            power_grid_route_VSS               connected  "VSS grid with every cell placed"
        } {
            set found [value $results $key]
            require {$found eq $expected} "$label: $found, expected $expected"
            puts [format "%-44s %s" $label $found]
        }
        set pins    [value $results block_signal_pins]
        set reached [value $results block_pins_reached]
        require {[is_number $pins] && $pins > 0 && $reached eq $pins} "block pins reached: $reached of $pins"
        puts [format "%-44s %s" "block signal pins reached" "$reached of $pins"]
    }
}

# ----------------------------------------------------------------------------
# Timing at each corner
# ----------------------------------------------------------------------------

if {"timing" in $stages} {
    puts ""
    puts [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s" corner pin_ns mean_ns south_ns north_ns \
        setup_in setup_out hold_in hold_out]
    foreach corner $corners {
        set results [read_results $trial_dir/reports/results_timing_$corner.txt]
        if {![dict size $results]} continue
        set row {}
        foreach {key count} {setup_to_block 198 setup_from_block 158 hold_to_block 198 hold_from_block 158} {
            set slack [value $results $key 0]
            set timed [value $results $key 2]
            require {[is_number $slack]} "$corner: $key has no slack"
            require {$timed eq $count} "$corner: $key timed at $timed block pins, expected $count"
            if {[is_number $slack]} {
                require {$slack >= 0} "$corner: $key [format %.3f $slack] ns at [value $results $key 1]"
            }
            lappend row $slack
        }
        foreach key {setup_worst_anywhere hold_worst_anywhere} {
            set slack [value $results $key]
            require {[is_number $slack] && $slack >= 0} "$corner: $key $slack ns"
        }
        set unannotated [value $results unannotated_drivers]
        require {$unannotated eq "0"} "$corner: $unannotated drivers without parasitics"
        puts [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s" $corner \
            [value $results block_clock_arrival_ns 1] [value $results block_register_mean_ns] \
            [value $results flop_clock_south_lead_ns] [value $results flop_clock_north_lead_ns] {*}$row]
    }
    puts "pin: clock arrival at the block's clk pin; mean: the block's register mean;"
    puts "south, north: mean chip flop arrival less the pin's; slacks in ns at the block pins."
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {[llength $failures]} {
    puts "FAIL: chip trial ($stages): [llength $failures] checks failed"
    exit 1
}
puts "PASS: chip trial ($stages)"
