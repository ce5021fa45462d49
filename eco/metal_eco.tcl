# ============================================================================
# metal_eco.tcl
# Metal-only ECO of the released layout onto its spares
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
package require json

foreach name {ECO_BASE ECO_PATCH_JSON ECO_POINTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: metal eco: $name is not set"
        exit 1
    }
}

# ECO_DB reads another database of the release instead of final.odb, and
# ECO_ROUTE=0 stops after the connections with eco_connected.odb and the
# mapping report, so that a mapping can be tried on a placed or clock-tree
# database ahead of the routed layout.
set base_db   [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$::env(ECO_BASE)/final.odb"}]
set route     [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "0"}]
set reach_um  400.0
set fanout    8

proc fail {message} {
    puts "FAIL: metal eco: $message"
    exit 1
}

foreach path [list $base_db $::env(ECO_PATCH_JSON) $::env(ECO_POINTS)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set handle [open $::env(ECO_PATCH_JSON) r]
set patch [json::json2dict [read $handle]]
close $handle

read_db $base_db
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
global_connect

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Database queries
# ----------------------------------------------------------------------------

# The database keeps the brackets of a Verilog name escaped
proc find_instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc instance_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_spare {inst} {
    return [string match spare_c* [$inst getName]]
}

# Connections on a cell or net kept from changes are allowed for the edit
# only, and the flags are put back by restore_locks.
set lifted {}
proc connect_pin {iterm net} {
    global lifted
    foreach object [list [$iterm getInst] $net] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend lifted $old
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    return $old
}

proc cut_pin {iterm} {
    global lifted
    foreach object [list [$iterm getInst] [$iterm getNet]] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
    set old [$iterm getNet]
    $iterm disconnect
    return $old
}

proc restore_locks {} {
    global lifted
    foreach object $lifted {
        $object setDoNotTouch 1
    }
    set lifted {}
}

# Wire signature of every net, to find the nets whose routing changed
proc wire_signatures {} {
    global block
    set table [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set table [$net getName] none
        } else {
            dict set table [$net getName] [list [$wire length] [$wire count]]
        }
    }
    return $table
}

# Routed length by layer and via count of one net, in um
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list 0.0 {} 0]
    }
    set layers [dict create]
    set vias 0
    set total 0
    set iterator [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                incr vias
                continue
            }
            set length [$box getLength]
            dict incr layers [[$shape cget -layer] getName] $length
            incr total $length
        }
    }
    set by_layer {}
    dict for {layer length} $layers {
        lappend by_layer [format "%s %.1f" $layer [microns $length]]
    }
    return [list [microns $total] $by_layer $vias]
}

# ----------------------------------------------------------------------------
# Release snapshot
# ----------------------------------------------------------------------------

proc instance_table {} {
    global block
    set table [dict create]
    foreach inst [$block getInsts] {
        dict set table [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $table
}
set frozen_instances [instance_table]
set frozen_wires     [wire_signatures]

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while its output is open
set free [dict create]
set spare_total 0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi sg13g2_antennanp}} continue
    incr spare_total
    set output [output_iterm $inst]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
        dict lappend free $master $inst
    }
}

# A spare diode is free while its pin is on its cluster's tie net
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL" && [regexp {^spare_c[0-9]+_low[0-9]+$} [$net getName]]} {
        dict lappend free sg13g2_antennanp $inst
    }
}
if {$spare_total == 0} {
    fail "$base_db holds no spare cells"
}

