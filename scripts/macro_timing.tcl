# ============================================================================
# macro_timing.tcl
# Port-group slack of the views against the flat layout
# ============================================================================

# openroad -exit scripts/macro_timing.tcl   (VIEW flat, undriven, handoff or macro)
# tclsh scripts/macro_timing.tcl            (VIEW compare)
#   VIEW         flat: the routed layout; undriven: the same with no driving
#                cell on clk; handoff: the layout with the hand-off SDC;
#                macro: the LEF and Liberty views; compare: the table of all four
#   MODE         func or shift
#   CORNER       slow, typ or fast
#   VIEW_SOURCE  folder of final.odb, final.v and final_CORNER.spef
#   VIEWS_DIR    hand-off folder of clew_dms.lef and lib/
#   VIEW_LEF     LEF view, default from VIEWS_DIR
#   VIEW_LIB     Liberty view, default from VIEWS_DIR at CORNER
#   CHECK_DIR    slack files, wrapper netlist and the report
#   CHECK_RUNS   compare: the runs as MODE/CORNER words

set view      [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "compare"}]
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set source    [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "build/clew_dms"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/clew_dms/views"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/clew_dms/view_checks"}]
set runs      [expr {[info exists ::env(CHECK_RUNS)] ? $::env(CHECK_RUNS) : "func/slow shift/slow func/fast shift/fast"}]

# Largest differences of the views from the layout, in ns. The sign-off SDC
# drives clk through a buffer whose delay and slew it derates early on one
# side of each port path and late on the other. The views leave the clock
# driver to the chip, so against the layout timed without that driver they
# must agree more closely.
set tolerance           0.060
set undriven_tolerance  0.015
set handoff_tolerance   0.010

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

