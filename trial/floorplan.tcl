# ============================================================================
# floorplan.tcl
# Trial die, block placement and chip power grid
# ============================================================================

source trial/views.tcl

read_physical_views
read_timing_views
read_verilog $trial_dir/clew_dms_trial.v
link_design clew_dms_trial
read_sdc trial/clew_dms_trial.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set macro [$block findInst u_block]
if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    give_up "u_block is not a hard macro of the LEF view"
}

# ----------------------------------------------------------------------------
# Die and block
# ----------------------------------------------------------------------------

# About 300 um of chip on every side of the block. The block's origin sits on
# the site and row grid, so that the rows cut around it stay whole.
set block_width  [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set block_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]
set core_margin_x 15.36
set core_margin_y 15.12
set block_x 300.00
set block_y [expr {$core_margin_y + 3.78 * round((300.0 - $core_margin_y) / 3.78)}]
set die_width  [expr {$block_x + $block_width + 300.0}]
set die_height [expr {$block_y + $block_height + 300.0}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/make_tracks.tcl

place_inst -name u_block -location [list $block_x $block_y] -orient R0 -status FIRM
cut_rows -halo_width_x 10 -halo_width_y 10

# ----------------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------------

# Each chain's ports face its own edge of the block. The clock enters below
# the block's clk pin.
proc place_ports {ports x y} {
    foreach port $ports {
        place_pin -pin_name $port -layer Metal2 -location [list $x $y] -pin_size {0.30 1.00}
        set x [expr {$x + 4.8}]
    }
}
place_ports {south_chain_in rst_n clk south_chain_out} [expr {$block_x + 990.0}] 0.5
place_ports {north_chain_in north_chain_out} [expr {$block_x + 1080.0}] [expr {$die_height - 0.5}]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Chip grid: Metal1 rails and TopMetal1 straps outside the block, TopMetal2
# straps east to west over the whole die
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid chip -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid chip -layer TopMetal2 -width 5.00 -pitch 75.60 -offset 13.60
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Block: its TopMetal1 straps joined to the chip's TopMetal2 and nothing else
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE -halo {10 10 10 10}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Block supply connection
# ----------------------------------------------------------------------------

# Every supply pin of the block must be on its net, and each of its straps
# must carry a TopVia2 at every crossing with a chip TopMetal2 strap of that
# net. Below TopMetal2 the chip must leave the outline empty.
proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

set origin [$macro getLocation]
if {[$macro getOrient] ne "R0"} {
    give_up "u_block is not in N"
}
lassign $origin origin_x origin_y
set outline [list $origin_x $origin_y \
    [expr {$origin_x + [[$macro getMaster] getWidth]}] [expr {$origin_y + [[$macro getMaster] getHeight]}]]
lassign $outline outline_x0 outline_y0 outline_x1 outline_y1

set results {}
set supply_failures 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set chip_straps {}
    set vias {}
    set intruders 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                lassign [box_of $shape] x0 y0 x1 y1
                set inside [expr {$x1 > $outline_x0 && $x0 < $outline_x1 && $y1 > $outline_y0 && $y0 < $outline_y1}]
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    set bottom [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$shape getTechVia] getBottomLayer] getName]}]
                    if {$bottom eq "TopMetal1"} {
                        lappend vias [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                    } elseif {$inside} {
                        incr intruders
                    }
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                if {$layer eq "TopMetal2"} {
                    lappend chip_straps [list $x0 $y0 $x1 $y1]
                } elseif {$inside} {
                    incr intruders
                }
            }
        }
    }

    # Straps of the block's pins on this net
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set on_net [expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name}]
        if {!$on_net} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "TopMetal1"} continue
                lappend straps [list [$iterm getMTerm] \
                    [expr {$origin_x + [$geometry xMin]}] [expr {$origin_y + [$geometry yMin]}] \
                    [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]]
            }
        }
    }

    set joined 0
    set via_count 0
    set crossing_count 0
    foreach strap $straps {
        lassign $strap - x0 y0 x1 y1
        set crossings 0
        foreach chip_strap $chip_straps {
            lassign $chip_strap cx0 cy0 cx1 cy1
            if {$cx0 <= $x0 && $cx1 >= $x1 && $cy0 >= $y0 && $cy1 <= $y1} {
                incr crossings
            }
        }
        set landed 0
        foreach via $vias {
            lassign $via vx vy
            if {$vx > $x0 && $vx < $x1 && $vy > $y0 && $vy < $y1} {
                incr landed
            }
        }
        incr crossing_count $crossings
        incr via_count $landed
        if {$crossings > 0 && $landed == $crossings} {
            incr joined
        }
    }
    set strap_count [llength $straps]
    lappend results "supply_straps_$net_name $strap_count"
    lappend results "supply_straps_joined_$net_name $joined"
    lappend results "supply_crossings_$net_name $crossing_count"
    lappend results "supply_vias_$net_name $via_count"
    lappend results "supply_chip_shapes_in_block_$net_name $intruders"
    puts [format "supply %s: %d block straps, %d joined at every crossing, %d TopVia2 at %d crossings, %d chip shapes below TopMetal2 in the outline" \
        $net_name $strap_count $joined $via_count $crossing_count $intruders]
}

# Supply pins of the block left off VDD and VSS
set stray_pins {}
foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS}} {
        lappend stray_pins [$mterm getName]
    }
}
lappend results "supply_pins_off_grid [llength $stray_pins]"
if {[llength $stray_pins]} {
    puts "supply pins of the block on no chip supply: [join $stray_pins {, }]"
}

# Connectivity of each net with the placed block alone
foreach net_name {VDD VSS} {
    set error_file $trial_dir/reports/power_grid_floorplan_$net_name.rpt
    file delete $error_file
    set status [catch {check_power_grid -net $net_name -floorplanning -error_file $error_file} message]
    puts "check_power_grid $net_name at floorplan: status $status $message"
    lappend results "power_grid_floorplan_$net_name [expr {$status == 0 ? "connected" : "unconnected"}]"
}

set handle [open $trial_dir/reports/results_floorplan.txt w]
puts $handle [join $results "\n"]
close $handle
puts [join $results "\n"]

write_db $trial_dir/1_floorplan.odb