proc take_spare {kind point label} {
    global free reach_um dbu
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        fail "no free $kind left for $label"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $free $kind] {
        set spacing [distance $point [instance_point $inst]]
        if {$best eq "" || $spacing < $best_distance} {
            set best $inst
            set best_distance $spacing
        }
    }
    if {$best_distance > $reach_um * $dbu} {
        fail [format "no free %s within %.0f um of %s (nearest %s at %.1f um)" \
            $kind $reach_um $label [$best getName] [microns $best_distance]]
    }
    set remaining [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set free $kind $remaining
    return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# Taps of the stop points
# ----------------------------------------------------------------------------

# tap(name) is the existing net of a stop point and tap_pin(name) its driver
dict for {name stop} [dict get $patch stop_points] {
    set kind [dict get $stop kind]
    if {$kind eq "new"} continue
    set tap [dict get $stop tap]
    if {$kind eq "port"} {
        set bterm [$block findBTerm [dict get $tap port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "stop point $name has no port net"
        }
        # A hold buffer can sit ahead of the input buffer, so the chain is
        # followed to its last buffer.
        set iterm NULL
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set loads [sinks $net]
            if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
            set iterm [output_iterm [[lindex $loads 0] getInst]]
            set net [$iterm getNet]
        }
        if {$iterm eq "NULL"} {
            fail "input port $name drives no input buffer of its own"
        }
    } else {
        set inst [find_instance [dict get $tap instance]]
        if {$inst eq "NULL"} {
            fail "stop point $name: no instance [dict get $tap instance]"
        }
        set iterm [$inst findITerm [dict get $tap pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "stop point $name has no tap net"
    }
    set tap_net($name) [$iterm getNet]
    set tap_pin($name) $iterm
}

# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

# Released pins that each patch net takes over: the D pin of a changed
# register, or the pin where a changed output's buffer chain starts. A hold
# buffer ahead of the output buffer stays in the chain.
set cut_pins [dict create]
set new_flops [dict create]
foreach point [dict get $patch points] {
    set name [dict get $point point]
    switch -- [dict get $point kind] {
        register {
            set inst [find_instance [dict get $point instance]]
            if {$inst eq "NULL"} {
                fail "changed register $name: no instance [dict get $point instance]"
            }
            dict lappend cut_pins [dict get $point driver] [$inst findITerm D]
        }
        output {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                fail "changed output $name has no port net"
            }
            set start NULL
            set net [$bterm getNet]
            while {1} {
                set driver [driver_iterm $net]
                if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
                if {[llength [sinks $net]] + [llength [$net getBTerms]] != 1} break
                set start [[$driver getInst] findITerm A]
                set net [$start getNet]
            }
            if {$start eq "NULL"} {
                fail "changed output $name has no port buffer to cut"
            }
            dict lappend cut_pins [dict get $point driver] $start
        }
        new {
            dict set new_flops "$name\$eco" $point
        }
    }
}

# ----------------------------------------------------------------------------
# Patch nets
# ----------------------------------------------------------------------------

# Each patch net is a tap, a constant, the clock or reset of a new register,
# or a new net named eco_*.
set clock_ports {}
dict for {gate point} $new_flops {
    lappend clock_ports "[dict get $point clock_reference].CLK" "[dict get $point clock_reference].RESET_B"
}
proc net_kind {value} {
    global tap_net clock_ports
    if {$value in {0 1}} {
        return constant
    }
    if {[info exists tap_net($value)]} {
        return tap
    }
    if {$value in $clock_ports} {
        return tree
    }
    return new
}

set new_nets [dict create]
proc patch_net {value} {
    global block new_nets tap_net
    if {[net_kind $value] eq "tap"} {
        return $tap_net($value)
    }
    if {[dict exists $new_nets $value]} {
        return [dict get $new_nets $value]
    }
    set base eco_[string trim [regsub -all {_+} [regsub -all {[^A-Za-z0-9]} $value _] _] _]
    set name $base
    set serial 0
    while {[$block findNet $name] ne "NULL"} {
        set name ${base}_[incr serial]
    }
    set net [odb::dbNet_create $block $name]
    dict set new_nets $value $net
    return $net
}

# ----------------------------------------------------------------------------
# Spare mapping
# ----------------------------------------------------------------------------

set gates [dict create]
foreach gate [dict get $patch gates] {
    dict set gates [dict get $gate name] $gate
}

# Known pins of each patch net: its tap driver and the pins it takes over
proc known_points {value} {
    global tap_pin cut_pins
    set points {}
    if {[info exists tap_pin($value)]} {
        lappend points [pin_point $tap_pin($value)]
    }
    if {[dict exists $cut_pins $value]} {
        foreach iterm [dict get $cut_pins $value] {
            lappend points [pin_point $iterm]
        }
    }
    return $points
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Gates that touch existing pins are placed first, at the centroid of those
# pins, with the most connected first. The others follow in rounds, each at
# the centroid of its placed neighbours.
set mapped [dict create]
set order {}
dict for {name gate} $gates {
    set points {}
    dict for {pin value} [dict get $gate pins] {
        if {[net_kind $value] in {constant tree}} continue
        lappend points {*}[known_points $value]
    }
    if {[llength $points] > 0} {
        lappend order [list $name [llength $points] $points]
    }
}
foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $order]] {
    lassign $entry name count points
    set spot [centroid $points]
    lassign [take_spare [dict get $gates $name kind] $spot $name] inst spacing
    dict set mapped $name [list $inst $spacing existing]
}

while {[dict size $mapped] < [dict size $gates]} {
    set placed_now {}
    dict for {name gate} $gates {
        if {[dict exists $mapped $name]} continue
        set points {}
        dict for {pin value} [dict get $gate pins] {
            if {[net_kind $value] in {constant tree tap}} continue
            dict for {other other_gate} $gates {
                if {$other eq $name || ![dict exists $mapped $other]} continue
                if {$value in [dict values [dict get $other_gate pins]]} {
                    lappend points [instance_point [lindex [dict get $mapped $other] 0]]
                }
            }
        }
        if {[llength $points] > 0} {
            lappend placed_now [list $name [centroid $points]]
        }
    }
    if {[llength $placed_now] == 0} {
        set stranded {}
        foreach name [dict keys $gates] {
            if {![dict exists $mapped $name]} {
                lappend stranded $name
            }
        }
        fail "patch gates [lsort $stranded] connect to no placed pin"
    }
    foreach entry $placed_now {
        lassign $entry name spot
        lassign [take_spare [dict get $gates $name kind] $spot $name] inst spacing
        dict set mapped $name [list $inst $spacing neighbours]
    }
}

# ----------------------------------------------------------------------------
# Clock leaves and reset branches
# ----------------------------------------------------------------------------

# Up through buffers to the driver that is not one: a clock gate, the reset
# source or a port. The root net is returned.
proc tree_root {net} {
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Nets below a root through buffers that drive the given pin of a design
# register
proc tree_branches {root pin} {
    set branches {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_pin 0
        foreach iterm [sinks $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [output_iterm $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq $pin && ![is_spare $inst]} {
                set drives_pin 1
            }
        }
        if {$drives_pin} {
            lappend branches $net
        }
    }
    return $branches
}

proc nearest_branch {root pin point label} {
    global fanout
    set best ""
    set best_distance 0
    set candidates 0
    foreach net [tree_branches $root $pin] {
        if {[llength [sinks $net]] >= $fanout} continue
        incr candidates
        foreach iterm [$net getITerms] {
            set spacing [distance $point [pin_point $iterm]]
            if {$best eq "" || $spacing < $best_distance} {
                set best $net
                set best_distance $spacing
            }
        }
    }
    if {$best eq ""} {
        fail "no $pin net under [$root getName] with fewer than $fanout pins for $label"
    }
    return [list $best $best_distance $candidates]
}

set tree_choice [dict create]
dict for {gate point} $new_flops {
    if {![dict exists $mapped $gate]} {
        fail "new register [dict get $point point] was not mapped"
    }
    set flop [lindex [dict get $mapped $gate] 0]
    foreach pin {CLK RESET_B} key {clock reset} {
        set reference [find_instance [dict get $point $key instance]]
        if {$reference eq "NULL"} {
            fail "$key reference [dict get $point $key instance] is not in the layout"
        }
        set net [[$reference findITerm $pin] getNet]
        if {$net eq "NULL"} {
            fail "clock reference [plain [$reference getName]] has no $pin net"
        }
        set root [tree_root $net]
        lassign [nearest_branch $root $pin [pin_point [$flop findITerm $pin]] [dict get $point point]] \
            branch spacing candidates
        dict set tree_choice $gate $pin [list $branch $root $spacing $candidates [llength [sinks $branch]]]
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

if {$route} {
    global_route -start_incremental
}

set touched [dict create]
set tie_cuts {}
set design_cuts {}
set one_nets [dict create]

# A constant 1 comes from a free inverter of the same cluster, whose input
# stays on its tie-low net.
proc constant_one {inst} {
    global one_nets block
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    if {[dict exists $one_nets $cluster]} {
        return [dict get $one_nets $cluster]
    }
    lassign [take_spare sg13g2_inv_1 [instance_point $inst] "constant 1 of $cluster"] inverter
    set net [odb::dbNet_create $block eco_${cluster}_high]
    connect_pin [output_iterm $inverter] $net
    dict set one_nets $cluster [list $net $inverter]
    return [list $net $inverter]
}

dict for {name gate} $gates {
    set inst [lindex [dict get $mapped $name] 0]
    set pins [dict get $gate pins]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $pins [$mterm getName]]} {
            fail "patch gate $name gives no net for pin [$mterm getName] of [[$inst getMaster] getName]"
        }
    }
    dict for {pin value} $pins {
        set iterm [$inst findITerm $pin]
        switch -- [net_kind $value] {
            constant {
                if {$value eq "0"} {
                    set tie [$iterm getNet]
                    if {$tie eq "NULL" || ![string match spare_c*_low* [$tie getName]]} {
                        fail "pin $pin of [$inst getName] is not on a tie-low net for its constant 0"
                    }
                    continue
                }
                set net [lindex [constant_one $inst] 0]
            }
            tree {
                set net [lindex [dict get $tree_choice $name $pin] 0]
            }
            default {
                set net [patch_net $value]
            }
        }
        set old [connect_pin $iterm $net]
        dict set touched [$net getName] $net
        if {$old ne "NULL"} {
            lappend tie_cuts [list [pin_name $iterm] [$old getName]]
            dict set touched [$old getName] $old
        }
    }
}

dict for {value iterms} $cut_pins {
    if {[net_kind $value] eq "constant"} {
        fail "patch point net $value is a constant, which the stage does not tie"
    }
    set net [patch_net $value]
    foreach iterm $iterms {
        set old [cut_pin $iterm]
        $iterm connect $net
        lappend design_cuts [list [pin_name $iterm] [plain [$old getName]] [$net getName] \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        dict set touched [$old getName] $old
        dict set touched [$net getName] $net
    }
}
restore_locks

# Spares and their tie nets stay kept from changes
foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_c[0-9]+_(low[0-9]+|high)$} [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
    }
}

