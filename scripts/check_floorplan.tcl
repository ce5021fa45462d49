# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

# openroad -exit scripts/check_floorplan.tcl
#   FLOORPLAN_DB  database of the floorplan stage (utilization as sized)
#   PLACED_DB     database after placement (everything else)
#   FLOW_DIR      flow scripts whose settings are checked
#   ECO_SCRIPTS   metal-only ECO scripts, whose routing layers are checked

set build        [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/clew_dms"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set flow_dir     [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set eco_dir      [expr {[info exists ::env(ECO_SCRIPTS)] ? $::env(ECO_SCRIPTS) : "eco"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 52.0
set utilization_window 1.0
set target_aspect      1.4
set halo_um            10.0
set channel_um         {100.0 140.0}
set scan_chains        16
set scan_chain_length  400
set scan_cell          sg13g2_sdfrbpq_1
set signal_layers      {Metal2 Metal3 Metal4 Metal5}
set wire_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers        {Metal1 Metal5 TopMetal1}
set supply_pin_layer   TopMetal1

#              role    column  orientation
set macro_plan {
               raw0    west    MX
               raw1    west    R0
               raw2    west    MX
               raw3    west    R0
               green0  east    MX
               green1  east    R0
               cdiff0  east    MX
               cdiff1  east    R0
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}

foreach file [list $floorplan_db $placed_db] {
    if {![file exists $file]} {
        puts "FAIL: missing database $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

set floorplan_script [read_text $flow_dir/floorplan.tcl]
if {![regexp -line {^set utilization\s+([0-9.]+)} $floorplan_script -> setting]} {
    fail "flow/floorplan.tcl sets no utilization"
} elseif {abs(100.0 * $setting - $target_utilization) > 1e-6} {
    fail "flow/floorplan.tcl sizes the core for [expr {100.0 * $setting}]%, target $target_utilization%"
} else {
    pass "flow sizes the core for $target_utilization%"
}
if {![regexp -line {^set halo\s+([0-9.]+)} $floorplan_script -> setting] || $setting < $halo_um} {
    fail "flow/floorplan.tcl keeps no macro halo of $halo_um um"
} else {
    pass "flow cuts rows $setting um around each macro"
}

# Routing layers of every script that sets them. A script that routes must
# set its own layers, so that no default of the router decides them.
set layer_settings 0
foreach file [lsort [concat [glob -nocomplain $flow_dir/*.tcl] [glob -nocomplain $eco_dir/*.tcl]]] {
    regsub -all -line {^\s*#.*$} [read_text $file] {} code
    set settings [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $code]
    if {[regexp -line {(?:^|[\[\{;])\s*(?:global_route|detailed_route)(?:\s|$)} $code] && [llength $settings] == 0} {
        fail "$file routes without setting its routing layers"
    }
    set ranges {}
    foreach setting $settings {
        incr layer_settings
        set found [regexp -all -inline {\-(signal|clock)\s+(\w+)-(\w+)} $setting]
        if {[llength $found] == 0} {
            fail "$file: routing layers not read from '[string trim $setting]'"
        }
        foreach {- kind lowest highest} $found {
            set bottom [lsearch -exact $wire_layers $lowest]
            set top    [lsearch -exact $wire_layers $highest]
            if {$bottom < 0 || $top < 0 || $bottom > $top} {
                fail "$file routes $kind nets on $lowest to $highest, outside [lindex $wire_layers 0] to [lindex $wire_layers end]"
            } elseif {"$kind $lowest-$highest" ni $ranges} {
                lappend ranges "$kind $lowest-$highest"
            }
        }
    }
    foreach {- option layer} [regexp -all -inline {\-((?:top|bottom|min|max)_routing_layer)\s+(\S+)} $code] {
        if {$layer ni $wire_layers} {
            fail "$file sets -$option $layer, outside [lindex $wire_layers 0] to [lindex $wire_layers end]"
        }
    }
    if {[llength $ranges]} {
        pass "[file tail $file] routes on [join $ranges {, }]"
    }
}
if {$layer_settings == 0} {
    fail "no routing layer setting found in $flow_dir or $eco_dir"
}

# Scan stage
set scan_script [read_text $flow_dir/scan.tcl]
set flow_chains $scan_chains
if {![regexp -line {^set chains\s+([1-9]\d*)\s*$} $scan_script -> flow_chains]} {
    fail "scan.tcl sets no chain count"
} elseif {$flow_chains != $scan_chains} {
    fail "scan.tcl stitches $flow_chains chains, target $scan_chains"
} else {
    pass "scan stage stitches $flow_chains chains"
}
if {![regexp -line {^set chain_limit\s+(\d+)\s*$} $scan_script -> flow_limit]} {
    fail "scan.tcl sets no chain length limit"
} elseif {$flow_limit > $scan_chain_length} {
    fail "scan.tcl allows chains of $flow_limit registers, limit $scan_chain_length"
} else {
    pass "scan stage allows chains of at most $flow_limit registers"
}
if {![regexp -line {^set scan_cell\s+(\S+)\s*$} $scan_script -> flow_cell] || $flow_cell ne $scan_cell} {
    fail "scan.tcl does not stitch $scan_cell"
}

# ----------------------------------------------------------------------------
# Outline and utilization as sized
# ----------------------------------------------------------------------------

proc load_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set block [load_block $floorplan_db]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area_um2 [$inst getMaster]]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_window} {
    fail [format "floorplan utilization %.1f%%, target %.1f%% +- %.1f" $utilization $target_utilization $utilization_window]
} else {
    pass [format "floorplan utilization %.1f%%" $utilization]
}

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.01} {
    fail [format "outline is %.3f to 1, target %.1f to 1 with the long side south" $aspect $target_aspect]
} else {
    pass [format "outline %.1f x %.1f um, %.3f to 1" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

set block [load_block $placed_db]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Macros: column, orientation, northern part, channels
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_((?:raw|green|cdiff)[0-9])[./]u_macro$} [$inst getName] -> role]} {
        fail "macro [$inst getName] is none of the eight SRAM wrappers"
        continue
    }
    dict set macros $role $inst
}
foreach {role column orientation} $macro_plan {
    if {![dict exists $macros $role]} {
        fail "SRAM $role is missing"
        continue
    }
    set inst [dict get $macros $role]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "SRAM $role is [$inst getOrient], planned $orientation (mirrored only, never turned)"
    }
    if {$column eq "west" && [um [expr {[$box xMin] - [$core xMin]}]] > 1.0} {
        fail "SRAM $role is not against the west core edge"
    }
    if {$column eq "east" && [um [expr {[$core xMax] - [$box xMax]}]] > 1.0} {
        fail "SRAM $role is not against the east core edge"
    }
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 - [$core dy] / 4} {
        fail "SRAM $role lies in the southern part of the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "SRAM $role is not fixed ([$inst getPlacementStatus])"
    }
}
foreach {lower upper} {raw0 raw1 raw2 raw3 green0 green1 cdiff0 cdiff1} {
    if {![dict exists $macros $lower] || ![dict exists $macros $upper]} continue
    set upper_box [[dict get $macros $upper] getBBox]
    set lower_box [[dict get $macros $lower] getBBox]
    set gap [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    if {$gap < [lindex $channel_um 0] || $gap > [lindex $channel_um 1]} {
        fail [format "channel between %s and %s is %.1f um, planned %s um" $lower $upper $gap $channel_um]
    } else {
        pass [format "channel %s to %s %.1f um" $lower $upper $gap]
    }
}

# Keep-outs: no row and no cell within the halo of a macro
set keep_outs {}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    set halo [expr {round($halo_um * $dbu) - 1}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
proc overlaps {box keep_out} {
    lassign $keep_out x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set intruders 0
foreach row [$block getRows] {
    foreach keep_out $keep_outs {
        if {[overlaps [$row getBBox] $keep_out]} {
            fail "row [$row getName] enters the keep-out of [lindex $keep_out 4]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach keep_out $keep_outs {
        if {[overlaps [$inst getBBox] $keep_out]} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] enters the keep-out of [lindex $keep_out 4]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no row or cell within $halo_um um of a macro"
}

# Pins: sides, spans and the RGB bit order
set middle  [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_x0 [[[dict get $macros raw3] getBBox] xMax]
set spine_x1 [[[dict get $macros cdiff1] getBBox] xMin]
set pin_x [dict create]
set pin_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} {
                    fail "supply pin $name on $layer, planned $supply_pin_layer"
                    incr pin_faults
                }
                continue
            }
            if {$layer ni $signal_layers} {
                fail "pin $name on $layer, outside the signal layers"
                incr pin_faults
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set south [expr {[$shape yMin] <= [$die yMin]}]
            set north [expr {[$shape yMax] >= [$die yMax]}]
            dict set pin_x $name $x
            if {[string match in_* $name]} {
                set right [expr {$south && $x < $middle}]
            } elseif {[string match out_* $name]} {
                set right [expr {$south && $x > $middle}]
            } elseif {[string match bist_* $name]} {
                set right [expr {$north && $x > $spine_x0 && $x < $spine_x1}]
            } else {
                set right $south
            }
            if {!$right} {
                fail "pin $name at ([um $x], [um [$shape yMin]]) is off its planned edge"
                incr pin_faults
            }
        }
    }
}
foreach group {in_ out_} {
    foreach control {clk rst_n test_mode scan_en} {
        if {![dict exists $pin_x $control]} continue
        foreach {name x} $pin_x {
            if {![string match $group* $name]} continue
            set outer [expr {$group eq "in_" ? $x < [dict get $pin_x $control] : $x > [dict get $pin_x $control]}]
            if {!$outer} {
                fail "pin $name is not beyond $control"
                incr pin_faults
            }
        }
    }
}
set order {}
foreach pixel {0 1} {
    foreach color {red green blue} {
        for {set bit 0} {$bit < 12} {incr bit} {
            lappend order "out_$color$pixel\[$bit\]"
        }
    }
}
set last -1
foreach name $order {
    if {![dict exists $pin_x $name]} {
        fail "pin $name is missing"
        incr pin_faults
        continue
    }
    if {[dict get $pin_x $name] <= $last} {
        fail "pin $name breaks the RGB order (pixel, red green blue, bit 0 first, west to east)"
        incr pin_faults
    }
    set last [dict get $pin_x $name]
}
if {$pin_faults == 0} {
    pass "pins on their edges, RGB bits in order, supply pins on $supply_pin_layer"
}

# Supply grid: wires on its own layers, and no via up to TopMetal2
set grid_shapes 0
set grid_faults 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            incr grid_shapes
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer [[$via getTopLayer] getName]
                set allowed [expr {$layer in $wire_layers || $layer in $grid_layers}]
            } else {
                set layer [[$shape getTechLayer] getName]
                set allowed [expr {$layer in $grid_layers}]
            }
            if {!$allowed} {
                incr grid_faults
                if {$grid_faults <= 5} {
                    fail "[$net getName] grid shape at ([um [$shape xMin]], [um [$shape yMin]]) on $layer, planned [join $grid_layers {, }]"
                }
            }
        }
    }
}
if {$grid_shapes == 0} {
    fail "no supply grid in $placed_db"
} elseif {$grid_faults == 0} {
    pass "$grid_shapes grid shapes on [join $grid_layers {, }] and the vias between them"
}

# Wires: this check reads pins only, so a routed database fails it until it
# also reads each wire's layers.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    fail "$routed signal nets are routed, and their wire layers are not read here"
} else {
    puts "SKIPPED: signal wire layers as routed, since nothing is routed yet"
}

# Scan: every register is the scan cell, chains within their limits. The
# spare flops stay off the chains.
set registers {}
set spare_flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^sg13g2_(s?df|dl)} $name]} {
        if {[string match spare_* [$inst getName]]} {
            dict set spare_flops [$inst getName] 1
        } elseif {$name ne $scan_cell} {
            fail "register [$inst getName] is $name, not $scan_cell"
        } else {
            lappend registers $inst
        }
    }
}
puts "spares: [dict size $spare_flops] spare flops, not counted as registers"

# The scan stage deals the registers out evenly, so its chains hold the
# count over the chains, rounded down or up.
set count    [llength $registers]
set shortest [expr {$count / $flow_chains}]
set longest  [expr {($count + $flow_chains - 1) / $flow_chains}]
if {$longest > $scan_chain_length} {
    fail "$count registers in $flow_chains chains give chains of $longest, limit $scan_chain_length"
} else {
    pass "$count registers are $scan_cell, in $flow_chains chains of $shortest to $longest"
}

# One scan port pair for each chain
set port_names {}
foreach bterm [$block getBTerms] {
    lappend port_names [$bterm getName]
}
foreach direction {scan_in scan_out} {
    set expected {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend expected "$direction\[$chain\]"
    }
    set present [lsearch -all -inline -glob $port_names "$direction\\\[*"]
    if {[lsort $present] ne [lsort $expected]} {
        fail "[llength $present] $direction ports, planned $direction\[0\] to $direction\[[expr {$scan_chains - 1}]\]"
    } else {
        pass "ports $direction\[0\] to $direction\[[expr {$scan_chains - 1}]\]"
    }
}

# A register whose scan input is its own output, through buffers at most, is
# not on a chain yet.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set stitched 0
set unstitched 0
foreach inst $registers {
    if {[source_of [[$inst findITerm SCD] getNet]] eq [$inst getName]} {
        incr unstitched
    } else {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "SKIPPED: chain lengths as stitched, since no chain is stitched yet ($unstitched registers hold their own output)"
} else {
    # Follow each chain from its scan input to its scan output
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set visited [dict create]
        while {$net ne "NULL"} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL"} {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "SCD" && [dict exists $spare_flops [$inst getName]]} {
                        fail "scan chain $chain reaches spare flop [$inst getName]"
                    } elseif {$master eq $scan_cell && $pin eq "SCD" && ![dict exists $visited [$inst getName]]} {
                        dict set visited [$inst getName] 1
                        incr length
                        set next [[$inst findITerm Q] getNet]
                    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || $master eq "sg13g2_dllrq_1"} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                set next [$output getNet]
                            }
                        }
                    }
                }
            }
            set net $next
        }
        lappend lengths $length
        if {$length == 0 || $length > $scan_chain_length} {
            fail "scan chain $chain has $length registers, limit $scan_chain_length"
        }
    }
    set covered [tcl::mathop::+ {*}$lengths]
    if {$covered != [llength $registers]} {
        fail "chains hold $covered of [llength $registers] registers"
    } else {
        pass "chains of $lengths registers"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
