# ============================================================================
# cts.tcl
# Clock tree, early SRAM clock and timing repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $build/3_scan.odb
read_constraints
set_layer_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbpq_2 sg13g2_antennanp}

# The scan enable stays free from here on, so that the shift paths along the
# chains get hold repair beside the functional paths.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Clock nets are split the same way ahead of the tree, so that the tree
# builder gives each part of a column a subtree of its own below its mouth.
source $::env(FLOW_DIR)/channels.tcl
puts "channels: [buffer_channel_crossings data] data repeaters at the channel mouths"
puts "channels: [buffer_channel_crossings clock] clock repeaters at the channel mouths"
detailed_placement

# ----------------------------------------------------------------------------
# SRAM read-data drivers
# ----------------------------------------------------------------------------

# An SRAM output drives at most 64 fF in its view's tables. The capture
# registers sit toward the spine, up to 240 um from the read-data pins, and
# the routed wires came out longer than the estimates by which repair_design
# judged them: two pins loaded 65.4 and 65.1 fF at the slow corner, 15 more
# over 50 fF (run r005, about 0.27 fF an um). A read-data pin with a load
# over read_reach away gets an sg13g2_buf_4 beside it that drives its loads.
set read_reach 150.0
proc buffer_far_read_data {} {
    global block db dbu read_reach
    set master [$db findMaster sg13g2_buf_4]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} continue
            set net [$output getNet]
            if {$net eq "NULL"} continue
            lassign [box_middle [$output getBBox]] pin_x pin_y
            set loads {}
            set reach 0
            foreach iterm [$net getITerms] {
                if {$iterm eq $output || [$iterm isOutputSignal]} continue
                lassign [box_middle [$iterm getBBox]] x y
                set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
                lappend loads $iterm
            }
            if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
            if {$reach <= $read_reach * $dbu} continue
            # Just outside the rows cut around the SRAM, on the pins' side
            set box [$inst getBBox]
            set clear [expr {round(12.0 * $dbu)}]
            if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMax] + $clear}]
            } else {
                set y [expr {[$box yMin] - $clear - [$master getHeight]}]
            }
            set name "read_drive_$added"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {round($pin_x)}] $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach iterm $loads {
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
puts "channels: [buffer_far_read_data] SRAM read-data pins given a drive buffer"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the register tree
# ----------------------------------------------------------------------------

# A_CLK of each SRAM gets a branch of its own after the tree is built, so the
# tree builder balances registers and clock gates only.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        lappend srams $inst
    }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks and the trunk is buffered every 100 um. Left to choose, the
# tree builder took sg13g2_buf_16 for 1,676 of its 1,677 buffers, whose
# average fanout was 4.2, and they drew 34 of the 66 mW of standard-cell
# power at full load (release 1.4, run r016). An sg13g2_buf_8 switches a
# load for half the internal energy of an sg13g2_buf_16. A tree of
# sg13g2_buf_4 spread its registers over 0.95 ns at the slow corner and
# slewed at 171 ps at the typical one on placement estimates (run r018), so
# the tree buffer is an sg13g2_buf_8 (run r019).
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -tree_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -balance_levels \
    -apply_ndr none \
    -repair_clock_nets

# The tree builder balances the branches with fewer gates by chains of
# delay buffers of its characterization buffer. Inside a chain a buffer
# drives only the next one, and an sg13g2_buf_2 there gives the delay of an
# sg13g2_buf_8 (0.060 against 0.059 ns at the typical corner, each with the
# next one's input as its load) for a quarter of its energy. The last buffer
# of a chain, which drives the branch, keeps its size. The chains run at
# every load, ahead of the gates.
proc shrink_delay_chains {} {
    global block db
    set small [$db findMaster sg13g2_buf_2]
    set shrunk 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set inside 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![string match delaybuf_* [[$iterm getInst] getName]]} {
                set inside 0
            }
        }
        if {$inside} {
            $inst swapMaster $small
            incr shrunk
        }
    }
    return $shrunk
}
puts "clock tree: [shrink_delay_chains] delay buffers inside their chains made sg13g2_buf_2"

