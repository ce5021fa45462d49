# ============================================================================
# channels.tcl
# Repeaters at the channel mouths of the SRAM columns
# ============================================================================

# The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so a net
# cannot cross an SRAM northward. The global router searches only around a
# net's bounding box, and a net whose pins sit in two parts of one column
# (the south band, the lower or the upper channel) has no detour through
# the spine inside that box. It then crosses the SRAMs as overflow. Each such
# part gets a buffer at its mouth in the spine that drives its pins, so every
# net either stays within one part or runs through the spine.

# The buffers stand well inside the spine. At 25 um the nets that run from
# one part of a column to another had only that strip of spine within their
# bounding boxes, and the global router took them over the SRAMs instead.
set mouth_offset 80.0

# Column x-spans, the y bounds of their parts and the mouth of each part, in dbu
proc channel_geometry {} {
    global block dbu mouth_offset
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set columns {west {} east {}}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set side [expr {[$box xMin] < $middle ? "west" : "east"}]
        dict lappend columns $side [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
    set geometry {}
    dict for {side macros} $columns {
        set macros [lsort -integer -index 0 $macros]
        if {[llength $macros] != 4} {
            error "channels: the $side column holds [llength $macros] SRAMs, expected 4"
        }
        lassign [lindex $macros 0] y00 y01 x0 x1
        lassign [lindex $macros 1] y10 y11
        lassign [lindex $macros 2] y20 y21
        lassign [lindex $macros 3] y30 y31
        set offset [expr {round($mouth_offset * $dbu)}]
        set mouth_x [expr {$side eq "west" ? $x1 + $offset : $x0 - $offset}]
        dict set geometry $side span [list $x0 $x1]
        dict set geometry $side bounds [list [expr {($y00 + $y01) / 2}] [expr {($y11 + $y20) / 2}]]
        dict set geometry $side mouths [list \
            [list $mouth_x [expr {$y00 - 2 * $offset}]] \
            [list $mouth_x [expr {($y01 + $y10) / 2}]] \
            [list $mouth_x [expr {($y21 + $y30) / 2}]]]
    }
    return $geometry
}

# Column and part of a point, or "spine"
proc channel_part {geometry x y} {
    dict for {side data} $geometry {
        lassign [dict get $data span] x0 x1
        if {$x < $x0 || $x > $x1} continue
        lassign [dict get $data bounds] lower upper
        set part [expr {$y < $lower ? 0 : ($y < $upper ? 1 : 2)}]
        return [list $side $part]
    }
    return spine
}

proc box_middle {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock pins of registers, gates and SRAMs mark a clock net
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {A_CLK A_BIST_CLK GCLK}} {
            return 1
        }
    }
    return 0
}

# Buffer every column part of a net, other than its driver's, from its
# mouth. kind is data, or clock or tree for clock nets before and after the
# tree is built. Returns the number of buffers added.
proc buffer_channel_crossings {kind} {
    global block dbu db
    set clock [expr {$kind ne "data"}]
    set geometry [channel_geometry]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[clock_net $net] != $clock} continue

        set driver_part ""
        set parts [dict create]
        foreach iterm [$net getITerms] {
            set part [channel_part $geometry {*}[box_middle [$iterm getBBox]]]
            if {[$iterm isOutputSignal]} {
                set driver_part $part
            } else {
                dict lappend parts $part $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            set part [channel_part $geometry {*}[box_middle [[lindex [$bterm getBPins] 0] getBBox]]]
            if {[$bterm getIoType] eq "INPUT"} {
                set driver_part $part
            }
        }

        # Only nets that reach two parts of one column are split
        set columns [dict create]
        foreach part [concat [dict keys $parts] [list $driver_part]] {
            if {$part ne "spine" && $part ne ""} {
                dict set columns [lindex $part 0] [lindex $part 1] 1
            }
        }
        set trapped 0
        dict for {side touched} $columns {
            if {[dict size $touched] > 1} {
                set trapped 1
            }
        }
        if {!$trapped} continue

        set master [$db findMaster [expr {$clock ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
        dict for {part iterms} $parts {
            if {$part eq "spine" || $part eq $driver_part} continue
            lassign $part side index
            if {[dict size [dict get $columns $side]] < 2} continue
            lassign [lindex [dict get $geometry $side mouths] $index] x y
            set serial $added
            while {[$block findInst "channel_${kind}_${side}_${index}_$serial"] ne "NULL"} {
                incr serial
            }
            set name "channel_${kind}_${side}_${index}_$serial"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block $name]
            if {$clock} {
                $branch setSigType CLOCK
            }
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            incr added
        }
    }
    return $added
}

# Buffers of the trees that feed two parts of one column. Placement builds
# such trees before the nets are split, and each one runs from one channel
# into the other. Returns the buffers from every such net back up to the
# gate or register that drives its tree.
proc channel_crossing_buffers {} {
    global block
    set geometry [channel_geometry]
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[clock_net $net]} continue
        set columns [dict create]
        foreach iterm [$net getITerms] {
            set part [channel_part $geometry {*}[box_middle [$iterm getBBox]]]
            if {$part ne "spine"} {
                dict set columns [lindex $part 0] [lindex $part 1] 1
            }
        }
        set trapped 0
        dict for {side touched} $columns {
            if {[dict size $touched] > 1} {
                set trapped 1
            }
        }
        if {!$trapped} continue

        # Up the tree to its first driver that is no buffer
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} break
            if {[dict exists $found [$driver getName]]} break
            dict set found [$driver getName] 1
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
    return [dict keys $found]
}
