# ============================================================================
# pins.tcl
# Pin order and edges of the block
# ============================================================================

# Sourced by floorplan.tcl after the outline and macros are placed.

set die       [$block getDieArea]
set die_x1    [expr {double([$die xMax]) / $dbu}]
set die_y1    [expr {double([$die yMax]) / $dbu}]
set pin_size  {0.20 1.00}

# Bits of a bus, bit 0 first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins west to east from x, on the Metal2 tracks, at the south or north edge
proc place_row {names edge x pitch} {
    global die_y1 pin_size
    set y [expr {$edge eq "south" ? 0.5 : $die_y1 - 0.5}]
    foreach name $names {
        if {[get_ports -quiet $name] eq ""} {
            error "pins: no port $name"
        }
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size $pin_size \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

set raw_stream [concat in_valid in_ready in_sof in_eol in_eof in_cfg in_error \
    [bus_bits in_pixel0 12] [bus_bits in_pixel1 12]]

set control [concat clk rst_n test_mode scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]

# Pixel 0 then pixel 1, each red, green and blue, bit 0 first
set rgb_stream [list out_valid out_ready out_sof out_eol out_eof]
foreach pixel {0 1} {
    foreach color {red green blue} {
        set rgb_stream [concat $rgb_stream [bus_bits out_$color$pixel 12]]
    }
}

set south_pitch 4.80
set group_gap   48.0
set middle      [expr {0.48 * round($die_x1 / 2 / 0.48)}]
set control_x   [expr {$middle - $south_pitch * round([llength $control] / 2.0)}]
set raw_x       [expr {$control_x - $group_gap - $south_pitch * [llength $raw_stream]}]
set rgb_x       [expr {$control_x + $south_pitch * [llength $control] + $group_gap}]

place_row $raw_stream south $raw_x $south_pitch
place_row $control south $control_x $south_pitch
place_row $rgb_stream south $rgb_x $south_pitch

# ----------------------------------------------------------------------------
# North edge, over the spine
# ----------------------------------------------------------------------------

set bist [concat bist_en [bus_bits bist_men 8] bist_wen bist_ren [bus_bits bist_sel 3] \
    [bus_bits bist_addr 9] [bus_bits bist_wdata 64] [bus_bits bist_bm 64] [bus_bits bist_rdata 64]]

set north_pitch 2.40
set bist_x [expr {$middle - 0.48 * round($north_pitch * [llength $bist] / 2 / 0.48)}]
place_row $bist north $bist_x $north_pitch

# Every port must have been placed by name above
foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "PLACED" && [$bpin getPlacementStatus] ne "FIRM"} {
            error "pins: [get_full_name $port] has no place"
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [get_full_name $port] has no place"
    }
}