# Port groups of interfaces.sdc. The test pins are held by case analysis in
# both modes, and rst_n has a bound without clock latency instead of a budget.
set groups {
    raw_in    input   {in_valid in_sof in_eol in_eof in_cfg in_pixel0[*] in_pixel1[*]}
    raw_out   output  {in_ready in_error}
    rgb_in    input   {out_ready}
    rgb_out   output  {out_valid out_sof out_eol out_eof out_red* out_green* out_blue*}
    bist_in   input   {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_wdata[*] bist_bm[*] bist_sel[*]}
    bist_out  output  {bist_rdata[*]}
    scan_in   input   {scan_in[*]}
    scan_out  output  {scan_out[*]}
    reset     input   {rst_n}
    test      input   {test_mode scan_en}
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {$view eq "compare"} {
    set sides {flat undriven handoff macro}
    set rows {}
    set failures 0
    set summary {}
    foreach run $runs {
        lassign [split $run /] run_mode run_corner
        foreach side $sides {
            set file $check_dir/${side}_${run_mode}_$run_corner.txt
            if {![file exists $file]} {
                give_up "missing slack file $file"
            }
            set handle [open $file r]
            foreach line [split [read $handle] "\n"] {
                if {[lindex $line 0] eq "group"} {
                    lassign $line - group setup hold
                    dict set slack $run $group $side [list $setup $hold]
                }
            }
            close $handle
        }
        set worst_flat 0.0
        set worst_undriven 0.0
        foreach {group direction patterns} $groups {
            foreach check {setup hold} index {0 1} {
                set values {}
                foreach side $sides {
                    if {![dict exists $slack $run $group $side]} {
                        give_up "$group missing from the $side slack file of $run"
                    }
                    lappend values [lindex [dict get $slack $run $group $side] $index]
                }
                lassign $values flat undriven handoff macro
                set note ""
                if {[llength [lsearch -all -exact $values "-"]] == [llength $sides]} {
                    set note "untimed in all"
                    lassign {- - -} difference undriven_difference handoff_difference
                } elseif {"-" in $values} {
                    set note "MISS: timed on one side only"
                    lassign {- - -} difference undriven_difference handoff_difference
                    incr failures
                } else {
                    set difference [format %.3f [expr {$macro - $flat}]]
                    set undriven_difference [format %.3f [expr {$macro - $undriven}]]
                    set handoff_difference [format %.3f [expr {$handoff - $flat}]]
                    if {abs($handoff_difference) > $handoff_tolerance} {
                        set note "MISS: hand-off SDC over $handoff_tolerance ns from the layout"
                        incr failures
                    } elseif {$group eq "reset"} {
                        set note "not compared, bound without clock latency"
                    } else {
                        set worst_flat [expr {max($worst_flat, abs($difference))}]
                        set worst_undriven [expr {max($worst_undriven, abs($undriven_difference))}]
                        if {abs($difference) > $tolerance} {
                            set note "MISS: over $tolerance ns from the layout"
                            incr failures
                        } elseif {abs($undriven_difference) > $undriven_tolerance} {
                            set note "MISS: over $undriven_tolerance ns from the layout without clock driver"
                            incr failures
                        }
                    }
                }
                lappend rows [format "%-6s %-6s %-9s %-6s %9s %9s %8s %9s %8s %8s  %s" $run_corner $run_mode \
                    $group $check $flat $macro $difference $undriven $undriven_difference $handoff_difference $note]
            }
        }
        lappend summary [format "%-6s %-6s %10.3f %10.3f" $run_corner $run_mode $worst_flat $worst_undriven]
    }

    set lines [list \
        "Worst slack of each port group: the flat layout with the sign-off SDC (flat), the LEF and" \
        "Liberty views in a wrapper (view), the flat layout without the driving cell on clk (undriven)," \
        "and the flat layout with the hand-off SDC (sdc, its difference from flat)." \
        "Layout: $source/final.odb with final_CORNER.spef. Views: $views_dir." \
        "Limits: view $tolerance ns from flat and $undriven_tolerance ns from undriven, sdc $handoff_tolerance ns." \
        "" \
        [format "%-6s %-6s %-9s %-6s %9s %9s %8s %9s %8s %8s  %s" corner mode group check flat_ns view_ns diff_ns \
            undriven diff_ns sdc_diff note]]
    set lines [concat $lines $rows [list "" "Largest difference of the views, in ns" \
        [format "%-6s %-6s %10s %10s" corner mode flat undriven]] $summary]
    set report $check_dir/macro_timing.rpt
    set handle [open $report w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
    puts "report: $report"
    if {$failures} {
        give_up "$failures port-group slacks of the views are out of limits or timed on one side only"
    }
    puts "PASS: port-group slacks of the views within $tolerance ns of the layout and $undriven_tolerance ns of it without clock driver, hand-off SDC within $handoff_tolerance ns ($runs)"
    exit 0
}

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
set corner_views {
    slow  slow_1p08V_125C  slow_1p08V_125C
    typ   typ_1p20V_25C    typ_1p20V_25C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
set cell_view ""
foreach {name cells memory} $corner_views {
    if {$name eq $corner} {
        set cell_view $cells
        set sram_view $memory
    }
}
if {$cell_view eq ""} {
    give_up "unknown corner $corner"
}
if {$mode ni {func shift}} {
    give_up "unknown mode $mode"
}
file mkdir $check_dir

# Worst slack over the paths from or to some ports, or - without a path
proc worst_slack {direction patterns side} {
    set ports [get_ports $patterns]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
        lappend slacks [get_property $end slack]
    }
    if {[llength $slacks] == 0} {
        return "-"
    }
    return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

proc write_slacks {file} {
    global groups
    set handle [open $file w]
    foreach {group direction patterns} $groups {
        puts $handle "group $group [worst_slack $direction $patterns max] [worst_slack $direction $patterns min]"
    }
    close $handle
    puts [exec cat $file]
}

# Ports of the netlist, {name direction}
proc netlist_ports {netlist} {
    set handle [open $netlist r]
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports [list $name $direction]
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend ports [list "$name\[$bit\]" $direction]
                }
            }
        }
    }
    close $handle
    return $ports
}

# ----------------------------------------------------------------------------
# Flat layout
# ----------------------------------------------------------------------------

