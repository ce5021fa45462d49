# ============================================================================
# clock_tree.tcl
# Clock tree against its budget at one corner
# ============================================================================

# openroad -exit scripts/clock_tree.tcl
#   CORNER    slow, typ or fast
#   CLOCK_DB  database with a clock tree
#   SPEF_DIR  extracted parasitics, one CORNER.spef each; empty for an estimate
#   FAULT     unclocked: disconnect one register clock pin in the session
#             late_sram_clock: drive one SRAM pair's A_CLK from a delay cell
#             early_capture: take u_raw0's capture registers off their delay
#   FUNC_PERIOD_NS  the grade's period, read by the functional SDC; the
#             budget of its grade applies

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
# Corner views and budget
# ----------------------------------------------------------------------------

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set views {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}

# Clew-DMS demosaic engine, sections 6.2 and 12.3: register skew without the
# SRAM capture registers, SRAM lead ahead of the register mean, latest sink,
# capture offset of each SRAM's capture registers after the later of its
# A_CLK and A_BIST_CLK, in ns from the clk pin, for each speed grade. The
# clock-pin slew limit is the sign-off one at the typical corner.
set grade_budgets {
    120 {
        slow  {skew 0.78  lead_low 0.40  lead_high 0.60  latest 5.00  capture_low -0.30  capture_high 1.10  slew {}}
        typ   {skew 0.51  lead_low 0.26  lead_high 0.39  latest 3.25  capture_low -0.30  capture_high 1.10  slew 0.150}
        fast  {skew 0.39  lead_low 0.20  lead_high 0.30  latest 2.50  capture_low -0.30  capture_high 1.10  slew {}}
    }
    133 {
        slow  {skew 0.78  lead_low 0.40  lead_high 0.60  latest 4.60  capture_low 0.70  capture_high 1.10  slew {}}
        typ   {skew 0.51  lead_low 0.26  lead_high 0.39  latest 3.00  capture_low 0.00  capture_high 1.10  slew 0.150}
        fast  {skew 0.39  lead_low 0.20  lead_high 0.30  latest 2.30  capture_low 0.00  capture_high 1.10  slew {}}
    }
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

# The grade follows the period that the functional SDC has set
set period [get_property [get_clocks clk] period]
if {abs($period - 8.333) < 0.01} {
    set grade 120
} elseif {abs($period - 7.5) < 0.01} {
    set grade 133
} else {
    give_up "no speed grade has a period of $period ns"
}
set budget [dict get $grade_budgets $grade $corner]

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
set groups [dict create registers {} capture {} gates {} A_CLK {} A_BIST_CLK {}]

# ECO_USED=1 on a layout that an ECO has changed: a spare flop whose clock no
# tie cell drives is a register of the fix and is judged as one
set eco_used [expr {[info exists ::env(ECO_USED)] && $::env(ECO_USED) eq "1"}]
proc spare_in_use {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set spare_flops {}
set tree_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        foreach pin {A_CLK A_BIST_CLK} {
            dict lappend groups $pin "[$inst getName]/$pin"
        }
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master] && [string match spare_* [$inst getName]]
              && !($eco_used && [spare_in_use $inst])} {
        lappend spare_flops $inst
    } elseif {[regexp {^sg13g2_s?df} $master] && [regexp {^u_(raw|green|cdiff)[0-9]\.rdata\\?\[} [$inst getName]]} {
        dict lappend groups capture "[$inst getName]/CLK"
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
        dict lappend groups registers "[$inst getName]/[expr {[string match sg13g2_dl* $master] ? "GATE" : "CLK"}]"
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        dict lappend groups gates "[$inst getName]/CLK"
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            incr tree_cells
        }
    }
}
if {[llength [dict get $groups registers]] == 0 || [llength [dict get $groups A_CLK]] != 8
        || [llength [dict get $groups gates]] == 0 || [llength [dict get $groups capture]] != 512} {
    give_up "found [llength [dict get $groups registers]] registers, [llength [dict get $groups capture]] capture\
        registers, [llength [dict get $groups gates]] clock gates and [llength [dict get $groups A_CLK]] SRAMs"
}

