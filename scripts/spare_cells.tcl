# ============================================================================
# spare_cells.tcl
# Spare-cell clusters, their tie-off and reach
# ============================================================================

# openroad -exit scripts/spare_cells.tcl
#   FINAL_DB       final database
#   FINAL_NETLIST  final netlist; empty to leave out the netlist comparison
#   ECO_USED       1 on a layout that an ECO has changed: used spares are
#                  listed and their clusters count as incomplete
#   FAULT          lost_clusters: the clusters of the central column are
#                  taken as used

set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/clew_dms/final.odb"}]
set netlist  [expr {[info exists ::env(FINAL_NETLIST)] ? $::env(FINAL_NETLIST) : "build/clew_dms/final.v"}]
set eco_used [expr {[info exists ::env(ECO_USED)] && $::env(ECO_USED) eq "1"}]
set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

# Contents of one cluster (Clew-DMS demosaic engine, section 11.1)
set cluster_kinds {
    sg13g2_nand2_1        3
    sg13g2_inv_1          2
    sg13g2_o21ai_1        2
    sg13g2_nor2_1         2
    sg13g2_a21oi_1        2
    sg13g2_nand3_1        1
    sg13g2_xnor2_1        2
    sg13g2_xor2_1         1
    sg13g2_a22oi_1        1
    sg13g2_mux2_1         2
    sg13g2_buf_8          1
    sg13g2_dlygate4sd3_1  1
    sg13g2_antennanp      1
    sg13g2_sdfrbpq_1      2
    sg13g2_tielo          7
    sg13g2_tiehi          1
}
set cluster_count  56
set area_target    1.5
set reach_limit    200.0
set tie_fanout     8
set register_cell  sg13g2_sdfrbpq_1

# Centres of the central column lie inside this box (um)
set lost_box {800 500 1400 1600}

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

set cells_per_cluster [tcl::mathop::+ {*}[dict values $cluster_kinds]]

if {![file exists $database]} {
    give_up "missing database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "no block in $database"
}
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Clusters and areas
# ----------------------------------------------------------------------------

# Fill and decap cells are left out of the standard-cell area, and the spares
# are counted in it.
set clusters     [dict create]
set registers    {}
set cell_area    0.0
set spare_area   0.0
set unplaced     0
set kind_total   [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {[regexp {^sg13g2_(fill|decap)} $master_name]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
        incr unplaced
        if {[string match spare_* $name]} {
            fail "spare $name is not placed"
        }
        continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp {^(spare_c\d+)_} $name -> cluster]} {
        dict lappend clusters $cluster $inst
        dict incr kind_total $master_name
        set spare_area [expr {$spare_area + [area_of $master]}]
    } elseif {[string match spare_* $name]} {
        fail "spare $name belongs to no cluster"
    } elseif {$master_name eq $register_cell} {
        lappend registers $inst
    }
}
if {$cell_area <= 0 || [llength $registers] == 0} {
    give_up "no placed cells or no registers in $database"
}
if {[dict size $clusters] == 0} {
    give_up "no spare cluster in $database"
}

puts "spare cells of $database"
puts "expected contents: $cells_per_cluster cells a cluster, from the table of Clew-DMS demosaic engine, section 11.1, not from the flow"
puts ""
puts [format "%-22s %8s %8s %8s" cell expected found clusters_off]
set contents_ok [dict create]
dict for {cluster insts} $clusters {
    dict set contents_ok $cluster 1
}
foreach {kind count} $cluster_kinds {
    set off 0
    dict for {cluster insts} $clusters {
        set found 0
        foreach inst $insts {
            if {[[$inst getMaster] getName] eq $kind} {
                incr found
            }
        }
        if {$found != $count} {
            dict set contents_ok $cluster 0
            if {[incr off] <= 3} {
                fail "$cluster holds $found $kind, expected $count"
            }
        }
    }
    if {$off > 3} {
        fail "$off clusters hold other than $count $kind"
    }
    set total [expr {[dict exists $kind_total $kind] ? [dict get $kind_total $kind] : 0}]
    puts [format "%-22s %8d %8d %8d" $kind [expr {$count * $cluster_count}] $total $off]
}
dict for {kind total} $kind_total {
    if {![dict exists $cluster_kinds $kind]} {
        fail "$total spares are $kind, which no cluster holds"
        dict for {cluster insts} $clusters {
            foreach inst $insts {
                if {[[$inst getMaster] getName] eq $kind} {
                    dict set contents_ok $cluster 0
                }
            }
        }
    }
}
set spare_count [tcl::mathop::+ {*}[dict values $kind_total]]
puts [format "%-22s %8d %8d" total [expr {$cells_per_cluster * $cluster_count}] $spare_count]
puts ""