# ----------------------------------------------------------------------------
# Tree buffers out of foreign channels
# ----------------------------------------------------------------------------

# The tree builder lays its branch points over the SRAMs, and legalization
# then drops some buffers into a channel that holds none of their loads.
# Split at the mouth, each such buffer became a cascade of repeaters and
# 2.3 ns of extra latency. A buffer whose loads all lie in one part of a
# column is moved to their middle instead. A buffer whose loads lie in
# several parts is split, one copy at the middle of each part's loads, all
# driven from its input net. Moved to the spine whole, such leaf buffers
# drove up to 270 fF of wire and broke the 150 ps clock-pin slew at the
# typical corner. A split that would take the input net over the fanout
# limit moves the buffer to the spine beside the column instead. The step
# repeats until no buffer moves, since split buffers can leave their
# drivers in the same state.
set clock_fanout_limit 8

proc settle_tree_buffers {} {
    global block clock_fanout_limit
    set geometry [channel_geometry]
    set moved 0
    set split 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match {clkbuf_*} [$inst getName]]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set own [channel_part $geometry {*}[box_middle [$inst getBBox]]]
            set parts [dict create]
            set columns [dict create]
            if {$own ne "spine"} {
                dict set columns [lindex $own 0] [lindex $own 1] 1
            }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set part [channel_part $geometry {*}[box_middle [$iterm getBBox]]]
                dict lappend parts $part $iterm
                if {$part ne "spine"} {
                    dict set columns [lindex $part 0] [lindex $part 1] 1
                }
            }
            if {[dict size $parts] == 0} continue

            # Only a buffer whose net reaches two parts of one column moves
            set trapped ""
            dict for {side touched} $columns {
                if {[dict size $touched] > 1} {
                    set trapped $side
                }
            }
            if {$trapped eq ""} continue

            set input_net [[$inst findITerm A] getNet]
            set input_loads [llength [$input_net getITerms]]
            set groups [lsort -decreasing -integer -index 1 \
                [lmap part [dict keys $parts] {list $part [llength [dict get $parts $part]]}]]
            if {[dict size $parts] > 1 && $input_loads + [dict size $parts] - 2 > $clock_fanout_limit} {
                lassign [load_middle [concat {*}[dict values $parts]]] x y
                set x [lindex [dict get $geometry $trapped mouths] 1 0]
                $inst setLocation [expr {round($x)}] [expr {round($y)}]
                $inst setPlacementStatus PLACED
                incr moved
                set changed 1
                continue
            }

            # The buffer keeps the largest part; each other part gets a copy
            lassign [load_middle [dict get $parts [lindex $groups 0 0]]] x y
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            foreach group [lrange $groups 1 end] {
                set serial 0
                while {[$block findInst "[$inst getName]_part$serial"] ne "NULL"} {
                    incr serial
                }
                set name "[$inst getName]_part$serial"
                set copy [odb::dbInst_create $block [$inst getMaster] $name]
                lassign [load_middle [dict get $parts [lindex $group 0]]] x y
                $copy setLocation [expr {round($x)}] [expr {round($y)}]
                $copy setPlacementStatus PLACED
                set branch [odb::dbNet_create $block $name]
                $branch setSigType CLOCK
                foreach iterm [dict get $parts [lindex $group 0]] {
                    $iterm disconnect
                    $iterm connect $branch
                }
                [$copy findITerm A] connect $input_net
                [$copy findITerm X] connect $branch
                incr split
            }
            incr moved
            set changed 1
        }
        if {!$changed} break
        detailed_placement
    }
    return [list $moved $split]
}