if {$fault eq "unclocked"} {
    set victim [lindex [dict get $groups registers] 100]
    set iterm [[$block findInst [file dirname $victim]] findITerm [file tail $victim]]
    $iterm disconnect
    puts "fault: $victim disconnected from its clock"
} elseif {$fault eq "late_sram_clock"} {
    set victim [[[[$block findInst u_raw0.u_macro] findITerm A_CLK] getNet] getFirstOutput]
    if {$victim eq "NULL"} {
        give_up "fault: no driver on the A_CLK net of u_raw0.u_macro"
    }
    set victim [[$victim getInst] getName]
    replace_cell [get_cells $victim] sg13g2_dlygate4sd3_1
    puts "fault: $victim, which drives A_CLK of u_raw0 and u_raw1, replaced by sg13g2_dlygate4sd3_1"
} elseif {$fault eq "early_capture"} {
    # The loads of the last buffer of the chain below u_raw0's capture gate
    # move onto the gate's own output
    set gate [$block findInst u_raw0.u_capture_gate.u_cell]
    set gated [[$gate findITerm GCLK] getNet]
    set net $gated
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match capture_delay_* [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    if {$net eq $gated} {
        give_up "fault: u_raw0's capture gate has no delay chain"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $gated
    }
    puts "fault: the capture registers of u_raw0 moved from [$net getName] to the capture gate's output [$gated getName]"
} elseif {$fault ne ""} {
    give_up "unknown fault $fault"
}

# ----------------------------------------------------------------------------
# Arrivals and slews
# ----------------------------------------------------------------------------

# Latest rising arrival at each pin, from the clk pin at time 0 with an ideal
# edge. Only the clock and case analysis of func.sdc are read, so no derate
# and no port driver apply.
set failures 0

# Spare flops stay off the tree, with the clock pin on a tie-low cell
set spare_clocked 0
foreach inst $spare_flops {
    set name "[$inst getName]/CLK"
    set pin [get_pins -quiet $name]
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    set tie [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}]
    if {!$tie || ($pin ne "" && [llength [get_property $pin clocks]])} {
        incr spare_clocked
        if {$spare_clocked <= 5} {
            puts "FAIL: spare flop $name is on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], not tied low"
        }
    }
}
puts "spare flops: [llength $spare_flops], left out of the registers, $spare_clocked of them not tied low"
if {$eco_used} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && [spare_in_use $inst]} {
            puts "spare flop [$inst getName] is a register of the ECO and is judged with the registers"
        }
    }
}
if {$spare_clocked} {
    puts "FAIL: $spare_clocked of [llength $spare_flops] spare flops have a clock or no tie on CLK"
    incr failures
}

set arrivals [dict create]
set slews [dict create]
foreach group {registers capture gates A_CLK A_BIST_CLK} {
    set unclocked 0
    dict set arrivals $group {}
    dict set slews $group {}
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
        set slew [get_property $pin slew_max]
        if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
            incr unclocked
            puts "FAIL: $name has no arrival or slew ($arrival, $slew)"
            continue
        }
        dict lappend arrivals $group [list $arrival $name]
        dict lappend slews $group [list $slew $name]
    }
    if {$unclocked} {
        puts "FAIL: $unclocked of [llength [dict get $groups $group]] clock pins ($group) have no clock arrival"
        incr failures
    }
    if {[llength [dict get $arrivals $group]] == 0} {
        puts "FAIL: no clock pin of $group could be timed"
        incr failures
    }
}
if {$tree_cells == 0} {
    puts "FAIL: no clock buffer in $database, so no tree is built"
    incr failures
}
if {$failures} {
    give_up "clock tree figures incomplete at $corner"
}

proc values {pairs} {
    return [lmap pair $pairs {lindex $pair 0}]
}

proc mean {numbers} {
    return [expr {[tcl::mathop::+ {*}$numbers] / double([llength $numbers])}]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "clock tree at $corner ($cell_view), parasitics $parasitics, $tree_cells clock buffers and inverters"
puts "arrivals from the clk pin without derates or port driver, slews as the worst edge"
puts [format "%-12s %6s %9s %9s %9s %9s %9s" pins count min_ns mean_ns max_ns spread_ns slew_ps]
foreach group {registers capture gates A_CLK A_BIST_CLK} {
    set times [values [dict get $arrivals $group]]
    set worst_slew [tcl::mathfunc::max {*}[values [dict get $slews $group]]]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f %9.1f" $group [llength $times] \
        $low [mean $times] $high [expr {$high - $low}] [expr {1000 * $worst_slew}]]
}

# The mean is that of every register, capture registers too, as the port
# budgets count it; the skew leaves the capture registers out, since they
# are clocked apart by design and have a budget of their own.
set register_times [values [dict get $arrivals registers]]
set capture_times  [values [dict get $arrivals capture]]
set register_mean  [mean [concat $register_times $capture_times]]
set skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]

# Capture offset of each SRAM: its earliest capture register after the later
# of its two clock pins
set captures {}
foreach pair [dict get $arrivals A_CLK] {
    lassign $pair a_clk name
    set sram [file dirname $name]
    set owner [file rootname $sram]
    set bist ""
    foreach other [dict get $arrivals A_BIST_CLK] {
        if {[file dirname [lindex $other 1]] eq $sram} {
            set bist [lindex $other 0]
        }
    }
    set earliest_capture ""
    foreach other [dict get $arrivals capture] {
        if {[string match "$owner.rdata*" [lindex $other 1]]} {
            set time [lindex $other 0]
            if {$earliest_capture eq "" || $time < $earliest_capture} {
                set earliest_capture $time
            }
        }
    }
    if {$bist eq "" || $earliest_capture eq ""} {
        give_up "no A_BIST_CLK or capture register timed for $sram"
    }
    lappend captures [list [expr {$earliest_capture - max($a_clk, $bist)}] $sram $a_clk $bist $earliest_capture]
}
set captures [lsort -real -index 0 $captures]