set full_clusters 0
dict for {cluster ok} $contents_ok {
    incr full_clusters $ok
}
if {[dict size $clusters] != $cluster_count} {
    fail "[dict size $clusters] clusters found, expected $cluster_count"
}
if {$full_clusters == [dict size $clusters] && [dict size $clusters] == $cluster_count} {
    puts "PASS: $cluster_count clusters of $cells_per_cluster cells each, $spare_count spares"
}

set area_share [expr {100.0 * $spare_area / $cell_area}]
puts [format "%-34s %12.0f" "spare area, um2" $spare_area]
puts [format "%-34s %12.0f" "placed standard-cell area, um2" $cell_area]
puts [format "%-34s %12.2f" "spare share, %" $area_share]
if {$unplaced} {
    puts "$unplaced standard cells are not placed and are left out of the area"
}
if {$area_share < $area_target} {
    fail [format "spare area %.2f%% of the placed standard-cell area, target at least %.1f%%" $area_share $area_target]
} else {
    puts [format "PASS: spare area %.0f um2, %.2f%% of %.0f um2 of placed standard cells with the spares" \
        $spare_area $area_share $cell_area]
}
puts ""

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------

set loose 0
set touchable 0
dict for {cluster insts} $clusters {
    foreach inst $insts {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            incr loose
            if {$loose <= 5} {
                fail "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
            }
        }
        if {![$inst isDoNotTouch]} {
            incr touchable
            if {$touchable <= 5} {
                fail "spare [$inst getName] is not do-not-touch"
            }
        }
    }
}

# Tie nets are the nets that a spare tie cell drives
set tie_nets [dict create]
dict for {cluster insts} $clusters {
    foreach inst $insts {
        set master_name [[$inst getMaster] getName]
        if {$master_name ni {sg13g2_tielo sg13g2_tiehi}} continue
        set output [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            if {!$eco_used} {
                fail "tie cell [$inst getName] drives no net"
            }
            continue
        }
        dict set tie_nets [[$output getNet] getName] \
            [list [$output getNet] $cluster [expr {$master_name eq "sg13g2_tielo" ? "low" : "high"}] [$inst getName]]
    }
}
set touchable_nets 0
dict for {name entry} $tie_nets {
    if {![[lindex $entry 0] isDoNotTouch]} {
        incr touchable_nets
        if {$touchable_nets <= 5} {
            fail "tie net $name is not do-not-touch"
        }
    }
}
if {$loose > 5 || $touchable > 5 || $touchable_nets > 5} {
    fail "$loose spares not fixed, $touchable spares and $touchable_nets tie nets not do-not-touch"
}
if {$loose == 0 && $touchable == 0 && $touchable_nets == 0} {
    puts "PASS: every spare fixed and do-not-touch, and its [dict size $tie_nets] tie nets do-not-touch"
}

# ----------------------------------------------------------------------------
# Tie-off
# ----------------------------------------------------------------------------

# Tie nets: loads within the fanout limit, spares of their own cluster only
set tie_faults 0
set widest 0
dict for {name entry} $tie_nets {
    lassign $entry net cluster level driver
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[[$iterm getInst] getName] ne $driver} {
                fail "tie net $name has a second driver [[$iterm getInst] getName]"
                incr tie_faults
            }
            continue
        }
        incr loads
        set load [[$iterm getInst] getName]
        if {![string match spare_* $load]} {
            fail "tie net $name of $cluster reaches the design cell $load"
            incr tie_faults
        } elseif {![string match ${cluster}_* $load]} {
            fail "tie net $name of $cluster reaches $load of another cluster"
            incr tie_faults
        }
    }
    if {[llength [$net getBTerms]]} {
        fail "tie net $name reaches a port"
        incr tie_faults
    }
    if {$loads > $tie_fanout} {
        fail "tie net $name has $loads loads, limit $tie_fanout"
        incr tie_faults
    }
    set widest [expr {max($widest, $loads)}]
}

