# ============================================================================
# utilization.tcl
# Core utilization and the share of gated flops
# ============================================================================

# openroad -exit scripts/utilization.tcl
#   FINAL_DB  final database
#   FAULT     ungated: move a fifth of the gated flops onto the root clock

set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/clew_dms/final.odb"}]
set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

set gate_cell    sg13g2_slgcp_1
set gated_target 90.0

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

if {![file exists $database]} {
    give_up "missing database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Fill and decap cells are left out, as they only fill the rows. The spares
# count in the utilization and are listed apart.
set cell_area   0.0
set macro_area  0.0
set cells       0
set spare_area  0.0
set spare_cells 0
set flops       {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^sg13g2_(fill|decap)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set spare [string match spare_* [$inst getName]]
    if {$spare} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
    }
    if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
        if {$spare} {
            lappend spare_flops $inst
        } else {
            lappend flops $inst
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $cells == 0} {
    give_up "no core or no cells in $database"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-26s %12d" cells $cells]
puts [format "%-26s %12d" "  design cells" [expr {$cells - $spare_cells}]]
puts [format "%-26s %12d" "  spare cells" $spare_cells]
puts [format "%-26s %12.0f" cell_area_um2 $cell_area]
puts [format "%-26s %12.0f" "  design cells" [expr {$cell_area - $spare_area}]]
puts [format "%-26s %12.0f" "  spare cells" $spare_area]
puts [format "%-26s %12.0f" macro_area_um2 $macro_area]
puts [format "%-26s %12.0f" core_area_um2 $core_area]
puts [format "%-26s %12.1f" utilization_pct $utilization]

# ----------------------------------------------------------------------------
# Gated flops
# ----------------------------------------------------------------------------

# Walks from a clock pin back through buffers and inverters. Returns the cell
# that drives the clock first: a gate, a port or other logic.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "none"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] ? "port" : "none"}]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return $master
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "none"
}

set root [[$block findBTerm clk] getNet]
set moved 0
if {$fault eq "ungated"} {
    foreach inst $flops {
        if {[incr count] % 5 == 0} {
            set clock [$inst findITerm CLK]
            if {[clock_source $clock] eq $gate_cell} {
                $clock disconnect
                $clock connect $root
                incr moved
            }
        }
    }
    puts "fault: $moved gated flops moved onto the root clock"
} elseif {$fault ne ""} {
    give_up "unknown fault $fault"
}

set sources [dict create]
foreach inst $flops {
    set clock [$inst findITerm [expr {[string match sg13g2_dl* [[$inst getMaster] getName]] ? "GATE" : "CLK"}]]
    dict incr sources [clock_source $clock]
}
set spare_sources [dict create]
foreach inst $spare_flops {
    dict incr spare_sources [clock_source [$inst findITerm CLK]]
}

# The spare flops count as flops that no gate clocks
set gated [expr {[dict exists $sources $gate_cell] ? [dict get $sources $gate_cell] : 0}]
set all_flops [expr {[llength $flops] + [llength $spare_flops]}]
set share [expr {$all_flops ? 100.0 * $gated / $all_flops : 0.0}]
set design_share [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}]
puts [format "%-26s %12d" flops $all_flops]
puts [format "%-26s %12d" "  design flops" [llength $flops]]
dict for {source count} $sources {
    puts [format "%-26s %12d" "    from $source" $count]
}
puts [format "%-26s %12d" "  spare flops" [llength $spare_flops]]
dict for {source count} $spare_sources {
    puts [format "%-26s %12d" "    from $source" $count]
}
puts [format "%-26s %12.1f" gated_flops_pct $share]
puts [format "%-26s %12.1f" "  without the spares" $design_share]

set failures 0
if {[llength $flops] == 0} {
    puts "FAIL: no flops in $database"
    incr failures
}
foreach source [dict keys $sources] {
    if {$source ni [list $gate_cell port]} {
        puts "FAIL: [dict get $sources $source] flops are clocked from $source"
        incr failures
    }
}
dict for {source count} $spare_sources {
    if {$source ne "sg13g2_tielo"} {
        puts "FAIL: $count spare flops are clocked from $source, not tied low"
        incr failures
    }
}
if {$share < $gated_target} {
    puts [format "FAIL: %.1f%% of flops behind %s with the spare flops, target at least %.0f%%" $share $gate_cell $gated_target]
    incr failures
}
if {$failures} {
    give_up "utilization and gating check failed on $database"
}
puts [format "PASS: utilization %.1f%%, %.1f%% of %d flops behind clock gates with %d spare flops counted as ungated, %.1f%% without them (%s)" \
    $utilization $share $all_flops [llength $spare_flops] $design_share $database]