# Every new net needs one driver and a load
dict for {value net} $new_nets {
    if {[driver_iterm $net] eq "NULL"} {
        fail "patch net $value ([$net getName]) has no driver"
    }
    if {[llength [sinks $net]] == 0 && [llength [$net getBTerms]] == 0} {
        fail "patch net $value ([$net getName]) drives nothing"
    }
}

# Nets above the kit's fanout limit after the edit, for the report
set crowded {}
dict for {name net} $touched {
    if {[llength [sinks $net]] > $fanout} {
        lappend crowded [format "%s %d" [plain $name] [llength [sinks $net]]]
    }
}

# ----------------------------------------------------------------------------
# Register map for the equivalence proof
# ----------------------------------------------------------------------------

# Spare flops take the new registers' names, and the aliases of the points
# file name released flops whose RTL register was renamed.
set handle [open $build/register_map.txt w]
puts $handle "# netlist flop                    changed RTL register"
dict for {gate point} $new_flops {
    puts $handle [format "%-34s %s" [[lindex [dict get $mapped $gate] 0] getName] [dict get $point point]]
}
set points_handle [open $::env(ECO_POINTS) r]
while {[gets $points_handle line] >= 0} {
    set fields [split [regsub -all {\s+} [string trim [lindex [split $line #] 0]] " "] " "]
    if {[lindex $fields 0] ne "alias" || [llength $fields] != 3} continue
    lassign $fields kind rtl netlist
    set found {}
    foreach inst [$block getInsts] {
        if {[string first "$netlist\$" [plain [$inst getName]]] == 0} {
            lappend found [plain [$inst getName]]
        }
    }
    if {[llength $found] != 1} {
        fail "alias $rtl names [llength $found] flops $netlist\$* in the layout"
    }
    puts $handle [format "%-34s %s" [lindex $found 0] $rtl]
}
close $points_handle
close $handle

# ----------------------------------------------------------------------------
# Mapping report
# ----------------------------------------------------------------------------

proc gate_for {inst} {
    global mapped
    dict for {name entry} $mapped {
        if {[lindex $entry 0] eq $inst} {
            return $name
        }
    }
    return ""
}

set report_lines {}
proc report_line {text} {
    global report_lines
    lappend report_lines $text
}

report_line "Metal-only ECO of [file normalize $base_db]"
report_line "Patch [file normalize $::env(ECO_PATCH_JSON)], points [file normalize $::env(ECO_POINTS)]"
report_line ""
report_line "Spares used"
report_line [format "  %-8s %-26s %-18s %-34s %9s %9s" cluster instance kind implements placed_um far_pin_um]
# On a tap the distance counts to the tap's driver, on a new net to every
# other pin. Ties, clock leaves and reset branches are left out.
set tap_driver [dict create]
foreach name [array names tap_net] {
    dict set tap_driver [$tap_net($name) getName] $tap_pin($name)
}
set tree_nets {}
dict for {gate choice} $tree_choice {
    dict for {pin entry} $choice {
        lappend tree_nets [[lindex $entry 0] getName]
    }
}
set by_instance {}
dict for {name entry} $mapped {
    lappend by_instance [list [[lindex $entry 0] getName] $name]
}
foreach pair [lsort -dictionary -index 0 $by_instance] {
    set name [lindex $pair 1]
    lassign [dict get $mapped $name] inst spacing basis
    set far 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[regexp {^spare_c[0-9]+_(low[0-9]+|high)$} [$net getName]] || [$net getName] in $tree_nets} continue
        if {[dict exists $tap_driver [$net getName]]} {
            set others [list [dict get $tap_driver [$net getName]]]
        } else {
            set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        }
        foreach other $others {
            set far [expr {max($far, [distance [pin_point $iterm] [pin_point $other]])}]
        }
    }
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    set label [expr {[dict exists $new_flops $name] ? "register [dict get $new_flops $name point]" : $name}]
    report_line [format "  %-8s %-26s %-18s %-34s %9.1f %9.1f" [string range $cluster 6 end] [$inst getName] \
        [string map {sg13g2_ ""} [[$inst getMaster] getName]] $label [microns $spacing] [microns $far]]
}
dict for {cluster entry} $one_nets {
    report_line [format "  %-8s %-26s %-18s %-34s" [string range $cluster 6 end] [[lindex $entry 1] getName] inv_1 "constant 1"]
}
report_line "  placed_um is the distance (x plus y) from the cell centre to the centroid that placed it, and"
report_line "  far_pin_um the largest from one of its pins to a tap's driver or to another pin of a new net."
report_line ""
report_line "Clock leaves and reset branches of the new registers"
report_line [format "  %-26s %-8s %-44s %-34s %6s %6s %8s %10s" register pin net root before after dist_um candidates]
dict for {gate choice} $tree_choice {
    dict for {pin entry} $choice {
        lassign $entry net root spacing candidates before
        report_line [format "  %-26s %-8s %-44s %-34s %6d %6d %8.1f %10d" [dict get $new_flops $gate point] $pin \
            [plain [$net getName]] [plain [$root getName]] $before [llength [sinks $net]] [microns $spacing] $candidates]
    }
}
report_line "  before and after count the net's load pins, candidates the nets of that root below $fanout loads."
report_line ""
report_line "Tie connections cut"
foreach entry $tie_cuts {
    report_line [format "  %-40s from %s" {*}$entry]
}
report_line ""
report_line "Released pins cut and joined to the patch"
foreach entry $design_cuts {
    report_line [format "  %-40s from %-28s to %s" {*}[lrange $entry 0 2]]
}
report_line ""
report_line "Rewired nets above the fanout limit of $fanout pins: [expr {[llength $crowded] ? [join $crowded ", "] : "none"}]"
report_line ""

if {!$route} {
    set instance_changes 0
    dict for {name entry} [instance_table] {
        if {![dict exists $frozen_instances $name] || [dict get $frozen_instances $name] ne $entry} {
            incr instance_changes
        }
    }
    report_line "Instance freeze: $instance_changes changes (connections only, not routed)"
    set handle [open $build/reports/eco_report.txt w]
    puts $handle [join $report_lines \n]
    close $handle
    puts [join $report_lines \n]
    write_db $build/eco_connected.odb
    exit 0
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# Touched nets lose their wires and are routed again on the usage of the
# release. The incremental pass may end congested, as in the flow's own ECO,
# and the detailed router then resolves the few nets on the tracks left.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

set route_args [list \
    -output_drc $build/reports/eco_drc.rpt \
    -output_maze $build/logs/eco_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1]
set_thread_count $::env(ROUTE_THREADS)
detailed_route {*}$route_args

# Antennas are repaired by the router's jumpers alone, since the stage adds
# no diode.
set antenna_repair "not needed"
for {set round 1} {$round <= 2} {incr round} {
    if {[check_antennas -report_file $build/reports/eco_antennas_$round.txt] == 0} break
    if {[catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -jumper_only -allow_congestion} message]} {
        set antenna_repair "jumper repair stopped: $message"
        break
    }
    set antenna_repair "jumpers in $round rounds"
    detailed_route {*}$route_args
}
set antenna_violations [check_antennas -report_file $build/reports/eco_antennas.txt]

# A net that the jumpers leave in violation takes the free spare diode
# nearest to its first violating pin and is routed again.
proc antenna_offenders {path} {
    set offenders [dict create]
    set handle [open $path r]
    set net ""
    set pin ""
    while {[gets $handle text] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $text -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $text -> pin]} {
        } elseif {[string match "*VIOLATED*" $text] && $net ne "" && $pin ne "" && ![dict exists $offenders $net]} {
            dict set offenders $net $pin
        }
    }
    close $handle
    return $offenders
}

set diode_uses {}
if {$antenna_violations > 0} {
    set offenders [antenna_offenders $build/reports/eco_antennas.txt]
    global_route -start_incremental
    dict for {net_name pin} $offenders {
        set net [$block findNet $net_name]
        set slash [string last / $pin]
        set gate [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$net eq "NULL" || $gate eq "NULL"} {
            fail "antenna report names $net_name at $pin, which is not in the layout"
        }
        set gate_pin [$gate findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [take_spare sg13g2_antennanp [pin_point $gate_pin] "the antenna of [plain $net_name]"] diode spacing
        set diode_pin [$diode findITerm A]
        set old [connect_pin $diode_pin $net]
        lappend tie_cuts [list [pin_name $diode_pin] [$old getName]]
        lappend diode_uses [list $diode [plain $net_name] [plain $pin] $spacing [$old getName]]
        foreach changed [list $net $old] {
            dict set touched [$changed getName] $changed
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
    }
    restore_locks
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion_diodes.rpt
    detailed_route {*}$route_args
    set antenna_violations [check_antennas -report_file $build/reports/eco_antennas.txt]
}
set_thread_count $::env(NUM_THREADS)
set routed [design_is_routed]

# ----------------------------------------------------------------------------
# Instance freeze
# ----------------------------------------------------------------------------

set freeze_failures {}
set instances_now [instance_table]
dict for {name entry} $frozen_instances {
    if {![dict exists $instances_now $name]} {
        lappend freeze_failures "$name removed"
    } elseif {[dict get $instances_now $name] ne $entry} {
        lappend freeze_failures "$name changed from {$entry} to {[dict get $instances_now $name]}"
    }
}
dict for {name entry} $instances_now {
    if {![dict exists $frozen_instances $name]} {
        lappend freeze_failures "$name added ([lindex $entry 0])"
    }
}

# Nets whose wires changed without being touched here
set wires_now [wire_signatures]
set also_rerouted {}
dict for {name signature} $wires_now {
    if {[dict exists $touched $name] || [dict exists $new_nets $name]} continue
    if {![dict exists $frozen_wires $name] || [dict get $frozen_wires $name] ne $signature} {
        lappend also_rerouted $name
    }
}

report_line "Nets rewired and routed again"
report_line [format "  %-44s %5s %10s %5s  %s" net pins length_um vias "length by layer (um)"]
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    lassign [routed_length $net] total by_layer vias
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    report_line [format "  %-44s %5d %10.1f %5d  %s" [plain $name] $pins $total $vias [join $by_layer ", "]]
}
report_line ""
report_line "Other nets whose wires the router changed: [llength $also_rerouted]"
foreach name [lrange [lsort $also_rerouted] 0 19] {
    lassign [routed_length [$block findNet $name]] total by_layer vias
    report_line [format "  %-44s %10.1f %5d  %s" [plain $name] $total $vias [join $by_layer ", "]]
}
if {[llength $also_rerouted] > 20} {
    report_line "  ([expr {[llength $also_rerouted] - 20}] more)"
}
report_line ""
set drc_count 0
if {[file exists $build/reports/eco_drc.rpt]} {
    set handle [open $build/reports/eco_drc.rpt r]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
report_line "Routing: [expr {$routed ? "every net routed" : "UNROUTED NETS"}], $drc_count violations left by the detailed router, $antenna_violations antenna violations (repair: $antenna_repair)"
foreach entry $diode_uses {
    lassign $entry diode net pin spacing tie
    report_line [format "  spare diode %s cut from %s and joined to %s, %.1f um from its violating pin %s" \
        [$diode getName] $tie $net [microns $spacing] $pin]
}
if {[llength $freeze_failures] == 0} {
    report_line "Instance freeze: PASS, [dict size $instances_now] instances with the masters, locations, orientations and status of the release"
} else {
    report_line "Instance freeze: FAIL, [llength $freeze_failures] differences"
    foreach entry [lrange $freeze_failures 0 19] {
        report_line "  $entry"
    }
}
report_line ""

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Written as final.tcl writes them, ahead of extraction, which drops the
# router's patches
rename_nets_apart
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_corner_parasitics $build/final.spef

proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                 [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                 [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                 [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# The release's own figures, from its final stage report
set released [dict create]
if {[file readable $::env(ECO_BASE)/reports/final_timing.txt]} {
    set handle [open $::env(ECO_BASE)/reports/final_timing.txt r]
    foreach text [split [read $handle] \n] {
        if {[regexp {^func\s+(\w+)\s+setup\s+(\S+)\s+tns\s+(\S+)\s+hold\s+(\S+)\s+tns\s+(\S+)} $text -> corner ws wt hs ht]} {
            dict set released $corner [list $ws $wt $hs $ht]
        }
    }
    close $handle
}

set handle [open $build/reports/final_timing.txt w]
report_line "Timing, functional mode, extracted (ns)"
report_line [format "  %-6s %-22s %10s %10s %10s %10s" corner layout setup_wns setup_tns hold_wns hold_tns]
foreach corner {slow typ fast} {
    lassign [corner_slack $corner] ws wt hs ht
    puts $handle [format "func %-5s setup %.3f tns %.3f hold %.3f tns %.3f" $corner $ws $wt $hs $ht]
    if {[dict exists $released $corner]} {
        report_line [format "  %-6s %-22s %10.3f %10.3f %10.3f %10.3f" $corner release {*}[dict get $released $corner]]
    } else {
        report_line [format "  %-6s %-22s %10s %10s %10s %10s" $corner release - - - -]
    }
    report_line [format "  %-6s %-22s %10.3f %10.3f %10.3f %10.3f" $corner ECO $ws $wt $hs $ht]
}
close $handle
if {[dict size $released] == 0} {
    report_line "  The release's figures were not read ($::env(ECO_BASE)/reports/final_timing.txt)."
}
report_line ""

# Worst paths through the patch: the outputs of the spares in use
set patch_pins {}
dict for {name entry} $mapped {
    lappend patch_pins {*}[get_pins -of_objects [get_cells [[lindex $entry 0] getName]] -filter "direction == output"]
}
dict for {name entry} $one_nets {
    lappend patch_pins {*}[get_pins -of_objects [get_cells [[lindex $entry 1] getName]] -filter "direction == output"]
}
set patch_ends {}
foreach point [dict get $patch points] {
    switch -- [dict get $point kind] {
        register {
            lappend patch_ends {*}[get_pins "[[find_instance [dict get $point instance]] getName]/D"]
        }
        output {
            lappend patch_ends {*}[get_ports [dict get $point point]]
        }
    }
}
report_line "Worst paths through the patch logic and into the cut pins (ns)"
report_line [format "  %-6s %-6s %8s  %-40s %s" corner check slack startpoint endpoint]
foreach corner {slow typ fast} {
    foreach check {max min} {
        foreach {label option objects} [list through -through $patch_pins into -to $patch_ends] {
            set ends [find_timing_paths -path_delay $check -scenes $corner $option $objects -group_path_count 1]
            foreach path_end $ends {
                report_line [format "  %-6s %-6s %8.3f  %-40s %s (%s)" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
                    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]] $label]
            }
        }
    }
}
report_checks -path_delay max -scenes slow -through $patch_pins -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_setup_paths.txt
report_checks -path_delay min -scenes fast -through $patch_pins -group_path_count 5 -format full_clock_expanded \
    > $build/reports/eco_hold_paths.txt
report_line "  Full paths: reports/eco_setup_paths.txt (slow) and reports/eco_hold_paths.txt (fast)."
report_line ""

set handle [open $build/reports/eco_report.txt w]
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]

if {[llength $freeze_failures] > 0} {
    fail "[llength $freeze_failures] instances differ from the release"
}
if {!$routed} {
    fail "some nets are not routed"
}
puts "PASS: metal eco: [dict size $mapped] spares used, [dict size $touched] nets routed again"
