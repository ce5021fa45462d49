# ============================================================================
# clock_balance.tcl
# Register skew and SRAM lead on the extracted wires
# ============================================================================

# The tree stage balances the clock on placement estimates. On run r048 the
# routed arrivals of whole branches came out 0.19 ns earlier to 0.13 ns
# later than estimated, so the register skew read 0.878 ns against 0.78 ns
# and the A_CLK lead of the east lower channel 0.652 ns against 0.60 ns at
# the slow corner. Here the tree is trimmed on the routed wires before the
# ECO's start database, in steps whose delay the timer reads on the
# extracted parasitics: a chain buffer taken out above late registers, or an
# sg13g2_buf_2 put in ahead of the highest tree cell whose registers are
# all early. No tree cell above a capture register or an SRAM clock pin
# changes, so the capture offsets stay as trimmed. The aims keep 0.08 ns of
# the skew budget and 0.04 ns at each end of the lead window for the
# rerouted nets.
#
# The own clock-tree check times the clock on the wires alone, and the fill
# in the slow corner's parasitics read the east lower lead 0.045 ns higher
# (run r048). The slow corner takes the parasitics of the wires here, and
# those with the fill again for the repairs that follow.
set handle [open $build/eco/routed.spef r]
set text [read $handle]
close $handle
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $capacitance_scale slow] PF" text] != 1} {
    error "eco: $build/eco/routed.spef has no *C_UNIT 1 PF line to scale"
}
set handle [open $build/eco/routed_slow_wires.spef w]
puts -nonewline $handle $text
close $handle
unset text
read_spef -corner slow $build/eco/routed_slow_wires.spef

set balance_skew     0.70
set balance_lead     {0.44 0.56}
set balance_lead_typ {0.28 0.37}
set balance_master   [[ord::get_db] findMaster sg13g2_buf_2]
set balance_nets     {}
set balance_cells    {}

# Clock arrival of every register at one corner, keyed by instance name
proc balance_arrivals {corner} {
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set times [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners $corner]]
    }
    return $times
}

proc is_capture_register {name} {
    return [regexp {^u_(raw|green|cdiff)[0-9]\.rdata} $name]
}

# Tree cells from a clock pin up to the port, nearest first
proc tree_path {iterm} {
    set cells {}
    for {set level 0} {$level < 120} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        lappend cells $cell
        if {[string match sg13g2_*lgcp* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$cell findITerm A]
        } else {
            break
        }
    }
    return $cells
}