# Sinks are the register and SRAM clock pins, and the gates nodes of the tree
set sink_times [concat $register_times $capture_times [values [dict get $arrivals A_CLK]] [values [dict get $arrivals A_BIST_CLK]]]
set earliest [tcl::mathfunc::min {*}$sink_times]
set latest   [tcl::mathfunc::max {*}$sink_times]

set leads {}
foreach pair [dict get $arrivals A_CLK] {
    lassign $pair arrival name
    lappend leads [list [expr {$register_mean - $arrival}] $name]
}
set leads     [lsort -real -index 0 $leads]
set lead_low  [lindex $leads 0]
set lead_high [lindex $leads end]

puts ""
puts [format "budget of the %d MHz grade, period %.3f ns" $grade $period]
puts [format "%-34s %9s %9s" figure measured budget]
puts [format "%-34s %9.3f %9.2f" "register skew, ns" $skew [dict get $budget skew]]
puts [format "%-34s %9.3f %9.2f" "least SRAM lead, ns" [lindex $lead_low 0] [dict get $budget lead_low]]
puts [format "%-34s %9.3f %9.2f" "greatest SRAM lead, ns" [lindex $lead_high 0] [dict get $budget lead_high]]
puts [format "%-34s %9.3f %9.2f" "latest sink, ns" $latest [dict get $budget latest]]
puts [format "%-34s %9.3f %9.2f" "least capture offset, ns" [lindex $captures 0 0] [dict get $budget capture_low]]
puts [format "%-34s %9.3f %9.2f" "greatest capture offset, ns" [lindex $captures end 0] [dict get $budget capture_high]]
puts [format "%-34s %9.3f %9s" "earliest sink, ns" $earliest ""]
puts [format "%-34s %9.3f %9s" "register mean, ns" $register_mean ""]
foreach pair $leads {
    puts [format "  A_CLK lead %-22s %9.3f" [file dirname [lindex $pair 1]] [lindex $pair 0]]
}
foreach entry $captures {
    lassign $entry offset sram a_clk bist capture
    puts [format "  capture offset %-18s %9.3f  (A_CLK %.3f, A_BIST_CLK %.3f, earliest capture %.3f)" $sram $offset $a_clk $bist $capture]
}

# ----------------------------------------------------------------------------
# Budget
# ----------------------------------------------------------------------------

if {$skew > [dict get $budget skew]} {
    puts [format "FAIL: register skew %.3f ns at %s is over the budget of %.2f ns" $skew $corner [dict get $budget skew]]
    incr failures
}
foreach pair $leads {
    lassign $pair lead name
    if {$lead < [dict get $budget lead_low] || $lead > [dict get $budget lead_high]} {
        puts [format "FAIL: %s leads the register mean by %.3f ns at %s, outside %.2f to %.2f ns" \
            $name $lead $corner [dict get $budget lead_low] [dict get $budget lead_high]]
        incr failures
    }
}
foreach entry $captures {
    lassign $entry offset sram
    if {$offset < [dict get $budget capture_low] || $offset > [dict get $budget capture_high]} {
        puts [format "FAIL: capture offset of %s %.3f ns at %s, outside %.2f to %.2f ns" \
            $sram $offset $corner [dict get $budget capture_low] [dict get $budget capture_high]]
        incr failures
    }
}
if {$latest > [dict get $budget latest]} {
    puts [format "FAIL: latest sink at %.3f ns at %s is over the budget of %.2f ns" $latest $corner [dict get $budget latest]]
    incr failures
}

# Sign-off holds the register clock pins to the slew limit, so their worst
# slew is only reported here. The gates and SRAM clock pins are held to it.
set slew_limit [dict get $budget slew]
foreach group {registers capture gates A_CLK A_BIST_CLK} {
    set sorted [lsort -real -decreasing -index 0 [dict get $slews $group]]
    lassign [lindex $sorted 0] worst name
    set line [format "worst clock-pin slew of %s at %s: %.1f ps at %s" $group $corner [expr {1000 * $worst}] $name]
    if {$slew_limit ne ""} {
        set over 0
        foreach pair $sorted {
            if {[lindex $pair 0] > $slew_limit} {
                incr over
            }
        }
        append line [format ", %d of %d pins over %.0f ps" $over [llength $sorted] [expr {1000 * $slew_limit}]]
        if {$group in {registers capture}} {
            append line " (judged by sign-off)"
        } elseif {$over} {
            puts "FAIL: $line"
            incr failures
            continue
        }
    }
    puts $line
}

if {$failures} {
    give_up "clock tree over its budget at $corner"
}
puts [format "PASS: clock tree at %s within the %d MHz budget, register skew %.3f ns, SRAM lead %.3f to %.3f ns, capture offset %.3f to %.3f ns, sinks %.3f to %.3f ns" \
    $corner $grade $skew [lindex $lead_low 0] [lindex $lead_high 0] [lindex $captures 0 0] [lindex $captures end 0] $earliest $latest]
