# ============================================================================
# check_flow.tcl
# Constraints, placement and supplies of the placed design
# ============================================================================

# openroad -exit scripts/check_flow.tcl
#   MODE       func or shift
#   PLACED_DB  database after placement
#   SDC_FILES  constraint files, by default those of the mode

source $::env(FLOW_DIR)/setup.tcl

set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : "constraints/$mode.sdc constraints/interfaces.sdc"}]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}

if {![file exists $placed_db]} {
    puts "FAIL: missing database $placed_db"
    exit 1
}
read_db $placed_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

utl::teeStringBegin
foreach file $sdc_files {
    if {[catch {read_sdc $file} message]} {
        fail "$file does not read: $message"
    }
}
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*not found.*$} $messages]
foreach line $unmatched {
    fail "constraint matches nothing: $line"
}
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
foreach line $warnings {
    if {$line ni $unmatched} {
        fail "constraint warning: $line"
    }
}
if {[llength $warnings] == 0} {
    pass "$sdc_files read without a warning"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# ----------------------------------------------------------------------------

set_layer_parasitics
estimate_parasitics -placement

# rst_n is bounded by set_max_delay alone, as an asynchronous input.
set asynchronous_inputs {rst_n}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set report [string trim [utl::teeStringEnd]]
set faults {}
set section ""
set tied_spares 0
foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*missing set_input_delay*" $section] && $name in $asynchronous_inputs} continue

    # A spare flop has its clock tied low by a tie cell of its own cluster
    if {[string match "*unclocked register*" $section] && [regexp {^(spare_c\d+)_[^/]+/CLK$} $name -> cluster]} {
        set net [[$block findITerm $name] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL" && [string match ${cluster}_tielo* [[$driver getInst] getName]]} {
            incr tied_spares
            continue
        }
    }
    lappend faults "$section $name"
}
puts "spares: $tied_spares spare flops with the clock tied low, not counted as faults"

if {[llength $faults]} {
    foreach fault [lrange $faults 0 20] {
        puts "      $fault"
    }
    fail "check_setup reports [llength $faults] faults in mode $mode"
} else {
    pass "check_setup is clean in mode $mode, asynchronous $asynchronous_inputs aside"
}

utl::teeStringBegin
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
set report [utl::teeStringEnd]
if {[regexp -line {^\S+\s+\S+\s+\S+\s+\(unconstrained\)} $report] || [string match "*unconstrained*" $report]} {
    fail "report_checks finds unconstrained paths"
} else {
    pass "report_checks finds no unconstrained path"
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------

utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set placement_report [utl::teeStringEnd]
if {$status} {
    set reasons {}
    foreach {- code text} [regexp -all -inline -line {\[WARNING (DPL-\d+)\] (.*?)\.?$} $placement_report] {
        lappend reasons "$code $text"
    }
    fail "check_placement fails ($message): [join $reasons {, }]"
} else {
    pass "check_placement is clean"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set failures_before $failures
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned by 90 degrees ([$inst getOrient])"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
if {[llength $macros] == 0} {
    fail "no macro in $placed_db"
} elseif {$failures == $failures_before} {
    pass "[llength $macros] macros fixed in the core, on the grid, mirrored only and apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr floating
            if {$floating <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$floating == 0} {
    pass "every supply pin is on a supply net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    } else {
        pass "check_power_grid $net is clean"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_flow ($mode): $failures failures"
    exit 1
}
puts "check_flow ($mode): PASS"