# Middle of a list of pins, in dbu
proc load_middle {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [box_middle [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
lassign [settle_tree_buffers] moved split
puts "clock tree: $moved buffers moved out of channels without their loads, $split copies for split loads"

# On a small sink region the tree builder leaves out the buffers of short
# H-tree segments, and the root buffer of u_bist_port.return_clk drove all
# 16 of its fourth-level buffers, twice the kit's fanout limit (run r041). A
# clock net over the limit gets a level of sg13g2_buf_8, each at the middle
# of up to eight of its loads, taken in order of position.
proc split_wide_clock_nets {} {
    global block clock_fanout_limit
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [box_middle [$iterm getBBox]] x y
            lappend loads [list $x $y $iterm]
        }
        set count [llength $loads]
        if {$count <= $clock_fanout_limit} continue
        set groups [expr {($count + $clock_fanout_limit - 1) / $clock_fanout_limit}]
        if {$groups > $clock_fanout_limit} {
            error "cts: clock net [$net getName] has $count loads, more than one level can take"
        }
        set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set start 0} {$start < $count} {incr start $size} {
            set members [lmap entry [lrange $loads $start [expr {$start + $size - 1}]] {lindex $entry 2}]
            lassign [load_middle $members] x y
            set name "clock_fanout_$added"
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            set branch [odb::dbNet_create $block $name]
            $branch setSigType CLOCK
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $branch
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $branch
            incr added
        }
    }
    return $added
}
puts "clock tree: [split_wide_clock_nets] buffers added under clock nets over the fanout limit"
detailed_placement

# The tree builder clusters the few ungated registers of the spine (the
# configuration and memory-test registers) by its own measure, and one leaf
# buffer of that tree drove six registers 1,200 um apart, at both ends of
# the spine: 286 fF and 156 ps of clock-pin slew at the typical corner
# against 150 (run r005). A leaf buffer's registers are grouped so that each
# register lies within leaf_reach of another in its group; the buffer keeps
# the largest group and each other group gets a copy at its middle, driven
# from the buffer's input net.
set leaf_reach 300.0
proc split_spread_leaves {} {
    global block dbu leaf_reach clock_fanout_limit
    set reach [expr {$leaf_reach * $dbu}]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match {clkbuf_*} [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set sinks {}
        set leaf 1
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lappend sinks $iterm
        }
        if {!$leaf || [llength $sinks] < 2} continue

        # Single-linkage groups at leaf_reach, Manhattan distance
        set groups {}
        foreach iterm $sinks {
            lassign [box_middle [$iterm getBBox]] x y
            set joined {}
            set rest {}
            foreach group $groups {
                set near 0
                foreach member $group {
                    lassign [box_middle [$member getBBox]] mx my
                    if {abs($mx - $x) + abs($my - $y) <= $reach} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    lappend joined {*}$group
                } else {
                    lappend rest $group
                }
            }
            set groups [concat $rest [list [concat $joined [list $iterm]]]]
        }
        if {[llength $groups] < 2} continue
        set input_net [[$inst findITerm A] getNet]
        if {[llength [$input_net getITerms]] + [llength $groups] - 2 > $clock_fanout_limit} {
            puts "clock tree: [$inst getName] drives [llength $groups] groups, left whole at the fanout limit"
            continue
        }
        set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
        lassign [load_middle [lindex $groups 0]] x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        foreach group [lrange $groups 1 end] {
            set serial 0
            while {[$block findInst "[$inst getName]_part$serial"] ne "NULL"} {
                incr serial
            }
            set name "[$inst getName]_part$serial"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            lassign [load_middle $group] x y
            $copy setLocation [expr {round($x)}] [expr {round($y)}]
            $copy setPlacementStatus PLACED
            set branch [odb::dbNet_create $block $name]
            $branch setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $branch
            }
            [$copy findITerm A] connect $input_net
            [$copy findITerm X] connect $branch
            incr split
        }
    }
    return $split
}
puts "clock tree: [split_spread_leaves] copies for leaf registers over $leaf_reach um apart"
detailed_placement

