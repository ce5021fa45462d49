# ============================================================================
# connections.tcl
# Routed pins, block layers, supplies and parasitics
# ============================================================================

source trial/views.tcl

read_physical_views
read_timing_views
read_db $trial_dir/4_route.odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set macro   [$block findInst u_block]
set outline [$macro getBBox]
set results {}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# Routed shapes of a net as {layer via x0 y0 x1 y1}
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set entry  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $entry]} {
            set shape [$entry cget -shape]
            lappend shapes [list [[$entry cget -layer] getName] [$shape isVia] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Pin shapes of an instance terminal as {layer x0 y0 x1 y1}
proc iterm_shapes {iterm} {
    set shapes {}
    foreach {layer rect} [join [$iterm getGeometries]] {
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $shapes
}

# ----------------------------------------------------------------------------
# Views against each other
# ----------------------------------------------------------------------------

# Every port of the Liberty view must be a pin of the LEF view and the
# reverse, supplies apart.
set lef_pins {}
foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$mterm getName]
}
# The Liberty reader lists each bus by its name and by its bits, so a name
# whose bit 0 is listed too is a bus and is left out.
set lib_names {}
foreach port [get_lib_pins clew_dms/*] {
    lappend lib_names [get_property $port name]
}
set lib_pins {}
foreach name $lib_names {
    if {"$name\[0\]" ni $lib_names} {
        lappend lib_pins $name
    }
}
set lef_only {}
foreach name $lef_pins {
    if {$name ni $lib_pins} {
        lappend lef_only $name
    }
}
set lib_only {}
foreach name $lib_pins {
    if {$name ni $lef_pins} {
        lappend lib_only $name
    }
}
lappend results "view_pins_lef [llength $lef_pins]"
lappend results "view_pins_liberty [llength $lib_pins]"
lappend results "view_pins_liberty_only [llength $lib_only]"
lappend results "view_pins_lef_only [llength $lef_only]"
foreach name [lrange $lib_only 0 9] {
    puts "FAIL: $name is a port of the Liberty view with no pin in the LEF view"
}
foreach name [lrange $lef_only 0 9] {
    puts "FAIL: $name is a pin of the LEF view with no port in the Liberty view"
}

# ----------------------------------------------------------------------------
# Routed pins
# ----------------------------------------------------------------------------

# A pin counts as reached when a routed shape of its net overlaps one of its
# shapes, a wire on its own layer or any via.
proc reached {shapes pin_shapes} {
    foreach pin $pin_shapes {
        set pin_layer [lindex $pin 0]
        set pin_box [lrange $pin 1 4]
        foreach shape $shapes {
            lassign $shape layer via
            if {($via || $layer eq $pin_layer) && [overlaps [lrange $shape 2 5] $pin_box]} {
                return 1
            }
        }
    }
    return 0
}

# Pin slots of the block, 0.21 um round each pin, the only places inside the
# outline where a chip wire below TopMetal2 may go
set slots [dict create]
set block_pins 0
set block_reached 0
set block_unreached {}
set block_open {}
foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr block_pins
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend block_open $name
        continue
    }
    foreach pin [iterm_shapes $iterm] {
        lassign $pin - x0 y0 x1 y1
        dict lappend slots [$net getName] [list [expr {$x0 - 210}] [expr {$y0 - 210}] [expr {$x1 + 210}] [expr {$y1 + 210}]]
    }
}

set nets 0
set unrouted {}
set pins 0
set unconnected {}
set intrusions {}
set outline_box [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} continue
    incr nets
    set shapes [net_shapes $net]
    if {[llength $shapes] == 0} {
        lappend unrouted [$net getName]
    }

    foreach iterm [$net getITerms] {
        incr pins
        set is_block [expr {[$iterm getInst] eq $macro}]
        if {[reached $shapes [iterm_shapes $iterm]]} {
            if {$is_block} {
                incr block_reached
            }
        } else {
            lappend unconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$is_block} {
                lappend block_unreached [[$iterm getMTerm] getName]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        incr pins
        set box [$bterm getBBox]
        set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {![reached $shapes [list [list $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]} {
            lappend unconnected [$bterm getName]
        }
    }

    # Chip wiring inside the block outline
    set net_slots [expr {[dict exists $slots [$net getName]] ? [dict get $slots [$net getName]] : {}}]
    foreach shape $shapes {
        lassign $shape layer via x0 y0 x1 y1
        if {$layer eq "TopMetal2" && !$via} continue
        set box [list [expr {max($x0, [$outline xMin])}] [expr {max($y0, [$outline yMin])}] \
                      [expr {min($x1, [$outline xMax])}] [expr {min($y1, [$outline yMax])}]]
        lassign $box bx0 by0 bx1 by1
        if {$bx0 >= $bx1 || $by0 >= $by1} continue
        set allowed 0
        foreach slot $net_slots {
            if {[inside $box $slot]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend intrusions "[$net getName] $layer [format {%.2f %.2f %.2f %.2f} \
                [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}]]"
        }
    }
}

# Nets with loads and no driver
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 && $drivers == 0} {
        lappend undriven [$net getName]
    }
}

# Input pins of placed cells that no net drives
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[$mterm getName]
        }
    }
}

lappend results "routed_nets $nets"
lappend results "unrouted_nets [llength $unrouted]"
lappend results "pins_on_routed_nets $pins"
lappend results "unconnected_pins [llength $unconnected]"
lappend results "floating_inputs [llength $floating]"
lappend results "undriven_nets [llength $undriven]"
lappend results "block_signal_pins $block_pins"
lappend results "block_pins_without_net [llength $block_open]"
lappend results "block_pins_reached $block_reached"
lappend results "block_pins_unreached [llength $block_unreached]"
lappend results "chip_wires_in_block_below_topmetal2 [llength $intrusions]"
foreach list {unrouted unconnected floating undriven block_open intrusions} {
    foreach item [lrange [set $list] 0 19] {
        puts "$list: $item"
    }
}

# ----------------------------------------------------------------------------
# Detailed-route DRC
# ----------------------------------------------------------------------------

set drc_report $trial_dir/reports/route_drc.rpt
if {[file exists $drc_report]} {
    set handle [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    lappend results "route_drc_violations $violations"
} else {
    puts "FAIL: no DRC report from the detailed router at $drc_report"
}

# ----------------------------------------------------------------------------
# Supplies with every cell placed
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
    set error_file $trial_dir/reports/power_grid_route_$net_name.rpt
    file delete $error_file
    set status [catch {check_power_grid -net $net_name -error_file $error_file} message]
    puts "check_power_grid $net_name: status $status $message"
    lappend results "power_grid_route_$net_name [expr {$status == 0 && ![file exists $error_file] ? "connected" : "unconnected"}]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $trial_dir/clew_dms_trial.spef

set handle [open $trial_dir/reports/results_route.txt w]
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]