# Every spare input on a tie net of its cluster (the flop's RESET_B on the
# high one, every other input on a low one) and every output open. On an ECO
# layout a spare that departs from this is used, unless it sits on the tie
# of another cluster or of the wrong level.
set used [dict create]
set spare_flops 0
set flop_faults 0
dict for {cluster insts} $clusters {
    foreach inst $insts {
        set master_name [[$inst getMaster] getName]
        if {$master_name in {sg13g2_tielo sg13g2_tiehi}} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    lappend pins "$pin on [$net getName]"
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend pins "$pin open"
                continue
            }
            set wanted [expr {$pin eq "RESET_B" ? "high" : "low"}]
            if {[dict exists $tie_nets [$net getName]]} {
                lassign [dict get $tie_nets [$net getName]] - tie_cluster level
                if {$tie_cluster ne $cluster || $level ne $wanted} {
                    fail "$name/$pin is on [$net getName], the $level tie of $tie_cluster, not a $wanted tie of $cluster"
                    incr tie_faults
                }
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
                fail "$name/$pin is on [$net getName], tied by the design cell [[$driver getInst] getName]"
                incr tie_faults
                continue
            }
            lappend pins "$pin on [$net getName]"
        }
        if {[llength $pins]} {
            dict lappend used $cluster [list $name $pins]
        }

        # Clock and scan of the spare flop
        if {$master_name ne $register_cell} continue
        if {[llength $pins] && $eco_used} continue
        incr spare_flops
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && ([$clock getSigType] eq "CLOCK" || ![dict exists $tie_nets [$clock getName]])} {
            fail "spare flop $name has its clock on [$clock getName], not on a tie"
            incr flop_faults
        }
        foreach pin {SCD SCE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && ![dict exists $tie_nets [$net getName]]} {
                fail "spare flop $name has $pin on [$net getName], so it is on a scan chain"
                incr flop_faults
            }
        }
    }
}

if {[dict size $used] && !$eco_used} {
    set listed 0
    dict for {cluster entries} $used {
        foreach entry $entries {
            if {[incr listed] <= 10} {
                fail "spare [lindex $entry 0] is not tied off: [join [lindex $entry 1] {, }]"
            }
        }
    }
    fail "$listed spares are connected or have a cut tie, on a layout given as free of ECO changes"
    incr tie_faults
}
if {$tie_faults == 0} {
    puts "PASS: every free spare input tied in its own cluster, outputs open,\
        at most $widest loads on a tie net, no tie net on a design cell"
}
if {$flop_faults == 0} {
    puts "PASS: $spare_flops free spare flops, each with CLK, D, SCD and SCE on tie-low nets and RESET_B on tie-high, on no clock net or scan chain"
}

# Centre of each cluster, that of the bounding box of its cells
set cluster_centre [dict create]
dict for {cluster insts} $clusters {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set cluster_centre $cluster [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

if {$fault eq "lost_clusters"} {
    lassign $lost_box box_x0 box_y0 box_x1 box_y1
    set lost 0
    dict for {cluster centre} $cluster_centre {
        lassign $centre centre_x centre_y
        if {$centre_x >= $box_x0 && $centre_x <= $box_x1 && $centre_y >= $box_y0 && $centre_y <= $box_y1} {
            dict lappend used $cluster [list "every cell" [list "taken as used by the planted fault"]]
            incr lost
        }
    }
    puts "fault: $lost clusters of the central column taken as used"
} elseif {$fault ne ""} {
    give_up "unknown fault $fault"
}

if {[dict size $used]} {
    puts ""
    puts "used spares, by cluster"
    foreach cluster [lsort [dict keys $used]] {
        puts "  $cluster"
        foreach entry [dict get $used $cluster] {
            puts "    [lindex $entry 0]: [join [lindex $entry 1] {, }]"
        }
    }
}
puts ""

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# A cluster is complete with its full contents and no cell used
set centres {}
puts [format "%-10s %5s %6s %9s %9s  %s" cluster cells used centre_x centre_y state]
foreach cluster [lsort [dict keys $cluster_centre]] {
    lassign [dict get $cluster_centre $cluster] centre_x centre_y
    set taken [expr {[dict exists $used $cluster] ? [llength [dict get $used $cluster]] : 0}]
    if {![dict get $contents_ok $cluster]} {
        set state "contents off"
    } elseif {$taken} {
        set state used
    } else {
        set state complete
        lappend centres [list $cluster $centre_x $centre_y]
    }
    puts [format "%-10s %5d %6d %9.1f %9.1f  %s" $cluster [llength [dict get $clusters $cluster]] $taken \
        $centre_x $centre_y $state]
}
puts "[llength $centres] of [dict size $clusters] clusters complete"
if {[llength $centres] == 0} {
    give_up "no complete cluster, so no register has a spare within reach"
}

set reaches {}
set worst {0 "" ""}
foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest Inf
    set nearest_cluster ""
    foreach centre $centres {
        lassign $centre cluster centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    lappend reaches $nearest
    if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest [$inst getName] $nearest_cluster]
    }
}
set reaches [lsort -real $reaches]
set count [llength $reaches]