# A leaf cluster holds its registers within 60 um, but the spine's ungated
# registers stay grouped at up to 300 um from one another, and an
# sg13g2_buf_4 driving four of them 290 um apart slews at about 190 ps at
# the typical corner. A capture gate placed by its SRAM took its clock from
# a buffer 420 um away in the spine, at 171 ps (run r041). A tree buffer
# whose loads and itself span more than 150 um is at least an sg13g2_buf_8,
# and one that spans more than 400 um an sg13g2_buf_16.
proc size_spread_leaves {} {
    global block db dbu
    set sized 0
    foreach inst [$block getInsts] {
        if {![string match {clkbuf_*} [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [box_middle [$output getBBox]] x y
        set xs [list $x]
        set ys [list $y]
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [box_middle [$iterm getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 3} continue
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set current [[$inst getMaster] getName]
        set wanted $current
        if {$span > 400.0 && $current ne "sg13g2_buf_16"} {
            set wanted sg13g2_buf_16
        } elseif {$span > 150.0 && $current eq "sg13g2_buf_4"} {
            set wanted sg13g2_buf_8
        }
        if {$wanted ne $current} {
            $inst swapMaster [$db findMaster $wanted]
            incr sized
        }
    }
    return $sized
}
puts "clock tree: [size_spread_leaves] leaf buffers sized up for the spread of their registers"

# A clock gate drives its subtree from an sg13g2_slgcp_1. Where the subtree's
# first buffers stand far from the gate, after a move or a split above, the
# gate's output slewed at up to 0.85 ns and cost 0.7 ns (run r005). Such a
# gate gets an sg13g2_buf_8 beside it that drives the subtree.
set gate_reach 60.0
proc buffer_far_gates {} {
    global block db dbu gate_reach
    set master [$db findMaster sg13g2_buf_8]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lassign [box_middle [$output getBBox]] gate_x gate_y
        set loads {}
        set reach 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [box_middle [$iterm getBBox]] x y
            set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
            lappend loads $iterm
        }
        if {$reach < $gate_reach * $dbu} continue
        set name "gate_drive_$added"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        incr added
    }
    return $added
}
puts "clock tree: [buffer_far_gates] clock gates given a drive buffer"
detailed_placement
global_connect

set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Mean, earliest and latest latency at the register clock pins
proc register_arrivals {{corner slow}} {
    sta::worst_slack_cmd max
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------

# The tree builder's tree of the spine's ungated registers hung its north
# end off a branch point in the south half of the spine, and the memory-test
# registers there reached their clock 0.59 ns after the register mean on the
# routed layout, against the 0.5 ns that sign-off allows a port register
# (run r024), and the memory-test read-back registers behind their gate
# 0.33 ns after it at the tree stage (run r028). Such branches sit behind
# latency-balancing chains. While a register's clock arrives more than
# late_margin after the register mean, the nearest chain above it, through
# buffers and gates, that still has a buffer ahead of its last one loses
# that buffer, one a round. Eight rounds left the stage-0 registers of
# u_vertical_pass 0.45 ns after the mean with their chain still shortening
# (run r048), so the rounds go on until no chain changes.
set late_margin 0.25
proc register_latencies {} {
    sta::worst_slack_cmd max
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set times [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $times
}

# The nearest chain buffer above a register, through buffers and clock
# gates, whose driver is a chain buffer with no other load, or ""
proc chain_above {inst} {
    set iterm [$inst findITerm CLK]
    for {set level 0} {$level < 120} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match delaybuf_* [$cell getName]] && [shortenable $cell]} {
            return $cell
        }
        if {[string match sg13g2_*lgcp* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$cell findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# True if the buffer ahead of a chain buffer is a chain buffer that drives
# it alone
proc shortenable {last} {
    set input [[$last findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        return 0
    }
    return [expr {[llength [$input getITerms]] == 2}]
}

# Drops the chain buffer ahead of the last one, whose load joins its input
proc shorten_chain {last} {
    if {![shortenable $last]} {
        return 0
    }
    set input [[$last findITerm A] getNet]
    set victim [[$input getFirstOutput] getInst]
    set upstream [[$victim findITerm A] getNet]
    set load [$last findITerm A]
    $load disconnect
    odb::dbInst_destroy $victim
    odb::dbNet_destroy $input
    $load connect $upstream
    return 1
}

set shortened 0
for {set round 0} {$round < 32} {incr round} {
    set times [register_latencies]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set chains [dict create]
    dict for {name time} $times {
        if {$time <= $mean + $late_margin} continue
        set last [chain_above [$block findInst $name]]
        if {$last ne ""} {
            dict set chains [$last getName] $last
        }
    }
    set dropped 0
    dict for {name last} $chains {
        incr dropped [shorten_chain $last]
    }
    puts [format "clock tree: round %d, mean %.3f ns, %d chains above late registers shortened" $round $mean $dropped]
    if {!$dropped} break
    incr shortened $dropped
    detailed_placement
    estimate_parasitics -placement
}
puts "clock tree: $shortened chain buffers dropped above late registers"

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------

# Each clock gate and each channel-mouth buffer roots a branch that the tree
# builder built as a tree of its own. Built from sg13g2_buf_8 and
# sg13g2_buf_4, the register arrivals spread over 0.88 ns at the slow corner
# on placement estimates, against 0.76 ns in release 1.4 (runs r019 and
# r016). A branch whose earliest
# register is more than skew_window ahead of the latest register of the
# block gets an sg13g2_buf_4 between its root and its loads, one a round,
# as long as its own latest register stays 0.25 ns behind the block's
# latest, since such a buffer adds up to 0.19 ns at a channel mouth.
set skew_window 0.50
proc branch_registers {} {
    global block
    set roots {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match channel_clock_* [$inst getName]]} {
            set output [$inst findITerm X]
        } else {
            continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend roots [$output getNet]
        }
    }
    # Registers below each root, not crossing another root
    set is_root [dict create]
    foreach net $roots {
        dict set is_root [$net getName] 1
    }
    set owner [dict create]
    foreach root $roots {
        set pending [list $root]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_*df* $master]} {
                    dict set owner [$inst getName] [$root getName]
                } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    set output [lindex [lmap x [$inst getITerms] {expr {[$x isOutputSignal] ? $x : [continue]}}] 0]
                    if {$output ne "" && [$output getNet] ne "NULL" && ![dict exists $is_root [[$output getNet] getName]]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $owner
}

proc delay_branch {net serial} {
    global block db
    set master [$db findMaster sg13g2_buf_4]
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set name "branch_delay_$serial"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
}

set owner [branch_registers]
set delays 0
for {set round 0} {$round < 8} {incr round} {
    sta::worst_slack_cmd max
    set times [dict create]
    set latest 0.0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set time [sta::time_sta_ui [dict get $corners slow]]
        set latest [expr {max($latest, $time)}]
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $owner $name]} {
            dict lappend times [dict get $owner $name] $time
        }
    }
    set added 0
    dict for {root values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        if {$low < $latest - $skew_window && $high < $latest - 0.25} {
            delay_branch [$block findNet $root] $delays
            puts [format "clock tree: round %d, branch %s at %.3f to %.3f ns, latest %.3f ns, delayed" $round $root $low $high $latest]
            incr delays
            incr added
        }
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
puts "clock tree: $delays branch delay buffers"

# ----------------------------------------------------------------------------
# Capture offset
# ----------------------------------------------------------------------------

# The 64 capture registers of each SRAM read sit below its u_capture_gate.
# The routed offsets came out 0.04 ns below to 0.25 ns above their
# estimates (run r041), so the estimate is aimed at 0.80 ns.
# At 7.5 ns a read from A_CLK keeps 0.05 + L - S - 0.10 I, below zero with
# this tree, and a memory-test read, which A_BIST_CLK launches 0.57 to
# 0.65 ns after A_CLK, keeps about 0.6 ns less (run r040). The capture
# offset of an SRAM is its earliest capture register's clock arrival less
# the later of its A_CLK and A_BIST_CLK arrivals, at the slow corner. Its
# gate's output gets a chain of sg13g2_buf_2 ahead of its branch, one a
# round, until the offset reaches the aim (Clew-DMS demosaic engine,
# section 12.3). The A_CLK chains are built after this, against the
# register mean that the later capture registers have moved, so A_BIST_CLK
# is the later launch here.
set capture_aim    0.80
set capture_master [$db findMaster sg13g2_buf_2]
set capture_roles  {raw0 raw1 raw2 raw3 green0 green1 cdiff0 cdiff1}

proc delay_capture {role serial} {
    global block capture_master
    set gate [$block findInst u_$role.u_capture_gate.u_cell]
    if {$gate eq "NULL"} {
        error "cts: no capture gate u_$role.u_capture_gate.u_cell"
    }
    set net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    set name "capture_delay_${role}_$serial"
    set inst [odb::dbInst_create $block $capture_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $name]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $branch
}

set capture_report [open $build/reports/cts_capture_offset.txt w]
set capture_buffers 0
for {set round 0} {$round < 16} {incr round} {
    set added 0
    foreach role $capture_roles {
        set offset [capture_offset $role]
        puts $capture_report [format "round %2d  u_%-7s  capture offset %.3f ns  aim %.3f ns" $round $role $offset $capture_aim]
        if {$offset < $capture_aim} {
            delay_capture $role $round
            incr added
        }
    }
    if {!$added} break
    incr capture_buffers $added
    detailed_placement
    estimate_parasitics -placement
}
close $capture_report
puts [exec cat $build/reports/cts_capture_offset.txt]
puts "clock tree: $capture_buffers capture delay buffers"

# ----------------------------------------------------------------------------
# Early SRAM clock
# ----------------------------------------------------------------------------

# Each channel holds the A_CLK pins of its two SRAMs, and a repeater chain
# from the clock port runs up the spine and into the channel to a buffer
# between them. Buffers are added at the head of each chain until the pins
# see the clock ahead of the registers, which moves the SRAM read launch
# earlier and takes the same off the SRAM input hold.
#
# The aim is the specification's routed lead of 0.535 ns at the slow corner,
# read here through the offsets from these placement estimates to the
# extracted wires. With the capture chains in the register mean, the routed
# leads came out 0.084 ns below to 0.027 ns above their estimates here, by
# channel (run r041), against 0.09 to 0.12 ns below in release 1.6, so the
# estimate is aimed at 0.57 ns, which places the routed leads between 0.49
# and 0.60 ns.
set sram_lead     0.57
set coarse_window 0.06
set repeater_step 250.0
set repeater      [$db findMaster sg13g2_buf_8]

# The sized head buffer below drives the first repeater. Into an
# sg13g2_buf_8 its sizes span 42 ps at the slow corner, less than the
# 117 ps of one whole head buffer, and the leads stopped up to 0.03 ns from
# the aim (run r021). The first repeater is therefore an sg13g2_buf_16.
set first_repeater [$db findMaster sg13g2_buf_16]
set head_buffer   [$db findMaster sg13g2_buf_4]

proc um_point {inst pin} {
    global dbu
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_cell {master name x y} {
    global block dbu
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Channels keyed by the pair of SRAMs whose clock pins face each other
set channel_of {
    raw0   west_lower  raw1   west_lower  raw2   west_upper  raw3   west_upper
    green0 east_lower  green1 east_lower  cdiff0 east_upper  cdiff1 east_upper
}
set channels [dict create]
foreach inst $srams {
    regexp {^u_([a-z]+[0-9])} [$inst getName] -> role
    dict lappend channels [dict get $channel_of $role] $inst
}

set root_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x   [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y   20.0

set heads {}
dict for {channel members} $channels {
    set points {}
    foreach inst $members {
        lappend points [um_point $inst A_CLK]
    }
    set tap_x [lindex $points 0 0]
    set tap_y [expr {([lindex $points 0 1] + [lindex $points 1 1]) / 2.0}]
    set mouth_x [expr {$tap_x < $root_x ? 800.0 : 1450.0}]

    # Route up the spine to the channel mouth, then along the channel
    set stops {}
    for {set y $root_y} {$y < $tap_y - $repeater_step / 2} {set y [expr {$y + $repeater_step}]} {
        lappend stops [list $root_x $y]
    }
    lappend stops [list $root_x $tap_y]
    set leg [expr {abs($tap_x - $root_x)}]
    set steps [expr {int(ceil($leg / $repeater_step))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend stops [list [expr {$root_x + ($tap_x - $root_x) * $step / double($steps)}] $tap_y]
    }

    set net $clock_net
    set index 0
    foreach stop $stops {
        set inst [place_cell [expr {$index == 0 ? $first_repeater : $repeater}] "sram_clock_${channel}_$index" {*}$stop]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "sram_clock_${channel}_$index"]
        [$inst findITerm X] connect $net
        if {$index == 0} {
            lappend heads [list $channel $inst]
        }
        incr index
    }
    foreach inst $members {
        [$inst findITerm A_CLK] connect $net
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Add a buffer ahead of a chain's first repeater
proc lengthen_chain {channel head count} {
    global block dbu head_buffer
    set input [$head findITerm A]
    set net [$input getNet]
    set box [$head getBBox]
    set inst [place_cell $head_buffer "sram_clock_${channel}_delay_$count" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu + 3.78}]]
    [$inst findITerm A] connect $net
    $input disconnect
    set middle [odb::dbNet_create $block "sram_clock_${channel}_delay_$count"]
    [$inst findITerm X] connect $middle
    $input connect $middle
    return $inst
}

set lead_report [open $build/reports/cts_sram_clock.txt w]
proc channel_lead {channel {mean ""}} {
    global channels
    if {$mean eq ""} {
        lassign [register_arrivals] mean low high
    } else {
        sta::worst_slack_cmd max
    }
    set inst [lindex [dict get $channels $channel] 0]
    return [expr {$mean - [clock_arrival [$inst getName]/A_CLK]}]
}

# Whole buffers first. The sizing below moves a lead by -0.07 to +0.04 ns
# from that of an sg13g2_buf_4, so the whole buffers stop within that reach
# of the aim.
set last_delay [dict create]
for {set round 0} {$round < 24} {incr round} {
    set changed 0
    foreach entry $heads {
        lassign $entry channel head
        set lead [channel_lead $channel]
        puts $lead_report [format "round %2d  %-11s  lead %.3f ns  aim %.3f ns" $round $channel $lead $sram_lead]
        if {$lead > $sram_lead + 0.07} {
            dict set last_delay $channel [lengthen_chain $channel $head $round]
            set changed 1
        }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
}

# The buffer that drives the chain's first repeater is then sized to the
# strength that brings its lead closest to the aim, together with the head
# buffer ahead of it. The last one alone reached the aim only in steps of up
# to 0.06 ns, and the leads stopped 0.635 to 0.693 ns against an aim of
# 0.665 ns (run r024). A size changes no wire, so the sizes are tried on the
# same estimates. Legalizing a resized buffer moves it and its lead, so the
# sizing is repeated on the legal placement until every lead is within
# 0.015 ns of the aim.
set trim_last  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set trim_ahead {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
for {set pass 0} {$pass < 3} {incr pass} {
    set off 0
    dict for {channel inst} $last_delay {
        set lead [channel_lead $channel]
        puts $lead_report [format "pass %d    %-11s  %-13s lead %.3f ns" $pass $channel [[$inst getMaster] getName] $lead]
        if {abs($lead - $sram_lead) <= 0.015} continue
        incr off
        set ahead [[[$inst findITerm A] getNet] getFirstOutput]
        set ahead [expr {$ahead ne "NULL" && [string match "sram_clock_${channel}_delay_*" [[$ahead getInst] getName]] \
                         ? [$ahead getInst] : ""}]
        # The head sizes leave the register mean as it is
        set mean [lindex [register_arrivals] 0]
        set best ""
        foreach first [expr {$ahead eq "" ? {{}} : $trim_ahead}] {
            if {$first ne ""} {
                $ahead swapMaster [$db findMaster $first]
            }
            foreach name $trim_last {
                $inst swapMaster [$db findMaster $name]
                set lead [channel_lead $channel $mean]
                puts $lead_report [format "trim      %-11s  %-13s %-13s lead %.3f ns" $channel $first $name $lead]
                if {$best eq "" || abs($lead - $sram_lead) < abs([lindex $best 2] - $sram_lead)} {
                    set best [list $first $name $lead]
                }
            }
        }
        lassign $best first name lead
        if {$first ne ""} {
            $ahead swapMaster [$db findMaster $first]
        }
        $inst swapMaster [$db findMaster $name]
        puts $lead_report [format "chosen    %-11s  %-13s %-13s lead %.3f ns" $channel $first $name $lead]
    }
    if {$off == 0} break
    detailed_placement
    estimate_parasitics -placement
}
foreach entry $heads {
    lassign $entry channel head
    puts $lead_report [format "final     %-11s  lead %.3f ns  aim %.3f ns" $channel [channel_lead $channel] $sram_lead]
}
close $lead_report
puts [exec cat $build/reports/cts_sram_clock.txt]

# The capture offsets against the later of both launches, now that A_CLK
# has its chain
set capture_report [open $build/reports/cts_capture_offset.txt a]
foreach role $capture_roles {
    puts $capture_report [format "final     u_%-7s  capture offset %.3f ns  aim %.3f ns" $role [capture_offset $role] $capture_aim]
}
close $capture_report

# Any tree net that still reaches two parts of a column is split again.
puts "channels: [buffer_channel_crossings tree] clock repeaters after the tree"
puts "clock tree: [split_wide_clock_nets] buffers added under clock nets over the fanout limit"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, with the
# typical corner loaded too. A hold margin of 0.1 ns covers the change from
# placement estimates to extracted wires.
# Worst slack and total negative slack of one corner, in ns
proc corner_slack {corner} {
    set scene [sta::find_scene $corner]
    return [format "setup %.3f tns %.3f hold %.3f tns %.3f" \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach corner {slow typ fast} {
    puts "before repair, $corner: [corner_slack $corner]"
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 30 -verbose

# Repair buffers land wherever their loads pull them, so the nets are
# checked for channel crossings once more.
puts "channels: [buffer_channel_crossings data] data repeaters after repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Database and reports
# ----------------------------------------------------------------------------

lassign [register_arrivals] mean low high
set handle [open $build/reports/cts_clock.txt w]
puts $handle [format "%-34s %.3f" register_arrival_mean_ns $mean]
puts $handle [format "%-34s %.3f" register_arrival_min_ns $low]
puts $handle [format "%-34s %.3f" register_arrival_max_ns $high]
puts $handle [format "%-34s %.3f" register_arrival_spread_ns [expr {$high - $low}]]
foreach inst $srams {
    puts $handle [format "%-34s %.3f" "[$inst getName]/A_CLK" [clock_arrival [$inst getName]/A_CLK]]
}
close $handle
puts [exec cat $build/reports/cts_clock.txt]

foreach corner {slow typ fast} {
    report_clock_skew -setup -scenes $corner > $build/reports/cts_skew_$corner.txt
    report_clock_latency -scenes $corner > $build/reports/cts_latency_$corner.txt
    puts "after repair, $corner: [corner_slack $corner]"
}
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    > $build/reports/cts_hold_paths.txt

report_stage cts
write_db $build/4_cts.odb
