# ============================================================================
# power_ratios.tcl
# Standard-cell power at three loads against its targets
# ============================================================================

# tclsh scripts/power_ratios.tcl
#   POWER_LOAD, POWER_IDLE, POWER_PACED  report.json of each sign-off power run
#   FAULT                                idle_full: take the full-load figures for idle

package require json

set reports [dict create \
    load  [expr {[info exists ::env(POWER_LOAD)]  ? $::env(POWER_LOAD)  : "build/own_checks/power_load/report.json"}] \
    idle  [expr {[info exists ::env(POWER_IDLE)]  ? $::env(POWER_IDLE)  : "build/own_checks/power_idle/report.json"}] \
    paced [expr {[info exists ::env(POWER_PACED)] ? $::env(POWER_PACED) : "build/own_checks/power_paced/report.json"}]]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

# Largest share of full-load standard-cell power
set limits {idle 15.0 paced 45.0}

# Largest standard-cell power of each load, in mW, for each speed grade.
# The runs' configuration names the grade, and the period that the session
# sets must be that grade's.
set grade_ceilings {
    clew_dms     {period 8.333  ceilings {load 62.0 idle 5.5 paced 25.0}}
    clew_dms_133 {period 7.5    ceilings {load 62.0 idle 6.0 paced 27.5}}
}
set period [expr {[info exists ::env(FUNC_PERIOD_NS)] && $::env(FUNC_PERIOD_NS) ne "" ? $::env(FUNC_PERIOD_NS) : 8.333}]

proc give_up {message} {
    puts "FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Power of each load
# ----------------------------------------------------------------------------

# Standard-cell power is the total less the SRAMs and any pads.
set cells [dict create]
dict for {load path} $reports {
    if {![file exists $path]} {
        give_up "missing power report $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    if {[catch {json::json2dict $text} report]} {
        give_up "$path does not read: $report"
    }
    if {![dict exists $report checks power status]} {
        give_up "$path holds no power check"
    }
    set status [dict get $report checks power status]
    if {$status ne "pass"} {
        give_up "power check of $path is $status"
    }
    set name [dict get $report name]
    if {![dict exists $grade_ceilings $name]} {
        give_up "$path is a run of $name, which is no speed grade"
    }
    dict set grades $name 1
    set figures [dict get $report figures]
    foreach name {power_mw macro_power_mw pad_power_mw workload_ns} {
        if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
            give_up "$path has no figure $name"
        }
        dict set values $load $name [dict get $figures $name]
    }
}
if {[dict size $grades] != 1} {
    give_up "the three runs belong to different grades: [dict keys $grades]"
}
set grade [lindex [dict keys $grades] 0]
if {abs([dict get $grade_ceilings $grade period] - $period) > 0.01} {
    give_up "the runs are of $grade, at [dict get $grade_ceilings $grade period] ns, but the period is $period ns"
}
set ceilings [dict get $grade_ceilings $grade ceilings]
puts "grade $grade, period $period ns"
if {$fault eq "idle_full"} {
    dict set values idle [dict get $values load]
    puts "fault: idle takes the full-load figures"
} elseif {$fault ne ""} {
    give_up "unknown fault $fault"
}

puts [format "%-6s %12s %12s %12s %14s %12s" load total_mw macro_mw pad_mw cell_power_mw window_ns]
foreach load {load idle paced} {
    set total [dict get $values $load power_mw]
    set macro [dict get $values $load macro_power_mw]
    set pad   [dict get $values $load pad_power_mw]
    dict set cells $load [expr {$total - $macro - $pad}]
    puts [format "%-6s %12.3f %12.3f %12.3f %14.3f %12.1f" $load $total $macro $pad [dict get $cells $load] \
        [dict get $values $load workload_ns]]
}

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------

set full [dict get $cells load]
if {$full <= 0} {
    give_up "full-load standard-cell power is $full mW"
}
set failures 0
set summary {}
foreach {load limit} $limits {
    set ratio [expr {100.0 * [dict get $cells $load] / $full}]
    lappend summary [format "%s/full %.1f%%" $load $ratio]
    if {$ratio > $limit} {
        puts [format "FAIL: %s standard-cell power is %.1f%% of full load, limit %.0f%%" $load $ratio $limit]
        incr failures
    } else {
        puts [format "%s/full %.1f%%, limit %.0f%%" $load $ratio $limit]
    }
}
foreach {load ceiling} $ceilings {
    set power [dict get $cells $load]
    lappend summary [format "%s %.3f mW" $load $power]
    if {$power > $ceiling} {
        puts [format "FAIL: %s standard-cell power is %.3f mW, limit %.1f mW" $load $power $ceiling]
        incr failures
    } else {
        puts [format "%s %.3f mW, limit %.1f mW" $load $power $ceiling]
    }
}
if {$failures} {
    give_up "power targets missed: [join $summary {, }]"
}
puts "PASS: [join $summary {, }] of standard cells"