# Earliest and latest register below each tree cell, and the cells above a
# capture register or an SRAM clock pin, which stay as they are
proc tree_spans {times} {
    global block
    set spans [dict create]
    set paths [dict create]
    dict for {name time} $times {
        set path [tree_path [[$block findInst $name] findITerm CLK]]
        dict set paths $name $path
        if {[is_capture_register $name]} {
            foreach cell $path {
                dict set spans [$cell getName] protected 1
            }
            continue
        }
        foreach cell $path {
            set key [$cell getName]
            if {[dict exists $spans $key low]} {
                dict set spans $key low  [expr {min([dict get $spans $key low], $time)}]
                dict set spans $key high [expr {max([dict get $spans $key high], $time)}]
            } else {
                dict set spans $key low  $time
                dict set spans $key high $time
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {A_CLK A_BIST_CLK} {
            foreach cell [tree_path [$inst findITerm $pin]] {
                dict set spans [$cell getName] protected 1
            }
        }
    }
    return [list $spans $paths]
}

proc is_protected {spans cell} {
    return [dict exists $spans [$cell getName] protected]
}

# A chain buffer that drives only the next one of its chain, or ""
proc removable_above {cell} {
    if {![string match delaybuf_* [$cell getName]]} {
        return ""
    }
    set input [[$cell findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        return ""
    }
    if {[llength [$input getITerms]] != 2} {
        return ""
    }
    return [$driver getInst]
}

proc remember_net {net} {
    global balance_nets
    if {[lsearch -exact $balance_nets [$net getName]] < 0} {
        lappend balance_nets [$net getName]
    }
}

# Takes a chain buffer out, its load joining its input net
proc remove_chain_buffer {victim} {
    set upstream [[$victim findITerm A] getNet]
    set output [[$victim findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $upstream
    }
    odb::dbInst_destroy $victim
    if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
    }
    odb::dbNet_destroy $output
    remember_net $upstream
}

# Puts an sg13g2_buf_2 ahead of the input of a tree cell
proc delay_tree_cell {cell serial} {
    global block balance_master balance_cells
    set pin [expr {[string match sg13g2_*lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set input [$cell findITerm $pin]
    set net [$input getNet]
    set name "clock_balance_$serial"
    set buffer [odb::dbInst_create $block $balance_master $name]
    lassign [$cell getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    $input disconnect
    $input connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    remember_net $net
    remember_net $branch
    lappend balance_cells $buffer
}

# ----------------------------------------------------------------------------
# Register skew
# ----------------------------------------------------------------------------

set balance_report [open $build/reports/eco_clock_balance.txt w]
set inserted 0
set removed 0
set insert_guess 0.10
for {set round 0} {$round < 12} {incr round} {
    set times [balance_arrivals slow]
    set registers [dict filter $times script {name time} {expr {![is_capture_register $name]}}]
    set low  [tcl::mathfunc::min {*}[dict values $registers]]
    set high [tcl::mathfunc::max {*}[dict values $registers]]
    puts $balance_report [format "round %2d  registers %.3f to %.3f ns, skew %.3f ns, aim %.2f ns" \
        $round $low $high [expr {$high - $low}] $balance_skew]
    if {$high - $low <= $balance_skew} break
    lassign [tree_spans $times] spans paths

    # Late registers: the nearest chain buffer above them whose removal
    # leaves every register below it after the earliest one
    set victims [dict create]
    dict for {name time} $registers {
        if {$time <= $low + $balance_skew} continue
        foreach cell [dict get $paths $name] {
            set victim [removable_above $cell]
            if {$victim eq "" || [is_protected $spans $victim]} continue
            set delay [expr {[clock_arrival [$victim getName]/X] - [clock_arrival [$victim getName]/A]}]
            if {[dict get $spans [$victim getName] low] - $delay < $low + 0.02} continue
            dict set victims [$victim getName] [list $victim $delay]
            break
        }
    }

    # Early registers: the highest tree cell above them whose registers all
    # stay ahead of the latest one with a buffer more
    set delayed [dict create]
    dict for {name time} $registers {
        if {$time >= $high - $balance_skew} continue
        set chosen ""
        foreach cell [dict get $paths $name] {
            if {[is_protected $spans $cell]} break
            if {[dict get $spans [$cell getName] high] + $insert_guess > $high - 0.02} break
            set chosen $cell
        }
        if {$chosen ne ""} {
            dict set delayed [$chosen getName] $chosen
        }
    }

    # One change on any register's path, the upper one
    set dropped [dict create]
    dict for {name path} $paths {
        set above ""
        foreach cell [lreverse $path] {
            set key [$cell getName]
            if {![dict exists $victims $key] && ![dict exists $delayed $key]} continue
            if {$above eq ""} {
                set above $key
            } else {
                dict set dropped $key 1
            }
        }
    }
    set victims [dict filter $victims script {key entry} {expr {![dict exists $dropped $key]}}]
    set delayed [dict filter $delayed script {key cell} {expr {![dict exists $dropped $key]}}]

    set changed 0
    dict for {key entry} $victims {
        lassign $entry victim delay
        puts $balance_report [format "round %2d  %s taken out, %.3f ns, registers below from %.3f ns" \
            $round $key $delay [dict get $spans $key low]]
        remove_chain_buffer $victim
        incr removed
        incr changed
    }
    dict for {key cell} $delayed {
        puts $balance_report [format "round %2d  clock_balance_%d ahead of %s, registers below up to %.3f ns" \
            $round $inserted $key [dict get $spans $key high]]
        delay_tree_cell $cell $inserted
        incr inserted
        incr changed
    }
    if {!$changed} {
        puts $balance_report "round $round  no tree cell can move the registers outside the aim"
        break
    }

    # The next round's guess is the largest delay that a new buffer gave
    sta::worst_slack_cmd max
    foreach buffer $balance_cells {
        set name [$buffer getName]
        set insert_guess [expr {max($insert_guess, [clock_arrival $name/X] - [clock_arrival $name/A])}]
    }
}
foreach corner {slow typ} {
    set times [dict filter [balance_arrivals $corner] script {name time} {expr {![is_capture_register $name]}}]
    puts $balance_report [format "after     registers at %s %.3f to %.3f ns, skew %.3f ns" $corner \
        [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]] \
        [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]]
}

# ----------------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------------

# The lead of each channel's A_CLK pair ahead of the mean of every register,
# capture registers too, at the slow and typical corners. A lead over its
# window puts an sg13g2_buf_2 ahead of the channel's first repeater, and one
# under it takes out one of the head buffers of the channel's chain.
set sram_channels {
    raw0   west_lower  raw1   west_lower  raw2   west_upper  raw3   west_upper
    green0 east_lower  green1 east_lower  cdiff0 east_upper  cdiff1 east_upper
}
proc channel_leads {} {
    global sram_channels
    set leads [dict create]
    foreach corner {slow typ} {
        set times [dict values [balance_arrivals $corner]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict for {role channel} $sram_channels {
            dict lappend leads $channel$corner [expr {$mean - [clock_arrival u_$role.u_macro/A_CLK $corner]}]
        }
    }
    return $leads
}

for {set round 0} {$round < 8} {incr round} {
    set changed 0
    set leads [channel_leads]
    foreach channel {west_lower west_upper east_lower east_upper} {
        set slow [dict get $leads ${channel}slow]
        set typ  [dict get $leads ${channel}typ]
        puts $balance_report [format "round %2d  %-11s  lead %.3f and %.3f ns slow, %.3f and %.3f ns typ" \
            $round $channel {*}$slow {*}$typ]
        set early [expr {[tcl::mathfunc::max {*}$slow] > [lindex $balance_lead 1]
                         || [tcl::mathfunc::max {*}$typ] > [lindex $balance_lead_typ 1]}]
        set late  [expr {[tcl::mathfunc::min {*}$slow] < [lindex $balance_lead 0]
                         || [tcl::mathfunc::min {*}$typ] < [lindex $balance_lead_typ 0]}]
        if {$early && $late} {
            puts $balance_report "round $round  $channel  lead outside both windows, left"
        } elseif {$early} {
            set first [$block findInst sram_clock_${channel}_0]
            delay_tree_cell $first $inserted
            puts $balance_report "round $round  $channel  clock_balance_$inserted ahead of [$first getName]"
            incr inserted
            incr changed
        } elseif {$late} {
            set victim ""
            foreach inst [$block getInsts] {
                if {[string match sram_clock_${channel}_delay_* [$inst getName]]} {
                    set victim $inst
                }
            }
            if {$victim eq ""} {
                puts $balance_report "round $round  $channel  no head buffer left to take out"
                continue
            }
            puts $balance_report "round $round  $channel  [$victim getName] taken out"
            remove_chain_buffer $victim
            incr removed
            incr changed
        }
    }
    if {!$changed} break
}
puts $balance_report "$removed tree buffers taken out, $inserted put in"
close $balance_report
puts [exec cat $build/reports/eco_clock_balance.txt]

read_spef -corner slow $build/eco/routed_slow.spef

# The new buffers are legalized with every other cell held in place, and
# from here on they count as cells of the routed layout, which the repairs
# below leave where they are
if {[llength $balance_cells]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $balance_cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement -verbose
}
foreach inst $balance_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