puts "reach of $count design registers to the nearest complete cluster, x plus y"
puts [format "%-16s %9s" percentile reach_um]
foreach percent {50 90 99 100} {
    set index [expr {min($count - 1, int(ceil($percent / 100.0 * $count)) - 1)}]
    puts [format "%-16s %9.1f" $percent [lindex $reaches $index]]
}
puts [format "%-16s %9s" reach_um registers]
set bin 0
for {set low 0} {$low < $reach_limit || $bin < $count} {incr low 25} {
    set high [expr {$low + 25}]
    set inside 0
    while {$bin < $count && [lindex $reaches $bin] < $high} {
        incr inside
        incr bin
    }
    puts [format "%4d to %-8d %9d" $low $high $inside]
}
lassign $worst distance register cluster
puts [format "worst register %s, %.1f um from %s" $register $distance $cluster]
# After an ECO the reach is reported only, since used clusters no longer count
if {$distance > $reach_limit && $eco_used} {
    puts [format "reach %.1f um from %s to %s is over the limit of %.0f um, reported only on an ECO layout" \
        $distance $register $cluster $reach_limit]
} elseif {$distance > $reach_limit} {
    set over 0
    foreach reach $reaches {
        if {$reach > $reach_limit} {
            incr over
        }
    }
    fail [format "register reach %.1f um from %s to %s, over the limit of %.0f um, with %d of %d registers beyond it" \
        $distance $register $cluster $reach_limit $over $count]
} else {
    puts [format "PASS: reach of every register within %.0f um, worst %.1f um (%s to %s)" \
        $reach_limit $distance $register $cluster]
}
puts ""

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$netlist eq ""} {
    puts "SKIPPED: spares in the netlist, since FINAL_NETLIST is empty"
} elseif {![file exists $netlist]} {
    fail "missing netlist $netlist"
} else {
    set handle [open $netlist r]
    set text [read $handle]
    close $handle
    set written [dict create]
    foreach {- master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(spare_\S+)\s*\(} $text] {
        dict set written $name $master
    }
    set missing 0
    dict for {cluster insts} $clusters {
        foreach inst $insts {
            set name [$inst getName]
            set master_name [[$inst getMaster] getName]
            if {![dict exists $written $name] || [dict get $written $name] ne $master_name} {
                if {[incr missing] <= 5} {
                    fail "spare $name ($master_name) is not in $netlist"
                }
            }
        }
    }
    if {$missing} {
        fail "$missing of $spare_count spares are not in $netlist"
    } elseif {[dict size $written] != $spare_count} {
        fail "$netlist holds [dict size $written] spare instances, the database $spare_count"
    } else {
        puts "PASS: all $spare_count spares in $netlist"
    }
}

if {$failures} {
    give_up "spare-cell check failed on $database"
}
set notes ""
if {$eco_used} {
    set taken 0
    dict for {cluster entries} $used {
        incr taken [llength $entries]
    }
    append notes ", $taken spares used in [dict size $used] clusters"
}
if {$netlist eq ""} {
    append notes ", netlist not compared"
}
puts [format "PASS: %d complete clusters, spares %.2f%% of the cell area, reach at most %.1f um%s (%s)" \
    [llength $centres] $area_share $distance $notes $database]