if {$view in {flat undriven handoff}} {
    set database $source/final.odb
    set spef     $source/final_$corner.spef
    foreach input [list $database $spef] {
        if {![file exists $input]} {
            give_up "missing $input"
        }
    }
    read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty $platform/lib/${sram}_$sram_view.lib
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    set constraints [list constraints/$mode.sdc constraints/interfaces.sdc]
    if {$view eq "handoff"} {
        # The 133 MHz grade's functional SDC view where the session runs at 7.5 ns
        set suffix [expr {$mode eq "func" && [info exists ::env(FUNC_PERIOD_NS)]
                          && abs($::env(FUNC_PERIOD_NS) - 7.5) < 0.01 ? "_133" : ""}]
        set constraints [list $views_dir/sdc/clew_dms_$mode$suffix.sdc]
    } elseif {$view eq "undriven"} {
        set handle [open constraints/interfaces.sdc r]
        set sdc_text [read $handle]
        close $handle
        if {[regsub {(set_driving_cell[^\n]*)\[all_inputs\]} $sdc_text {\1[all_inputs -no_clocks]} sdc_text] != 1} {
            give_up "interfaces.sdc no longer sets one driving cell on all inputs"
        }
        set interfaces $check_dir/undriven_interfaces_${mode}_$corner.sdc
        set handle [open $interfaces w]
        puts -nonewline $handle $sdc_text
        close $handle
        set constraints [list constraints/$mode.sdc $interfaces]
    }
    foreach file $constraints {
        if {![file exists $file]} {
            give_up "missing $file"
        }
        read_sdc $file
    }
    puts "flat layout at $cell_view in $mode ($view): $database, $spef, [join $constraints {, }]"
    write_slacks $check_dir/${view}_${mode}_$corner.txt
    exit 0
}

if {$view ne "macro"} {
    give_up "unknown view $view"
}

# ----------------------------------------------------------------------------
# Views against the netlist
# ----------------------------------------------------------------------------

set lef     [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$views_dir/clew_dms.lef"}]
set liberty [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views_dir/lib/clew_dms_$cell_view.lib"}]
set netlist $source/final.v
foreach input [list $lef $liberty $netlist] {
    if {![file exists $input]} {
        give_up "missing $input"
    }
}

# Signal pins of the LEF
set lef_pins [dict create]
set handle [open $lef r]
set pin ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        dict set lef_pins $pin direction [string tolower $direction]
    }
    if {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
        if {$use in {POWER GROUND}} {
            dict unset lef_pins $pin
            set pin ""
        }
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $handle

# Signal pins of the Liberty view and the arcs of each against clk
set lib_pins [dict create]
set handle [open $liberty r]
set pin ""
set related ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        dict set lib_pins $pin arcs {}
    }
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type] && $pin ne ""} {
        if {$related eq "clk" || $pin eq "clk"} {
            dict set lib_pins $pin arcs [concat [dict get $lib_pins $pin arcs] $type]
        }
        set related ""
    }
}
close $handle

set problems {}
foreach port [netlist_ports $netlist] {
    lassign $port name direction
    if {![dict exists $lef_pins $name]} {
        lappend problems "$name has no pin in the LEF view"
    } elseif {[dict get $lef_pins $name direction] ne $direction} {
        lappend problems "$name is [dict get $lef_pins $name direction] in the LEF view"
    }
    if {![dict exists $lib_pins $name]} {
        lappend problems "$name has no pin in the Liberty view"
        continue
    }
    set arcs [dict get $lib_pins $name arcs]
    if {$name eq "clk"} {
        set needed {min_clock_tree_path max_clock_tree_path}
    } elseif {$direction eq "input"} {
        set needed {setup_rising hold_rising}
    } else {
        set needed {rising_edge}
    }
    foreach type $needed {
        if {$type ni $arcs} {
            lappend problems "$name has no $type arc against clk in the Liberty view"
        }
    }
    dict unset lef_pins $name
    dict unset lib_pins $name
}
foreach name [dict keys $lef_pins] {
    lappend problems "the LEF view has a pin $name that the netlist lacks"
}
foreach name [dict keys $lib_pins] {
    lappend problems "the Liberty view has a pin $name that the netlist lacks"
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "FAIL: $problem"
    }
    give_up "[llength $problems] port problems between the views and $netlist"
}

