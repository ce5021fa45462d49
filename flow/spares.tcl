# ============================================================================
# spares.tcl
# Spare-cell clusters in the sites left free after closure
# ============================================================================

# Sourced by eco.tcl after hold repair, with block set. Placed ahead of the
# logic (run r034), the clusters moved the tree builder's clock gates and
# spread the register clock over 0.89 ns at the slow corner against 0.68 ns
# without them. Placed after the tree (run r035), they took free sites that
# the repairs of global routing had used, and the hold repair then needed
# 297 buffers against 35, whose routing stopped on an SRAM pin without an
# access point. They therefore go into the sites that closure left free.

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Master, count and the tie-low group of each cell's inputs. The kit's
# fanout limit of 8 holds for the tie cells too, so the inputs are spread
# over seven tie-low cells, each serving whole cells. Both flop resets share
# the tie-high cell.
set spare_kinds {
    sg13g2_sdfrbpq_1      2  0
    sg13g2_mux2_1         2  1
    sg13g2_buf_8          1  1
    sg13g2_dlygate4sd3_1  1  1
    sg13g2_xnor2_1        2  2
    sg13g2_xor2_1         1  2
    sg13g2_inv_1          2  2
    sg13g2_a21oi_1        2  3
    sg13g2_nor2_1         1  3
    sg13g2_o21ai_1        2  4
    sg13g2_nor2_1         1  4
    sg13g2_a22oi_1        1  5
    sg13g2_nand3_1        1  5
    sg13g2_antennanp      1  5
    sg13g2_nand2_1        3  6
}
set spare_tie_groups 7

# Three rows, lowest first, each filled west to east with one free site
# between cells for pin access. A master named twice in a row takes its
# next instance each time.
set spare_rows {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_tiehi sg13g2_tielo sg13g2_tielo}
    {sg13g2_buf_8 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_tielo sg13g2_dlygate4sd3_1 sg13g2_xnor2_1
     sg13g2_xnor2_1 sg13g2_xor2_1 sg13g2_tielo sg13g2_antennanp}
    {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_tielo sg13g2_nor2_1
     sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a21oi_1 sg13g2_tielo sg13g2_o21ai_1 sg13g2_o21ai_1
     sg13g2_nand3_1 sg13g2_a22oi_1 sg13g2_tielo}
}

