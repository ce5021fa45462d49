# ============================================================================
# latency.tcl
# Worst pixel latency of every bench run
# ============================================================================

# tclsh scripts/latency.tcl
#   LATENCY_LOGS  folders of bench logs, one run.NAME.log for each run
#   FAULT         over_bound: raise one judged latency past its bound in memory

package require json

set folders [expr {[info exists ::env(LATENCY_LOGS)] ? $::env(LATENCY_LOGS) : "build/signoff/clew_dms/bench"}]
set fault   [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

set latency_lines  4
set latency_clocks 32

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# Runs are named after their plusargs, as the sign-off bench names its logs
if {[catch {json::json2dict [read_text design.json]} design]} {
    give_up "design.json does not read: $design"
}
set runs {}
foreach plusargs [dict get $design bench plusargs] {
    set words {}
    foreach word $plusargs {
        lappend words [string trimleft $word +]
    }
    lappend runs [join $words ,]
}
if {[llength $folders] == 0} {
    give_up "no bench log folder given"
}

# ----------------------------------------------------------------------------
# Bench logs
# ----------------------------------------------------------------------------

set failures 0
set planted 0
set table {}
foreach folder $folders {
    foreach run $runs {
        set log $folder/run.$run.log
        if {![file exists $log]} {
            puts "FAIL: missing bench log $log"
            incr failures
            continue
        }
        set text [read_text $log]
        if {$fault eq "over_bound" && !$planted} {
            set planted [regsub {worst latency \d+ clocks, bound (\d+)} $text {worst latency 99999 clocks, bound \1} text]
        }

        set judged 0
        set skipped 0
        set worst -1
        set worst_bound 0
        set margin ""
        foreach line [split $text "\n"] {
            if {[regexp {^frame (\d+): (\d+) x (\d+), line time (\d+), worst latency (\d+) clocks, bound (\d+)$} \
                    $line -> frame width height line_time latency bound]} {
                incr judged
                set expected [expr {$latency_lines * $line_time + $latency_clocks}]
                if {$bound != $expected} {
                    puts "FAIL: $log frame $frame states bound $bound, four line times plus 32 clocks is $expected"
                    incr failures
                }
                if {$latency > $expected} {
                    puts "FAIL: $log frame $frame ($width x $height): latency $latency clocks exceeds $expected"
                    incr failures
                }
                if {$margin eq "" || $expected - $latency < $margin} {
                    set margin [expr {$expected - $latency}]
                }
                if {$latency > $worst} {
                    set worst $latency
                    set worst_bound $expected
                }
            } elseif {[regexp {^frame (\d+): (\d+) x (\d+), latency not judged \(out_ready was low\)$} $line]} {
                incr skipped
            } elseif {[regexp {^frame } $line]} {
                puts "FAIL: $log has a frame line that is not understood: $line"
                incr failures
            }
        }
        if {![regexp -line {^BENCH (PASS|FAIL)$} $text -> verdict]} {
            puts "FAIL: $log ends without a bench verdict"
            incr failures
            set verdict none
        } elseif {$verdict ne "PASS"} {
            puts "FAIL: $log ends in BENCH $verdict, so its figures are incomplete"
            incr failures
        }
        if {$judged} {
            lappend table [format "%-32s %-20s %6d %6d %8d %8d %8d" $folder $run $judged $skipped $worst $worst_bound $margin]
        } else {
            lappend table [format "%-32s %-20s %6d %6d %8s %8s %8s" $folder $run $judged $skipped none - -]
        }
    }
}

puts [format "%-32s %-20s %6s %6s %8s %8s %8s" folder run judged not worst bound margin]
foreach line $table {
    puts $line
}
if {$fault eq "over_bound" && !$planted} {
    give_up "fault: no judged latency to raise"
}
if {$failures} {
    give_up "latency check failed ($failures faults) in $folders"
}
puts "PASS: every judged frame within four line times plus 32 clocks, [llength $runs] runs in each of $folders"