# ----------------------------------------------------------------------------
# Wrapper around the block
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $liberty

# Every port of the block under its own name, and one register that stands
# for the chip's registers, where the budgets count from
set declarations {}
set buses [dict create]
foreach port [netlist_ports $netlist] {
    lassign $port name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict set buses $base [list $direction [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]]
    } else {
        dict set buses $name [list $direction -1]
    }
}
set connections {}
dict for {name info} $buses {
    lassign $info direction high
    lappend declarations [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
    lappend connections ".${name}(${name})"
}
set wrapper $check_dir/clew_dms_wrapper.v
set handle [open $wrapper w]
puts $handle "module clew_dms_wrapper ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  clew_dms u_block ([join $connections {, }]);"
puts $handle "  sg13g2_dfrbpq_1 u_reference (.CLK(clk));"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design clew_dms_wrapper

# ----------------------------------------------------------------------------
# Budgets and the chip's clock
# ----------------------------------------------------------------------------

# The budgets of interfaces.sdc, counted from the chip's registers instead of
# the register nearest the mean arrival, which a wrapper does not have. Input
# delays count from the ideal clock's latency. Output delays count from the
# reference register, because the flat budgets time that register like a
# launch, late in setup and early in hold. The clock port gets no driving
# cell, since the chip's tree drives the pin.
set handle [open constraints/interfaces.sdc r]
set sdc_text [read $handle]
close $handle
set edits [list \
    {set outside \[at_mean_arrival clk\]} {set outside [list -clock clk]} 1 \
    {set_output_delay \{\*\}\$outside} {set_output_delay {*}$outside -reference_pin [get_pins u_reference/CLK]} 0 \
    {(set_driving_cell[^\n]*)\[all_inputs\]} {\1[all_inputs -no_clocks]} 1]
foreach {pattern replacement expected} $edits {
    set count [regsub -all $pattern $sdc_text $replacement sdc_text]
    if {$count == 0 || ($expected && $count != $expected)} {
        give_up "interfaces.sdc no longer matches the wrapper's edit of '$pattern' ($count matches)"
    }
}
set wrapper_sdc $check_dir/wrapper_interfaces_$mode.sdc
set handle [open $wrapper_sdc w]
puts -nonewline $handle $sdc_text
close $handle

# The clock stays ideal, and its latencies stand for the chip's tree.
read_sdc constraints/$mode.sdc
read_sdc $wrapper_sdc

# Cell derates of interfaces.sdc
set derates [dict create]
foreach {- side factor} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)} $sdc_text] {
    dict set derates $side $factor
}
if {![dict exists $derates early] || ![dict exists $derates late]} {
    give_up "interfaces.sdc sets no early and late cell derates"
}

# Clock tree path of the view
set insertion [dict create]
set type ""
set handle [open $liberty r]
while {[gets $handle line] >= 0} {
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    if {$type in {min_clock_tree_path max_clock_tree_path} && ![dict exists $insertion $type]
            && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
        dict set insertion $type $value
    }
}
close $handle
foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $insertion $type]} {
        give_up "$liberty has no $type on clk"
    }
}

# The flat budgets count from the register nearest the mean arrival, early in
# hold and late in setup, through a tree under the SDC's derates. The clock,
# and with it the reference register, gets that latency from the view's clock
# tree path. With an ideal clock the timer moves the block's pin earlier by
# its clock tree path, so the pin gets that path as its own latency and is
# clocked at the edge.
set early [expr {[dict get $derates early] * [dict get $insertion min_clock_tree_path]}]
set late  [expr {[dict get $derates late] * [dict get $insertion max_clock_tree_path]}]
set_clock_latency -min $early [get_clocks clk]
set_clock_latency -max $late  [get_clocks clk]
set_clock_latency -min [dict get $insertion min_clock_tree_path] [get_pins u_block/clk]
set_clock_latency -max [dict get $insertion max_clock_tree_path] [get_pins u_block/clk]

puts [format "views at %s in %s: %s, %s; budgets from %.4f to %.4f ns after the block's pin" \
    $cell_view $mode $lef $liberty $early $late]
write_slacks $check_dir/macro_${mode}_$corner.txt