set planned [expr {$spare_tie_groups + 1}]
foreach {master count group} $spare_kinds {
    incr planned $count
}
if {[llength [concat {*}$spare_rows]] != $planned} {
    error "spares: the rows hold [llength [concat {*}$spare_rows]] cells of the $planned in a cluster"
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Centres in um. The south band and the central column carry the data path
# and get the densest grid; the channel clusters stand between the two pin
# bands of each channel, where placement leaves the rows empty. Every point
# of the south band's logic, the central column and the channel bands lies
# within 190 um (x plus y) of a centre.
set spare_sites {}
foreach y {80 420} {
    for {set x 360} {$x <= 2120} {incr x 220} {
        lappend spare_sites south $x $y
    }
}
for {set x 470} {$x <= 2010} {incr x 220} {
    lappend spare_sites south $x 250
}
foreach y {590 770 950 1130 1310 1490} {
    foreach x {900 1093 1286} {
        lappend spare_sites spine $x $y
    }
}
foreach y {759.06 1292.04} {
    foreach x {140.8 402.3 663.8 1521.8 1783.3 2044.8} {
        lappend spare_sites channel $x $y
    }
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set site_width [expr {round(0.48 * $dbu)}]
set core       [$block getCoreArea]
set row_orient [dict create]
set row_height 0
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    set row_height [[$row getSite] getHeight]
}

set spare_count 0
set spare_area  0.0
set spare_boxes {}
set spare_nets  {}
set cluster 0
foreach {region centre_x centre_y} $spare_sites {
    set prefix [format "spare_c%02d" $cluster]

    # Ties
    set low_nets {}
    set cells [dict create]
    for {set group 0} {$group < $spare_tie_groups} {incr group} {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tielo$group"]
        set net [odb::dbNet_create $block "${prefix}_low$group"]
        [$tie findITerm L_LO] connect $net
        lappend low_nets $net
        dict lappend cells sg13g2_tielo $tie
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${prefix}_tiehi"]
    set high_net [odb::dbNet_create $block "${prefix}_high"]
    [$tie findITerm L_HI] connect $high_net
    dict lappend cells sg13g2_tiehi $tie

    # Spare cells, every input tied
    set serial [dict create]
    foreach {master count group} $spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set kind [string map {sg13g2_ ""} $master]
            dict incr serial $kind
            set name "${prefix}_${kind}_[expr {[dict get $serial $kind] - 1}]"
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    $iterm connect $high_net
                } else {
                    $iterm connect [lindex $low_nets $group]
                }
            }
            dict lappend cells $master $inst
        }
    }

    # Two rows around the centre, snapped to sites and rows
    set box_x0 [[$block getDieArea] xMax]
    set box_x1 0
    set row [expr {int(floor(($centre_y * $dbu - [$core yMin]) / $row_height))}]
    set taken [dict create]
    foreach members $spare_rows {
        set insts {}
        foreach master $members {
            lappend insts [lindex [dict get $cells $master] [dict get [dict incr taken $master] $master]-1]
        }
        set width [expr {([llength $insts] - 1) * $site_width}]
        foreach inst $insts {
            set width [expr {$width + [[$inst getMaster] getWidth]}]
        }
        set x [expr {round($centre_x * $dbu) - $width / 2}]
        set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
        set y [expr {[$core yMin] + $row * $row_height}]
        if {![dict exists $row_orient $y]} {
            error "spares: no row at y [expr {double($y) / $dbu}] for $prefix"
        }
        set box_x0 [expr {min($box_x0, $x)}]
        foreach inst $insts {
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set master [$inst getMaster]
            set x [expr {$x + [$master getWidth] + $site_width}]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            incr spare_count
        }
        set box_x1 [expr {max($box_x1, $x - $site_width)}]
        incr row
    }
    set box_y0 [expr {[$core yMin] + ($row - [llength $spare_rows]) * $row_height}]
    lappend spare_boxes [list $box_x0 $box_y0 $box_x1 [expr {[$core yMin] + $row * $row_height}]]
    lappend spare_nets {*}$low_nets $high_net
    incr cluster
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The channel keep-outs are opened under the channel clusters, since the
# legalizer refuses a blocked site.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set gaps {}
    foreach target $spare_boxes {
        lassign $target bx0 by0 bx1 by1
        if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
            lappend gaps [list [expr {max($bx0, $x0)}] [expr {max($by0, $y0)}] [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}]]
        }
    }
    if {[llength $gaps] == 0} continue
    odb::dbBlockage_destroy $blockage
    set gaps [lsort -integer -index 0 $gaps]
    set band_y0 [tcl::mathfunc::min {*}[lmap gap $gaps {lindex $gap 1}]]
    set band_y1 [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 3}]]
    if {$band_y0 > $y0} {
        odb::dbBlockage_create $block $x0 $y0 $x1 $band_y0
    }
    if {$band_y1 < $y1} {
        odb::dbBlockage_create $block $x0 $band_y1 $x1 $y1
    }
    set left $x0
    foreach gap $gaps {
        if {[lindex $gap 0] > $left} {
            odb::dbBlockage_create $block $left $band_y0 [lindex $gap 0] $band_y1
        }
        set left [lindex $gap 2]
    }
    if {$left < $x1} {
        odb::dbBlockage_create $block $left $band_y0 $x1 $band_y1
    }
}

# Every cell of the tree's database is locked, so that only the spares move,
# each to the nearest free sites of its grid place.
set targets [dict create]
set locked {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set targets [$inst getName] [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set displacement 0
foreach inst [$block getInsts] {
    if {![dict exists $targets [$inst getName]]} continue
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set displacement [expr {max($displacement, abs($new_x - $x) + abs($new_y - $y))}]
    $inst setPlacementStatus FIRM
}
puts [format "spares: legalized within %.1f um of their grid places" [expr {double($displacement) / $dbu}]]

# Supplies first, since global_connect skips an instance kept from changes
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d clusters, %d cells, %.0f um2" $cluster $spare_count $spare_area]
