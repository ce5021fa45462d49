# ============================================================================
# clock_tree.tcl
# Clock insertion delay and skew at one corner
# ============================================================================

# openroad -exit scripts/clock_tree.tcl
#   CORNER    slow, typ or fast
#   CLOCK_DB  database with a clock tree
#   SPEF_DIR  extracted parasitics, one CORNER.spef each; empty for an estimate
#   FAULT     unclocked: disconnect one register clock pin in the session

set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/clew_dms/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set views {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
set cell_view ""
foreach {name cells sram} $views {
    if {$name eq $corner} {
        set cell_view $cells
        set sram_view $sram
    }
}
if {$cell_view eq ""} {
    give_up "unknown corner $corner"
}
if {![file exists $database]} {
    give_up "missing database $database"
}

read_db $database
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

if {$spef_dir ne ""} {
    set spef $spef_dir/$cell_view.spef
    if {![file exists $spef]} {
        give_up "missing parasitics $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set groups [dict create registers {} A_CLK {} A_BIST_CLK {}]
set tree_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
        foreach pin {A_CLK A_BIST_CLK} {
            dict lappend groups $pin "[$inst getName]/$pin"
        }
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        dict lappend groups registers "[$inst getName]/[expr {[string match sg13g2_dl* $master] ? "GATE" : "CLK"}]"
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            incr tree_cells
        }
    }
}
if {[llength [dict get $groups registers]] == 0 || [llength [dict get $groups A_CLK]] != 8} {
    give_up "found [llength [dict get $groups registers]] registers and [llength [dict get $groups A_CLK]] SRAMs"
}

if {$fault eq "unclocked"} {
    set victim [lindex [dict get $groups registers] 100]
    set iterm [[$block findInst [file dirname $victim]] findITerm [file tail $victim]]
    $iterm disconnect
    puts "fault: $victim disconnected from its clock"
} elseif {$fault ne ""} {
    give_up "unknown fault $fault"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Latest rising arrival at each pin, from the clock port at time 0. Only the
# clock and case analysis of func.sdc are read, so no derate applies.
set failures 0
set all_arrivals {}
set figures {}
foreach group {registers A_CLK A_BIST_CLK} {
    set arrivals {}
    set unclocked 0
    foreach name [dict get $groups $group] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
            incr unclocked
            if {$unclocked <= 5} {
                puts "FAIL: $name has no clock"
            }
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            incr unclocked
            puts "FAIL: $name has no arrival ($arrival)"
            continue
        }
        lappend arrivals $arrival
    }
    if {$unclocked} {
        puts "FAIL: $unclocked of [llength [dict get $groups $group]] clock pins ($group) have no clock arrival"
        incr failures
    }
    if {[llength $arrivals] == 0} {
        incr failures
        continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend figures [format "%-12s %6d %10.3f %10.3f %10.3f %10.3f" $group [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    dict set means $group $mean
    set all_arrivals [concat $all_arrivals $arrivals]
}

puts "clock tree at $corner ($cell_view), parasitics $parasitics, $tree_cells clock buffers and inverters"
puts "arrivals from the clk pin without derates or port driver"
puts [format "%-12s %6s %10s %10s %10s %10s" pins count min_ns mean_ns max_ns skew_ns]
foreach line $figures {
    puts $line
}
if {[llength $all_arrivals]} {
    set low  [tcl::mathfunc::min {*}$all_arrivals]
    set high [tcl::mathfunc::max {*}$all_arrivals]
    puts [format "%-12s %6d %10.3f %10s %10.3f %10.3f" all [llength $all_arrivals] $low "" $high [expr {$high - $low}]]
    if {[dict exists $means registers] && [dict exists $means A_CLK]} {
        puts [format "A_CLK leads the register mean by %.3f ns" [expr {[dict get $means registers] - [dict get $means A_CLK]}]]
    }
}

if {$tree_cells == 0} {
    puts "FAIL: no clock buffer in $database, so no tree is built"
    incr failures
}
if {$failures} {
    give_up "clock tree figures incomplete at $corner"
}
puts [format "PASS: clock tree at %s, insertion %.3f to %.3f ns, skew %.3f ns over registers and SRAM clock pins" \
    $corner $low $high [expr {$high - $low}]]
